// Signed 16x16 multiplier with radix-4 Booth digits and a carry-save product.
module hxe_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,          // product is -(multiplicand * multiplier)
  output logic [33:0] product_sum,     // two cycles after the operands
  output logic [33:0] product_carry    // product_sum + product_carry = product mod 2^34
);

  // BOOTH DIGITS
  // Negating every digit negates the product, so negate costs one gate a digit.
  logic [16:0] padded;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;

  assign padded = {multiplier, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digit_one[digit]      = padded[2*digit+1] ^ padded[2*digit];
      digit_two[digit]      = (padded[2*digit+2] && !padded[2*digit+1] && !padded[2*digit])
                           || (!padded[2*digit+2] && padded[2*digit+1] && padded[2*digit]);
      digit_negative[digit] = padded[2*digit+2] ^ negate;
    end
  end

  // DIGIT REGISTER
  logic [15:0] multiplicand_q;
  logic [7:0]  one_q;
  logic [7:0]  two_q;
  logic [7:0]  negative_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    one_q          <= digit_one;
    two_q          <= digit_two;
    negative_q     <= digit_negative;
  end

  // PARTIAL PRODUCTS
  // Each row carries its inverted sign bit instead of a sign extension. The
  // constant row holds the sum of the removed extensions together with the
  // +1 of every negative digit at the row's lowest bit.
  localparam logic [33:0] SIGN_CORRECTION = 34'h3_AAAB_0000;

  logic [8:0][33:0] rows;
  logic [33:0]      negative_ones;

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [16:0] selected;
    logic [16:0] partial;

    assign selected    = one_q[digit] ? {multiplicand_q[15], multiplicand_q}
                       : two_q[digit] ? {multiplicand_q, 1'b0}
                       : 17'd0;
    assign partial     = selected ^ {17{negative_q[digit]}};
    assign rows[digit] = {17'd0, !partial[16], partial[15:0]} << (2 * digit);
    assign negative_ones[2*digit+1:2*digit] = {1'b0, negative_q[digit]};
  end

  assign negative_ones[33:16] = 18'd0;
  assign rows[8]              = SIGN_CORRECTION | negative_ones;

  // CARRY-SAVE TREE
  function automatic logic [67:0] compress(logic [33:0] first, logic [33:0] second, logic [33:0] third);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  logic [5:0][33:0] level1;
  logic [3:0][33:0] level2;
  logic [2:0][33:0] level3;
  logic [1:0][33:0] level4;

  assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);

  // PRODUCT REGISTER
  always_ff @(posedge clk) begin
    product_sum   <= level4[0];
    product_carry <= level4[1];
  end

endmodule
