`timescale 1ns/1fs

module hxe_tb_lane_channel
  import hxe_tb_pkg::*;
(
  input  logic        source_clk,     // far end transmit clock
  input  logic [15:0] source_word,
  input  logic        source_start,   // source_word is the skip word at frame position 0
  input  logic        lane_clk,       // recovered clock at the receiver
  output logic [15:0] rxd
);

  logic [15:0] words[$];
  logic        starts[$];
  logic [15:0] previous;
  logic [15:0] current;
  int          offset;                // bit offset of the word boundary
  int          delay;                 // words in flight, skew included
  logic [31:0] noise;

  // LINE SLIP
  int          slip;                  // 1 sends the word before the next frame start twice, -1 drops that start
  int          slip_offset;           // bit offset taken one word after the slip
  int          slip_step;             // 1 in the word after a slip
  int          old_offset;
  real         slip_time;             // lane edge that sent the first word of the slip
  logic [15:0] slip_word;             // what the old word boundary holds at frame position 0 after the slip

  task automatic configure(input int bit_offset, input int word_delay, input int seed);
    offset = bit_offset;
    delay = word_delay;
    noise = 32'h9E3779B9 ^ seed;
    words.delete();
    starts.delete();
    for (int index = 0; index < word_delay; index++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      words.push_back(noise[15:0]);
      starts.push_back(1'b0);
    end
  endtask

  initial begin
    previous = 16'h0;
    current = 16'h0;
    rxd = 16'h0;
    offset = 0;
    delay = 0;
    noise = 32'h9E3779B9;
    slip = 0;
    slip_offset = 0;
    slip_step = 0;
    old_offset = 0;
    slip_time = 0;
    slip_word = 16'h0;
  end

  // PUSH ON THE FAR END CLOCK
  always @(posedge source_clk) begin
    words.push_back(source_word);
    starts.push_back(source_start);
  end

  // POP ON THE LANE CLOCK
  // The two clocks of a link have one frequency, so the queue moves only by one word of phase, or by
  // the drift that a run sets between them.
  always @(posedge lane_clk) begin
    logic [31:0] pair;
    logic [31:0] seen;
    logic [15:0] sent;
    bit          slipped;
    previous = current;
    slipped = 0;

    // A slip takes its new bit offset one word late, so that the last data word before the frame start
    // still reaches the receiver whole at the old offset.
    if (slip_step == 1) begin
      old_offset = offset;
      offset = slip_offset;
    end

    if (words.size() > 1) begin
      if (slip != 0 && starts[0]) begin
        if (slip < 0) begin
          void'(words.pop_front());
          void'(starts.pop_front());
          current = words.pop_front();
          void'(starts.pop_front());
        end
        delay += slip;
        slip = 0;
        slipped = 1;
        slip_time = $realtime;
      end
      else begin
        current = words.pop_front();
        void'(starts.pop_front());
      end
    end
    pair = {previous, current};
    sent = pair[offset +: 16];

    // The receiver's candidate at the old offset spans the words sent at the slip and after it.
    if (slip_step == 1) begin
      seen = {rxd, sent};
      slip_word = seen[31 - old_offset -: 16];
    end
    slip_step = slipped ? 1 : 0;

    rxd <= sent;
  end

endmodule
