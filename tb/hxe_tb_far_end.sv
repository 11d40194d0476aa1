`timescale 1ns/1fs

module hxe_tb_far_end
  import hxe_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        tx_clk,          // far end clock, also the recovered clock of its lanes
  output logic [15:0] even_word,       // to lane 2 LINK
  output logic [15:0] odd_word,        // to lane 2 LINK + 1
  output logic        frame_start,     // both words are the skip word at frame position 0
  input  logic        core_clk,
  input  logic        core_rst_n,      // near end reset pin, excuses a framing break
  input  logic [15:0] dut_even_word,
  input  logic [15:0] dut_odd_word
);

  typedef enum int {EVENT_ACK, EVENT_NAK, EVENT_INIT, EVENT_INIT_ACK} event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [6:0]  value;
  } link_event_t;

  // DATA
  logic [191:0] send_links[LINKS_PER_SIDE];
  logic [191:0] expect_links[LINKS_PER_SIDE];
  logic [191:0] all_rx_links[2 * LINKS_PER_SIDE];
  logic [191:0] all_tx_links[2 * LINKS_PER_SIDE];

  // SETTINGS
  int  send_total;        // links this end sends (near end RX_COUNT)
  int  receive_total;     // links this end stores (near end TX_COUNT)
  int  replay_timeout;
  int  replay_slot;       // flit slot of the frame at which a replay starts, -1 for at once
  int  line_delay;        // core cycles from near end txd to this receiver
  bit  refuse;            // withhold acknowledgements by refusing every link
  int  refuse_at;         // start refusing at this link position, -1 for never
  bit  pause;             // send no new data
  int  send_limit;        // send no data A of this exchange position or later, -1 for no limit
  int  tx_offset;         // send_links entry of the exchange's first link
  int  rx_offset;         // expect_links entry of the near end's first link
  bit  corrupt_init_acks;     // this end's INIT acknowledges until it goes up
  bit  corrupt_near_init_acks; // the near end's INIT acknowledges until this end goes up
  bit  corrupt_near_inits;     // the near end's INIT flits until this end goes up
  int  ack_limit;         // highest acknowledgement sent while up (absolute link index), -1 for none
  int  ack_release_slot;  // flit slot from which ack_limit takes ack_release_limit, -1 for none
  int  ack_release_limit;
  int  corrupt_flits;     // flits still to send with a bit flipped, whatever their kind
  bit  hold_unlocked;     // the receiver takes nothing from the line, as while its lanes search after a reset

  // TRANSMIT STATE (tx_clk)
  bit          up;
  bit          heard;
  bit          received_init_ack;
  bit          sent_init_ack;
  int          unacked;           // absolute counts since the link came up, sequence in bits 6:0
  int          next;
  int          sent;
  bit          tx_started;        // an exchange runs on the transmit side
  int          tx_base;           // count of the exchange's first link
  bit          start_pending;     // START taken while down
  bit          replay_running;
  int          replay_from;
  bit          replay_waiting;
  int          timer;
  bit          pending_b;
  int          b_index;
  bit          nak_request;
  int          frame_position;
  int          reset_hold;
  logic [127:0] flit;
  int          slot_count;
  real         slot_time;         // start of flit slot slot_count
  real         ack_release_time;
  link_event_t events[$];
  fault_t      tx_faults[$];
  fault_t      rx_faults[$];

  // RECEIVE STATE (core_clk)
  logic [15:0] line_even[$];
  logic [15:0] line_odd[$];
  bit          locked;
  int          rx_position_in_frame;
  logic [127:0] rx_flit;
  bit          excuse_framing;
  int          expected;          // absolute index of the expected link
  bit          error;
  bit          held_valid;
  logic [95:0] held_payload;
  int          position;
  int          stored_count;
  bit          armed;
  bit          last_was_a;
  logic [6:0]  last_a_sequence;
  bit          last_valid;
  bit          first_slot;
  int          first_slot_faults;

  // NEAR END LINK STATE (core_clk)
  // A down end sends only INIT and INIT acknowledge, and an end that is up never sends them, so the
  // near end's last good flit tells its state, a flit and the line delay late.
  bit          near_up;
  int          reset_count;
  bit          reset_near_up;     // near_up at this end's last reset
  bit          down_pending;      // this end was reset while the near end was up, which has not yet gone down
  int          near_downs;        // near end seen going down after a reset of this end

  // COUNTS AND TIMES
  int    naks_received;
  real   nak_time;        // arrival of the last NAK
  int    idle_faults;
  int    naks_sent;
  int    init_count;
  int    crc_failures;
  int    up_count;
  int    replays;
  int    refused;
  int    duplicates;      // data flits 1 to 64 behind expected, copies of accepted links
  int    data_flits;      // data flits with a good CRC from the near end, in any link state
  int    nak_flits;       // NAK flits with a good CRC from the near end, in any link state
  int    exchanges;
  int    wrong_links;     // links of this exchange stored with wrong data or beyond the count
  real   expected_a_time[$];  // arrivals of data A of the expected sequence while refusing
  real   corrupt_time;    // first flit slot sent with a bit flipped
  int    window_peak;     // furthest data A ahead of expected while refusing, -1 when not watched
  int    stored_total;
  int    errors;
  real   store_time[LINKS_PER_SIDE];
  real   ack_time[LINKS_PER_SIDE];
  real   send_time[LINKS_PER_SIDE];
  int    recovery_count;
  real   recovery_worst;
  real   fault_time[$];
  int    fault_index[$];
  bit    fault_outbound[$];

  // RECOVERY CLOCK
  real core_period;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: far end %0d at %0t: %s", LINK, $realtime, message);
  endfunction

  task automatic load();
    $readmemh("tests/cases/rx_link.hex", all_rx_links);
    $readmemh("tests/cases/tx_link.hex", all_tx_links);
    for (int index = 0; index < LINKS_PER_SIDE; index++) begin
      send_links[index] = all_rx_links[LINK * LINKS_PER_SIDE + index];
      expect_links[index] = all_tx_links[LINK * LINKS_PER_SIDE + index];
    end
  endtask

  // LINK STATE CHANGES
  function automatic void clear_receiver();
    expected = 0;
    position = 0;
    error = 0;
    held_valid = 0;
    last_valid = 0;
  endfunction

  function automatic void clear_window();
    unacked = 0;
    next = 0;
    sent = 0;
    replay_running = 0;
    replay_waiting = 0;
    timer = 0;
    pending_b = 0;
    nak_request = 0;
  endfunction

  // Going down ends the exchange at this end: the receiver disarms and nothing more of it is sent.
  function automatic void go_down();
    up = 0;
    heard = 0;
    received_init_ack = 0;
    sent_init_ack = 0;
    tx_started = 0;
    armed = 0;
    position = 0;
  endfunction

  function automatic void go_up();
    up = 1;
    up_count++;
    corrupt_init_acks = 0;
    corrupt_near_init_acks = 0;
    corrupt_near_inits = 0;
    clear_window();
    clear_receiver();
    $display("far end %0d: link up at %0t", LINK, $realtime);
    if (start_pending)
      begin_exchange();
  endfunction

  // START OF THIS END'S SOFTWARE
  // Taken at once on an idle link that is up, and kept while the link is down.
  function automatic void start_exchange();
    if (!up) begin
      start_pending = 1;
      return;
    end
    if (unacked != sent || pending_b)
      fail($sformatf("START with links %0d to %0d unacknowledged", unacked - tx_base, sent - tx_base - 1));
    begin_exchange();
  endfunction

  function automatic void begin_exchange();
    start_pending = 0;
    tx_started = 1;
    tx_base = sent;
    position = 0;
    stored_count = 0;
    armed = 1;
    if (wrong_links > 1)
      $display("far end %0d: %0d wrong or extra links in exchange %0d", LINK, wrong_links, exchanges);
    wrong_links = 0;
    exchanges++;
    for (int index = 0; index < LINKS_PER_SIDE; index++) begin
      store_time[index] = 0;
      ack_time[index] = 0;
      send_time[index] = 0;
    end
    $display("far end %0d: exchange %0d starts at %0t", LINK, exchanges, $realtime);
  endfunction

  task automatic far_reset(input int cycles);
    reset_count++;
    reset_near_up = near_up;
    down_pending = near_up;
    reset_hold = cycles;
    go_down();
    clear_window();
    clear_receiver();
    events.delete();
    start_pending = 0;
    locked = 0;
    $display("far end %0d: core reset at %0t", LINK, $realtime);
  endtask

  initial begin
    send_total = 0;
    receive_total = 0;
    replay_timeout = 400;
    replay_slot = -1;
    line_delay = 6;
    refuse = 0;
    refuse_at = -1;
    pause = 0;
    send_limit = -1;
    tx_offset = 0;
    rx_offset = 0;
    corrupt_flits = 0;
    hold_unlocked = 0;
    near_up = 0;
    reset_count = 0;
    reset_near_up = 0;
    down_pending = 0;
    near_downs = 0;
    corrupt_time = 0;
    tx_started = 0;
    tx_base = 0;
    start_pending = 0;
    stored_count = 0;
    armed = 0;
    data_flits = 0;
    nak_flits = 0;
    exchanges = 0;
    wrong_links = 0;
    corrupt_init_acks = 0;
    corrupt_near_init_acks = 0;
    corrupt_near_inits = 0;
    ack_limit = -1;
    ack_release_slot = -1;
    ack_release_limit = -1;
    slot_count = 0;
    slot_time = 0;
    ack_release_time = 0;
    naks_received = 0;
    nak_time = 0;
    idle_faults = 0;
    naks_sent = 0;
    init_count = 0;
    crc_failures = 0;
    up_count = 0;
    replays = 0;
    refused = 0;
    duplicates = 0;
    window_peak = -1;
    stored_total = 0;
    errors = 0;
    recovery_count = 0;
    recovery_worst = 0;
    core_period = 1.0;
    frame_position = 0;
    flit = '0;
    rx_flit = '0;
    rx_position_in_frame = 0;
    excuse_framing = 1;
    b_index = 0;
    replay_from = 0;
    held_payload = '0;
    last_was_a = 0;
    first_slot = 0;
    first_slot_faults = 0;
    last_a_sequence = '0;
    even_word = 16'h0;
    odd_word = 16'h0;
    frame_start = 1'b0;
    for (int index = 0; index < LINKS_PER_SIDE; index++) begin
      store_time[index] = 0;
      ack_time[index] = 0;
      send_time[index] = 0;
    end
    far_reset(20);
    start_pending = 1;
  end

  // ACKNOWLEDGEMENTS AND REPLAY
  function automatic bit take_acknowledge(input logic [6:0] value);
    int distance;
    distance = (int'(value) - unacked) & 127;
    if (distance > sent - unacked)
      return 0;
    if (distance != 0) begin
      for (int index = unacked - tx_base; index < unacked - tx_base + distance; index++)
        if (index >= 0 && index < LINKS_PER_SIDE && ack_time[index] == 0)
          ack_time[index] = $realtime;
      unacked += distance;
      timer = 0;

      // An acknowledgement that overtakes a replay also moves next, or the window could stall.
      if (next < unacked) begin
        next = unacked;
        if (next >= sent)
          replay_running = 0;
      end
      check_recovery(1);
    end
    return 1;
  endfunction

  function automatic void start_replay(input int from);
    next = from;
    replay_running = next != sent;
    replay_from = from;
    timer = 0;
    replays++;
  endfunction

  // The timer restarts when a replay is requested, not when it takes effect.
  function automatic void request_replay();
    timer = 0;
    if (replay_slot < 0)
      start_replay(unacked);
    else
      replay_waiting = 1;
  endfunction

  function automatic void check_recovery(input bit outbound);
    for (int entry = 0; entry < fault_time.size(); entry++) begin
      bit done;
      done = outbound ? unacked - tx_base > fault_index[entry] : position > fault_index[entry];
      if (fault_outbound[entry] == outbound && done) begin
        real cycles;
        cycles = ($realtime - fault_time[entry]) / core_period;
        $display("RECOVERY link %0d %s link %0d: %0.0f cycles", LINK, outbound ? "outbound" : "inbound",
                 fault_index[entry], cycles);
        if (cycles > recovery_worst)
          recovery_worst = cycles;
        recovery_count++;
        fault_time.delete(entry);
        fault_index.delete(entry);
        fault_outbound.delete(entry);
        entry--;
      end
    end
  endfunction

  function automatic void handle_event(input link_event_t item);
    case (item.kind)
      EVENT_INIT: begin
        if (up) begin
          go_down();
          $display("far end %0d: INIT while up at %0t, link goes down", LINK, $realtime);
        end
        heard = 1;
      end
      EVENT_INIT_ACK: begin
        if (!up) begin
          heard = 1;
          received_init_ack = 1;
        end
      end
      EVENT_ACK: begin
        if (up)
          void'(take_acknowledge(item.value));
      end
      EVENT_NAK: begin
        if (up && take_acknowledge(item.value)) begin
          if (!(replay_running && replay_from == unacked))
            request_replay();
        end
      end
    endcase
  endfunction

  // FLIT CHOICE
  function automatic bit take_fault(ref fault_t plan[$], input fault_kind_t kind, input int index);
    foreach (plan[entry])
      if (plan[entry].kind == kind && (plan[entry].index == index || plan[entry].index < 0)) begin
        plan.delete(entry);
        return 1;
      end
    return 0;
  endfunction

  function automatic void note_fault(input int index, input bit outbound);
    fault_time.push_back($realtime);
    fault_index.push_back(index);
    fault_outbound.push_back(outbound);
  endfunction

  function automatic logic [127:0] choose_flit();
    logic [127:0] chosen;
    logic [6:0] acknowledge;
    acknowledge = expected[6:0];
    if (!up) begin
      if (heard) begin
        sent_init_ack = 1;
        chosen = make_flit(FLIT_CONTROL, 7'd0, acknowledge, {CODE_INIT_ACK, 88'h0});
        if (corrupt_init_acks)
          chosen[90] = ~chosen[90];
        return chosen;
      end
      return make_flit(FLIT_CONTROL, 7'd0, acknowledge, {CODE_INIT, 88'h0});
    end
    if (ack_limit >= 0 && expected > ack_limit)
      acknowledge = ack_limit[6:0];

    if (pending_b) begin
      int index;
      index = b_index - tx_base;
      pending_b = 0;
      chosen = make_flit(FLIT_DATA_B, b_index[6:0], acknowledge, link_payload(send_links[tx_offset + index], 1));
      if (take_fault(tx_faults, FAULT_CORRUPT_B, index)) begin
        note_fault(index, 1);
        chosen[37] = ~chosen[37];
      end
      else if (take_fault(tx_faults, FAULT_LOSE_B, index)) begin
        note_fault(index, 1);
        chosen = make_flit(FLIT_IDLE, 7'd0, acknowledge, 96'h0);
      end
      return chosen;
    end

    if (nak_request) begin
      nak_request = 0;
      naks_sent++;
      if (take_fault(tx_faults, FAULT_LOSE_NAK, -1)) begin
        note_fault(position, 0);
        return make_flit(FLIT_IDLE, 7'd0, acknowledge, 96'h0);
      end
      return make_flit(FLIT_CONTROL, 7'd0, acknowledge, {CODE_NAK, 88'h0});
    end

    if (tx_started && !pause && next - tx_base < send_total && (send_limit < 0 || next - tx_base < send_limit)
        && next - unacked < TRANSMIT_WINDOW) begin
      int index;
      index = next - tx_base;

      // An idle flit with a bit flipped takes the slot, and the link goes in the next one.
      if (take_fault(tx_faults, FAULT_CORRUPT_IDLE, index)) begin
        idle_faults++;
        chosen = make_flit(FLIT_IDLE, 7'd0, acknowledge, 96'h0);
        chosen[70] = ~chosen[70];
        return chosen;
      end
      chosen = make_flit(FLIT_DATA_A, next[6:0], acknowledge, link_payload(send_links[tx_offset + index], 0));
      if (send_time[index] == 0)
        send_time[index] = $realtime;
      if (take_fault(tx_faults, FAULT_CORRUPT_A, index)) begin
        note_fault(index, 1);
        chosen[100] = ~chosen[100];
      end
      else if (take_fault(tx_faults, FAULT_LOSE_A, index)) begin
        note_fault(index, 1);
        chosen = make_flit(FLIT_IDLE, 7'd0, acknowledge, 96'h0);
      end
      pending_b = 1;
      b_index = next;
      next++;
      if (next > sent)
        sent = next;
      if (next == sent)
        replay_running = 0;
      return chosen;
    end

    return make_flit(FLIT_IDLE, 7'd0, acknowledge, 96'h0);
  endfunction

  // TRANSMITTER
  always @(posedge tx_clk) begin
    while (events.size() > 0)
      handle_event(events.pop_front());

    if (!up && received_init_ack && sent_init_ack)
      go_up();

    if (up && unacked != sent) begin
      timer++;
      if (timer >= replay_timeout)
        request_replay();
    end
    else
      timer = 0;
    if (replay_waiting && replay_slot < 0) begin
      replay_waiting = 0;
      start_replay(unacked);
    end

    if (reset_hold > 0) begin
      reset_hold--;
      frame_position = 0;
      even_word <= 16'h0;
      odd_word <= 16'h0;
      frame_start <= 1'b0;
    end
    else begin
      frame_start <= frame_position == 0;
      if (frame_position == 0) begin
        even_word <= SKIP_WORD;
        odd_word <= SKIP_WORD;
      end
      else begin
        int slot_cycle;
        slot_cycle = (frame_position - 1) % 4;
        if (slot_cycle == 0) begin
          slot_count++;
          slot_time = $realtime;
          if (ack_release_slot >= 0 && slot_count >= ack_release_slot) begin
            ack_limit = ack_release_limit;
            ack_release_slot = -1;
            ack_release_time = $realtime;
          end
          if (replay_waiting && !pending_b && (frame_position - 1) / 4 == replay_slot) begin
            replay_waiting = 0;
            start_replay(unacked);
          end
          flit = choose_flit();
          if (corrupt_flits > 0 && up) begin
            if (corrupt_time == 0)
              corrupt_time = $realtime;
            flit[37] = ~flit[37];
            corrupt_flits--;
          end
        end
        even_word <= flit_word(flit, 2 * slot_cycle);
        odd_word <= flit_word(flit, 2 * slot_cycle + 1);
      end
      frame_position = frame_position == FRAME_WORDS - 1 ? 0 : frame_position + 1;
    end
  end

  // RECEIVER
  function automatic void request_nak();
    if (!error) begin
      nak_request = 1;
      error = 1;
    end
  endfunction

  function automatic void complete_link(input logic [95:0] payload_b);
    logic [191:0] link;
    link = payload_link(held_payload, payload_b);
    held_valid = 0;

    if (position == refuse_at)
      refuse = 1;

    if (!armed || refuse) begin
      refused++;
      error = 1;
      return;
    end
    // One wrong link of an exchange is reported, and the others only counted.
    if (position >= receive_total || link !== expect_links[rx_offset + position]) begin
      if (wrong_links == 0 && position >= receive_total)
        fail($sformatf("link %0d stored beyond TX_COUNT %0d", position, receive_total));
      else if (wrong_links == 0)
        fail($sformatf("link %0d data %h, expected %h", position, link, expect_links[rx_offset + position]));
      wrong_links++;
    end
    else
      store_time[position] = $realtime;
    stored_count++;
    stored_total++;

    position++;
    expected++;
    error = 0;
    check_recovery(0);
    if (position >= receive_total)
      armed = 0;
  endfunction

  function automatic void receive_flit(input logic [127:0] incoming);
    logic [1:0] kind;
    logic [6:0] sequence_number;
    logic [7:0] code;
    bit faulted;
    logic [127:0] checked;

    checked = incoming;
    kind = checked[127:126];
    sequence_number = checked[125:119];
    faulted = 0;

    // CHECKS OF THE NEAR END TRANSMITTER
    // A reset near end sends zeros until its first skip word, which is no fault of its flits.
    if (!excuse_framing) begin
      // A bad first slot after reset is one finding, so it is reported once and counted after.
      if (!flit_crc_ok(checked) && first_slot) begin
        if (first_slot_faults == 0)
          fail($sformatf("first flit slot after the near end's reset holds %h, not a flit with its CRC", checked));
        first_slot_faults++;
      end
      else if (!flit_crc_ok(checked))
        fail($sformatf("near end sent a flit with a bad CRC: %h", checked));
      if (kind == FLIT_IDLE && (checked[125:119] != 0 || checked[111:16] != 0))
        fail($sformatf("idle flit with a sequence or payload: %h", checked));
      if (kind == FLIT_CONTROL && (checked[125:119] != 0 || checked[103:16] != 0))
        fail($sformatf("control flit with bits beyond its code: %h", checked));
      if (kind == FLIT_CONTROL && !(checked[111:104] inside {CODE_NAK, CODE_INIT, CODE_INIT_ACK}))
        fail($sformatf("control flit with an unknown code: %h", checked));
      if (last_valid && up) begin
        if (last_was_a && !(kind == FLIT_DATA_B && sequence_number == last_a_sequence))
          fail($sformatf("flit after data A %0d is not its data B: %h", last_a_sequence, checked));
        if (!last_was_a && kind == FLIT_DATA_B)
          fail($sformatf("data B without its data A: %h", checked));
      end
      last_valid = 1;
      last_was_a = kind == FLIT_DATA_A;
      last_a_sequence = sequence_number;
    end

    // FAULTS ON THE LINE
    if (kind inside {FLIT_DATA_A, FLIT_DATA_B} && up && sequence_number == expected[6:0]) begin
      if (take_fault(rx_faults, kind == FLIT_DATA_A ? FAULT_CORRUPT_A : FAULT_CORRUPT_B, position)) begin
        note_fault(position, 0);
        checked[60] = ~checked[60];
        faulted = 1;
      end
      else if (take_fault(rx_faults, kind == FLIT_DATA_A ? FAULT_LOSE_A : FAULT_LOSE_B, position)) begin
        note_fault(position, 0);
        last_valid = 0;
        return;
      end
    end
    if (kind == FLIT_CONTROL && checked[111:104] == CODE_INIT_ACK && !up && corrupt_near_init_acks)
      checked[90] = ~checked[90];
    if (kind == FLIT_CONTROL && checked[111:104] == CODE_INIT && !up && corrupt_near_inits)
      checked[90] = ~checked[90];
    if (kind == FLIT_IDLE && up)
      foreach (rx_faults[entry])
        if (rx_faults[entry].kind == FAULT_CORRUPT_IDLE && rx_faults[entry].index <= position) begin
          rx_faults.delete(entry);
          checked[70] = ~checked[70];
          idle_faults++;
          break;
        end
    if (kind == FLIT_CONTROL && checked[111:104] == CODE_NAK && up) begin
      naks_received++;
      nak_time = $realtime;
      if (take_fault(rx_faults, FAULT_LOSE_NAK, -1)) begin
        note_fault(unacked, 1);
        return;
      end
    end

    // RECEIVE RULES
    code = checked[111:104];
    first_slot = 0;
    if (!flit_crc_ok(checked) || (kind == FLIT_CONTROL && !(code inside {CODE_NAK, CODE_INIT, CODE_INIT_ACK}))) begin
      if (up) begin
        crc_failures++;
        held_valid = 0;
        request_nak();
      end
      return;
    end

    // Near end link state
    if (kind == FLIT_CONTROL && code inside {CODE_INIT, CODE_INIT_ACK}) begin
      if (near_up && down_pending) begin
        near_downs++;
        down_pending = 0;
      end
      near_up = 0;
    end
    else
      near_up = 1;

    if (kind inside {FLIT_DATA_A, FLIT_DATA_B})
      data_flits++;
    if (kind == FLIT_CONTROL && code == CODE_NAK)
      nak_flits++;
    if (kind == FLIT_CONTROL) begin
      if (code == CODE_INIT) begin
        init_count++;
        events.push_back('{EVENT_INIT, 7'd0});
      end
      else if (code == CODE_INIT_ACK)
        events.push_back('{EVENT_INIT_ACK, 7'd0});
      else if (up)
        events.push_back('{EVENT_NAK, checked[118:112]});
      return;
    end

    // A down end that has heard the far end and answered it takes idle or data as the sign that
    // its own INIT acknowledge was lost on the way.
    if (!up && heard && sent_init_ack)
      go_up();
    if (!up)
      return;
    events.push_back('{EVENT_ACK, checked[118:112]});

    if (kind == FLIT_DATA_A && refuse && window_peak >= 0) begin
      int distance;
      distance = (int'(sequence_number) - expected) & 127;
      if (distance > window_peak)
        window_peak = distance;
    end

    // A sequence 1 to 64 behind expected, (sequence - expected) mod 128 from 64 to 127, is a replayed
    // copy of an accepted link. Only one 1 to 63 ahead, or data B without its flit A, is a gap.
    if (kind inside {FLIT_DATA_A, FLIT_DATA_B}) begin
      int distance;
      distance = (int'(sequence_number) - expected) & 127;
      if (kind == FLIT_DATA_A && distance == 0) begin
        held_valid = 1;
        held_payload = checked[111:16];
        if (refuse)
          expected_a_time.push_back($realtime);
      end
      else if (kind == FLIT_DATA_B && distance == 0 && held_valid)
        complete_link(checked[111:16]);
      else if (distance >= 64) begin
        if (duplicates < 3)
          $display("far end %0d: copy of an accepted link at %0t, sequence %0d with %0d expected", LINK, $realtime,
                   sequence_number, expected & 127);
        duplicates++;
      end
      else begin
        held_valid = 0;
        request_nak();
      end
    end
  endfunction

  always @(posedge core_clk) begin
    logic [15:0] even;
    logic [15:0] odd;

    if (!core_rst_n) begin
      excuse_framing = 1;
      near_up = 0;
      down_pending = 0;
    end

    line_even.push_back(dut_even_word);
    line_odd.push_back(dut_odd_word);
    if (line_even.size() > line_delay) begin
      even = line_even.pop_front();
      odd = line_odd.pop_front();

      // After a near end reset its first skip words start a new frame wherever they fall.
      if (hold_unlocked)
        locked = 0;
      else if (!locked || (excuse_framing && rx_position_in_frame != 0)) begin
        if (even == SKIP_WORD && odd == SKIP_WORD) begin
          locked = 1;
          first_slot = excuse_framing;
          excuse_framing = 0;
          rx_position_in_frame = 1;
          last_valid = 0;
        end
      end
      else if (rx_position_in_frame == 0) begin
        if (even != SKIP_WORD || odd != SKIP_WORD) begin
          locked = 0;
          if (!excuse_framing)
            fail($sformatf("near end frame lost its skip words (%h %h)", even, odd));
        end
        else
          rx_position_in_frame = 1;
      end
      else begin
        int slot_cycle;
        slot_cycle = (rx_position_in_frame - 1) % 4;
        rx_flit[127 - 32 * slot_cycle -: 16] = even;
        rx_flit[111 - 32 * slot_cycle -: 16] = odd;
        if (slot_cycle == 3)
          receive_flit(rx_flit);
        rx_position_in_frame = rx_position_in_frame == FRAME_WORDS - 1 ? 0 : rx_position_in_frame + 1;
      end
    end
  end

endmodule
