// Reset synchronizer that moves both edges of an active-low reset onto clk.
module hxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,     // asynchronous, from a pin or another domain
  input  logic scan_mode,
  output logic rst_n_out     // changes only after an edge of clk
);

  logic stage1;
  logic stage2;

  // Assertion is sampled too, not applied asynchronously, so that handshake
  // outputs gated by this reset only change just after an edge of clk.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Test bypass: the reset pin drives the logic directly during scan.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
