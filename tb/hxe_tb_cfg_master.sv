`timescale 1ns/1fs

module hxe_tb_cfg_master (
  input  logic        clk,
  input  logic        rst_n,          // the configuration reset pin
  output logic        req,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data
);

  int  errors;
  int  accesses;
  int  aborted;
  int  longest;
  bit  drop_pending;
  bit  follow_on;
  int  timeout_cycles;
  real taken_time;        // cfg_clk edge at which the last acknowledge was taken

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: register port at %0t: %s", $realtime, message);
  endfunction

  initial begin
    req = 0;
    write = 0;
    address = 8'h0;
    write_data = 32'h0;
    errors = 0;
    accesses = 0;
    aborted = 0;
    longest = 0;
    drop_pending = 0;
    follow_on = 0;
    timeout_cycles = 200;
    taken_time = 0;
  end

  // A configuration reset ends the request, as the port's own reset would.
  always @(negedge rst_n)
    req = 0;

  // Requests change at the falling edge, half a cycle from the edges that sample them. A request
  // whose access is called in the cycle of the previous acknowledge keeps cfg_req high, so it
  // starts in the next cycle; otherwise cfg_req falls at that falling edge.
  always @(negedge clk) begin
    if (drop_pending && !follow_on)
      req = 0;
    drop_pending = 0;
    follow_on = 0;
  end

  task automatic access(input bit is_write, input logic [7:0] register, input logic [31:0] data,
                        output logic [31:0] result, output bit done);
    int cycles;
    result = 32'h0;
    done = 0;
    if (drop_pending)
      follow_on = 1;
    @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    req = 1;
    write = is_write;
    address = register;
    write_data = data;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (!rst_n || !req) begin
        aborted++;
        return;
      end
      if (ack) begin
        result = read_data;
        done = 1;
        taken_time = $realtime;
        accesses++;
        if (cycles > longest)
          longest = cycles;
        drop_pending = 1;
        return;
      end
      if (cycles > timeout_cycles) begin
        fail($sformatf("no acknowledge for register %h after %0d cycles", register, cycles));
        drop_pending = 1;
        return;
      end
    end
  endtask

  // The fields change at the falling edge after the edge that took the request, so the port must
  // perform the request as it was taken. The caller leaves the port idle before it.
  task automatic access_changed(input bit is_write, input logic [7:0] register, input logic [31:0] data,
                                input bit later_write, input logic [7:0] later_register,
                                input logic [31:0] later_data, output logic [31:0] result, output bit done);
    fork
      access(is_write, register, data, result, done);
      begin
        wait (req);
        @(posedge clk);
        @(negedge clk);
        if (req && !ack) begin
          write = later_write;
          address = later_register;
          write_data = later_data;
        end
        else
          fail($sformatf("request for register %h ended before its fields could change", register));
      end
    join
  endtask

endmodule
