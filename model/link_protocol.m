-- SIZES AND RULE SELECTION

const
  SEQUENCE_MODULUS: 4;                  -- 7-bit sequence scaled down, window one less
  WINDOW: SEQUENCE_MODULUS - 1;
  LINK_COUNT: 2;                        -- TX_COUNT and RX_COUNT of both ends
  CHANNEL_CAPACITY: 2;                  -- flits in flight in one direction
  RESET_LIMIT: 1;                       -- core resets over the whole run
  FAULT_LIMIT: 1;                       -- lost or corrupted flits over the whole run
  PROGRESS_CHECK: true;                 -- false leaves out the liveness search, for the larger runs
  ONE_NAK_PER_ERROR: true;              -- false gives a NAK for every bad flit
  IGNORE_RUNNING_REPLAY: true;          -- false restarts the replay on every NAK
  RESET_RELOCK: true;                   -- a reset end hears nothing until the far end has reacted to its last flit
  CONTROL_ACK_IGNORED: true;            -- INIT and INIT acknowledge carry no acknowledgement
  UP_ON_TRAFFIC: true;                  -- a Down end that has sent INIT acknowledge goes Up on idle or data
  NEXT_FOLLOWS_UNACKED: true;           -- an acknowledgement past next moves next with it
  NAK_REPLAY_BOUND: 2;                  -- NAK replays without progress after the faults end

type
  side_t: scalarset(2);
  sequence_t: 0..SEQUENCE_MODULUS - 1;
  distance_t: 0..SEQUENCE_MODULUS - 1;
  index_t: 0..LINK_COUNT;               -- LINK_COUNT marks data that belongs to no link
  count_t: 0..LINK_COUNT;
  fill_t: 0..CHANNEL_CAPACITY;
  kind_t: enum { IDLE, DATA_A, DATA_B, NAK, INIT, INIT_ACK, BAD };
  link_state_t: enum { DOWN, UP };

  flit_t: record
    kind: kind_t;
    sequence: sequence_t;
    ack: sequence_t;
    payload: index_t;                   -- exchange index of the link, for checking only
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
    held_payload: index_t;
    position: count_t;
    stored_count: count_t;
    armed: boolean;
    nak_request: boolean;
    slot_full: boolean;
    slot_payload: index_t;
    delivered: count_t;                 -- links taken by the consumer, for checking only
    incarnation: boolean;               -- flips at each core reset, for checking only
    deaf: boolean;                      -- incoming lanes not yet locked again after a core reset
    reacted: boolean;                   -- far end has sent a flit since it took our last flit

    started: boolean;
    tx_position: count_t;
    unacked: sequence_t;
    next: sequence_t;
    sent: sequence_t;
    filled: sequence_t;
    store: array [sequence_t] of index_t;
    b_pending: boolean;
    b_sequence: sequence_t;
    b_payload: index_t;                 -- link of the last flit A, for checking only
    replay_running: boolean;
    replay_from: sequence_t;
    nak_replays: 0..NAK_REPLAY_BOUND;
  end;

var
  ends: array [side_t] of end_t;
  channels: array [side_t] of channel_t;  -- channel s carries flits from end s
  resets_left: 0..RESET_LIMIT;
  faults_left: 0..FAULT_LIMIT;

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
        & e.started
        & e.tx_position < LINK_COUNT
        & distance(e.filled, e.unacked) < WINDOW do
    e.store[e.filled] := e.tx_position;
    e.tx_position := e.tx_position + 1;
    e.filled := increment(e.filled);
  end;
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
  e.position := 0;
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
  clear_window(e);
  if e.started then
    e.tx_position := 0;
  end;
  gather(e);
end;

procedure go_down(var e: end_t);
begin
  e.state := DOWN;
  e.heard := true;
  e.got_init_ack := false;
  e.sent_init_ack := false;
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
  e.stored_count := 0;
  e.armed := false;
  e.nak_request := false;
  e.slot_full := false;
  undefine e.slot_payload;
  e.delivered := 0;
  e.incarnation := !e.incarnation;
  e.deaf := RESET_RELOCK;
  e.reacted := false;
  e.started := false;
  e.tx_position := 0;
  clear_window(e);
  e.nak_replays := 0;
end;

-- TRANSMITTER

procedure progress(var e: end_t);
begin
  e.nak_replays := 0;
end;

procedure take_ack(var e: end_t; var far: end_t; ack: sequence_t; incarnation: boolean);
var
  s: sequence_t;
begin
  if distance(ack, e.unacked) <= distance(e.sent, e.unacked) then
    s := e.unacked;
    while s != ack do
      assert !isundefined(e.store[s]) "acknowledged entry holds no link";
      assert incarnation != far.incarnation | e.store[s] < far.stored_count
        "acknowledged link not stored";
      undefine e.store[s];
      s := increment(s);
    end;
    if e.unacked != ack then
      progress(e);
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

