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

  // While searching, each queue drops words until its head starts a frame.
  assign even_drop = !aligned && even_ready && !even_start[0];
  assign odd_drop  = !aligned && odd_ready && !odd_start[0];
  assign even_pop  = pair_valid || even_drop;
  assign odd_pop   = pair_valid || odd_drop;

  assign even_overflow = even_valid && !even_pop && (even_count == 3'd4);
  assign odd_overflow  = odd_valid && !odd_pop && (odd_count == 3'd4);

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
    else begin
      if (!even_overflow)
        even_count <= even_count + {2'b00, even_valid} - {2'b00, even_pop};
      if (!odd_overflow)
        odd_count <= odd_count + {2'b00, odd_valid} - {2'b00, odd_pop};
    end
  end

  // QUEUE ENTRIES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (even_valid && (even_write_index == 3'(entry)))
        even_data[entry] <= even_word;
      else if (even_pop && entry < 3)
        even_data[entry] <= even_data[(entry + 1) % 4];

      if (odd_valid && (odd_write_index == 3'(entry)))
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
        if (even_valid && (even_write_index == 3'(entry)))
          even_start[entry] <= even_frame_start;
        else if (even_pop && entry < 3)
          even_start[entry] <= even_start[(entry + 1) % 4];

        if (odd_valid && (odd_write_index == 3'(entry)))
          odd_start[entry] <= odd_frame_start;
        else if (odd_pop && entry < 3)
          odd_start[entry] <= odd_start[(entry + 1) % 4];
      end
    end
  end

endmodule
