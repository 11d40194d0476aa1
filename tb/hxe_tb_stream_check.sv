`timescale 1ns/1fs

module hxe_tb_stream_check
  import hxe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         staple_valid,
  input  logic         staple_ready,
  input  logic         staple_link,
  input  logic [287:0] staple_data,
  input  logic         corner_valid,
  input  logic         corner_ready,
  input  logic [191:0] corner_data
);

  // EXPECTED STREAMS
  logic [287:0] staple_expect[2 * LINKS_PER_SIDE];
  logic [191:0] rx_links[2 * LINKS_PER_SIDE];
  logic [15:0]  corner_source[4096];
  int           face_count[2];
  int           corner_count;
  int           link_offset[2];   // case file entry of each link's first position
  bit           empty_allowed;    // the exchange may carry empty corner links
  bit           corner_empty[4096];

  localparam logic [191:0] EMPTY_LINK = {12{16'h8000}};

  // PROGRESS
  int     staple_next[2];
  int     corner_next;
  int     errors;
  int     staple_transfers;
  int     corner_transfers;
  int     corner_empties;
  int     staple_stalls;
  longint cycle;
  real    staple_time[2][LINKS_PER_SIDE];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: stream check at %0t: %s", $realtime, message);
  endfunction

  task automatic load(input int profile, input int faces0, input int faces1, input int corners);
    require_case("tests/cases/rx_staple.hex");
    $readmemh("tests/cases/rx_staple.hex", staple_expect);
    require_case("tests/cases/rx_link.hex");
    $readmemh("tests/cases/rx_link.hex", rx_links);
    for (int index = 0; index < 4096; index++)
      corner_source[index] = 16'h0;
    require_case($sformatf("tests/cases/corner_%0d.hex", profile));
    $readmemh($sformatf("tests/cases/corner_%0d.hex", profile), corner_source);
    face_count = '{faces0, faces1};
    corner_count = corners;
    restart();
  endtask

  // A run may send its own links in place of those of the case file.
  function automatic void set_link(input int link, input int position, input logic [191:0] data,
                                   input logic [287:0] staple);
    rx_links[link * LINKS_PER_SIDE + position] = data;
    staple_expect[link * LINKS_PER_SIDE + position] = staple;
  endfunction

  // A core reset loses the exchange, which then starts again from its first link.
  function automatic void restart();
    staple_next = '{0, 0};
    corner_next = 0;
    empty_allowed = 0;
    corner_empties = 0;
    for (int index = 0; index < 4096; index++)
      corner_empty[index] = 0;
  endfunction

  // In an exchange that a link's Down ended, each release position carries its link or an empty link,
  // which is noted for the run to judge.
  function automatic void allow_empty();
    empty_allowed = 1;
  endfunction

  // A new exchange may carry other links of the case file, and other counts.
  function automatic void new_exchange(input int offset0, input int offset1, input int faces0, input int faces1,
                                       input int corners);
    link_offset = '{offset0, offset1};
    face_count = '{faces0, faces1};
    corner_count = corners;
    restart();
  endfunction

  function automatic bit complete();
    return staple_next[0] == face_count[0] && staple_next[1] == face_count[1] && corner_next == corner_count;
  endfunction

  initial begin
    face_count = '{0, 0};
    corner_count = 0;
    link_offset = '{0, 0};
    staple_next = '{0, 0};
    corner_next = 0;
    empty_allowed = 0;
    corner_empties = 0;
    errors = 0;
    staple_transfers = 0;
    corner_transfers = 0;
    staple_stalls = 0;
    cycle = 0;
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < LINKS_PER_SIDE; index++)
        staple_time[link][index] = 0;
  end

  always @(posedge clk) begin
    cycle++;

    // STAPLE STREAM
    if (staple_valid && !staple_ready)
      staple_stalls++;
    if (staple_valid && staple_ready) begin
      int link;
      int position;
      link = int'(staple_link);
      position = staple_next[link];
      staple_transfers++;
      if (position >= face_count[link])
        fail($sformatf("staple link %0d beyond its %0d face links", link, face_count[link]));
      else if (staple_data !== staple_expect[link * LINKS_PER_SIDE + link_offset[link] + position])
        fail($sformatf("staple link %0d position %0d: %h, expected %h", link, position, staple_data,
                       staple_expect[link * LINKS_PER_SIDE + link_offset[link] + position]));
      else
        staple_time[link][position] = $realtime;
      staple_next[link]++;
    end

    // CORNER STREAM
    if (corner_valid && corner_ready) begin
      corner_transfers++;
      if (corner_next >= corner_count)
        fail($sformatf("corner link beyond CORNER_COUNT %0d", corner_count));
      else begin
        int link;
        int position;
        link = int'(corner_source[corner_next][12]);
        position = int'(corner_source[corner_next][11:0]);
        if (empty_allowed && corner_data === EMPTY_LINK) begin
          corner_empty[corner_next] = 1;
          corner_empties++;
        end
        else if (corner_data !== rx_links[link * LINKS_PER_SIDE + link_offset[link] + position])
          fail($sformatf("corner release %0d (link %0d position %0d): %h, expected %h", corner_next, link,
                         position, corner_data, rx_links[link * LINKS_PER_SIDE + link_offset[link] + position]));
      end
      corner_next++;
    end
  end

endmodule
