-- SIZES AND RULE SELECTION

const
  SEQUENCE_MODULUS: 4;                  -- 7-bit sequence scaled down
  WINDOW: SEQUENCE_MODULUS / 2;         -- 64 of 128 in the design
  RESERVE_LIMIT: WINDOW;                -- most links from unacked to reserved
  LINK_IDS: 2 * SEQUENCE_MODULUS;       -- link identities, twice the sequence range to see aliasing
  BEAT_BUFFER: 2;
  NEXT_FOLLOWS_UNACKED: true;           -- an acknowledgement past next moves next with it
  REPLAY_FROM_UNACKED: true;            -- a replay starts from unacked as it stands at the link boundary
  READ_PRIORITY: true;                  -- false lets the writer take the store in a read cycle

type
  sequence_t: 0..SEQUENCE_MODULUS - 1;
  distance_t: 0..SEQUENCE_MODULUS - 1;
  link_t: 0..LINK_IDS - 1;
  phase_t: 0..3;
  half_t: 0..1;                         -- 0 flit A, 1 flit B
  choice_t: enum { NONE, NAK, TIMER };

  read_t: record
    valid: boolean;
    half: half_t;
    sequence: sequence_t;
    data: link_t;                       -- link whose flit the store returned, for checking only
    owner: link_t;                      -- link that the flit is sent for, for checking only
  end;

var
  phase: phase_t;
  skipped: boolean;                     -- last cycle was a skip word, as one frame is far longer
  unacked: sequence_t;
  next: sequence_t;
  sent: sequence_t;
  filled: sequence_t;
  returned: sequence_t;                 -- one past the last beat taken into the beat buffer
  reserved: sequence_t;
  writer_half: half_t;
  b_pending: boolean;
  b_sequence: sequence_t;
  b_link: link_t;
  replay_running: boolean;
  replay_from: sequence_t;
  replay_request: boolean;
  request_from: sequence_t;
  next_link: link_t;
  owner: array [sequence_t] of link_t;  -- link reserved at each entry, for checking only
  store: array [sequence_t] of array [half_t] of link_t;
  stage: array [1..2] of read_t;        -- read request to wrapper output register

-- ARITHMETIC

function distance(upper: sequence_t; lower: sequence_t): distance_t;
begin
  return (upper + SEQUENCE_MODULUS - lower) % SEQUENCE_MODULUS;
end;

function increment(value: sequence_t): sequence_t;
begin
  return (value + 1) % SEQUENCE_MODULUS;
end;

function add(value: sequence_t; step: distance_t): sequence_t;
begin
  return (value + step) % SEQUENCE_MODULUS;
end;

-- CYCLE

ruleset ack_step: 0 .. WINDOW; replay: choice_t; issue: boolean; beat: boolean; skip: boolean do

  rule "core cycle"
    ack_step <= distance(sent, unacked)
    & (replay != TIMER | unacked != sent)
    & (!issue | distance(reserved, unacked) < RESERVE_LIMIT)
    & (!beat | returned != reserved & distance(returned, filled) < BEAT_BUFFER)
    & (!skip | phase = 0 & !skipped)
  ==>
  var
    read_cycle: boolean;
    ack: sequence_t;
    s: sequence_t;
  begin
    -- Output register of the store wrapper
    if stage[2].valid then
      assert stage[2].data = stage[2].owner "flit sent with the data of another link";
    end;
    stage[2] := stage[1];
    undefine stage[1];
    stage[1].valid := false;

    -- Slot decision and store read
    read_cycle := false;
    if phase = 0 & !skip then
      if b_pending then
        stage[1].valid := true;
        stage[1].half := 1;
        stage[1].sequence := b_sequence;
        stage[1].data := store[b_sequence][1];
        stage[1].owner := b_link;
        read_cycle := true;
        b_pending := false;
        undefine b_sequence;
        undefine b_link;
      else
        if replay_request then
          if !(replay_running & replay_from = request_from) then
            if REPLAY_FROM_UNACKED then
              next := unacked;
            else
              next := request_from;
            end;
            replay_from := next;
            replay_running := (next != sent);
          end;
          replay_request := false;
          undefine request_from;
        end;
        if next != filled & distance(next, unacked) < WINDOW then
          assert !isundefined(owner[next]) "flit A of a free entry";
          stage[1].valid := true;
          stage[1].half := 0;
          stage[1].sequence := next;
          stage[1].data := store[next][0];
          stage[1].owner := owner[next];
          read_cycle := true;
          b_pending := true;
          b_sequence := next;
          b_link := owner[next];
          next := increment(next);
          if distance(next, unacked) > distance(sent, unacked) then
            sent := next;
          end;
          if next = sent then
            replay_running := false;
          end;
        end;
      end;
    end;
    if !replay_running then
      undefine replay_from;
    end;

    -- Writer, after the read
    if filled != returned & (!read_cycle | !READ_PRIORITY) then
      assert !read_cycle "store read and written in one cycle";
      assert distance(filled, unacked) < distance(reserved, unacked) "writer outside its reservation";
      assert !(b_pending & b_sequence = filled) "writer overwrites an entry whose flit B is owed";
      store[filled][writer_half] := owner[filled];
      if writer_half = 1 then
        writer_half := 0;
        filled := increment(filled);
      else
        writer_half := 1;
      end;
    end;

    -- Acknowledgement and replay requests from the receiver
    ack := add(unacked, ack_step);
    s := unacked;
    while s != ack do
      undefine owner[s];
      s := increment(s);
    end;
    if NEXT_FOLLOWS_UNACKED & distance(next, unacked) < ack_step then
      next := ack;
    end;
    unacked := ack;
    if next = sent then
      replay_running := false;
      undefine replay_from;
    end;
    if replay = NAK then
      replay_request := true;
      request_from := ack;
    elsif replay = TIMER then
      replay_request := true;
      request_from := unacked;
    end;

    -- Gather reservation and beat return
    if beat then
      returned := increment(returned);
    end;
    if issue then
      owner[reserved] := next_link;
      next_link := (next_link + 1) % LINK_IDS;
      reserved := increment(reserved);
    end;

    -- Slot counter, held one cycle by a skip word
    if !skip then
      phase := (phase + 1) % 4;
    end;
    skipped := skip;
  end;

end;

startstate
begin
  phase := 0;
  skipped := false;
  unacked := 0;
  next := 0;
  sent := 0;
  filled := 0;
  returned := 0;
  reserved := 0;
  writer_half := 0;
  b_pending := false;
  undefine b_sequence;
  undefine b_link;
  replay_running := false;
  undefine replay_from;
  replay_request := false;
  undefine request_from;
  next_link := 0;
  undefine owner;
  undefine store;
  for i: 1..2 do
    undefine stage[i];
    stage[i].valid := false;
  end;
end;

-- PROPERTIES

invariant "counter order"
  distance(next, unacked) <= distance(sent, unacked)
  & distance(sent, unacked) <= distance(filled, unacked)
  & distance(filled, unacked) <= distance(returned, unacked)
  & distance(returned, unacked) <= distance(reserved, unacked)
  & distance(reserved, unacked) <= RESERVE_LIMIT
  & distance(sent, unacked) <= WINDOW;

invariant "window entries owned"
  forall s: sequence_t do
    distance(s, unacked) >= distance(reserved, unacked) | !isundefined(owner[s])
  end;
