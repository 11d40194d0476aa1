-- SIZES AND RULE SELECTION

const
  ENTRIES: 2;                           -- corner store entries, 128 scaled down
  CORNER_COUNT: 6;
  EDGE_LIMIT: 4;                        -- most edge links on one link
  RELEASE_WINDOW_RULE: true;            -- false drops the r < next release + ENTRIES test

type
  side_t: 0..1;
  edge_t: 0..EDGE_LIMIT;
  release_t: 0..CORNER_COUNT;
  entry_t: 0..ENTRIES - 1;

  schedule_t: record
    base: release_t;
    block: 1..EDGE_LIMIT;
    stride: 0..CORNER_COUNT;
    count: edge_t;
  end;

var
  schedules: array [side_t] of schedule_t;
  edge_index: array [side_t] of edge_t;     -- next edge link of each receiver
  occupied: array [entry_t] of boolean;
  held: array [entry_t] of release_t;       -- release position of the stored link, for checking only
  next_release: release_t;

-- SCHEDULE

function release_position(side: side_t; k: edge_t): release_t;
begin
  return schedules[side].base
       + (k / schedules[side].block) * schedules[side].stride
       + (k % schedules[side].block);
end;

-- RULES

ruleset s: side_t do

  rule "receive edge link"
    edge_index[s] < schedules[s].count
  ==>
  var
    r: release_t;
    entry: entry_t;
  begin
    r := release_position(s, edge_index[s]);
    entry := r % ENTRIES;
    assert r >= next_release "edge link behind the release";
    if RELEASE_WINDOW_RULE & r >= next_release + ENTRIES then
      return;
    end;
    if occupied[entry] then
      return;
    end;
    occupied[entry] := true;
    held[entry] := r;
    edge_index[s] := edge_index[s] + 1;
  end;

end;

rule "release"
  next_release < CORNER_COUNT & occupied[next_release % ENTRIES]
==>
begin
  assert held[next_release % ENTRIES] = next_release "entry holds another release position";
  occupied[next_release % ENTRIES] := false;
  undefine held[next_release % ENTRIES];
  next_release := next_release + 1;
end;

startstate
begin
  schedules[0].base := 0;
  schedules[0].block := 2;
  schedules[0].stride := 4;
  schedules[0].count := 4;
  schedules[1].base := 2;
  schedules[1].block := 2;
  schedules[1].stride := 4;
  schedules[1].count := 2;
  for s: side_t do
    edge_index[s] := 0;
  end;
  for e: entry_t do
    occupied[e] := false;
  end;
  undefine held;
  next_release := 0;
end;

-- PROPERTIES

invariant "entry matches its release position"
  forall e: entry_t do
    !occupied[e] | held[e] % ENTRIES = e & held[e] >= next_release
  end;

liveness "every edge link released"
  next_release = CORNER_COUNT;
