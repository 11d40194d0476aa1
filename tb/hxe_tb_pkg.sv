`timescale 1ns/1fs

package hxe_tb_pkg;

  localparam logic [15:0] SKIP_WORD = 16'hC35A;
  localparam int FRAME_WORDS = 1025;
  localparam int LINKS_PER_SIDE = 1024;
  localparam int PROFILE_WORDS = 32;

  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_DATA_A = 2'd1;
  localparam logic [1:0] FLIT_DATA_B = 2'd2;
  localparam logic [1:0] FLIT_CONTROL = 2'd3;

  localparam logic [7:0] CODE_NAK = 8'h01;
  localparam logic [7:0] CODE_INIT = 8'h02;
  localparam logic [7:0] CODE_INIT_ACK = 8'h03;

  // LINE FAULTS
  typedef enum int {FAULT_CORRUPT_A, FAULT_CORRUPT_B, FAULT_LOSE_A, FAULT_LOSE_B, FAULT_LOSE_NAK,
                    FAULT_CORRUPT_IDLE} fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          index;       // link position, or -1 for the next one (first position for idle flits)
  } fault_t;

  // REGISTER NUMBERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_CORNER_COUNT = 8'h05;
  localparam logic [7:0] REG_LANE_FILL = 8'h06;
  localparam logic [7:0] REG_REVISION = 8'h07;
  localparam logic [7:0] REG_LINK_BASE = 8'h10;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h0B;
  localparam logic [7:0] REG_REPLAYS = 8'h0C;
  localparam logic [31:0] BLOCK_ID = 32'h48584531;
  localparam logic [31:0] EXPECTED_REVISION = 32'h0000_0301;  // base-layer revision 3, metal revision 1
  localparam int START_IGNORED = 7;  // ERRORS bit
  localparam int LINK_DOWN = 8;      // ERRORS bit of link 0, link 1's is the next

  // LINK PROTOCOL AND RESET RULES
  localparam int TRANSMIT_WINDOW = 64;          // links from unacked to sent
  localparam int RESERVE_LIMIT = 127;           // links from unacked to reserved
  localparam real CORE_RESET_MINIMUM = 20.0;    // ns of core_rst_n low at a 1.0 ns core clock

  // A case file that cannot be opened stops the run. $readmemh only warns, and an image left empty could meet an
  // expectation left empty.
  function automatic void require_case(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL: case file %s not found (the bench runs from the checkout's top folder)", name);
    $fclose(handle);
  endfunction

  function automatic logic [15:0] crc16(input logic [111:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int position = 111; position >= 0; position--) begin
      feedback = crc[15] ^ bits[position];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [127:0] make_flit(input logic [1:0] kind, input logic [6:0] sequence_number,
                                             input logic [6:0] acknowledge, input logic [95:0] payload);
    logic [111:0] head;
    head = {kind, sequence_number, acknowledge, payload};
    return {head, crc16(head)};
  endfunction

  function automatic logic flit_crc_ok(input logic [127:0] flit);
    return crc16(flit[127:16]) == flit[15:0];
  endfunction

  // Row 0 goes in flit A and row 1 in flit B, real 0 or 6 first.
  function automatic logic [95:0] link_payload(input logic [191:0] link, input int row);
    logic [95:0] payload;
    for (int index = 0; index < 6; index++)
      payload[80 - 16 * index +: 16] = link[16 * (6 * row + index) +: 16];
    return payload;
  endfunction

  function automatic logic [191:0] payload_link(input logic [95:0] payload_a, input logic [95:0] payload_b);
    logic [191:0] link;
    for (int index = 0; index < 6; index++) begin
      link[16 * index +: 16] = payload_a[80 - 16 * index +: 16];
      link[16 * (6 + index) +: 16] = payload_b[80 - 16 * index +: 16];
    end
    return link;
  endfunction

  // First two rows of the identity, tagged in real 9 (imaginary part of element (1,1)).
  function automatic logic [191:0] unit_link(input logic [15:0] tag);
    logic [191:0] link;
    link = '0;
    link[0 +: 16] = 16'h4000;
    link[128 +: 16] = 16'h4000;
    link[144 +: 16] = tag;
    return link;
  endfunction

  // Its third row is (0, 0, 1 - i tag).
  function automatic logic [287:0] unit_staple(input logic [15:0] tag);
    logic [15:0] negative;
    negative = -tag;
    return {negative, 16'h4000, 64'h0, unit_link(tag)};
  endfunction

  function automatic logic [15:0] flit_word(input logic [127:0] flit, input int index);
    return flit[112 - 16 * index +: 16];
  endfunction

endpackage
