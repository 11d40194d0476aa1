`timescale 1ns/1fs

module hxe_tb_port_check
  import hxe_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         staple_valid,
  input  logic         staple_ready,
  input  logic         staple_link,
  input  logic [287:0] staple_data,
  input  logic         corner_valid,
  input  logic         corner_ready,
  input  logic [191:0] corner_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,
  input  logic [63:0]  txd              // lane 3 down to lane 0
);

  // DOMAIN RESET AS THE SPECIFICATION TIMES IT
  // In reset from the second edge after the pin falls to the second edge after it rises.
  logic core_stage1;
  logic core_stage2;
  logic cfg_stage1;
  logic cfg_stage2;
  logic core_in_reset;
  logic core_in_reset_before;
  logic cfg_in_reset;
  logic started;
  logic cfg_started;
  int   errors;
  int   frame_position;
  bit   framing;
  bit   cfg_ack_before;
  bit   cfg_pin_before;
  bit   cfg_write_held;

  assign core_in_reset = !core_stage2;
  assign cfg_in_reset = !cfg_stage2;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: port check at %0t: %s", $realtime, message);
  endfunction

  initial begin
    core_stage1 = 1;
    core_stage2 = 1;
    cfg_stage1 = 1;
    cfg_stage2 = 1;
    core_in_reset_before = 0;
    started = 0;
    cfg_started = 0;
    errors = 0;
    frame_position = 0;
    framing = 0;
    cfg_ack_before = 0;
    cfg_pin_before = 0;
    cfg_write_held = 0;
  end

  // Checks start once the domain has been in reset, since the start state is random.
  always @(posedge core_clk) begin
    if (core_in_reset)
      started <= 1;
  end

  always @(posedge cfg_clk) begin
    if (cfg_in_reset)
      cfg_started <= 1;
  end

  // CORE PORTS
  always @(posedge core_clk) begin
    if (started) begin
      if (core_in_reset && (axi_arvalid || axi_rready || staple_valid || corner_valid))
        fail($sformatf("handshake output high in reset: arvalid %b rready %b staple %b corner %b",
                       axi_arvalid, axi_rready, staple_valid, corner_valid));
      if (core_in_reset && core_in_reset_before && txd != 0)
        fail($sformatf("txd %h not zero in reset", txd));

      // SKIP WORDS ON ALL LANES TOGETHER
      if (core_in_reset)
        framing = 0;
      else if (!framing) begin
        if (txd != 0) begin
          if (txd != {4{SKIP_WORD}})
            fail($sformatf("first words after reset %h are not skip words", txd));
          framing = 1;
          frame_position = 1;
        end
      end
      else begin
        if (frame_position == 0) begin
          if (txd != {4{SKIP_WORD}})
            fail($sformatf("lanes %h at frame position 0 are not all skip words", txd));
        end
        frame_position = frame_position == FRAME_WORDS - 1 ? 0 : frame_position + 1;
      end
    end
    core_in_reset_before <= core_in_reset;
    core_stage1 <= core_rst_n;
    core_stage2 <= core_stage1;
  end

  // VALID HELD UNTIL READY
  // Valid may fall without a transfer only at the edge at which the core enters reset.
  assert property (@(posedge core_clk) disable iff (!started || core_in_reset)
                   axi_arvalid && !axi_arready |=> (axi_arvalid && $stable({axi_arid, axi_araddr})) || core_in_reset)
    else fail("AR request dropped or changed before arready");

  assert property (@(posedge core_clk) disable iff (!started || core_in_reset)
                   staple_valid && !staple_ready |=> (staple_valid && $stable({staple_link, staple_data})) || core_in_reset)
    else fail("staple link dropped or changed before staple_ready");

  assert property (@(posedge core_clk) disable iff (!started || core_in_reset)
                   corner_valid && !corner_ready |=> (corner_valid && $stable(corner_data)) || core_in_reset)
    else fail("corner link dropped or changed before corner_ready");

  // REGISTER PORT
  always @(posedge cfg_clk) begin
    if (cfg_started) begin
      if (cfg_in_reset && cfg_ack)
        fail("cfg_ack high in configuration reset");
      if (cfg_ack && cfg_ack_before)
        fail("cfg_ack high for more than one cycle");
      // The master withdraws its request at the reset pin, before the port has taken the reset.
      if (cfg_ack && !cfg_req && cfg_rst_n && cfg_pin_before)
        fail("cfg_ack without a request");
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack && cfg_write && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
    end
    cfg_ack_before = cfg_ack;
    cfg_pin_before = cfg_rst_n;
    cfg_stage1 <= cfg_rst_n;
    cfg_stage2 <= cfg_stage1;
  end

endmodule
