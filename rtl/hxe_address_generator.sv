// Schedule address of one link, stepped by two half-width adds after each read.
module hxe_address_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,      // load the first link of the schedule
  input  logic        advance,      // the current address was issued
  input  logic [39:6] base,
  input  logic [31:6] stride,
  input  logic [11:0] row_length,   // 0 stands for 4096
  input  logic [31:6] row_stride,
  output logic [39:6] address,
  output logic        ready         // address holds the next link
);

  typedef enum logic [1:0] {
    READY,
    COMPARE,
    ADD_LOW,
    ADD_HIGH
  } step_t;

  step_t       step;
  logic [11:0] column;
  logic        wrap;

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step   <= READY;
      column <= 12'd0;
      wrap   <= 1'b0;
    end else if (restart) begin
      step   <= READY;
      column <= 12'd0;
      wrap   <= 1'b0;
    end else begin
      case (step)
        READY: begin
          if (advance)
            step <= COMPARE;
        end
        COMPARE: begin
          wrap <= (column + 12'd1) == row_length;
          step <= ADD_LOW;
        end
        ADD_LOW: begin
          column <= wrap ? 12'd0 : column + 12'd1;
          step   <= ADD_HIGH;
        end
        default: begin
          step <= READY;
        end
      endcase
    end
  end

  assign ready = step == READY;

  // ADDRESS ADDER
  // The next row starts from the row base, every other link from the last
  // address, so one 34-bit adder split in two halves serves both.
  logic [39:6] row_base;
  logic [39:6] augend;
  logic [39:6] addend;
  logic [16:0] low_sum;
  logic        low_carry;
  logic [16:0] high_sum;

  assign augend   = wrap ? row_base : address;
  assign addend   = wrap ? {8'd0, row_stride} : {8'd0, stride};
  assign high_sum = augend[39:23] + addend[39:23] + {16'd0, low_carry};

  always_ff @(posedge clk) begin
    if (restart) begin
      address  <= base;
      row_base <= base;
    end else if (step == ADD_LOW) begin
      {low_carry, low_sum} <= {1'b0, augend[22:6]} + {1'b0, addend[22:6]};
    end else if (step == ADD_HIGH) begin
      address <= {high_sum, low_sum};
      if (wrap)
        row_base <= {high_sum, low_sum};
    end
  end

endmodule
