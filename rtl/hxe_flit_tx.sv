// Sends a link's flits from its replay store and runs the link protocol.
module hxe_flit_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [10:0]  frame_position,       // 0 is the skip word cycle

  // FROM THE LOCAL RECEIVER
  input  logic         ack_valid,
  input  logic [6:0]   ack_value,
  input  logic         nak_received,
  input  logic [6:0]   nak_value,
  input  logic         init_received,
  input  logic         init_ack_received,
  input  logic         nak_request,
  input  logic [6:0]   expected,

  // GATHER
  input  logic         link_valid,
  input  logic [191:0] link_data,
  output logic         link_ready,
  input  logic         reserve,
  output logic         reserve_ok,
  output logic         window_empty,

  input  logic [15:0]  replay_timeout,

  // LINK STATE
  output logic         link_up,
  output logic         link_down,            // first cycle Down after being Up
  output logic         up_on_traffic,        // Down, heard and answered: idle or data brings it Up
  output logic         replay_started,

  // LANES 2L AND 2L+1
  output logic [15:0]  even_txd,
  output logic [15:0]  odd_txd
);

  localparam logic [1:0] TYPE_IDLE    = 2'd0;
  localparam logic [1:0] TYPE_DATA_A  = 2'd1;
  localparam logic [1:0] TYPE_DATA_B  = 2'd2;
  localparam logic [1:0] TYPE_CONTROL = 2'd3;

  localparam logic [7:0] CODE_NAK      = 8'h01;
  localparam logic [7:0] CODE_INIT     = 8'h02;
  localparam logic [7:0] CODE_INIT_ACK = 8'h03;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_INIT,
    SLOT_INIT_ACK,
    SLOT_NAK,
    SLOT_DATA_A,
    SLOT_DATA_B
  } slot_kind_t;

  // CRC MATRICES
  // Column b of a matrix is the remainder that input bit b alone leaves, so
  // each remainder bit is one balanced XOR over the input bits that reach it.
  function automatic logic [15:0] crc_serial(input logic [15:0] state, input logic [111:0] data);
    logic [15:0] remainder;
    remainder = state;
    for (int step = 111; step >= 0; step--)
      remainder = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ data[step]}} & 16'h1021);
    return remainder;
  endfunction

  function automatic logic [1791:0] crc_matrix();
    logic [1791:0] matrix;
    logic [15:0]   column;
    for (int input_bit = 0; input_bit < 112; input_bit++) begin
      column = crc_serial(16'd0, 112'd1 << input_bit);
      for (int remainder_bit = 0; remainder_bit < 16; remainder_bit++)
        matrix[112 * remainder_bit + input_bit] = column[remainder_bit];
    end
    return matrix;
  endfunction

  localparam logic [1791:0] FLIT_MATRIX  = crc_matrix();   // 112 bits a row
  localparam logic [15:0]   CRC_CONSTANT = crc_serial(16'hFFFF, 112'd0);

  localparam logic [111:0]  INIT_BODY    = {TYPE_CONTROL, 14'd0, CODE_INIT, 88'd0};
  localparam logic [127:0]  INIT_FLIT    = {INIT_BODY, crc_serial(16'hFFFF, INIT_BODY)};

  // SLOT TIMING
  // A slot's flit is chosen five cycles before its first word leaves, which
  // covers the store read, the payload CRC and the header CRC.
  logic [1:0]  ahead_phase;                  // frame position five cycles on, mod 4
  logic        slot_decide;
  logic        slot_load;

  // Six on from 1019 wraps past the skip word to 0, and 1019 is 3 mod 4.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ahead_phase <= 2'd1;
    else if (frame_position >= 11'd1019)
      ahead_phase <= frame_position[1:0] - 2'd3;
    else
      ahead_phase <= frame_position[1:0] + 2'd2;
  end

  assign slot_decide = ahead_phase == 2'd1;
  assign slot_load   = (frame_position[1:0] == 2'b00) && (frame_position != 11'd1024);

  // LINK STATE
  // A Down end sends INIT until it hears from the far end, then INIT
  // acknowledge. It goes Up on an INIT acknowledge once it has sent one, or
  // on idle or data from a far end that is already Up.
  logic heard;
  logic got_init_ack;
  logic sent_init_ack;
  logic traffic;
  logic go_up;
  logic go_down;

  assign traffic       = ack_valid && !nak_received;
  assign up_on_traffic = !link_up && heard && sent_init_ack;
  assign go_up         = !link_up && sent_init_ack && (got_init_ack || (traffic && heard));
  assign go_down       = link_up && init_received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up       <= 1'b0;
      link_down     <= 1'b0;
      heard         <= 1'b0;
      got_init_ack  <= 1'b0;
      sent_init_ack <= 1'b0;
    end
    else begin
      link_down <= go_down;
      if (go_up) begin
        link_up <= 1'b1;
      end
      else if (go_down) begin
        link_up       <= 1'b0;
        heard         <= 1'b1;
        got_init_ack  <= 1'b0;
        sent_init_ack <= 1'b0;
      end
      else if (!link_up) begin
        if (init_received || init_ack_received)
          heard <= 1'b1;
        if (init_ack_received)
          got_init_ack <= 1'b1;
        if (slot_decide && heard)
          sent_init_ack <= 1'b1;
      end
    end
  end

  // WINDOW
  logic [6:0] unacked;                       // oldest unacknowledged link
  logic [6:0] next;                          // next link to send
  logic [6:0] sent;                          // one past the highest link sent
  logic [6:0] filled;                        // one past the last link stored
  logic [6:0] reserved;                      // one past the last entry reserved
  logic       b_pending;
  logic [6:0] b_sequence;
  logic       nak_pending;
  logic       replay_flag;
  logic [6:0] replay_from;
  logic [15:0] replay_timer;

  logic [6:0] ack_distance;
  logic [6:0] sent_distance;
  logic [6:0] next_distance;
  logic       ack_in_window;
  logic       unacked_moves;
  logic       next_behind;
  logic       replay_running;
  logic       nak_replay;
  logic       timer_running;
  logic       timer_replay;
  logic       replay_start;
  logic       data_a_ready;
  logic       send_a;
  logic       send_b;
  logic       send_nak;

  assign ack_distance  = ack_value - unacked;
  assign sent_distance = sent - unacked;
  assign next_distance = next - unacked;

  // An acknowledgement beyond sent is stale. A NAK is an acknowledgement
  // first, and one for the replay that is already running starts nothing.
  assign ack_in_window  = link_up && ack_valid && (ack_distance <= sent_distance);
  assign unacked_moves  = ack_in_window && (ack_value != unacked);
  assign next_behind    = next_distance < ack_distance;
  assign replay_running = replay_flag && (next != sent);
  assign nak_replay     = ack_in_window && nak_received && !(replay_running && (replay_from == nak_value));

  // The timer is void in a cycle in which unacked moves, because that
  // restarts it, and a replay from the old unacked would put next behind it.
  // A timeout written below the running count fires at once. The count
  // restarts whenever it reaches the timeout, so it never wraps.
  assign timer_running = link_up && (unacked != sent);
  assign timer_replay  = timer_running && !unacked_moves && (replay_timer >= replay_timeout);
  assign replay_start  = nak_replay || timer_replay;

  // SLOT DECISION
  slot_kind_t slot_choice;
  logic       slot_valid;
  slot_kind_t slot_kind;
  logic [7:0] slot_address;

  // At most 64 links in flight, half the sequence space, so that the far end
  // can tell a replayed copy from a gap. Reads may run up to 127 ahead.
  assign data_a_ready = (next != filled) && (next_distance < 7'd64);

  always_comb begin
    if (!link_up && heard)
      slot_choice = SLOT_INIT_ACK;
    else if (!link_up)
      slot_choice = SLOT_INIT;
    else if (b_pending)
      slot_choice = SLOT_DATA_B;
    else if (nak_pending)
      slot_choice = SLOT_NAK;
    else if (data_a_ready)
      slot_choice = SLOT_DATA_A;
    else
      slot_choice = SLOT_IDLE;
  end

  assign send_a   = slot_decide && (slot_choice == SLOT_DATA_A);
  assign send_b   = slot_decide && (slot_choice == SLOT_DATA_B);
  assign send_nak = slot_decide && (slot_choice == SLOT_NAK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_kind  <= SLOT_IDLE;
    end
    else begin
      slot_valid <= slot_decide;
      slot_kind  <= slot_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_decide)
      slot_address <= (slot_choice == SLOT_DATA_B) ? {b_sequence, 1'b1} : {next, 1'b0};
  end

  // WINDOW COUNTERS
  // The window is cleared when the link goes Down, so that the exchange that
  // ends there leaves the link idle. Nothing enters it until the link is Up
  // again, so both directions then restart from sequence 0.
  always_ff @(posedge clk) begin
    if (!rst_n || go_down) begin
      unacked  <= 7'd0;
      next     <= 7'd0;
      sent     <= 7'd0;
      filled   <= 7'd0;
      reserved <= 7'd0;
    end
    else begin
      if (ack_in_window)
        unacked <= ack_value;

      if (nak_replay)
        next <= nak_value;
      else if (timer_replay)
        next <= unacked;
      else if (ack_in_window && next_behind)
        next <= ack_value;
      else if (send_a)
        next <= next + 7'd1;

      if (send_a && (next == sent))
        sent <= sent + 7'd1;

      if (link_ready)
        filled <= filled + 7'd1;

      if (reserve)
        reserved <= reserved + 7'd1;
    end
  end

  // FLIT B AND NAK REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n || go_down)
      b_pending <= 1'b0;
    else if (send_a)
      b_pending <= 1'b1;
    else if (send_b)
      b_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (send_a)
      b_sequence <= next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_received || init_ack_received || send_nak)
      nak_pending <= 1'b0;
    else if (nak_request)
      nak_pending <= 1'b1;
  end

  // REPLAY
  always_ff @(posedge clk) begin
    if (!rst_n || go_down)
      replay_flag <= 1'b0;
    else if (replay_start)
      replay_flag <= 1'b1;
    else if (next == sent)
      replay_flag <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_started <= 1'b0;
    else
      replay_started <= replay_start;
  end

  always_ff @(posedge clk) begin
    if (replay_start)
      replay_from <= nak_replay ? nak_value : unacked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !timer_running || unacked_moves || replay_start)
      replay_timer <= 16'd0;
    else
      replay_timer <= replay_timer + 16'd1;
  end

  // GATHER FLOW CONTROL
  logic [6:0] reserved_distance;

  assign reserved_distance = reserved - unacked;
  assign reserve_ok        = link_up && (reserved_distance != 7'd127);
  assign window_empty      = unacked == reserved;

  // REPLAY STORE
  // The slot read has priority. The writer stores flit A, then flit B, in the
  // free cycles and completes the gather's handshake with flit B.
  logic         store_read;
  logic         writer_hold;
  logic         store_write;
  logic         store_enable;
  logic [7:0]   store_address;
  logic [127:0] store_write_data;
  logic [127:0] store_read_data;
  logic [95:0]  writer_payload;
  logic         writer_second;               // flit A of the offered link is stored

  // An acknowledgement can free the entry whose flit B is still to be sent,
  // when a replay resends a link that the far end already holds. The writer
  // leaves that entry alone until flit B has been read.
  assign writer_hold  = b_pending && (filled == b_sequence);
  assign store_read   = slot_valid && ((slot_kind == SLOT_DATA_A) || (slot_kind == SLOT_DATA_B));
  assign store_write  = link_valid && !store_read && !writer_hold;
  assign store_enable = store_read || store_write;
  assign link_ready   = store_write && writer_second;

  assign store_address = store_read ? slot_address : {filled, writer_second};

  always_comb begin
    for (int real_index = 0; real_index < 6; real_index++) begin
      if (writer_second)
        writer_payload[80 - 16 * real_index +: 16] = link_data[96 + 16 * real_index +: 16];
      else
        writer_payload[80 - 16 * real_index +: 16] = link_data[16 * real_index +: 16];
    end
  end

  assign store_write_data = {writer_second ? TYPE_DATA_B : TYPE_DATA_A, filled, 7'd0, writer_payload, 16'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || go_down)
      writer_second <= 1'b0;
    else if (store_write)
      writer_second <= !writer_second;
  end

  hxe_sram_256x128 u_replay_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // READ PIPELINE
  slot_kind_t read_kind;
  logic       read_valid;
  slot_kind_t data_kind;
  logic       data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      read_kind  <= SLOT_IDLE;
      data_kind  <= SLOT_IDLE;
    end
    else begin
      read_valid <= slot_valid;
      data_valid <= read_valid;
      read_kind  <= slot_kind;
      data_kind  <= read_kind;
    end
  end

  // PAYLOAD AND ITS REMAINDER
  logic        data_from_store;
  logic [7:0]  control_code;
  logic [8:0]  body_head;                    // type and sequence
  logic [95:0] body_payload;
  logic [15:0] payload_remainder;
  logic [8:0]  flit_head;
  logic [95:0] flit_payload;
  logic [15:0] flit_remainder;
  logic        flit_acknowledges;            // INIT and INIT acknowledge carry 0
  logic        flit_ready;
  logic        flit_clock;

  assign data_from_store = (data_kind == SLOT_DATA_A) || (data_kind == SLOT_DATA_B);

  always_comb begin
    case (data_kind)
      SLOT_INIT:     control_code = CODE_INIT;
      SLOT_INIT_ACK: control_code = CODE_INIT_ACK;
      SLOT_NAK:      control_code = CODE_NAK;
      default:       control_code = 8'h00;
    endcase
  end

  always_comb begin
    if (data_from_store) begin
      body_head    = store_read_data[127:119];
      body_payload = store_read_data[111:16];
    end
    else begin
      body_head    = {(data_kind == SLOT_IDLE) ? TYPE_IDLE : TYPE_CONTROL, 7'd0};
      body_payload = {control_code, 88'd0};
    end
  end

  always_comb begin
    for (int remainder_bit = 0; remainder_bit < 16; remainder_bit++)
      payload_remainder[remainder_bit] = ^({16'd0, body_payload} & FLIT_MATRIX[112 * remainder_bit +: 112]);
  end

  hxe_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit_head         <= body_head;
    flit_payload      <= body_payload;
    flit_remainder    <= payload_remainder;
    flit_acknowledges <= (data_kind != SLOT_INIT) && (data_kind != SLOT_INIT_ACK);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_ready <= 1'b0;
    else if (data_valid)
      flit_ready <= 1'b1;
  end

  // HEADER, CRC AND STRIPING
  // The acknowledgement is inserted here, in the cycle before the flit leaves.
  // A Down end's expected is stale, so INIT and INIT acknowledge carry 0.
  logic [15:0]  flit_header;
  logic [15:0]  flit_crc;
  logic [127:0] flit_words;

  assign flit_header = {flit_head, flit_acknowledges ? expected : 7'd0};

  always_comb begin
    for (int remainder_bit = 0; remainder_bit < 16; remainder_bit++)
      flit_crc[remainder_bit] = CRC_CONSTANT[remainder_bit] ^ flit_remainder[remainder_bit]
                                ^ (^({flit_header, 96'd0} & FLIT_MATRIX[112 * remainder_bit +: 112]));
  end

  // The first slot after reset was decided before the reset ended, so it
  // carries a fixed INIT, which is what a Down end that has heard nothing sends.
  always_ff @(posedge clk) begin
    if (slot_load)
      flit_words <= flit_ready ? {flit_header, flit_payload, flit_crc} : INIT_FLIT;
    else
      flit_words <= {flit_words[95:0], 32'd0};
  end

  assign even_txd = flit_words[127:112];
  assign odd_txd  = flit_words[111:96];

endmodule
