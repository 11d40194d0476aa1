-- SIZES AND RULE SELECTION

const
  SEQUENCE_MODULUS: 4;                  -- 7-bit sequence scaled down
  WINDOW: SEQUENCE_MODULUS / 2;         -- 64 of 128 in the design
  RESERVE_LIMIT: WINDOW;                -- most links from unacked to filled
  LINK_COUNT: 2;                        -- TX_COUNT and RX_COUNT of both ends
  EXCHANGE_COUNT: 2;                    -- exchanges that software runs at each end
  CHANNEL_CAPACITY: 2;                  -- flits in flight in one direction
  RESET_LIMIT: 1;                       -- core resets over the whole run
  RESET_WHEN_DONE: false;               -- true allows a core reset only while both ends are done
  FAULT_LIMIT: 1;                       -- lost or corrupted flits over the whole run
  PROGRESS_CHECK: true;                 -- false leaves out the liveness search, for the larger runs
  ONE_NAK_PER_ERROR: true;              -- false gives a NAK for every bad flit
  DUPLICATES_DISCARDED: true;           -- false makes a copy of an accepted link out of sequence
  EXCHANGE_ENDS_AT_DOWN: true;          -- false restarts the exchange at Up and keeps stored_count
  CUT_ENDS_TRANSMIT: true;              -- false lets a cut exchange go on sending after Up
  START_AFTER_CUT: true;                -- false lets software start only with both done flags set
  RESET_RELOCK: true;                   -- a reset end hears nothing until the far end has reacted to its last flit
  CONTROL_ACK_IGNORED: true;            -- INIT and INIT acknowledge carry no acknowledgement
  UP_ON_TRAFFIC: true;                  -- a Down end that has sent INIT acknowledge goes Up on idle or data
  NEXT_FOLLOWS_UNACKED: true;           -- an acknowledgement past next moves next with it
  EARLY_TIMER: true;                    -- false lets the timer expire only after a round trip
  EPOCH_LIMIT: 2 * RESET_LIMIT;         -- a core reset puts each end Down once

type
  side_t: scalarset(2);
  sequence_t: 0..SEQUENCE_MODULUS - 1;
  distance_t: 0..SEQUENCE_MODULUS - 1;
  index_t: 0..LINK_COUNT - 1;
  count_t: 0..LINK_COUNT;
  exchange_t: 0..EXCHANGE_COUNT;
  epoch_t: 0..EPOCH_LIMIT;
  fill_t: 0..CHANNEL_CAPACITY;
  kind_t: enum { IDLE, DATA_A, DATA_B, NAK, INIT, INIT_ACK, BAD };
  link_state_t: enum { DOWN, UP };

  -- Identity of a link, for checking only
  link_t: record
    exchange: exchange_t;               -- software's number of the exchange at the sender
    index: index_t;
    first_read: epoch_t;                -- epoch of the sender's first read for the exchange
  end;

  flit_t: record
    kind: kind_t;
    sequence: sequence_t;
    ack: sequence_t;
    payload: link_t;
    incarnation: boolean;               -- sender's incarnation, for checking only
  end;

  channel_t: record
    fill: fill_t;
    flits: array [0 .. CHANNEL_CAPACITY - 1] of flit_t;
  end;

  end_t: record
    state: link_state_t;
    heard: boolean;
    got_init_ack: boolean;
    sent_init_ack: boolean;

    expected: sequence_t;
    rx_error: boolean;
    held: boolean;
    held_payload: link_t;
    position: count_t;
    stored_count: count_t;              -- only with the old restart rule
    armed: boolean;
    reached: boolean;                   -- STATUS flag, position reached RX_COUNT
    nak_request: boolean;
    slot_full: boolean;
    slot_payload: link_t;
    last_taken: link_t;                 -- last link taken by the consumer, for checking only
    incarnation: boolean;               -- flips at each core reset, for checking only
    deaf: boolean;                      -- incoming lanes not yet locked again after a core reset
    reacted: boolean;                   -- far end has sent a flit since it took our last flit

    exchange: exchange_t;               -- number that software gave the last START
    went_down: boolean;                 -- the end went Down since its last START
    cut: boolean;                       -- that Down ended an unfinished exchange, for checking only
    down_epoch: epoch_t;                -- epoch of the last Down, for checking only
    running: boolean;                   -- exchange started and not ended
    tx_position: count_t;
    first_read: epoch_t;                -- for checking only
    unacked: sequence_t;
    next: sequence_t;
    sent: sequence_t;
    filled: sequence_t;
    store: array [sequence_t] of link_t;
    b_pending: boolean;
    b_sequence: sequence_t;
    b_payload: link_t;                  -- link of the last flit A, for checking only
    replay_running: boolean;
    replay_from: sequence_t;
  end;

