// Corner store that releases edge-region links in release-position order.
module hxe_corner_order (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // RECEIVER WRITES
  input  logic [1:0]        corner_write,
  input  logic [1:0]        corner_fill,
  input  logic [1:0][11:0]  corner_position,
  input  logic [1:0][191:0] corner_data,

  // EXCHANGE
  input  logic              exchange_start,
  input  logic [11:0]       corner_count,

  // STORE STATE
  output logic [11:0]       next_release,
  output logic [127:0]      occupied,

  // CORNER STREAM
  output logic              corner_valid,
  input  logic              corner_ready,
  output logic [191:0]      corner_data_out,
  output logic              corner_done
);

  logic [1:0]        write_pending;
  logic [1:0][6:0]   write_entry;
  logic [1:0][191:0] write_link;

  logic [127:0]      occupied_set;
  logic [127:0]      occupied_clear;
  logic              occupied_enable;
  logic              occupied_clock;

  logic [127:0]      empty;               // occupied entries that hold no link
  logic [127:0]      empty_set;

  logic              started;
  logic              below_count;         // next_release < corner_count, one cycle late
  logic              lookup_valid;
  logic              head_occupied;       // occupied flag of the entry at next_release
  logic              head_empty;
  logic              release_issue;

  logic              store_enable;
  logic              store_write;
  logic [6:0]        store_address;
  logic [191:0]      store_write_data;
  logic [191:0]      store_read_data;

  logic [1:0]        read_delay;
  logic [1:0]        empty_delay;
  logic              read_arrival;
  logic [191:0]      arrival_data;

  logic [1:0]        queue_count;         // links held in the queue or still being read
  logic              head_load;
  logic              tail_valid;
  logic [191:0]      tail_data;
  logic              tail_clock;
  logic              transfer;

  // WRITE CAPTURE
  for (genvar link = 0; link < 2; link++) begin : g_capture
    logic capture_clock;

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (corner_write[link]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      write_entry[link] <= corner_position[link][6:0];
      write_link[link]  <= corner_data[link];
    end
  end

  // Link 0 always gets the store in the next cycle, link 1 waits one more
  // cycle when both links wrote together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending[0] <= corner_write[0];
      write_pending[1] <= corner_write[1] | (write_pending[1] & write_pending[0]);
    end
  end

  // A receiver completes at most one link in eight cycles, so a held write
  // of link 1 is never overtaken by the next one.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(corner_write[1] && write_pending[1]));
  end

  // OCCUPIED FLAGS
  // The flags change only in a cycle of reset, START, a write, a fill or a
  // release, so their gate opens in those cycles alone. The reset opens it
  // because the flags are cleared synchronously.
  assign empty_set = ({127'b0, corner_fill[0]} << corner_position[0][6:0])
                   | ({127'b0, corner_fill[1]} << corner_position[1][6:0]);

  assign occupied_set = ({127'b0, corner_write[0]} << corner_position[0][6:0])
                      | ({127'b0, corner_write[1]} << corner_position[1][6:0])
                      | empty_set;

  assign occupied_clear = {127'b0, release_issue} << next_release[6:0];

  assign occupied_enable = ~rst_n | exchange_start | corner_write[0] | corner_write[1]
                         | corner_fill[0] | corner_fill[1] | release_issue;

  hxe_clock_gate u_occupied_gate (
    .clk         (clk),
    .enable      (occupied_enable),
    .test_enable (scan_en),
    .gated_clk   (occupied_clock)
  );

  always_ff @(posedge occupied_clock) begin
    if (!rst_n) begin
      occupied <= '0;
      empty    <= '0;
    end
    else if (exchange_start) begin
      occupied <= '0;
      empty    <= '0;
    end
    else begin
      occupied <= (occupied & ~occupied_clear) | occupied_set;
      empty    <= (empty & ~occupied_clear) | empty_set;
    end
  end

  // RELEASE POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started      <= 1'b0;
      next_release <= '0;
      below_count  <= 1'b0;
    end else begin
      if (exchange_start)
        started <= 1'b1;

      if (exchange_start)
        next_release <= '0;
      else if (release_issue)
        next_release <= next_release + 12'd1;

      below_count <= next_release < corner_count;
    end
  end

  assign corner_done = started & ~below_count;

  // HEAD LOOKUP
  // The flag of the entry at next_release is registered before it is used,
  // so a lookup made in the cycle of a release or a START is discarded.
  // Flags are only set by writes and cleared by the release itself, so a
  // valid lookup can only be late in seeing a new link, never wrong.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      head_occupied <= 1'b0;
      head_empty    <= 1'b0;
    end else begin
      lookup_valid  <= ~release_issue & ~exchange_start;
      head_occupied <= occupied[next_release[6:0]];
      head_empty    <= empty[next_release[6:0]];
    end
  end

  // STORE ACCESS
  // Link 0's write, then link 1's, then the release read.
  assign release_issue = lookup_valid
                       & head_occupied
                       & started
                       & below_count
                       & ~queue_count[1]
                       & ~write_pending[0]
                       & ~write_pending[1];

  assign store_enable = write_pending[0] | write_pending[1] | release_issue;
  assign store_write  = write_pending[0] | write_pending[1];

  always_comb begin
    if (write_pending[0])
      store_address = write_entry[0];
    else if (write_pending[1])
      store_address = write_entry[1];
    else
      store_address = next_release[6:0];
  end

  assign store_write_data = write_pending[0] ? write_link[0] : write_link[1];

  // CORNER STORE COLUMNS
  hxe_sram_128x64 u_corner_col0 (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data[63:0]),
    .read_data  (store_read_data[63:0])
  );

  hxe_sram_128x64 u_corner_col1 (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data[127:64]),
    .read_data  (store_read_data[127:64])
  );

  hxe_sram_128x64 u_corner_col2 (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data[191:128]),
    .read_data  (store_read_data[191:128])
  );

  // READ PIPELINE
  // An empty entry is read like a link and leaves with every real at 0x8000,
  // a value that rounding never gives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay  <= '0;
      empty_delay <= '0;
    end else begin
      read_delay  <= {read_delay[0], release_issue};
      empty_delay <= {empty_delay[0], release_issue & head_empty};
    end
  end

  assign read_arrival = read_delay[1];
  assign arrival_data = empty_delay[1] ? {12{16'h8000}} : store_read_data;

  // OUTPUT QUEUE
  // Two entries, counted together with the reads in flight, so a read is
  // only issued when its data has a place to go.
  assign transfer  = corner_valid & corner_ready;
  assign head_load = ~corner_valid | corner_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else if (release_issue & ~transfer)
      queue_count <= queue_count + 2'd1;
    else if (transfer & ~release_issue)
      queue_count <= queue_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
      tail_valid   <= 1'b0;
    end else if (head_load) begin
      corner_valid <= tail_valid | read_arrival;
      tail_valid   <= tail_valid & read_arrival;
    end else begin
      tail_valid   <= tail_valid | read_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      corner_data_out <= tail_valid ? tail_data : arrival_data;
  end

  hxe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (read_arrival),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock)
    tail_data <= arrival_data;

endmodule
