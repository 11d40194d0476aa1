// Pairs the words of a link's two lanes from a common frame start.
module hxe_deskew (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        even_valid,
  input  logic [15:0] even_word,
  input  logic        even_frame_start,
  input  logic        even_running,
  input  logic        odd_valid,
  input  logic [15:0] odd_word,
  input  logic        odd_frame_start,
  input  logic        odd_running,

  output logic        pair_valid,
  output logic [31:0] pair_word,         // even lane word in 31:16
  output logic        pair_frame_start,
  output logic        aligned
);

  // QUEUES
  // Each queue shifts towards entry 0, so its head comes straight from a flop.
  logic [15:0] even_data  [0:3];
  logic [3:0]  even_start;
  logic [2:0]  even_count;
  logic [15:0] odd_data   [0:3];
  logic [3:0]  odd_start;
  logic [2:0]  odd_count;

  logic [3:0]  even_filled;                // entries below the count
  logic [3:0]  odd_filled;
  logic        running;
  logic        even_ready;
  logic        odd_ready;
  logic        both_ready;
  logic        heads_start;
  logic        heads_differ;
  logic        even_drop;
  logic        odd_drop;
  logic        even_pop;
  logic        odd_pop;
  logic        even_holds_start;
  logic        odd_holds_start;
  logic        even_write;
  logic        odd_write;
  logic        even_overflow;
  logic        odd_overflow;
  logic [2:0]  even_write_index;
  logic [2:0]  odd_write_index;

  // PAIRING
  assign running      = even_running && odd_running;
  assign even_ready   = even_count != 3'd0;
  assign odd_ready    = odd_count != 3'd0;
  assign both_ready   = even_ready && odd_ready;
  assign heads_start  = even_start[0] && odd_start[0];
  assign heads_differ = both_ready && (even_start[0] != odd_start[0]);

  assign pair_valid       = both_ready && (aligned ? !heads_differ : heads_start);
  assign pair_word        = {even_data[0], odd_data[0]};
  assign pair_frame_start = even_start[0];

  // SEARCH
  // While searching, each queue drops words until its head starts a frame,
  // and takes no new word until it holds a frame start, so that a start
  // reaches the head at once instead of queueing behind old words. A start
  // at the head of a full queue is dropped too: the other lane has no start
  // within three words of it, and it would otherwise pair with a later frame.
  assign even_filled = {even_count > 3'd3, even_count > 3'd2, even_count > 3'd1, even_count > 3'd0};
  assign odd_filled  = {odd_count > 3'd3, odd_count > 3'd2, odd_count > 3'd1, odd_count > 3'd0};

  assign even_holds_start = |(even_start & even_filled);
  assign odd_holds_start  = |(odd_start & odd_filled);

  assign even_drop = !aligned && even_ready && (!even_start[0] || (even_valid && even_count == 3'd4));
  assign odd_drop  = !aligned && odd_ready && (!odd_start[0] || (odd_valid && odd_count == 3'd4));
  assign even_pop  = pair_valid || even_drop;
  assign odd_pop   = pair_valid || odd_drop;

  assign even_write = even_valid && (aligned || even_holds_start || even_frame_start);
  assign odd_write  = odd_valid && (aligned || odd_holds_start || odd_frame_start);

  assign even_overflow = even_write && !even_pop && (even_count == 3'd4);
  assign odd_overflow  = odd_write && !odd_pop && (odd_count == 3'd4);

  assign even_write_index = even_count - {2'b00, even_pop};
  assign odd_write_index  = odd_count - {2'b00, odd_pop};

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      aligned <= 1'b0;
    end
    else if (aligned) begin
      if (heads_differ || even_overflow || odd_overflow)
        aligned <= 1'b0;
    end
    else if (both_ready && heads_start) begin
      aligned <= 1'b1;
    end
  end

  // QUEUE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      even_count <= 3'd0;
      odd_count  <= 3'd0;
    end
    else if (even_overflow || odd_overflow) begin
      // The word that did not fit is lost, so what is left in either queue no longer pairs.
      // Both queues empty and the search starts again at the next frame start.
      even_count <= 3'd0;
      odd_count  <= 3'd0;
    end
    else begin
      even_count <= even_count + {2'b00, even_write} - {2'b00, even_pop};
      odd_count  <= odd_count + {2'b00, odd_write} - {2'b00, odd_pop};
    end
  end

  // QUEUE ENTRIES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (even_write && (even_write_index == 3'(entry)))
        even_data[entry] <= even_word;
      else if (even_pop && entry < 3)
        even_data[entry] <= even_data[(entry + 1) % 4];

      if (odd_write && (odd_write_index == 3'(entry)))
        odd_data[entry] <= odd_word;
      else if (odd_pop && entry < 3)
        odd_data[entry] <= odd_data[(entry + 1) % 4];
    end
  end

  // FRAME START FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_start <= 4'b0000;
      odd_start  <= 4'b0000;
    end
    else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (even_write && (even_write_index == 3'(entry)))
          even_start[entry] <= even_frame_start;
        else if (even_pop && entry < 3)
          even_start[entry] <= even_start[(entry + 1) % 4];

        if (odd_write && (odd_write_index == 3'(entry)))
          odd_start[entry] <= odd_frame_start;
        else if (odd_pop && entry < 3)
          odd_start[entry] <= odd_start[(entry + 1) % 4];
      end
    end
  end

endmodule