var
  ends: array [side_t] of end_t;
  channels: array [side_t] of channel_t;  -- channel s carries flits from end s
  resets_left: 0..RESET_LIMIT;
  faults_left: 0..FAULT_LIMIT;
  naks_sent: 0..FAULT_LIMIT;
  epoch: epoch_t;                       -- number of Down events so far, for checking only

-- ARITHMETIC

function distance(upper: sequence_t; lower: sequence_t): distance_t;
begin
  return (upper + SEQUENCE_MODULUS - lower) % SEQUENCE_MODULUS;
end;

function increment(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE_MODULUS;
end;

function other(side: side_t): side_t;
var
  result: side_t;
begin
  for t: side_t do
    if t != side then
      result := t;
    end;
  end;
  return result;
end;

-- The run is calm once every fault and reset of the budget has happened
function calm(): boolean;
begin
  return faults_left = 0 & resets_left = 0;
end;

-- Links reach a receiver in the order of the epoch in which their exchange began, the exchange
-- and the index.
function link_after(a: link_t; b: link_t): boolean;
begin
  if a.first_read != b.first_read then
    return a.first_read > b.first_read;
  elsif a.exchange != b.exchange then
    return a.exchange > b.exchange;
  else
    return a.index > b.index;
  end;
end;

-- CHANNELS

procedure push(side: side_t; flit: flit_t);
begin
  assert channels[side].fill < CHANNEL_CAPACITY "push into a full channel";
  channels[side].flits[channels[side].fill] := flit;
  channels[side].fill := channels[side].fill + 1;
end;

procedure remove(side: side_t; slot: fill_t);
begin
  for i: 0 .. CHANNEL_CAPACITY - 2 do
    if i >= slot & i + 1 < channels[side].fill then
      channels[side].flits[i] := channels[side].flits[i + 1];
    end;
  end;
  channels[side].fill := channels[side].fill - 1;
  undefine channels[side].flits[channels[side].fill];
end;

procedure flush(side: side_t);
begin
  channels[side].fill := 0;
  undefine channels[side].flits;
end;

-- GATHER

-- The gather is taken to write every entry as soon as it is free, which is the worst case for
-- overwriting an entry that is still to be sent.
procedure gather(var e: end_t);
begin
  while e.state = UP
        & e.running
        & e.tx_position < LINK_COUNT
        & distance(e.filled, e.unacked) < RESERVE_LIMIT do
    if isundefined(e.first_read) then
      e.first_read := epoch;
    end;
    e.store[e.filled].exchange := e.exchange;
    e.store[e.filled].index := e.tx_position;
    e.store[e.filled].first_read := e.first_read;
    e.tx_position := e.tx_position + 1;
    e.filled := increment(e.filled);
  end;
end;

function tx_done(e: end_t): boolean;
begin
  return e.running & e.tx_position = LINK_COUNT & e.unacked = e.filled;
end;

-- LINK STATE

procedure clear_window(var e: end_t);
begin
  e.unacked := 0;
  e.next := 0;
  e.sent := 0;
  e.filled := 0;
  undefine e.store;
  e.b_pending := false;
  undefine e.b_sequence;
  undefine e.b_payload;
  e.replay_running := false;
  undefine e.replay_from;
end;

procedure clear_receiver(var e: end_t);
begin
  e.expected := 0;
  e.rx_error := false;
  e.held := false;
  undefine e.held_payload;
  e.nak_request := false;
end;

procedure go_up(var e: end_t);
begin
  e.state := UP;
  undefine e.heard;
  undefine e.got_init_ack;
  undefine e.sent_init_ack;
  clear_receiver(e);
  if !EXCHANGE_ENDS_AT_DOWN then
    e.position := 0;
    if e.running then
      e.tx_position := 0;
    end;
  end;
  gather(e);
end;

-- Software counts its exchanges again from the first START after the end went Down
procedure count_down(var e: end_t);
begin
  epoch := epoch + 1;
  e.down_epoch := epoch;
  e.went_down := true;
end;

procedure go_down(var e: end_t);
begin
  e.state := DOWN;
  e.heard := true;
  e.got_init_ack := false;
  e.sent_init_ack := false;
  count_down(e);
  if EXCHANGE_ENDS_AT_DOWN then
    e.cut := (e.running & !tx_done(e)) | e.armed;
    if CUT_ENDS_TRANSMIT & !tx_done(e) then
      e.running := false;
      undefine e.tx_position;
      undefine e.first_read;
    end;
    e.armed := false;
    e.position := 0;
  end;
  clear_window(e);
end;

procedure reset_end(var e: end_t);
begin
  e.state := DOWN;
  e.heard := false;
  e.got_init_ack := false;
  e.sent_init_ack := false;
  e.expected := 0;
  e.rx_error := false;
  e.held := false;
  undefine e.held_payload;
  e.position := 0;
  if EXCHANGE_ENDS_AT_DOWN then
    undefine e.stored_count;
  else
    e.stored_count := 0;
  end;
  e.armed := false;
  e.reached := false;
  e.nak_request := false;
  e.slot_full := false;
  undefine e.slot_payload;
  undefine e.last_taken;
  e.incarnation := !e.incarnation;
  e.deaf := RESET_RELOCK;
  e.reacted := false;
  e.exchange := 0;
  e.went_down := false;
  e.cut := false;
  e.running := false;
  undefine e.tx_position;
  undefine e.first_read;
  clear_window(e);
end;

-- TRANSMITTER

procedure take_ack(var e: end_t; far: end_t; ack: sequence_t; incarnation: boolean);
var
  s: sequence_t;
  stored: link_t;
begin
  if distance(ack, e.unacked) <= distance(e.sent, e.unacked) then
    s := e.unacked;
    while s != ack do
      assert !isundefined(e.store[s].index) "acknowledged entry holds no link";
      if incarnation = far.incarnation then
        if far.slot_full then
          stored := far.slot_payload;
        else
          stored := far.last_taken;
        end;
        assert !isundefined(stored.index) & !link_after(e.store[s], stored)
          "acknowledged link not stored";
      end;
      undefine e.store[s];
      s := increment(s);
    end;
    if NEXT_FOLLOWS_UNACKED & distance(e.next, e.unacked) < distance(ack, e.unacked) then
      e.next := ack;
    end;
    e.unacked := ack;
    if e.next = e.sent then
      e.replay_running := false;
      undefine e.replay_from;
    end;
    gather(e);
  end;
end;

procedure start_replay(var e: end_t; origin: sequence_t);
begin
  e.next := origin;
  e.replay_from := origin;
  e.replay_running := (origin != e.sent);
  if !e.replay_running then
    undefine e.replay_from;
  end;
end;

procedure take_nak(var e: end_t; ack: sequence_t);
begin
  if distance(ack, e.unacked) > distance(e.sent, e.unacked) then
    error "NAK outside the window";
  end;
  if !(e.replay_running & e.replay_from = ack) then
    start_replay(e, ack);
  end;
end;

-- RECEIVER

procedure bad_flit(var e: end_t);
begin
  e.held := false;
  undefine e.held_payload;
  if !e.rx_error | !ONE_NAK_PER_ERROR then
    e.nak_request := true;
    e.rx_error := true;
  end;
end;

procedure accept(var e: end_t; payload: link_t);
begin
  assert payload.index = e.position "link placed at another position";
  e.expected := increment(e.expected);
  e.position := e.position + 1;
  e.rx_error := false;
  e.held := false;
  undefine e.held_payload;
  if e.position = LINK_COUNT then
    e.armed := false;
    e.reached := true;
  end;
end;

procedure complete(var e: end_t; payload: link_t);
begin
  if !EXCHANGE_ENDS_AT_DOWN & e.position < e.stored_count then
    accept(e, payload);
  elsif !e.armed | e.slot_full then
    e.held := false;
    undefine e.held_payload;
    e.rx_error := true;
  else
    assert payload.exchange = e.exchange "link of another exchange stored";
    assert payload.first_read >= e.down_epoch
      "link of an exchange begun before the last Down stored";
    e.slot_full := true;
    e.slot_payload := payload;
    if !EXCHANGE_ENDS_AT_DOWN then
      e.stored_count := e.stored_count + 1;
    end;
    accept(e, payload);
  end;
end;

-- A data flit d sequence numbers after expected, with d at least WINDOW, is a copy of a link that
-- was accepted already, because the sender never has more than WINDOW links in flight.
function duplicate(e: end_t; f: flit_t): boolean;
begin
  return DUPLICATES_DISCARDED & distance(f.sequence, e.expected) >= WINDOW;
end;

procedure receive(r: side_t; f: flit_t);
var
  e: end_t;
  far: end_t;
begin
  e := ends[r];
  far := ends[other(r)];

  if e.state = DOWN & UP_ON_TRAFFIC & e.heard & e.sent_init_ack
     & (f.kind = IDLE | f.kind = DATA_A | f.kind = DATA_B) then
    go_up(e);
  end;

  if e.state = DOWN then
    switch f.kind
    case INIT:
      e.heard := true;
    case INIT_ACK:
      e.heard := true;
      e.got_init_ack := true;
    case IDLE, DATA_A, DATA_B, NAK, BAD:
    else
      error "unexpected flit while Down";
    end;
  else
    switch f.kind
    case BAD:
      bad_flit(e);
    case INIT:
      go_down(e);
    case INIT_ACK:
      if !CONTROL_ACK_IGNORED then
        take_ack(e, far, f.ack, f.incarnation);
      end;
    case IDLE:
      take_ack(e, far, f.ack, f.incarnation);
    case NAK:
      take_ack(e, far, f.ack, f.incarnation);
      take_nak(e, f.ack);
    case DATA_A:
      take_ack(e, far, f.ack, f.incarnation);
      if f.sequence = e.expected then
        e.held := true;
        e.held_payload := f.payload;
      elsif !duplicate(e, f) then
        bad_flit(e);
      end;
    case DATA_B:
      take_ack(e, far, f.ack, f.incarnation);
      if f.sequence = e.expected & e.held then
        assert f.payload = e.held_payload "flits A and B of different links";
        complete(e, f.payload);
      elsif !duplicate(e, f) then
        bad_flit(e);
      end;
    else
      error "unexpected flit while Up";
    end;
  end;

  ends[r] := e;
end;

-- SOFTWARE

-- Software starts its next exchange once both done flags are set, and starts again from the
-- first exchange after the end went Down, whether or not the exchange that it ended was done.
function may_start(e: end_t): boolean;
begin
  return e.unacked = e.filled
       & ((START_AFTER_CUT & e.went_down) | e.exchange = 0 | (tx_done(e) & e.reached))
       & (e.went_down | e.exchange < EXCHANGE_COUNT);
end;

-- PREDICATES

function window_order(e: end_t): boolean;
begin
  return distance(e.next, e.unacked) <= distance(e.sent, e.unacked)
       & distance(e.sent, e.unacked) <= distance(e.filled, e.unacked);
end;

function end_done(e: end_t): boolean;
begin
  return e.state = UP
       & !e.went_down
       & e.exchange = EXCHANGE_COUNT
       & tx_done(e)
       & e.reached
       & !e.slot_full;
end;

function quiet(): boolean;
begin
  return forall t: side_t do channels[t].fill = 0 end;
end;

-- Nothing is in flight and the far end owes no acknowledgement or NAK
function round_trip_over(s: side_t): boolean;
var
  far: end_t;
begin
  far := ends[other(s)];
  return quiet()
       & (far.state = DOWN | (far.expected = ends[s].unacked & !far.nak_request));
end;

-- RULES

ruleset s: side_t do

  rule "flit slot"
    channels[s].fill < CHANNEL_CAPACITY
  ==>
  var
    e: end_t;
    f: flit_t;
  begin
    e := ends[s];
    undefine f;
    f.ack := e.expected;
    f.incarnation := e.incarnation;

    if e.state = DOWN then
      if e.heard then
        f.kind := INIT_ACK;
        e.sent_init_ack := true;
      else
        f.kind := INIT;
      end;
      if CONTROL_ACK_IGNORED then
        undefine f.ack;
      end;
    elsif e.b_pending then
      f.kind := DATA_B;
      f.sequence := e.b_sequence;
      -- An acknowledged entry keeps its data until the gather writes it again
      if isundefined(e.store[e.b_sequence].index) then
        f.payload := e.b_payload;
      else
        f.payload := e.store[e.b_sequence];
      end;
      e.b_pending := false;
      undefine e.b_sequence;
      undefine e.b_payload;
    elsif e.nak_request then
      f.kind := NAK;
      e.nak_request := false;
      assert naks_sent < FAULT_LIMIT - faults_left "more NAKs than lost or corrupted flits";
      naks_sent := naks_sent + 1;
    elsif e.next != e.filled & distance(e.next, e.unacked) < WINDOW then
      f.kind := DATA_A;
      f.sequence := e.next;
      assert !isundefined(e.store[e.next].index) "flit A of a free entry";
      f.payload := e.store[e.next];
      e.b_pending := true;
      e.b_sequence := e.next;
      e.b_payload := f.payload;
      e.next := increment(e.next);
      if distance(e.next, e.unacked) > distance(e.sent, e.unacked) then
        e.sent := e.next;
      end;
      if e.next = e.sent then
        e.replay_running := false;
        undefine e.replay_from;
      end;
    elsif channels[s].fill = 0 then
      f.kind := IDLE;
    else
      return;
    end;

    if e.state = DOWN & e.got_init_ack & e.sent_init_ack then
      go_up(e);
    end;

    ends[s] := e;
    push(s, f);
    if ends[other(s)].deaf then
      ends[other(s)].reacted := true;
    end;
  end;

  rule "receive"
    channels[s].fill > 0
  ==>
  var
    f: flit_t;
  begin
    f := channels[s].flits[0];
    remove(s, 0);
    if ends[s].deaf then
      ends[s].reacted := false;
    end;
    if !ends[other(s)].deaf then
      receive(other(s), f);
    end;
  end;

  ruleset slot: 0 .. CHANNEL_CAPACITY - 1 do

    rule "lose flit"
      faults_left > 0 & slot < channels[s].fill
    ==>
    begin
      faults_left := faults_left - 1;
      remove(s, slot);
    end;

    rule "corrupt flit"
      faults_left > 0 & slot < channels[s].fill & channels[s].flits[slot].kind != BAD
    ==>
    begin
      faults_left := faults_left - 1;
      undefine channels[s].flits[slot].sequence;
      undefine channels[s].flits[slot].ack;
      undefine channels[s].flits[slot].payload;
      channels[s].flits[slot].kind := BAD;
    end;

  end;

  -- While faults or resets remain, the timer may expire at any time, which covers every
  -- REPLAY_TIMEOUT. Otherwise it stands for a timeout longer than the round trip.
  rule "replay timer"
    ends[s].state = UP
    & ends[s].unacked != ends[s].sent
    & ((EARLY_TIMER & !calm()) | round_trip_over(s))
  ==>
  begin
    start_replay(ends[s], ends[s].unacked);
  end;

  rule "consumer"
    ends[s].slot_full
  ==>
  var
    link: link_t;
    last: link_t;
  begin
    link := ends[s].slot_payload;
    last := ends[s].last_taken;
    if isundefined(last.index) then
      assert link.index = 0 "link delivered out of order or twice";
    elsif link.first_read = last.first_read & link.exchange = last.exchange then
      assert link.index = last.index + 1 "link delivered out of order or twice";
    else
      assert link_after(link, last) & link.index = 0 "link delivered out of order or twice";
    end;
    ends[s].last_taken := link;
    ends[s].slot_full := false;
    undefine ends[s].slot_payload;
  end;

  rule "start"
    may_start(ends[s])
  ==>
  begin
    if ends[s].went_down then
      ends[s].exchange := 1;
    else
      ends[s].exchange := ends[s].exchange + 1;
    end;
    ends[s].went_down := false;
    ends[s].cut := false;
    ends[s].running := true;
    ends[s].tx_position := 0;
    undefine ends[s].first_read;
    ends[s].position := 0;
    if !EXCHANGE_ENDS_AT_DOWN then
      ends[s].stored_count := 0;
    end;
    ends[s].armed := true;
    ends[s].reached := false;
    gather(ends[s]);
  end;

  -- Lock returns more than a frame after the reset, by which time every flit that we sent
  -- before it has been taken and answered. Flits sent to us before lock are lost.
  rule "relock"
    ends[s].deaf
    & ends[s].reacted
    & forall i: 0 .. CHANNEL_CAPACITY - 1 do
        i >= channels[s].fill | channels[s].flits[i].incarnation = ends[s].incarnation
      end
  ==>
  begin
    ends[s].deaf := false;
    flush(other(s));
  end;

  rule "core reset"
    resets_left > 0
    & (!RESET_WHEN_DONE | forall t: side_t do tx_done(ends[t]) & ends[t].reached end)
  ==>
  begin
    resets_left := resets_left - 1;
    reset_end(ends[s]);
    count_down(ends[s]);
    if RESET_RELOCK then
      flush(other(s));
    end;
  end;

end;

startstate
begin
  for s: side_t do
    undefine ends[s];
    ends[s].incarnation := false;
    reset_end(ends[s]);
    ends[s].down_epoch := 0;
    ends[s].went_down := false;
    ends[s].deaf := false;
    flush(s);
  end;
  resets_left := RESET_LIMIT;
  faults_left := FAULT_LIMIT;
  naks_sent := 0;
  epoch := 0;
end;

-- PROPERTIES

invariant "window order"
  forall s: side_t do
    ends[s].state = DOWN | window_order(ends[s])
  end;

invariant "window size"
  forall s: side_t do
    ends[s].state = DOWN
    | (distance(ends[s].sent, ends[s].unacked) <= WINDOW
       & distance(ends[s].filled, ends[s].unacked) <= RESERVE_LIMIT)
  end;

invariant "cut exchange reads as not done"
  forall s: side_t do
    !(ends[s].cut & tx_done(ends[s]) & ends[s].reached)
  end;

liveness "exchanges complete"
  !PROGRESS_CHECK
  | forall s: side_t do
      end_done(ends[s])
    end;
