-- SIZES AND RULE SELECTION

const
  SEQUENCE_MODULUS: 4;                  -- 7-bit sequence scaled down
  WINDOW: SEQUENCE_MODULUS / 2;         -- 64 of 128 in the design
  FACE_COUNT: 1;                        -- RX_FACE_COUNT of each link
  EDGE_COUNT: 2;                        -- edge-region links of each link
  LINK_COUNT: FACE_COUNT + EDGE_COUNT;  -- TX_COUNT and RX_COUNT of every end
  CORNER_BLOCK: EDGE_COUNT;             -- of both links, a divisor of EDGE_COUNT
  ENTRIES: 2;                           -- corner store entries, 128 scaled down
  CORNER_COUNT: 2 * EDGE_COUNT;
  EXCHANGE_LIMIT: 2;                    -- the first exchange and its rerun
  RESET_LIMIT: 1;                       -- core resets of B over the whole run
  FILL_AT_DOWN: true;                   -- false only disarms a receiver that goes Down
  RERUN_AT_ONCE: false;                 -- true starts the rerun as soon as link 0 is Up
  RERUN_AFTER_RELEASE: true;            -- false leaves out the wait for CORNER_COUNT

type
  side_t: 0..1;                         -- link 0 to B, link 1 to C
  sequence_t: 0..SEQUENCE_MODULUS - 1;
  distance_t: 0..SEQUENCE_MODULUS - 1;
  index_t: 0..LINK_COUNT - 1;
  count_t: 0..LINK_COUNT;
  exchange_t: 0..EXCHANGE_LIMIT;
  release_t: 0..CORNER_COUNT;
  entry_t: 0..ENTRIES - 1;
  fill_t: 0..WINDOW;
  link_state_t: enum { DOWN, UP };

  -- One link on the wire. Exchange, index and incarnation are for checking only.
  message_t: record
    sequence: sequence_t;
    exchange: exchange_t;               -- number of the exchange that the sender runs
    index: index_t;
    incarnation: boolean;               -- sent after B's core reset
  end;

  channel_t: record
    fill: fill_t;
    messages: array [0 .. WINDOW - 1] of message_t;
  end;

  -- B or C. The window entries are not held, since every link in the window belongs to the
  -- running exchange and its index follows from its sequence.
  far_t: record
    state: link_state_t;
    incarnation: boolean;
    exchange: exchange_t;
    running: boolean;
    tx_position: count_t;
    unacked: sequence_t;
    next: sequence_t;
    sent: sequence_t;
    filled: sequence_t;
    rx_armed: boolean;
    rx_position: count_t;
    rx_reached: boolean;
  end;

  -- One link end of A
  near_t: record
    state: link_state_t;
    expected: sequence_t;
    rx_error: boolean;
    position: count_t;
    armed: boolean;
    filling: boolean;
    reached: boolean;                   -- STATUS flag, position reached RX_COUNT
    link_down: boolean;                 -- ERRORS.LINK_DOWN
    ended: boolean;                     -- Down ended the armed receiver, for checking only
    down_position: count_t;             -- position at that Down, for checking only
    tx_running: boolean;
    tx_position: count_t;
  end;

  -- Stored link or empty entry, and a link on the corner stream, where empty is the link of
  -- twelve 0x8000 reals. Link, index and exchange are for checking only.
  held_t: record
    empty: boolean;
    link: side_t;
    index: index_t;
    exchange: exchange_t;
  end;

var
  far: array [side_t] of far_t;
  near: array [side_t] of near_t;
  channels: array [side_t] of channel_t;  -- channel s carries links from far end s to A
  occupied: array [entry_t] of boolean;
  held: array [entry_t] of held_t;
  next_release: release_t;
  consumed: release_t;                  -- positions the consumer took, for checking only
  exchange: exchange_t;                 -- number that A's software gave its last START
  resets_left: 0..RESET_LIMIT;
  went_down: boolean;                   -- A's link 0 has gone Down
  pair_after_reset: boolean;            -- A's exchange on link 0 pairs with B after its reset
  rerun_number: exchange_t;             -- exchange that B runs after its reset

-- ARITHMETIC

function distance(upper: sequence_t; lower: sequence_t): distance_t;
begin
  return (upper + SEQUENCE_MODULUS - lower) % SEQUENCE_MODULUS;
end;