procedure take_nak(var e: end_t; far: end_t; ack: sequence_t);
begin
  if distance(ack, e.unacked) > distance(e.sent, e.unacked) then
    error "NAK outside the window";
  end;
  if IGNORE_RUNNING_REPLAY & e.replay_running & e.replay_from = ack then
    return;
  end;
  if calm() & ack != e.sent then
    assert e.nak_replays < NAK_REPLAY_BOUND "NAK replays without progress";
    e.nak_replays := e.nak_replays + 1;
  end;
  start_replay(e, ack);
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

procedure accept(var e: end_t; var far: end_t; payload: index_t);
begin
  assert payload = e.position "link placed at another position";
  e.expected := increment(e.expected);
  e.position := e.position + 1;
  e.rx_error := false;
  e.held := false;
  undefine e.held_payload;
  if e.position = LINK_COUNT then
    e.armed := false;
  end;
  progress(far);
end;

procedure complete(var e: end_t; var far: end_t; payload: index_t);
begin
  if e.position < e.stored_count then
    accept(e, far, payload);
  elsif !e.armed | e.slot_full then
    e.held := false;
    undefine e.held_payload;
    e.rx_error := true;
  else
    e.slot_full := true;
    e.slot_payload := payload;
    e.stored_count := e.stored_count + 1;
    accept(e, far, payload);
  end;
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
      take_nak(e, far, f.ack);
    case DATA_A:
      take_ack(e, far, f.ack, f.incarnation);
      if f.sequence = e.expected then
        e.held := true;
        e.held_payload := f.payload;
      else
        bad_flit(e);
      end;
    case DATA_B:
      take_ack(e, far, f.ack, f.incarnation);
      if f.sequence = e.expected & e.held then
        assert f.payload = e.held_payload "flits A and B of different links";
        assert f.payload < LINK_COUNT "link from a freed replay entry";
        complete(e, far, f.payload);
      else
        bad_flit(e);
      end;
    else
      error "unexpected flit while Up";
    end;
  end;

  ends[r] := e;
  ends[other(r)] := far;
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
       & e.started
       & e.tx_position = LINK_COUNT
       & e.unacked = e.filled
       & e.delivered = LINK_COUNT;
end;

function quiet(): boolean;
begin
  return forall t: side_t do channels[t].fill = 0 end;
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
      if isundefined(e.store[e.b_sequence]) then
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
    elsif e.next != e.filled & distance(e.next, e.unacked) < WINDOW then
      f.kind := DATA_A;
      f.sequence := e.next;
      if isundefined(e.store[e.next]) then
        f.payload := LINK_COUNT;
      else
        f.payload := e.store[e.next];
      end;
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

  -- A calm run stands for a REPLAY_TIMEOUT longer than the round trip, so the timer only
  -- expires with nothing in flight.
  rule "replay timer"
    ends[s].state = UP & ends[s].unacked != ends[s].sent & (!calm() | quiet())
  ==>
  begin
    start_replay(ends[s], ends[s].unacked);
  end;

  rule "consumer"
    ends[s].slot_full
  ==>
  begin
    assert ends[s].slot_payload = ends[s].delivered "link delivered out of order or twice";
    ends[s].delivered := ends[s].delivered + 1;
    ends[s].slot_full := false;
    undefine ends[s].slot_payload;
  end;

  rule "start"
    !ends[s].started & ends[s].unacked = ends[s].filled & ends[s].tx_position = 0
  ==>
  begin
    ends[s].started := true;
    ends[s].tx_position := 0;
    ends[s].position := 0;
    ends[s].stored_count := 0;
    ends[s].armed := true;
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
  ==>
  begin
    resets_left := resets_left - 1;
    reset_end(ends[s]);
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
    ends[s].deaf := false;
    flush(s);
  end;
  resets_left := RESET_LIMIT;
  faults_left := FAULT_LIMIT;
end;

-- PROPERTIES

invariant "window order"
  forall s: side_t do
    ends[s].state = DOWN | window_order(ends[s])
  end;

invariant "window size"
  forall s: side_t do
    ends[s].state = DOWN | distance(ends[s].filled, ends[s].unacked) <= WINDOW
  end;

invariant "delivery count"
  forall s: side_t do
    ends[s].delivered + (ends[s].slot_full ? 1 : 0) = ends[s].stored_count
    | !ends[s].started
  end;

liveness "exchange completes"
  !PROGRESS_CHECK
  | forall s: side_t do
      end_done(ends[s])
    end;
