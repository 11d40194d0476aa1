// Receive halo column: one 256x64 macro with a registered read port.
module hxe_sram_256x64 (
  input  logic          clk,
  input  logic          enable,      // one access this cycle
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data    // valid two cycles after a read request
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Nothing stands between the macro and this register, so the 218 ps access
  // and the derate of its typical-only view get the whole next period.
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
