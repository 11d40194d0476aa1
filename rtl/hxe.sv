// Gauge-link halo exchange engine of one torus dimension.
module hxe #(
  parameter int MULTIPLIERS = 6,
  parameter int SCAN_CHAINS = 8
) (
  // LANES (west)
  input  logic                   lane0_clk,
  input  logic                   lane0_rst_n,
  input  logic [15:0]            lane0_rxd,
  output logic [15:0]            lane0_txd,
  input  logic                   lane1_clk,
  input  logic                   lane1_rst_n,
  input  logic [15:0]            lane1_rxd,
  output logic [15:0]            lane1_txd,
  input  logic                   lane2_clk,
  input  logic                   lane2_rst_n,
  input  logic [15:0]            lane2_rxd,
  output logic [15:0]            lane2_txd,
  input  logic                   lane3_clk,
  input  logic                   lane3_rst_n,
  input  logic [15:0]            lane3_rxd,
  output logic [15:0]            lane3_txd,

  // AXI4 READ MANAGER (east)
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [3:0]             axi_arid,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [3:0]             axi_rid,
  input  logic [511:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // STAPLE STREAM (east)
  output logic                   staple_valid,
  input  logic                   staple_ready,
  output logic                   staple_link,
  output logic [287:0]           staple_data,

  // CORNER STREAM (east)
  output logic                   corner_valid,
  input  logic                   corner_ready,
  output logic [191:0]           corner_data,

  // REGISTER PORT (north)
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // CORE CLOCK, RESET AND SCAN (south)
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam logic [15:0] SKIP_WORD  = 16'hC35A;
  localparam logic [10:0] FRAME_LAST = 11'd1024;

  // CORE RESET
  logic core_reset_n;

  hxe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  // LANE RECEIVE
  logic [3:0]       lane_word_valid;
  logic [3:0][15:0] lane_word;
  logic [3:0]       lane_frame_start;
  logic [3:0]       lane_running;
  logic [3:0][4:0]  lane_fill;
  logic [3:0]       lane_lock_lost;
  logic [3:0]       lane_locked;               // lock as seen in the core
  logic [1:0]       drop_lock;                 // one request for both lanes of a link

  hxe_lane_rx u_lane_rx0 (
    .lane_clk         (lane0_clk),
    .lane_rst_n       (lane0_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .drop_lock        (drop_lock[0]),
    .lock_synced      (lane_locked[0]),
    .lane_rxd         (lane0_rxd),
    .word_valid       (lane_word_valid[0]),
    .word             (lane_word[0]),
    .word_frame_start (lane_frame_start[0]),
    .running          (lane_running[0]),
    .fill             (lane_fill[0]),
    .lock_lost        (lane_lock_lost[0])
  );

  hxe_lane_rx u_lane_rx1 (
    .lane_clk         (lane1_clk),
    .lane_rst_n       (lane1_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .drop_lock        (drop_lock[0]),
    .lock_synced      (lane_locked[1]),
    .lane_rxd         (lane1_rxd),
    .word_valid       (lane_word_valid[1]),
    .word             (lane_word[1]),
    .word_frame_start (lane_frame_start[1]),
    .running          (lane_running[1]),
    .fill             (lane_fill[1]),
    .lock_lost        (lane_lock_lost[1])
  );

  hxe_lane_rx u_lane_rx2 (
    .lane_clk         (lane2_clk),
    .lane_rst_n       (lane2_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .drop_lock        (drop_lock[1]),
    .lock_synced      (lane_locked[2]),
    .lane_rxd         (lane2_rxd),
    .word_valid       (lane_word_valid[2]),
    .word             (lane_word[2]),
    .word_frame_start (lane_frame_start[2]),
    .running          (lane_running[2]),
    .fill             (lane_fill[2]),
    .lock_lost        (lane_lock_lost[2])
  );

  hxe_lane_rx u_lane_rx3 (
    .lane_clk         (lane3_clk),
    .lane_rst_n       (lane3_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .drop_lock        (drop_lock[1]),
    .lock_synced      (lane_locked[3]),
    .lane_rxd         (lane3_rxd),
    .word_valid       (lane_word_valid[3]),
    .word             (lane_word[3]),
    .word_frame_start (lane_frame_start[3]),
    .running          (lane_running[3]),
    .fill             (lane_fill[3]),
    .lock_lost        (lane_lock_lost[3])
  );

  // CONFIGURATION
  logic             exchange_start;
  logic [15:0]      replay_timeout;
  logic [11:0]      corner_count;
  logic [1:0][39:6] tx_address;
  logic [1:0][31:6] tx_stride;
  logic [1:0][11:0] tx_row_length;
  logic [1:0][31:6] tx_row_stride;
  logic [1:0][11:0] tx_count;
  logic [1:0][11:0] rx_count;
  logic [1:0][11:0] rx_face_count;
  logic [1:0][11:0] corner_base;
  logic [1:0][11:0] corner_block;
  logic [1:0][11:0] corner_stride;

  // LINK SIGNALS
  logic [1:0]        aligned;
  logic [1:0]        ack_valid;
  logic [1:0][6:0]   ack_value;
  logic [1:0]        nak_received;
  logic [1:0][6:0]   nak_value;
  logic [1:0]        init_received;
  logic [1:0]        init_ack_received;
  logic [1:0]        nak_request;
  logic [1:0][6:0]   expected;
  logic [1:0]        halo_write;
  logic [1:0][191:0] halo_data;
  logic [1:0]        halo_full;
  logic [1:0]        corner_write;
  logic [1:0]        corner_fill;
  logic [1:0][11:0]  corner_position;
  logic [1:0][191:0] corner_link;
  logic [1:0]        armed;
  logic [1:0]        rx_done;
  logic [1:0]        crc_error;

  logic [1:0]        link_ready;
  logic [1:0]        reserve_ok;
  logic [1:0]        window_empty;
  logic [1:0]        link_up;
  logic [1:0]        link_down;
  logic [1:0]        up_on_traffic;
  logic [1:0]        replay_started;
  logic [3:0][15:0]  tx_word;                // lane order

  logic [1:0]        reserve;
  logic [1:0]        link_valid;
  logic [1:0][191:0] link_data;
  logic [1:0]        reads_outstanding;
  logic [1:0]        tx_done;
  logic [1:0]        link_busy;
  logic              round_saturated;
  logic              round_nan;
  logic              axi_response_error;

  logic [11:0]       corner_next_release;
  logic [127:0]      corner_occupied;
  logic              corner_done;
  logic              corner_valid_out;

  logic [10:0]       frame_position;

  // FLIT RECEIVE
  hxe_flit_rx u_flit_rx0 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .even_valid          (lane_word_valid[0]),
    .even_word           (lane_word[0]),
    .even_frame_start    (lane_frame_start[0]),
    .even_running        (lane_running[0]),
    .odd_valid           (lane_word_valid[1]),
    .odd_word            (lane_word[1]),
    .odd_frame_start     (lane_frame_start[1]),
    .odd_running         (lane_running[1]),
    .even_locked         (lane_locked[0]),
    .odd_locked          (lane_locked[1]),
    .drop_lock           (drop_lock[0]),
    .link_up             (link_up[0]),
    .link_down           (link_down[0]),
    .up_on_traffic       (up_on_traffic[0]),
    .exchange_start      (exchange_start),
    .rx_count            (rx_count[0]),
    .rx_face_count       (rx_face_count[0]),
    .corner_base         (corner_base[0]),
    .corner_block        (corner_block[0]),
    .corner_stride       (corner_stride[0]),
    .halo_full           (halo_full[0]),
    .corner_next_release (corner_next_release),
    .corner_occupied     (corner_occupied),
    .aligned             (aligned[0]),
    .ack_valid           (ack_valid[0]),
    .ack_value           (ack_value[0]),
    .nak_received        (nak_received[0]),
    .nak_value           (nak_value[0]),
    .init_received       (init_received[0]),
    .init_ack_received   (init_ack_received[0]),
    .nak_request         (nak_request[0]),
    .expected            (expected[0]),
    .halo_write          (halo_write[0]),
    .halo_data           (halo_data[0]),
    .corner_write        (corner_write[0]),
    .corner_fill         (corner_fill[0]),
    .corner_position     (corner_position[0]),
    .corner_data         (corner_link[0]),
    .armed               (armed[0]),
    .rx_done             (rx_done[0]),
    .crc_error           (crc_error[0])
  );

  hxe_flit_rx u_flit_rx1 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .even_valid          (lane_word_valid[2]),
    .even_word           (lane_word[2]),
    .even_frame_start    (lane_frame_start[2]),
    .even_running        (lane_running[2]),
    .odd_valid           (lane_word_valid[3]),
    .odd_word            (lane_word[3]),
    .odd_frame_start     (lane_frame_start[3]),
    .odd_running         (lane_running[3]),
    .even_locked         (lane_locked[2]),
    .odd_locked          (lane_locked[3]),
    .drop_lock           (drop_lock[1]),
    .link_up             (link_up[1]),
    .link_down           (link_down[1]),
    .up_on_traffic       (up_on_traffic[1]),
    .exchange_start      (exchange_start),
    .rx_count            (rx_count[1]),
    .rx_face_count       (rx_face_count[1]),
    .corner_base         (corner_base[1]),
    .corner_block        (corner_block[1]),
    .corner_stride       (corner_stride[1]),
    .halo_full           (halo_full[1]),
    .corner_next_release (corner_next_release),
    .corner_occupied     (corner_occupied),
    .aligned             (aligned[1]),
    .ack_valid           (ack_valid[1]),
    .ack_value           (ack_value[1]),
    .nak_received        (nak_received[1]),
    .nak_value           (nak_value[1]),
    .init_received       (init_received[1]),
    .init_ack_received   (init_ack_received[1]),
    .nak_request         (nak_request[1]),
    .expected            (expected[1]),
    .halo_write          (halo_write[1]),
    .halo_data           (halo_data[1]),
    .corner_write        (corner_write[1]),
    .corner_fill         (corner_fill[1]),
    .corner_position     (corner_position[1]),
    .corner_data         (corner_link[1]),
    .armed               (armed[1]),
    .rx_done             (rx_done[1]),
    .crc_error           (crc_error[1])
  );

  // FRAME COUNTER
  // Position 0 is the skip word cycle of all four lanes, 1 to 1024 carry data.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      frame_position <= '0;
    else if (frame_position == FRAME_LAST)
      frame_position <= '0;
    else
      frame_position <= frame_position + 11'd1;
  end

  // FLIT TRANSMIT
  hxe_flit_tx u_flit_tx0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .frame_position    (frame_position),
    .ack_valid         (ack_valid[0]),
    .ack_value         (ack_value[0]),
    .nak_received      (nak_received[0]),
    .nak_value         (nak_value[0]),
    .init_received     (init_received[0]),
    .init_ack_received (init_ack_received[0]),
    .nak_request       (nak_request[0]),
    .expected          (expected[0]),
    .link_valid        (link_valid[0]),
    .link_data         (link_data[0]),
    .reserve           (reserve[0]),
    .replay_timeout    (replay_timeout),
    .link_ready        (link_ready[0]),
    .reserve_ok        (reserve_ok[0]),
    .window_empty      (window_empty[0]),
    .link_up           (link_up[0]),
    .link_down         (link_down[0]),
    .up_on_traffic     (up_on_traffic[0]),
    .replay_started    (replay_started[0]),
    .even_txd          (tx_word[0]),
    .odd_txd           (tx_word[1])
  );

  hxe_flit_tx u_flit_tx1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .frame_position    (frame_position),
    .ack_valid         (ack_valid[1]),
    .ack_value         (ack_value[1]),
    .nak_received      (nak_received[1]),
    .nak_value         (nak_value[1]),
    .init_received     (init_received[1]),
    .init_ack_received (init_ack_received[1]),
    .nak_request       (nak_request[1]),
    .expected          (expected[1]),
    .link_valid        (link_valid[1]),
    .link_data         (link_data[1]),
    .reserve           (reserve[1]),
    .replay_timeout    (replay_timeout),
    .link_ready        (link_ready[1]),
    .reserve_ok        (reserve_ok[1]),
    .window_empty      (window_empty[1]),
    .link_up           (link_up[1]),
    .link_down         (link_down[1]),
    .up_on_traffic     (up_on_traffic[1]),
    .replay_started    (replay_started[1]),
    .even_txd          (tx_word[2]),
    .odd_txd           (tx_word[3])
  );

  // TRANSMIT OUTPUT REGISTERS
  logic [3:0][15:0] txd_register;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      txd_register <= '0;
    else if (frame_position == '0)
      txd_register <= {4{SKIP_WORD}};
    else
      txd_register <= tx_word;
  end

  // The words fall to zero in the first cycle of a core reset, with the
  // handshake outputs, rather than one edge later.
  assign lane0_txd = txd_register[0] & {16{core_reset_n}};
  assign lane1_txd = txd_register[1] & {16{core_reset_n}};
  assign lane2_txd = txd_register[2] & {16{core_reset_n}};
  assign lane3_txd = txd_register[3] & {16{core_reset_n}};

  // GATHER
  // The gather gates axi_arvalid and axi_rready with the core reset itself.
  hxe_gather u_gather (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .exchange_start     (exchange_start),
    .reserve_ok         (reserve_ok),
    .link_down          (link_down),
    .window_empty       (window_empty),
    .reserve            (reserve),
    .reads_outstanding  (reads_outstanding),
    .tx_done            (tx_done),
    .tx_address         (tx_address),
    .tx_stride          (tx_stride),
    .tx_row_length      (tx_row_length),
    .tx_row_stride      (tx_row_stride),
    .tx_count           (tx_count),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .link_data          (link_data),
    .round_saturated    (round_saturated),
    .round_nan          (round_nan),
    .axi_response_error (axi_response_error)
  );

  // RECONSTRUCTION
  // The reconstruction gates staple_valid with the core reset itself.
  hxe_reconstruct #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_reconstruct (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .halo_write   (halo_write),
    .halo_data    (halo_data),
    .staple_ready (staple_ready),
    .halo_full    (halo_full),
    .staple_valid (staple_valid),
    .staple_link  (staple_link),
    .staple_data  (staple_data)
  );

  // CORNER ORDERING
  hxe_corner_order u_corner_order (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .corner_write    (corner_write),
    .corner_fill     (corner_fill),
    .corner_position (corner_position),
    .corner_data     (corner_link),
    .exchange_start  (exchange_start),
    .corner_count    (corner_count),
    .next_release    (corner_next_release),
    .occupied        (corner_occupied),
    .corner_valid    (corner_valid_out),
    .corner_ready    (corner_ready),
    .corner_data_out (corner_data),
    .corner_done     (corner_done)
  );

  assign corner_valid = corner_valid_out & core_reset_n;

  // REGISTER PORT
  assign link_busy = ~window_empty | reads_outstanding;

  hxe_cfg u_cfg (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .exchange_start     (exchange_start),
    .replay_timeout     (replay_timeout),
    .corner_count       (corner_count),
    .tx_address         (tx_address),
    .tx_stride          (tx_stride),
    .tx_row_length      (tx_row_length),
    .tx_row_stride      (tx_row_stride),
    .tx_count           (tx_count),
    .rx_count           (rx_count),
    .rx_face_count      (rx_face_count),
    .corner_base        (corner_base),
    .corner_block       (corner_block),
    .corner_stride      (corner_stride),
    .link_up            (link_up),
    .lane_running       (lane_running),
    .aligned            (aligned),
    .tx_done            (tx_done),
    .rx_done            (rx_done),
    .corner_done        (corner_done),
    .armed              (armed),
    .link_busy          (link_busy),
    .lane_fill          (lane_fill),
    .round_saturated    (round_saturated),
    .round_nan          (round_nan),
    .axi_response_error (axi_response_error),
    .lock_lost          (lane_lock_lost),
    .crc_error          (crc_error),
    .replay_started     (replay_started),
    .link_down          (link_down)
  );

  // SCAN
  // The flow replaces the scan ports' ties when it stitches the chains.
  assign scan_out = '0;

endmodule
