// Lane receiver: word lock on the lane clock and an elastic buffer into the core clock.
module hxe_lane_rx (
  // LANE CLOCK
  input  logic        lane_clk,
  input  logic        lane_rst_n,       // pin, asynchronous
  input  logic [15:0] lane_rxd,

  // CORE CLOCK
  input  logic        core_clk,
  input  logic        core_rst_n,       // pin, asynchronous
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        drop_lock,        // held until lock_synced falls
  output logic        lock_synced,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_frame_start,
  output logic        running,
  output logic [4:0]  fill,
  output logic        lock_lost
);

  localparam logic [15:0] SKIP_WORD = 16'hC35A;
  localparam logic [10:0] FRAME_LAST = 11'd1024;
  localparam logic [4:0]  DROP_FILL = 5'd10;     // write side drops a skip word
  localparam logic [4:0]  HOLD_FILL = 5'd5;      // read side holds on a skip entry
  localparam int          ENTRIES = 16;

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    WAIT    = 2'd1,
    RUN     = 2'd2
  } read_state_t;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int index = 3; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // RESET SYNCHRONIZERS
  // Either pin holds both sides of the buffer, so both pointers restart from zero together.
  logic buffer_rst_n;
  logic lane_side_rst_n;
  logic core_side_rst_n;

  assign buffer_rst_n = lane_rst_n & core_rst_n;

  hxe_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (buffer_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_side_rst_n)
  );

  hxe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (buffer_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  // INPUT REGISTER
  logic [15:0] input_word;
  logic [15:0] previous_word;

  always_ff @(posedge lane_clk) begin
    input_word    <= lane_rxd;
    previous_word <= input_word;
  end

  // ALIGNER
  logic [31:0] word_pair;
  logic [15:0] candidate [16];
  logic [15:0] candidate_is_skip;
  logic [3:0]  lock_offset;
  logic [15:0] aligned_word;
  logic        aligned_skip;              // aligned word is the skip pattern
  logic [15:0] skip_match;                // skip pattern at each offset

  assign word_pair = {previous_word, input_word};

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      candidate[offset]         = word_pair[31 - offset -: 16];
      candidate_is_skip[offset] = candidate[offset] == SKIP_WORD;
    end
  end

  always_ff @(posedge lane_clk)
    aligned_word <= candidate[lock_offset];

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      skip_match   <= '0;
      aligned_skip <= 1'b0;
    end else begin
      skip_match   <= candidate_is_skip;
      aligned_skip <= candidate_is_skip[lock_offset];
    end
  end

  // LOCK DROP REQUEST
  logic drop_synced;

  hxe_sync #(
    .WIDTH (1)
  ) u_drop_sync (
    .clk      (lane_clk),
    .async_in (drop_lock),
    .sync_out (drop_synced)
  );

  // WORD LOCK
  logic        locked;
  logic        confirming;                // skip seen once, waiting one frame for the next
  logic        excluding;                 // lock dropped, its old boundary not yet passed
  logic [10:0] frame_count;               // frame position of the aligned word
  logic        at_boundary;               // frame position is 0
  logic [3:0]  first_offset;
  logic        searching;
  logic        counting;
  logic        excluded;
  logic [15:0] search_match;
  logic        drop;
  logic        boundary_skip;
  logic        boundary_lost;
  logic        overflow;

  // A lane whose lock was dropped keeps counting the lost frame and ignores the
  // skip pattern at the lost offset and boundary once, so that it cannot lock on
  // a pattern in the data again. Any other match is taken.
  assign excluded     = excluding && at_boundary;
  assign search_match = skip_match & ~({16{excluded}} & (16'd1 << lock_offset));

  always_comb begin
    first_offset = '0;
    for (int offset = 15; offset >= 0; offset--)
      if (search_match[offset])
        first_offset = 4'(offset);
  end

  assign searching     = !locked && !confirming;
  assign counting      = !searching || excluding;
  assign drop          = locked && drop_synced;
  assign boundary_skip = at_boundary && aligned_skip;
  assign boundary_lost = locked && at_boundary && !aligned_skip;

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      locked      <= 1'b0;
      confirming  <= 1'b0;
      excluding   <= 1'b0;
      lock_offset <= '0;
      frame_count <= '0;
      at_boundary <= 1'b0;
    end else if (searching && |search_match) begin
      confirming  <= 1'b1;
      excluding   <= 1'b0;
      lock_offset <= first_offset;
      frame_count <= 11'd1;
      at_boundary <= 1'b0;
    end else if (counting) begin
      if (frame_count == FRAME_LAST)
        frame_count <= '0;
      else
        frame_count <= frame_count + 11'd1;
      at_boundary <= frame_count == FRAME_LAST;

      if (confirming && at_boundary) begin
        confirming <= 1'b0;
        locked     <= aligned_skip;
      end

      if (boundary_lost || overflow || drop)
        locked <= 1'b0;

      if (drop)
        excluding <= 1'b1;
      else if (at_boundary)
        excluding <= 1'b0;
    end
  end

  // WRITE SIDE FILL
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] read_pointer_synced;
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] fill_write;
  logic       skip_drop;
  logic       buffer_full;
  logic       write_enable;
  logic [4:0] write_pointer_next;

  hxe_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk      (lane_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign read_pointer_synced = gray_to_binary(read_gray_synced);
  assign fill_write          = write_pointer - read_pointer_synced;
  assign skip_drop           = fill_write >= DROP_FILL;
  assign buffer_full         = fill_write[4];

  // WRITE DECISION
  // Skip words are written only below the drop threshold. A data word that
  // finds the buffer full is not written and drops lock.
  assign overflow     = locked && !at_boundary && buffer_full;
  assign write_enable = ((locked || confirming) && boundary_skip && !skip_drop) ||
                        (locked && !at_boundary && !buffer_full);

  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= binary_to_gray(write_pointer_next);
    end
  end

  // STORAGE
  // Each entry has its own clock gate, so an entry's flops only clock when it is written.
  logic [16:0]        write_data;
  logic [ENTRIES-1:0] storage_enable;
  logic [ENTRIES-1:0] storage_clock;
  logic [16:0]        stored_word [ENTRIES];

  assign write_data = {at_boundary, aligned_word};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_storage_gate
    assign storage_enable[index] = write_enable && (write_pointer[3:0] == 4'(index));

    hxe_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (storage_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (storage_clock[index])
    );
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : storage
    logic [16:0] entry;

    always_ff @(posedge storage_clock[index])
      entry <= write_data;

    assign stored_word[index] = entry;
  end

  // READ SIDE FILL
  logic [4:0]  write_gray_synced;
  logic [4:0]  write_pointer_synced;
  logic [4:0]  fill_read;
  logic        entry_available;
  logic        fill_low;

  hxe_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  hxe_sync #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk      (core_clk),
    .async_in (locked),
    .sync_out (lock_synced)
  );

  assign write_pointer_synced = gray_to_binary(write_gray_synced);
  assign fill_read            = write_pointer_synced - read_pointer;
  assign entry_available      = fill_read != '0;
  assign fill_low             = fill_read <= HOLD_FILL;

  // READ STATE
  // An entry loaded into read_word is judged in the next cycle, so a skip
  // entry stops further reads before the word behind it is taken.
  read_state_t read_state;
  read_state_t read_state_next;
  logic        read_enable;
  logic        read_fresh;                // read_word was loaded at the last edge
  logic        skip_fresh;
  logic        data_fresh;
  logic [9:0]  data_count;                // data words since the last frame start
  logic [16:0] read_word;
  logic [4:0]  read_pointer_next;

  assign skip_fresh = read_fresh && read_word[16];
  assign data_fresh = read_fresh && !read_word[16] && read_state == RUN;

  always_comb begin
    read_state_next = read_state;
    read_enable     = 1'b0;
    case (read_state)
      DISCARD: begin
        if (skip_fresh && lock_synced)
          read_state_next = WAIT;
        else
          read_enable = entry_available;
      end
      WAIT: begin
        if (!lock_synced) begin
          read_state_next = DISCARD;
        end else if (!fill_low) begin      // fill_read >= 6
          read_state_next = RUN;
          read_enable     = 1'b1;
        end
      end
      RUN: begin
        if (!lock_synced || !entry_available)
          read_state_next = DISCARD;
        else
          read_enable = !(skip_fresh && fill_low);
      end
      default: read_state_next = DISCARD;
    endcase
  end

  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      read_state   <= DISCARD;
      read_pointer <= '0;
      read_gray    <= '0;
      read_fresh   <= 1'b0;
      data_count   <= '0;
    end else begin
      read_state <= read_state_next;
      read_fresh <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray    <= binary_to_gray(read_pointer_next);
      end
      // A skip word dropped by the write side leaves no skip entry, so a frame
      // start is also taken after every 1,024 data words.
      if (skip_fresh)
        data_count <= '0;
      else if (data_fresh)
        data_count <= data_count + 10'd1;
    end
  end

  // READ REGISTER
  // An entry is loaded only once the synchronized write pointer covers it, at
  // least two core edges after it was written, so it is stable when sampled.
  always_ff @(posedge core_clk)
    if (read_enable)
      read_word <= stored_word[read_pointer[3:0]];

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk)
    word <= read_word[15:0];

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      word_valid       <= 1'b0;
      word_frame_start <= 1'b0;
      running          <= 1'b0;
      fill             <= '0;
      lock_lost        <= 1'b0;
    end else begin
      word_valid       <= data_fresh;
      word_frame_start <= data_fresh && data_count == '0;
      running          <= read_state == RUN;
      fill             <= fill_read;
      lock_lost        <= read_state == RUN && read_state_next == DISCARD;
    end
  end

endmodule
