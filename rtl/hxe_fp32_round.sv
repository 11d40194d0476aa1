// Rounding of one FP32 real to Q1.14 with one register stage.
module hxe_fp32_round (
  input  logic        clk,
  input  logic [31:0] real_in,
  output logic [15:0] fixed_out,   // one cycle after real_in
  output logic        saturated,
  output logic        nan
);

  // DECODE
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        below_range;
  logic        not_a_number;
  logic        above_range;
  logic [38:0] shifted;

  assign sign         = real_in[31];
  assign exponent     = real_in[30:23];
  assign fraction     = real_in[22:0];
  assign below_range  = !exponent[7] && (exponent[6:4] != 3'b111);
  assign not_a_number = (exponent == 8'hFF) && (fraction != 23'd0);
  assign above_range  = exponent[7] && !not_a_number;

  // Exponents 112 to 127 shift by their low four bits. Bit 0 of the
  // aligned value is the first bit below the Q1.14 point, kept for rounding.
  assign shifted = {15'd0, 1'b1, fraction} << exponent[3:0];

  // ALIGN REGISTER
  logic        sign_q;
  logic [15:0] aligned_q;
  logic        zero_q;
  logic        above_q;
  logic        nan_q;

  always_ff @(posedge clk) begin
    sign_q    <= sign;
    aligned_q <= shifted[38:23];
    zero_q    <= below_range || not_a_number;
    above_q   <= above_range;
    nan_q     <= not_a_number;
  end

  // ROUND AND SATURATE
  // A negative value is rounded on the inverted magnitude, so one
  // increment gives ties away from zero for both signs.
  logic [16:0] incremented;
  logic [15:0] rounded;
  logic        overflow;

  assign incremented = (sign_q ? ~{1'b0, aligned_q} : {1'b0, aligned_q}) + 17'd1;
  assign rounded     = incremented[16:1];
  assign overflow    = above_q || (&aligned_q);

  always_comb begin
    if (zero_q)
      fixed_out = 16'd0;
    else if (overflow)
      fixed_out = sign_q ? 16'h8001 : 16'h7FFF;
    else
      fixed_out = rounded;
  end

  assign saturated = overflow && !zero_q;
  assign nan       = nan_q;

endmodule
