`timescale 1ns/1fs

module hxe_tb;
  import hxe_tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic lane_clk[4];
  logic lane_rst_n[4];

  // PORTS
  logic [15:0]  lane_rxd[4];
  logic [15:0]  lane_txd[4];
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         staple_valid;
  logic         staple_ready;
  logic         staple_link;
  logic [287:0] staple_data;
  logic         corner_valid;
  logic         corner_ready;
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
  logic         far_start[2];

  // RUN SETTINGS
  localparam real LANE_DRIFT = 600.0e-6;  // relative lane drift in the deskew test
  localparam int FAR_RESET_WINDOW = 1050;  // core cycles, plus the line delay, of CRC failures at a far end reset
  localparam int FAR_RESET_FLITS = 256;    // most CRC failures at a far end reset, one frame of flits
  localparam int FALSE_LOCK_LIMIT = 4100;  // core cycles from the first CRC failure to checked flits again
  localparam int FALSE_FAR_LIMIT = 7175;   // core cycles from both lanes running to checked flits again
  string  test;
  int     seed;
  int     lane_ppm;
  int     odd_delay;                  // words of line delay on lane 1, against 4 on lane 0
  int     false_far;                  // false skip pattern in mid-frame, never paired
  int     fill_watch;                 // ns of LANE_FILL reads after the exchange
  real    core_period;
  real    lane_period[4];
  real    cfg_period;
  int     profile;
  logic [31:0] schedule[7 * PROFILE_WORDS];
  logic [31:0] random_state;
  int     errors;
  int     replay_timeout;
  int     staple_ready_percent;
  int     corner_ready_percent;
  bit     staple_hold;
  bit     corner_hold;
  bit     readies_on;
  int     fill_minimum[4];
  int     fill_maximum[4];
  int     fill_samples;
  bit     check_crc_errors;
  int     expected_crc_errors[2];
  int     minimum_replays[2];
  bit     exact_replays;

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
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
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

  // FAR ENDS AND LANES
  hxe_tb_far_end #(.LINK(0)) u_far0 (
    .tx_clk        (lane_clk[0]),
    .even_word     (far_even[0]),
    .odd_word      (far_odd[0]),
    .frame_start   (far_start[0]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dut_even_word (lane_txd[0]),
    .dut_odd_word  (lane_txd[1])
  );

  hxe_tb_far_end #(.LINK(1)) u_far1 (
    .tx_clk        (lane_clk[2]),
    .even_word     (far_even[1]),
    .odd_word      (far_odd[1]),
    .frame_start   (far_start[1]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dut_even_word (lane_txd[2]),
    .dut_odd_word  (lane_txd[3])
  );

  hxe_tb_lane_channel u_channel0 (
    .source_clk   (lane_clk[0]),
    .source_word  (far_even[0]),
    .source_start (far_start[0]),
    .lane_clk     (lane_clk[0]),
    .rxd          (lane_rxd[0])
  );

  hxe_tb_lane_channel u_channel1 (
    .source_clk   (lane_clk[0]),
    .source_word  (far_odd[0]),
    .source_start (far_start[0]),
    .lane_clk     (lane_clk[1]),
    .rxd          (lane_rxd[1])
  );

  hxe_tb_lane_channel u_channel2 (
    .source_clk   (lane_clk[2]),
    .source_word  (far_even[1]),
    .source_start (far_start[1]),
    .lane_clk     (lane_clk[2]),
    .rxd          (lane_rxd[2])
  );

  hxe_tb_lane_channel u_channel3 (
    .source_clk   (lane_clk[2]),
    .source_word  (far_odd[1]),
    .source_start (far_start[1]),
    .lane_clk     (lane_clk[3]),
    .rxd          (lane_rxd[3])
  );

  // MEMORY, REGISTER MASTER AND CHECKS
  hxe_tb_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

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

  hxe_tb_port_check u_port_check (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .staple_valid (staple_valid),
    .staple_ready (staple_ready),
    .staple_link  (staple_link),
    .staple_data  (staple_data),
    .corner_valid (corner_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .txd          ({lane_txd[3], lane_txd[2], lane_txd[1], lane_txd[0]})
  );

  hxe_tb_stream_check u_streams (
    .clk          (core_clk),
    .staple_valid (staple_valid),
    .staple_ready (staple_ready),
    .staple_link  (staple_link),
    .staple_data  (staple_data),
    .corner_valid (corner_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data)
  );

  // COMMON TASKS
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0t: %s", test, $realtime, message);
  endfunction

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return limit <= 1 ? 0 : int'(random_state % limit);
  endfunction

  function automatic int total_errors();
    return errors + u_far0.errors + u_far1.errors + u_memory.errors + u_cfg.errors + u_port_check.errors
           + u_streams.errors;
  endfunction

  function automatic logic [31:0] profile_word(input int index);
    return schedule[profile * PROFILE_WORDS + index];
  endfunction

  function automatic int link_word(input int link, input int index);
    return int'(profile_word(16 * link + index));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // REGISTER ACCESS
  task automatic register_write(input logic [7:0] register, input logic [31:0] data);
    logic [31:0] result;
    bit done;
    u_cfg.access(1, register, data, result, done);
    if (!done)
      fail($sformatf("write of register %h did not complete", register));
  endtask

  task automatic register_read(input logic [7:0] register, output logic [31:0] data);
    bit done;
    u_cfg.access(0, register, 32'h0, data, done);
    if (!done)
      fail($sformatf("read of register %h did not complete", register));
  endtask

  task automatic register_expect(input logic [7:0] register, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(register, data);
    if (data !== expected)
      fail($sformatf("%s (register %h) reads %h, expected %h", what, register, data, expected));
  endtask

  task automatic expect_link_down(input logic [1:0] expected, input string what);
    logic [31:0] value;
    register_read(REG_ERRORS, value);
    if (value[LINK_DOWN +: 2] != expected)
      fail($sformatf("%s: ERRORS %h, LINK_DOWN bits 9:8 should be %b", what, value, expected));
  endtask

  // Ones written to the chosen LINK_DOWN bits clear them and leave the other bits of ERRORS.
  task automatic clear_link_down(input logic [1:0] chosen, input string what);
    logic [31:0] earlier;
    logic [31:0] later;
    register_read(REG_ERRORS, earlier);
    register_write(REG_ERRORS, 32'(chosen) << LINK_DOWN);
    register_read(REG_ERRORS, later);
    if ((later[LINK_DOWN +: 2] & chosen) != 0 || (earlier & ~later & ~(32'(chosen) << LINK_DOWN)) != 0)
      fail($sformatf("%s: ERRORS %h after writing 1 to LINK_DOWN bits %b of %h", what, later, chosen,
                     earlier));
  endtask

  // Requests follow their predecessor's acknowledge after 0 to 6 idle cycles, where 0 keeps cfg_req high.
  task automatic register_burst(input int count);
    for (int step = 0; step < count; step++) begin
      logic [31:0] value;
      value = 32'(3000 + 7 * step);
      repeat (step % 7) @(posedge cfg_clk);
      register_write(REG_REPLAY_TIMEOUT, value);
      repeat ((step + 3) % 7) @(posedge cfg_clk);
      register_expect(REG_REPLAY_TIMEOUT, value, $sformatf("REPLAY_TIMEOUT in burst step %0d", step));
      repeat ((step + 5) % 7) @(posedge cfg_clk);
      if (step % 2 == 0)
        register_expect(REG_ID, BLOCK_ID, $sformatf("ID in burst step %0d", step));
      else
        register_expect(8'h08, 32'h0, $sformatf("unused register in burst step %0d", step));
    end
  endtask

  // PROGRAMMING AND START
  task automatic program_schedule();
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
    register_write(REG_CORNER_COUNT, profile_word(12));
    register_write(REG_REPLAY_TIMEOUT, replay_timeout);
    check_schedule();
  endtask

  task automatic check_schedule();
    static logic [31:0] field_mask[11] = '{32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_0FFF,
                                           32'hFFFF_FFC0, 32'h0000_0FFF, 32'h0000_0FFF, 32'h0000_0FFF,
                                           32'h0000_0FFF, 32'h0000_0FFF, 32'h0000_0FFF};
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        register_expect(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index) & field_mask[index],
                        $sformatf("link %0d schedule word %0d", link, index));
    register_expect(REG_CORNER_COUNT, profile_word(12) & 32'hFFF, "CORNER_COUNT");
    register_expect(REG_REPLAY_TIMEOUT, replay_timeout, "REPLAY_TIMEOUT");
  endtask

  // REGISTER MAP
  function automatic bit register_used(input int address);
    return address <= 7 || (address >= 16 && address < 48 && address % 16 <= 12);
  endfunction

  // Every unused register and the read-only ID, STATUS, LANE_FILL and REVISION take a write of all
  // ones, which must change no schedule register and start nothing. Every unused register then reads zero.
  task automatic check_register_map();
    logic [31:0] status;
    int unused;
    unused = 0;
    for (int address = 0; address < 256; address++)
      if (!register_used(address) || address == REG_ID || address == REG_STATUS || address == REG_LANE_FILL
          || address == REG_REVISION)
        register_write(8'(address), 32'hFFFF_FFFF);
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b00)
      fail($sformatf("STATUS %h: a write to an unused register started an exchange", status));
    for (int address = 0; address < 256; address++)
      if (!register_used(address)) begin
        register_expect(8'(address), 32'h0, "unused register");
        unused++;
      end
    register_expect(REG_ID, BLOCK_ID, "ID after a write");
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after a write");
    check_schedule();
    $display("%s: %0d unused registers written and read as zero at %0t", test, unused, $realtime);
  endtask

  task automatic check_reset_values(input string when);
    register_expect(REG_REVISION, EXPECTED_REVISION, $sformatf("REVISION %s", when));
    register_expect(REG_REPLAY_TIMEOUT, 32'd2048, $sformatf("REPLAY_TIMEOUT %s", when));
    register_expect(REG_CORNER_COUNT, 32'h0, $sformatf("CORNER_COUNT %s", when));
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < 11; index++)
        register_expect(REG_LINK_BASE + 8'(16 * link + index), 32'h0,
                        $sformatf("link %0d schedule word %0d %s", link, index, when));
  endtask

  task automatic configure_far_ends();
    u_far0.send_total = link_word(0, 6);
    u_far0.receive_total = link_word(0, 5);
    u_far1.send_total = link_word(1, 6);
    u_far1.receive_total = link_word(1, 5);
  endtask

  task automatic start_exchange();
    register_write(REG_CONTROL, 32'h1);
    $display("%s: START at %0t", test, $realtime);
  endtask

  task automatic read_fill();
    logic [31:0] status;
    logic [31:0] fill;
    register_read(REG_STATUS, status);
    register_read(REG_LANE_FILL, fill);
    for (int lane = 0; lane < 4; lane++)
      if (status[2 + lane]) begin
        int value;
        value = int'(fill[8 * lane +: 5]);
        if (value < fill_minimum[lane])
          fill_minimum[lane] = value;
        if (value > fill_maximum[lane])
          fill_maximum[lane] = value;
        fill_samples++;
      end
  endtask

  // Reads that go on during traffic: status, fill, identifier, an unused register and CONTROL.
  task automatic traffic_reads();
    read_fill();
    register_expect(REG_ID, BLOCK_ID, "ID");
    register_expect(8'h08, 32'h0, "unused register");
    register_expect(REG_CONTROL, 32'h0, "CONTROL");
  endtask

  function automatic bit exchange_complete();
    return u_streams.complete()
           && u_far0.stored_count == u_far0.receive_total && u_far1.stored_count == u_far1.receive_total
           && u_far0.unacked - u_far0.tx_base == u_far0.send_total
           && u_far1.unacked - u_far1.tx_base == u_far1.send_total;
  endfunction

  // Both links up at our end, as STATUS shows them. Our lanes can lose lock again after the INIT handshake
  // and hold a link down for a few frames.
  task automatic wait_links_up(input string what);
    real deadline;
    logic [31:0] status;
    deadline = $realtime + 8000;
    register_read(REG_STATUS, status);
    while (status[1:0] != 2'b11 && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("%s: STATUS %h, links not up", what, status));
  endtask

  // No staple link offered for a while, so the halo rings hold nothing more to deliver.
  task automatic wait_staple_quiet(input int cycles);
    int quiet;
    real deadline;
    quiet = 0;
    deadline = $realtime + 20000;
    while (quiet < cycles && $realtime < deadline) begin
      @(posedge core_clk);
      quiet = staple_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_complete(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!exchange_complete() && $realtime < deadline)
      traffic_reads();
    if (!exchange_complete())
      fail($sformatf("exchange not complete: staple %0d/%0d %0d/%0d corner %0d/%0d, far end stored %0d/%0d %0d/%0d, acknowledged %0d/%0d %0d/%0d",
                     u_streams.staple_next[0], u_streams.face_count[0], u_streams.staple_next[1],
                     u_streams.face_count[1], u_streams.corner_next, u_streams.corner_count, u_far0.stored_count,
                     u_far0.receive_total, u_far1.stored_count, u_far1.receive_total, u_far0.unacked - u_far0.tx_base,
                     u_far0.send_total, u_far1.unacked - u_far1.tx_base, u_far1.send_total));
    core_cycles(200);
  endtask

  task automatic check_status_done();
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (status[1:0] != 2'b11 || status[9:8] != 2'b11 || status[11:10] != 2'b11 || !status[12]
        || status[14:13] != 2'b00 || status[16:15] != 2'b00)
      fail($sformatf("STATUS %h after the exchange: expected links up, both done, receivers at RX_COUNT and disarmed, corners released, nothing outstanding",
                     status));
  endtask

  task automatic wait_up(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(u_far0.up && u_far1.up) && $realtime < deadline)
      core_cycles(50);
    if (!(u_far0.up && u_far1.up))
      fail("links did not come up");
  endtask

  // A core reset at either end ends the exchange at both. Each far end's software starts the next one
  // once its link has gone down, and the START is kept until the link is up again.
  task automatic restart_far_ends();
    fork
      begin
        real deadline;
        deadline = $realtime + 5000;
        while (u_far0.up && $realtime < deadline)
          core_cycles(1);
        if (u_far0.up)
          fail("far end 0 did not go down after a core reset");
        u_far0.start_exchange();
      end
      begin
        real deadline;
        deadline = $realtime + 5000;
        while (u_far1.up && $realtime < deadline)
          core_cycles(1);
        if (u_far1.up)
          fail("far end 1 did not go down after a core reset");
        u_far1.start_exchange();
      end
    join_none
  endtask

  // RESETS
  function automatic real longest_period(input bit with_lanes, input int lane);
    real period;
    period = core_period;
    for (int index = 0; index < 4; index++)
      if ((with_lanes || index == lane) && lane_period[index] > period)
        period = lane_period[index];
    return period;
  endfunction

  // The core reset's minimum covers the register handshake as well as 8 cycles of each clock it reaches.
  function automatic real core_reset_length();
    real length;
    length = CORE_RESET_MINIMUM * core_period;
    if (8.0 * longest_period(1, -1) > length)
      length = 8.0 * longest_period(1, -1);
    return length + 0.001;
  endfunction

  function automatic real lane_reset_length(input int lane);
    return 8.0 * longest_period(0, lane) + 0.001;
  endfunction

  function automatic real cfg_reset_length();
    return 8.0 * cfg_period + 0.001;
  endfunction

  // Pins change a quarter period after a core edge, never on one.
  task automatic pulse_core_reset(input real length);
    #(0.25 * core_period);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic pulse_lane_reset(input int lane, input real length);
    #(0.25 * core_period);
    lane_rst_n[lane] = 0;
    #(length);
    lane_rst_n[lane] = 1;
  endtask

  task automatic pulse_cfg_reset(input real length);
    #(0.25 * core_period);
    cfg_rst_n = 0;
    #(length);
    cfg_rst_n = 1;
  endtask

  task automatic pulse_resets_together(input bit with_lanes);
    fork
      pulse_core_reset(core_reset_length());
      pulse_cfg_reset(cfg_reset_length());
      if (with_lanes) pulse_lane_reset(0, lane_reset_length(0));
      if (with_lanes) pulse_lane_reset(1, lane_reset_length(1));
      if (with_lanes) pulse_lane_reset(2, lane_reset_length(2));
      if (with_lanes) pulse_lane_reset(3, lane_reset_length(3));
    join
  endtask

  // Every pin starts low and is released after its own minimum length, so this is the together case.
  task automatic power_up();
    fork
      pulse_core_reset(core_reset_length());
      pulse_lane_reset(0, lane_reset_length(0));
      pulse_lane_reset(1, lane_reset_length(1));
      pulse_lane_reset(2, lane_reset_length(2));
      pulse_lane_reset(3, lane_reset_length(3));
      pulse_cfg_reset(cfg_reset_length());
    join
    readies_on = 1;
  endtask

  // MEASUREMENT
  function automatic real slope(input real times[LINKS_PER_SIDE], input int first, input int last);
    real mean_index;
    real mean_time;
    real covariance;
    real variance;
    mean_index = 0;
    mean_time = 0;
    for (int index = first; index < last; index++) begin
      mean_index += index;
      mean_time += times[index];
    end
    mean_index /= (last - first);
    mean_time /= (last - first);
    covariance = 0;
    variance = 0;
    for (int index = first; index < last; index++) begin
      covariance += (index - mean_index) * (times[index] - mean_time);
      variance += (index - mean_index) * (index - mean_index);
    end
    return covariance / variance / core_period;
  endfunction

  function automatic bit times_present(input real times[LINKS_PER_SIDE], input int first, input int last);
    for (int index = first; index < last; index++)
      if (times[index] == 0)
        return 0;
    return 1;
  endfunction

  function automatic real link_cycles(input int link, input int first, input int last);
    real transmit;
    real receive;
    if (link == 0) begin
      if (!times_present(u_far0.store_time, first, last))
        return -1;
      transmit = slope(u_far0.store_time, first, last);
    end
    else begin
      if (!times_present(u_far1.store_time, first, last))
        return -1;
      transmit = slope(u_far1.store_time, first, last);
    end
    receive = 0;
    if (last <= u_streams.face_count[link]) begin
      real staple_times[LINKS_PER_SIDE];
      for (int index = 0; index < LINKS_PER_SIDE; index++)
        staple_times[index] = u_streams.staple_time[link][index];
      if (!times_present(staple_times, first, last))
        return -1;
      receive = slope(staple_times, first, last);
    end
    $display("link %0d: transmit %0.5f receive %0.5f cycles a link over links %0d to %0d", link, transmit, receive,
             first, last - 1);
    return transmit > receive ? transmit : receive;
  endfunction

  function automatic void report_latency(input int link, input int first, input int last);
    real total;
    real shortest;
    real longest;
    int count;
    total = 0;
    shortest = 1.0e9;
    longest = 0;
    count = 0;
    for (int index = first; index < last; index++) begin
      real sent;
      real acknowledged;
      sent = link == 0 ? u_far0.send_time[index] : u_far1.send_time[index];
      acknowledged = link == 0 ? u_far0.ack_time[index] : u_far1.ack_time[index];
      if (sent > 0 && acknowledged > sent) begin
        real cycles;
        cycles = (acknowledged - sent) / core_period;
        total += cycles;
        count++;
        if (cycles < shortest)
          shortest = cycles;
        if (cycles > longest)
          longest = cycles;
      end
    end
    if (count > 0)
      $display("LATENCY link %0d: far end flit A sent to acknowledgement back, %0.1f mean, %0.1f to %0.1f cycles over %0d links (lanes, elastic buffer, checks, a flit slot and the return path)",
               link, total / count, shortest, longest, count);
  endfunction

  function automatic void report_fill(input int low, input int high);
    $display("LANE_FILL read %0d times from running lanes", fill_samples);
    for (int lane = 0; lane < 4; lane++) begin
      $display("LANE_FILL lane %0d: fill_r %0d to %0d (%0.4f ns lane clock)", lane, fill_minimum[lane],
               fill_maximum[lane], lane_period[lane]);
      if (fill_maximum[lane] < 0)
        fail($sformatf("lane %0d never seen running", lane));
      else if (fill_minimum[lane] < low || fill_maximum[lane] > high)
        fail($sformatf("lane %0d fill_r %0d to %0d outside %0d to %0d", lane, fill_minimum[lane],
                       fill_maximum[lane], low, high));
    end
  endfunction

  // The bench builds its flits itself, so they are held against the reference model's first.
  task automatic check_flit_builder();
    logic [127:0] samples[20];
    logic [127:0] built[20];
    require_case("tests/cases/flit_sample.hex");
    $readmemh("tests/cases/flit_sample.hex", samples);
    for (int number = 0; number < 8; number++) begin
      built[2 * number] = make_flit(FLIT_DATA_A, 7'(number * 37), 7'(127 - number),
                                    link_payload(u_far0.send_links[number], 0));
      built[2 * number + 1] = make_flit(FLIT_DATA_B, 7'(number * 37), 7'(127 - number),
                                        link_payload(u_far0.send_links[number], 1));
    end
    built[16] = make_flit(FLIT_CONTROL, 7'd0, 7'd5, {CODE_NAK, 88'h0});
    built[17] = make_flit(FLIT_CONTROL, 7'd0, 7'd5, {CODE_INIT, 88'h0});
    built[18] = make_flit(FLIT_CONTROL, 7'd0, 7'd5, {CODE_INIT_ACK, 88'h0});
    built[19] = make_flit(FLIT_IDLE, 7'd0, 7'd99, 96'h0);
    for (int number = 0; number < 20; number++)
      if (built[number] !== samples[number])
        fail($sformatf("bench flit %0d %h differs from the model's %h", number, built[number], samples[number]));
  endtask

  // FINAL CHECKS
  task automatic check_errors_register(input bit lock_lost_clear);
    logic [31:0] value;
    logic [3:0] delivered;
    register_read(REG_ERRORS, value);
    delivered = 4'h0;
    for (int index = 0; index < link_word(0, 5); index++)
      delivered |= u_memory.image_flags[index];
    for (int index = 0; index < link_word(1, 5); index++)
      delivered |= u_memory.image_flags[LINKS_PER_SIDE + index];
    if ((value[1:0] & delivered[1:0]) != delivered[1:0] || (value[1:0] & ~u_memory.flags_returned[1:0]) != 0)
      fail($sformatf("ERRORS %h: rounding flags of the links sent are %b, of all beats returned %b", value,
                     delivered[1:0], u_memory.flags_returned[1:0]));
    if (value[2] != u_memory.error_returned)
      fail($sformatf("ERRORS %h: AXI_RESPONSE should be %b", value, u_memory.error_returned));
    if (lock_lost_clear && value[6:3] != 0)
      fail($sformatf("ERRORS %h: a lane lost lock", value));
    if (value[31:10] != 0)
      fail($sformatf("ERRORS %h: unused bits set", value));
    $display("%s: ERRORS %h, LINK_DOWN expected %s and %s", test, value, link_down[0].name(), link_down[1].name());
  endtask

  task automatic check_link_counters();
    for (int link = 0; link < 2; link++) begin
      logic [31:0] crc_errors;
      logic [31:0] replays;
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, crc_errors);
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_REPLAYS, replays);
      $display("link %0d: CRC_ERRORS %0d REPLAYS %0d, NAKs seen by far end %0d, far end replays %0d, CRC failures %0d, refused %0d",
               link, crc_errors, replays, link == 0 ? u_far0.naks_received : u_far1.naks_received,
               link == 0 ? u_far0.replays : u_far1.replays, link == 0 ? u_far0.crc_failures : u_far1.crc_failures,
               link == 0 ? u_far0.refused : u_far1.refused);
      if (check_crc_errors && crc_errors != expected_crc_errors[link])
        fail($sformatf("link %0d CRC_ERRORS %0d, expected %0d", link, crc_errors, expected_crc_errors[link]));
      if (replays < minimum_replays[link] || (exact_replays && replays != minimum_replays[link]))
        fail($sformatf("link %0d REPLAYS %0d, expected %s%0d", link, replays, exact_replays ? "" : "at least ",
                       minimum_replays[link]));
    end
  endtask

  // The last access returns at the edge at which the pin monitor judges it, so the summary waits an edge.
  task automatic finish_run();
    int count;
    @(negedge cfg_clk);
    count = total_errors();
    if (u_far0.first_slot_faults + u_far1.first_slot_faults > 0)
      $display("%s: %0d and %0d first flit slots after a reset failed their CRC", test, u_far0.first_slot_faults,
               u_far1.first_slot_faults);
    $display("%s: %0d register accesses, longest %0d cfg cycles; %0d reads, peak outstanding %0d and %0d, longest R burst %0d",
             test, u_cfg.accesses, u_cfg.longest, u_memory.reads, u_memory.outstanding_peak[0],
             u_memory.outstanding_peak[1], u_memory.longest_burst);
    $display("%s: staple %0d, corner %0d transfers, %0d staple cycles held by ready; far ends stored %0d and %0d",
             test, u_streams.staple_transfers, u_streams.corner_transfers, u_streams.staple_stalls,
             u_far0.stored_total, u_far1.stored_total);
    $display("%s: %0d reads of ERRORS judged for LINK_DOWN", test, link_down_reads);
    $display("%s: finished at %0t", test, $realtime);
    if (count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test, count);
    $finish;
  endtask

  // STREAM READY
  always @(posedge core_clk) begin
    staple_ready <= readies_on && !staple_hold && random_below(100) < staple_ready_percent;
    corner_ready <= readies_on && !corner_hold && random_below(100) < corner_ready_percent;
  end

  // SKIP PATTERNS ON THE LINES
  // Every bit offset of a lane's last two words is compared with the skip word, as in a searching
  // lane, so that a run can see where false skip patterns stand on the line.
  bit          line_watch;
  logic [15:0] line_previous[4];
  int          line_words[4];
  int          pattern_count[4];
  int          pattern_word[4][4];
  int          pattern_offset[4][4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_line_watch
    always @(posedge lane_clk[lane]) begin
      logic [31:0] pair;
      pair = {line_previous[lane], lane_rxd[lane]};
      if (line_watch)
        for (int offset = 0; offset < 16; offset++)
          if (pair[31 - offset -: 16] == SKIP_WORD) begin
            pattern_word[lane][pattern_count[lane] % 4] = line_words[lane];
            pattern_offset[lane][pattern_count[lane] % 4] = offset;
            pattern_count[lane]++;
          end
      line_previous[lane] = lane_rxd[lane];
      line_words[lane]++;
    end
  end

  // A lane's skip word stands on its line at the channel's bit offset.
  function automatic int line_offset(input int lane);
    case (lane)
      0: return u_channel0.offset;
      1: return u_channel1.offset;
      2: return u_channel2.offset;
      default: return u_channel3.offset;
    endcase
  endfunction

  // READS AND REGISTER HANDSHAKES AT THE PINS
  int          read_count[2];
  logic [39:0] read_addresses[2][$];
  real         first_read_time;       // first AR transfer after the last rise of cfg_req
  bit          read_since_request;
  real         request_time;
  real         acknowledge_time;
  real         core_edge_time;

  initial begin
    read_count = '{0, 0};
    read_since_request = 0;
    first_read_time = 0;
    request_time = 0;
    acknowledge_time = 0;
    core_edge_time = 0;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (axi_arvalid && axi_arready) begin
      read_count[axi_arid[0]]++;
      read_addresses[axi_arid[0]].push_back(axi_araddr);
      if (!read_since_request)
        first_read_time = $realtime;
      read_since_request = 1;
    end
  end

  always @(posedge cfg_req) begin
    request_time = $realtime;
    read_since_request = 0;
  end

  always @(posedge cfg_ack)
    acknowledge_time = $realtime;

  // LINK_DOWN AT EVERY READ OF ERRORS
  // Bit 8 + n reads 1 once far end n has been reset while our link n was up and has since seen our link
  // go down, and 0 while no such reset has happened since the last clear or core reset. Between the reset
  // and the far end seeing our link down it may read either way, and a 1 read then holds it. A run that
  // leaves the outcome open (a far end reset while our link may be coming up, or a clear that may meet
  // the set) fails, since it cannot judge the bit.
  typedef enum int {DOWN_CLEAR, DOWN_PENDING, DOWN_SET, DOWN_OPEN} link_down_t;

  link_down_t  link_down[2];
  int          far_resets_seen[2];
  int          near_downs_seen[2];
  bit          link_down_allowed[2][2];   // values that the ERRORS access in progress may meet, by link
  bit          access_open;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  int          link_down_reads;

  initial begin
    link_down = '{DOWN_CLEAR, DOWN_CLEAR};
    far_resets_seen = '{0, 0};
    near_downs_seen = '{0, 0};
    access_open = 0;
    link_down_reads = 0;
  end

  function automatic void allow_link_down();
    for (int link = 0; link < 2; link++) begin
      if (link_down[link] != DOWN_SET)
        link_down_allowed[link][0] = 1;
      if (link_down[link] != DOWN_CLEAR)
        link_down_allowed[link][1] = 1;
    end
  endfunction

  function automatic void judge_link_down(input logic [31:0] value);
    link_down_reads++;
    for (int link = 0; link < 2; link++) begin
      bit shown;
      shown = value[LINK_DOWN + link];
      if (!link_down_allowed[link][shown] && shown)
        fail($sformatf("ERRORS %h: LINK_DOWN of link %0d reads 1, but its far end has not been reset while our link was up since the last clear or core reset",
                       value, link));
      else if (!link_down_allowed[link][shown])
        fail($sformatf("ERRORS %h: LINK_DOWN of link %0d reads 0, but its far end was reset while our link was up, and our link has gone down since",
                       value, link));
      else if (shown && link_down[link] == DOWN_PENDING)
        link_down[link] = DOWN_SET;
    end
  endfunction

  // A clear is judged against every state that the write may have met.
  function automatic void link_down_written(input logic [1:0] ones);
    for (int link = 0; link < 2; link++)
      if (ones[link]) begin
        if (link_down[link] == DOWN_PENDING || (link_down[link] == DOWN_SET && link_down_allowed[link][0])) begin
          link_down[link] = DOWN_OPEN;
          fail($sformatf("LINK_DOWN of link %0d cleared while its far end's reset was on its way, so the run cannot judge the bit",
                         link));
        end
        else if (link_down[link] == DOWN_SET
                 || (link_down[link] == DOWN_OPEN && !(link == 0 ? u_far0.down_pending : u_far1.down_pending)))
          link_down[link] = DOWN_CLEAR;
      end
  endfunction

  always @(posedge core_clk) begin
    for (int link = 0; link < 2; link++) begin
      int resets;
      int downs;
      bit near_up_at_reset;
      resets = link == 0 ? u_far0.reset_count : u_far1.reset_count;
      downs = link == 0 ? u_far0.near_downs : u_far1.near_downs;
      near_up_at_reset = link == 0 ? u_far0.reset_near_up : u_far1.reset_near_up;
      if (resets != far_resets_seen[link] && core_rst_n && link_down[link] != DOWN_SET) begin
        if (near_up_at_reset)
          link_down[link] = DOWN_PENDING;
        else if (link_down[link] != DOWN_OPEN) begin
          link_down[link] = DOWN_OPEN;
          fail($sformatf("far end %0d reset while our link was not known to be up or down, so the run cannot judge LINK_DOWN",
                         link));
        end
      end
      if (downs != near_downs_seen[link] && link_down[link] == DOWN_PENDING)
        link_down[link] = DOWN_SET;
      far_resets_seen[link] = resets;
      near_downs_seen[link] = downs;
    end
    if (!core_rst_n)
      link_down = '{DOWN_CLEAR, DOWN_CLEAR};
    if (access_open)
      allow_link_down();
  end

  // Each access is followed from the edge that first sees its request to the edge that takes cfg_ack.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      access_open = 0;
    else if (access_open && cfg_ack) begin
      if (access_address == REG_ERRORS && !access_write)
        judge_link_down(cfg_rdata);
      else if (access_address == REG_ERRORS)
        link_down_written(access_data[LINK_DOWN +: 2]);
      access_open = 0;
    end
    else if (!access_open && cfg_req) begin
      access_open = 1;
      access_write = cfg_write;
      access_address = cfg_addr;
      access_data = cfg_wdata;
      link_down_allowed = '{'{0, 0}, '{0, 0}};
      allow_link_down();
    end
  end

  // RUNS WITH AN INITIAL BLOCK OF THEIR OWN
  // The simulator build inlines every task called from an initial block into one function, whose compile
  // time grows faster than its size, so these runs start from blocks of their own.
  bit setup_done = 0;
  bit own_block_done = 0;

  initial begin
    wait (setup_done);
    if (test == "start_ignored") begin
      run_start_ignored();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "start_sweep") begin
      run_start_sweep();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "register_writes") begin
      run_register_writes();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "exchange_restart") begin
      run_exchange_restart();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "far_reset_corner") begin
      run_far_reset_corner();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "far_reset_mixed") begin
      run_far_reset_mixed();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "fill_start") begin
      run_fill_start();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "nak_storm") begin
      run_nak_storm();
      own_block_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test == "word_search") begin
      run_word_search();
      own_block_done = 1;
    end
  end

  // A run that ends with framing slips sets slips_wanted and waits for slips_done.
  bit slips_wanted = 0;
  bit slips_done = 0;

  initial begin
    wait (setup_done);
    wait (slips_wanted);
    framing_slips(8);
    slips_done = 1;
  end

  // STOP EARLY ON ERRORS
  always @(posedge core_clk) begin
    if (total_errors() >= 50) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test, total_errors());
      $finish;
    end
  end

  // CLOCKS
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_clk[lane] = 0;
      lane_rst_n[lane] = 0;
    end
    staple_ready = 0;
    corner_ready = 0;
    readies_on = 0;
    line_watch = 0;
    line_words = '{0, 0, 0, 0};
    pattern_count = '{0, 0, 0, 0};
    line_previous = '{16'h0, 16'h0, 16'h0, 16'h0};
    staple_hold = 0;
    corner_hold = 0;
    staple_ready_percent = 100;
    corner_ready_percent = 100;
    errors = 0;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    random_state = 32'h1234567 ^ (seed * 32'h9E3779B9);

    // Link 0's far end runs 100 ppm fast and link 1's 100 ppm slow unless the run says otherwise.
    for (int lane = 0; lane < 4; lane++)
      lane_period[lane] = core_period * (lane < 2 ? 0.9999 : 1.0001);
    if (test == "workload")
      for (int lane = 0; lane < 4; lane++)
        lane_period[lane] = core_period * 0.9999;
    // The sweep needs a fixed delay from a far end's flit to the design's core cycles, so its lanes run at
    // the core frequency, where the elastic buffers never move.
    if (test == "start_sweep")
      for (int lane = 0; lane < 4; lane++)
        lane_period[lane] = core_period;
    if (test == "ppm_slow")
      for (int lane = 0; lane < 4; lane++)
        lane_period[lane] = core_period * 1.0001;
    if ($value$plusargs("lane_ppm=%d", lane_ppm))
      for (int lane = 0; lane < 4; lane++)
        lane_period[lane] = core_period / (1.0 + lane_ppm * 1.0e-6);
    if ($value$plusargs("link1_ppm=%d", lane_ppm))
      for (int lane = 2; lane < 4; lane++)
        lane_period[lane] = core_period / (1.0 + lane_ppm * 1.0e-6);
    cfg_period = 5.0 * core_period;

    fork
      begin
        #(0.01 + 0.001 * random_below(900));
        forever #(core_period / 2) core_clk = ~core_clk;
      end
      begin
        #(0.01 + 0.001 * random_below(4900));
        forever #(cfg_period / 2) cfg_clk = ~cfg_clk;
      end
      begin
        #(0.01 + 0.001 * random_below(900));
        forever #(lane_period[0] / 2) lane_clk[0] = ~lane_clk[0];
      end
      begin
        #(0.01 + 0.001 * random_below(900));
        forever #(lane_period[1] / 2) lane_clk[1] = ~lane_clk[1];
      end
      begin
        #(0.01 + 0.001 * random_below(900));
        forever #(lane_period[2] / 2) lane_clk[2] = ~lane_clk[2];
      end
      begin
        #(0.01 + 0.001 * random_below(900));
        forever #(lane_period[3] / 2) lane_clk[3] = ~lane_clk[3];
      end
    join_none
  end

  // WATCHDOG
  // A long run sets its own limit.
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit))
      limit = 60000;
    #(limit);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

  // TEST SEQUENCES
  initial begin
    #0.005;
    require_case("tests/cases/schedule.hex");
    $readmemh("tests/cases/schedule.hex", schedule);
    u_far0.load();
    u_far1.load();
    u_memory.load(seed);
    u_far0.core_period = core_period;
    u_far1.core_period = core_period;
    replay_timeout = 400;
    check_crc_errors = 1;
    expected_crc_errors = '{0, 0};
    minimum_replays = '{0, 0};
    exact_replays = 0;
    for (int lane = 0; lane < 4; lane++) begin
      fill_minimum[lane] = 99;
      fill_maximum[lane] = -1;
    end
    fill_samples = 0;

    // Lanes of a link differ by up to two words of delay, and their clock phases add less than one more.
    u_channel0.configure(random_below(16), 4, seed);
    u_channel1.configure(random_below(16), 2 + random_below(5), seed + 1);
    u_channel2.configure(random_below(16), 4, seed + 2);
    u_channel3.configure(random_below(16), 2 + random_below(5), seed + 3);
    if ($value$plusargs("odd_delay=%d", odd_delay))
      u_channel1.configure(0, odd_delay, seed + 1);

    // Word lock offsets step with the seed, so over the runs each lane locks at twelve of the sixteen.
    u_channel0.offset = (seed + 1) % 16;
    u_channel1.offset = (seed + 5) % 16;
    u_channel2.offset = (seed + 9) % 16;
    u_channel3.offset = (seed + 13) % 16;

    setup_done = 1;
    case (test)
      "workload": run_workload();
      "ppm_slow": run_ppm_slow();
      "errors": run_errors();
      "stall": run_stall();
      "withhold": run_withhold();
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "reset_sweep": run_reset_sweep();
      "far_reset": run_far_reset();
      "ahead": run_ahead();
      "model_link": run_model_link();
      "corner_wrap": run_corner_wrap();
      "false_lock": run_false_lock();
      "start_ignored", "start_sweep", "register_writes", "exchange_restart", "far_reset_corner", "nak_storm",
      "word_search", "far_reset_mixed", "fill_start":
        wait (own_block_done);
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Common opening: resets, schedule, START before the links come up.
  task automatic prepare(input int profile_number);
    profile = profile_number;
    u_streams.load(profile, link_word(0, 7), link_word(1, 7), int'(profile_word(12)));
    configure_far_ends();
  endtask

  task automatic program_and_start();
    register_expect(REG_ID, BLOCK_ID, "ID after reset");
    register_expect(REG_REPLAY_TIMEOUT, 32'd2048, "REPLAY_TIMEOUT reset value");
    register_expect(REG_STATUS, 32'h0, "STATUS after reset");
    program_schedule();
    start_exchange();
    u_far0.pause = 0;
    u_far1.pause = 0;
  endtask

  task automatic open_exchange(input int profile_number);
    prepare(profile_number);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    program_and_start();
  endtask

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    real worst;
    real cycles;
    u_memory.latency_min = 40;
    u_memory.latency_max = 90;
    u_memory.arready_percent = 85;
    open_exchange(0);
    wait_complete(30000);
    check_status_done();
    worst = 0;
    for (int link = 0; link < 2; link++) begin
      cycles = link_cycles(link, 64, 704);
      if (cycles < 0)
        fail($sformatf("link %0d has no complete measurement window", link));
      if (cycles > worst)
        worst = cycles;
      report_latency(link, 64, 704);
    end
    $display("FIGURE link_cycles %0.5f", worst);
    if (worst > 8.01)
      fail($sformatf("link_cycles %0.5f above the limit of 8.01", worst));
    report_fill(4, 7);
    check_errors_register(1);
    check_link_counters();
  endtask

  // SLOW AND FAST LANES
  task automatic run_ppm_slow();
    real end_time;
    staple_ready_percent = 80;
    corner_ready_percent = 70;
    open_exchange(1);
    wait_complete(20000);
    check_status_done();
    report_latency(0, 16, 144);
    report_latency(1, 16, 144);

    // A lane 100 ppm off drifts by one word in ten frames, so the fill is watched for a while longer.
    if (!$value$plusargs("fill_watch=%d", fill_watch))
      fill_watch = 11000;
    end_time = $realtime + fill_watch;
    while ($realtime < end_time)
      read_fill();
    // Over a long watch a fast lane is read at fill_r 8 now and then, one above the band that a lag of two
    // to three cycles gives, so the band is widened by one here.
    report_fill(4, 8);
    check_errors_register(1);
    check_link_counters();
  endtask

  // LINE ERRORS AND RECOVERY
  task automatic run_errors();
    // Faults are spaced further apart than a replay timer, so each one meets a receiver without an error.
    replay_timeout = 200;
    u_far0.replay_timeout = 200;
    u_far1.replay_timeout = 200;
    u_memory.error_period = 37;
    u_memory.stall_period = 700;
    u_memory.stall_length = 200;
    u_far0.tx_faults.push_back('{FAULT_CORRUPT_A, 10});
    u_far0.tx_faults.push_back('{FAULT_LOSE_B, 50});
    u_far0.tx_faults.push_back('{FAULT_CORRUPT_B, 90});
    u_far0.tx_faults.push_back('{FAULT_LOSE_A, 130});
    u_far0.rx_faults.push_back('{FAULT_LOSE_NAK, -1});
    u_far0.rx_faults.push_back('{FAULT_CORRUPT_B, 40});
    u_far1.tx_faults.push_back('{FAULT_CORRUPT_A, 60});
    u_far1.tx_faults.push_back('{FAULT_LOSE_A, 120});
    u_far1.rx_faults.push_back('{FAULT_CORRUPT_A, 20});
    u_far1.tx_faults.push_back('{FAULT_LOSE_NAK, -1});
    u_far1.rx_faults.push_back('{FAULT_LOSE_A, 70});
    u_far1.rx_faults.push_back('{FAULT_CORRUPT_B, 120});
    expected_crc_errors = '{2, 1};
    minimum_replays = '{1, 3};
    open_exchange(1);
    wait_complete(30000);
    check_status_done();
    if (u_far0.tx_faults.size() + u_far0.rx_faults.size() + u_far1.tx_faults.size() + u_far1.rx_faults.size() != 0)
      fail("some planned line faults were never applied");
    // One NAK and one replay for each outbound fault, however many links were in flight.
    if (u_far0.naks_sent != 1 || u_far1.naks_sent != 3)
      fail($sformatf("far ends sent %0d and %0d NAKs, expected 1 and 3", u_far0.naks_sent, u_far1.naks_sent));
    exact_replays = 1;
    if (u_far0.naks_received != 4 || u_far1.naks_received != 2)
      fail($sformatf("NAKs from the design %0d and %0d, expected one for each inbound fault (4 and 2)",
                     u_far0.naks_received, u_far1.naks_received));
    $display("RECOVERY worst %0.0f cycles over %0d and %0d faults", u_far0.recovery_worst > u_far1.recovery_worst ?
             u_far0.recovery_worst : u_far1.recovery_worst, u_far0.recovery_count, u_far1.recovery_count);
    if (u_far0.recovery_worst > 3000 || u_far1.recovery_worst > 3000)
      fail("recovery took longer than 3000 cycles");
    if (u_memory.longest_burst < 8)
      fail($sformatf("longest R burst %0d, the bunched case was not reached", u_memory.longest_burst));
    check_errors_register(1);
    check_link_counters();

    // Counters clear on a write, and ERRORS bits on a 1 written.
    register_write(REG_LINK_BASE + REG_CRC_ERRORS, 32'h0);
    register_expect(REG_LINK_BASE + REG_CRC_ERRORS, 32'h0, "CRC_ERRORS after a write");
    register_write(REG_LINK_BASE + 8'h10 + REG_REPLAYS, 32'h0);
    register_expect(REG_LINK_BASE + 8'h10 + REG_REPLAYS, 32'h0, "REPLAYS after a write");
    register_write(REG_ERRORS, 32'h7F);
    register_expect(REG_ERRORS, 32'h0, "ERRORS after writing ones");

    slips_wanted = 1;
    wait (slips_done);
  endtask

  // FRAMING SLIPS
  // Both lanes of each link slip one word at a frame start and move to the next bit offset one word
  // later. Each locked lane then finds no skip word at frame position 0 and must lose lock there at
  // once. A lane that kept its lock would be dropped only by the flit receiver, frames later. Eight
  // steps from the offsets that the seed sets cover half of each lane's 16 offsets, so seeds 3 and 11
  // together cover them all.
  localparam int SLIP_LOSS_CYCLES = 24;   // core cycles from the slip to a read that must see the loss

  function automatic void arm_slip(input int lane, input int words);
    case (lane)
      0: begin
        u_channel0.slip_offset = (u_channel0.offset + 1) % 16;
        u_channel0.slip = words;
      end
      1: begin
        u_channel1.slip_offset = (u_channel1.offset + 1) % 16;
        u_channel1.slip = words;
      end
      2: begin
        u_channel2.slip_offset = (u_channel2.offset + 1) % 16;
        u_channel2.slip = words;
      end
      default: begin
        u_channel3.slip_offset = (u_channel3.offset + 1) % 16;
        u_channel3.slip = words;
      end
    endcase
  endfunction

  function automatic bit slip_waiting(input int lane);
    case (lane)
      0: return u_channel0.slip != 0 || u_channel0.slip_step != 0;
      1: return u_channel1.slip != 0 || u_channel1.slip_step != 0;
      2: return u_channel2.slip != 0 || u_channel2.slip_step != 0;
      default: return u_channel3.slip != 0 || u_channel3.slip_step != 0;
    endcase
  endfunction

  function automatic real slip_time(input int lane);
    case (lane)
      0: return u_channel0.slip_time;
      1: return u_channel1.slip_time;
      2: return u_channel2.slip_time;
      default: return u_channel3.slip_time;
    endcase
  endfunction

  function automatic logic [15:0] slip_word(input int lane);
    case (lane)
      0: return u_channel0.slip_word;
      1: return u_channel1.slip_word;
      2: return u_channel2.slip_word;
      default: return u_channel3.slip_word;
    endcase
  endfunction

  task automatic framing_slips(input int steps);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] crc_before[2];
    logic [31:0] crc_after[2];
    int locked_at[4];
    real deadline;
    real due[2];
    real started;
    bit checked[2];

    for (int link = 0; link < 2; link++)
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, crc_before[link]);

    for (int step = 0; step < steps; step++) begin
      deadline = $realtime + 4 * FRAME_WORDS * core_period;
      register_read(REG_STATUS, status);
      while (status[5:2] != 4'hF && $realtime < deadline)
        register_read(REG_STATUS, status);
      if (status[5:2] != 4'hF) begin
        fail($sformatf("framing slip %0d: STATUS %h, lanes not running before the slip", step, status));
        return;
      end

      // Words are added and dropped in turn, so each line's delay returns to its first value.
      register_write(REG_ERRORS, 32'h78);
      for (int lane = 0; lane < 4; lane++) begin
        locked_at[lane] = line_offset(lane);
        arm_slip(lane, step % 2 == 0 ? 1 : -1);
      end

      // Each link is judged by a read started after both its lanes slipped.
      checked = '{0, 0};
      deadline = $realtime + 2 * FRAME_WORDS * core_period;
      while (!(checked[0] && checked[1]) && $realtime < deadline) begin
        @(posedge core_clk);
        for (int link = 0; link < 2; link++) begin
          if (checked[link] || slip_waiting(2 * link) || slip_waiting(2 * link + 1))
            continue;
          due[link] = (slip_time(2 * link) > slip_time(2 * link + 1) ? slip_time(2 * link) : slip_time(2 * link + 1))
                      + SLIP_LOSS_CYCLES * core_period;
          if ($realtime < due[link])
            continue;
          started = $realtime;
          register_read(REG_ERRORS, value);
          register_read(REG_STATUS, status);
          checked[link] = 1;
          for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
            if (slip_word(lane) == SKIP_WORD)
              fail($sformatf("framing slip %0d: lane %0d still holds the skip word at its old offset %0d, so the slip cannot be judged",
                             step, lane, locked_at[lane]));
            else if (!value[3 + lane] || status[2 + lane])
              fail($sformatf("framing slip %0d: lane %0d, locked on its line's bit offset %0d, kept its lock %0.0f cycles after frame position 0 held %h (ERRORS %h, STATUS %h)",
                             step, lane, locked_at[lane], (started - slip_time(lane)) / core_period, slip_word(lane),
                             value, status));
          end
          if (status[6 + link])
            fail($sformatf("framing slip %0d: STATUS %h, link %0d still aligned after both its lanes lost lock", step,
                           status, link));
        end
      end
      if (!(checked[0] && checked[1]))
        fail($sformatf("framing slip %0d: the lines did not slip", step));
    end

    // The slips fell on frame starts, so no flit was cut.
    deadline = $realtime + 4 * FRAME_WORDS * core_period;
    register_read(REG_STATUS, status);
    while (!(status[7:2] == 6'h3F && status[1:0] == 2'b11) && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (!(status[7:2] == 6'h3F && status[1:0] == 2'b11))
      fail($sformatf("STATUS %h after the framing slips: links not up, running and aligned", status));
    for (int link = 0; link < 2; link++) begin
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, crc_after[link]);
      if (crc_after[link] != crc_before[link])
        fail($sformatf("link %0d CRC_ERRORS went from %0d to %0d over the framing slips", link, crc_before[link],
                       crc_after[link]));
    end
    $display("%s: %0d framing slips, lanes now at offsets %0d %0d %0d %0d", test, steps, line_offset(0), line_offset(1),
             line_offset(2), line_offset(3));
    register_write(REG_ERRORS, 32'h78);
  endtask

  // STREAMS HELD BY READY
  task automatic run_stall();
    real release_time;
    int corner_blocked;
    u_memory.stall_period = 900;
    u_memory.stall_length = 300;
    staple_hold = 1;
    open_exchange(2);
    wait_up(10000);
    core_cycles(2600);
    if (u_streams.staple_stalls < 2100)
      fail($sformatf("staple_valid waited only %0d cycles", u_streams.staple_stalls));
    $display("stall: staple_ready released at %0t after %0d cycles of valid waiting", $realtime,
             u_streams.staple_stalls);
    staple_hold = 0;
    corner_hold = 1;
    corner_blocked = 0;
    release_time = $realtime + 20000;
    while (corner_blocked < 2200 && $realtime < release_time) begin
      @(posedge core_clk);
      if (corner_valid)
        corner_blocked++;
    end
    corner_hold = 0;
    $display("stall: corner_ready released at %0t after %0d cycles of valid waiting", $realtime, corner_blocked);
    if (corner_blocked < 2200)
      fail($sformatf("corner_valid waited only %0d cycles", corner_blocked));
    wait_complete(30000);
    check_status_done();
    if (u_far0.naks_received + u_far1.naks_received != 0)
      fail("the design sent a NAK for a refused link");
    if (u_far0.refused + u_far1.refused != 0)
      fail("far end refused links");
    check_errors_register(1);
    check_link_counters();
  endtask

  // ONE FAR END WITHHOLDS ACKNOWLEDGEMENTS
  task automatic run_withhold();
    real cycles;
    replay_timeout = 1000;
    u_far0.refuse = 1;
    u_far1.refuse_at = 672;
    open_exchange(4);
    while (u_far1.stored_count < 600 && $realtime < 20000)
      traffic_reads();

    // Link 1 then fills its window from unacked 672 (32 modulo 128). A longer timeout keeps its replays
    // few while the window is watched.
    register_write(REG_REPLAY_TIMEOUT, 32'd2000);
    while (!u_far1.refuse && $realtime < 20000)
      traffic_reads();
    if (u_far0.stored_count != 0)
      fail("link 0 stored links while its far end refused them");
    cycles = link_cycles(1, 64, 672);
    $display("link 1 cycles while link 0 withholds acknowledgements: %0.5f", cycles);
    if (cycles < 0 || cycles > 8.01)
      fail($sformatf("link 1 at %0.5f cycles a link while link 0 was withheld (limit 8.01)", cycles));
    core_cycles(200);
    u_far1.window_peak = 0;
    core_cycles(1500);
    $display("withhold: link 1 sent up to %0d links ahead of acknowledgement %0d while both far ends refused",
             u_far1.window_peak, u_far1.expected & 127);
    if (u_far1.window_peak != TRANSMIT_WINDOW - 1)
      fail($sformatf("link 1 window reached %0d links beyond unacked, expected %0d", u_far1.window_peak,
                     TRANSMIT_WINDOW - 1));
    u_far1.window_peak = -1;
    u_far1.refuse_at = -1;
    u_far1.refuse = 0;
    u_far0.refuse = 0;
    wait_complete(30000);
    check_status_done();
    check_errors_register(1);
    check_link_counters();
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic run_core_reset();
    logic [31:0] result;
    bit done;
    real deadline;
    int up_before;
    prepare(1);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();

    // First reset while the far end's INIT acknowledges are on their way to the design.
    deadline = $realtime + 5000;
    while (!(u_far0.sent_init_ack && !u_far0.up) && $realtime < deadline)
      @(posedge core_clk);
    if (!(u_far0.sent_init_ack && !u_far0.up))
      fail("far end 0 never had an INIT acknowledge in flight");
    $display("core_reset: core reset during initialisation at %0t", $realtime);
    pulse_core_reset(core_reset_length());
    restart_far_ends();
    program_and_start();

    while (u_streams.staple_next[0] < 50 && $realtime < 20000)
      core_cycles(10);
    $display("core_reset: core reset at %0t with %0d and %0d links stored by the far ends, %0d reads outstanding",
             $realtime, u_far0.stored_count, u_far1.stored_count, u_memory.outstanding[0] + u_memory.outstanding[1]);
    if (u_memory.outstanding[0] + u_memory.outstanding[1] == 0)
      fail("no reads outstanding at the core reset");
    fork
      pulse_core_reset(core_reset_length() + 3.0);
      begin
        core_cycles(3);
        u_streams.restart();
        restart_far_ends();

        // This request is made in reset, so it waits and is performed once the core is out of reset.
        u_cfg.access(1, REG_REPLAY_TIMEOUT, 32'd777, result, done);
        if (!done)
          fail("write made during the core reset did not complete");
      end
    join
    register_expect(REG_REPLAY_TIMEOUT, 32'd777, "REPLAY_TIMEOUT written during the core reset");
    up_before = u_far0.up_count + u_far1.up_count;
    register_expect(REG_STATUS, 32'h0, "STATUS just after the core reset");
    program_schedule();
    start_exchange();
    wait_complete(30000);
    check_status_done();
    if (u_far0.up_count + u_far1.up_count < up_before + 2)
      fail("the far ends did not go down and up again after the core reset");
    check_crc_errors = 0;
    check_errors_register(1);
    check_link_counters();
    check_changed_fields();
  endtask

  // REQUEST FIELDS CHANGED BEFORE THE ACKNOWLEDGE
  // Each request starts on an idle port and has every field changed one cycle later. The last one is
  // taken while the core is in reset, so the changed fields stay at the pins until the core can act.
  task automatic check_changed_fields();
    logic [31:0] result;
    bit done;

    repeat (10) @(posedge cfg_clk);
    u_cfg.access_changed(1, REG_REPLAY_TIMEOUT, 32'd3001, 0, REG_CORNER_COUNT, 32'd3002, result, done);
    if (!done || result != 0)
      fail($sformatf("write with changed fields: done %b, read data %h", done, result));
    register_expect(REG_REPLAY_TIMEOUT, 32'd3001, "REPLAY_TIMEOUT after a write whose fields changed");
    register_expect(REG_CORNER_COUNT, profile_word(12) & 32'hFFF, "CORNER_COUNT named by the changed fields");

    repeat (10) @(posedge cfg_clk);
    u_cfg.access_changed(0, REG_ID, 32'h0, 0, REG_REPLAY_TIMEOUT, 32'h0, result, done);
    if (!done || result != BLOCK_ID)
      fail($sformatf("read of ID with a changed address: done %b, read data %h", done, result));

    repeat (10) @(posedge cfg_clk);
    fork
      pulse_core_reset(core_reset_length() + 6.0 * cfg_period);
      begin
        core_cycles(3);
        u_cfg.access_changed(1, REG_REPLAY_TIMEOUT, 32'd3003, 0, REG_CORNER_COUNT, 32'd3004, result, done);
      end
    join
    if (!done || result != 0)
      fail($sformatf("write with changed fields during a core reset: done %b, read data %h", done, result));
    register_expect(REG_REPLAY_TIMEOUT, 32'd3003, "REPLAY_TIMEOUT written with changed fields during a core reset");
    register_expect(REG_CORNER_COUNT, 32'h0, "CORNER_COUNT after a core reset and a write with changed fields");
    $display("%s: requests with changed fields done at %0t", test, $realtime);
  endtask

  // LANE AND CONFIGURATION RESETS IN MID-TRAFFIC
  task automatic run_lane_reset();
    logic [31:0] result;
    bit done;
    staple_ready_percent = 90;

    // Link 0's lines are six words longer, so that lane 1 can drift ahead of lane 0 at the end.
    u_channel0.configure(u_channel0.offset, u_channel0.delay + 6, seed);
    u_channel1.configure(u_channel1.offset, u_channel1.delay + 6, seed + 1);
    open_exchange(1);
    while (u_streams.staple_next[0] < 30 && $realtime < 20000)
      core_cycles(10);
    fork
      pulse_lane_reset(0, lane_reset_length(0) + 1.7);
      begin
        #(400.0);
        pulse_lane_reset(2, lane_reset_length(2));
      end
    join
    while (u_streams.staple_next[1] < 80 && $realtime < 30000)
      core_cycles(10);
    fork
      pulse_lane_reset(1, lane_reset_length(1));
      begin
        #(300.0);
        pulse_lane_reset(3, lane_reset_length(3) + 4.2);
      end
    join

    // Configuration reset during a request, then a request in the first cycle after it.
    fork
      u_cfg.access(1, REG_REPLAY_TIMEOUT, 32'd555, result, done);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        pulse_cfg_reset(cfg_reset_length());
      end
    join
    register_expect(REG_LINK_BASE + 8'h05, 32'(link_word(0, 5)), "TX_COUNT after the configuration reset");
    register_read(REG_REPLAY_TIMEOUT, result);
    if (result != 555 && result != replay_timeout)
      fail($sformatf("REPLAY_TIMEOUT %0d after a configuration reset during its write", result));
    wait_complete(30000);
    check_status_done();
    check_crc_errors = 0;
    check_errors_register(1);
    check_link_counters();
    drift_past_deskew();
  endtask

  // LANE DRIFT PAST THE DESKEW RANGE
  // Lane 1 drifts ahead of lane 0 and lane 3 behind lane 2 by one word in about 1,700 until the
  // link falls back to alignment, and then drifts back by as much, so that it aligns again. The
  // elastic buffers follow a drift of up to one word a frame with their skip corrections, so every
  // lane stays locked and running. A fall back loses only the flit being assembled, so no flit
  // fails its CRC.
  task automatic drift_past_deskew();
    static int lanes[2] = '{1, 3};
    real out_factor[2];
    real nominal[2];
    real started;
    real deadline;
    real fall_time[2];
    real back_end[2];
    int stage[2];
    bit lane_stopped;
    bit link_down;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] crc_before[2];

    register_write(REG_ERRORS, 32'h78);
    for (int link = 0; link < 2; link++)
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, crc_before[link]);
    register_read(REG_STATUS, status);
    if (status[7:2] != 6'h3F)
      fail($sformatf("STATUS %h before the drift: links not aligned or lanes not running", status));

    out_factor = '{1.0 - LANE_DRIFT, 1.0 + LANE_DRIFT};
    started = $realtime;
    for (int link = 0; link < 2; link++) begin
      nominal[link] = lane_period[lanes[link]];
      lane_period[lanes[link]] = nominal[link] * out_factor[link];
      stage[link] = 0;
    end
    lane_stopped = 0;
    link_down = 0;
    deadline = started + 30000;
    while (!(stage[0] == 2 && stage[1] == 2 && status[7:6] == 2'b11) && $realtime < deadline) begin
      register_read(REG_STATUS, status);
      if (status[5:2] != 4'hF && !lane_stopped) begin
        fail($sformatf("STATUS %h: a lane stopped running during the drift", status));
        lane_stopped = 1;
      end
      if (status[1:0] != 2'b11 && !link_down) begin
        fail($sformatf("STATUS %h: a link went down during the drift", status));
        link_down = 1;
      end
      for (int link = 0; link < 2; link++) begin
        if (stage[link] == 0 && !status[6 + link]) begin
          fall_time[link] = $realtime;
          back_end[link] = $realtime + ($realtime - started);
          lane_period[lanes[link]] = nominal[link] * out_factor[1 - link];
          stage[link] = 1;
        end
        else if (stage[link] == 1 && $realtime >= back_end[link]) begin
          lane_period[lanes[link]] = nominal[link];
          stage[link] = 2;
        end
      end
    end
    for (int link = 0; link < 2; link++)
      lane_period[lanes[link]] = nominal[link];

    $display("%s: line delays %0d and %0d words on link 0, %0d and %0d on link 1", test, u_channel0.delay,
             u_channel1.delay, u_channel2.delay, u_channel3.delay);
    for (int link = 0; link < 2; link++)
      if (stage[link] == 0)
        fail($sformatf("link %0d stayed aligned through the drift", link));
      else
        $display("%s: link %0d fell back to alignment at %0t, after %0.1f words of drift", test, link,
                 fall_time[link], (fall_time[link] - started) * LANE_DRIFT / nominal[link]);
    if (status[7:6] != 2'b11)
      fail($sformatf("STATUS %h: links not aligned again after the drift", status));
    else
      $display("%s: both links aligned again at %0t", test, $realtime);

    register_read(REG_ERRORS, value);
    if (value[6:3] != 0)
      fail($sformatf("ERRORS %h: a lane lost lock during the drift", value));
    for (int link = 0; link < 2; link++) begin
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, value);
      if (value != crc_before[link])
        fail($sformatf("link %0d CRC_ERRORS went from %0d to %0d during the drift", link, crc_before[link], value));
    end
  endtask

  // MINIMUM RESETS ACROSS A REGISTER TRANSFER
  task automatic run_reset_sweep();
    logic [31:0] result;
    logic [31:0] previous;
    bit done;
    real started;
    int write_cycles;
    int together_steps;
    profile = 6;
    u_streams.load(profile, link_word(0, 7), link_word(1, 7), int'(profile_word(12)));
    power_up();
    register_expect(REG_ID, BLOCK_ID, "ID after the first reset");
    check_reset_values("after power-up");

    // The write starts at an acknowledge edge, so it ends a whole number of cfg_clk cycles later.
    started = $realtime;
    register_write(REG_REPLAY_TIMEOUT, 32'd99);
    write_cycles = int'(($realtime - started) / cfg_period);
    previous = 99;

    // Each reset alone and together
    for (int step = 0; step < 60; step++) begin
      int kind;
      logic [31:0] value;
      kind = step % 5;
      value = 32'(100 + step);
      fork
        u_cfg.access(1, REG_REPLAY_TIMEOUT, value, result, done);
        begin
          @(posedge cfg_clk);
          core_cycles(step / 2 + (step % 2) * 17);
          case (kind)
            0: pulse_core_reset(core_reset_length());
            1: pulse_cfg_reset(cfg_reset_length());
            2: pulse_resets_together(1);
            3: pulse_lane_reset((step / 5) % 4, lane_reset_length((step / 5) % 4));
            default: pulse_resets_together(0);
          endcase
        end
      join

      register_read(REG_REPLAY_TIMEOUT, result);
      case (kind)
        0: if (result != value && result != 2048)
             fail($sformatf("step %0d core reset: REPLAY_TIMEOUT %0d, expected %0d or 2048", step, result, value));
        1: if (result != value && result != previous)
             fail($sformatf("step %0d configuration reset: REPLAY_TIMEOUT %0d, expected %0d or %0d", step, result,
                            value, previous));
        3: if (result != value)
             fail($sformatf("step %0d lane reset: REPLAY_TIMEOUT %0d, expected %0d", step, result, value));
        default: if (result != 2048)
                   fail($sformatf("step %0d resets together: REPLAY_TIMEOUT %0d, expected 2048", step, result));
      endcase
      previous = result;
      register_expect(REG_ID, BLOCK_ID, $sformatf("ID after step %0d", step));
    end

    // The together resets fall in every core cycle from the request to four cfg_clk cycles after the acknowledge.
    together_steps = (write_cycles + 4) * int'(cfg_period / core_period);
    for (int offset = 0; offset < together_steps; offset++) begin
      logic [31:0] value;
      value = 32'(200 + offset);
      fork
        u_cfg.access(1, REG_REPLAY_TIMEOUT, value, result, done);
        begin
          @(negedge cfg_clk);
          core_cycles(offset + 1);
          pulse_resets_together(offset % 2);
        end
      join

      register_read(REG_REPLAY_TIMEOUT, result);
      if (result != 2048)
        fail($sformatf("resets together %0d core cycles after the request: REPLAY_TIMEOUT %0d, expected 2048",
                       offset + 1, result));
    end
    check_reset_values("after resets together");
    $display("reset_sweep: %0d resets done at %0t, writes of %0d cfg cycles, %0d requests ended by a configuration reset",
             60 + together_steps, $realtime, write_cycles, u_cfg.aborted);

    register_burst(21);

    // A short exchange afterwards shows that links, lanes and the register file work again. The core
    // resets ended the far ends' exchanges, so they start one as well.
    configure_far_ends();
    u_far0.start_exchange();
    u_far1.start_exchange();
    program_schedule();
    check_register_map();
    start_exchange();
    wait_complete(30000);
    check_status_done();
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // FAR END RESETS
  // CRC_ERRORS of both links and ERRORS are read in turn from before the first far end's reset until
  // both INIT handshakes are done. A rise is placed after the start of the read before the one that
  // saw it.
  task automatic run_far_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] count[2];
    logic [1:0] lock_lost[2];
    real errors_start;
    real reset_time[2];
    real window[2];
    real previous_start[2];
    real rise_after[2];
    real rise_before[2];
    real handshake_time[2];
    real deadline;
    real started;
    bit reset_done[2];
    bit handshake_done[2];
    int up_before[2];
    int naks_before[2];
    int acknowledged[2];
    int sent[2];
    int edges[2];
    int accepted[2];

    u_memory.latency_min = 300;
    u_memory.latency_max = 450;
    open_exchange(1);
    while (u_streams.staple_next[0] < 40 && $realtime < 20000)
      core_cycles(10);
    for (int link = 0; link < 2; link++) begin
      register_write(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, 32'h0);
      count[link] = 0;
      lock_lost[link] = 2'b00;
      previous_start[link] = $realtime;
      rise_after[link] = 0;
      rise_before[link] = 0;
      reset_done[link] = 0;
      handshake_done[link] = 0;
    end
    register_write(REG_ERRORS, 32'h78);
    errors_start = $realtime;
    up_before = '{u_far0.up_count, u_far1.up_count};
    naks_before = '{u_far0.naks_received, u_far1.naks_received};

    // The line delay is the longer lane channel of the link and its output register.
    window[0] = (FAR_RESET_WINDOW + 1 + (u_channel0.delay > u_channel1.delay ? u_channel0.delay : u_channel1.delay))
                * core_period;
    window[1] = (FAR_RESET_WINDOW + 1 + (u_channel2.delay > u_channel3.delay ? u_channel2.delay : u_channel3.delay))
                * core_period;

    $display("far_reset: far end 0 reset with %0d reads of link 0 outstanding and %0d links stored by the design",
             u_memory.outstanding[0], u_streams.staple_next[0]);
    if (u_memory.outstanding[0] == 0)
      fail("no reads outstanding at the far end reset");
    acknowledged[0] = u_far0.unacked - u_far0.tx_base;
    sent[0] = u_far0.sent - u_far0.tx_base;
    u_streams.allow_empty();
    u_far0.far_reset(40);
    u_far0.start_exchange();
    reset_time[0] = $realtime;
    reset_done[0] = 1;

    deadline = $realtime + 20000;
    while (!(handshake_done[0] && handshake_done[1]) && $realtime < deadline) begin
      if (!reset_done[1] && u_far1.stored_count >= 40) begin
        $display("far_reset: far end 1 reset with %0d reads of link 1 outstanding and %0d links stored by the design",
                 u_memory.outstanding[1], u_streams.staple_next[1]);
        if (u_memory.outstanding[1] == 0)
          fail("no reads outstanding at the second far end reset");
        acknowledged[1] = u_far1.unacked - u_far1.tx_base;
        sent[1] = u_far1.sent - u_far1.tx_base;
        up_before[1] = u_far1.up_count;
        u_far1.far_reset(40);
        u_far1.start_exchange();
        reset_time[1] = $realtime;
        reset_done[1] = 1;
      end

      for (int link = 0; link < 2; link++) begin
        started = $realtime;
        register_read(REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS, value);
        if (value != count[link]) begin
          if (!reset_done[link])
            fail($sformatf("link %0d counted %0d CRC failures before its far end's reset", link, value));
          else if (previous_start[link] > reset_time[link] + window[link])
            fail($sformatf("link %0d CRC_ERRORS rose from %0d to %0d later than %0.0f cycles after its far end's reset (limit %0.0f)",
                           link, count[link], value, (previous_start[link] - reset_time[link]) / core_period,
                           window[link] / core_period));
          count[link] = value;
          rise_after[link] = previous_start[link] - reset_time[link];
          rise_before[link] = $realtime - reset_time[link];
        end
        previous_start[link] = started;
      end

      started = $realtime;
      register_read(REG_ERRORS, value);
      for (int link = 0; link < 2; link++)
        if (value[3 + 2 * link +: 2] != lock_lost[link]) begin
          if (!reset_done[link])
            fail($sformatf("ERRORS %h: link %0d lanes lost lock before its far end's reset", value, link));
          else if (errors_start > reset_time[link] + window[link])
            fail($sformatf("ERRORS %h: link %0d lanes lost lock later than %0.0f cycles after its far end's reset (limit %0.0f)",
                           value, link, (errors_start - reset_time[link]) / core_period, window[link] / core_period));
          lock_lost[link] = value[3 + 2 * link +: 2];
        end
      errors_start = started;

      register_read(REG_STATUS, status);
      for (int link = 0; link < 2; link++)
        if (reset_done[link] && !handshake_done[link] && status[link]
            && (link == 0 ? u_far0.up_count : u_far1.up_count) > up_before[link]) begin
          handshake_done[link] = 1;
          handshake_time[link] = $realtime - reset_time[link];
        end
    end

    for (int link = 0; link < 2; link++) begin
      if (!handshake_done[link]) begin
        fail($sformatf("link %0d INIT handshake not done after its far end's reset", link));
        continue;
      end
      $display("far_reset: link %0d counted %0d CRC failures, the last between %0.0f and %0.0f cycles after its far end's reset (limit %0.0f); INIT handshake done by %0.0f cycles",
               link, count[link], rise_after[link] / core_period, rise_before[link] / core_period,
               window[link] / core_period, handshake_time[link] / core_period);
      if (count[link] > FAR_RESET_FLITS)
        fail($sformatf("link %0d counted %0d CRC failures at its far end's reset, more than the %0d flits of a frame",
                       link, count[link], FAR_RESET_FLITS));
    end

    // The far ends take NAKs only once up again. A lane that loses lock after the handshake loses flits,
    // and its link sends one NAK for the gap once it locks again.
    $display("far_reset: far ends saw %0d and %0d NAKs after their INIT handshakes", u_far0.naks_received - naks_before[0],
             u_far1.naks_received - naks_before[1]);
    if (u_far0.naks_received - naks_before[0] > 1 || u_far1.naks_received - naks_before[1] > 1)
      fail("more than one NAK after a far end's INIT handshake");

    // Each reset ended the exchange on its link at both ends, before either side had finished. Software
    // starts the next exchange at both ends once both links are idle, the old face links have left and
    // the corner release has reached CORNER_COUNT.
    wait_links_up("links after the far end resets");
    expect_link_down(2'b11, "both far ends reset while their links were up");
    wait_status(2'b00, "links after the far end resets", status);
    if (status[1:0] != 2'b11 || status[9:8] != 2'b00 || status[11:10] != 2'b00 || status[14:13] != 2'b00)
      fail($sformatf("STATUS %h after both far end resets: expected links up, no side done and receivers disarmed",
                     status));
    wait_staple_quiet(200);
    for (int link = 0; link < 2; link++) begin
      $display("far_reset: link %0d delivered %0d links of the ended exchange, %0d acknowledged and %0d sent by its far end",
               link, u_streams.staple_next[link], acknowledged[link], sent[link]);
      if (u_streams.staple_next[link] < acknowledged[link] || u_streams.staple_next[link] > sent[link])
        fail($sformatf("link %0d delivered %0d links of the ended exchange, outside %0d to %0d", link,
                       u_streams.staple_next[link], acknowledged[link], sent[link]));
    end
    wait_rerun_ready(4000, "rerun after the far end resets", status);

    // ENDED EXCHANGE'S CORNER STREAM
    // Each receiver accepted a first part of its positions and filled the rest, so a link's edge
    // positions carry its links up to the count it accepted and empty links from there on. That count
    // lies between the links that its far end saw acknowledged and those it sent.
    $display("far_reset: ended exchange carried %0d of %0d corner links, %0d of them empty",
             u_streams.corner_next, u_streams.corner_count, u_streams.corner_empties);
    if (u_streams.corner_next != u_streams.corner_count)
      fail($sformatf("corner stream of the ended exchange carried %0d links by STATUS %h, expected CORNER_COUNT %0d",
                     u_streams.corner_next, status, u_streams.corner_count));
    edges = '{0, 0};
    for (int release_position = 0; release_position < u_streams.corner_count; release_position++) begin
      int link;
      link = int'(u_streams.corner_source[release_position][12]);
      if (!u_streams.corner_empty[release_position])
        edges[link]++;
    end
    for (int link = 0; link < 2; link++) begin
      accepted[link] = u_streams.staple_next[link] + edges[link];
      $display("far_reset: link %0d accepted %0d links of the ended exchange (%0d face, %0d edge), %0d acknowledged and %0d sent by its far end",
               link, accepted[link], u_streams.staple_next[link], edges[link], acknowledged[link], sent[link]);
      if (accepted[link] < acknowledged[link] || accepted[link] > sent[link])
        fail($sformatf("link %0d accepted %0d links of the ended exchange, outside %0d to %0d", link,
                       accepted[link], acknowledged[link], sent[link]));
    end
    for (int release_position = 0; release_position < u_streams.corner_next && release_position < u_streams.corner_count;
         release_position++) begin
      int link;
      int position;
      link = int'(u_streams.corner_source[release_position][12]);
      position = int'(u_streams.corner_source[release_position][11:0]);
      if (u_streams.corner_empty[release_position] && position < acknowledged[link])
        fail($sformatf("corner release %0d (link %0d position %0d) empty, but far end %0d saw its link acknowledged",
                       release_position, link, position, link));
      else if (u_streams.corner_empty[release_position] == (position < accepted[link]))
        fail($sformatf("corner release %0d (link %0d position %0d) %s, but link %0d accepted its first %0d links",
                       release_position, link, position, u_streams.corner_empty[release_position] ? "empty" : "carried",
                       link, accepted[link]));
    end

    u_streams.restart();
    start_exchange();
    wait_complete(30000);
    check_status_done();
    $display("far_reset: far ends saw %0d and %0d copies of links that they had accepted", u_far0.duplicates,
             u_far1.duplicates);
    register_read(REG_ERRORS, value);
    if (value[4:3] != 2'b11 || value[6:5] != 2'b11)
      fail($sformatf("ERRORS %h: lanes did not report the lock lost at the far end resets", value));
    check_crc_errors = 1;
    expected_crc_errors = '{int'(count[0]), int'(count[1])};
    check_errors_register(0);
    check_link_counters();
  endtask

  // TRAFFIC BEFORE START, AND ONE LINK AHEAD ON THE CORNER STORE
  task automatic run_ahead();
    int faces[2];
    int replays_before;
    profile = 3;
    faces[0] = link_word(0, 7);
    faces[1] = link_word(1, 7);
    u_streams.load(profile, faces[0], faces[1], int'(profile_word(12)));
    configure_far_ends();
    power_up();
    program_schedule();
    wait_up(10000);
    core_cycles(1500);
    if (u_far0.unacked != 0 || u_far1.unacked != 0 || u_streams.staple_transfers != 0)
      fail($sformatf("links taken before START: acknowledged %0d and %0d, staple %0d", u_far0.unacked,
                     u_far1.unacked, u_streams.staple_transfers));
    if (u_far0.replays == 0 || u_far1.replays == 0)
      fail("far ends did not send before START");
    u_far0.pause = 1;
    start_exchange();
    replays_before = u_far1.replays;
    while (u_far1.replays < replays_before + 3 && $realtime < 30000)
      core_cycles(50);
    $display("ahead: link 1 acknowledged %0d links, corner stream at %0d, while link 0 sends nothing", u_far1.unacked,
             u_streams.corner_next);
    if (u_streams.corner_next != 0)
      fail("corner stream moved while release position 0 was missing");
    u_far0.pause = 0;
    wait_complete(30000);
    check_status_done();
    if (u_far0.naks_received + u_far1.naks_received != 0)
      fail("the design sent a NAK for a refused link");
    check_errors_register(1);
    check_link_counters();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Lost INIT acknowledges on both links, a replay timer shorter than the round trip, and NAKs
  // caused by corrupted idle flits while links are in flight.
  task automatic run_model_link();
    replay_timeout = 16;
    u_memory.latency_min = 20;
    u_memory.latency_max = 300;
    // Link 0: the design hears INIT, and every INIT acknowledge of the far end is lost, so the far
    // end goes up first. Link 1: the design goes up first and its INIT acknowledges are lost.
    u_far0.corrupt_near_inits = 1;
    u_far0.corrupt_init_acks = 1;
    u_far1.corrupt_near_init_acks = 1;
    for (int index = 0; index < 5; index++) begin
      u_far0.rx_faults.push_back('{FAULT_CORRUPT_IDLE, 10 + 20 * index});
      u_far1.rx_faults.push_back('{FAULT_CORRUPT_IDLE, 10 + 20 * index});
    end
    minimum_replays = '{1, 1};
    open_exchange(1);
    wait_complete(30000);
    check_status_done();
    $display("model_link: %0d and %0d idle flits corrupted, far end ups %0d and %0d", u_far0.idle_faults,
             u_far1.idle_faults, u_far0.up_count, u_far1.up_count);
    if (u_far0.idle_faults + u_far1.idle_faults == 0)
      fail("no idle flit was corrupted");
    check_errors_register(1);
    check_link_counters();

    slips_wanted = 1;
    wait (slips_done);
  endtask

  // Link 0 runs 128 release positions ahead and wraps onto the entries that link 1 still needs.
  task automatic run_corner_wrap();
    real deadline;
    int replays_before;
    prepare(5);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    program_and_start();
    u_far1.pause = 1;
    deadline = $realtime + 10000;
    while (u_streams.corner_next < 128 && $realtime < deadline)
      core_cycles(20);
    replays_before = u_far0.replays;
    while (u_far0.replays < replays_before + 2 && $realtime < deadline)
      core_cycles(20);
    $display("corner_wrap: release at %0d, link 0 acknowledged %0d links, %0d replays while held", u_streams.corner_next,
             u_far0.unacked, u_far0.replays - replays_before);
    if (u_streams.corner_next != 128 || u_far0.unacked != 144)
      fail($sformatf("release at %0d and link 0 acknowledged %0d, expected 128 and 144 (position 256 refused)",
                     u_streams.corner_next, u_far0.unacked));
    u_far1.pause = 0;
    wait_complete(30000);
    check_status_done();
    check_errors_register(1);
    check_link_counters();
  endtask

  // FAR END OF A LINK
  function automatic int far_unacked(input int link);
    return link == 0 ? u_far0.unacked : u_far1.unacked;
  endfunction

  function automatic int far_naks(input int link);
    return link == 0 ? u_far0.naks_received : u_far1.naks_received;
  endfunction

  function automatic int far_replays(input int link);
    return link == 0 ? u_far0.replays : u_far1.replays;
  endfunction

  function automatic bit far_refusing(input int link);
    return link == 0 ? u_far0.refuse : u_far1.refuse;
  endfunction

  function automatic void far_refuse_at(input int link, input int position);
    if (link == 0) begin
      u_far0.refuse = 0;
      u_far0.refuse_at = position;
    end
    else begin
      u_far1.refuse = 0;
      u_far1.refuse_at = position;
    end
  endfunction

  function automatic void far_send_limit(input int link, input int limit);
    if (link == 0)
      u_far0.send_limit = limit;
    else
      u_far1.send_limit = limit;
  endfunction

  function automatic void far_replay_slot(input int link, input int slot);
    if (link == 0)
      u_far0.replay_slot = slot;
    else
      u_far1.replay_slot = slot;
  endfunction

  // FALSE WORD LOCK
  // A far end sends unit links and holds its acknowledgement field, by refusing our links, at a value
  // that puts the skip pattern into the link of one sequence number: data A of sequence 67 on the
  // even lane at acknowledgement 45, and the CRC of data A of sequence 108 on the odd lane at 118. A
  // frame carries 128 links but the window only 64, so new links cannot keep the pattern in place
  // while a lane searches. The far end's replays do: with the lane in reset it gets no
  // acknowledgement, and it replays its window once a frame from a flit slot chosen so that the
  // pattern stands three or four words before the skip word. The lane is then released in mid-frame,
  // meets the false pattern first, locks on it a frame later and pairs with the other lane.
  //
  // With +false_far=1 the pattern stands in flit slot 128 instead, about 512 words from the skip
  // word, so the false frame start never pairs and no flit is checked. The lane is released 300 words
  // before a false pattern, meets it before its own skip word and confirms it first, so it locks there
  // a frame later. The recovery is timed from that word on the line. Both lanes run a few cycles after
  // it (the buffer fills to 6 and the lock crosses a synchronizer), so this start is a little early and
  // the bound a little strict. A lane seen running before it is a lane that locked where the pattern
  // did not repeat.
  task automatic false_lock_phase(input int lane, input int acknowledge, input int sequence_number,
                                  input int data_a_slot);
    int link;
    int send_total;
    real deadline;
    real release_time;
    real origin_time;
    real recovery_time;
    real restored;
    real started;
    real read_start;
    real limit;
    real running_time;
    real status_time;
    real early_time;
    int unacked;
    int distance;
    int replays_before;
    int naks_before;
    int false_word;
    int skip_word;
    int release_word;
    int skip_distance;
    bit both_running;
    bit lock_dropped;
    bit paired_early;
    logic [31:0] crc_errors;
    logic [31:0] status;
    logic [31:0] error_flags;
    logic [7:0] crc_register;
    logic [3:0] link_lock_lost;
    string measured_from;

    link = lane / 2;
    send_total = link_word(link, 6);
    crc_register = REG_LINK_BASE + 8'(16 * link) + REG_CRC_ERRORS;
    link_lock_lost = 4'(3 << (2 * link));
    deadline = $realtime + 10000;
    while (!far_refusing(link) && $realtime < deadline)
      core_cycles(10);
    if (!far_refusing(link)) begin
      fail($sformatf("far end %0d never stored %0d links", link, acknowledge));
      return;
    end
    register_write(crc_register, 32'h0);
    register_write(REG_ERRORS, {25'h0, link_lock_lost, 3'b000});
    core_cycles(300);

    // Acknowledgements stop while the lane is in reset, and the far end replays from where they stopped.
    #(0.25 * core_period);
    lane_rst_n[lane] = 0;
    far_send_limit(link, -1);
    core_cycles(300);
    deadline = $realtime + 5000;
    unacked = far_unacked(link);
    distance = (sequence_number - unacked) & 127;
    if (distance >= TRANSMIT_WINDOW || unacked + distance >= send_total) begin
      fail($sformatf("far end %0d window from %0d does not hold sequence %0d", link, unacked, sequence_number));
      lane_rst_n[lane] = 1;
      return;
    end
    far_replay_slot(link, (data_a_slot - 2 * distance) & 255);
    replays_before = far_replays(link);
    while (far_replays(link) < replays_before + 2 && $realtime < deadline)
      core_cycles(10);
    if (far_unacked(link) != unacked)
      fail($sformatf("far end %0d acknowledged to %0d while lane %0d was in reset", link, far_unacked(link), lane));

    // One frame of the line, then release in mid-frame.
    line_watch = 1;
    pattern_count[lane] = 0;
    while (pattern_count[lane] < 3 && $realtime < deadline)
      core_cycles(10);
    line_watch = 0;
    $display("false_lock: lane %0d carries the skip pattern at offsets %0d and %0d, %0d and %0d words apart, with far end %0d replaying links %0d to %0d from flit slot %0d",
             lane, pattern_offset[lane][1], pattern_offset[lane][2], pattern_word[lane][1] - pattern_word[lane][0],
             pattern_word[lane][2] - pattern_word[lane][1], link, unacked, unacked + TRANSMIT_WINDOW - 1,
             (data_a_slot - 2 * distance) & 255);
    if (pattern_word[lane][2] - pattern_word[lane][0] != FRAME_WORDS)
      fail($sformatf("lane %0d does not carry exactly one false skip pattern a frame", lane));

    // The skip word stands at the channel's own bit offset, and the false pattern at another.
    false_word = -1;
    skip_word = -1;
    for (int index = 0; index < 3; index++)
      if (pattern_offset[lane][index] == line_offset(lane))
        skip_word = pattern_word[lane][index];
      else
        false_word = pattern_word[lane][index];
    skip_distance = -1;
    if (skip_word >= 0 && false_word >= 0)
      skip_distance = (false_word - skip_word + FRAME_WORDS) % FRAME_WORDS;
    if (false_far) begin
      if (skip_distance < FRAME_WORDS / 4 || skip_distance > 3 * FRAME_WORDS / 4)
        fail($sformatf("lane %0d: false pattern %0d words after the skip word, not in mid-frame", lane, skip_distance));
      while (line_words[lane] < false_word + FRAME_WORDS - 300)
        @(posedge lane_clk[lane]);
    end
    else
      repeat (300) @(posedge lane_clk[lane]);
    #(0.25 * core_period);
    lane_rst_n[lane] = 1;
    release_time = $realtime;
    release_word = line_words[lane];
    naks_before = far_naks(link);

    // First CRC failure and first acknowledgement beyond the frozen one. The failure is taken from
    // the NAK that it causes or, when the receiver is already waiting after a refused link and sends
    // none, from the start of the read before the one that saw CRC_ERRORS rise. The far end replays
    // once a frame, and the replayed link then needs its flight and acknowledgement. An unpaired
    // false lock gives no failure, so STATUS shows instead that both lanes ran unaligned until one
    // of them dropped lock.
    origin_time = 0;
    recovery_time = 0;
    running_time = 0;
    early_time = 0;
    both_running = 0;
    lock_dropped = 0;
    paired_early = 0;
    measured_from = "";
    read_start = $realtime;
    if (false_far) begin
      origin_time = release_time + (false_word + 2 * FRAME_WORDS - release_word) * lane_period[lane];
      measured_from = "the lane's lock on the false pattern (line word, release plus lock time)";
      limit = (FALSE_FAR_LIMIT + FRAME_WORDS + 50) * core_period;
      deadline = origin_time + limit + 1000.0 * core_period;
    end
    else begin
      limit = (FALSE_LOCK_LIMIT + FRAME_WORDS + 50) * core_period;
      deadline = $realtime + 3 * FRAME_WORDS * core_period + limit + 1000.0 * core_period;
    end
    while (recovery_time == 0 && $realtime < deadline) begin
      started = $realtime;
      register_read(crc_register, crc_errors);
      if (false_far) begin
        status_time = $realtime;
        register_read(REG_STATUS, status);
        if (status[2 + 2 * link] && status[3 + 2 * link]) begin
          if (!both_running)
            running_time = status_time;
          if (early_time == 0 && $realtime < origin_time)
            early_time = $realtime;
          both_running = 1;
        end
        else if (both_running)
          lock_dropped = 1;
        if (status[6 + link] && !lock_dropped)
          paired_early = 1;
      end
      else if (origin_time == 0 && far_naks(link) != naks_before) begin
        origin_time = link == 0 ? u_far0.nak_time : u_far1.nak_time;
        measured_from = "its first CRC failure (the NAK at the far end)";
      end
      else if (origin_time == 0 && crc_errors != 0) begin
        origin_time = read_start;
        measured_from = "its first CRC failure (CRC_ERRORS)";
      end
      read_start = started;
      if (far_unacked(link) != unacked)
        recovery_time = $realtime;
    end
    if (origin_time == 0) begin
      origin_time = release_time + FRAME_WORDS * core_period;
      measured_from = "the lane reset release plus one frame (no CRC failure seen)";
    end

    register_read(crc_register, crc_errors);
    if (recovery_time == 0) begin
      fail($sformatf("lane %0d: link %0d not acknowledged again %0.0f cycles after %s (limit %0.0f), %0d CRC failures counted",
                     lane, link, ($realtime - origin_time) / core_period, measured_from, limit / core_period,
                     crc_errors));
      far_replay_slot(link, -1);
      restored = $realtime;
      while (far_unacked(link) == unacked && $realtime < restored + 20000)
        core_cycles(10);
      $display("false_lock: lane %0d: link %0d acknowledged again %0.0f cycles after far end %0d went back to replaying at once",
               lane, link, ($realtime - restored) / core_period, link);
    end
    else begin
      $display("false_lock: lane %0d: link %0d acknowledged again %0.0f cycles after %s (limit %0.0f), %0d CRC failures counted",
               lane, link, (recovery_time - origin_time) / core_period, measured_from, limit / core_period, crc_errors);
      if (recovery_time - origin_time > limit)
        fail($sformatf("lane %0d: link %0d recovered from a false lock in %0.0f cycles, limit %0.0f", lane, link,
                       (recovery_time - origin_time) / core_period, limit / core_period));
    end

    if (false_far) begin
      $display("false_lock: lane %0d: false pattern %0d words after the skip word, lock %0.0f cycles after release, both lanes seen running in a STATUS read from %0.0f cycles after it",
               lane, skip_distance, (origin_time - release_time) / core_period,
               running_time == 0 ? -1.0 : (running_time - origin_time) / core_period);
      if (early_time != 0)
        fail($sformatf("lane %0d: STATUS showed both lanes of link %0d running %0.0f cycles before the lane could lock on the false pattern",
                       lane, link, (origin_time - early_time) / core_period));
      if (!both_running)
        fail($sformatf("lane %0d: STATUS never showed both lanes of link %0d running, so the lane did not lock", lane,
                       link));
      else if (!lock_dropped)
        fail($sformatf("lane %0d: STATUS never showed link %0d drop lock after both lanes ran", lane, link));
      if (paired_early)
        fail($sformatf("lane %0d: STATUS showed link %0d aligned before the lanes dropped lock", lane, link));
      if (crc_errors != 0)
        fail($sformatf("lane %0d: %0d CRC failures, so the false frame start was paired", lane, crc_errors));
    end
    else if (crc_errors == 0)
      fail($sformatf("lane %0d: no CRC failure, so the lane did not pair at a false lock", lane));

    // Both lanes of the link drop lock while running, so both count as lost.
    register_read(REG_ERRORS, error_flags);
    if ((error_flags[6:3] & link_lock_lost) != link_lock_lost)
      fail($sformatf("lane %0d: ERRORS %h, expected LOCK_LOST of both lanes of link %0d", lane, error_flags, link));
    far_replay_slot(link, -1);
    far_refuse_at(link, -1);
  endtask

  // Lane 0 locks falsely on link 0, and lane 3 on link 1. The even lane's false frame start is
  // three words ahead of the odd lane's real one, so lane 1's line is two words shorter than lane
  // 0's. The odd lane's false frame start is four words ahead of the even lane's, so lane 3's line
  // is three words longer than lane 2's. With +false_far=1 both false frame starts stand in mid-frame,
  // and the lines keep the delays that the seed gives them.
  //
  // A window of 64 holds the pattern's sequence only from a chosen start. Far end 0 sends nothing from
  // its link 50 on until lane 0 is in reset, and far end 1 nothing from its link 100 on until lane 3 is,
  // so that their windows then run from sequence 50 and 100. Sequence 108 is 10 behind acknowledgement
  // 118, and would otherwise stand outside a window that starts near it.
  task automatic run_false_lock();
    if (!$value$plusargs("false_far=%d", false_far))
      false_far = 0;
    prepare(2);
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < LINKS_PER_SIDE; index++) begin
        if (link == 0)
          u_far0.send_links[index] = unit_link(16'(index));
        else
          u_far1.send_links[index] = unit_link(16'(index));
        u_streams.set_link(link, index, unit_link(16'(index)), unit_staple(16'(index)));
      end
    if (!false_far) begin
      u_channel1.configure(u_channel1.offset, 2, seed + 1);
      u_channel3.configure(u_channel3.offset, 7, seed + 3);
    end
    far_refuse_at(0, 45);
    far_refuse_at(1, 118);
    u_far0.send_limit = 50;
    u_far1.send_limit = 100;
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    program_and_start();

    false_lock_phase(0, 45, 67, false_far ? 128 : 255);
    false_lock_phase(3, 118, 108, false_far ? 128 : 254);

    wait_complete(30000);
    check_status_done();
    $display("false_lock: far ends saw %0d and %0d copies of links that they had accepted", u_far0.duplicates,
             u_far1.duplicates);
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // START WHILE A LINK IS BUSY
  // Short exchanges with no data from the far ends. A far end can withhold the acknowledgement of an
  // exchange's last link, and the memory can withhold link 0's last read, which keeps that link busy.
  int  short_count[2];
  int  perform_bound;               // core cycles from cfg_req to the first read or to cfg_ack of a START

  function automatic int far_stored(input int link);
    return link == 0 ? u_far0.stored_count : u_far1.stored_count;
  endfunction

  function automatic void far_new_exchange();
    u_far0.start_exchange();
    u_far1.start_exchange();
  endfunction

  function automatic void hold_last_acknowledge(input int link, input bit hold);
    if (link == 0)
      u_far0.ack_limit = hold ? u_far0.expected + short_count[0] - 1 : -1;
    else
      u_far1.ack_limit = hold ? u_far1.expected + short_count[1] - 1 : -1;
  endfunction

  function automatic void hold_last_read(input bit hold);
    u_memory.held_index = hold ? short_count[0] - 1 : -1;
    u_memory.held_until = hold ? 64'd1_000_000_000 : 0;
  endfunction

  // A withheld acknowledgement must not end in a replay, so the timeout is the largest.
  task automatic program_short_schedule(input int count0, input int count1);
    short_count = '{count0, count1};
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < 5; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
      register_write(REG_LINK_BASE + 8'(16 * link + 5), 32'(short_count[link]));
    end
    register_write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    register_expect(REG_LINK_BASE + 8'h05, 32'(count0), "link 0 TX_COUNT");
    register_expect(REG_LINK_BASE + 8'h15, 32'(count1), "link 1 TX_COUNT");
    u_far0.receive_total = count0;
    u_far1.receive_total = count1;
  endtask

  task automatic open_short(input int count0, input int count1);
    logic [31:0] status;
    real deadline;
    profile = 6;
    u_far0.pause = 1;
    u_far1.pause = 1;
    perform_bound = 1000;
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    program_short_schedule(count0, count1);
    wait_up(10000);
    deadline = $realtime + 3000;
    register_read(REG_STATUS, status);
    while (status[1:0] != 2'b11 && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS %h: links not up", status));
  endtask

  task automatic wait_status(input logic [1:0] busy, input string what, output logic [31:0] status);
    real deadline;
    deadline = $realtime + 4000;
    register_read(REG_STATUS, status);
    while (status[16:15] != busy && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (status[16:15] != busy)
      fail($sformatf("%s: STATUS %h, expected bits 16:15 %b", what, status, busy));
  endtask

  // Software that saw LINK_DOWN runs the exchange again once every link is up, each link without LINK_DOWN
  // is done on both sides, the corner release has reached CORNER_COUNT and no link is busy.
  function automatic bit rerun_ready(input logic [31:0] status, input logic [1:0] ended);
    bit ready;
    ready = status[1:0] == 2'b11 && status[12] && status[16:15] == 2'b00;
    for (int link = 0; link < 2; link++)
      if (!ended[link] && !(status[8 + link] && status[10 + link]))
        ready = 0;
    return ready;
  endfunction

  task automatic wait_rerun_ready(input real limit_ns, input string what, output logic [31:0] status);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    register_read(REG_ERRORS, value);
    register_read(REG_STATUS, status);
    while (!rerun_ready(status, value[LINK_DOWN +: 2]) && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (!rerun_ready(status, value[LINK_DOWN +: 2]))
      fail($sformatf("%s: STATUS %h with LINK_DOWN %b, expected links up, links without LINK_DOWN done, bit 12 set and bits 16:15 clear",
                     what, status, value[LINK_DOWN +: 2]));
  endtask

  task automatic wait_stored(input int count0, input int count1, input real limit_ns, input string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(far_stored(0) == count0 && far_stored(1) == count1) && $realtime < deadline)
      core_cycles(10);
    if (!(far_stored(0) == count0 && far_stored(1) == count1))
      fail($sformatf("%s: far ends stored %0d and %0d links, expected %0d and %0d", what, far_stored(0),
                     far_stored(1), count0, count1));
  endtask

  task automatic expect_start_ignored(input bit expected, input string what);
    logic [31:0] value;
    register_read(REG_ERRORS, value);
    if (value[START_IGNORED] != expected)
      fail($sformatf("%s: ERRORS %h, bit 7 should be %b", what, value, expected));
  endtask

  task automatic clear_start_ignored(input string what);
    register_write(REG_ERRORS, 32'h80);
    expect_start_ignored(0, $sformatf("%s, after writing 1 to bit 7", what));
  endtask

  // Reads since a START: each link's schedule once, from its first link.
  task automatic check_new_reads(input int reads_before[2], input string what);
    real deadline;
    deadline = $realtime + 2000;
    while (!(read_count[0] - reads_before[0] >= short_count[0] && read_count[1] - reads_before[1] >= short_count[1])
           && $realtime < deadline)
      core_cycles(10);
    for (int link = 0; link < 2; link++) begin
      if (read_count[link] - reads_before[link] != short_count[link])
        fail($sformatf("%s: link %0d made %0d reads, expected %0d", what, link, read_count[link] - reads_before[link],
                       short_count[link]));
      for (int index = 0; index < read_count[link] - reads_before[link] && index < short_count[link]; index++)
        if (read_addresses[link][reads_before[link] + index] != u_memory.image_address[link * LINKS_PER_SIDE + index])
          fail($sformatf("%s: link %0d read %0d at %h, expected %h", what, link, index,
                         read_addresses[link][reads_before[link] + index],
                         u_memory.image_address[link * LINKS_PER_SIDE + index]));
    end
  endtask

  // What followed a START: reads of a new exchange, and ERRORS bit 7.
  task automatic start_outcome(input int reads_before[2], output bit started, output bit ignored,
                               output logic [31:0] value);
    core_cycles(100);
    register_read(REG_ERRORS, value);
    started = read_count[0] != reads_before[0] || read_count[1] != reads_before[1];
    ignored = value[START_IGNORED];
  endtask

  // START on idle links, which must be taken and leave bit 7 as it was. The far ends then hold the
  // acknowledgement of their last link, or the memory link 0's last read, as the case asks.
  task automatic start_held(input bit hold0, input bit hold1, input bit withhold, input bit ignored_before,
                            input string what);
    int reads_before[2];
    bit started;
    bit ignored;
    logic [31:0] value;
    logic [31:0] status;
    far_new_exchange();
    hold_last_acknowledge(0, hold0);
    hold_last_acknowledge(1, hold1);
    hold_last_read(withhold);
    reads_before = read_count;

    // The port goes idle first, so that cfg_req rises for the START and its timing can be measured.
    repeat (2) @(posedge cfg_clk);
    register_write(REG_CONTROL, 32'h1);
    if (read_since_request && int'($ceil((first_read_time - request_time) / core_period)) < perform_bound)
      perform_bound = int'($ceil((first_read_time - request_time) / core_period));
    if (int'($ceil((acknowledge_time - request_time) / core_period)) < perform_bound)
      perform_bound = int'($ceil((acknowledge_time - request_time) / core_period));
    start_outcome(reads_before, started, ignored, value);
    if (!started)
      fail($sformatf("%s: no reads after START on idle links", what));
    if (ignored != ignored_before)
      fail($sformatf("%s: ERRORS %h after START on idle links, bit 7 should be %b", what, value, ignored_before));
    check_new_reads(reads_before, what);
    wait_stored(short_count[0] - int'(withhold), short_count[1], 4000, what);
    wait_status({hold1, hold0 || withhold}, what, status);
    if (status[9:8] != ~{hold1, hold0 || withhold})
      fail($sformatf("%s: STATUS %h, transmit done bits 9:8 should be %b", what, status, ~{hold1, hold0 || withhold}));
  endtask

  // START while a link is busy: ignored, bit 7 sets, and nothing is read or sent.
  task automatic start_busy(input logic [1:0] busy, input string what);
    int reads_before[2];
    int refused_before;
    int stored_before[2];
    bit started;
    bit ignored;
    logic [31:0] status;
    logic [31:0] value;
    register_read(REG_STATUS, status);
    if (status[16:15] != busy)
      fail($sformatf("%s: STATUS %h before START, expected bits 16:15 %b", what, status, busy));
    refused_before = u_far0.refused + u_far1.refused;
    stored_before[0] = far_stored(0);
    stored_before[1] = far_stored(1);
    reads_before = read_count;
    register_write(REG_CONTROL, 32'h1);
    start_outcome(reads_before, started, ignored, value);
    core_cycles(200);
    if (!ignored)
      fail($sformatf("%s: ERRORS %h, bit 7 not set by a START while STATUS bits 16:15 were %b", what, value, busy));
    if (read_count[0] != reads_before[0] || read_count[1] != reads_before[1])
      fail($sformatf("%s: %0d and %0d reads after a START that should be ignored", what, read_count[0] - reads_before[0],
                     read_count[1] - reads_before[1]));
    if (u_far0.refused + u_far1.refused != refused_before || far_stored(0) != stored_before[0]
        || far_stored(1) != stored_before[1])
      fail($sformatf("%s: the far ends stored %0d and %0d links, refused %0d, after a START that should be ignored (before %0d, %0d, %0d)",
                     what, far_stored(0), far_stored(1), u_far0.refused + u_far1.refused, stored_before[0],
                     stored_before[1], refused_before));
    register_read(REG_STATUS, status);
    if (status[16:15] != busy)
      fail($sformatf("%s: STATUS %h after the ignored START, expected bits 16:15 %b", what, status, busy));
  endtask

  task automatic release_holds(input string what);
    logic [31:0] status;
    hold_last_acknowledge(0, 0);
    hold_last_acknowledge(1, 0);
    u_memory.held_until = 0;
    wait_stored(short_count[0], short_count[1], 4000, what);
    wait_status(2'b00, what, status);
    if (status[9:8] != 2'b11)
      fail($sformatf("%s: STATUS %h, both transmit sides should be done", what, status));
  endtask

  // START cut short by a configuration reset: no exchange on a busy link, and no bit 7 on idle links.
  task automatic start_cut_short(input bit busy, output bit performed);
    int reads_before[2];
    logic [31:0] result;
    logic [31:0] value;
    bit done;
    reads_before = read_count;
    if (!busy)
      far_new_exchange();
    fork
      u_cfg.access(1, REG_CONTROL, 32'h1, result, done);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        pulse_cfg_reset(cfg_reset_length());
      end
    join
    core_cycles(100);
    register_read(REG_ERRORS, value);
    if (busy) begin
      performed = value[START_IGNORED];
      if (read_count[0] != reads_before[0] || read_count[1] != reads_before[1])
        fail("an exchange started from a START cut short by a configuration reset while link 0 was busy");
    end
    else begin
      performed = read_count[0] != reads_before[0] || read_count[1] != reads_before[1];
      if (value[START_IGNORED])
        fail($sformatf("ERRORS %h: a START cut short by a configuration reset on idle links set bit 7", value));
      if (performed) begin
        check_new_reads(reads_before, "START cut short on idle links");
        wait_stored(short_count[0], short_count[1], 4000, "START cut short on idle links");
      end
    end
    if (!performed)
      $display("%s: START cut short by a configuration reset, links busy %b: not performed at %0t", test, busy,
               $realtime);
    else
      $display("%s: START cut short by a configuration reset, links busy %b: performed at %0t", test, busy, $realtime);
  endtask

  task automatic run_start_ignored();
    logic [31:0] value;
    logic [31:0] status;
    bit done;
    bit performed;
    int reads_before[2];
    bit started;
    bit ignored;

    // CORE RESET IN MID-EXCHANGE
    // The long schedule comes first and the core reset cuts it short. The read of ERRORS is made while the
    // core is in reset, so it is performed in the first cycle after it.
    u_memory.latency_min = 150;
    u_memory.latency_max = 250;
    open_short(120, 120);
    expect_start_ignored(0, "after power-up");
    far_new_exchange();
    register_write(REG_CONTROL, 32'h1);
    while (far_stored(0) < 8 && $realtime < 20000)
      core_cycles(10);
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b11)
      fail($sformatf("STATUS %h in mid-exchange, expected both links busy", status));
    register_write(REG_CONTROL, 32'h1);
    expect_start_ignored(1, "START in mid-exchange before the core reset");
    $display("%s: core reset at %0t with %0d and %0d links stored by the far ends, %0d reads outstanding", test,
             $realtime, far_stored(0), far_stored(1), u_memory.outstanding[0] + u_memory.outstanding[1]);
    if (u_memory.outstanding[0] + u_memory.outstanding[1] == 0)
      fail("no reads outstanding at the core reset");
    fork
      pulse_core_reset(core_reset_length());
      begin
        core_cycles(3);
        u_cfg.access(0, REG_ERRORS, 32'h0, value, done);
      end
    join
    restart_far_ends();
    if (!done || value != 32'h0)
      fail($sformatf("first access after the core reset: done %b, ERRORS %h, expected 0", done, value));
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b00 || status[9:8] != 2'b00)
      fail($sformatf("STATUS %h after the core reset: links should be idle and no exchange started", status));

    // The first START after it is taken, also while the links are still coming up.
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    program_short_schedule(2, 1);
    reads_before = read_count;
    register_read(REG_STATUS, status);
    $display("%s: first START after the core reset with STATUS %h at %0t", test, status, $realtime);
    register_write(REG_CONTROL, 32'h1);
    start_outcome(reads_before, started, ignored, value);
    if (ignored)
      fail($sformatf("ERRORS %h: the first START after the core reset was ignored", value));
    wait_stored(short_count[0], short_count[1], 10000, "first START after the core reset");
    for (int link = 0; link < 2; link++)
      if (read_count[link] == reads_before[link]
          || read_addresses[link][reads_before[link]] != u_memory.image_address[link * LINKS_PER_SIDE])
        fail($sformatf("link %0d did not read its first link after the first START after the core reset", link));
    wait_status(2'b00, "exchange after the core reset", status);
    if (status[9:8] != 2'b11)
      fail($sformatf("STATUS %h after the exchange that followed the core reset", status));
    expect_start_ignored(0, "after the exchange that followed the core reset");
    $display("%s: core reset case done at %0t", test, $realtime);

    // IDLE LINKS
    start_held(0, 0, 0, 0, "START on idle links");

    // BUSY LINKS
    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement");
    start_busy(2'b01, "START while link 0 alone is busy");
    release_holds("link 0 released");
    clear_start_ignored("link 0 alone busy");
    start_held(0, 1, 0, 0, "link 1 holding an acknowledgement");
    start_busy(2'b10, "START while link 1 alone is busy");
    release_holds("link 1 released");
    clear_start_ignored("link 1 alone busy");
    start_held(0, 1, 1, 0, "link 0 waiting for a read and link 1 for an acknowledgement");
    start_busy(2'b11, "START while both links are busy");
    release_holds("both links released");
    clear_start_ignored("both links busy");
    $display("%s: idle and busy cases done at %0t", test, $realtime);

    // CLEAR AND STICKY
    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement before the clear");
    start_busy(2'b01, "START before the clear");
    register_write(REG_ERRORS, 32'h0);
    expect_start_ignored(1, "after writing 0 to ERRORS");
    register_write(REG_ERRORS, 32'hFFFF_FF7F);
    register_expect(REG_ERRORS, 32'h80, "ERRORS after writing 1 to every bit but bit 7");
    for (int step = 0; step < 3; step++) begin
      register_read(REG_STATUS, status);
      expect_start_ignored(1, $sformatf("read %0d after the writes to ERRORS", step));
    end
    release_holds("link 0 released before the sticky checks");
    start_held(0, 0, 0, 1, "first taken START while bit 7 is set");
    start_held(0, 0, 0, 1, "second taken START while bit 7 is set");
    expect_start_ignored(1, "after two taken STARTs");
    clear_start_ignored("clear after the sticky checks");
    expect_start_ignored(0, "a read after the clear");
    $display("%s: clear and sticky case done at %0t", test, $realtime);

    // CONFIGURATION RESET ALONE
    // The read is requested while the reset pin is low, so it is made in the first cycle after the reset.
    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement before the configuration reset");
    start_busy(2'b01, "START before the configuration reset");
    fork
      pulse_cfg_reset(cfg_reset_length());
      begin
        wait (!cfg_rst_n);
        u_cfg.access(0, REG_ERRORS, 32'h0, value, done);
      end
    join
    if (!done || !value[START_IGNORED])
      fail($sformatf("first access after a configuration reset: done %b, ERRORS %h, bit 7 should be kept", done,
                     value));
    register_expect(REG_LINK_BASE + 8'h05, 32'(short_count[0]), "link 0 TX_COUNT after the configuration reset");
    clear_start_ignored("after the configuration reset");
    start_busy(2'b01, "START after the configuration reset while link 0 is busy");
    clear_start_ignored("second clear after the configuration reset");
    start_cut_short(1, performed);
    release_holds("link 0 released after the configuration reset");
    if (performed)
      clear_start_ignored("after a START cut short");
    start_cut_short(0, performed);
    start_held(0, 0, 0, 0, "START after the configuration resets");
    $display("%s: configuration reset case done at %0t", test, $realtime);

    register_read(REG_ERRORS, value);
    if (value[31:10] != 0)
      fail($sformatf("ERRORS %h: unused bits set", value));
    check_crc_errors = 0;
    check_link_counters();
  endtask

  // START ACROSS THE LAST ACKNOWLEDGEMENT AND THE LAST READ
  // A step is kept clear of the skip words of both directions, which stall the flit slots by a cycle.
  task automatic wait_mid_frame();
    while (u_far0.frame_position < 30 || u_far0.frame_position > FRAME_WORDS - 220
           || u_port_check.frame_position < 30 || u_port_check.frame_position > FRAME_WORDS - 220)
      core_cycles(4);
  endtask

  // An access whose cfg_req rises a whole number of core cycles after far end 0 starts the flit slot
  // that releases the acknowledgement of the last link. Requests rise at cfg_clk falling edges and flit
  // slots start every four lane cycles, so the edge and the slot are chosen together.
  task automatic access_after_release(input int offset, input bit is_start, output int achieved,
                                      output logic [31:0] data);
    real now;
    real slot_start;
    int slot;
    int cfg_wait;
    int slot_wait;
    bit done;
    wait_mid_frame();
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    now = $realtime;
    slot = u_far0.slot_count;
    slot_start = u_far0.slot_time;
    cfg_wait = 0;
    slot_wait = 0;
    for (int edges = 1; edges <= 24 && cfg_wait == 0; edges++)
      for (int slots = 1; slots <= 30 && cfg_wait == 0; slots++)
        if (int'($floor((now + edges * cfg_period - slot_start - 4 * slots * lane_period[0]) / core_period)) == offset)
        begin
          cfg_wait = edges;
          slot_wait = slots;
        end
    if (cfg_wait == 0) begin
      fail($sformatf("no request edge and flit slot %0d cycles apart", offset));
      cfg_wait = 1;
      slot_wait = 1;
    end
    u_far0.ack_release_limit = u_far0.expected + short_count[0] - 1;
    u_far0.ack_release_slot = slot + slot_wait;
    repeat (cfg_wait - 1) @(negedge cfg_clk);
    u_cfg.access(is_start, is_start ? REG_CONTROL : REG_STATUS, {31'h0, is_start}, data, done);
    if (!done)
      fail($sformatf("access %0d cycles after the release did not complete", offset));
    while (u_far0.ack_release_slot >= 0)
      core_cycles(1);
    achieved = int'($floor((request_time - u_far0.ack_release_time) / core_period));
  endtask

  task automatic probe_step(input int offset, output int achieved, output bit busy, output real cycles);
    logic [31:0] status;
    access_after_release(offset, 0, achieved, status);
    cycles = (acknowledge_time - request_time) / core_period;
    busy = status[15];
    if (status[16])
      fail($sformatf("STATUS %h: link 1 busy during the sweep", status));
    wait_status(2'b00, $sformatf("link 0 after a STATUS probe %0d cycles after the release", achieved), status);
    start_held(1, 0, 0, 0, "exchange after a STATUS probe");
  endtask

  // A START across the release: exactly one outcome, and the state that the far end holds afterwards.
  task automatic start_step(input int offset, output int achieved, output bit taken, output bit ignored,
                            output real cycles);
    int reads_before[2];
    bit started;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b01)
      fail($sformatf("STATUS %h before a START of the sweep, expected link 0 alone busy", status));
    far_new_exchange();
    reads_before = read_count;
    access_after_release(offset, 1, achieved, data);
    cycles = (acknowledge_time - request_time) / core_period;
    start_outcome(reads_before, started, ignored, value);
    taken = started;
    if (started && ignored)
      fail($sformatf("START %0d cycles after the release: an exchange started and ERRORS %h has bit 7 set", achieved,
                     value));
    else if (!started && !ignored)
      fail($sformatf("START %0d cycles after the release: no exchange started and ERRORS %h has bit 7 clear", achieved,
                     value));
    if (started) begin
      check_new_reads(reads_before, $sformatf("START %0d cycles after the release", achieved));
      if (ignored)
        clear_start_ignored("sweep");
      wait_stored(short_count[0], short_count[1], 4000, "exchange of a taken START");
      wait_status(2'b01, "exchange of a taken START", status);
      if (status[8])
        fail($sformatf("STATUS %h: link 0 transmit side done while its last link is unacknowledged", status));
    end
    else begin
      wait_status(2'b00, "link 0 after an ignored START", status);
      if (status[9:8] != 2'b11)
        fail($sformatf("STATUS %h after an ignored START, both transmit sides should be done", status));
      if (ignored)
        clear_start_ignored("sweep");
      start_held(1, 0, 0, 0, "exchange after an ignored START");
    end
  endtask

  // STATUS probes find the cycle from which link 0 reads as idle, then STATUS probes and STARTs step
  // cycle by cycle across it. A STATUS read and a START requested at one offset are taken to be performed
  // within a cycle of each other. Two STARTs far out are decided by the probes alone: one acknowledged
  // before a probe that saw link 0 busy was requested, and one requested after a probe that saw it idle
  // was acknowledged.
  task automatic sweep_acknowledgement();
    int busy_at[int];
    int taken_at[int];
    int achieved;
    int idle_from;
    int low;
    int high;
    int status_edge;
    int start_edge;
    int ignored_steps;
    int taken_steps;
    int bit_steps;
    int early;
    int late;
    bit busy;
    bit taken;
    bit ignored;
    bit early_taken;
    real probe_cycles;
    real start_cycles;

    idle_from = -1;
    for (int offset = 0; offset <= 120 && idle_from < 0; offset += 8) begin
      probe_step(offset, achieved, busy, probe_cycles);
      busy_at[achieved] = busy;
      if (!busy)
        idle_from = achieved;
    end
    if (idle_from < 0) begin
      fail("STATUS never showed link 0 idle within 120 cycles of the release");
      return;
    end

    low = idle_from - 10;
    high = idle_from + 3;
    bit_steps = 0;
    for (int offset = low; offset <= high; offset++) begin
      probe_step(offset, achieved, busy, probe_cycles);
      if (achieved != offset)
        $display("%s: STATUS probe for offset %0d came %0d cycles after the release", test, offset, achieved);
      if (busy_at.exists(achieved) && busy_at[achieved] != busy)
        fail($sformatf("two STATUS probes %0d cycles after the release differ", achieved));
      busy_at[achieved] = busy;
      start_step(offset, achieved, taken, ignored, start_cycles);
      bit_steps += int'(ignored);
      if (achieved != offset)
        $display("%s: START for offset %0d came %0d cycles after the release", test, offset, achieved);
      if (taken_at.exists(achieved) && taken_at[achieved] != taken)
        fail($sformatf("two STARTs %0d cycles after the release had different outcomes", achieved));
      taken_at[achieved] = taken;
    end

    // Each result changes once, from busy to idle and from ignored to taken
    status_edge = 1000;
    foreach (busy_at[offset])
      if (!busy_at[offset] && offset < status_edge)
        status_edge = offset;
    foreach (busy_at[offset])
      if (busy_at[offset] != (offset < status_edge))
        fail($sformatf("STATUS probe %0d cycles after the release read link 0 busy, after a probe at %0d read it idle",
                       offset, status_edge));
    start_edge = 1000;
    foreach (taken_at[offset])
      if (taken_at[offset] && offset < start_edge)
        start_edge = offset;
    ignored_steps = 0;
    taken_steps = 0;
    foreach (taken_at[offset]) begin
      if (taken_at[offset])
        taken_steps++;
      else
        ignored_steps++;
      if (taken_at[offset] != (offset >= start_edge))
        fail($sformatf("START %0d cycles after the release ignored, though a START at %0d was taken", offset,
                       start_edge));
    end
    for (int offset = low; offset <= high; offset++)
      if (!busy_at.exists(offset) || !taken_at.exists(offset))
        fail($sformatf("no STATUS probe or START %0d cycles after the release", offset));
    if (ignored_steps == 0 || taken_steps == 0)
      fail($sformatf("the sweep saw %0d ignored and %0d taken STARTs, both outcomes expected", ignored_steps,
                     taken_steps));
    if (start_edge > status_edge + 1 || start_edge < status_edge - 1)
      fail($sformatf("START taken from %0d cycles after the release, but STATUS read idle from %0d", start_edge,
                     status_edge));
    $display("%s: START across the last acknowledgement, %0d to %0d cycles after the release: %0d not taken (%0d with bit 7 set), %0d taken; STATUS idle from %0d, START taken from %0d; accesses %0.1f and %0.1f cycles",
             test, low, high, ignored_steps, bit_steps, taken_steps, status_edge, start_edge, probe_cycles,
             start_cycles);

    early = status_edge - int'($ceil(start_cycles)) - 3;
    start_step(early, achieved, taken, ignored, start_cycles);
    early_taken = taken;
    if (taken)
      fail($sformatf("START %0d cycles after the release, acknowledged before a STATUS probe saw link 0 busy, was taken",
                     achieved));
    late = status_edge + int'($ceil(probe_cycles)) + 2;
    start_step(late, achieved, taken, ignored, start_cycles);
    if (!taken)
      fail($sformatf("START %0d cycles after the release, requested after a STATUS probe saw link 0 idle, was ignored",
                     achieved));
    $display("%s: STARTs %0d and %0d cycles after the release taken %b and %b", test, early, late, early_taken, taken);
  endtask

  // A START whose cfg_req rises a whole number of core cycles after link 0's last R transfer (before it
  // when negative). The memory lets the withheld read go at a chosen core edge. Link 0 is busy
  // throughout: its read is outstanding until the transfer, and the far end withholds the
  // acknowledgement of that link after it.
  task automatic start_after_beat(input int offset, output int achieved, output bit taken, output bit ignored);
    real now;
    real edge_time;
    longint cycle;
    int cfg_wait;
    int edges;
    int reads_before[2];
    bit done;
    bit started;
    real deadline;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b01 || far_stored(0) != short_count[0] - 1)
      fail($sformatf("STATUS %h with %0d links stored by far end 0 before a START of the read sweep", status,
                     far_stored(0)));
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    now = $realtime;
    edge_time = core_edge_time;
    cycle = u_memory.cycle;
    cfg_wait = 0;
    edges = 0;
    for (int wait_edges = 1; wait_edges <= 24 && cfg_wait == 0; wait_edges++)
      for (int count = 1; count <= 120 && cfg_wait == 0; count++)
        if (int'($floor((now + wait_edges * cfg_period - edge_time - (count + 1) * core_period) / core_period)) == offset)
        begin
          cfg_wait = wait_edges;
          edges = count;
        end
    if (cfg_wait == 0) begin
      fail($sformatf("no request edge %0d cycles from a core edge", offset));
      cfg_wait = 1;
      edges = 1;
    end
    u_memory.held_until = cycle + edges;
    reads_before = read_count;
    repeat (cfg_wait - 1) @(negedge cfg_clk);
    u_cfg.access(1, REG_CONTROL, 32'h1, data, done);
    deadline = $realtime + 500;
    while (u_memory.beat_time < now && $realtime < deadline)
      core_cycles(1);
    achieved = int'($floor((request_time - u_memory.beat_time) / core_period));
    if (u_memory.beat_index != short_count[0] - 1)
      fail($sformatf("last R transfer was of image link %0d, expected %0d", u_memory.beat_index, short_count[0] - 1));
    start_outcome(reads_before, started, ignored, value);
    taken = started;
    if (started && ignored)
      fail($sformatf("START %0d cycles after the last R transfer: an exchange started and ERRORS %h has bit 7 set",
                     achieved, value));
    else if (!started && !ignored)
      fail($sformatf("START %0d cycles after the last R transfer: no exchange started and ERRORS %h has bit 7 clear",
                     achieved, value));
    else if (started)
      fail($sformatf("START %0d cycles after the last R transfer was taken while link 0 was busy", achieved));
    wait_stored(short_count[0], short_count[1], 4000, "link 0 after its last R transfer");
    register_read(REG_STATUS, status);
    if (status[16:15] != 2'b01 && !started)
      fail($sformatf("STATUS %h after the last R transfer while far end 0 withholds its acknowledgement", status));

    hold_last_acknowledge(0, 0);
    wait_status(2'b00, "link 0 acknowledged after the read sweep step", status);
    if (ignored)
      clear_start_ignored("read sweep");
    start_held(1, 0, 1, 0, "exchange with link 0's last read withheld");
  endtask

  // The last read never ends the busy state by itself, because its link waits for its acknowledgement
  // after it. The sweep covers every cycle in which the START can be performed against the transfer.
  task automatic sweep_read();
    int taken_at[int];
    int achieved;
    int low;
    int ignored_steps;
    int bit_steps;
    bit taken;
    bit ignored;
    logic [31:0] status;
    hold_last_acknowledge(0, 0);
    wait_status(2'b00, "link 0 before the read sweep", status);
    start_held(1, 0, 1, 0, "exchange with link 0's last read withheld");
    low = -perform_bound - 1;
    bit_steps = 0;
    for (int offset = low; offset <= 2; offset++) begin
      start_after_beat(offset, achieved, taken, ignored);
      bit_steps += int'(ignored);
      if (achieved != offset)
        $display("%s: START for offset %0d came %0d cycles after the last R transfer", test, offset, achieved);
      taken_at[achieved] = taken;
    end
    ignored_steps = 0;
    foreach (taken_at[offset])
      if (!taken_at[offset])
        ignored_steps++;
    for (int offset = low; offset <= 2; offset++)
      if (!taken_at.exists(offset))
        fail($sformatf("no START %0d cycles after the last R transfer", offset));
    $display("%s: START across the last read, %0d to 2 cycles after the R transfer (performed within %0d cycles of cfg_req): %0d not taken (%0d with bit 7 set), %0d taken",
             test, low, perform_bound, ignored_steps, bit_steps, taken_at.num() - ignored_steps);
  endtask

  task automatic run_start_sweep();
    logic [31:0] value;
    open_short(2, 1);
    expect_start_ignored(0, "after power-up");
    start_held(1, 0, 0, 0, "first exchange of the sweep");
    sweep_acknowledgement();
    sweep_read();
    release_holds("end of the sweeps");
    register_read(REG_ERRORS, value);
    if (value[31:7] != 0 || value[6:2] != 0)
      fail($sformatf("ERRORS %h at the end of the sweeps", value));
    exact_replays = 1;
    check_link_counters();
  endtask

  // STATUS FIELDS
  localparam logic [31:0] STATUS_UP = 32'h0000_0003;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0300;
  localparam logic [31:0] STATUS_REACHED = 32'h0000_0C00;
  localparam logic [31:0] STATUS_ARMED = 32'h0000_6000;
  localparam logic [31:0] STATUS_BUSY = 32'h0001_8000;
  localparam logic [31:0] STATUS_EXCHANGE = STATUS_DONE | STATUS_REACHED | STATUS_ARMED | STATUS_BUSY;

  localparam int FAR_RESET_CYCLES = 22;  // far end txd at zero for its minimum core reset and two edges

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status, value, mask));
  endtask

  // EXCHANGES OF FACE LINKS WITH CHOSEN COUNTS
  // Our links of an exchange start at entry our_offset of the memory image, a whole row of link 0's
  // schedule, and the far end's at entry far_offset of its case file.
  task automatic program_face_exchange(input int count0, input int count1, input int our_offset);
    for (int link = 0; link < 2; link++) begin
      logic [39:0] address;
      int count;
      count = link == 0 ? count0 : count1;
      address = u_memory.image_address[link * LINKS_PER_SIDE + our_offset];
      register_write(REG_LINK_BASE + 8'(16 * link), {address[31:6], 6'h0});
      register_write(REG_LINK_BASE + 8'(16 * link + 1), {24'h0, address[39:32]});
      for (int index = 2; index < 5; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
      for (int index = 5; index < 8; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), 32'(count));
      for (int index = 8; index < 11; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), 32'h0);
    end
    register_write(REG_CORNER_COUNT, 32'h0);
    register_write(REG_REPLAY_TIMEOUT, replay_timeout);
  endtask

  function automatic void far_settings(input int link, input int count, input int far_offset, input int our_offset);
    if (link == 0) begin
      u_far0.send_total = count;
      u_far0.receive_total = count;
      u_far0.tx_offset = far_offset;
      u_far0.rx_offset = our_offset;
    end
    else begin
      u_far1.send_total = count;
      u_far1.receive_total = count;
      u_far1.tx_offset = far_offset;
      u_far1.rx_offset = our_offset;
    end
  endfunction

  // The far end's software starts its next exchange, at once on an idle link that is up.
  function automatic void far_plan(input int link, input int count, input int far_offset, input int our_offset);
    far_settings(link, count, far_offset, our_offset);
    if (link == 0)
      u_far0.start_exchange();
    else
      u_far1.start_exchange();
  endfunction

  // After a core reset of ours the far end's software waits for its link to go down, then starts.
  task automatic far_plan_after_down(input int link, input int count, input int far_offset, input int our_offset);
    fork
      begin
        real deadline;
        deadline = $realtime + 5000;
        while ((link == 0 ? u_far0.up : u_far1.up) && $realtime < deadline)
          core_cycles(1);
        if (link == 0 ? u_far0.up : u_far1.up)
          fail($sformatf("far end %0d did not go down after our core reset", link));
        far_plan(link, count, far_offset, our_offset);
      end
    join_none
  endtask

  function automatic int far_taken(input int link);
    return link == 0 ? u_far0.unacked - u_far0.tx_base : u_far1.unacked - u_far1.tx_base;
  endfunction

  function automatic int far_data_flits(input int link);
    return link == 0 ? u_far0.data_flits : u_far1.data_flits;
  endfunction

  function automatic int far_ups(input int link);
    return link == 0 ? u_far0.up_count : u_far1.up_count;
  endfunction

  // Both ends of the chosen links up again after they went down.
  task automatic wait_relinked(input bit links[2], input int ups[2], input string what);
    real deadline;
    logic [31:0] status;
    bit ready;
    deadline = $realtime + 10000;
    ready = 0;
    while (!ready && $realtime < deadline) begin
      core_cycles(20);
      ready = 1;
      for (int link = 0; link < 2; link++)
        if (links[link] && !(far_ups(link) > ups[link] && (link == 0 ? u_far0.up : u_far1.up)))
          ready = 0;
    end
    register_read(REG_STATUS, status);
    while (status[1:0] != 2'b11 && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (!ready || status[1:0] != 2'b11)
      fail($sformatf("%s: links not up again, STATUS %h", what, status));
  endtask

  // Nothing moves over a span: no read, no data flit to a far end, none of a far end's links acknowledged
  // and no staple link.
  task automatic expect_quiet(input int cycles, input string what);
    int reads_before[2];
    int data_before[2];
    int taken_before[2];
    int staple_before;
    reads_before = read_count;
    data_before = '{u_far0.data_flits, u_far1.data_flits};
    taken_before[0] = far_taken(0);
    taken_before[1] = far_taken(1);
    staple_before = u_streams.staple_transfers;
    core_cycles(cycles);
    for (int link = 0; link < 2; link++)
      if (read_count[link] != reads_before[link] || far_data_flits(link) != data_before[link]
          || far_taken(link) != taken_before[link])
        fail($sformatf("%s: over %0d cycles link %0d made %0d reads, sent %0d data flits and acknowledged %0d far end links",
                       what, cycles, link, read_count[link] - reads_before[link], far_data_flits(link) - data_before[link],
                       far_taken(link) - taken_before[link]));
    if (u_streams.staple_transfers != staple_before)
      fail($sformatf("%s: over %0d cycles %0d staple links delivered", what, cycles,
                     u_streams.staple_transfers - staple_before));
  endtask

  task automatic check_face_done(input string what);
    expect_status(STATUS_UP | STATUS_EXCHANGE, STATUS_UP | STATUS_DONE | STATUS_REACHED, what);
  endtask

  // REGISTER WRITES THAT ACT LATER OR ACROSS A RESET
  // The parts after the first begin with a core reset, so that a fault in one leaves the next unharmed.
  task automatic run_register_writes();
    profile = 6;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_streams.load(profile, 0, 0, 0);
    u_far0.start_pending = 0;
    u_far1.start_pending = 0;
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    tx_count_part();
    replay_timeout_part();
    reset_write_part();
    expect_link_down(2'b00, "after our own core resets, which take both links down");
    check_crc_errors = 0;
    check_link_counters();
  endtask

  // The far ends start nothing after it, so both links are idle at both ends.
  task automatic fresh_core(input string what);
    int ups[2];
    bit links[2];
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 1};
    pulse_core_reset(core_reset_length());
    wait_relinked(links, ups, what);
    u_far0.refuse = 0;
    u_far1.refuse = 0;
  endtask

  // An exchange from the first entries, taken to its end: tx_count of our links each way and rx_count of
  // the far ends'. A TX_COUNT written while it runs (during, -1 for none) leaves it as it started.
  task automatic face_exchange_with(input int tx_count, input int rx_count, input int during, input string what);
    int reads_before[2];
    real deadline;
    far_settings(0, rx_count, 0, 0);
    far_settings(1, rx_count, 0, 0);
    u_far0.receive_total = tx_count;
    u_far1.receive_total = tx_count;
    u_far0.pause = 1;
    u_far1.pause = 1;
    u_far0.start_exchange();
    u_far1.start_exchange();
    u_streams.new_exchange(0, 0, rx_count, rx_count, 0);
    reads_before = read_count;
    start_exchange();
    u_far0.pause = 0;
    u_far1.pause = 0;
    if (during >= 0) begin
      deadline = $realtime + 2000;
      while (read_count[1] - reads_before[1] < 10 && $realtime < deadline)
        core_cycles(1);
      write_tx_count(during);
      if (read_count[0] - reads_before[0] >= tx_count || read_count[1] - reads_before[1] >= tx_count)
        fail($sformatf("%s: TX_COUNT %0d written only after all %0d reads", what, during, tx_count));
    end
    wait_complete(6000);
    core_cycles(100);
    for (int link = 0; link < 2; link++) begin
      if (read_count[link] - reads_before[link] != tx_count)
        fail($sformatf("%s: link %0d made %0d reads, expected TX_COUNT %0d", what, link,
                       read_count[link] - reads_before[link], tx_count));
      for (int index = 0; index < read_count[link] - reads_before[link] && index < tx_count; index++)
        if (read_addresses[link][reads_before[link] + index] != u_memory.image_address[link * LINKS_PER_SIDE + index])
          fail($sformatf("%s: link %0d read %0d at %h, expected %h", what, link, index,
                         read_addresses[link][reads_before[link] + index],
                         u_memory.image_address[link * LINKS_PER_SIDE + index]));
    end
    check_face_done(what);
    $display("%s: %s done at %0t, %0d and %0d reads", test, what, $realtime, read_count[0] - reads_before[0],
             read_count[1] - reads_before[1]);
  endtask

  task automatic write_tx_count(input int count);
    for (int link = 0; link < 2; link++)
      register_write(REG_LINK_BASE + 8'(16 * link + 5), 32'(count));
  endtask

  // TX_COUNT is taken at START. A value written after an exchange, lower or higher, reads nothing until
  // the next START, and one written during an exchange leaves that exchange as it started.
  task automatic tx_count_part();
    int errors_before;
    errors_before = total_errors();
    program_face_exchange(20, 20, 0);
    wait_up(10000);
    face_exchange_with(20, 20, -1, "exchange of 20 links");

    write_tx_count(10);
    expect_quiet(3000, "TX_COUNT lowered to 10 after an exchange, without START");
    expect_status(STATUS_DONE | STATUS_BUSY, STATUS_DONE, "TX_COUNT lowered to 10 after an exchange");
    if (total_errors() != errors_before) begin
      $display("%s: TX_COUNT part: FAIL, reads without START after TX_COUNT was lowered", test);
      fresh_core("core reset after the TX_COUNT part");
      return;
    end
    face_exchange_with(10, 20, -1, "exchange with TX_COUNT 10 taken at START");

    write_tx_count(25);
    expect_quiet(1500, "TX_COUNT raised to 25 after an exchange, without START");
    expect_status(STATUS_DONE | STATUS_BUSY, STATUS_DONE, "TX_COUNT raised to 25 after an exchange");
    face_exchange_with(25, 20, -1, "exchange with TX_COUNT 25 taken at START");
    write_tx_count(200);
    face_exchange_with(200, 20, 30, "exchange with TX_COUNT 200, 30 written during it");
    face_exchange_with(30, 20, -1, "exchange with TX_COUNT 30 taken at START");
    $display("%s: TX_COUNT part: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL", $realtime);
  endtask

  // A REPLAY_TIMEOUT written below the running count starts a replay at the next link boundary, and
  // the timer restarts at that request. Both far ends refuse every link, so unacked stands still.
  task automatic replay_timeout_part();
    int errors_before;
    int arrivals;
    int lowered;
    real request;
    real acknowledge;
    real replay_at[2];
    real next_at[2];
    logic [31:0] replays;
    fresh_core("core reset before the REPLAY_TIMEOUT part");
    errors_before = total_errors();
    lowered = 400;
    replay_timeout = 60000;
    program_face_exchange(100, 100, 0);
    far_settings(0, 0, 0, 0);
    far_settings(1, 0, 0, 0);
    u_far0.receive_total = 100;
    u_far1.receive_total = 100;
    u_far0.refuse = 1;
    u_far1.refuse = 1;
    u_far0.start_exchange();
    u_far1.start_exchange();
    u_streams.new_exchange(0, 0, 0, 0, 0);
    u_far0.expected_a_time.delete();
    u_far1.expected_a_time.delete();
    start_exchange();
    core_cycles(1500);
    arrivals = u_far0.expected_a_time.size() + u_far1.expected_a_time.size();
    if (arrivals != 2)
      fail($sformatf("data A of the refused link arrived %0d times before REPLAY_TIMEOUT was lowered, expected once on each link",
                     arrivals));

    register_write(REG_REPLAY_TIMEOUT, 32'(lowered));
    request = request_time;
    acknowledge = acknowledge_time;
    core_cycles(100);
    for (int link = 0; link < 2; link++) begin
      register_read(REG_LINK_BASE + 8'(16 * link) + REG_REPLAYS, replays);
      if (replays != 1)
        fail($sformatf("link %0d REPLAYS %0d just after REPLAY_TIMEOUT was lowered, expected 1", link, replays));
    end
    core_cycles(lowered + 100);
    for (int link = 0; link < 2; link++) begin
      int count;
      count = link == 0 ? u_far0.expected_a_time.size() : u_far1.expected_a_time.size();
      replay_at[link] = 0;
      next_at[link] = 0;
      if (count >= 2)
        replay_at[link] = link == 0 ? u_far0.expected_a_time[1] : u_far1.expected_a_time[1];
      if (count >= 3)
        next_at[link] = link == 0 ? u_far0.expected_a_time[2] : u_far1.expected_a_time[2];
      if (replay_at[link] == 0 || replay_at[link] > acknowledge + 40.0 * core_period || replay_at[link] < request)
        fail($sformatf("link %0d: no replay at the far end from the request of REPLAY_TIMEOUT %0d, below the running count of about 1500, to 40 cycles after its cfg_ack (%0d arrivals of the refused link)",
                       link, lowered, count));
      else if (next_at[link] == 0 || next_at[link] - replay_at[link] < (lowered - 10) * core_period
               || next_at[link] - replay_at[link] > (lowered + 14) * core_period)
        fail($sformatf("link %0d: replay %0.0f cycles after the first, expected REPLAY_TIMEOUT %0d from its request",
                       link, (next_at[link] - replay_at[link]) / core_period, lowered));
      else
        $display("%s: link %0d replayed %0.0f cycles after the write of REPLAY_TIMEOUT %0d was requested (%0.0f after its cfg_ack), and again %0.0f cycles later",
                 test, link, (replay_at[link] - request) / core_period, lowered, (replay_at[link] - acknowledge) / core_period,
                 (next_at[link] - replay_at[link]) / core_period);
    end
    replay_timeout = 400;
    $display("%s: REPLAY_TIMEOUT part: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL", $realtime);
  endtask

  // A write of CORNER_COUNT with a core reset of the minimum length falling anywhere from a few cycles
  // before the request to 35 cycles after it. When the master takes cfg_ack after the core has left
  // reset, the write holds. When it takes it earlier, the reset has cleared the register.
  real core_out_of_reset_time;

  always @(negedge u_port_check.core_in_reset)
    core_out_of_reset_time = $realtime;

  task automatic reset_write_part();
    int errors_before;
    int after_count;
    int lost;
    int before_count;
    logic [31:0] result;
    logic [31:0] value;
    bit done;
    errors_before = total_errors();
    after_count = 0;
    lost = 0;
    before_count = 0;
    $display("%s: CORNER_COUNT write across a core reset of %0.3f ns", test, core_reset_length());
    for (int offset = -5; offset <= 35; offset++) begin
      real origin;
      real request;
      real reset_fall;
      real taken;
      bit after;
      repeat (3) @(posedge cfg_clk);
      origin = $realtime;
      request = origin + 1.5 * cfg_period;
      reset_fall = 0;
      fork
        begin
          @(posedge cfg_clk);
          u_cfg.access(1, REG_CORNER_COUNT, 32'hD86, result, done);
        end
        begin
          #(request + offset * core_period - $realtime);
          @(posedge core_clk);
          reset_fall = $realtime + 0.25 * core_period;
          pulse_core_reset(core_reset_length());
        end
      join
      taken = u_cfg.taken_time;
      core_cycles(5);
      register_read(REG_CORNER_COUNT, value);
      after = taken > core_out_of_reset_time;
      $display("%s: reset %0.1f cycles from the request, cfg_ack taken %0.1f cycles from the core leaving reset, CORNER_COUNT %h",
               test, (reset_fall - request) / core_period, (taken - core_out_of_reset_time) / core_period, value);
      if (!done)
        fail($sformatf("write of CORNER_COUNT with a core reset %0d cycles after the request did not complete", offset));
      else if (after) begin
        after_count++;
        if (value != 32'hD86) begin
          lost++;
          fail($sformatf("CORNER_COUNT %h after a core reset %0.1f cycles from the request, whose cfg_ack was taken %0.1f cycles after the core left reset",
                         value, (reset_fall - request) / core_period, (taken - core_out_of_reset_time) / core_period));
        end
      end
      else begin
        before_count++;
        if (value != 32'h0)
          fail($sformatf("CORNER_COUNT %h after a core reset %0.1f cycles from the request, whose cfg_ack was taken before the core left reset",
                         value, (reset_fall - request) / core_period));
      end
    end
    $display("%s: CORNER_COUNT part: %s, core reset %0.3f ns, %0d writes acknowledged after the core left reset (%0d lost), %0d before",
             test, total_errors() == errors_before ? "pass" : "FAIL", core_reset_length(), after_count, lost, before_count);
  endtask

  // EXCHANGES ENDED BY A CORE RESET AT EITHER END
  // Each exchange carries face links from its own entries of the case files, so a link of an ended
  // exchange cannot pass for one of the next.
  task automatic run_exchange_restart();
    int errors_before;
    int ups[2];
    bit links[2];
    int reads_before[2];
    int data_before;
    int acknowledged;
    int sent_before;
    real deadline;
    profile = 6;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_streams.load(profile, 0, 0, 0);
    far_settings(0, 30, 0, 0);
    far_settings(1, 30, 0, 0);
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    program_face_exchange(30, 30, 0);
    u_streams.new_exchange(0, 0, 30, 30, 0);
    start_exchange();
    wait_complete(6000);
    check_face_done("first exchange");

    // FAR END RESET BETWEEN EXCHANGES
    // Far end 0 alone resets and starts its next exchange. We have not started ours, so we send
    // nothing and refuse its links, and after our START we deliver each of them once.
    errors_before = total_errors();
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 0};
    data_before = u_far0.data_flits;
    reads_before = read_count;
    u_far0.far_reset(FAR_RESET_CYCLES);
    far_plan(0, 30, 30, 24);
    wait_relinked(links, ups, "link 0 after its far end's reset between exchanges");
    expect_link_down(2'b01, "far end 0 reset between exchanges");
    register_write(REG_ERRORS, 32'h0);
    register_write(REG_ERRORS, 32'h1 << (LINK_DOWN + 1));
    expect_link_down(2'b01, "far end 0 reset between exchanges, after writes of 0 and of 1 to link 1's bit");
    expect_quiet(2500, "link 0 after its far end's reset between exchanges, before our START");
    if (u_far0.data_flits != data_before || read_count[0] != reads_before[0])
      fail($sformatf("link 0 sent %0d data flits and made %0d reads after its far end's reset between exchanges",
                     u_far0.data_flits - data_before, read_count[0] - reads_before[0]));
    expect_status(STATUS_UP | STATUS_EXCHANGE, STATUS_UP | STATUS_DONE | STATUS_REACHED,
                  "far end 0 reset between exchanges: both sides of both links keep done");
    far_plan(1, 30, 30, 24);
    program_face_exchange(30, 30, 24);
    u_streams.new_exchange(30, 30, 30, 30, 0);
    start_exchange();
    wait_complete(6000);
    check_face_done("exchange after far end 0's reset");
    expect_link_down(2'b01, "exchange after far end 0's reset");
    $display("%s: far end reset between exchanges: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);

    // OUR CORE RESET BETWEEN EXCHANGES
    errors_before = total_errors();
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 1};
    pulse_core_reset(core_reset_length());
    far_plan_after_down(0, 30, 60, 0);
    far_plan_after_down(1, 30, 60, 0);
    wait_relinked(links, ups, "links after our core reset between exchanges");
    expect_link_down(2'b00, "our core reset between exchanges, after link 0's bit was set");
    expect_status(STATUS_EXCHANGE, 32'h0, "our core reset between exchanges: no exchange since");
    expect_quiet(1500, "after our core reset between exchanges, before our START");
    program_face_exchange(30, 30, 0);
    u_streams.new_exchange(60, 60, 30, 30, 0);
    start_exchange();
    wait_complete(6000);
    check_face_done("exchange after our core reset");
    $display("%s: our core reset between exchanges: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);

    // OUR CORE RESET WITHIN AN EXCHANGE
    errors_before = total_errors();
    far_plan(0, 30, 90, 48);
    far_plan(1, 30, 90, 48);
    program_face_exchange(30, 30, 48);
    u_streams.new_exchange(90, 90, 30, 30, 0);
    start_exchange();
    deadline = $realtime + 5000;
    while (!(u_far0.stored_count >= 10 && u_streams.staple_next[0] >= 10) && $realtime < deadline)
      core_cycles(1);
    $display("%s: our core reset with %0d and %0d links stored by the far ends, %0d and %0d delivered", test,
             u_far0.stored_count, u_far1.stored_count, u_streams.staple_next[0], u_streams.staple_next[1]);
    ups = '{u_far0.up_count, u_far1.up_count};
    pulse_core_reset(core_reset_length());
    far_plan_after_down(0, 30, 0, 0);
    far_plan_after_down(1, 30, 0, 0);
    wait_relinked(links, ups, "links after our core reset within an exchange");
    expect_link_down(2'b00, "our core reset within an exchange");
    expect_status(STATUS_EXCHANGE, 32'h0, "our core reset within an exchange: no exchange since");
    expect_quiet(1500, "after our core reset within an exchange, before our START");
    program_face_exchange(30, 30, 0);
    u_streams.new_exchange(0, 0, 30, 30, 0);
    start_exchange();
    wait_complete(6000);
    check_face_done("exchange after our core reset within one");
    $display("%s: our core reset within an exchange: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);

    // FAR END RESET WITHIN AN EXCHANGE
    // Link 1's exchange ends at both ends. Link 0's goes on to its end, and our next START waits for it.
    errors_before = total_errors();
    far_plan(0, 30, 30, 24);
    far_plan(1, 30, 30, 24);
    program_face_exchange(30, 30, 24);
    u_streams.new_exchange(30, 30, 30, 30, 0);
    start_exchange();
    deadline = $realtime + 5000;
    while (!(u_far1.stored_count >= 10 && u_streams.staple_next[1] >= 10) && $realtime < deadline)
      core_cycles(1);
    acknowledged = far_taken(1);
    sent_before = u_far1.sent - u_far1.tx_base;
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{0, 1};
    $display("%s: far end 1 resets with %0d of its links acknowledged and %0d sent, %0d of ours stored", test,
             acknowledged, sent_before, u_far1.stored_count);
    u_far1.far_reset(FAR_RESET_CYCLES);
    far_plan(1, 30, 0, 0);
    wait_relinked(links, ups, "link 1 after its far end's reset within an exchange");
    expect_link_down(2'b10, "far end 1 reset within an exchange");
    data_before = u_far1.data_flits;
    reads_before = read_count;
    deadline = $realtime + 5000;
    while (!(u_far0.stored_count == 30 && far_taken(0) == 30 && u_streams.staple_next[0] == 30) && $realtime < deadline)
      core_cycles(10);
    core_cycles(1000);
    if (u_far1.data_flits != data_before || read_count[1] != reads_before[1] || far_taken(1) != 0)
      fail($sformatf("link 1 after its far end's reset within an exchange: %0d data flits sent, %0d reads, %0d far end links acknowledged before our START",
                     u_far1.data_flits - data_before, read_count[1] - reads_before[1], far_taken(1)));
    expect_status(STATUS_UP | STATUS_EXCHANGE, 32'h0000_0503,
                 "far end 1 reset within an exchange: link 0 done, link 1 neither done nor busy, receivers disarmed");
    wait_staple_quiet(200);
    $display("%s: link 1 delivered %0d links of the ended exchange, %0d acknowledged and %0d sent by its far end", test,
             u_streams.staple_next[1], acknowledged, sent_before);
    if (u_streams.staple_next[1] < acknowledged || u_streams.staple_next[1] > sent_before)
      fail($sformatf("link 1 delivered %0d links of the ended exchange, outside %0d to %0d", u_streams.staple_next[1],
                     acknowledged, sent_before));
    far_plan(0, 30, 0, 0);
    program_face_exchange(30, 30, 0);
    u_streams.new_exchange(0, 0, 30, 30, 0);
    clear_link_down(2'b10, "before the START that follows far end 1's reset");
    start_exchange();
    wait_complete(6000);
    check_face_done("exchange after far end 1's reset within one");
    expect_link_down(2'b00, "exchange after far end 1's reset within one");
    $display("%s: far end reset within an exchange: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);

    start_ahead_of_init();
    start_while_down();

    $display("%s: far ends saw %0d and %0d copies of accepted links, %0d and %0d NAKs", test, u_far0.duplicates,
             u_far1.duplicates, u_far0.nak_flits, u_far1.nak_flits);
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // Reads of one link since a START: count links from its first entry at our_offset, in order.
  task automatic check_exchange_reads(input int link, input int reads_before[2], input int count, input int our_offset,
                                      input string what);
    if (read_count[link] - reads_before[link] != count)
      fail($sformatf("%s: link %0d made %0d reads, expected %0d", what, link, read_count[link] - reads_before[link],
                     count));
    for (int index = 0; index < read_count[link] - reads_before[link] && index < count; index++)
      if (read_addresses[link][reads_before[link] + index]
          != u_memory.image_address[link * LINKS_PER_SIDE + our_offset + index])
        fail($sformatf("%s: link %0d read %0d at %h, expected %h", what, link, index,
                       read_addresses[link][reads_before[link] + index],
                       u_memory.image_address[link * LINKS_PER_SIDE + our_offset + index]));
  endtask

  // START AHEAD OF THE FAR END'S INIT
  // Far end 1 resets in mid-frame, at a word that puts its new flit slots out of step with ours whether a
  // lane drops its new skip word or not. No flit of the restarted far end passes, so its INIT reaches us
  // only once our lanes have locked on its new frames, more than a frame later. Our START is performed
  // a few dozen cycles after the reset and is taken on both links. The INIT then ends link 1's exchange.
  // Its 200 links cannot all be read before that, because far end 1 acknowledges none and reads stop
  // RESERVE_LIMIT links ahead of unacked.
  task automatic start_ahead_of_init();
    int errors_before;
    int ups[2];
    bit links[2];
    int reads_before[2];
    int reads_ended;
    int data_before;
    int reset_word;
    real deadline;
    real reset_time;
    real start_time;
    logic [31:0] status;
    logic [31:0] value;
    errors_before = total_errors();
    far_plan(0, 30, 120, 72);
    far_settings(1, 200, 150, 72);
    program_face_exchange(30, 200, 72);
    u_streams.new_exchange(120, 150, 30, 0, 0);
    clear_link_down(2'b11, "before the START ahead of far end 1's INIT");

    @(negedge lane_clk[2]);
    while (!(u_far1.frame_position >= 300 && u_far1.frame_position < 700 && u_far1.frame_position % 4 == 0))
      @(negedge lane_clk[2]);
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{0, 1};
    reads_before = read_count;
    reset_word = u_far1.frame_position;
    reset_time = $realtime;
    u_far1.far_reset(FAR_RESET_CYCLES);
    far_plan(1, 200, 150, 72);
    start_exchange();
    start_time = acknowledge_time;
    register_read(REG_ERRORS, value);
    register_read(REG_STATUS, status);
    $display("%s: far end 1 reset at frame word %0d, START acknowledged %0.0f cycles later, STATUS %h read by %0.0f cycles",
             test, reset_word, (start_time - reset_time) / core_period, status, ($realtime - reset_time) / core_period);
    if (!status[1])
      fail($sformatf("STATUS %h: link 1 went down within %0.0f cycles of its far end's reset, so the START did not come ahead of the INIT",
                     status, ($realtime - reset_time) / core_period));
    else begin
      if (status[14:13] != 2'b11 || value[START_IGNORED])
        fail($sformatf("STATUS %h, ERRORS %h: the START ahead of far end 1's INIT was not taken on both links", status,
                       value));
      if (value[LINK_DOWN +: 2] != 2'b00)
        fail($sformatf("ERRORS %h: LINK_DOWN set while link 1 was still up", value));
    end

    // Far end 1's INIT takes link 1 down and ends its exchange.
    deadline = $realtime + 6000;
    while (status[1] && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (status[1]) begin
      fail("link 1 did not go down after its far end's reset");
      return;
    end
    $display("%s: link 1 seen down %0.0f cycles after its far end's reset, %0d links read", test,
             ($realtime - reset_time) / core_period, read_count[1] - reads_before[1]);
    register_read(REG_STATUS, status);
    reads_ended = read_count[1] - reads_before[1];
    if (status[14] || status[9])
      fail($sformatf("STATUS %h: link 1 down after far end 1's INIT, but its receiver armed or its transmit side done",
                     status));
    if (reads_ended >= 200)
      fail("link 1 read all of its 200 links before far end 1's INIT, so the end of its reads was not reached");
    expect_link_down(2'b10, "link 1 down after the START ahead of far end 1's INIT");

    // Link 0's exchange goes on to its end. Link 1 reads and sends nothing more of its own.
    wait_relinked(links, ups, "link 1 after its far end's reset");
    data_before = u_far1.data_flits;
    deadline = $realtime + 5000;
    while (!(u_far0.stored_count == 30 && far_taken(0) == 30 && u_streams.staple_next[0] == 30) && $realtime < deadline)
      core_cycles(10);
    core_cycles(1000);
    wait_status(2'b00, "links after far end 1's INIT ended link 1's exchange", status);
    expect_status(STATUS_UP | STATUS_EXCHANGE, 32'h0000_0503,
                  "START ahead of far end 1's INIT: link 0 done, link 1 neither done nor busy, receivers disarmed");
    if (u_far1.data_flits != data_before || far_taken(1) != 0)
      fail($sformatf("link 1 sent %0d data flits and acknowledged %0d far end links after its exchange ended",
                     u_far1.data_flits - data_before, far_taken(1)));
    check_exchange_reads(1, reads_before, reads_ended, 72, "exchange ended by far end 1's INIT");
    if (reads_ended > RESERVE_LIMIT)
      fail($sformatf("link 1 read %0d links with none acknowledged, more than %0d", reads_ended, RESERVE_LIMIT));
    wait_staple_quiet(200);
    expect_link_down(2'b10, "exchange ended by far end 1's INIT, link 0's side finished");

    // The ended exchange runs again in full on both links. Far end 1 started its own when its link came
    // up, and its links, refused until now, are taken from this START on.
    clear_link_down(2'b10, "before the START that runs the ended exchange again");
    far_plan(0, 30, 120, 72);
    u_streams.new_exchange(120, 150, 30, 200, 0);
    reads_before = read_count;
    start_exchange();
    wait_complete(8000);
    check_face_done("exchange run again after far end 1's INIT ended it");
    check_exchange_reads(0, reads_before, 30, 72, "exchange run again after far end 1's INIT ended it");
    check_exchange_reads(1, reads_before, 200, 72, "exchange run again after far end 1's INIT ended it");
    expect_link_down(2'b00, "exchange run again after far end 1's INIT ended it");
    $display("%s: START ahead of the far end's INIT: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);
  endtask

  // START WHILE A LINK IS DOWN
  // Far end 0 resets and keeps its receiver unlocked, as while its lanes search, so it sends INIT until it
  // hears us and link 0 stays down at our end. Our START meets link 0 down and link 1 up and idle. It is
  // kept for link 0, whose exchange runs in full once far end 0 hears us and the link is up.
  task automatic start_while_down();
    int errors_before;
    int ups[2];
    bit links[2];
    int reads_before[2];
    real deadline;
    real reset_time;
    logic [31:0] status;
    logic [31:0] value;
    errors_before = total_errors();
    program_face_exchange(30, 30, 0);
    far_plan(1, 30, 0, 0);
    u_streams.new_exchange(60, 0, 30, 30, 0);
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 0};
    reset_time = $realtime;
    u_far0.far_reset(FAR_RESET_CYCLES);
    u_far0.hold_unlocked = 1;
    far_plan(0, 30, 60, 0);
    deadline = $realtime + 6000;
    register_read(REG_STATUS, status);
    while (status[0] && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (status[0]) begin
      fail("link 0 did not go down after its far end's reset");
      u_far0.hold_unlocked = 0;
      return;
    end
    $display("%s: link 0 seen down %0.0f cycles after its far end's reset", test, ($realtime - reset_time) / core_period);

    reads_before = read_count;
    start_exchange();
    register_read(REG_ERRORS, value);
    register_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS %h: link 0 up again while its far end held its receiver unlocked, so the START did not meet it down",
                     status));
    if (value[START_IGNORED])
      fail($sformatf("ERRORS %h: the START while link 0 was down was ignored", value));
    if (value[LINK_DOWN +: 2] != 2'b01)
      fail($sformatf("ERRORS %h: LINK_DOWN bits 9:8 should be 01 with link 0 down after its far end's reset", value));
    core_cycles(1000);
    expect_status(STATUS_UP, 32'h0000_0002, "link 0 held down by its far end");

    u_far0.hold_unlocked = 0;
    wait_relinked(links, ups, "link 0 once its far end hears us");
    wait_complete(6000);
    check_face_done("exchange of the START kept while link 0 was down");
    check_exchange_reads(0, reads_before, 30, 0, "exchange of the START kept while link 0 was down");
    check_exchange_reads(1, reads_before, 30, 0, "exchange of the START kept while link 0 was down");
    expect_link_down(2'b01, "exchange of the START kept while link 0 was down");
    clear_link_down(2'b01, "after the exchange of the START kept while link 0 was down");
    $display("%s: START while a link is down: %s at %0t", test, total_errors() == errors_before ? "pass" : "FAIL",
             $realtime);
  endtask

  // FAR END RESET WITH EDGE LINKS STILL TO COME
  // Far end 0 resets while it sends face links, so none of link 0's edge links come. Link 0's receiver
  // fills its edge positions with empty entries, the release sends an empty link for each and goes on to
  // far end 1's edge links, and far end 1 finishes. The far ends send their next exchange from entries 300
  // on, so a link of the ended exchange cannot pass for one of the next.
  localparam int CORNER_RUN_LINKS = 300;    // TX_COUNT and RX_COUNT of both links
  localparam int CORNER_RUN_FACES = 200;    // RX_FACE_COUNT of both links
  localparam int CORNER_RUN_OFFSET = 300;   // far end entry of the next exchange's first link
  localparam int CORNER_RUN_EMPTY = 900;    // link 0 entries that stand for the release positions never brought
  localparam logic [191:0] EMPTY_LINK = {12{16'h8000}};

  // Link 0 goes down once our lanes have lost lock (1,050 cycles and the line delay) and locked on far end
  // 0's new frames (4 frames, 4,100), its fill takes 4 cycles a position (1,200), and far end 1 then
  // replays within its timeout (400) and sends at most its 300 links at 8.01 cycles (2,403) with a round
  // trip of 100, so far end 1 finishes within 9,300 cycles of far end 0's reset.
  localparam int CORNER_RUN_BOUND = 9300;

  bit stale_watch = 0;

  // Links of the ended exchange, which stand at entries 0 to 299 of each far end, and empty links.
  always @(posedge core_clk)
    if (stale_watch) begin
      if (staple_valid && staple_ready)
        for (int entry = 0; entry < CORNER_RUN_FACES; entry++)
          if (staple_data === u_streams.staple_expect[int'(staple_link) * LINKS_PER_SIDE + entry])
            fail($sformatf("staple link %0d carries face link %0d of the ended exchange", staple_link, entry));
      if (corner_valid && corner_ready)
        for (int link = 0; link < 2; link++)
          for (int entry = CORNER_RUN_FACES; entry < CORNER_RUN_LINKS; entry++)
            if (corner_data === u_streams.rx_links[link * LINKS_PER_SIDE + entry])
              fail($sformatf("corner stream carries link %0d position %0d of the ended exchange", link, entry));
      if (corner_valid && corner_ready && corner_data === EMPTY_LINK)
        fail("corner stream carries an empty link in an exchange that every link brought in full");
    end

  // Link 0's edge links take release positions 0 to 99 and link 1's 100 to 199.
  task automatic program_corner_schedule();
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < 5; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
      register_write(REG_LINK_BASE + 8'(16 * link + 5), 32'(CORNER_RUN_LINKS));
      register_write(REG_LINK_BASE + 8'(16 * link + 6), 32'(CORNER_RUN_LINKS));
      register_write(REG_LINK_BASE + 8'(16 * link + 7), 32'(CORNER_RUN_FACES));
      register_write(REG_LINK_BASE + 8'(16 * link + 8), 32'(link * (CORNER_RUN_LINKS - CORNER_RUN_FACES)));
      register_write(REG_LINK_BASE + 8'(16 * link + 9), 32'h0);
      register_write(REG_LINK_BASE + 8'(16 * link + 10), 32'h0);
    end
    register_write(REG_CORNER_COUNT, 32'(2 * (CORNER_RUN_LINKS - CORNER_RUN_FACES)));
    register_write(REG_REPLAY_TIMEOUT, replay_timeout);
    register_expect(REG_LINK_BASE + 8'h18, 32'(CORNER_RUN_LINKS - CORNER_RUN_FACES), "link 1 CORNER_BASE");
    register_expect(REG_CORNER_COUNT, 32'(2 * (CORNER_RUN_LINKS - CORNER_RUN_FACES)), "CORNER_COUNT");
  endtask

  // In the ended exchange a release position that link 0 never brought leaves as a link of twelve reals
  // 0x8000, which the expected stream takes from entries of link 0 that no exchange of this run uses.
  function automatic void corner_order_expected(input bit ended);
    int edges;
    edges = CORNER_RUN_LINKS - CORNER_RUN_FACES;
    for (int release_position = 0; release_position < 2 * edges; release_position++)
      if (ended && release_position < edges) begin
        u_streams.rx_links[CORNER_RUN_EMPTY + release_position] = EMPTY_LINK;
        u_streams.corner_source[release_position] = 16'(CORNER_RUN_EMPTY + release_position);
      end
      else if (release_position < edges)
        u_streams.corner_source[release_position] = 16'(CORNER_RUN_FACES + release_position);
      else
        u_streams.corner_source[release_position] = 16'h1000 | 16'(CORNER_RUN_FACES + release_position - edges);
  endfunction

  task automatic run_far_reset_corner();
    int reset_after;
    int acknowledged;
    int sent_before;
    int taken_before;
    int ups[2];
    bit links[2];
    int reads_before[2];
    int staple_before;
    int corner_before;
    real reset_time;
    real finish_time;
    real release_early;
    real release_late;
    real previous_start;
    real started;
    real deadline;
    bit ended_ok;
    logic [31:0] status;
    logic [31:0] value;
    profile = 6;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    reset_after = 40 + random_below(111);
    u_streams.load(profile, 0, 0, 0);
    corner_order_expected(1);
    u_streams.new_exchange(0, 0, CORNER_RUN_FACES, CORNER_RUN_FACES, 2 * (CORNER_RUN_LINKS - CORNER_RUN_FACES));
    far_settings(0, CORNER_RUN_LINKS, 0, 0);
    far_settings(1, CORNER_RUN_LINKS, 0, 0);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    program_corner_schedule();
    start_exchange();
    u_far0.pause = 0;
    u_far1.pause = 0;

    // FAR END 0 RESET AMONG ITS FACE LINKS
    deadline = $realtime + 15000;
    while (u_far0.sent - u_far0.tx_base < reset_after && $realtime < deadline)
      core_cycles(1);
    if (u_far0.sent - u_far0.tx_base < reset_after) begin
      fail($sformatf("far end 0 sent %0d links, not the %0d chosen for its reset", u_far0.sent - u_far0.tx_base,
                     reset_after));
      return;
    end
    acknowledged = far_taken(0);
    sent_before = u_far0.sent - u_far0.tx_base;
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 0};
    $display("%s: far end 0 resets after sending %0d links (%0d chosen), %0d acknowledged; far end 1 has %0d acknowledged",
             test, sent_before, reset_after, acknowledged, far_taken(1));
    u_far0.far_reset(FAR_RESET_CYCLES);
    far_settings(0, CORNER_RUN_LINKS, CORNER_RUN_OFFSET, 0);
    u_far0.start_exchange();
    reset_time = $realtime;

    // ENDED EXCHANGE RUNS OUT
    // STATUS is read back to back, and bit 12 is placed after the start of the read before the one that
    // saw it.
    finish_time = 0;
    release_early = 0;
    release_late = 0;
    status = 32'h0;
    previous_start = $realtime;
    deadline = reset_time + CORNER_RUN_BOUND * core_period;
    while (!(finish_time != 0 && status[12] && status[9] && status[11]) && $realtime < deadline) begin
      started = $realtime;
      register_read(REG_STATUS, status);
      if (finish_time == 0 && far_taken(1) == CORNER_RUN_LINKS && u_far1.stored_count == CORNER_RUN_LINKS)
        finish_time = u_far1.ack_time[CORNER_RUN_LINKS - 1] > u_far1.store_time[CORNER_RUN_LINKS - 1]
                      ? u_far1.ack_time[CORNER_RUN_LINKS - 1] : u_far1.store_time[CORNER_RUN_LINKS - 1];
      if (status[12] && release_late == 0) begin
        release_early = previous_start;
        release_late = $realtime;
      end
      previous_start = started;
    end
    ended_ok = 1;
    if (finish_time == 0) begin
      fail($sformatf("far end 1 has not finished %0.0f cycles after far end 0's reset (bound %0d): %0d of its %0d links acknowledged, %0d of ours stored, %0d replays, corner release at %0d, STATUS %h",
                     ($realtime - reset_time) / core_period, CORNER_RUN_BOUND, far_taken(1), CORNER_RUN_LINKS,
                     u_far1.stored_count, u_far1.replays, u_streams.corner_next, status));
      ended_ok = 0;
    end
    else
      $display("FIGURE far_reset_corner_finish %0.0f", (finish_time - reset_time) / core_period);
    if (!status[12]) begin
      fail($sformatf("STATUS %h: bit 12 not set %0.0f cycles after far end 0's reset, the corner release has not reached CORNER_COUNT",
                     status, ($realtime - reset_time) / core_period));
      ended_ok = 0;
    end
    else
      $display("FIGURE far_reset_corner_release %0.0f (bit 12 set between %0.0f and %0.0f cycles after far end 0's reset)",
               (release_late - reset_time) / core_period, (release_early - reset_time) / core_period,
               (release_late - reset_time) / core_period);
    if (!status[9] || !status[11]) begin
      fail($sformatf("STATUS %h: link 1 done flags (bits 9 and 11) not both set after far end 1's exchange", status));
      ended_ok = 0;
    end
    if (!ended_ok)
      return;

    // Far end 1's software starts its run of the ended exchange once its own is done.
    far_plan(1, CORNER_RUN_LINKS, CORNER_RUN_OFFSET, 0);

    // ENDED EXCHANGE'S STREAMS
    wait_relinked(links, ups, "link 0 after far end 0's reset");
    expect_link_down(2'b01, "far end 0 reset among its face links");
    wait_status(2'b00, "links after far end 0's reset", status);
    expect_status(STATUS_UP | STATUS_EXCHANGE | 32'h1000, 32'h0000_1A03,
                  "ended exchange: link 1 done on both sides, corners released, link 0 neither done nor armed");
    wait_staple_quiet(200);
    $display("%s: ended exchange delivered %0d face links of link 0 (%0d acknowledged, %0d sent by far end 0), %0d of link 1 and %0d corner links",
             test, u_streams.staple_next[0], acknowledged, sent_before, u_streams.staple_next[1], u_streams.corner_next);
    if (u_streams.staple_next[0] < acknowledged || u_streams.staple_next[0] > sent_before)
      fail($sformatf("link 0 delivered %0d face links of the ended exchange, outside %0d to %0d",
                     u_streams.staple_next[0], acknowledged, sent_before));
    if (u_streams.staple_next[1] != CORNER_RUN_FACES)
      fail($sformatf("link 1 delivered %0d face links of the ended exchange, expected %0d", u_streams.staple_next[1],
                     CORNER_RUN_FACES));
    if (u_streams.corner_next != 2 * (CORNER_RUN_LINKS - CORNER_RUN_FACES))
      fail($sformatf("corner stream of the ended exchange carried %0d links, expected %0d empty ones and link 1's %0d edge links",
                     u_streams.corner_next, CORNER_RUN_LINKS - CORNER_RUN_FACES, CORNER_RUN_LINKS - CORNER_RUN_FACES));

    // ENDED EXCHANGE RUN AGAIN
    corner_order_expected(0);
    u_streams.new_exchange(CORNER_RUN_OFFSET, CORNER_RUN_OFFSET, CORNER_RUN_FACES, CORNER_RUN_FACES,
                           2 * (CORNER_RUN_LINKS - CORNER_RUN_FACES));
    clear_link_down(2'b01, "before the START that runs the ended exchange again");
    reads_before = read_count;
    stale_watch = 1;
    start_exchange();
    expect_start_ignored(0, "START that runs the ended exchange again");
    wait_complete(10000);
    check_status_done();
    check_exchange_reads(0, reads_before, CORNER_RUN_LINKS, 0, "exchange run again after far end 0's reset");
    check_exchange_reads(1, reads_before, CORNER_RUN_LINKS, 0, "exchange run again after far end 0's reset");
    expect_link_down(2'b00, "exchange run again after far end 0's reset");
    staple_before = u_streams.staple_transfers;
    corner_before = u_streams.corner_transfers;
    core_cycles(1500);
    if (u_streams.staple_transfers != staple_before || u_streams.corner_transfers != corner_before)
      fail($sformatf("%0d staple and %0d corner links after the end of the exchange run again",
                     u_streams.staple_transfers - staple_before, u_streams.corner_transfers - corner_before));
    stale_watch = 0;
    $display("%s: exchange run again delivered %0d and %0d face links and %0d corner links; far ends saw %0d and %0d copies of accepted links",
             test, u_streams.staple_next[0], u_streams.staple_next[1], u_streams.corner_next, u_far0.duplicates,
             u_far1.duplicates);

    register_read(REG_LINK_BASE + REG_CRC_ERRORS, value);
    if (value > FAR_RESET_FLITS)
      fail($sformatf("link 0 counted %0d CRC failures at its far end's reset", value));
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // CORNER STREAM RECORD
  bit           corner_log_on = 0;
  logic [191:0] corner_log[$];
  real          corner_log_time[$];

  always @(posedge core_clk)
    if (corner_log_on && corner_valid && corner_ready) begin
      corner_log.push_back(corner_data);
      corner_log_time.push_back($realtime);
    end

  function automatic void corner_log_clear();
    corner_log.delete();
    corner_log_time.delete();
  endfunction

  // OUR FLITS ON LINK 0
  // Once own_init_time is cleared, the acknowledgement fields of our flits on lanes 0 and 1 are kept until
  // our first INIT or INIT acknowledge.
  bit           own_watch = 0;
  int           own_word = -1;            // data words since the skip word, -1 while searching
  logic [127:0] own_flit;
  logic [6:0]   own_acknowledge[$];
  real          own_acknowledge_time[$];
  real          own_init_time = 0;

  always @(posedge core_clk) begin
    if (!own_watch || !core_rst_n)
      own_word = -1;
    else if (own_word < 0 || own_word == FRAME_WORDS - 1)
      own_word = lane_txd[0] == SKIP_WORD && lane_txd[1] == SKIP_WORD ? 0 : -1;
    else begin
      own_flit[127 - 32 * (own_word % 4) -: 16] = lane_txd[0];
      own_flit[111 - 32 * (own_word % 4) -: 16] = lane_txd[1];
      if (own_word % 4 == 3 && flit_crc_ok(own_flit) && own_init_time == 0) begin
        if (own_flit[127:126] == FLIT_CONTROL && own_flit[111:104] inside {CODE_INIT, CODE_INIT_ACK})
          own_init_time = $realtime;
        else begin
          own_acknowledge.push_back(own_flit[118:112]);
          own_acknowledge_time.push_back($realtime);
        end
      end
      own_word++;
    end
  end

  // FAR END RESET AMONG ITS EDGE LINKS
  // As in the run above, but far end 0 resets once we have taken part of its edge links. The ended
  // exchange's corner stream must then carry link 0's edge links up to the count that we accepted, an
  // empty link for each later position of link 0 and far end 1's edge links, 200 links in release order.
  // Our acknowledgements on link 0 before its first INIT give the accepted count.
  task automatic run_far_reset_mixed();
    int edges;
    int edge_target;
    int base_before;
    int acknowledged;
    int sent_before;
    int other_before;
    int accepted;
    int others;
    int taken;
    int wrong;
    int empties;
    int ups[2];
    bit links[2];
    int reads_before[2];
    int staple_before;
    int corner_before;
    real reset_time;
    real finish_time;
    real release_time;
    real accepted_time;
    real deadline;
    logic [31:0] status;
    logic [31:0] value;
    logic [191:0] expected_link;
    string expected_name;

    edges = CORNER_RUN_LINKS - CORNER_RUN_FACES;
    profile = 6;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    edge_target = 10 + random_below(31);
    u_streams.load(profile, 0, 0, 0);
    corner_order_expected(0);
    u_streams.new_exchange(0, 0, CORNER_RUN_FACES, CORNER_RUN_FACES, 2 * edges);
    u_streams.allow_empty();
    far_settings(0, CORNER_RUN_LINKS, 0, 0);
    far_settings(1, CORNER_RUN_LINKS, 0, 0);
    u_far0.pause = 1;
    u_far1.pause = 1;
    own_watch = 1;
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    program_corner_schedule();
    corner_log_clear();
    corner_log_on = 1;
    start_exchange();
    u_far0.pause = 0;
    u_far1.pause = 0;

    // FAR END 0 RESET AMONG ITS EDGE LINKS
    deadline = $realtime + 15000;
    while (far_taken(0) < CORNER_RUN_FACES + edge_target && $realtime < deadline)
      core_cycles(1);
    if (far_taken(0) < CORNER_RUN_FACES + edge_target) begin
      fail($sformatf("far end 0 saw %0d links acknowledged, not the %0d chosen for its reset", far_taken(0),
                     CORNER_RUN_FACES + edge_target));
      return;
    end
    base_before = u_far0.tx_base;
    acknowledged = far_taken(0);
    sent_before = u_far0.sent - u_far0.tx_base;
    other_before = far_taken(1);
    ups = '{u_far0.up_count, u_far1.up_count};
    links = '{1, 0};
    $display("%s: far end 0 resets with %0d links acknowledged (%0d chosen) and %0d sent; far end 1 has %0d acknowledged",
             test, acknowledged, CORNER_RUN_FACES + edge_target, sent_before, other_before);
    own_acknowledge.delete();
    own_acknowledge_time.delete();
    own_init_time = 0;
    u_far0.far_reset(FAR_RESET_CYCLES);
    far_settings(0, CORNER_RUN_LINKS, CORNER_RUN_OFFSET, 0);
    u_far0.start_exchange();
    reset_time = $realtime;

    // ENDED EXCHANGE RUNS OUT
    finish_time = 0;
    release_time = 0;
    status = 32'h0;
    deadline = reset_time + CORNER_RUN_BOUND * core_period;
    while (!(finish_time != 0 && status[12] && status[9] && status[11]) && $realtime < deadline) begin
      register_read(REG_STATUS, status);
      if (finish_time == 0 && far_taken(1) == CORNER_RUN_LINKS && u_far1.stored_count == CORNER_RUN_LINKS)
        finish_time = $realtime;
      if (status[12] && release_time == 0)
        release_time = $realtime;
    end
    if (finish_time == 0 || !status[12] || !status[9] || !status[11]) begin
      fail($sformatf("ended exchange not run out %0.0f cycles after far end 0's reset (bound %0d): far end 1 has %0d of its %0d links acknowledged and %0d of ours stored, corner release at %0d, STATUS %h",
                     ($realtime - reset_time) / core_period, CORNER_RUN_BOUND, far_taken(1), CORNER_RUN_LINKS,
                     u_far1.stored_count, u_streams.corner_next, status));
      return;
    end
    $display("FIGURE far_reset_mixed_finish %0.0f (far end 1 done, cycles after far end 0's reset, bound %0d)",
             (finish_time - reset_time) / core_period, CORNER_RUN_BOUND);
    $display("FIGURE far_reset_mixed_release %0.0f (STATUS bit 12 seen, cycles after far end 0's reset)",
             (release_time - reset_time) / core_period);

    // Far end 1's software starts its run of the ended exchange once its own is done.
    far_plan(1, CORNER_RUN_LINKS, CORNER_RUN_OFFSET, 0);

    // ENDED EXCHANGE'S STREAMS
    wait_relinked(links, ups, "link 0 after far end 0's reset");
    expect_link_down(2'b01, "far end 0 reset among its edge links");
    wait_status(2'b00, "links after far end 0's reset", status);
    expect_status(STATUS_UP | STATUS_EXCHANGE | 32'h1000, 32'h0000_1A03,
                  "ended exchange: link 1 done on both sides, corners released, link 0 neither done nor armed");
    wait_staple_quiet(200);
    if (u_streams.staple_next[0] != CORNER_RUN_FACES || u_streams.staple_next[1] != CORNER_RUN_FACES)
      fail($sformatf("ended exchange delivered %0d and %0d face links, expected %0d on each link",
                     u_streams.staple_next[0], u_streams.staple_next[1], CORNER_RUN_FACES));

    // LINKS THAT WE ACCEPTED
    // Our acknowledgement is the accepted count modulo 128, and the count lies between the links that far
    // end 0 saw acknowledged and those that it sent, fewer than 64 apart. The highest count that our flits
    // showed before the INIT is the accepted count. Flits already chosen when the link went down can leave
    // with another field, which is reported and not used.
    accepted = -1;
    others = 0;
    foreach (own_acknowledge[index]) begin
      int count;
      count = -1;
      for (int candidate = acknowledged; candidate <= sent_before; candidate++)
        if (7'(base_before + candidate) == own_acknowledge[index])
          count = candidate;
      if (count < 0) begin
        others++;
        $display("%s: our flit at %0.0f cycles after far end 0's reset carries acknowledgement %0d, none of far end 0's counts %0d to %0d",
                 test, (own_acknowledge_time[index] - reset_time) / core_period, own_acknowledge[index],
                 acknowledged, sent_before);
      end
      else if (count > accepted) begin
        accepted = count;
        accepted_time = own_acknowledge_time[index];
      end
    end
    if (own_init_time == 0)
      fail("no INIT from link 0 after far end 0's reset");
    if (accepted < 0) begin
      fail($sformatf("none of our %0d flits before the INIT carries one of far end 0's counts %0d to %0d",
                     own_acknowledge.size(), acknowledged, sent_before));
      return;
    end
    taken = accepted - CORNER_RUN_FACES;
    $display("%s: link 0 accepted %0d links of the ended exchange (%0d edge links) by our acknowledgement from %0.0f cycles after far end 0's reset; first INIT %0.0f cycles after it, %0d of %0d flits before it with another field",
             test, accepted, taken, (accepted_time - reset_time) / core_period,
             (own_init_time - reset_time) / core_period, others, own_acknowledge.size());
    if (taken < 1 || taken >= edges)
      fail($sformatf("far end 0 reset with %0d of its %0d edge links taken, so the run does not mix links and empty links",
                     taken, edges));

    // ENDED EXCHANGE'S CORNER STREAM, LINK BY LINK
    if (corner_log.size() != 2 * edges)
      fail($sformatf("corner stream of the ended exchange carried %0d links, expected CORNER_COUNT %0d",
                     corner_log.size(), 2 * edges));
    wrong = 0;
    empties = 0;
    for (int release_position = 0; release_position < corner_log.size() && release_position < 2 * edges;
         release_position++) begin
      if (release_position < taken) begin
        expected_link = u_streams.rx_links[CORNER_RUN_FACES + release_position];
        expected_name = $sformatf("link 0 position %0d", CORNER_RUN_FACES + release_position);
      end
      else if (release_position < edges) begin
        expected_link = EMPTY_LINK;
        expected_name = "an empty link";
      end
      else begin
        expected_link = u_streams.rx_links[LINKS_PER_SIDE + CORNER_RUN_FACES + release_position - edges];
        expected_name = $sformatf("link 1 position %0d", CORNER_RUN_FACES + release_position - edges);
      end
      if (corner_log[release_position] === EMPTY_LINK)
        empties++;
      if (corner_log[release_position] !== expected_link) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("ended exchange's corner release %0d is %h, expected %s", release_position,
                         corner_log[release_position], expected_name));
      end
    end
    if (wrong > 3)
      fail($sformatf("%0d corner releases of the ended exchange differ in all", wrong));
    $display("%s: ended exchange's corner stream: %0d links, %0d empty, %0d of them wrong; release positions 0 to %0d carry link 0, %0d to %0d are empty, %0d to %0d carry link 1",
             test, corner_log.size(), empties, wrong, taken - 1, taken, edges - 1, edges, 2 * edges - 1);
    $display("FIGURE far_reset_mixed_corner %0d carried, %0d empty, %0d wrong", corner_log.size() - empties, empties, wrong);
    corner_log_on = 0;

    // ENDED EXCHANGE RUN AGAIN BY THE RULE
    wait_rerun_ready(4000, "rerun after far end 0's reset", status);
    u_streams.new_exchange(CORNER_RUN_OFFSET, CORNER_RUN_OFFSET, CORNER_RUN_FACES, CORNER_RUN_FACES, 2 * edges);
    clear_link_down(2'b01, "before the START that runs the ended exchange again");
    reads_before = read_count;
    stale_watch = 1;
    start_exchange();
    expect_start_ignored(0, "START that runs the ended exchange again");
    wait_complete(10000);
    check_status_done();
    check_exchange_reads(0, reads_before, CORNER_RUN_LINKS, 0, "exchange run again after far end 0's reset");
    check_exchange_reads(1, reads_before, CORNER_RUN_LINKS, 0, "exchange run again after far end 0's reset");
    expect_link_down(2'b00, "exchange run again after far end 0's reset");
    staple_before = u_streams.staple_transfers;
    corner_before = u_streams.corner_transfers;
    core_cycles(1500);
    if (u_streams.staple_transfers != staple_before || u_streams.corner_transfers != corner_before)
      fail($sformatf("%0d staple and %0d corner links after the end of the exchange run again",
                     u_streams.staple_transfers - staple_before, u_streams.corner_transfers - corner_before));
    stale_watch = 0;
    $display("%s: exchange run again delivered %0d and %0d face links and %0d corner links; far ends stored %0d and %0d and saw %0d and %0d copies of accepted links",
             test, u_streams.staple_next[0], u_streams.staple_next[1], u_streams.corner_next, u_far0.stored_count,
             u_far1.stored_count, u_far0.duplicates, u_far1.duplicates);

    register_read(REG_LINK_BASE + REG_CRC_ERRORS, value);
    if (value > FAR_RESET_FLITS)
      fail($sformatf("link 0 counted %0d CRC failures at its far end's reset", value));
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // START WHILE A RECEIVER FILLS
  // Far end 0 resets among its face links, and link 0's receiver fills the rest of the exchange: its face
  // positions, 10 edge positions whose empty links leave on the corner stream, and 120 edge positions whose
  // release positions lie past CORNER_COUNT, which are marked but never leave. The release reaches
  // CORNER_COUNT with those 120 steps still to come, so software may start the ended exchange again by the
  // rule while the fill runs. The START request goes a chosen number of core cycles after a fill step,
  // counted every 4 cycles from the last empty link, and consecutive counts meet each phase of a step. The
  // exchange that the START opens runs to its end and must carry only its own links.

  // Far end 0 resets in mid-frame with its new flit slots out of step with ours, as in the START ahead of
  // the INIT above. Its INIT then takes link 0 down only once our lanes have locked on its new frames, and
  // the link is up again well within the fill of the face positions left.
  localparam int FILL_FACES = 200;    // link 0 RX_FACE_COUNT
  localparam int FILL_SHOWN = 10;     // link 0 edge links at release positions 10 to 19
  localparam int FILL_BEYOND = 120;   // link 0 edge links at release positions 20 to 139
  localparam int FILL_LINKS = FILL_FACES + FILL_SHOWN + FILL_BEYOND;
  localparam int FILL_OTHER = 10;     // link 1 face links, and its edge links at release positions 0 to 9
  localparam int FILL_CORNERS = FILL_OTHER + FILL_SHOWN;
  localparam int FILL_SENT = 20;      // TX_COUNT of both links
  localparam int FILL_OFFSET = 500;   // far end entry of the first link of each new exchange
  localparam int FILL_COUNTS = 12;    // START requests, one core cycle apart against the fill steps

  // While ended_watch is set, no staple or corner link may be an empty link or one of the ended exchange's,
  // which stand at entries 0 to ended_links - 1 of each far end, face links first.
  bit ended_watch = 0;
  int ended_faces[2];
  int ended_links[2];

  always @(posedge core_clk)
    if (ended_watch) begin
      if (staple_valid && staple_ready)
        for (int entry = 0; entry < ended_faces[int'(staple_link)]; entry++)
          if (staple_data === u_streams.staple_expect[int'(staple_link) * LINKS_PER_SIDE + entry])
            fail($sformatf("staple link %0d carries face link %0d of the ended exchange", staple_link, entry));
      if (corner_valid && corner_ready) begin
        for (int link = 0; link < 2; link++)
          for (int entry = ended_faces[link]; entry < ended_links[link]; entry++)
            if (corner_data === u_streams.rx_links[link * LINKS_PER_SIDE + entry])
              fail($sformatf("corner stream carries link %0d position %0d of the ended exchange", link, entry));
        if (corner_data === EMPTY_LINK)
          fail("corner stream carries an empty link in an exchange that no link ended");
      end
    end

  int  fill_achieved[$];      // core cycles from a fill step to the START request
  int  fill_left[$];          // fill steps still to come at the START request
  real fill_down[$];          // core cycles from far end 0's reset to LINK_DOWN seen
  real fill_rule[$];          // core cycles from the last empty link to the STATUS read that met the rule

  task automatic program_fill_schedule();
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < 5; index++)
        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
      register_write(REG_LINK_BASE + 8'(16 * link + 5), 32'(FILL_SENT));
      register_write(REG_LINK_BASE + 8'(16 * link + 9), 32'h0);
      register_write(REG_LINK_BASE + 8'(16 * link + 10), 32'h0);
    end
    register_write(REG_LINK_BASE + 8'h06, 32'(FILL_LINKS));
    register_write(REG_LINK_BASE + 8'h07, 32'(FILL_FACES));
    register_write(REG_LINK_BASE + 8'h08, 32'(FILL_OTHER));
    register_write(REG_LINK_BASE + 8'h16, 32'(2 * FILL_OTHER));
    register_write(REG_LINK_BASE + 8'h17, 32'(FILL_OTHER));
    register_write(REG_LINK_BASE + 8'h18, 32'h0);
    register_write(REG_CORNER_COUNT, 32'(FILL_CORNERS));
    register_write(REG_REPLAY_TIMEOUT, replay_timeout);
    register_expect(REG_LINK_BASE + 8'h06, 32'(FILL_LINKS), "link 0 RX_COUNT");
    register_expect(REG_LINK_BASE + 8'h08, 32'(FILL_OTHER), "link 0 CORNER_BASE");
    register_expect(REG_CORNER_COUNT, 32'(FILL_CORNERS), "CORNER_COUNT");
  endtask

  // A far end takes our FILL_SENT links and sends its own from entry far_offset.
  function automatic void fill_far_plan(input int link, input int far_offset);
    far_settings(link, link == 0 ? FILL_LINKS : 2 * FILL_OTHER, far_offset, 0);
    if (link == 0)
      u_far0.receive_total = FILL_SENT;
    else
      u_far1.receive_total = FILL_SENT;
  endfunction

  // One exchange ended by far end 0's reset, and the START, count core cycles after a fill step, that opens
  // the next one.
  task automatic fill_start_step(input int count, input bit first, output bit stop);
    int reset_after;
    int sent_before;
    int reads_before[2];
    int cfg_wait;
    int steps;
    int achieved;
    int wrong;
    real reset_time;
    real down_time;
    real last_empty;
    real spacing;
    real now;
    real deadline;
    bit done;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] data;
    logic [191:0] expected_link;
    string what;

    stop = 1;
    what = $sformatf("START %0d cycles after a fill step", count);

    // ENDED EXCHANGE
    // Far end 0 sends its first links alone, and waits for them to be acknowledged and for link 1's
    // exchange to end.
    u_streams.new_exchange(0, 0, FILL_FACES, FILL_OTHER, FILL_CORNERS);
    u_streams.allow_empty();
    corner_log_clear();
    register_write(REG_LINK_BASE + REG_CRC_ERRORS, 32'h0);
    reset_after = 20 + random_below(31);
    start_exchange();
    if (!first) begin
      fill_far_plan(0, 0);
      fill_far_plan(1, 0);
    end
    u_far0.send_limit = reset_after;
    if (first) begin
      u_far0.pause = 0;
      u_far1.pause = 0;
    end
    else begin
      u_far0.start_exchange();
      u_far1.start_exchange();
    end
    deadline = $realtime + 10000;
    register_read(REG_STATUS, status);
    while (!(far_taken(0) == reset_after && u_far0.stored_count == FILL_SENT && u_streams.corner_next == FILL_OTHER
             && status[11:8] == 4'b1011) && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (!(far_taken(0) == reset_after && u_far0.stored_count == FILL_SENT && u_streams.corner_next == FILL_OTHER
          && status[11:8] == 4'b1011)) begin
      fail($sformatf("%s: far end 0 saw %0d of its %0d links acknowledged and stored %0d of ours, %0d corner links left, STATUS %h; expected link 0 transmit done and link 1 done on both sides",
                     what, far_taken(0), reset_after, u_far0.stored_count, u_streams.corner_next, status));
      return;
    end

    // Far end 0 resets at a frame word that is a multiple of 4 in mid-frame.
    @(negedge lane_clk[0]);
    while (!(u_far0.frame_position >= 300 && u_far0.frame_position < 700 && u_far0.frame_position % 4 == 0))
      @(negedge lane_clk[0]);
    sent_before = u_far0.sent - u_far0.tx_base;
    u_far0.far_reset(FAR_RESET_CYCLES);
    u_far0.send_limit = -1;
    fill_far_plan(0, FILL_OFFSET);
    u_far0.start_exchange();
    reset_time = $realtime;

    // RULE FOR THE RERUN
    // LINK_DOWN is cleared once seen, so that the START can follow the STATUS read that meets the rule.
    deadline = $realtime + 10000;
    register_read(REG_ERRORS, value);
    while (!value[LINK_DOWN] && $realtime < deadline)
      register_read(REG_ERRORS, value);
    if (!value[LINK_DOWN]) begin
      fail($sformatf("%s: ERRORS %h, LINK_DOWN of link 0 not set after far end 0's reset", what, value));
      return;
    end
    down_time = $realtime;
    clear_link_down(2'b01, what);
    register_read(REG_STATUS, status);
    while (!rerun_ready(status, 2'b01) && $realtime < deadline)
      register_read(REG_STATUS, status);
    if (!rerun_ready(status, 2'b01)) begin
      fail($sformatf("%s: STATUS %h, the rule for the rerun not met", what, status));
      return;
    end
    if ((status & (STATUS_UP | STATUS_EXCHANGE | 32'h1000)) != 32'h0000_1B03)
      fail($sformatf("%s: STATUS %h at the rule: expected link 1 done on both sides, corners released, link 0 transmit done as before the reset, its receiver neither at RX_COUNT nor armed",
                     what, status));
    while (corner_log.size() < FILL_CORNERS && $realtime < deadline)
      core_cycles(1);

    // ENDED EXCHANGE'S CORNER STREAM
    // Link 1's edge links, then an empty link for each of link 0's positions 10 to 19, each left as the fill
    // marked it, one every 4 cycles.
    if (corner_log.size() != FILL_CORNERS) begin
      fail($sformatf("%s: ended exchange's corner stream carried %0d links, expected %0d", what, corner_log.size(),
                     FILL_CORNERS));
      return;
    end
    wrong = 0;
    for (int release_position = 0; release_position < FILL_CORNERS; release_position++) begin
      expected_link = release_position < FILL_OTHER
                      ? u_streams.rx_links[LINKS_PER_SIDE + FILL_OTHER + release_position] : EMPTY_LINK;
      if (corner_log[release_position] !== expected_link)
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d of the ended exchange's %0d corner links differ from link 1's edge links and %0d empty links",
                     what, wrong, FILL_CORNERS, FILL_SHOWN));
    for (int release_position = FILL_OTHER + 1; release_position < FILL_CORNERS; release_position++) begin
      spacing = (corner_log_time[release_position] - corner_log_time[release_position - 1]) / core_period;
      if (spacing < 3.99 || spacing > 4.01) begin
        fail($sformatf("%s: empty links at release positions %0d and %0d left %0.2f cycles apart, not at the fill's one position every 4 cycles",
                       what, release_position - 1, release_position, spacing));
        return;
      end
    end
    last_empty = corner_log_time[FILL_CORNERS - 1];
    if (u_streams.staple_next[0] != reset_after || sent_before != reset_after)
      fail($sformatf("%s: link 0 delivered %0d face links of the ended exchange, and far end 0 sent %0d, expected %0d",
                     what, u_streams.staple_next[0], sent_before, reset_after));
    fill_down.push_back((down_time - reset_time) / core_period);
    fill_rule.push_back(($realtime - last_empty) / core_period);

    // START AGAINST A FILL STEP
    // Requests rise at cfg_clk falling edges, five core cycles apart, and the steps come every 4 cycles, so
    // the edge and the step are chosen together.
    u_streams.new_exchange(FILL_OFFSET, FILL_OFFSET, FILL_FACES, FILL_OTHER, FILL_CORNERS);
    ended_watch = 1;
    reads_before = read_count;
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    now = $realtime;
    cfg_wait = 0;
    steps = 0;
    for (int edges = 1; edges <= 8 && cfg_wait == 0; edges++)
      for (int step = 1; step <= FILL_BEYOND - 16 && cfg_wait == 0; step++)
        if (int'($floor((now + edges * cfg_period - last_empty) / core_period)) - 4 * step == count) begin
          cfg_wait = edges;
          steps = step;
        end
    if (cfg_wait == 0) begin
      fail($sformatf("%s: no request edge that many cycles after one of the fill's next %0d steps", what,
                     FILL_BEYOND - 16));
      return;
    end
    repeat (cfg_wait - 1) @(negedge cfg_clk);
    u_cfg.access(1, REG_CONTROL, 32'h1, data, done);
    if (!done)
      fail($sformatf("%s: write of CONTROL did not complete", what));
    achieved = int'($floor((request_time - last_empty) / core_period)) - 4 * steps;
    fill_achieved.push_back(achieved);
    fill_left.push_back(FILL_BEYOND - steps);
    fill_far_plan(1, FILL_OFFSET);
    u_far1.start_exchange();

    // NEW EXCHANGE
    register_read(REG_STATUS, status);
    if ((status & 32'h0000_7F03) != 32'h0000_6003)
      fail($sformatf("%s: STATUS %h after the START, expected links up, both receivers armed, bit 12 clear and no side done or at RX_COUNT",
                     what, status));
    register_read(REG_ERRORS, value);
    if (value[START_IGNORED] || value[LINK_DOWN +: 2] != 2'b00)
      fail($sformatf("%s: ERRORS %h after the START, expected START_IGNORED and LINK_DOWN clear", what, value));
    wait_complete(15000);
    check_status_done();
    check_exchange_reads(0, reads_before, FILL_SENT, 0, what);
    check_exchange_reads(1, reads_before, FILL_SENT, 0, what);
    ended_watch = 0;
    register_read(REG_LINK_BASE + REG_CRC_ERRORS, value);
    if (value > FAR_RESET_FLITS)
      fail($sformatf("%s: link 0 counted %0d CRC failures at its far end's reset", what, value));
    $display("%s: %s: far end 0 reset after %0d links, LINK_DOWN seen %0.0f cycles later, rule met %0.0f cycles after the last empty link, request %0d cycles after fill step %0d of %0d past it; new exchange delivered %0d and %0d face links and %0d corner links",
             test, what, reset_after, fill_down[$], fill_rule[$], achieved, steps, FILL_BEYOND,
             u_streams.staple_next[0], u_streams.staple_next[1], u_streams.corner_next);
    stop = 0;
  endtask

  task automatic run_fill_start();
    bit stop;
    bit seen[int];
    int least_left;
    int longest_run;
    int current_run;
    real latest_rule;
    profile = 6;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_streams.load(profile, 0, 0, 0);
    for (int release_position = 0; release_position < FILL_CORNERS; release_position++)
      u_streams.corner_source[release_position] = release_position < FILL_OTHER
                                                  ? 16'h1000 | 16'(FILL_OTHER + release_position)
                                                  : 16'(FILL_FACES + release_position - FILL_OTHER);
    ended_faces = '{FILL_FACES, FILL_OTHER};
    ended_links = '{FILL_LINKS, 2 * FILL_OTHER};
    fill_far_plan(0, 0);
    fill_far_plan(1, 0);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
    program_fill_schedule();
    corner_log_on = 1;
    for (int count = 0; count < FILL_COUNTS; count++) begin
      fill_start_step(count, count == 0, stop);
      if (stop)
        break;
    end

    // The requests must fall on at least 8 consecutive cycles against the fill steps.
    foreach (fill_achieved[index])
      seen[fill_achieved[index]] = 1;
    longest_run = 0;
    current_run = 0;
    for (int offset = -4; offset < FILL_COUNTS + 4; offset++) begin
      current_run = seen.exists(offset) ? current_run + 1 : 0;
      if (current_run > longest_run)
        longest_run = current_run;
    end
    if (longest_run < 8)
      fail($sformatf("START requests fell on %0d consecutive cycles against the fill steps, fewer than 8", longest_run));
    least_left = FILL_BEYOND;
    foreach (fill_left[index])
      if (fill_left[index] < least_left)
        least_left = fill_left[index];
    latest_rule = 0;
    foreach (fill_rule[index])
      if (fill_rule[index] > latest_rule)
        latest_rule = fill_rule[index];
    $display("FIGURE fill_start_requests %0d, %0d consecutive cycles after a fill step", fill_achieved.size(), longest_run);
    $display("FIGURE fill_start_steps_left %0d (fewest fill steps still to come at a START request, of %0d)",
             least_left, FILL_BEYOND);
    $display("FIGURE fill_start_rule %0.0f (most cycles from the last empty link to the STATUS read that met the rule)",
             latest_rule);
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // ONE CORRUPTED IDLE FLIT IN A SUSTAINED EXCHANGE
  // The links of link 0 that were in flight behind the idle flit are accepted before our NAK reaches
  // the far end, so its replay brings copies of them, which draw no further NAK. Then far end 1 resets
  // at its minimum in traffic.
  task automatic run_nak_storm();
    real cycles;
    real deadline;
    int fault_position;
    int measure_first;
    int nak_flits_before;
    int naks_before;
    int up_before;
    logic [31:0] value;
    logic [31:0] status;
    u_memory.latency_min = 40;
    u_memory.latency_max = 90;
    fault_position = 250;
    measure_first = fault_position + 32;
    u_far0.tx_faults.push_back('{FAULT_CORRUPT_IDLE, fault_position});
    profile = 6;
    u_streams.load(profile, 0, 0, 0);
    far_settings(0, 640, 0, 0);
    far_settings(1, 640, 0, 0);
    u_far0.pause = 1;
    u_far1.pause = 1;
    power_up();
    program_face_exchange(640, 640, 0);
    u_streams.new_exchange(0, 0, 640, 640, 0);
    start_exchange();
    u_far0.pause = 0;
    u_far1.pause = 0;
    deadline = $realtime + 20000;
    while ((u_streams.staple_next[0] < measure_first + 256 || u_far0.stored_count < measure_first + 256)
           && $realtime < deadline)
      core_cycles(50);
    cycles = link_cycles(0, measure_first, measure_first + 256);
    $display("nak_storm: link 0 with one idle flit corrupted before its link %0d: %0d NAK, %0d far end replays, %0.5f cycles a link over links %0d to %0d",
             fault_position, u_far0.naks_received, u_far0.replays, cycles, measure_first, measure_first + 255);
    if (u_far0.idle_faults != 1)
      fail("far end 0 sent no corrupted idle flit");
    if (u_far0.naks_received != 1 || u_far0.replays != 1)
      fail($sformatf("link 0: %0d NAKs and %0d replays for one corrupted idle flit, expected 1 and 1", u_far0.naks_received,
                     u_far0.replays));
    if (cycles < 0 || cycles > 8.01)
      fail($sformatf("link 0 at %0.5f cycles a link from %0d links after the corrupted flit (limit 8.01)", cycles,
                     measure_first - fault_position));

    // FAR END 1 RESET IN TRAFFIC
    deadline = $realtime + 20000;
    while (u_far1.stored_count < 600 && $realtime < deadline)
      core_cycles(10);
    nak_flits_before = u_far1.nak_flits;
    naks_before = u_far1.naks_received;
    up_before = u_far1.up_count;
    register_write(REG_LINK_BASE + 8'h10 + REG_CRC_ERRORS, 32'h0);
    u_far1.far_reset(FAR_RESET_CYCLES);
    u_far1.start_exchange();
    deadline = $realtime + 10000;
    while (!(u_far1.up_count > up_before && u_far1.up) && $realtime < deadline)
      core_cycles(10);
    wait_links_up("link 1 after its far end's reset");
    expect_link_down(2'b10, "far end 1 reset in traffic");
    core_cycles(FRAME_WORDS);
    register_read(REG_LINK_BASE + 8'h10 + REG_CRC_ERRORS, value);
    $display("nak_storm: far end 1 reset at its minimum in traffic: %0d NAKs in all, %0d while it was up, %0d CRC failures counted",
             u_far1.nak_flits - nak_flits_before, u_far1.naks_received - naks_before, value);
    if (u_far1.up_count == up_before)
      fail("link 1 did not come up after its far end's reset");
    if (u_far1.nak_flits - nak_flits_before > 2 || u_far1.naks_received - naks_before > 1)
      fail($sformatf("link 1 sent %0d NAKs after its far end's reset, %0d of them while it was up (at most 2 and 1)",
                     u_far1.nak_flits - nak_flits_before, u_far1.naks_received - naks_before));
    if (value > FAR_RESET_FLITS)
      fail($sformatf("link 1 counted %0d CRC failures at its far end's reset", value));

    // Link 0 ends its exchange, and link 1's ended at the reset before either side finished.
    deadline = $realtime + 20000;
    while (!(u_far0.stored_count == u_far0.receive_total && far_taken(0) == u_far0.send_total
             && u_streams.staple_next[0] == u_streams.face_count[0]) && $realtime < deadline)
      core_cycles(20);
    if (u_far0.stored_count != u_far0.receive_total || far_taken(0) != u_far0.send_total)
      fail($sformatf("link 0 exchange not complete: far end stored %0d of %0d, acknowledged %0d of %0d",
                     u_far0.stored_count, u_far0.receive_total, far_taken(0), u_far0.send_total));
    wait_status(2'b00, "links at the end", status);
    expect_status(STATUS_UP | STATUS_EXCHANGE, 32'h0000_0503, "link 0 done, link 1 ended by its far end's reset");
    if (u_far0.naks_received != 1)
      fail($sformatf("link 0: %0d NAKs at the end of the run, expected 1", u_far0.naks_received));
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // WORD SEARCH ON RANDOM DATA AND ON SHIFTING REPLAYS
  real         skip_arrival[$];         // true skip words at lane 0's input while watched
  bit          skip_watch;
  logic [15:0] skip_previous;

  initial begin
    skip_watch = 0;
    skip_previous = 16'h0;
  end

  always @(posedge lane_clk[0]) begin
    logic [31:0] pair;
    pair = {skip_previous, lane_rxd[0]};
    if (skip_watch && pair[31 - u_channel0.offset -: 16] == SKIP_WORD)
      skip_arrival.push_back($realtime);
    skip_previous = lane_rxd[0];
  end

  // Twelve flits of far end 0 fail their CRC in a row on random data, both lanes of link 0 drop lock after
  // the eighth, and they search on that data. STATUS is read back to back, and the link's alignment is
  // placed after the start of the read before the one that saw it.
  localparam int PAIR_TO_CHECK = 7;     // cycles from the deskew pairing the lanes to the first checked flit

  task automatic run_word_search();
    real deadline;
    real origin;
    real aligned_early;
    real aligned_late;
    real previous_start;
    real started;
    real taken_again;
    int line_cycles;
    int taken_before;
    bit fallen;
    logic [31:0] status;
    logic [31:0] value;
    replay_timeout = 400;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    open_exchange(1);

    // TWELVE CORRUPTED FLITS
    deadline = $realtime + 10000;
    while (u_far0.next - u_far0.tx_base < 40 && $realtime < deadline)
      core_cycles(1);
    register_write(REG_ERRORS, 32'h78);
    taken_before = far_taken(0);
    u_far0.corrupt_flits = 12;
    line_cycles = 4 + 1 + (u_channel0.delay > u_channel1.delay ? u_channel0.delay : u_channel1.delay);
    deadline = $realtime + 15000;
    fallen = 0;
    aligned_early = 0;
    aligned_late = 0;
    taken_again = 0;
    previous_start = $realtime;
    while (aligned_late == 0 && $realtime < deadline) begin
      started = $realtime;
      register_read(REG_STATUS, status);
      if (taken_again == 0 && far_taken(0) > taken_before + 12)
        taken_again = $realtime;
      if (!status[6])
        fallen = 1;
      else if (fallen) begin
        aligned_early = previous_start;
        aligned_late = $realtime;
      end
      previous_start = started;
    end

    // The first corrupted flit is checked a flit, the line and one receive latency after its slot starts.
    // The bound holds to within 2 cycles, since the lanes' fills may differ after the new lock.
    origin = u_far0.corrupt_time + (line_cycles + 16) * core_period;
    if (aligned_late == 0)
      fail($sformatf("link 0 not aligned again %0.0f cycles after the first corrupted flit failed its CRC (fallen %b)",
                     ($realtime - origin) / core_period, fallen));
    else begin
      $display("word_search: link 0 aligned again between %0.0f and %0.0f cycles after its first CRC failure, checked flits by %0.0f (limit %0d)",
               (aligned_early - origin) / core_period, (aligned_late - origin) / core_period,
               (aligned_early - origin) / core_period + PAIR_TO_CHECK, FALSE_LOCK_LIMIT);
      if ((aligned_early - origin) / core_period + PAIR_TO_CHECK > FALSE_LOCK_LIMIT + 2)
        fail($sformatf("link 0 took %0.0f cycles from its first CRC failure to checked flits after both lanes dropped lock on random data (limit %0d)",
                       (aligned_early - origin) / core_period + PAIR_TO_CHECK, FALSE_LOCK_LIMIT));
    end
    while (taken_again == 0 && $realtime < deadline) begin
      core_cycles(10);
      if (far_taken(0) > taken_before + 12)
        taken_again = $realtime;
    end
    if (taken_again != 0)
      $display("word_search: link 0 took links again %0.0f cycles after its first CRC failure", (taken_again - origin) / core_period);
    register_read(REG_ERRORS, value);
    if (value[4:3] != 2'b11)
      fail($sformatf("ERRORS %h: both lanes of link 0 should have lost lock", value));
    register_read(REG_LINK_BASE + REG_CRC_ERRORS, value);
    if (value < 8 || value > 12)
      fail($sformatf("link 0 counted %0d CRC failures for 12 corrupted flits, expected 8 to 12", value));
    wait_complete(20000);
    check_status_done();

    shifting_replays();
    check_crc_errors = 0;
    check_errors_register(0);
    check_link_counters();
  endtask

  // Far end 0 sends unit links with its acknowledgement held at 45, which puts the skip pattern into
  // its data A of sequence 67 on the even lane. Our receiver has reached RX_COUNT, so it refuses the
  // far end's further links, and the far end replays them once a frame. Each replay starts one flit
  // slot later than the one before, so the pattern stands a few words before the skip word and moves
  // four words a frame towards it. Lane 0 is reset at the minimum before such a pattern. A lane that
  // confirms one match at a time meets the pattern first in every frame and misses the skip word.
  task automatic shifting_replays();
    int refuse_position;
    int rx_count;
    int data_slot;
    int distance;
    int replays_before;
    int first_slot;
    int last_slot;
    int false_word;
    real deadline;
    real release_time;
    real lock_by;
    real running_late;
    real running_seen;
    real aligned_seen;
    real started;
    bit shifting;
    logic [31:0] status;
    fresh_core("core reset before the shifting replays");
    first_slot = 249;
    last_slot = 255;
    distance = 20;
    refuse_position = (45 - u_far0.expected) & 127;
    rx_count = (67 - distance - u_far0.sent) & 127;
    if (rx_count < 8)
      rx_count += 128;
    for (int index = 0; index < rx_count + TRANSMIT_WINDOW + 16; index++) begin
      u_far0.send_links[index] = unit_link(16'(index));
      u_streams.set_link(0, index, unit_link(16'(index)), unit_staple(16'(index)));
    end

    // Link 0 takes rx_count links and sends refuse_position + 16, link 1 is idle.
    for (int index = 0; index < 5; index++)
      register_write(REG_LINK_BASE + 8'(index), profile_word(index));
    register_write(REG_LINK_BASE + 8'h05, 32'(refuse_position + 16));
    register_write(REG_LINK_BASE + 8'h06, 32'(rx_count));
    register_write(REG_LINK_BASE + 8'h07, 32'(rx_count));
    for (int index = 5; index < 8; index++)
      register_write(REG_LINK_BASE + 8'(16 + index), 32'h0);
    register_write(REG_CORNER_COUNT, 32'h0);
    u_far0.send_total = rx_count + TRANSMIT_WINDOW + 16;
    u_far0.receive_total = refuse_position + 16;
    u_far0.tx_offset = 0;
    u_far0.rx_offset = 0;
    u_far1.send_total = 0;
    u_far1.receive_total = 0;
    far_refuse_at(0, refuse_position);
    u_far0.start_exchange();
    u_far1.start_exchange();
    u_streams.new_exchange(0, 0, rx_count, 0, 0);
    start_exchange();

    deadline = $realtime + 10000;
    while (!(u_far0.refuse && u_streams.staple_next[0] == rx_count && u_far0.replays > 0) && $realtime < deadline)
      core_cycles(10);
    if (!(u_far0.refuse && u_streams.staple_next[0] == rx_count)) begin
      fail($sformatf("far end 0 not refusing (%b) or link 0 not at RX_COUNT %0d (%0d delivered)", u_far0.refuse, rx_count,
                     u_streams.staple_next[0]));
      return;
    end
    if (((u_far0.expected & 127) != 45) || (((67 - u_far0.unacked) & 127) != distance)) begin
      fail($sformatf("far end 0 acknowledges %0d and replays from sequence %0d, expected 45 and %0d", u_far0.expected & 127,
                     u_far0.unacked & 127, (67 - distance) & 127));
      return;
    end

    // Replays from the first slot, then one slot later each frame, until the pattern stands just
    // before the skip word.
    data_slot = first_slot;
    far_replay_slot(0, (data_slot - 2 * distance) & 255);
    replays_before = u_far0.replays;
    while (u_far0.replays < replays_before + 2 && $realtime < deadline)
      core_cycles(10);
    line_watch = 1;
    pattern_count[0] = 0;
    while (pattern_count[0] < 2 && $realtime < deadline)
      core_cycles(10);
    line_watch = 0;
    false_word = -1;
    for (int index = 0; index < 2; index++)
      if (pattern_offset[0][index] != line_offset(0))
        false_word = pattern_word[0][index];
    if (false_word < 0) begin
      fail("lane 0 carries no false skip pattern");
      return;
    end

    // Release about 200 words before the next false pattern, which the far end has moved one slot on.
    data_slot++;
    far_replay_slot(0, (data_slot - 2 * distance) & 255);
    while (line_words[0] < false_word + FRAME_WORDS - 220)
      @(posedge lane_clk[0]);
    skip_arrival.delete();
    skip_watch = 1;
    pulse_lane_reset(0, lane_reset_length(0));
    release_time = $realtime;
    shifting = 1;
    fork
      begin
        int seen;
        seen = u_far0.replays;
        while (shifting) begin
          core_cycles(1);
          if (u_far0.replays != seen) begin
            seen = u_far0.replays;
            if (data_slot >= first_slot && data_slot < last_slot)
              data_slot++;
            else
              data_slot = 20;
            far_replay_slot(0, (data_slot - 2 * distance) & 255);
          end
        end
      end
      begin
        running_seen = 0;
        aligned_seen = 0;
        running_late = 0;
        lock_by = 0;
        deadline = release_time + 12 * FRAME_WORDS * core_period;
        while (aligned_seen == 0 && $realtime < deadline) begin
          started = $realtime;
          register_read(REG_STATUS, status);
          if (lock_by == 0) begin
            int after;
            after = 0;
            foreach (skip_arrival[index])
              if (skip_arrival[index] > release_time + 3.0 * lane_period[0]) begin
                after++;
                if (after == 2)
                  lock_by = skip_arrival[index];
              end
          end
          if (status[2] && running_seen == 0)
            running_seen = started;
          if (status[6] && status[2] && aligned_seen == 0)
            aligned_seen = started;
          if (lock_by != 0 && started > lock_by + 40.0 * core_period && !status[2] && running_late == 0)
            running_late = started;
        end
        shifting = 0;
      end
    join
    skip_watch = 0;
    $display("word_search: lane 0 reset with far end 0's data A of sequence 67 in flit slot %0d and one slot later each frame; second skip word %0.0f cycles after the release, lane seen running from %0.0f, link aligned from %0.0f",
             first_slot + 1, lock_by == 0 ? -1.0 : (lock_by - release_time) / core_period,
             running_seen == 0 ? -1.0 : (running_seen - release_time) / core_period,
             aligned_seen == 0 ? -1.0 : (aligned_seen - release_time) / core_period);
    if (lock_by == 0)
      fail("no second skip word seen after the lane reset");
    else if (running_late != 0 || running_seen == 0)
      fail($sformatf("lane 0 not locked at the second skip word after its search started: not running %0.0f cycles after it",
                     ((running_late != 0 ? running_late : $realtime) - lock_by) / core_period));
    if (aligned_seen == 0 || aligned_seen > lock_by + (FRAME_WORDS + 80) * core_period)
      fail($sformatf("link 0 not aligned within a frame of lane 0's lock (%0.0f cycles after the release)",
                     ((aligned_seen == 0 ? $realtime : aligned_seen) - release_time) / core_period));
    far_replay_slot(0, -1);
    far_refuse_at(0, -1);
  endtask

endmodule
