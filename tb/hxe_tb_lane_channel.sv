`timescale 1ns/1fs

module hxe_tb_lane_channel (
  input  logic        source_clk,     // far end transmit clock
  input  logic [15:0] source_word,
  input  logic        lane_clk,       // recovered clock at the receiver
  output logic [15:0] rxd
);

  logic [15:0] words[$];
  logic [15:0] previous;
  logic [15:0] current;
  int          offset;                // bit offset of the word boundary
  int          delay;                 // words in flight, skew included
  logic [31:0] noise;

  task automatic configure(input int bit_offset, input int word_delay, input int seed);
    offset = bit_offset;
    delay = word_delay;
    noise = 32'h9E3779B9 ^ seed;
    words.delete();
    for (int index = 0; index < word_delay; index++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      words.push_back(noise[15:0]);
    end
  endtask

  initial begin
    previous = 16'h0;
    current = 16'h0;
    rxd = 16'h0;
    offset = 0;
    delay = 0;
    noise = 32'h9E3779B9;
  end

  // PUSH ON THE FAR END CLOCK
  always @(posedge source_clk)
    words.push_back(source_word);

  // POP ON THE LANE CLOCK
  // The two clocks of a link have one frequency, so the queue moves only by one word of phase, or by
  // the drift that a run sets between them.
  always @(posedge lane_clk) begin
    logic [31:0] pair;
    previous = current;
    if (words.size() > 1)
      current = words.pop_front();
    pair = {previous, current};
    rxd <= pair[offset +: 16];
  end

endmodule
