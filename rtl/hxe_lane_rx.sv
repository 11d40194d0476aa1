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
  logic [15:0] older_word;

  always_ff @(posedge lane_clk) begin
    input_word    <= lane_rxd;
    previous_word <= input_word;
    older_word    <= previous_word;
  end

  // ALIGNER
  // The skip pattern is matched on the newest pair and registered, and the aligned word is taken
  // from the same pair one edge later. So a lock decided on the registered match already selects
  // the word after the confirming skip word at the new offset.
  logic [31:0] word_pair;
  logic [31:0] aligned_pair;
  logic [15:0] candidate_is_skip;
  logic [3:0]  lock_offset;
  logic [15:0] aligned_word;
  logic        aligned_skip;              // aligned word is the skip pattern
  logic [15:0] skip_match;                // skip pattern at each offset

  assign word_pair    = {previous_word, input_word};
  assign aligned_pair = {older_word, previous_word};
  assign aligned_word = aligned_pair[31 - lock_offset -: 16];

  always_comb
    for (int offset = 0; offset < 16; offset++)
      candidate_is_skip[offset] = word_pair[31 - offset -: 16] == SKIP_WORD;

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

  // FRAME POSITION
  // The count also runs while the lane searches, since the candidates and an exclusion after a drop
  // keep their positions in it.
  logic        locked;
  logic        confirm;
  logic [3:0]  due_offset;
  logic        drop;
  logic        boundary_skip;
  logic        boundary_lost;
  logic        overflow;
  logic [10:0] frame_count;               // frame position of the aligned word
  logic [10:0] frame_count_next;
  logic        frame_end;
  logic        at_boundary;               // frame position is 0

  assign frame_end        = frame_count == FRAME_LAST;
  assign frame_count_next = frame_end ? '0 : frame_count + 11'd1;

  assign drop          = locked && drop_synced;
  assign boundary_skip = at_boundary && aligned_skip;
  assign boundary_lost = locked && at_boundary && !aligned_skip;

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      locked      <= 1'b0;
      lock_offset <= '0;
      frame_count <= '0;
      at_boundary <= 1'b0;
    end else if (confirm) begin
      locked      <= 1'b1;
      lock_offset <= due_offset;
      frame_count <= 11'd1;
      at_boundary <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      at_boundary <= frame_end;
      if (boundary_lost || overflow || drop)
        locked <= 1'b0;
    end
  end

  // EXCLUSION AFTER A DROP
  // A lane whose lock was dropped ignores the skip pattern at the lost offset and boundary once, so
  // that it cannot lock on a pattern in the data again. Other matches are taken meanwhile, and the
  // exclusion still lasts until the lost boundary has passed.
  logic        excluding;
  logic        excluded;
  logic [15:0] search_match;

  assign excluded     = excluding && at_boundary;
  assign search_match = skip_match & ~({16{excluded}} & (16'd1 << lock_offset));

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n)
      excluding <= 1'b0;
    else if (drop)
      excluding <= 1'b1;
    else if (at_boundary)
      excluding <= 1'b0;
  end

  // CANDIDATE TABLE
  // An entry keeps one offset, because the skip word does not overlap a shifted copy of itself and
  // a word can match at one offset only. Entries hold distinct positions, so at most one is due.
  localparam int CANDIDATES = 4;

  logic [CANDIDATES-1:0] entry_valid;
  logic [CANDIDATES-1:0] entry_due;       // entry's position is the current word's
  logic [CANDIDATES-1:0] entry_due_next;
  logic [CANDIDATES-1:0] entry_write;
  logic [3:0]            entry_offset   [CANDIDATES];
  logic [10:0]           entry_position [CANDIDATES];
  logic                  due_any;
  logic                  new_candidate;
  logic [3:0]            match_offset;
  logic                  entry_taken;

  always_comb begin
    match_offset = '0;
    for (int offset = 0; offset < 16; offset++)
      if (search_match[offset])
        match_offset = match_offset | 4'(offset);
  end

  always_comb begin
    due_offset = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      entry_due_next[index] = entry_valid[index] && entry_position[index] == frame_count_next;
      if (entry_due[index])
        due_offset = due_offset | entry_offset[index];
    end
  end

  assign due_any       = |entry_due;
  assign confirm       = due_any && search_match[due_offset];
  assign new_candidate = !locked && |search_match;

  // An entry freed by its check is not reused in that cycle. Otherwise a word that matches at
  // another offset in every frame could keep its entry for good, and a full table would never let
  // the skip word in.
  always_comb begin
    entry_taken = !new_candidate;
    for (int index = 0; index < CANDIDATES; index++) begin
      entry_write[index] = !entry_taken && !entry_valid[index];
      entry_taken        = entry_taken || !entry_valid[index];
    end
  end

  // The table is empty while the lane is locked, so only a lock clears it.
  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      entry_valid <= '0;
      entry_due   <= '0;
    end else if (confirm) begin
      entry_valid <= '0;
      entry_due   <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~entry_due);
      entry_due   <= entry_due_next;
    end
  end

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    always_ff @(posedge lane_clk)
      if (entry_write[index]) begin
        entry_offset[index]   <= match_offset;
        entry_position[index] <= frame_count;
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
  assign write_enable = ((confirm || (locked && boundary_skip)) && !skip_drop) ||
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

  // The confirming skip word is written in the cycle that sets its offset, while the aligner still
  // uses the old one, so the constant is written in its place. No other word is written unlocked.
  assign write_data = locked ? {at_boundary, aligned_word} : {1'b1, SKIP_WORD};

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
