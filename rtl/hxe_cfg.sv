// Register port on cfg_clk and the register file in the core domain.
module hxe_cfg (
  // REGISTER PORT
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic              scan_mode,
  input  logic              scan_en,

  // CORE
  input  logic              clk,
  input  logic              rst_n,

  // CONFIGURATION
  output logic              exchange_start,
  output logic [15:0]       replay_timeout,
  output logic [11:0]       corner_count,
  output logic [1:0][39:6]  tx_address,
  output logic [1:0][31:6]  tx_stride,
  output logic [1:0][11:0]  tx_row_length,
  output logic [1:0][31:6]  tx_row_stride,
  output logic [1:0][11:0]  tx_count,
  output logic [1:0][11:0]  rx_count,
  output logic [1:0][11:0]  rx_face_count,
  output logic [1:0][11:0]  corner_base,
  output logic [1:0][11:0]  corner_block,
  output logic [1:0][11:0]  corner_stride,

  // STATUS
  input  logic [1:0]        link_up,
  input  logic [3:0]        lane_running,
  input  logic [1:0]        aligned,
  input  logic [1:0]        tx_done,
  input  logic [1:0]        rx_done,
  input  logic              corner_done,
  input  logic [1:0]        armed,
  input  logic [1:0]        link_busy,          // transmit links unacknowledged or reads outstanding
  input  logic [3:0][4:0]   lane_fill,

  // EVENTS
  input  logic              round_saturated,
  input  logic              round_nan,
  input  logic              axi_response_error,
  input  logic [3:0]        lock_lost,
  input  logic [1:0]        crc_error,
  input  logic [1:0]        replay_started,
  input  logic [1:0]        link_down
);

  localparam logic [31:0] BLOCK_ID = 32'h4858_4531;
  localparam logic [15:0] REVISION = 16'h0301;  // base-layer revision 3, metal revision 1

  localparam logic [7:0] ID_ADDRESS             = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS        = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS         = 8'h02;
  localparam logic [7:0] ERRORS_ADDRESS         = 8'h03;
  localparam logic [7:0] REPLAY_TIMEOUT_ADDRESS = 8'h04;
  localparam logic [7:0] CORNER_COUNT_ADDRESS   = 8'h05;
  localparam logic [7:0] LANE_FILL_ADDRESS      = 8'h06;
  localparam logic [7:0] REVISION_ADDRESS       = 8'h07;

  localparam logic [3:0] TX_ADDRESS_LOW  = 4'h0;
  localparam logic [3:0] TX_ADDRESS_HIGH = 4'h1;
  localparam logic [3:0] TX_STRIDE       = 4'h2;
  localparam logic [3:0] TX_ROW_LENGTH   = 4'h3;
  localparam logic [3:0] TX_ROW_STRIDE   = 4'h4;
  localparam logic [3:0] TX_COUNT        = 4'h5;
  localparam logic [3:0] RX_COUNT        = 4'h6;
  localparam logic [3:0] RX_FACE_COUNT   = 4'h7;
  localparam logic [3:0] CORNER_BASE     = 4'h8;
  localparam logic [3:0] CORNER_BLOCK    = 4'h9;
  localparam logic [3:0] CORNER_STRIDE   = 4'hA;
  localparam logic [3:0] CRC_ERRORS      = 4'hB;
  localparam logic [3:0] REPLAYS         = 4'hC;

  // CONFIGURATION DOMAIN
  logic        cfg_reset_n;
  logic        request;                // level handed to the core
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_synced;
  logic        request_start;
  logic        port_ack;
  logic [31:0] port_rdata;

  // CORE DOMAIN
  logic        port_reset_n;           // cfg_rst_n seen in the core domain
  logic        request_synced;
  logic        access_start;
  logic        access_pending;         // the captured request is performed in this cycle
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] response_data;

  logic        write_strobe;
  logic [1:0]  link_write;
  logic        link_read;
  logic        link_index;
  logic [1:0][31:0] link_values;
  logic [31:0] link_value;
  logic [31:0] read_value;
  logic [15:0] revision;
  logic [31:0] status;
  logic [31:0] lane_fill_word;

  logic [8:0]       errors;              // ERRORS bits 9:8 and 6:0
  logic [8:0]       error_set;
  logic [8:0]       error_clear;
  logic             start_write;
  logic             start_ignored;     // ERRORS bit 7
  logic             start_ignored_clear;
  logic [1:0][15:0] crc_errors;
  logic [1:0][15:0] replays;

  logic             file_enable;
  logic             file_clock;
  logic             count_enable;
  logic             count_clock;

  // CONFIGURATION RESET
  hxe_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // REQUEST HOLD
  // A new request waits until the core has dropped the acknowledge of the
  // previous one, which also covers a request cut short by a reset. Nothing is
  // taken in the cycle of cfg_ack, because the pins still hold the answered
  // request then and a core reset can drop the acknowledge before that cycle.
  hxe_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign request_start = cfg_req & ~request & ~acknowledge_synced & ~port_ack;

  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_wdata   <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request    <= 1'b0;
      port_ack   <= 1'b0;
      port_rdata <= '0;
    end else begin
      request    <= request_start | (request & ~acknowledge_synced);
      port_ack   <= request & acknowledge_synced;
      port_rdata <= (request & acknowledge_synced) ? response_data : '0;
    end
  end

  // RESPONSE PINS
  assign cfg_ack   = port_ack & cfg_reset_n;
  assign cfg_rdata = port_rdata & {32{cfg_reset_n}};

  // CORE HANDSHAKE
  hxe_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  // The core can leave reset while the request flop still holds its power-up
  // value, since cfg_rst_n is longer. No access starts until the core has
  // seen cfg_rst_n released, and the request flop is cleared by then.
  hxe_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_reset_n)
  );

  assign access_start = request_synced & port_reset_n & ~acknowledge & ~access_pending;

  // The held request is copied into core registers first, so the crossing
  // path ends at a plain register and the decode gets a full cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      acknowledge    <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_start) begin
        access_write   <= request_write;
        access_address <= request_address;
      end
      acknowledge <= request_synced & (acknowledge | access_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (access_start)
      access_wdata <= request_wdata;
  end

  always_ff @(posedge clk) begin
    if (access_pending)
      response_data <= access_write ? '0 : read_value;
  end

  // ACCESS DECODE
  assign write_strobe  = access_pending & access_write;
  assign link_write[0] = write_strobe & (access_address[7:4] == 4'h1);
  assign link_write[1] = write_strobe & (access_address[7:4] == 4'h2);
  assign link_read     = (access_address[7:4] == 4'h1) | (access_address[7:4] == 4'h2);
  assign link_index    = access_address[5];

  // REGISTER FILE
  // Both gates also open while the core is in reset, because the registers
  // are cleared at the clock edge.
  assign file_enable  = ~rst_n | write_strobe;
  assign count_enable = ~rst_n | (|link_write) | (|crc_error) | (|replay_started);

  hxe_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (file_enable),
    .test_enable (scan_en),
    .gated_clk   (file_clock)
  );

  hxe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge file_clock) begin
    if (!rst_n) begin
      replay_timeout <= 16'd2048;
      corner_count   <= '0;
    end else begin
      if (access_address == REPLAY_TIMEOUT_ADDRESS)
        replay_timeout <= access_wdata[15:0];

      if (access_address == CORNER_COUNT_ADDRESS)
        corner_count <= access_wdata[11:0];
    end
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    always_ff @(posedge file_clock) begin
      if (!rst_n) begin
        tx_address[link]    <= '0;
        tx_stride[link]     <= '0;
        tx_row_length[link] <= '0;
        tx_row_stride[link] <= '0;
        tx_count[link]      <= '0;
        rx_count[link]      <= '0;
        rx_face_count[link] <= '0;
        corner_base[link]   <= '0;
        corner_block[link]  <= '0;
        corner_stride[link] <= '0;
      end else if (link_write[link]) begin
        case (access_address[3:0])
          TX_ADDRESS_LOW:  tx_address[link][31:6]  <= access_wdata[31:6];
          TX_ADDRESS_HIGH: tx_address[link][39:32] <= access_wdata[7:0];
          TX_STRIDE:       tx_stride[link]         <= access_wdata[31:6];
          TX_ROW_LENGTH:   tx_row_length[link]     <= access_wdata[11:0];
          TX_ROW_STRIDE:   tx_row_stride[link]     <= access_wdata[31:6];
          TX_COUNT:        tx_count[link]          <= access_wdata[11:0];
          RX_COUNT:        rx_count[link]          <= access_wdata[11:0];
          RX_FACE_COUNT:   rx_face_count[link]     <= access_wdata[11:0];
          CORNER_BASE:     corner_base[link]       <= access_wdata[11:0];
          CORNER_BLOCK:    corner_block[link]      <= access_wdata[11:0];
          CORNER_STRIDE:   corner_stride[link]     <= access_wdata[11:0];
          default:         ;
        endcase
      end
    end

    // EVENT COUNTERS
    // A write clears a count even when an increment arrives in the same cycle.
    always_ff @(posedge count_clock) begin
      if (!rst_n)
        crc_errors[link] <= '0;
      else if (link_write[link] & (access_address[3:0] == CRC_ERRORS))
        crc_errors[link] <= '0;
      else if (crc_error[link] & (crc_errors[link] != 16'hFFFF))
        crc_errors[link] <= crc_errors[link] + 16'd1;
    end

    always_ff @(posedge count_clock) begin
      if (!rst_n)
        replays[link] <= '0;
      else if (link_write[link] & (access_address[3:0] == REPLAYS))
        replays[link] <= '0;
      else if (replay_started[link] & (replays[link] != 16'hFFFF))
        replays[link] <= replays[link] + 16'd1;
    end
  end

  // START
  // The windows and read counts are taken in the cycle of the write itself.
  assign start_write = write_strobe & (access_address == CONTROL_ADDRESS) & access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      exchange_start <= 1'b0;
    else
      exchange_start <= start_write & ~link_busy[0] & ~link_busy[1];
  end

  // START IGNORED
  // A START write and an ERRORS write are separate accesses, so the set and the clear never meet.
  assign start_ignored_clear = write_strobe & (access_address == ERRORS_ADDRESS) & access_wdata[7];

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_ignored <= 1'b0;
    else
      start_ignored <= (start_ignored & ~start_ignored_clear) | (start_write & (link_busy[0] | link_busy[1]));
  end

  // STICKY ERRORS
  // A new error wins over a clear of the same bit in the same cycle.
  assign error_set   = {link_down, lock_lost, axi_response_error, round_nan, round_saturated};
  assign error_clear = (write_strobe & (access_address == ERRORS_ADDRESS)) ? {access_wdata[9:8], access_wdata[6:0]} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= (errors & ~error_clear) | error_set;
  end

  // READ MULTIPLEXER
  assign status = {15'b0,
                   link_busy,
                   armed,
                   corner_done,
                   rx_done,
                   tx_done,
                   aligned,
                   lane_running,
                   link_up};

  assign lane_fill_word = {3'b0, lane_fill[3],
                           3'b0, lane_fill[2],
                           3'b0, lane_fill[1],
                           3'b0, lane_fill[0]};

  for (genvar link = 0; link < 2; link++) begin : g_read
    always_comb begin
      case (access_address[3:0])
        TX_ADDRESS_LOW:  link_values[link] = {tx_address[link][31:6], 6'b0};
        TX_ADDRESS_HIGH: link_values[link] = {24'b0, tx_address[link][39:32]};
        TX_STRIDE:       link_values[link] = {tx_stride[link], 6'b0};
        TX_ROW_LENGTH:   link_values[link] = {20'b0, tx_row_length[link]};
        TX_ROW_STRIDE:   link_values[link] = {tx_row_stride[link], 6'b0};
        TX_COUNT:        link_values[link] = {20'b0, tx_count[link]};
        RX_COUNT:        link_values[link] = {20'b0, rx_count[link]};
        RX_FACE_COUNT:   link_values[link] = {20'b0, rx_face_count[link]};
        CORNER_BASE:     link_values[link] = {20'b0, corner_base[link]};
        CORNER_BLOCK:    link_values[link] = {20'b0, corner_block[link]};
        CORNER_STRIDE:   link_values[link] = {20'b0, corner_stride[link]};
        CRC_ERRORS:      link_values[link] = {16'b0, crc_errors[link]};
        REPLAYS:         link_values[link] = {16'b0, replays[link]};
        default:         link_values[link] = '0;
      endcase
    end
  end

  assign link_value = link_values[link_index];

  // REVISION
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
    hxe_revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_revision_bit (
      .value (revision[bit_index])
    );
  end

  always_comb begin
    case (access_address)
      ID_ADDRESS:             read_value = BLOCK_ID;
      STATUS_ADDRESS:         read_value = status;
      ERRORS_ADDRESS:         read_value = {22'b0, errors[8:7], start_ignored, errors[6:0]};
      REPLAY_TIMEOUT_ADDRESS: read_value = {16'b0, replay_timeout};
      CORNER_COUNT_ADDRESS:   read_value = {20'b0, corner_count};
      LANE_FILL_ADDRESS:      read_value = lane_fill_word;
      REVISION_ADDRESS:       read_value = {16'b0, revision};
      default:                read_value = link_read ? link_value : '0;
    endcase
  end

endmodule
