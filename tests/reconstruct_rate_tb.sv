`timescale 1ns/1fs

module reconstruct_rate_tb;
  import hxe_tb_pkg::*;

  localparam int FIRST_COUNT = 6;                             // multiplier counts accepted
  localparam int COUNTS = 7;
  localparam int FACE_LINKS = 240;                            // per link, of the 256 slots of a halo ring
  localparam int TOTAL_LINKS = 2 * FACE_LINKS;
  localparam int SETTLE_LINKS = 16;                           // transfers left out while the pipeline refills
  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic lane_clk[4];
  logic lane_rst_n;
  real  lane_period[4];

  // RESULTS BY COUNT
  bit     finished[COUNTS];
  int     failures[COUNTS];
  int     transfers[COUNTS];
  longint span[COUNTS];
  longint longest_gap[COUNTS];
  longint drain_cycles[COUNTS];

  // CLOCK GENERATION AND POWER-UP
  // The lanes of link 0 run 100 ppm fast and those of link 1 100 ppm slow, so the two far ends do
  // not fill the halo rings in step with the core or with each other.
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    lane_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_clk[lane] = 0;
      lane_period[lane] = CORE_PERIOD * (lane < 2 ? 0.9999 : 1.0001);
    end
    $timeformat(-9, 3, " ns", 0);

    fork
      begin
        #0.137;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
      begin
        #1.911;
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
      end
      begin
        #0.402;
        forever #(lane_period[0] / 2) lane_clk[0] = ~lane_clk[0];
      end
      begin
        #0.655;
        forever #(lane_period[1] / 2) lane_clk[1] = ~lane_clk[1];
      end
      begin
        #0.289;
        forever #(lane_period[2] / 2) lane_clk[2] = ~lane_clk[2];
      end
      begin
        #0.813;
        forever #(lane_period[3] / 2) lane_clk[3] = ~lane_clk[3];
      end
    join_none

    // Every pin is held low for 8 configuration cycles (40 ns), longer than any reset's minimum.
    #(8.0 * CFG_PERIOD + 0.25 * CORE_PERIOD);
    core_rst_n = 1;
    lane_rst_n = 1;
    cfg_rst_n = 1;
  end

  // ONE DESIGN PER COUNT
  for (genvar index = 0; index < COUNTS; index++) begin : g_count
    localparam int MULTIPLIERS = FIRST_COUNT + index;
    localparam int LINK_LIMIT = (24 + MULTIPLIERS - 1) / MULTIPLIERS;

    logic [15:0]  lane_rxd[4];
    logic [15:0]  lane_txd[4];
    logic         axi_arvalid;
    logic [3:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rready;
    logic         staple_valid;
    logic         staple_ready;
    logic         staple_link;
    logic [287:0] staple_data;
    logic         corner_valid;
    logic [191:0] corner_data;
    logic         cfg_req;
    logic         cfg_write;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [7:0]   scan_out;
    logic [15:0]  far_even[2];
    logic [15:0]  far_odd[2];

    int     errors;
    int     bench_errors;
    longint cycle;
    longint ready_cycle;
    longint transfer_cycle[TOTAL_LINKS];
    int     reads_issued;

    // DESIGN
    hxe #(.MULTIPLIERS (MULTIPLIERS)) dut (
      .lane0_clk    (lane_clk[0]),
      .lane0_rst_n  (lane_rst_n),
      .lane0_rxd    (lane_rxd[0]),
      .lane0_txd    (lane_txd[0]),
      .lane1_clk    (lane_clk[1]),
      .lane1_rst_n  (lane_rst_n),
      .lane1_rxd    (lane_rxd[1]),
      .lane1_txd    (lane_txd[1]),
      .lane2_clk    (lane_clk[2]),
      .lane2_rst_n  (lane_rst_n),
      .lane2_rxd    (lane_rxd[2]),
      .lane2_txd    (lane_txd[2]),
      .lane3_clk    (lane_clk[3]),
      .lane3_rst_n  (lane_rst_n),
      .lane3_rxd    (lane_rxd[3]),
      .lane3_txd    (lane_txd[3]),
      .axi_arvalid  (axi_arvalid),
      .axi_arready  (1'b0),
      .axi_arid     (axi_arid),
      .axi_araddr   (axi_araddr),
      .axi_arlen    (axi_arlen),
      .axi_arsize   (axi_arsize),
      .axi_arburst  (axi_arburst),
      .axi_rvalid   (1'b0),
      .axi_rready   (axi_rready),
      .axi_rid      (4'h0),
      .axi_rdata    (512'h0),
      .axi_rresp    (2'b00),
      .axi_rlast    (1'b0),
      .staple_valid (staple_valid),
      .staple_ready (staple_ready),
      .staple_link  (staple_link),
      .staple_data  (staple_data),
      .corner_valid (corner_valid),
      .corner_ready (1'b1),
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

    // FAR ENDS AND LANES
    hxe_tb_far_end #(.LINK(0)) u_far0 (
      .tx_clk        (lane_clk[0]),
      .even_word     (far_even[0]),
      .odd_word      (far_odd[0]),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .dut_even_word (lane_txd[0]),
      .dut_odd_word  (lane_txd[1])
    );

    hxe_tb_far_end #(.LINK(1)) u_far1 (
      .tx_clk        (lane_clk[2]),
      .even_word     (far_even[1]),
      .odd_word      (far_odd[1]),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .dut_even_word (lane_txd[2]),
      .dut_odd_word  (lane_txd[3])
    );

    hxe_tb_lane_channel u_channel0 (
      .source_clk  (lane_clk[0]),
      .source_word (far_even[0]),
      .lane_clk    (lane_clk[0]),
      .rxd         (lane_rxd[0])
    );

    hxe_tb_lane_channel u_channel1 (
      .source_clk  (lane_clk[0]),
      .source_word (far_odd[0]),
      .lane_clk    (lane_clk[1]),
      .rxd         (lane_rxd[1])
    );

    hxe_tb_lane_channel u_channel2 (
      .source_clk  (lane_clk[2]),
      .source_word (far_even[1]),
      .lane_clk    (lane_clk[2]),
      .rxd         (lane_rxd[2])
    );

    hxe_tb_lane_channel u_channel3 (
      .source_clk  (lane_clk[2]),
      .source_word (far_odd[1]),
      .lane_clk    (lane_clk[3]),
      .rxd         (lane_rxd[3])
    );

    // REGISTER MASTER AND STREAM CHECK
    hxe_tb_cfg_master u_cfg (
      .clk        (cfg_clk),
      .rst_n      (cfg_rst_n),
      .req        (cfg_req),
      .write      (cfg_write),
      .address    (cfg_addr),
      .write_data (cfg_wdata),
      .ack        (cfg_ack),
      .read_data  (cfg_rdata)
    );

    hxe_tb_stream_check u_streams (
      .clk          (core_clk),
      .staple_valid (staple_valid),
      .staple_ready (staple_ready),
      .staple_link  (staple_link),
      .staple_data  (staple_data),
      .corner_valid (corner_valid),
      .corner_ready (1'b1),
      .corner_data  (corner_data)
    );

    // ENVIRONMENT ERRORS
    always @(posedge core_clk)
      bench_errors = u_far0.errors + u_far1.errors + u_cfg.errors + u_streams.errors;

    // TRANSFERS
    always @(posedge core_clk) begin
      cycle++;
      if (staple_ready && ready_cycle == 0)
        ready_cycle = cycle;
      if (staple_valid && staple_ready) begin
        if (transfers[index] < TOTAL_LINKS)
          transfer_cycle[transfers[index]] = cycle;
        transfers[index]++;
      end
      if (axi_arvalid)
        reads_issued++;
    end

    // SEQUENCE
    // A task declared in a generate block cannot call into the block's instances in Verilator, so the
    // steps are written out.
    initial begin
      logic [31:0] status;
      logic [31:0] result;
      bit done;
      int drain_limit;
      int links;
      longint gap;

      staple_ready = 0;
      errors = 0;
      bench_errors = 0;
      cycle = 0;
      ready_cycle = 0;
      reads_issued = 0;
      finished[index] = 0;
      transfers[index] = 0;

      #0.005;
      u_far0.load();
      u_far1.load();
      u_far0.core_period = CORE_PERIOD;
      u_far1.core_period = CORE_PERIOD;
      u_far0.send_total = FACE_LINKS;
      u_far1.send_total = FACE_LINKS;
      u_far0.receive_total = 0;
      u_far1.receive_total = 0;
      u_far0.pause = 1;
      u_far1.pause = 1;
      u_streams.load(0, FACE_LINKS, FACE_LINKS, 0);
      u_channel0.configure(3, 4, 1);
      u_channel1.configure(7, 3, 2);
      u_channel2.configure(11, 4, 3);
      u_channel3.configure(14, 5, 4);
      wait (cfg_rst_n);

      // Face links only, so every link of the exchange goes to a halo ring.
      for (int step = 0; step < 4; step++) begin
        u_cfg.access(1, REG_LINK_BASE + 8'(16 * (step / 2) + 6 + step % 2), FACE_LINKS, result, done);
        if (!done) begin
          $display("RATE FAIL: multipliers %0d at %0t: schedule write %0d not acknowledged", MULTIPLIERS, $realtime,
                   step);
          errors++;
        end
      end

      // START once both links are Up, so that the receivers are armed when the first link arrives.
      status = 0;
      while (status[1:0] != 2'b11 && errors + bench_errors == 0)
        u_cfg.access(0, REG_STATUS, 32'h0, status, done);
      u_cfg.access(1, REG_CONTROL, 32'h1, result, done);
      u_cfg.access(0, REG_STATUS, 32'h0, status, done);
      if (status[14:13] != 2'b11) begin
        $display("RATE FAIL: multipliers %0d at %0t: STATUS %h after START, receivers not armed", MULTIPLIERS,
                 $realtime, status);
        errors++;
      end
      u_far0.pause = 0;
      u_far1.pause = 0;

      // A link is acknowledged only once it is stored.
      while (!(u_far0.unacked == FACE_LINKS && u_far1.unacked == FACE_LINKS) && errors + bench_errors == 0)
        repeat (50) @(posedge core_clk);
      repeat (100) @(posedge core_clk);
      if (transfers[index] != 0 || !staple_valid) begin
        $display("RATE FAIL: multipliers %0d at %0t: %0d transfers and staple_valid %b while staple_ready was low",
                 MULTIPLIERS, $realtime, transfers[index], staple_valid);
        errors++;
      end

      // DRAIN
      // Ready changes at a falling edge, so the design and the checks take it at the same rising edge.
      @(negedge core_clk);
      staple_ready = 1;
      drain_limit = TOTAL_LINKS * 8 + 500;
      for (int count = 0; count < drain_limit && transfers[index] < TOTAL_LINKS; count++)
        @(posedge core_clk);
      repeat (50) @(posedge core_clk);

      // MEASUREMENT
      // The rate is taken from the transfer after the refill to the last one, so that a burst from
      // the output queue at the start cannot hide a slow steady state.
      if (transfers[index] != TOTAL_LINKS || u_streams.staple_next[0] != FACE_LINKS
          || u_streams.staple_next[1] != FACE_LINKS) begin
        $display("RATE FAIL: multipliers %0d at %0t: %0d transfers, %0d and %0d links delivered, expected %0d each",
                 MULTIPLIERS, $realtime, transfers[index], u_streams.staple_next[0], u_streams.staple_next[1],
                 FACE_LINKS);
        errors++;
      end
      if (reads_issued != 0) begin
        $display("RATE FAIL: multipliers %0d: a memory read was issued with TX_COUNT at zero", MULTIPLIERS);
        errors++;
      end
      if (transfers[index] >= TOTAL_LINKS) begin
        span[index] = transfer_cycle[TOTAL_LINKS - 1] - transfer_cycle[SETTLE_LINKS];
        drain_cycles[index] = transfer_cycle[TOTAL_LINKS - 1] - ready_cycle;
        longest_gap[index] = 0;
        for (int number = SETTLE_LINKS + 1; number < TOTAL_LINKS; number++) begin
          gap = transfer_cycle[number] - transfer_cycle[number - 1];
          if (gap > longest_gap[index])
            longest_gap[index] = gap;
        end
        links = TOTAL_LINKS - 1 - SETTLE_LINKS;
        if (span[index] > longint'(LINK_LIMIT) * links) begin
          $display("RATE FAIL: multipliers %0d: %0.3f cycles a link, slower than ceil(24 / %0d) = %0d", MULTIPLIERS,
                   real'(span[index]) / links, MULTIPLIERS, LINK_LIMIT);
          errors++;
        end
      end
      failures[index] = errors + u_far0.errors + u_far1.errors + u_cfg.errors + u_streams.errors;
      finished[index] = 1;
    end
  end

  // SUMMARY
  function automatic bit all_finished();
    for (int index = 0; index < COUNTS; index++)
      if (!finished[index])
        return 0;
    return 1;
  endfunction

  task automatic summary();
    int total;
    int links;
    total = 0;
    links = TOTAL_LINKS - 1 - SETTLE_LINKS;
    for (int index = 0; index < COUNTS; index++) begin
      int multipliers;
      int limit;
      multipliers = FIRST_COUNT + index;
      limit = (24 + multipliers - 1) / multipliers;
      if (!finished[index]) begin
        $display("RATE multipliers %0d: did not finish, %0d transfers", multipliers, transfers[index]);
        total++;
      end
      else if (transfers[index] < TOTAL_LINKS) begin
        $display("RATE multipliers %0d: %0d of %0d links drained, failed checks %0d", multipliers, transfers[index],
                 TOTAL_LINKS, failures[index]);
        total += failures[index];
      end
      else begin
        $display("RATE multipliers %0d: %0.3f cycles a link over links %0d to %0d, limit %0d, longest gap %0d, last of %0d links %0d cycles after ready, failed checks %0d",
                 multipliers, real'(span[index]) / links, SETTLE_LINKS, TOTAL_LINKS - 1, limit, longest_gap[index],
                 TOTAL_LINKS, drain_cycles[index], failures[index]);
        total += failures[index];
      end
    end
    if (total == 0)
      $display("RATE PASS");
    else
      $display("RATE FAIL");
  endtask

  // END AND WATCHDOG
  initial begin
    #1;
    while (!all_finished() && $realtime < 20000)
      @(posedge core_clk);
    if (!all_finished())
      $display("RATE FAIL: watchdog at %0t", $realtime);
    summary();
    $finish;
  end

endmodule
