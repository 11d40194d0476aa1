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
index a3fd0fc..bf34c68 100644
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
diff --git a/tb/hxe_tb_pkg.sv b/tb/hxe_tb_pkg.sv
index 670c884..5033d84 100644
--- a/tb/hxe_tb_pkg.sv
+++ b/tb/hxe_tb_pkg.sv
@@ -38,7 +38,7 @@ package hxe_tb_pkg;
   localparam logic [7:0] REG_CRC_ERRORS = 8'h0B;
   localparam logic [7:0] REG_REPLAYS = 8'h0C;
   localparam logic [31:0] BLOCK_ID = 32'h48584531;
-  localparam logic [31:0] EXPECTED_REVISION = 32'h0000_0101;  // release 1.1
+  localparam logic [31:0] EXPECTED_REVISION = 32'h0000_0102;  // metal revision 2
 
   // A case file that cannot be opened stops the run. $readmemh only warns, and an image left empty could meet an
   // expectation left empty.
