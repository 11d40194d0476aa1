// Receive halo rings and third-row reconstruction for the staple stream.
module hxe_reconstruct #(
  parameter int MULTIPLIERS = 6   // 6 to 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // HALO WRITES
  input  logic [1:0]        halo_write,
  input  logic [1:0][191:0] halo_data,
  output logic [1:0]        halo_full,

  // STAPLE STREAM
  output logic              staple_valid,
  input  logic              staple_ready,
  output logic              staple_link,
  output logic [287:0]      staple_data
);

  localparam int PHASES = (24 + MULTIPLIERS - 1) / MULTIPLIERS;

  // OUTPUT QUEUE DEPTH
  // A queue entry is a credit for one halo read. It returns when the rebuilt
  // link leaves for an output slot, PHASES + 9 cycles after its read at the
  // earliest, so the queue holds enough entries for one read every PHASES
  // cycles over that loop (4 entries at 6 to 11 multipliers, 6 at 12).
  localparam int CREDIT_LOOP = PHASES + 9;
  localparam int ENTRIES     = (CREDIT_LOOP + PHASES - 1) / PHASES;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int CREDIT_BITS = $clog2(ENTRIES + 1);

  typedef logic [ENTRY_BITS-1:0] entry_t;

  function automatic entry_t next_entry(entry_t entry);
    if (entry == entry_t'(ENTRIES - 1))
      return '0;
    return entry + 1'b1;
  endfunction

  // PRODUCT SCHEDULE
  // Product p is term p div 6 of part p mod 6 (re and im of u2[0], u2[1],
  // u2[2]). Multiplier p mod MULTIPLIERS computes it in phase
  // p div MULTIPLIERS, so a part takes at most two products a phase.
  function automatic int first_factor(int product);
    int part;
    int term;
    int row;
    part = product % 6;
    term = product / 6;
    row  = part / 2;
    if (term < 2)
      return 2 * ((row + 1) % 3) + term;
    return 2 * ((row + 2) % 3) + term - 2;
  endfunction

  function automatic int second_factor(int product);
    int part;
    int term;
    int row;
    int imaginary;
    part      = product % 6;
    term      = product / 6;
    row       = part / 2;
    imaginary = part % 2;
    if (term < 2)
      return 6 + 2 * ((row + 2) % 3) + ((term + imaginary) % 2);
    return 6 + 2 * ((row + 1) % 3) + ((term + imaginary) % 2);
  endfunction

  function automatic logic product_negative(int product);
    int part;
    int term;
    part = product % 6;
    term = product / 6;
    if (part % 2 == 0)
      return (term == 1) || (term == 2);
    return term < 2;
  endfunction

  function automatic int scheduled_product(int multiplier, int phase);
    if (phase * MULTIPLIERS + multiplier < 24)
      return phase * MULTIPLIERS + multiplier;
    return multiplier;
  endfunction

  function automatic int feeding_multiplier(int part, int phase, int slot);
    int multiplier;
    multiplier = ((part - phase * MULTIPLIERS) % 6 + 6) % 6 + 6 * slot;
    if ((multiplier < MULTIPLIERS) && (phase * MULTIPLIERS + multiplier < 24))
      return multiplier;
    return -1;
  endfunction

  function automatic logic [67:0] compress(logic [33:0] first, logic [33:0] second, logic [33:0] third);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // HALO RINGS
  logic [1:0][8:0]   occupancy;
  logic [1:0][7:0]   write_pointer;
  logic [1:0][7:0]   read_pointer;
  logic [1:0]        read_issue;
  logic [1:0]        halo_enable;
  logic [1:0][7:0]   halo_address;
  logic [1:0][191:0] halo_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        if (halo_write[link])
          write_pointer[link] <= write_pointer[link] + 8'd1;
        if (read_issue[link])
          read_pointer[link] <= read_pointer[link] + 8'd1;
        if (halo_write[link] && !read_issue[link])
          occupancy[link] <= occupancy[link] + 9'd1;
        else if (!halo_write[link] && read_issue[link])
          occupancy[link] <= occupancy[link] - 9'd1;
      end
    end
  end

  for (genvar link = 0; link < 2; link++) begin : g_ring
    assign halo_full[link]    = occupancy[link][8];
    assign halo_enable[link]  = halo_write[link] || read_issue[link];
    assign halo_address[link] = halo_write[link] ? write_pointer[link] : read_pointer[link];
  end

  hxe_sram_256x64 u_halo0_col0 (
    .clk        (clk),
    .enable     (halo_enable[0]),
    .write      (halo_write[0]),
    .address    (halo_address[0]),
    .write_data (halo_data[0][63:0]),
    .read_data  (halo_read_data[0][63:0])
  );

  hxe_sram_256x64 u_halo0_col1 (
    .clk        (clk),
    .enable     (halo_enable[0]),
    .write      (halo_write[0]),
    .address    (halo_address[0]),
    .write_data (halo_data[0][127:64]),
    .read_data  (halo_read_data[0][127:64])
  );

  hxe_sram_256x64 u_halo0_col2 (
    .clk        (clk),
    .enable     (halo_enable[0]),
    .write      (halo_write[0]),
    .address    (halo_address[0]),
    .write_data (halo_data[0][191:128]),
    .read_data  (halo_read_data[0][191:128])
  );

  hxe_sram_256x64 u_halo1_col0 (
    .clk        (clk),
    .enable     (halo_enable[1]),
    .write      (halo_write[1]),
    .address    (halo_address[1]),
    .write_data (halo_data[1][63:0]),
    .read_data  (halo_read_data[1][63:0])
  );

  hxe_sram_256x64 u_halo1_col1 (
    .clk        (clk),
    .enable     (halo_enable[1]),
    .write      (halo_write[1]),
    .address    (halo_address[1]),
    .write_data (halo_data[1][127:64]),
    .read_data  (halo_read_data[1][127:64])
  );

  hxe_sram_256x64 u_halo1_col2 (
    .clk        (clk),
    .enable     (halo_enable[1]),
    .write      (halo_write[1]),
    .address    (halo_address[1]),
    .write_data (halo_data[1][191:128]),
    .read_data  (halo_read_data[1][191:128])
  );

  // READ ISSUE
  // The links take turns. A read that meets a write of its link waits
  // rather than passing the turn, and reads are spaced by the phases of
  // the multipliers so that the operand register is free when data returns.
  logic [1:0]             waiting;
  logic                   read_link;
  logic                   read_go;
  logic                   last_read_link;
  logic [1:0]             read_wait;
  logic [CREDIT_BITS-1:0] credits;
  entry_t                 tail;
  entry_t                 head;
  logic                   move;
  logic                   r1_valid;
  logic                   r1_link;
  entry_t                 r1_entry;
  logic                   r2_valid;
  logic                   r2_link;
  entry_t                 r2_entry;

  always_comb begin
    for (int link = 0; link < 2; link++)
      waiting[link] = occupancy[link] != 9'd0;
  end

  assign read_link  = (waiting[0] && waiting[1]) ? !last_read_link : waiting[1];
  assign read_go    = (waiting != 2'b00) && !halo_write[read_link] && (credits != '0) && (read_wait == 2'd0);
  assign read_issue = read_go ? (read_link ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_link <= 1'b0;
      read_wait      <= 2'd0;
      tail           <= '0;
      r1_valid       <= 1'b0;
      r1_link        <= 1'b0;
      r1_entry       <= '0;
      r2_valid       <= 1'b0;
      r2_link        <= 1'b0;
      r2_entry       <= '0;
    end else begin
      if (read_go) begin
        last_read_link <= read_link;
        read_wait      <= 2'(PHASES - 1);
        tail           <= next_entry(tail);
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
      r1_valid <= read_go;
      r1_link  <= read_link;
      r1_entry <= tail;
      r2_valid <= r1_valid;
      r2_link  <= r1_link;
      r2_entry <= r1_entry;
    end
  end

  // OPERAND REGISTER
  logic [191:0] returned;
  logic [191:0] operands;
  logic         active;
  logic [1:0]   phase;
  entry_t       operand_entry;
  logic         operand_clock;

  assign returned = r2_link ? halo_read_data[1] : halo_read_data[0];

  hxe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock)
    operands <= returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      phase         <= 2'd0;
      operand_entry <= '0;
    end else if (r2_valid) begin
      active        <= 1'b1;
      phase         <= 2'd0;
      operand_entry <= r2_entry;
    end else if (active && (phase == 2'(PHASES - 1))) begin
      active <= 1'b0;
    end else if (active) begin
      phase <= phase + 2'd1;
    end
  end

  // MULTIPLIERS
  logic [MULTIPLIERS-1:0][15:0]               multiplicand;
  logic [MULTIPLIERS-1:0][15:0]               multiplier;
  logic [MULTIPLIERS-1:0]                     negate;
  logic [MULTIPLIERS-1:0][33:0]               product_sum;
  logic [MULTIPLIERS-1:0][33:0]               product_carry;
  logic [MULTIPLIERS-1:0][3:0][15:0]         multiplicand_option;
  logic [MULTIPLIERS-1:0][3:0][15:0]         multiplier_option;
  logic [MULTIPLIERS-1:0][3:0]               negate_option;

  for (genvar unit = 0; unit < MULTIPLIERS; unit++) begin : g_multiplier
    for (genvar option = 0; option < 4; option++) begin : g_phase
      localparam int PRODUCT = scheduled_product(unit, option < PHASES ? option : 0);
      assign multiplicand_option[unit][option] = operands[16*first_factor(PRODUCT) +: 16];
      assign multiplier_option[unit][option]   = operands[16*second_factor(PRODUCT) +: 16];
      assign negate_option[unit][option]       = product_negative(PRODUCT);
    end

    assign multiplicand[unit] = multiplicand_option[unit][phase];
    assign multiplier[unit]   = multiplier_option[unit][phase];
    assign negate[unit]       = negate_option[unit][phase];

    hxe_multiplier u_multiplier (
      .clk           (clk),
      .multiplicand  (multiplicand[unit]),
      .multiplier    (multiplier[unit]),
      .negate        (negate[unit]),
      .product_sum   (product_sum[unit]),
      .product_carry (product_carry[unit])
    );
  end

  logic       m1_valid;
  logic [1:0] m1_phase;
  entry_t     m1_entry;
  logic       m2_valid;
  logic [1:0] m2_phase;
  entry_t     m2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_phase <= 2'd0;
      m1_entry <= '0;
      m2_valid <= 1'b0;
      m2_phase <= 2'd0;
      m2_entry <= '0;
    end else begin
      m1_valid <= active;
      m1_phase <= phase;
      m1_entry <= operand_entry;
      m2_valid <= m1_valid;
      m2_phase <= m1_phase;
      m2_entry <= m1_entry;
    end
  end

  // ACCUMULATION
  // Each part is kept in carry-save form over the phases, so no carry
  // propagates until the last product of the link has been added.
  logic [5:0][1:0][3:0][33:0]       source_sum;
  logic [5:0][1:0][3:0][33:0]       source_carry;
  logic [5:0][1:0][33:0]             arriving_sum;
  logic [5:0][1:0][33:0]             arriving_carry;
  logic [5:0][33:0]                  accumulator_sum;
  logic [5:0][33:0]                  accumulator_carry;
  logic [5:0][33:0]                  accumulated_sum;
  logic [5:0][33:0]                  accumulated_carry;
  logic                              accumulated_valid;
  entry_t                            accumulated_entry;

  for (genvar part = 0; part < 6; part++) begin : g_part
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar option = 0; option < 4; option++) begin : g_phase
        localparam int SOURCE = option < PHASES ? feeding_multiplier(part, option, slot) : -1;
        if (SOURCE >= 0) begin : g_used
          assign source_sum[part][slot][option]   = product_sum[SOURCE];
          assign source_carry[part][slot][option] = product_carry[SOURCE];
        end else begin : g_unused
          assign source_sum[part][slot][option]   = 34'd0;
          assign source_carry[part][slot][option] = 34'd0;
        end
      end

      assign arriving_sum[part][slot]   = source_sum[part][slot][m2_phase];
      assign arriving_carry[part][slot] = source_carry[part][slot][m2_phase];
    end

    logic [33:0] previous_sum;
    logic [33:0] previous_carry;
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;
    logic [33:0] third_sum;
    logic [33:0] third_carry;

    assign previous_sum                = (m2_phase == 2'd0) ? 34'd0 : accumulator_sum[part];
    assign previous_carry              = (m2_phase == 2'd0) ? 34'd0 : accumulator_carry[part];
    assign {first_sum, first_carry}    = compress(previous_sum, previous_carry, arriving_sum[part][0]);
    assign {second_sum, second_carry}  = compress(arriving_carry[part][0], arriving_sum[part][1], arriving_carry[part][1]);
    assign {third_sum, third_carry}    = compress(first_sum, first_carry, second_sum);
    assign {accumulated_sum[part], accumulated_carry[part]} = compress(third_sum, third_carry, second_carry);
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      accumulator_sum   <= accumulated_sum;
      accumulator_carry <= accumulated_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulated_valid <= 1'b0;
      accumulated_entry <= '0;
    end else begin
      accumulated_valid <= m2_valid && (m2_phase == 2'(PHASES - 1));
      accumulated_entry <= m2_entry;
    end
  end

  // FINAL ADDITION
  // The 34-bit carry-propagate add is split over two cycles, low half first.
  logic [5:0][16:0] low_sum;
  logic [5:0]       low_carry;
  logic [5:0][16:0] high_sum_operand;
  logic [5:0][16:0] high_carry_operand;
  logic             low_valid;
  entry_t           low_entry;

  logic [5:0][19:0] quotient;       // total divided by 2^14, rounded down
  logic [5:0]       round_up;
  logic             quotient_valid;
  entry_t           quotient_entry;
  logic [5:0][16:0] high_sum;

  for (genvar part = 0; part < 6; part++) begin : g_final
    always_ff @(posedge clk) begin
      {low_carry[part], low_sum[part]} <= {1'b0, accumulator_sum[part][16:0]} + {1'b0, accumulator_carry[part][16:0]};
      high_sum_operand[part]           <= accumulator_sum[part][33:17];
      high_carry_operand[part]         <= accumulator_carry[part][33:17];
    end

    assign high_sum[part] = high_sum_operand[part] + high_carry_operand[part] + {16'd0, low_carry[part]};

    // Ties round away from zero: a negative total rounds up only above the half.
    always_ff @(posedge clk) begin
      quotient[part] <= {high_sum[part], low_sum[part][16:14]};
      round_up[part] <= low_sum[part][13] && ((low_sum[part][12:0] != 13'd0) || !high_sum[part][16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid      <= 1'b0;
      low_entry      <= '0;
      quotient_valid <= 1'b0;
      quotient_entry <= '0;
    end else begin
      low_valid      <= accumulated_valid;
      low_entry      <= accumulated_entry;
      quotient_valid <= low_valid;
      quotient_entry <= low_entry;
    end
  end

  // ROUNDING AND SATURATION
  logic [5:0][15:0] third_row;

  for (genvar part = 0; part < 6; part++) begin : g_saturate
    logic        positive_overflow;
    logic        negative_overflow;
    logic [15:0] rounded;

    assign positive_overflow = !quotient[part][19]
                            && ((quotient[part][18:15] != 4'd0) || ((quotient[part][14:0] == 15'h7FFF) && round_up[part]));
    assign negative_overflow = quotient[part][19]
                            && ((quotient[part][18:15] != 4'hF) || ((quotient[part][14:0] == 15'd0) && !round_up[part]));
    assign rounded           = quotient[part][15:0] + {15'd0, round_up[part]};
    assign third_row[part]   = positive_overflow ? 16'h7FFF : negative_overflow ? 16'h8001 : rounded;
  end

  // OUTPUT QUEUE
  // An entry is taken when its read is issued, filled with the received
  // reals when they return and with the third row when it is rounded.
  logic [ENTRIES-1:0][287:0] entry_data;
  logic [ENTRIES-1:0]        entry_link;
  logic [ENTRIES-1:0]        entry_done;
  logic [1:0]                out_full;
  logic [1:0]                out_link;
  logic [1:0][287:0]         out_data;
  logic                      write_slot;
  logic                      read_slot;
  logic                      transfer;

  // Two output slots, so that no load enable of the 288 data flops waits for
  // staple_ready, which arrives late in the cycle from the staple engine.
  assign move     = entry_done[head] && !out_full[write_slot];
  assign transfer = out_full[read_slot] && staple_ready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         received_enable;
    logic         received_clock;
    logic [191:0] received;
    logic         rebuilt_enable;
    logic         rebuilt_clock;
    logic [95:0]  rebuilt;

    assign received_enable = r2_valid && (r2_entry == entry_t'(entry));
    assign rebuilt_enable  = quotient_valid && (quotient_entry == entry_t'(entry));

    hxe_clock_gate u_received_gate (
      .clk         (clk),
      .enable      (received_enable),
      .test_enable (scan_en),
      .gated_clk   (received_clock)
    );

    hxe_clock_gate u_rebuilt_gate (
      .clk         (clk),
      .enable      (rebuilt_enable),
      .test_enable (scan_en),
      .gated_clk   (rebuilt_clock)
    );

    always_ff @(posedge received_clock)
      received <= returned;

    always_ff @(posedge rebuilt_clock)
      rebuilt <= third_row;

    assign entry_data[entry] = {rebuilt, received};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_link <= '0;
      entry_done <= '0;
      head       <= '0;
      credits    <= CREDIT_BITS'(ENTRIES);
      out_full   <= '0;
      out_link   <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (r2_valid && (r2_entry == entry_t'(entry)))
          entry_link[entry] <= r2_link;
        if (quotient_valid && (quotient_entry == entry_t'(entry)))
          entry_done[entry] <= 1'b1;
        else if (move && (head == entry_t'(entry)))
          entry_done[entry] <= 1'b0;
      end

      if (move && !read_go)
        credits <= credits + 1'b1;
      else if (!move && read_go)
        credits <= credits - 1'b1;

      if (move) begin
        head                 <= next_entry(head);
        write_slot           <= !write_slot;
        out_link[write_slot] <= entry_link[head];
      end

      if (transfer)
        read_slot <= !read_slot;

      for (int slot = 0; slot < 2; slot++) begin
        if (move && (write_slot == 1'(slot)))
          out_full[slot] <= 1'b1;
        else if (transfer && (read_slot == 1'(slot)))
          out_full[slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_out_slot
    always_ff @(posedge clk) begin
      if (move && (write_slot == 1'(slot)))
        out_data[slot] <= entry_data[head];
    end
  end

  assign staple_valid = out_full[read_slot] && rst_n;
  assign staple_link  = out_link[read_slot];
  assign staple_data  = out_data[read_slot];

endmodule
