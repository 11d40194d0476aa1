// Study probe: refusals for a busy halo slot and the largest halo occupancy.
module hxe_tb_halo_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       busy_refusal,
  input logic [8:0] occupancy
);

  int refusals;
  int occupancy_max;
  bit counting;

  // Counts start after the first reset, since some runs start every flop at a random value.
  always @(posedge clk) begin
    if (!rst_n)
      counting = 1'b1;
    if (counting && rst_n && busy_refusal)
      refusals++;
    if (counting && rst_n && int'(occupancy) > occupancy_max)
      occupancy_max = int'(occupancy);
  end

  final
    $display("- HALO %m refusals for a busy slot %0d, occupancy at most %0d", refusals, occupancy_max);

endmodule

// A face link is refused for a busy slot when it completes in sequence and its halo ring is full.
bind hxe_flit_rx hxe_tb_halo_probe u_halo_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .busy_refusal (complete && settled && !replayed && armed_now && face && halo_full),
  .occupancy    (9'd0)
);

bind hxe_reconstruct hxe_tb_halo_probe u_occupancy_probe0 (
  .clk          (clk),
  .rst_n        (rst_n),
  .busy_refusal (1'b0),
  .occupancy    (occupancy[0])
);

bind hxe_reconstruct hxe_tb_halo_probe u_occupancy_probe1 (
  .clk          (clk),
  .rst_n        (rst_n),
  .busy_refusal (1'b0),
  .occupancy    (occupancy[1])
);