function increment(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE_MODULUS;
end;

-- Link 0 has CORNER_BASE 0, link 1 CORNER_BASE CORNER_BLOCK, and both CORNER_STRIDE twice
-- CORNER_BLOCK, so the links take blocks in turn
function release_position(side: side_t; position: count_t): release_t;
var
  k: 0 .. EDGE_COUNT - 1;
begin
  k := position - FACE_COUNT;
  return side * CORNER_BLOCK + (k / CORNER_BLOCK) * 2 * CORNER_BLOCK + k % CORNER_BLOCK;
end;

-- CHANNELS

procedure push(side: side_t; message: message_t);
begin
  assert channels[side].fill < WINDOW "push into a full channel";
  channels[side].messages[channels[side].fill] := message;
  channels[side].fill := channels[side].fill + 1;
end;

procedure pop(side: side_t);
begin
  for i: 0 .. WINDOW - 2 do
    if i + 1 < channels[side].fill then
      channels[side].messages[i] := channels[side].messages[i + 1];
    end;
  end;
  channels[side].fill := channels[side].fill - 1;
  undefine channels[side].messages[channels[side].fill];
end;

-- FAR ENDS

-- The gather writes every free entry at once
procedure gather(var f: far_t);
begin
  while f.state = UP
        & f.running
        & f.tx_position < LINK_COUNT
        & distance(f.filled, f.unacked) < WINDOW do
    f.tx_position := f.tx_position + 1;
    f.filled := increment(f.filled);
  end;
end;

function far_tx_done(f: far_t): boolean;
begin
  return f.running & f.tx_position = LINK_COUNT & f.unacked = f.filled;
end;

function far_done(f: far_t): boolean;
begin
  return far_tx_done(f) & f.rx_reached;
end;

procedure take_ack(var f: far_t; ack: sequence_t);
var
  old: sequence_t;
begin
  assert distance(ack, f.unacked) <= distance(f.sent, f.unacked) "acknowledgement outside the window";
  old := f.unacked;
  if distance(f.next, old) < distance(ack, old) then
    f.next := ack;
  end;
  f.unacked := ack;
  gather(f);
end;

procedure start_far(var f: far_t; number: exchange_t);
begin
  f.exchange := number;
  f.running := true;
  f.tx_position := 0;
  f.rx_armed := true;
  f.rx_position := 0;
  f.rx_reached := false;
  gather(f);
end;

procedure reset_far(var f: far_t);
begin
  f.state := DOWN;
  f.incarnation := true;
  f.exchange := 0;
  f.running := false;
  undefine f.tx_position;
  f.unacked := 0;
  f.next := 0;
  f.sent := 0;
  f.filled := 0;
  f.rx_armed := false;
  undefine f.rx_position;
  f.rx_reached := false;
end;

-- A'S LINK ENDS

function tx_done(n: near_t): boolean;
begin
  return n.tx_running & n.tx_position = LINK_COUNT;
end;

function tx_busy(n: near_t): boolean;
begin
  return n.tx_running & n.tx_position < LINK_COUNT;
end;

procedure check_owner(side: side_t; m: message_t);
begin
  assert m.exchange = exchange "link of another exchange stored";
  assert side = 1 | m.incarnation = pair_after_reset "link of B's other incarnation stored";
  assert m.index = near[side].position "link stored at another position";
end;

procedure accept(side: side_t; m: message_t);
begin
  near[side].expected := increment(near[side].expected);
  near[side].position := near[side].position + 1;
  near[side].rx_error := false;
  if near[side].position = LINK_COUNT then
    near[side].armed := false;
    near[side].reached := true;
    undefine near[side].position;
  end;

  -- B loses the acknowledgement of a link sent before its reset
  if far[side].state = UP & far[side].incarnation = m.incarnation then
    take_ack(far[side], near[side].expected);
  end;
end;

procedure complete(side: side_t; m: message_t);
var
  r: release_t;
  e: entry_t;
begin
  if !near[side].armed then
    near[side].rx_error := true;
  elsif near[side].position < FACE_COUNT then
    check_owner(side, m);
    accept(side, m);
  else
    r := release_position(side, near[side].position);
    e := r % ENTRIES;
    if r >= next_release + ENTRIES | occupied[e] then
      near[side].rx_error := true;
    else
      check_owner(side, m);
      occupied[e] := true;
      held[e].empty := false;
      held[e].link := side;
      held[e].index := m.index;
      held[e].exchange := m.exchange;
      accept(side, m);
    end;
  end;
end;

-- An empty entry may take the place of an edge link when its release position is in reach
function fill_ready(side: side_t): boolean;
var
  r: release_t;
begin
  if near[side].position < FACE_COUNT then
    return true;
  end;
  r := release_position(side, near[side].position);
  return r < next_release + ENTRIES & !occupied[r % ENTRIES];
end;

-- CORNER CONSUMER

-- An empty link stands only for a position that the Down took from its exchange
procedure consume(c: held_t);
begin
  assert release_position(c.link, c.index) = consumed "corner stream skips or repeats a position";
  if c.empty then
    assert near[c.link].ended "empty link for a link still to come";
    assert c.index >= near[c.link].down_position "empty link for a link stored before the Down";
  else
    assert c.exchange = exchange "corner link of another exchange";
  end;
  consumed := consumed + 1;
end;

-- SOFTWARE AT A

function rerun_ready(): boolean;
begin
  if RERUN_AT_ONCE then
    return near[0].link_down & near[0].state = UP;
  end;
  return (exists s: side_t do near[s].link_down end)
       & (forall s: side_t do
            near[s].state = UP & (near[s].link_down | (tx_done(near[s]) & near[s].reached))
          end)
       & (!RERUN_AFTER_RELEASE | next_release = CORNER_COUNT);
end;

-- PREDICATES

function a_done(): boolean;
begin
  return exchange > 0
       & next_release = CORNER_COUNT
       & forall s: side_t do
           near[s].state = UP & !near[s].link_down & tx_done(near[s]) & near[s].reached
         end;
end;

function far_paired(s: side_t): boolean;
begin
  return far[s].state = UP
       & far[s].exchange = exchange
       & (s = 1 | far[s].incarnation = pair_after_reset)
       & far_done(far[s]);
end;

-- RULES

ruleset s: side_t do

  rule "far end sends"
    far[s].state = UP
    & channels[s].fill < WINDOW
    & far[s].next != far[s].filled
    & distance(far[s].next, far[s].unacked) < WINDOW
  ==>
  var
    m: message_t;
  begin
    m.sequence := far[s].next;
    m.exchange := far[s].exchange;
    m.index := far[s].tx_position - distance(far[s].filled, far[s].next);
    m.incarnation := far[s].incarnation;
    push(s, m);
    far[s].next := increment(far[s].next);
    if distance(far[s].next, far[s].unacked) > distance(far[s].sent, far[s].unacked) then
      far[s].sent := far[s].next;
    end;
  end;

  -- Lossless channels and acknowledgements taken at once, so the timer stands for a timeout
  -- longer than the round trip and only recovers refused links.
  rule "replay timer"
    far[s].state = UP
    & far[s].unacked != far[s].sent
    & channels[s].fill = 0
  ==>
  begin
    far[s].next := far[s].unacked;
  end;

  rule "receive"
    near[s].state = UP & channels[s].fill > 0
  ==>
  var
    m: message_t;
  begin
    m := channels[s].messages[0];
    pop(s);
    if m.sequence = near[s].expected then
      complete(s, m);
    elsif distance(m.sequence, near[s].expected) >= WINDOW then
      -- copy of an accepted link
    else
      assert near[s].rx_error "out of sequence with error clear";
    end;
  end;

  -- A's transmit side, with the far end storing and acknowledging in one step
  rule "near end sends"
    near[s].state = UP
    & far[s].state = UP
    & tx_busy(near[s])
    & far[s].rx_armed
  ==>
  begin
    assert far[s].exchange = exchange "far end stores a link of another exchange";
    assert s = 1 | far[s].incarnation = pair_after_reset "B stores a link of another pairing";
    assert far[s].rx_position = near[s].tx_position "far end stores a link at another position";
    near[s].tx_position := near[s].tx_position + 1;
    far[s].rx_position := far[s].rx_position + 1;
    if far[s].rx_position = LINK_COUNT then
      far[s].rx_armed := false;
      far[s].rx_reached := true;
      undefine far[s].rx_position;
    end;
  end;

  rule "fill"
    near[s].filling & fill_ready(s)
  ==>
  var
    r: release_t;
  begin
    if near[s].position >= FACE_COUNT then
      r := release_position(s, near[s].position);
      occupied[r % ENTRIES] := true;
      held[r % ENTRIES].empty := true;
      held[r % ENTRIES].link := s;
      held[r % ENTRIES].index := near[s].position;
      undefine held[r % ENTRIES].exchange;
    end;
    near[s].position := near[s].position + 1;
    if near[s].position = LINK_COUNT then
      near[s].filling := false;
      undefine near[s].position;
    end;
  end;

end;

rule "release"
  next_release < CORNER_COUNT & occupied[next_release % ENTRIES]
==>
var
  h: held_t;
  r: release_t;
begin
  h := held[next_release % ENTRIES];
  r := release_position(h.link, h.index);
  assert r = next_release "entry holds another release position";
  if h.empty then
    assert near[h.link].ended "empty entry for a link that was not ended";
  end;

  -- an empty entry leaves as the empty link
  consume(h);

  occupied[next_release % ENTRIES] := false;
  undefine held[next_release % ENTRIES];
  next_release := next_release + 1;
end;

-- SOFTWARE AND STARTS

-- Software clears LINK_DOWN and writes START in one step. START is taken only with both
-- transmit sides idle (STATUS bits 16:15 clear), and it wins over a fill step in its cycle.
rule "A starts"
  (exchange = 0 | (exchange = 1 & rerun_ready()))
  & forall s: side_t do !tx_busy(near[s]) end
==>
begin
  assert forall e: entry_t do !occupied[e] | held[e].empty end "START drops a stored corner link";

  exchange := exchange + 1;
  pair_after_reset := went_down;
  for s: side_t do
    near[s].tx_running := true;
    near[s].tx_position := 0;
    near[s].position := 0;
    near[s].armed := true;
    near[s].filling := false;
    near[s].reached := false;
    near[s].link_down := false;
    near[s].ended := false;
    undefine near[s].down_position;
  end;
  for e: entry_t do
    occupied[e] := false;
  end;
  undefine held;
  next_release := 0;
  consumed := 0;
end;

-- After its reset B runs the exchange that A starts first after link 0 went Down
rule "B starts"
  far[0].exchange = 0
  & far[0].unacked = far[0].filled
  & (!far[0].incarnation | went_down)
==>
begin
  if far[0].incarnation then
    start_far(far[0], rerun_number);
  else
    start_far(far[0], 1);
  end;
end;

-- C runs the rerun only once A has started it and its own first exchange is done
rule "C starts"
  far[1].exchange = 0 | (far[1].exchange = 1 & exchange = 2 & far_done(far[1]))
==>
begin
  start_far(far[1], far[1].exchange + 1);
end;

-- LINK 0 INITIALISATION

-- Every link that B sent before its reset still reaches A. Links towards B are taken in one step,
-- so none are in flight to be lost.
rule "core reset of B"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_far(far[0]);
end;

-- B's INIT follows its last link before the reset
rule "INIT reaches A"
  near[0].state = UP & far[0].state = DOWN & channels[0].fill = 0
==>
begin
  near[0].state := DOWN;
  near[0].link_down := true;
  went_down := true;
  rerun_number := exchange + 1;
  undefine near[0].expected;
  undefine near[0].rx_error;

  if near[0].armed then
    near[0].armed := false;
    near[0].ended := true;
    near[0].down_position := near[0].position;
    if FILL_AT_DOWN then
      near[0].filling := true;
    else
      undefine near[0].position;
    end;
  end;

  if tx_busy(near[0]) then
    near[0].tx_running := false;
    undefine near[0].tx_position;
  end;
end;

rule "link 0 up"
  near[0].state = DOWN & far[0].state = DOWN & went_down
==>
begin
  near[0].state := UP;
  near[0].expected := 0;
  near[0].rx_error := false;
  far[0].state := UP;
  gather(far[0]);
end;

startstate
begin
  undefine far;
  undefine near;
  for s: side_t do
    far[s].state := UP;
    far[s].incarnation := false;
    far[s].exchange := 0;
    far[s].running := false;
    far[s].unacked := 0;
    far[s].next := 0;
    far[s].sent := 0;
    far[s].filled := 0;
    far[s].rx_armed := false;
    far[s].rx_reached := false;

    near[s].state := UP;
    near[s].expected := 0;
    near[s].rx_error := false;
    near[s].armed := false;
    near[s].filling := false;
    near[s].reached := false;
    near[s].link_down := false;
    near[s].ended := false;
    near[s].tx_running := false;

    channels[s].fill := 0;
    undefine channels[s].messages;
  end;
  for e: entry_t do
    occupied[e] := false;
  end;
  undefine held;
  next_release := 0;
  consumed := 0;
  exchange := 0;
  resets_left := RESET_LIMIT;
  went_down := false;
  pair_after_reset := false;
  undefine rerun_number;
end;

-- PROPERTIES

invariant "window order"
  forall s: side_t do
    distance(far[s].next, far[s].unacked) <= distance(far[s].sent, far[s].unacked)
    & distance(far[s].sent, far[s].unacked) <= distance(far[s].filled, far[s].unacked)
    & distance(far[s].filled, far[s].unacked) <= WINDOW
  end;

-- Catches a release that frees an entry without sending it
invariant "corner stream follows the release"
  consumed = next_release;

invariant "entry matches its release position"
  forall e: entry_t do
    !occupied[e]
    | (release_position(held[e].link, held[e].index) % ENTRIES = e
       & release_position(held[e].link, held[e].index) >= next_release)
  end;

-- Every exchange that B's reset did not end completes at all three ends, and so does the rerun
liveness "exchanges complete"
  a_done() & far_paired(0) & far_paired(1);
