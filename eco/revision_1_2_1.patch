diff --git a/rtl/hxe_cfg.sv b/rtl/hxe_cfg.sv
index 31809e3..e3f36c4 100644
--- a/rtl/hxe_cfg.sv
+++ b/rtl/hxe_cfg.sv
@@ -52,7 +52,7 @@ module hxe_cfg (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4858_4531;
-  localparam logic [15:0] REVISION = 16'h0101;  // base-layer revision 1, metal revision 1
+  localparam logic [15:0] REVISION = 16'h0102;  // base-layer revision 1, metal revision 2
 
   localparam logic [7:0] ID_ADDRESS             = 8'h00;
   localparam logic [7:0] CONTROL_ADDRESS        = 8'h01;
@@ -113,6 +113,9 @@ module hxe_cfg (
   logic [6:0]       errors;
   logic [6:0]       error_set;
   logic [6:0]       error_clear;
+  logic             start_write;
+  logic             start_ignored;     // ERRORS bit 7
+  logic             start_ignored_clear;
   logic [1:0][15:0] crc_errors;
   logic [1:0][15:0] replays;
 
@@ -307,15 +310,24 @@ module hxe_cfg (
 
   // START
   // The windows and read counts are taken in the cycle of the write itself.
+  assign start_write = write_strobe & (access_address == CONTROL_ADDRESS) & access_wdata[0];
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       exchange_start <= 1'b0;
     else
-      exchange_start <= write_strobe
-                      & (access_address == CONTROL_ADDRESS)
-                      & access_wdata[0]
-                      & ~link_busy[0]
-                      & ~link_busy[1];
+      exchange_start <= start_write & ~link_busy[0] & ~link_busy[1];
+  end
+
+  // START IGNORED
+  // A START write and an ERRORS write are separate accesses, so the set and the clear never meet.
+  assign start_ignored_clear = write_strobe & (access_address == ERRORS_ADDRESS) & access_wdata[7];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      start_ignored <= 1'b0;
+    else
+      start_ignored <= (start_ignored & ~start_ignored_clear) | (start_write & (link_busy[0] | link_busy[1]));
   end
 
   // STICKY ERRORS
@@ -382,7 +394,7 @@ module hxe_cfg (
     case (access_address)
       ID_ADDRESS:             read_value = BLOCK_ID;
       STATUS_ADDRESS:         read_value = status;
-      ERRORS_ADDRESS:         read_value = {25'b0, errors};
+      ERRORS_ADDRESS:         read_value = {24'b0, start_ignored, errors};
       REPLAY_TIMEOUT_ADDRESS: read_value = {16'b0, replay_timeout};
       CORNER_COUNT_ADDRESS:   read_value = {20'b0, corner_count};
       LANE_FILL_ADDRESS:      read_value = lane_fill_word;
diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
index a3fd0fc..cd2a16b 100644
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -658,7 +658,7 @@ module hxe_tb;
       fail($sformatf("ERRORS %h: AXI_RESPONSE should be %b", value, u_memory.error_returned));
     if (lock_lost_clear && value[6:3] != 0)
       fail($sformatf("ERRORS %h: a lane lost lock", value));
-    if (value[31:7] != 0)
+    if (value[31:8] != 0)
       fail($sformatf("ERRORS %h: unused bits set", value));
     $display("%s: ERRORS %h", test, value);
   endtask
@@ -743,6 +743,65 @@ module hxe_tb;
     endcase
   endfunction
 
+  // READS AND REGISTER HANDSHAKES AT THE PINS
+  int          read_count[2];
+  logic [39:0] read_addresses[2][$];
+  real         first_read_time;       // first AR transfer after the last rise of cfg_req
+  bit          read_since_request;
+  real         request_time;
+  real         acknowledge_time;
+  real         core_edge_time;
+
+  initial begin
+    read_count = '{0, 0};
+    read_since_request = 0;
+    first_read_time = 0;
+    request_time = 0;
+    acknowledge_time = 0;
+    core_edge_time = 0;
+  end
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    if (axi_arvalid && axi_arready) begin
+      read_count[axi_arid[0]]++;
+      read_addresses[axi_arid[0]].push_back(axi_araddr);
+      if (!read_since_request)
+        first_read_time = $realtime;
+      read_since_request = 1;
+    end
+  end
+
+  always @(posedge cfg_req) begin
+    request_time = $realtime;
+    read_since_request = 0;
+  end
+
+  always @(posedge cfg_ack)
+    acknowledge_time = $realtime;
+
+  // RUNS WITH AN INITIAL BLOCK OF THEIR OWN
+  // The simulator build inlines every task called from an initial block into one function, whose compile
+  // time grows faster than its size, so these runs start from blocks of their own.
+  bit setup_done = 0;
+  bit own_block_done = 0;
+
+  initial begin
+    wait (setup_done);
+    if (test == "start_ignored") begin
+      run_start_ignored();
+      own_block_done = 1;
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test == "start_sweep") begin
+      run_start_sweep();
+      own_block_done = 1;
+    end
+  end
+
   // STOP EARLY ON ERRORS
   always @(posedge core_clk) begin
     if (total_errors() >= 50) begin
@@ -789,6 +848,11 @@ module hxe_tb;
     if (test == "workload")
       for (int lane = 0; lane < 4; lane++)
         lane_period[lane] = core_period * 0.9999;
+    // The sweep needs a fixed delay from a far end's flit to the design's core cycles, so its lanes run at
+    // the core frequency, where the elastic buffers never move.
+    if (test == "start_sweep")
+      for (int lane = 0; lane < 4; lane++)
+        lane_period[lane] = core_period;
     if (test == "ppm_slow")
       for (int lane = 0; lane < 4; lane++)
         lane_period[lane] = core_period * 1.0001;
@@ -870,6 +934,7 @@ module hxe_tb;
     u_channel2.offset = (seed + 9) % 16;
     u_channel3.offset = (seed + 13) % 16;
 
+    setup_done = 1;
     case (test)
       "workload": run_workload();
       "ppm_slow": run_ppm_slow();
@@ -884,6 +949,7 @@ module hxe_tb;
       "model_link": run_model_link();
       "corner_wrap": run_corner_wrap();
       "false_lock": run_false_lock();
+      "start_ignored", "start_sweep": wait (own_block_done);
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1953,4 +2019,712 @@ module hxe_tb;
     check_link_counters();
   endtask
 
+  // START WHILE A LINK IS BUSY
+  // Short exchanges with no data from the far ends. A far end can withhold the acknowledgement of an
+  // exchange's last link, and the memory can withhold link 0's last read, which keeps that link busy.
+  int  short_count[2];
+  int  perform_bound;               // core cycles from cfg_req to the first read or to cfg_ack of a START
+
+  function automatic int far_stored(input int link);
+    return link == 0 ? u_far0.stored_count : u_far1.stored_count;
+  endfunction
+
+  function automatic void far_new_exchange();
+    u_far0.new_exchange();
+    u_far1.new_exchange();
+  endfunction
+
+  function automatic void hold_last_acknowledge(input int link, input bit hold);
+    if (link == 0)
+      u_far0.ack_limit = hold ? u_far0.expected + short_count[0] - 1 : -1;
+    else
+      u_far1.ack_limit = hold ? u_far1.expected + short_count[1] - 1 : -1;
+  endfunction
+
+  function automatic void hold_last_read(input bit hold);
+    u_memory.held_index = hold ? short_count[0] - 1 : -1;
+    u_memory.held_until = hold ? 64'd1_000_000_000 : 0;
+  endfunction
+
+  // A withheld acknowledgement must not end in a replay, so the timeout is the largest.
+  task automatic program_short_schedule(input int count0, input int count1);
+    short_count = '{count0, count1};
+    for (int link = 0; link < 2; link++) begin
+      for (int index = 0; index < 5; index++)
+        register_write(REG_LINK_BASE + 8'(16 * link + index), profile_word(16 * link + index));
+      register_write(REG_LINK_BASE + 8'(16 * link + 5), 32'(short_count[link]));
+    end
+    register_write(REG_REPLAY_TIMEOUT, 32'hFFFF);
+    register_expect(REG_LINK_BASE + 8'h05, 32'(count0), "link 0 TX_COUNT");
+    register_expect(REG_LINK_BASE + 8'h15, 32'(count1), "link 1 TX_COUNT");
+    u_far0.receive_total = count0;
+    u_far1.receive_total = count1;
+  endtask
+
+  task automatic open_short(input int count0, input int count1);
+    logic [31:0] status;
+    real deadline;
+    profile = 6;
+    u_far0.pause = 1;
+    u_far1.pause = 1;
+    perform_bound = 1000;
+    power_up();
+    register_expect(REG_REVISION, EXPECTED_REVISION, "REVISION after power-up");
+    program_short_schedule(count0, count1);
+    wait_up(10000);
+    deadline = $realtime + 3000;
+    register_read(REG_STATUS, status);
+    while (status[1:0] != 2'b11 && $realtime < deadline)
+      register_read(REG_STATUS, status);
+    if (status[1:0] != 2'b11)
+      fail($sformatf("STATUS %h: links not up", status));
+  endtask
+
+  task automatic wait_status(input logic [1:0] busy, input string what, output logic [31:0] status);
+    real deadline;
+    deadline = $realtime + 4000;
+    register_read(REG_STATUS, status);
+    while (status[16:15] != busy && $realtime < deadline)
+      register_read(REG_STATUS, status);
+    if (status[16:15] != busy)
+      fail($sformatf("%s: STATUS %h, expected bits 16:15 %b", what, status, busy));
+  endtask
+
+  task automatic wait_stored(input int count0, input int count1, input real limit_ns, input string what);
+    real deadline;
+    deadline = $realtime + limit_ns;
+    while (!(far_stored(0) == count0 && far_stored(1) == count1) && $realtime < deadline)
+      core_cycles(10);
+    if (!(far_stored(0) == count0 && far_stored(1) == count1))
+      fail($sformatf("%s: far ends stored %0d and %0d links, expected %0d and %0d", what, far_stored(0),
+                     far_stored(1), count0, count1));
+  endtask
+
+  task automatic expect_start_ignored(input bit expected, input string what);
+    logic [31:0] value;
+    register_read(REG_ERRORS, value);
+    if (value[START_IGNORED] != expected)
+      fail($sformatf("%s: ERRORS %h, bit 7 should be %b", what, value, expected));
+  endtask
+
+  task automatic clear_start_ignored(input string what);
+    register_write(REG_ERRORS, 32'h80);
+    expect_start_ignored(0, $sformatf("%s, after writing 1 to bit 7", what));
+  endtask
+
+  // Reads since a START: each link's schedule once, from its first link.
+  task automatic check_new_reads(input int reads_before[2], input string what);
+    real deadline;
+    deadline = $realtime + 2000;
+    while (!(read_count[0] - reads_before[0] >= short_count[0] && read_count[1] - reads_before[1] >= short_count[1])
+           && $realtime < deadline)
+      core_cycles(10);
+    for (int link = 0; link < 2; link++) begin
+      if (read_count[link] - reads_before[link] != short_count[link])
+        fail($sformatf("%s: link %0d made %0d reads, expected %0d", what, link, read_count[link] - reads_before[link],
+                       short_count[link]));
+      for (int index = 0; index < read_count[link] - reads_before[link] && index < short_count[link]; index++)
+        if (read_addresses[link][reads_before[link] + index] != u_memory.image_address[link * LINKS_PER_SIDE + index])
+          fail($sformatf("%s: link %0d read %0d at %h, expected %h", what, link, index,
+                         read_addresses[link][reads_before[link] + index],
+                         u_memory.image_address[link * LINKS_PER_SIDE + index]));
+    end
+  endtask
+
+  // What followed a START: reads of a new exchange, and ERRORS bit 7.
+  task automatic start_outcome(input int reads_before[2], output bit started, output bit ignored,
+                               output logic [31:0] value);
+    core_cycles(100);
+    register_read(REG_ERRORS, value);
+    started = read_count[0] != reads_before[0] || read_count[1] != reads_before[1];
+    ignored = value[START_IGNORED];
+  endtask
+
+  // START on idle links, which must be taken and leave bit 7 as it was. The far ends then hold the
+  // acknowledgement of their last link, or the memory link 0's last read, as the case asks.
+  task automatic start_held(input bit hold0, input bit hold1, input bit withhold, input bit ignored_before,
+                            input string what);
+    int reads_before[2];
+    bit started;
+    bit ignored;
+    logic [31:0] value;
+    logic [31:0] status;
+    far_new_exchange();
+    hold_last_acknowledge(0, hold0);
+    hold_last_acknowledge(1, hold1);
+    hold_last_read(withhold);
+    reads_before = read_count;
+
+    // The port goes idle first, so that cfg_req rises for the START and its timing can be measured.
+    repeat (2) @(posedge cfg_clk);
+    register_write(REG_CONTROL, 32'h1);
+    if (read_since_request && int'($ceil((first_read_time - request_time) / core_period)) < perform_bound)
+      perform_bound = int'($ceil((first_read_time - request_time) / core_period));
+    if (int'($ceil((acknowledge_time - request_time) / core_period)) < perform_bound)
+      perform_bound = int'($ceil((acknowledge_time - request_time) / core_period));
+    start_outcome(reads_before, started, ignored, value);
+    if (!started)
+      fail($sformatf("%s: no reads after START on idle links", what));
+    if (ignored != ignored_before)
+      fail($sformatf("%s: ERRORS %h after START on idle links, bit 7 should be %b", what, value, ignored_before));
+    check_new_reads(reads_before, what);
+    wait_stored(short_count[0] - int'(withhold), short_count[1], 4000, what);
+    wait_status({hold1, hold0 || withhold}, what, status);
+    if (status[9:8] != ~{hold1, hold0 || withhold})
+      fail($sformatf("%s: STATUS %h, transmit done bits 9:8 should be %b", what, status, ~{hold1, hold0 || withhold}));
+  endtask
+
+  // START while a link is busy: ignored, bit 7 sets, and nothing is read or sent.
+  task automatic start_busy(input logic [1:0] busy, input string what);
+    int reads_before[2];
+    int refused_before;
+    int stored_before[2];
+    bit started;
+    bit ignored;
+    logic [31:0] status;
+    logic [31:0] value;
+    register_read(REG_STATUS, status);
+    if (status[16:15] != busy)
+      fail($sformatf("%s: STATUS %h before START, expected bits 16:15 %b", what, status, busy));
+    refused_before = u_far0.refused + u_far1.refused;
+    stored_before[0] = far_stored(0);
+    stored_before[1] = far_stored(1);
+    reads_before = read_count;
+    register_write(REG_CONTROL, 32'h1);
+    start_outcome(reads_before, started, ignored, value);
+    core_cycles(200);
+    if (!ignored)
+      fail($sformatf("%s: ERRORS %h, bit 7 not set by a START while STATUS bits 16:15 were %b", what, value, busy));
+    if (read_count[0] != reads_before[0] || read_count[1] != reads_before[1])
+      fail($sformatf("%s: %0d and %0d reads after a START that should be ignored", what, read_count[0] - reads_before[0],
+                     read_count[1] - reads_before[1]));
+    if (u_far0.refused + u_far1.refused != refused_before || far_stored(0) != stored_before[0]
+        || far_stored(1) != stored_before[1])
+      fail($sformatf("%s: the far ends stored %0d and %0d links, refused %0d, after a START that should be ignored (before %0d, %0d, %0d)",
+                     what, far_stored(0), far_stored(1), u_far0.refused + u_far1.refused, stored_before[0],
+                     stored_before[1], refused_before));
+    register_read(REG_STATUS, status);
+    if (status[16:15] != busy)
+      fail($sformatf("%s: STATUS %h after the ignored START, expected bits 16:15 %b", what, status, busy));
+  endtask
+
+  task automatic release_holds(input string what);
+    logic [31:0] status;
+    hold_last_acknowledge(0, 0);
+    hold_last_acknowledge(1, 0);
+    u_memory.held_until = 0;
+    wait_stored(short_count[0], short_count[1], 4000, what);
+    wait_status(2'b00, what, status);
+    if (status[9:8] != 2'b11)
+      fail($sformatf("%s: STATUS %h, both transmit sides should be done", what, status));
+  endtask
+
+  // START cut short by a configuration reset: no exchange on a busy link, and no bit 7 on idle links.
+  task automatic start_cut_short(input bit busy, output bit performed);
+    int reads_before[2];
+    logic [31:0] result;
+    logic [31:0] value;
+    bit done;
+    reads_before = read_count;
+    if (!busy)
+      far_new_exchange();
+    fork
+      u_cfg.access(1, REG_CONTROL, 32'h1, result, done);
+      begin
+        @(posedge cfg_clk);
+        @(posedge cfg_clk);
+        pulse_cfg_reset(cfg_reset_length());
+      end
+    join
+    core_cycles(100);
+    register_read(REG_ERRORS, value);
+    if (busy) begin
+      performed = value[START_IGNORED];
+      if (read_count[0] != reads_before[0] || read_count[1] != reads_before[1])
+        fail("an exchange started from a START cut short by a configuration reset while link 0 was busy");
+    end
+    else begin
+      performed = read_count[0] != reads_before[0] || read_count[1] != reads_before[1];
+      if (value[START_IGNORED])
+        fail($sformatf("ERRORS %h: a START cut short by a configuration reset on idle links set bit 7", value));
+      if (performed) begin
+        check_new_reads(reads_before, "START cut short on idle links");
+        wait_stored(short_count[0], short_count[1], 4000, "START cut short on idle links");
+      end
+    end
+    if (!performed)
+      $display("%s: START cut short by a configuration reset, links busy %b: not performed at %0t", test, busy,
+               $realtime);
+    else
+      $display("%s: START cut short by a configuration reset, links busy %b: performed at %0t", test, busy, $realtime);
+  endtask
+
+  task automatic run_start_ignored();
+    logic [31:0] value;
+    logic [31:0] status;
+    bit done;
+    bit performed;
+    int reads_before[2];
+    bit started;
+    bit ignored;
+
+    // CORE RESET IN MID-EXCHANGE
+    // A TX_COUNT raised after an exchange lets the transmit side read on without a START, so the long
+    // schedule comes first and the core reset clears it. The read of ERRORS is made while the core is in
+    // reset, so it is performed in the first cycle after it.
+    u_memory.latency_min = 150;
+    u_memory.latency_max = 250;
+    open_short(120, 120);
+    expect_start_ignored(0, "after power-up");
+    far_new_exchange();
+    register_write(REG_CONTROL, 32'h1);
+    while (far_stored(0) < 8 && $realtime < 20000)
+      core_cycles(10);
+    register_read(REG_STATUS, status);
+    if (status[16:15] != 2'b11)
+      fail($sformatf("STATUS %h in mid-exchange, expected both links busy", status));
+    register_write(REG_CONTROL, 32'h1);
+    expect_start_ignored(1, "START in mid-exchange before the core reset");
+    $display("%s: core reset at %0t with %0d and %0d links stored by the far ends, %0d reads outstanding", test,
+             $realtime, far_stored(0), far_stored(1), u_memory.outstanding[0] + u_memory.outstanding[1]);
+    if (u_memory.outstanding[0] + u_memory.outstanding[1] == 0)
+      fail("no reads outstanding at the core reset");
+    fork
+      pulse_core_reset(core_reset_length());
+      begin
+        core_cycles(3);
+        u_cfg.access(0, REG_ERRORS, 32'h0, value, done);
+      end
+    join
+    if (!done || value != 32'h0)
+      fail($sformatf("first access after the core reset: done %b, ERRORS %h, expected 0", done, value));
+    register_read(REG_STATUS, status);
+    if (status[16:15] != 2'b00 || status[9:8] != 2'b00)
+      fail($sformatf("STATUS %h after the core reset: links should be idle and no exchange started", status));
+
+    // The first START after it is taken, also while the links are still coming up.
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 60;
+    program_short_schedule(2, 1);
+    far_new_exchange();
+    reads_before = read_count;
+    register_read(REG_STATUS, status);
+    $display("%s: first START after the core reset with STATUS %h at %0t", test, status, $realtime);
+    register_write(REG_CONTROL, 32'h1);
+    start_outcome(reads_before, started, ignored, value);
+    if (ignored)
+      fail($sformatf("ERRORS %h: the first START after the core reset was ignored", value));
+    wait_stored(short_count[0], short_count[1], 10000, "first START after the core reset");
+    for (int link = 0; link < 2; link++)
+      if (read_count[link] == reads_before[link]
+          || read_addresses[link][reads_before[link]] != u_memory.image_address[link * LINKS_PER_SIDE])
+        fail($sformatf("link %0d did not read its first link after the first START after the core reset", link));
+    wait_status(2'b00, "exchange after the core reset", status);
+    if (status[9:8] != 2'b11)
+      fail($sformatf("STATUS %h after the exchange that followed the core reset", status));
+    expect_start_ignored(0, "after the exchange that followed the core reset");
+    $display("%s: core reset case done at %0t", test, $realtime);
+
+    // IDLE LINKS
+    start_held(0, 0, 0, 0, "START on idle links");
+
+    // BUSY LINKS
+    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement");
+    start_busy(2'b01, "START while link 0 alone is busy");
+    release_holds("link 0 released");
+    clear_start_ignored("link 0 alone busy");
+    start_held(0, 1, 0, 0, "link 1 holding an acknowledgement");
+    start_busy(2'b10, "START while link 1 alone is busy");
+    release_holds("link 1 released");
+    clear_start_ignored("link 1 alone busy");
+    start_held(0, 1, 1, 0, "link 0 waiting for a read and link 1 for an acknowledgement");
+    start_busy(2'b11, "START while both links are busy");
+    release_holds("both links released");
+    clear_start_ignored("both links busy");
+    $display("%s: idle and busy cases done at %0t", test, $realtime);
+
+    // CLEAR AND STICKY
+    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement before the clear");
+    start_busy(2'b01, "START before the clear");
+    register_write(REG_ERRORS, 32'h0);
+    expect_start_ignored(1, "after writing 0 to ERRORS");
+    register_write(REG_ERRORS, 32'hFFFF_FF7F);
+    register_expect(REG_ERRORS, 32'h80, "ERRORS after writing 1 to every bit but bit 7");
+    for (int step = 0; step < 3; step++) begin
+      register_read(REG_STATUS, status);
+      expect_start_ignored(1, $sformatf("read %0d after the writes to ERRORS", step));
+    end
+    release_holds("link 0 released before the sticky checks");
+    start_held(0, 0, 0, 1, "first taken START while bit 7 is set");
+    start_held(0, 0, 0, 1, "second taken START while bit 7 is set");
+    expect_start_ignored(1, "after two taken STARTs");
+    clear_start_ignored("clear after the sticky checks");
+    expect_start_ignored(0, "a read after the clear");
+    $display("%s: clear and sticky case done at %0t", test, $realtime);
+
+    // CONFIGURATION RESET ALONE
+    // The read is requested while the reset pin is low, so it is made in the first cycle after the reset.
+    start_held(1, 0, 0, 0, "link 0 holding an acknowledgement before the configuration reset");
+    start_busy(2'b01, "START before the configuration reset");
+    fork
+      pulse_cfg_reset(cfg_reset_length());
+      begin
+        wait (!cfg_rst_n);
+        u_cfg.access(0, REG_ERRORS, 32'h0, value, done);
+      end
+    join
+    if (!done || !value[START_IGNORED])
+      fail($sformatf("first access after a configuration reset: done %b, ERRORS %h, bit 7 should be kept", done,
+                     value));
+    register_expect(REG_LINK_BASE + 8'h05, 32'(short_count[0]), "link 0 TX_COUNT after the configuration reset");
+    clear_start_ignored("after the configuration reset");
+    start_busy(2'b01, "START after the configuration reset while link 0 is busy");
+    clear_start_ignored("second clear after the configuration reset");
+    start_cut_short(1, performed);
+    release_holds("link 0 released after the configuration reset");
+    if (performed)
+      clear_start_ignored("after a START cut short");
+    start_cut_short(0, performed);
+    start_held(0, 0, 0, 0, "START after the configuration resets");
+    $display("%s: configuration reset case done at %0t", test, $realtime);
+
+    register_read(REG_ERRORS, value);
+    if (value[31:8] != 0)
+      fail($sformatf("ERRORS %h: unused bits set", value));
+    check_crc_errors = 0;
+    check_link_counters();
+  endtask
+
+  // START ACROSS THE LAST ACKNOWLEDGEMENT AND THE LAST READ
+  // A step is kept clear of the skip words of both directions, which stall the flit slots by a cycle.
+  task automatic wait_mid_frame();
+    while (u_far0.frame_position < 30 || u_far0.frame_position > FRAME_WORDS - 220
+           || u_port_check.frame_position < 30 || u_port_check.frame_position > FRAME_WORDS - 220)
+      core_cycles(4);
+  endtask
+
+  // An access whose cfg_req rises a whole number of core cycles after far end 0 starts the flit slot
+  // that releases the acknowledgement of the last link. Requests rise at cfg_clk falling edges and flit
+  // slots start every four lane cycles, so the edge and the slot are chosen together.
+  task automatic access_after_release(input int offset, input bit is_start, output int achieved,
+                                      output logic [31:0] data);
+    real now;
+    real slot_start;
+    int slot;
+    int cfg_wait;
+    int slot_wait;
+    bit done;
+    wait_mid_frame();
+    repeat (2) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    now = $realtime;
+    slot = u_far0.slot_count;
+    slot_start = u_far0.slot_time;
+    cfg_wait = 0;
+    slot_wait = 0;
+    for (int edges = 1; edges <= 24 && cfg_wait == 0; edges++)
+      for (int slots = 1; slots <= 30 && cfg_wait == 0; slots++)
+        if (int'($floor((now + edges * cfg_period - slot_start - 4 * slots * lane_period[0]) / core_period)) == offset)
+        begin
+          cfg_wait = edges;
+          slot_wait = slots;
+        end
+    if (cfg_wait == 0) begin
+      fail($sformatf("no request edge and flit slot %0d cycles apart", offset));
+      cfg_wait = 1;
+      slot_wait = 1;
+    end
+    u_far0.ack_release_limit = u_far0.expected + short_count[0] - 1;
+    u_far0.ack_release_slot = slot + slot_wait;
+    repeat (cfg_wait - 1) @(negedge cfg_clk);
+    u_cfg.access(is_start, is_start ? REG_CONTROL : REG_STATUS, {31'h0, is_start}, data, done);
+    if (!done)
+      fail($sformatf("access %0d cycles after the release did not complete", offset));
+    while (u_far0.ack_release_slot >= 0)
+      core_cycles(1);
+    achieved = int'($floor((request_time - u_far0.ack_release_time) / core_period));
+  endtask
+
+  task automatic probe_step(input int offset, output int achieved, output bit busy, output real cycles);
+    logic [31:0] status;
+    access_after_release(offset, 0, achieved, status);
+    cycles = (acknowledge_time - request_time) / core_period;
+    busy = status[15];
+    if (status[16])
+      fail($sformatf("STATUS %h: link 1 busy during the sweep", status));
+    wait_status(2'b00, $sformatf("link 0 after a STATUS probe %0d cycles after the release", achieved), status);
+    start_held(1, 0, 0, 0, "exchange after a STATUS probe");
+  endtask
+
+  // A START across the release: exactly one outcome, and the state that the far end holds afterwards.
+  task automatic start_step(input int offset, output int achieved, output bit taken, output bit ignored,
+                            output real cycles);
+    int reads_before[2];
+    bit started;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] status;
+    register_read(REG_STATUS, status);
+    if (status[16:15] != 2'b01)
+      fail($sformatf("STATUS %h before a START of the sweep, expected link 0 alone busy", status));
+    far_new_exchange();
+    reads_before = read_count;
+    access_after_release(offset, 1, achieved, data);
+    cycles = (acknowledge_time - request_time) / core_period;
+    start_outcome(reads_before, started, ignored, value);
+    taken = started;
+    if (started && ignored)
+      fail($sformatf("START %0d cycles after the release: an exchange started and ERRORS %h has bit 7 set", achieved,
+                     value));
+    else if (!started && !ignored)
+      fail($sformatf("START %0d cycles after the release: no exchange started and ERRORS %h has bit 7 clear", achieved,
+                     value));
+    if (started) begin
+      check_new_reads(reads_before, $sformatf("START %0d cycles after the release", achieved));
+      if (ignored)
+        clear_start_ignored("sweep");
+      wait_stored(short_count[0], short_count[1], 4000, "exchange of a taken START");
+      wait_status(2'b01, "exchange of a taken START", status);
+      if (status[8])
+        fail($sformatf("STATUS %h: link 0 transmit side done while its last link is unacknowledged", status));
+    end
+    else begin
+      wait_status(2'b00, "link 0 after an ignored START", status);
+      if (status[9:8] != 2'b11)
+        fail($sformatf("STATUS %h after an ignored START, both transmit sides should be done", status));
+      if (ignored)
+        clear_start_ignored("sweep");
+      start_held(1, 0, 0, 0, "exchange after an ignored START");
+    end
+  endtask
+
+  // STATUS probes find the cycle from which link 0 reads as idle, then STATUS probes and STARTs step
+  // cycle by cycle across it. A STATUS read and a START requested at one offset are taken to be performed
+  // within a cycle of each other. Two STARTs far out are decided by the probes alone: one acknowledged
+  // before a probe that saw link 0 busy was requested, and one requested after a probe that saw it idle
+  // was acknowledged.
+  task automatic sweep_acknowledgement();
+    int busy_at[int];
+    int taken_at[int];
+    int achieved;
+    int idle_from;
+    int low;
+    int high;
+    int status_edge;
+    int start_edge;
+    int ignored_steps;
+    int taken_steps;
+    int bit_steps;
+    int early;
+    int late;
+    bit busy;
+    bit taken;
+    bit ignored;
+    bit early_taken;
+    real probe_cycles;
+    real start_cycles;
+
+    idle_from = -1;
+    for (int offset = 0; offset <= 120 && idle_from < 0; offset += 8) begin
+      probe_step(offset, achieved, busy, probe_cycles);
+      busy_at[achieved] = busy;
+      if (!busy)
+        idle_from = achieved;
+    end
+    if (idle_from < 0) begin
+      fail("STATUS never showed link 0 idle within 120 cycles of the release");
+      return;
+    end
+
+    low = idle_from - 10;
+    high = idle_from + 3;
+    bit_steps = 0;
+    for (int offset = low; offset <= high; offset++) begin
+      probe_step(offset, achieved, busy, probe_cycles);
+      if (achieved != offset)
+        $display("%s: STATUS probe for offset %0d came %0d cycles after the release", test, offset, achieved);
+      if (busy_at.exists(achieved) && busy_at[achieved] != busy)
+        fail($sformatf("two STATUS probes %0d cycles after the release differ", achieved));
+      busy_at[achieved] = busy;
+      start_step(offset, achieved, taken, ignored, start_cycles);
+      bit_steps += int'(ignored);
+      if (achieved != offset)
+        $display("%s: START for offset %0d came %0d cycles after the release", test, offset, achieved);
+      if (taken_at.exists(achieved) && taken_at[achieved] != taken)
+        fail($sformatf("two STARTs %0d cycles after the release had different outcomes", achieved));
+      taken_at[achieved] = taken;
+    end
+
+    // Each result changes once, from busy to idle and from ignored to taken
+    status_edge = 1000;
+    foreach (busy_at[offset])
+      if (!busy_at[offset] && offset < status_edge)
+        status_edge = offset;
+    foreach (busy_at[offset])
+      if (busy_at[offset] != (offset < status_edge))
+        fail($sformatf("STATUS probe %0d cycles after the release read link 0 busy, after a probe at %0d read it idle",
+                       offset, status_edge));
+    start_edge = 1000;
+    foreach (taken_at[offset])
+      if (taken_at[offset] && offset < start_edge)
+        start_edge = offset;
+    ignored_steps = 0;
+    taken_steps = 0;
+    foreach (taken_at[offset]) begin
+      if (taken_at[offset])
+        taken_steps++;
+      else
+        ignored_steps++;
+      if (taken_at[offset] != (offset >= start_edge))
+        fail($sformatf("START %0d cycles after the release ignored, though a START at %0d was taken", offset,
+                       start_edge));
+    end
+    for (int offset = low; offset <= high; offset++)
+      if (!busy_at.exists(offset) || !taken_at.exists(offset))
+        fail($sformatf("no STATUS probe or START %0d cycles after the release", offset));
+    if (ignored_steps == 0 || taken_steps == 0)
+      fail($sformatf("the sweep saw %0d ignored and %0d taken STARTs, both outcomes expected", ignored_steps,
+                     taken_steps));
+    if (start_edge > status_edge + 1 || start_edge < status_edge - 1)
+      fail($sformatf("START taken from %0d cycles after the release, but STATUS read idle from %0d", start_edge,
+                     status_edge));
+    $display("%s: START across the last acknowledgement, %0d to %0d cycles after the release: %0d not taken (%0d with bit 7 set), %0d taken; STATUS idle from %0d, START taken from %0d; accesses %0.1f and %0.1f cycles",
+             test, low, high, ignored_steps, bit_steps, taken_steps, status_edge, start_edge, probe_cycles,
+             start_cycles);
+
+    early = status_edge - int'($ceil(start_cycles)) - 3;
+    start_step(early, achieved, taken, ignored, start_cycles);
+    early_taken = taken;
+    if (taken)
+      fail($sformatf("START %0d cycles after the release, acknowledged before a STATUS probe saw link 0 busy, was taken",
+                     achieved));
+    late = status_edge + int'($ceil(probe_cycles)) + 2;
+    start_step(late, achieved, taken, ignored, start_cycles);
+    if (!taken)
+      fail($sformatf("START %0d cycles after the release, requested after a STATUS probe saw link 0 idle, was ignored",
+                     achieved));
+    $display("%s: STARTs %0d and %0d cycles after the release taken %b and %b", test, early, late, early_taken, taken);
+  endtask
+
+  // A START whose cfg_req rises a whole number of core cycles after link 0's last R transfer (before it
+  // when negative). The memory lets the withheld read go at a chosen core edge. Link 0 is busy
+  // throughout: its read is outstanding until the transfer, and the far end withholds the
+  // acknowledgement of that link after it.
+  task automatic start_after_beat(input int offset, output int achieved, output bit taken, output bit ignored);
+    real now;
+    real edge_time;
+    longint cycle;
+    int cfg_wait;
+    int edges;
+    int reads_before[2];
+    bit done;
+    bit started;
+    real deadline;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] status;
+    register_read(REG_STATUS, status);
+    if (status[16:15] != 2'b01 || far_stored(0) != short_count[0] - 1)
+      fail($sformatf("STATUS %h with %0d links stored by far end 0 before a START of the read sweep", status,
+                     far_stored(0)));
+    repeat (2) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    now = $realtime;
+    edge_time = core_edge_time;
+    cycle = u_memory.cycle;
+    cfg_wait = 0;
+    edges = 0;
+    for (int wait_edges = 1; wait_edges <= 24 && cfg_wait == 0; wait_edges++)
+      for (int count = 1; count <= 120 && cfg_wait == 0; count++)
+        if (int'($floor((now + wait_edges * cfg_period - edge_time - (count + 1) * core_period) / core_period)) == offset)
+        begin
+          cfg_wait = wait_edges;
+          edges = count;
+        end
+    if (cfg_wait == 0) begin
+      fail($sformatf("no request edge %0d cycles from a core edge", offset));
+      cfg_wait = 1;
+      edges = 1;
+    end
+    u_memory.held_until = cycle + edges;
+    reads_before = read_count;
+    repeat (cfg_wait - 1) @(negedge cfg_clk);
+    u_cfg.access(1, REG_CONTROL, 32'h1, data, done);
+    deadline = $realtime + 500;
+    while (u_memory.beat_time < now && $realtime < deadline)
+      core_cycles(1);
+    achieved = int'($floor((request_time - u_memory.beat_time) / core_period));
+    if (u_memory.beat_index != short_count[0] - 1)
+      fail($sformatf("last R transfer was of image link %0d, expected %0d", u_memory.beat_index, short_count[0] - 1));
+    start_outcome(reads_before, started, ignored, value);
+    taken = started;
+    if (started && ignored)
+      fail($sformatf("START %0d cycles after the last R transfer: an exchange started and ERRORS %h has bit 7 set",
+                     achieved, value));
+    else if (!started && !ignored)
+      fail($sformatf("START %0d cycles after the last R transfer: no exchange started and ERRORS %h has bit 7 clear",
+                     achieved, value));
+    else if (started)
+      fail($sformatf("START %0d cycles after the last R transfer was taken while link 0 was busy", achieved));
+    wait_stored(short_count[0], short_count[1], 4000, "link 0 after its last R transfer");
+    register_read(REG_STATUS, status);
+    if (status[16:15] != 2'b01 && !started)
+      fail($sformatf("STATUS %h after the last R transfer while far end 0 withholds its acknowledgement", status));
+
+    hold_last_acknowledge(0, 0);
+    wait_status(2'b00, "link 0 acknowledged after the read sweep step", status);
+    if (ignored)
+      clear_start_ignored("read sweep");
+    start_held(1, 0, 1, 0, "exchange with link 0's last read withheld");
+  endtask
+
+  // The last read never ends the busy state by itself, because its link waits for its acknowledgement
+  // after it. The sweep covers every cycle in which the START can be performed against the transfer.
+  task automatic sweep_read();
+    int taken_at[int];
+    int achieved;
+    int low;
+    int ignored_steps;
+    int bit_steps;
+    bit taken;
+    bit ignored;
+    logic [31:0] status;
+    hold_last_acknowledge(0, 0);
+    wait_status(2'b00, "link 0 before the read sweep", status);
+    start_held(1, 0, 1, 0, "exchange with link 0's last read withheld");
+    low = -perform_bound - 1;
+    bit_steps = 0;
+    for (int offset = low; offset <= 2; offset++) begin
+      start_after_beat(offset, achieved, taken, ignored);
+      bit_steps += int'(ignored);
+      if (achieved != offset)
+        $display("%s: START for offset %0d came %0d cycles after the last R transfer", test, offset, achieved);
+      taken_at[achieved] = taken;
+    end
+    ignored_steps = 0;
+    foreach (taken_at[offset])
+      if (!taken_at[offset])
+        ignored_steps++;
+    for (int offset = low; offset <= 2; offset++)
+      if (!taken_at.exists(offset))
+        fail($sformatf("no START %0d cycles after the last R transfer", offset));
+    $display("%s: START across the last read, %0d to 2 cycles after the R transfer (performed within %0d cycles of cfg_req): %0d not taken (%0d with bit 7 set), %0d taken",
+             test, low, perform_bound, ignored_steps, bit_steps, taken_at.num() - ignored_steps);
+  endtask
+
+  task automatic run_start_sweep();
+    logic [31:0] value;
+    open_short(2, 1);
+    expect_start_ignored(0, "after power-up");
+    start_held(1, 0, 0, 0, "first exchange of the sweep");
+    sweep_acknowledgement();
+    sweep_read();
+    release_holds("end of the sweeps");
+    register_read(REG_ERRORS, value);
+    if (value[31:7] != 0 || value[6:2] != 0)
+      fail($sformatf("ERRORS %h at the end of the sweeps", value));
+    exact_replays = 1;
+    check_link_counters();
+  endtask
+
 endmodule
diff --git a/tb/hxe_tb_axi_memory.sv b/tb/hxe_tb_axi_memory.sv
index 9067bec..61ad22b 100644
--- a/tb/hxe_tb_axi_memory.sv
+++ b/tb/hxe_tb_axi_memory.sv
@@ -39,6 +39,8 @@ module hxe_tb_axi_memory
   int stall_period;          // cycles between stalls of the R channel, 0 for none
   int stall_length;
   int error_period;          // every so many reads answers SLVERR, 0 for none
+  int held_index;            // image index of a read that waits for held_until, -1 for none
+  longint held_until;
 
   // STATE
   read_t  queue[2][$];
@@ -53,6 +55,8 @@ module hxe_tb_axi_memory
   int     outstanding[2];
   int     outstanding_peak[2];
   int     longest_burst;
+  real    beat_time;         // last R transfer
+  int     beat_index;
   int     burst;
   int     errors;
   bit     error_returned;
@@ -97,6 +101,8 @@ module hxe_tb_axi_memory
     stall_period = 0;
     stall_length = 0;
     error_period = 0;
+    held_index = -1;
+    held_until = 0;
     cycle = 0;
     random_state = 32'h2545F491;
     arready_q = 0;
@@ -108,6 +114,8 @@ module hxe_tb_axi_memory
     outstanding = '{0, 0};
     outstanding_peak = '{0, 0};
     longest_burst = 0;
+    beat_time = 0;
+    beat_index = -1;
     burst = 0;
     errors = 0;
     error_returned = 0;
@@ -186,6 +194,8 @@ module hxe_tb_axi_memory
           error_returned = 1;
         if (current.index >= 0)
           flags_returned |= image_flags[current.index];
+        beat_time = $realtime;
+        beat_index = current.index;
         rvalid_q <= 0;
       end
       else if (!rvalid)
@@ -196,7 +206,8 @@ module hxe_tb_axi_memory
         bit ready[2];
         stalled = stall_period != 0 && (cycle % stall_period) < stall_length;
         for (int id = 0; id < 2; id++)
-          ready[id] = queue[id].size() > 0 && queue[id][0].due <= cycle;
+          ready[id] = queue[id].size() > 0 && queue[id][0].due <= cycle
+                      && !(queue[id][0].index == held_index && cycle < held_until);
         if (!stalled && (ready[0] || ready[1])) begin
           int id;
           // Links return in any order against each other, each link in its own order.
diff --git a/tb/hxe_tb_far_end.sv b/tb/hxe_tb_far_end.sv
index 11f9cbd..225e07f 100644
--- a/tb/hxe_tb_far_end.sv
+++ b/tb/hxe_tb_far_end.sv
@@ -39,6 +39,9 @@ module hxe_tb_far_end
   bit  corrupt_init_acks;     // this end's INIT acknowledges until it goes up
   bit  corrupt_near_init_acks; // the near end's INIT acknowledges until this end goes up
   bit  corrupt_near_inits;     // the near end's INIT flits until this end goes up
+  int  ack_limit;         // highest acknowledgement sent while up (absolute link index), -1 for none
+  int  ack_release_slot;  // flit slot from which ack_limit takes ack_release_limit, -1 for none
+  int  ack_release_limit;
 
   // TRANSMIT STATE (tx_clk)
   bit          up;
@@ -58,6 +61,9 @@ module hxe_tb_far_end
   int          frame_position;
   int          reset_hold;
   logic [127:0] flit;
+  int          slot_count;
+  real         slot_time;         // start of flit slot slot_count
+  real         ack_release_time;
   link_event_t events[$];
   fault_t      tx_faults[$];
   fault_t      rx_faults[$];
@@ -160,6 +166,13 @@ module hxe_tb_far_end
     $display("far end %0d: link up at %0t", LINK, $realtime);
   endfunction
 
+  // The far end's own START, which takes the near end's links from position 0 again.
+  function automatic void new_exchange();
+    position = 0;
+    stored_count = 0;
+    armed = 1;
+  endfunction
+
   task automatic far_reset(input int cycles);
     reset_hold = cycles;
     go_down();
@@ -184,6 +197,12 @@ module hxe_tb_far_end
     corrupt_init_acks = 0;
     corrupt_near_init_acks = 0;
     corrupt_near_inits = 0;
+    ack_limit = -1;
+    ack_release_slot = -1;
+    ack_release_limit = -1;
+    slot_count = 0;
+    slot_time = 0;
+    ack_release_time = 0;
     naks_received = 0;
     nak_time = 0;
     idle_faults = 0;
@@ -339,6 +358,8 @@ module hxe_tb_far_end
       end
       return make_flit(FLIT_CONTROL, 7'd0, acknowledge, {CODE_INIT, 88'h0});
     end
+    if (ack_limit >= 0 && expected > ack_limit)
+      acknowledge = ack_limit[6:0];
 
     if (pending_b) begin
       pending_b = 0;
@@ -424,6 +445,13 @@ module hxe_tb_far_end
         int slot_cycle;
         slot_cycle = (frame_position - 1) % 4;
         if (slot_cycle == 0) begin
+          slot_count++;
+          slot_time = $realtime;
+          if (ack_release_slot >= 0 && slot_count >= ack_release_slot) begin
+            ack_limit = ack_release_limit;
+            ack_release_slot = -1;
+            ack_release_time = $realtime;
+          end
           if (replay_waiting && !pending_b && (frame_position - 1) / 4 == replay_slot) begin
             replay_waiting = 0;
             start_replay(unacked);
diff --git a/tb/hxe_tb_pkg.sv b/tb/hxe_tb_pkg.sv
index 670c884..b3ec8ac 100644
--- a/tb/hxe_tb_pkg.sv
+++ b/tb/hxe_tb_pkg.sv
@@ -38,7 +38,8 @@ package hxe_tb_pkg;
   localparam logic [7:0] REG_CRC_ERRORS = 8'h0B;
   localparam logic [7:0] REG_REPLAYS = 8'h0C;
   localparam logic [31:0] BLOCK_ID = 32'h48584531;
-  localparam logic [31:0] EXPECTED_REVISION = 32'h0000_0101;  // release 1.1
+  localparam logic [31:0] EXPECTED_REVISION = 32'h0000_0102;  // metal revision 2
+  localparam int START_IGNORED = 7;  // ERRORS bit
 
   // A case file that cannot be opened stops the run. $readmemh only warns, and an image left empty could meet an
   // expectation left empty.
