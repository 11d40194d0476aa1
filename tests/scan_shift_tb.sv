`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAXIMUM_LENGTH = 8192;
  localparam int EXTRA_BITS = 128;    // pattern bits shifted past the longest chain

  // SHIFT CLOCK
  // Every clock port shifts at 100 MHz from one source, so all chains shift together.
  logic clock = 0;

  always #5 clock = ~clock;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  hxe dut (
    .lane0_clk    (clock),
    .lane0_rst_n  (1'b1),
    .lane0_rxd    (16'h0),
    .lane0_txd    (),
    .lane1_clk    (clock),
    .lane1_rst_n  (1'b1),
    .lane1_rxd    (16'h0),
    .lane1_txd    (),
    .lane2_clk    (clock),
    .lane2_rst_n  (1'b1),
    .lane2_rxd    (16'h0),
    .lane2_txd    (),
    .lane3_clk    (clock),
    .lane3_rst_n  (1'b1),
    .lane3_rxd    (16'h0),
    .lane3_txd    (),
    .axi_arvalid  (),
    .axi_arready  (1'b0),
    .axi_arid     (),
    .axi_araddr   (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_rvalid   (1'b0),
    .axi_rready   (),
    .axi_rid      (4'h0),
    .axi_rdata    (512'h0),
    .axi_rresp    (2'h0),
    .axi_rlast    (1'b0),
    .staple_valid (),
    .staple_ready (1'b0),
    .staple_link  (),
    .staple_data  (),
    .corner_valid (),
    .corner_ready (1'b0),
    .corner_data  (),
    .cfg_clk      (clock),
    .cfg_rst_n    (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE
  // One line a chain: number, length, clock port, and 1 where the chain inverts overall.
  int    length[CHAINS];
  string clock_name[CHAINS];
  int    inversion[CHAINS];
  bit    traced[CHAINS];
  int    longest;

  task automatic read_chain_table();
    string path;
    int    file;
    int    fields;
    int    chain;
    int    chain_length;
    string name;
    int    chain_inversion;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains= table given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot open chain table %s", path);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s %d\n", chain, chain_length, name, chain_inversion);
      if (fields != 4 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length >= MAXIMUM_LENGTH)
        $fatal(1, "SCAN FAIL: unreadable line in chain table %s", path);
      length[chain] = chain_length;
      clock_name[chain] = name;
      inversion[chain] = chain_inversion;
      traced[chain] = 1;
    end
    $fclose(file);
  endtask

  // PATTERN
  // Each chain gets its own 32-bit Galois LFSR, and its pattern changes level where the low three
  // LFSR bits are zero, so runs have a random length of mean 8. Every flop then toggles one shift in
  // eight, which keeps the functional logic quiet enough for a four-state run of a few minutes, and
  // a chain one stage short or long still misses at every change of level.
  // Bit j is applied before shift edge j.
  logic [MAXIMUM_LENGTH+EXTRA_BITS:0] sent[CHAINS];
  logic [31:0] state[CHAINS];
  logic        level[CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'hA3000000 : value >> 1;
  endfunction

  task automatic next_bit(input int chain, input int index);
    state[chain] = step(state[chain]);
    if (state[chain][2:0] == 3'b000)
      level[chain] = !level[chain];
    sent[chain][index] = level[chain];
    scan_in[chain] = level[chain];
  endtask

  // CHECK
  int first_known[CHAINS];
  int matched[CHAINS];
  int mismatched[CHAINS];
  int unknown[CHAINS];

  initial begin
    int shifts;
    int failures;

    read_chain_table();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced[chain] && length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      first_known[chain] = -1;
    end
    shifts = longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      level[chain] = chain % 2;
      next_bit(chain, 1);
    end

    // After shift edge j a chain of length L shows bit j - L + 1 at scan_out. Its flops start
    // unknown, so scan_out is unknown before edge L and known from then on.
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!traced[chain])
          continue;
        if (first_known[chain] < 0 && (^scan_out[chain]) !== 1'bx)
          first_known[chain] = shift;
        if (shift >= length[chain]) begin
          if ((^scan_out[chain]) === 1'bx)
            unknown[chain]++;
          else if (scan_out[chain] === (sent[chain][shift - length[chain] + 1] ^ inversion[chain][0]))
            matched[chain]++;
          else
            mismatched[chain]++;
        end
        next_bit(chain, shift + 1);
      end
    end

    // REPORT
    failures = 0;
    $display("chain  length  clock      first known  matched  mismatched  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      if (!traced[chain]) begin
        failures++;
        $display("%5d  not traced                                                     FAIL", chain);
        continue;
      end
      pass = first_known[chain] == length[chain] && mismatched[chain] == 0 && unknown[chain] == 0
             && matched[chain] == shifts - length[chain] + 1;
      if (!pass)
        failures++;
      $display("%5d  %6d  %-9s  %11d  %7d  %10d  %7d  %s", chain, length[chain], clock_name[chain],
               first_known[chain], matched[chain], mismatched[chain], unknown[chain], pass ? "pass" : "FAIL");
    end
    $display("SCAN FIGURE shifts %0d", shifts);
    if (failures)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
