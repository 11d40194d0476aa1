`timescale 1ns/1fs

module hxe_tb_axi_memory
  import hxe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,            // the core reset pin, ARESETn of the interconnect
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    longint       due;
    int           index;
    logic [1:0]   response;
  } read_t;

  // IMAGE
  logic [39:0]  image_address[2 * LINKS_PER_SIDE];
  logic [511:0] image_beat[2 * LINKS_PER_SIDE];
  logic [3:0]   image_flags[2 * LINKS_PER_SIDE];
  int           index_of[logic [39:0]];

  // SETTINGS
  int latency_min;
  int latency_max;
  int arready_percent;
  int stall_period;          // cycles between stalls of the R channel, 0 for none
  int stall_length;
  int error_period;          // every so many reads answers SLVERR, 0 for none
  int held_index;            // image index of a read that waits for held_until, -1 for none
  longint held_until;

  // STATE
  read_t  queue[2][$];
  longint cycle;
  logic [31:0] random_state;
  logic   arready_q;
  logic   rvalid_q;
  int     current_id;
  read_t  current;
  int     reads;
  int     beats;
  int     outstanding[2];
  int     outstanding_peak[2];
  int     longest_burst;
  real    beat_time;         // last R transfer
  int     beat_index;
  int     burst;
  int     errors;
  bit     error_returned;
  logic [3:0] flags_returned;
  logic [39:0] held_address;
  logic [3:0]  held_id;
  bit          held_valid;

  assign arready = arready_q & rst_n;
  assign rvalid = rvalid_q & rst_n;
  assign rlast = 1'b1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: AXI memory at %0t: %s", $realtime, message);
  endfunction

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return limit <= 1 ? 0 : int'(random_state % limit);
  endfunction

  task automatic load(input int seed);
    require_case("tests/cases/tx_address.hex");
    $readmemh("tests/cases/tx_address.hex", image_address);
    require_case("tests/cases/tx_beat.hex");
    $readmemh("tests/cases/tx_beat.hex", image_beat);
    require_case("tests/cases/tx_flags.hex");
    $readmemh("tests/cases/tx_flags.hex", image_flags);
    index_of.delete();
    for (int index = 0; index < 2 * LINKS_PER_SIDE; index++)
      index_of[image_address[index]] = index;
    random_state = 32'h2545F491 ^ seed;
  endtask

  initial begin
    latency_min = 20;
    latency_max = 60;
    arready_percent = 90;
    stall_period = 0;
    stall_length = 0;
    error_period = 0;
    held_index = -1;
    held_until = 0;
    cycle = 0;
    random_state = 32'h2545F491;
    arready_q = 0;
    rvalid_q = 0;
    current_id = 0;
    current = '{0, 0, 2'b00};
    reads = 0;
    beats = 0;
    outstanding = '{0, 0};
    outstanding_peak = '{0, 0};
    longest_burst = 0;
    beat_time = 0;
    beat_index = -1;
    burst = 0;
    errors = 0;
    error_returned = 0;
    flags_returned = 4'h0;
    held_address = '0;
    held_id = '0;
    held_valid = 0;
    rid = 4'h0;
    rdata = '0;
    rresp = 2'b00;
  end

  always @(posedge clk) begin
    cycle++;

    // RESET OF THE INTERCONNECT SIDE
    if (!rst_n) begin
      queue[0].delete();
      queue[1].delete();
      outstanding = '{0, 0};
      arready_q <= 0;
      rvalid_q <= 0;
      held_valid = 0;
      burst = 0;
    end
    else begin

      // READ ADDRESS
      if (arvalid && arready) begin
        read_t item;
        int id;
        id = int'(arid[0]);
        if (arlen != 0 || arsize != 3'd6 || arburst != 2'b01 || araddr[5:0] != 0 || arid[3:1] != 0)
          fail($sformatf("read not a single aligned 64-byte beat: id %h addr %h len %0d size %0d burst %0d",
                         arid, araddr, arlen, arsize, arburst));
        if (!index_of.exists(araddr)) begin
          fail($sformatf("read of address %h outside the schedules", araddr));
          item.index = -1;
        end
        else begin
          item.index = index_of[araddr];
          if (item.index / LINKS_PER_SIDE != id)
            fail($sformatf("link %0d read address %h of the other link", id, araddr));
        end
        item.due = cycle + latency_min + random_below(latency_max - latency_min + 1);
        reads++;
        item.response = error_period != 0 && reads % error_period == 0 ? 2'b10 : 2'b00;
        queue[id].push_back(item);
        outstanding[id]++;
        if (outstanding[id] > outstanding_peak[id])
          outstanding_peak[id] = outstanding[id];
        held_valid = 0;
      end
      else if (arvalid) begin
        if (held_valid && (araddr != held_address || arid != held_id))
          fail("read address changed while waiting for arready");
        held_valid = 1;
        held_address = araddr;
        held_id = arid;
      end
      else if (held_valid) begin
        fail("arvalid fell before arready");
        held_valid = 0;
      end
      arready_q <= random_below(100) < arready_percent;

      // READ DATA
      if (rvalid && rready) begin
        beats++;
        outstanding[current_id]--;
        void'(queue[current_id].pop_front());
        burst++;
        if (burst > longest_burst)
          longest_burst = burst;
        if (current.response != 2'b00)
          error_returned = 1;
        if (current.index >= 0)
          flags_returned |= image_flags[current.index];
        beat_time = $realtime;
        beat_index = current.index;
        rvalid_q <= 0;
      end
      else if (!rvalid)
        burst = 0;

      if (!(rvalid && !rready)) begin
        bit stalled;
        bit ready[2];
        stalled = stall_period != 0 && (cycle % stall_period) < stall_length;
        for (int id = 0; id < 2; id++)
          ready[id] = queue[id].size() > 0 && queue[id][0].due <= cycle
                      && !(queue[id][0].index == held_index && cycle < held_until);
        if (!stalled && (ready[0] || ready[1])) begin
          int id;
          // Links return in any order against each other, each link in its own order.
          id = ready[0] && ready[1] ? random_below(2) : (ready[1] ? 1 : 0);
          current_id = id;
          current = queue[id][0];
          rvalid_q <= 1;
          rid <= 4'(id);
          rresp <= current.response;
          rdata <= current.index >= 0 ? image_beat[current.index] : {16{32'hDEADBEEF}};
        end
      end
    end
  end

endmodule
