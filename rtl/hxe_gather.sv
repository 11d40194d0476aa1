// AXI4 read manager that gathers, rounds and buffers the links of both transmitters.
module hxe_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4 READ MANAGER
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [3:0]        axi_arid,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [3:0]        axi_rid,
  input  logic [511:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,

  // LINK CONTROL
  input  logic              exchange_start,
  input  logic [1:0]        reserve_ok,
  input  logic [1:0]        link_down,
  input  logic [1:0]        window_empty,
  output logic [1:0]        reserve,
  output logic [1:0]        reads_outstanding,
  output logic [1:0]        tx_done,

  // SCHEDULE
  input  logic [1:0][39:6]  tx_address,
  input  logic [1:0][31:6]  tx_stride,
  input  logic [1:0][11:0]  tx_row_length,
  input  logic [1:0][31:6]  tx_row_stride,
  input  logic [1:0][11:0]  tx_count,

  // ROUNDED LINKS
  output logic [1:0]        link_valid,
  input  logic [1:0]        link_ready,
  output logic [1:0][191:0] link_data,

  // ERROR PULSES
  output logic              round_saturated,
  output logic              round_nan,
  output logic              axi_response_error
);

  // EXCHANGE END
  // A link that goes Down ends its unfinished exchange there. Its reads stop
  // until the next START, and the beats still owed to it are dropped as after
  // a START. A finished exchange keeps its done flag.
  logic [1:0] abandon;
  logic [1:0] flush;

  assign abandon = link_down & ~tx_done;
  assign flush   = abandon | {2{exchange_start}};

  // ADDRESS GENERATORS
  logic [1:0]       advance;
  logic [1:0]       generator_ready;
  logic [1:0][39:6] next_address;

  for (genvar link = 0; link < 2; link++) begin : g_link
    hxe_address_generator u_address_generator (
      .clk        (clk),
      .rst_n      (rst_n),
      .restart    (exchange_start),
      .advance    (advance[link]),
      .base       (tx_address[link]),
      .stride     (tx_stride[link]),
      .row_length (tx_row_length[link]),
      .row_stride (tx_row_stride[link]),
      .address    (next_address[link]),
      .ready      (generator_ready[link])
    );
  end

  // READ ISSUE
  // A link waits for its generator between reads, so it issues at most once
  // in four cycles and reserve_ok has caught up with its last reserve.
  logic [1:0]       started;
  logic [1:0][11:0] remaining;               // reads still to issue, from TX_COUNT at START
  logic [1:0][6:0]  outstanding;
  logic [1:0]       draining;
  logic [1:0]       eligible;
  logic             issue;
  logic             issue_link;
  logic             last_link;
  logic             arvalid_q;
  logic             arid_q;
  logic [39:6]      araddr_q;
  logic [1:0]       reserve_q;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      eligible[link] = started[link]
                    && (remaining[link] != 12'd0)
                    && !draining[link]
                    && reserve_ok[link]
                    && generator_ready[link]
                    && !flush[link]
                    && !arvalid_q;
    end
  end

  assign issue      = |eligible;
  assign issue_link = (eligible[0] && eligible[1]) ? !last_link : eligible[1];
  assign advance    = issue ? (issue_link ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      arid_q    <= 1'b0;
      last_link <= 1'b0;
      reserve_q <= 2'b00;
    end else begin
      arvalid_q <= issue || (arvalid_q && !axi_arready);
      reserve_q <= advance;
      if (issue) begin
        arid_q    <= issue_link;
        last_link <= issue_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      araddr_q <= next_address[issue_link];
  end

  assign axi_arvalid = arvalid_q && rst_n;
  assign axi_arid    = {3'b000, arid_q};
  assign axi_araddr  = {araddr_q, 6'd0};
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;

  // A reserve made just before a flush belongs to a read whose beat will be
  // dropped, so the transmitter must not count it in its window.
  assign reserve = reserve_q & ~flush;

  // READ DATA REGISTER
  logic         rready_q;
  logic         r0_valid;
  logic         r0_link;
  logic         r0_error;
  logic [383:0] r0_data;
  logic         r0_keep;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r0_valid <= 1'b0;
    else
      r0_valid <= axi_rvalid && rready_q;
  end

  always_ff @(posedge clk) begin
    r0_link  <= axi_rid[0];
    r0_error <= axi_rresp != 2'b00;
    r0_data  <= axi_rdata[383:0];
  end

  // Beats that return after a flush were requested by the ended exchange.
  assign r0_keep = r0_valid && !draining[r0_link] && !flush[r0_link];

  // EXCHANGE AND OUTSTANDING READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started     <= 2'b00;
      remaining   <= '0;
      outstanding <= '0;
      draining    <= 2'b00;
    end else begin
      for (int link = 0; link < 2; link++) begin
        if (exchange_start)
          started[link] <= 1'b1;
        else if (abandon[link])
          started[link] <= 1'b0;

        if (exchange_start)
          remaining[link] <= tx_count[link];
        else if (advance[link])
          remaining[link] <= remaining[link] - 12'd1;

        if (advance[link] && !(r0_valid && (r0_link == 1'(link))))
          outstanding[link] <= outstanding[link] + 7'd1;
        else if (!advance[link] && r0_valid && (r0_link == 1'(link)))
          outstanding[link] <= outstanding[link] - 7'd1;

        if (flush[link])
          draining[link] <= 1'b1;
        else if (outstanding[link] == 7'd0)
          draining[link] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_done <= 2'b00;
    end else begin
      for (int link = 0; link < 2; link++) begin
        tx_done[link] <= started[link]
                      && (remaining[link] == 12'd0)
                      && window_empty[link]
                      && (outstanding[link] == 7'd0)
                      && !draining[link];
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 2; link++)
      reads_outstanding[link] = outstanding[link] != 7'd0;
  end

  // ROUNDING
  logic                s1_valid;
  logic                s1_link;
  logic [11:0][15:0]   rounded;
  logic [11:0]         saturated;
  logic [11:0]         nan;

  for (genvar index = 0; index < 12; index++) begin : g_real
    hxe_fp32_round u_round (
      .clk       (clk),
      .real_in   (r0_data[32*index +: 32]),
      .fixed_out (rounded[index]),
      .saturated (saturated[index]),
      .nan       (nan[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_link  <= 1'b0;
    end else begin
      s1_valid <= r0_keep;
      s1_link  <= r0_link;
    end
  end

  // BEAT BUFFER
  // Four slots shared by both links. Each slot remembers which slots were
  // written before it, so each link leaves in its own order.
  logic              buffer_write;
  logic [3:0]        slot_valid;
  logic [3:0]        slot_link;
  logic [15:0]       slot_older;   // bit 4i+j: slot i was written before slot j
  logic [3:0][191:0] slot_data;
  logic [7:0]        head;         // bits 4L+3:4L, one-hot oldest slot of link L
  logic [3:0]        free_slot;
  logic [3:0]        valid_next;
  logic [3:0]        link_next;
  logic [15:0]       older_next;
  logic [7:0]        head_next;

  assign buffer_write = s1_valid && !flush[s1_link];

  always_comb begin
    free_slot = 4'b0000;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!slot_valid[slot])
        free_slot = 4'b0001 << slot;
    end
  end

  always_comb begin
    valid_next = slot_valid;
    link_next  = slot_link;
    older_next = slot_older;

    for (int link = 0; link < 2; link++) begin
      if (link_valid[link] && link_ready[link])
        valid_next = valid_next & ~head[4*link +: 4];
    end

    for (int slot = 0; slot < 4; slot++) begin
      if (flush[slot_link[slot]])
        valid_next[slot] = 1'b0;
    end

    if (buffer_write) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (free_slot[slot]) begin
          valid_next[slot] = 1'b1;
          link_next[slot]  = s1_link;
          for (int other = 0; other < 4; other++) begin
            older_next[4*slot+other] = 1'b0;
            older_next[4*other+slot] = slot_valid[other];
          end
        end
      end
    end

    for (int link = 0; link < 2; link++) begin
      for (int slot = 0; slot < 4; slot++) begin
        head_next[4*link+slot] = valid_next[slot] && (link_next[slot] == 1'(link));
        for (int other = 0; other < 4; other++) begin
          if (valid_next[other] && (link_next[other] == 1'(link)) && older_next[4*other+slot])
            head_next[4*link+slot] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
      slot_link  <= 4'b0000;
      slot_older <= 16'd0;
      head       <= 8'd0;
    end else begin
      slot_valid <= valid_next;
      slot_link  <= link_next;
      slot_older <= older_next;
      head       <= head_next;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_enable;
    logic         slot_clock;
    logic [191:0] contents;

    assign slot_enable = buffer_write && free_slot[slot];

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock)
      contents <= rounded;

    assign slot_data[slot] = contents;
  end

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      link_valid[link] = (head[4*link +: 4] != 4'b0000) && !flush[link];
      link_data[link]  = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (head[4*link+slot])
          link_data[link] = link_data[link] | slot_data[slot];
      end
    end
  end

  // READ DATA READY
  // Ready is registered, so it counts a beat that may arrive while it is
  // high on top of the occupied slots and the two rounding stages.
  logic [2:0] occupied;
  logic [2:0] committed;

  always_comb begin
    occupied = 3'd0;
    for (int slot = 0; slot < 4; slot++)
      occupied = occupied + {2'd0, slot_valid[slot]};
  end

  assign committed = occupied + {2'd0, r0_valid} + {2'd0, s1_valid} + {2'd0, rready_q};

  always_ff @(posedge clk) begin
    if (!rst_n)
      rready_q <= 1'b1;
    else
      rready_q <= committed <= 3'd3;
  end

  assign axi_rready = rready_q && rst_n;

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_saturated    <= 1'b0;
      round_nan          <= 1'b0;
      axi_response_error <= 1'b0;
    end else begin
      round_saturated    <= buffer_write && (saturated != 12'd0);
      round_nan          <= buffer_write && (nan != 12'd0);
      axi_response_error <= r0_valid && r0_error;
    end
  end

endmodule
