`timescale 1ns/1fs

module xprop_tb #(
  parameter bit FLOATING_REQUEST = 0,
  parameter bit CHECK_SCAN_OUT = 1
);

  // CLOCKS
  // The lanes are looped back later in the run, and a recovered clock then follows the core clock
  // that sent its words, so each lane runs at the core frequency with its own phase.
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] lane_clk = 0;

  always #0.5 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.15 + 0.2 * lane);
      forever begin
        lane_clk[lane] = 1;
        #0.5 lane_clk[lane] = 0;
        #0.5;
      end
    end
  end

  // RESETS
  // Every pin starts low and rises after the specification's minimum low time plus 1 ps, which
  // holds it low across 8 rising edges of each clock that it reaches.
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [3:0] lane_rst_n = 0;

  localparam real CORE_RESET_NS = 8.001;
  localparam real LANE_RESET_NS = 8.001;
  localparam real CFG_RESET_NS = 40.001;

  initial #(CORE_RESET_NS) core_rst_n = 1;
  initial #(LANE_RESET_NS) lane_rst_n = 4'hF;
  initial #(CFG_RESET_NS) cfg_rst_n = 1;

  // PORTS
  logic [15:0]  lane_txd[4];
  logic [15:0]  lane_rxd[4];
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [3:0]   axi_rid = 0;
  logic [511:0] axi_rdata = 0;
  logic         staple_valid;
  logic         staple_ready = 0;
  logic         staple_link;
  logic [287:0] staple_data;
  logic         corner_valid;
  logic         corner_ready = 0;
  logic [191:0] corner_data;
  logic         cfg_request = 0;
  logic         cfg_req;
  logic         cfg_write = 0;
  logic [7:0]   cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  assign cfg_req = FLOATING_REQUEST ? 1'bz : cfg_request;

  // Lanes are idle (all zeros) until the loopback turns on, then each lane takes its own transmit
  // word 0.4 ns late, so each link talks to itself.
  logic loopback = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_line
    logic [15:0] line;
    assign #0.4 line = lane_txd[lane];
    assign lane_rxd[lane] = loopback ? line : 16'h0;
  end

  // DESIGN
  hxe dut (
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_rxd    (lane_rxd[0]),
    .lane0_txd    (lane_txd[0]),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_rxd    (lane_rxd[1]),
    .lane1_txd    (lane_txd[1]),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_rxd    (lane_rxd[2]),
    .lane2_txd    (lane_txd[2]),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_rxd    (lane_rxd[3]),
    .lane3_txd    (lane_txd[3]),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (2'b00),
    .axi_rlast    (1'b1),
    .staple_valid (staple_valid),
    .staple_ready (staple_ready),
    .staple_link  (staple_link),
    .staple_data  (staple_data),
    .corner_valid (corner_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // MEMORY
  // One read in flight at a time. Every beat carries the same twelve reals, with the read's address
  // in the unused upper bits.
  logic memory_on = 0;
  logic read_pending = 0;
  int   reads = 0;

  always @(posedge core_clk) begin
    if (axi_rvalid && axi_rready) begin
      axi_rvalid <= 0;
      read_pending <= 0;
    end
    if (axi_arvalid && axi_arready) begin
      axi_arready <= 0;
      read_pending <= 1;
      axi_rvalid <= 1;
      axi_rid <= axi_arid;
      for (int real_index = 0; real_index < 12; real_index++)
        axi_rdata[32 * real_index +: 32] <= 32'h3E80_0000 + 32'(real_index << 16);
      axi_rdata[511:472] <= axi_araddr;
      reads++;
    end
    else if (memory_on && !read_pending && !axi_rvalid)
      axi_arready <= 1;
  end

  // STREAMS
  int   staple_transfers = 0;
  int   corner_transfers = 0;

  always @(posedge core_clk) begin
    if (staple_valid === 1 && staple_ready)
      staple_transfers++;
    if (corner_valid === 1 && corner_ready)
      corner_transfers++;
  end

  // CHECKS
  // Every one-bit output, every transmit word and cfg_rdata must be known in every cycle, because
  // the far end's word lock and CRC act on every line bit and cfg_rdata is zero between acknowledges.
  // Address and data must be known while their valid is high. Core outputs are sampled at the
  // falling edge, half a cycle from the edges that change them, from the rise of core_rst_n on.
  // The register port is sampled the same way on cfg_clk.
  int core_samples = 0;
  int cfg_samples = 0;
  int unknowns = 0;

  // A reduction gives X when any bit is X or Z. It stands in for $isunknown, which Icarus 13 gets
  // wrong on some concatenations.
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 20)
      $display("XSIM UNKNOWN %s = 'h%s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge core_clk)
    if (core_rst_n === 1 && $realtime > CORE_RESET_NS) begin
      core_samples++;
      if (unknown(axi_arvalid))
        report_unknown("axi_arvalid", $sformatf("%h", axi_arvalid));
      if (unknown(axi_rready))
        report_unknown("axi_rready", $sformatf("%h", axi_rready));
      if (unknown(staple_valid))
        report_unknown("staple_valid", $sformatf("%h", staple_valid));
      if (unknown(staple_link))
        report_unknown("staple_link", $sformatf("%h", staple_link));
      if (unknown(corner_valid))
        report_unknown("corner_valid", $sformatf("%h", corner_valid));
      if (CHECK_SCAN_OUT && unknown(scan_out))
        report_unknown("scan_out", $sformatf("%h", scan_out));
      for (int lane = 0; lane < 4; lane++)
        if (unknown(lane_txd[lane]))
          report_unknown($sformatf("lane%0d_txd", lane), $sformatf("%h", lane_txd[lane]));
      if (axi_arvalid === 1 && unknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        report_unknown("axi_ar payload", $sformatf("%h %h %h %h %h", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst));
      if (staple_valid === 1 && unknown(staple_data))
        report_unknown("staple_data", $sformatf("%h", staple_data));
      if (corner_valid === 1 && unknown(corner_data))
        report_unknown("corner_data", $sformatf("%h", corner_data));
    end

  always @(negedge cfg_clk)
    if (cfg_rst_n === 1 && $realtime > CFG_RESET_NS) begin
      cfg_samples++;
      if (unknown(cfg_ack))
        report_unknown("cfg_ack", $sformatf("%h", cfg_ack));
      if (unknown(cfg_rdata))
        report_unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
    end

  // REGISTER ACCESS
  // Requests change at the falling edge of cfg_clk and are held until the acknowledge.
  logic [31:0] read_data;

  task automatic access(input bit is_write, input logic [7:0] register, input logic [31:0] data);
    int cycles;
    @(negedge cfg_clk);
    cfg_request = 1;
    cfg_write = is_write;
    cfg_addr = register;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1 && cycles < 100);
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_request = 0;
    if (cycles >= 100)
      $display("XSIM NOTE no acknowledge for register %h", register);
  endtask

  task automatic register_write(input logic [7:0] register, input logic [31:0] data);
    access(1, register, data);
  endtask

  task automatic register_read(input logic [7:0] register);
    access(0, register, 32'h0);
    $display("XSIM NOTE register %h reads %h at %0.3f ns", register, read_data, $realtime);
  endtask

  // SEQUENCE
  real start_time;

  initial begin
    start_time = $realtime;

    // Idle inputs after reset.
    #2000;

    // Registers: identifier, a read-back, and a schedule of six links a link, four of them face links.
    register_read(8'h00);
    register_write(8'h04, 32'd600);
    register_read(8'h04);
    for (int link = 0; link < 2; link++) begin
      register_write(8'h10 + 8'(16 * link), 32'h0010_0000 * (link + 1));
      register_write(8'h12 + 8'(16 * link), 32'h40);
      register_write(8'h13 + 8'(16 * link), 32'd3);
      register_write(8'h14 + 8'(16 * link), 32'h400);
      register_write(8'h15 + 8'(16 * link), 32'd6);
      register_write(8'h16 + 8'(16 * link), 32'd6);
      register_write(8'h17 + 8'(16 * link), 32'd4);
      register_write(8'h18 + 8'(16 * link), 32'(2 * link));
      register_write(8'h19 + 8'(16 * link), 32'd2);
      register_write(8'h1A + 8'(16 * link), 32'd4);
    end
    register_write(8'h05, 32'd4);

    // Loopback, memory and streams on, then START before the links come up.
    loopback = 1;
    memory_on = 1;
    staple_ready = 1;
    corner_ready = 1;
    register_write(8'h01, 32'h1);

    repeat (10) begin
      #500;
      register_read(8'h02);
    end
    register_read(8'h06);

    $display("XSIM FIGURE simulated_ns %0d", $rtoi($realtime - start_time));
    $display("XSIM FIGURE samples core %0d cfg %0d", core_samples, cfg_samples);
    $display("XSIM FIGURE transfers ar %0d staple %0d corner %0d", reads, staple_transfers, corner_transfers);
    $display("XSIM FIGURE unknowns %0d", unknowns);
    if (unknowns != 0 || core_samples == 0 || cfg_samples == 0)
      $fatal(1, "XSIM FAIL: %0d unknown samples", unknowns);
    $display("XSIM PASS");
    $finish;
  end

endmodule
