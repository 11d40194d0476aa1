// Receives a link's flits, checks them and places the completed links.
module hxe_flit_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LANES 2L AND 2L+1
  input  logic         even_valid,
  input  logic [15:0]  even_word,
  input  logic         even_frame_start,
  input  logic         even_running,
  input  logic         odd_valid,
  input  logic [15:0]  odd_word,
  input  logic         odd_frame_start,
  input  logic         odd_running,
  input  logic         even_locked,
  input  logic         odd_locked,
  output logic         drop_lock,            // to both lanes, held until neither is locked

  // LINK STATE AND EXCHANGE
  input  logic         link_up,
  input  logic         link_down,            // first cycle Down after being Up
  input  logic         up_on_traffic,        // Down, but idle or data brings it Up
  input  logic         exchange_start,

  // SCHEDULE
  input  logic [11:0]  rx_count,
  input  logic [11:0]  rx_face_count,
  input  logic [11:0]  corner_base,
  input  logic [11:0]  corner_block,
  input  logic [11:0]  corner_stride,

  // STORE STATE
  input  logic         halo_full,
  input  logic [11:0]  corner_next_release,
  input  logic [127:0] corner_occupied,

  // TO THE LOCAL TRANSMITTER
  output logic         aligned,
  output logic         ack_valid,
  output logic [6:0]   ack_value,
  output logic         nak_received,
  output logic [6:0]   nak_value,
  output logic         init_received,
  output logic         init_ack_received,
  output logic         nak_request,
  output logic [6:0]   expected,

  // PLACEMENT
  output logic         halo_write,
  output logic [191:0] halo_data,
  output logic         corner_write,
  output logic         corner_fill,          // empty entry for a position of an ended exchange
  output logic [11:0]  corner_position,
  output logic [191:0] corner_data,

  // STATUS
  output logic         armed,
  output logic         rx_done,
  output logic         crc_error
);

  localparam logic [1:0] TYPE_DATA_A  = 2'd1;
  localparam logic [1:0] TYPE_DATA_B  = 2'd2;
  localparam logic [1:0] TYPE_CONTROL = 2'd3;

  localparam logic [7:0] CODE_NAK      = 8'h01;
  localparam logic [7:0] CODE_INIT     = 8'h02;
  localparam logic [7:0] CODE_INIT_ACK = 8'h03;

  // DESKEW
  logic        deskew_valid;
  logic [31:0] deskew_word;
  logic        deskew_frame_start;

  hxe_deskew u_deskew (
    .clk              (clk),
    .rst_n            (rst_n),
    .even_valid       (even_valid),
    .even_word        (even_word),
    .even_frame_start (even_frame_start),
    .even_running     (even_running),
    .odd_valid        (odd_valid),
    .odd_word         (odd_word),
    .odd_frame_start  (odd_frame_start),
    .odd_running      (odd_running),
    .pair_valid       (deskew_valid),
    .pair_word        (deskew_word),
    .pair_frame_start (deskew_frame_start),
    .aligned          (aligned)
  );

  // PAIR REGISTER
  logic        pair_loaded;
  logic [31:0] pair_data;
  logic [1:0]  pair_index;
  logic [1:0]  next_index;
  logic [1:0]  arriving_index;

  assign arriving_index = deskew_frame_start ? 2'd0 : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_loaded <= 1'b0;
      pair_index  <= 2'd0;
      next_index  <= 2'd0;
    end
    else begin
      pair_loaded <= deskew_valid;
      if (deskew_valid) begin
        pair_index <= arriving_index;
        next_index <= arriving_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deskew_valid)
      pair_data <= deskew_word;
  end

  // CRC MATRICES
  // Column b of a matrix is the remainder that input bit b alone leaves, so
  // each remainder bit is one balanced XOR over the input bits that reach it.
  function automatic logic [15:0] crc_serial(input logic [15:0] state, input logic [31:0] data,
                                             input int length);
    logic [15:0] remainder;
    remainder = state;
    for (int step = length - 1; step >= 0; step--)
      remainder = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ data[step]}} & 16'h1021);
    return remainder;
  endfunction

  function automatic logic [767:0] crc_matrix(input int length);
    logic [767:0] matrix;
    logic [15:0]       column;
    matrix = '0;
    for (int input_bit = 0; input_bit < length + 16; input_bit++) begin
      if (input_bit < length)
        column = crc_serial(16'd0, 32'd1 << input_bit, length);
      else
        column = crc_serial(16'd1 << (input_bit - length), 32'd0, length);
      for (int remainder_bit = 0; remainder_bit < 16; remainder_bit++)
        matrix[48 * remainder_bit + input_bit] = column[remainder_bit];
    end
    return matrix;
  endfunction

  localparam logic [767:0] PAIR_MATRIX = crc_matrix(32);   // 48 bits a row, {state, pair}
  localparam logic [767:0] WORD_MATRIX = crc_matrix(16);   // 48 bits a row, {state, word} in 31:0

  // FLIT ASSEMBLY AND CRC
  logic [15:0] crc_state;
  logic [15:0] crc_start;
  logic [15:0] crc_pair;
  logic [15:0] crc_word;
  logic [15:0] header;
  logic [95:0] payload;
  logic        crc_good;
  logic        flit_done;
  logic [3:0]  pair_enable;
  logic [3:0]  pair_clock;
  logic [2:0][31:0] held_pairs;              // pairs 0 to 2 of the flit
  logic [15:0] last_word;                    // word 6

  assign crc_start = (pair_index == 2'd0) ? 16'hFFFF : crc_state;

  always_comb begin
    for (int remainder_bit = 0; remainder_bit < 16; remainder_bit++) begin
      crc_pair[remainder_bit] = ^({crc_start, pair_data} & PAIR_MATRIX[48 * remainder_bit +: 48]);
      crc_word[remainder_bit] = ^({16'd0, crc_state, pair_data[31:16]} & WORD_MATRIX[48 * remainder_bit +: 48]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_done <= 1'b0;
    else
      flit_done <= pair_loaded && (pair_index == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (pair_loaded && (pair_index != 2'd3))
      crc_state <= crc_pair;
  end

  // Each pair position of the flit register has its own gate.
  for (genvar index = 0; index < 4; index++) begin : g_pair
    assign pair_enable[index] = pair_loaded && (pair_index == 2'(index));

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (pair_clock[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_held_pair
    logic [31:0] held;

    always_ff @(posedge pair_clock[index])
      held <= pair_data;

    assign held_pairs[index] = held;
  end

  // The last pair carries word 6 and the CRC, so its check uses the
  // remainder after word 6 alone.
  always_ff @(posedge pair_clock[3]) begin
    last_word <= pair_data[31:16];
    crc_good  <= crc_word == pair_data[15:0];
  end

  assign header  = held_pairs[0][31:16];
  assign payload = {held_pairs[0][15:0], held_pairs[1], held_pairs[2], last_word};

  // FLIT DECODE
  logic [1:0]  flit_type;
  logic [6:0]  flit_sequence;
  logic [6:0]  flit_ack;
  logic [7:0]  control_code;
  logic        is_control;
  logic        is_nak;
  logic        is_init;
  logic        is_init_ack;
  logic        is_data;
  logic        flit_good;
  logic        carries_ack;

  assign flit_type     = header[15:14];
  assign flit_sequence = header[13:7];
  assign flit_ack      = header[6:0];
  assign control_code  = payload[95:88];

  assign is_control  = flit_type == TYPE_CONTROL;
  assign is_nak      = is_control && (control_code == CODE_NAK);
  assign is_init     = is_control && (control_code == CODE_INIT);
  assign is_init_ack = is_control && (control_code == CODE_INIT_ACK);
  assign is_data     = (flit_type == TYPE_DATA_A) || (flit_type == TYPE_DATA_B);

  // A control flit with an unknown code counts as a damaged flit.
  assign flit_good   = crc_good && (!is_control || is_nak || is_init || is_init_ack);
  assign carries_ack = flit_good && !is_init && !is_init_ack;

  // RECEIVE RULES
  logic        flit_checked;
  logic        control_clear;
  logic        held_valid;
  logic        error;
  logic        sequence_match;
  logic [6:0]  sequence_distance;
  logic        duplicate;
  logic        take_a;
  logic        complete;
  logic        out_of_sequence;
  logic        damaged;
  logic        accept;
  logic        refuse;
  logic        ask_nak;

  // A Down end that waits only for traffic handles that flit as an Up end,
  // because its transmitter goes Up on it.
  assign flit_checked  = flit_done && (link_up || (up_on_traffic && flit_good && !is_control));
  assign control_clear = flit_done && (is_init || is_init_ack) && crc_good;

  // A data flit up to 64 behind expected is a replayed copy of a link already
  // accepted, because the sender keeps at most 64 links in its window. It is
  // dropped without a NAK, so that replays do not chase each other.
  assign sequence_match    = flit_sequence == expected;
  assign sequence_distance = flit_sequence - expected;
  assign duplicate         = sequence_distance >= 7'd64;

  assign take_a          = flit_checked && flit_good && (flit_type == TYPE_DATA_A) && sequence_match;
  assign complete        = flit_checked && flit_good && (flit_type == TYPE_DATA_B) && sequence_match
                           && held_valid;
  assign out_of_sequence = flit_checked && flit_good && is_data && !duplicate && !take_a && !complete;
  assign damaged         = flit_checked && !flit_good;
  assign ask_nak         = (out_of_sequence || damaged) && !error;

  // PLACEMENT STATE
  logic [11:0] position;
  logic [11:0] block_offset;                 // (k div CORNER_BLOCK) * CORNER_STRIDE
  logic [11:0] block_index;                  // k mod CORNER_BLOCK
  logic [1:0]  settle;

  // PLACEMENT LOOKAHEAD, FIRST STAGE
  logic        face;
  logic        at_count;
  logic [11:0] edge_offset;
  logic [11:0] release_position;
  logic [11:0] next_block_index;
  logic        block_wraps;
  logic [11:0] next_block_offset;

  always_ff @(posedge clk) begin
    face              <= position < rx_face_count;
    at_count          <= position == rx_count;
    edge_offset       <= block_offset + block_index;
    release_position  <= corner_base + edge_offset;
    next_block_index  <= block_index + 12'd1;
    block_wraps       <= (block_index + 12'd1) == corner_block;
    next_block_offset <= block_offset + corner_stride;
  end

  // PLACEMENT LOOKAHEAD, SECOND STAGE
  logic       beyond_window;
  logic [3:0] occupied_group;
  logic       occupied;

  always_ff @(posedge clk) begin
    beyond_window <= {1'b0, release_position} >= ({1'b0, corner_next_release} + 13'd128);
    for (int group = 0; group < 4; group++)
      occupied_group[group] <= corner_occupied[{group[1:0], release_position[4:0]}];
  end

  assign occupied = occupied_group[release_position[6:5]];

  // PLACEMENT DECISION
  // The lookahead lags the placement state by three cycles. Links complete at
  // least eight cycles apart, so only a link that completes just after START
  // can meet an unsettled lookahead, and it is refused as before START.
  logic settled;
  logic armed_now;
  logic slot_free;
  logic filling;                             // ended exchange, rest of its positions placed empty
  logic fill_step;

  assign settled   = settle == 2'd0;
  assign armed_now = armed && !at_count;
  assign slot_free = face ? !halo_full : (!beyond_window && !occupied);
  assign accept    = complete && settled && armed_now && slot_free;
  assign refuse    = complete && !accept;

  // A fill step waits for the settled lookahead like a link, so it takes
  // one position every four cycles. START wins over a step in its cycle.
  assign fill_step = filling && settled && !at_count && !exchange_start
                     && (face || (!beyond_window && !occupied));

  // RECEIVER STATE
  // INIT and INIT acknowledge clear the receive direction in either link
  // state. The far end sends them only before its first data after a reset,
  // so every later flit counts again from sequence 0.
  always_ff @(posedge clk) begin
    if (!rst_n || control_clear) begin
      expected   <= 7'd0;
      error      <= 1'b0;
      held_valid <= 1'b0;
    end
    else begin
      if (accept)
        expected <= expected + 7'd1;

      if (accept)
        error <= 1'b0;
      else if (refuse || ask_nak)
        error <= 1'b1;

      if (take_a)
        held_valid <= 1'b1;
      else if (complete || out_of_sequence || damaged)
        held_valid <= 1'b0;
    end
  end

  // A link that goes Down keeps its position, from which the fill goes on.
  always_ff @(posedge clk) begin
    if (!rst_n || exchange_start) begin
      position     <= 12'd0;
      block_offset <= 12'd0;
      block_index  <= 12'd0;
    end
    else if (accept || fill_step) begin
      position <= position + 12'd1;
      if (!face) begin
        block_index  <= block_wraps ? 12'd0 : next_block_index;
        block_offset <= block_wraps ? next_block_offset : block_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_down || exchange_start || accept || fill_step)
      settle <= 2'd3;
    else if (!settled)
      settle <= settle - 2'd1;
  end

  // FALSE LOCK RECOVERY
  // Eight flits in a row that fail their CRC while the link is up mean that a
  // lane has locked on the skip pattern inside the data, which replay repeats at
  // the same frame position. A false lock far from the true boundary never
  // pairs, so no flit is checked, and three even-lane frame starts without
  // pairing while both lanes run count the same way. Both lanes are told to
  // drop lock. The failure count wraps to zero at the eighth failure.
  logic [2:0] failure_count;                 // consecutive flits failing CRC
  logic [1:0] unpaired_starts;               // even-lane frame starts while not aligned
  logic       lanes_running;
  logic       even_start_seen;
  logic       crc_drop;
  logic       pairing_drop;

  assign lanes_running   = even_running && odd_running;
  assign even_start_seen = even_valid && even_frame_start;
  assign crc_drop        = flit_done && link_up && !crc_good && failure_count == 3'd7;
  assign pairing_drop    = lanes_running && !aligned && even_start_seen && unpaired_starts == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failure_count   <= 3'd0;
      unpaired_starts <= 2'd0;
      drop_lock       <= 1'b0;
    end
    else begin
      if (flit_done && crc_good)
        failure_count <= 3'd0;
      else if (flit_done && link_up)
        failure_count <= failure_count + 3'd1;

      if (!lanes_running || aligned || pairing_drop)
        unpaired_starts <= 2'd0;
      else if (even_start_seen)
        unpaired_starts <= unpaired_starts + 2'd1;

      if (crc_drop || pairing_drop)
        drop_lock <= 1'b1;
      else if (!even_locked && !odd_locked)
        drop_lock <= 1'b0;
    end
  end

  // EXCHANGE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      rx_done <= 1'b0;
    end
    else if (exchange_start) begin
      armed   <= 1'b1;
      rx_done <= 1'b0;
    end
    else if (link_down) begin
      armed <= 1'b0;
    end
    else if (armed && settled && at_count) begin
      armed   <= 1'b0;
      rx_done <= 1'b1;
    end
  end

  // FILL OF AN ENDED EXCHANGE
  // The positions that the far end will not send are placed as empty corner
  // entries, so that the corner release and the other link do not wait for
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n || exchange_start)
      filling <= 1'b0;
    else if (link_down && armed)
      filling <= 1'b1;
    else if (settled && at_count)
      filling <= 1'b0;
  end

  // LINK DATA
  // Flit A waits in the low half. Flit B completes the link in the cycle
  // before the write strobe, and the next flit A is at least four cycles away.
  logic [191:0] link_data;
  logic [95:0]  row;                         // payload reals in link order
  logic         first_row_clock;
  logic         second_row_clock;
  logic [95:0]  first_row;
  logic [95:0]  second_row;

  always_comb begin
    for (int real_index = 0; real_index < 6; real_index++)
      row[16 * real_index +: 16] = payload[80 - 16 * real_index +: 16];
  end

  hxe_clock_gate u_first_row_gate (
    .clk         (clk),
    .enable      (take_a),
    .test_enable (scan_en),
    .gated_clk   (first_row_clock)
  );

  hxe_clock_gate u_second_row_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (second_row_clock)
  );

  always_ff @(posedge first_row_clock)
    first_row <= row;

  always_ff @(posedge second_row_clock)
    second_row <= row;

  assign link_data       = {second_row, first_row};
  assign halo_data       = link_data;
  assign corner_data     = link_data;
  assign corner_position = release_position;

  // OUTPUT STROBES
  // Acknowledgements are reported in either link state, because idle and
  // data flits also bring a Down transmitter Up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_write        <= 1'b0;
      corner_write      <= 1'b0;
      corner_fill       <= 1'b0;
      ack_valid         <= 1'b0;
      nak_received      <= 1'b0;
      init_received     <= 1'b0;
      init_ack_received <= 1'b0;
      nak_request       <= 1'b0;
      crc_error         <= 1'b0;
    end
    else begin
      halo_write        <= accept && face;
      corner_write      <= accept && !face;
      corner_fill       <= fill_step && !face;
      ack_valid         <= flit_done && carries_ack;
      nak_received      <= flit_done && flit_good && is_nak;
      init_received     <= flit_done && flit_good && is_init;
      init_ack_received <= flit_done && flit_good && is_init_ack;
      nak_request       <= ask_nak;
      crc_error         <= flit_done && link_up && !crc_good;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_done)
      ack_value <= flit_ack;
  end

  assign nak_value = ack_value;

endmodule
