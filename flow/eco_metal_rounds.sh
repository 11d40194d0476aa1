#!/bin/bash
# Routes the changed nets, splices their wires into the patched database and checks the window round them, in
# rounds that keep out of each new marker of the last, until the window holds no marker that the start lacks.
set -u
eco=$1
python=$2
openroad="openroad -no_init -no_splash -exit -threads 4"
rounds=4

run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
}

rm -f "$eco/keepouts.txt" "$eco/final.odb" "$eco/window_start.rpt"
for round in $(seq 1 $rounds); do
  run "$eco/3_route_$round.log" env ECO_STEP=route $openroad flow/eco_metal_route.tcl
  run "$eco/4_wires_$round.log" "$python" flow/eco_def.py wires "$eco/routed.def" "$eco/changed_nets.txt" "$eco/wires.tcl"
  run "$eco/5_splice_$round.log" env ECO_STEP=splice $openroad flow/eco_metal_route.tcl

  # The final database writes the window, and the start is checked in it once.
  run "$eco/6_window_final_$round.log" env ECO_STEP=window ECO_CHECK_DB="$eco/final.odb" \
    ECO_CHECK_REPORT="$eco/window_final.rpt" $openroad flow/eco_metal_route.tcl
  if [ ! -f "$eco/window_start.rpt" ]; then
    run "$eco/6_window_start.log" env ECO_STEP=window ECO_CHECK_DB="$ECO_START" \
      ECO_CHECK_REPORT="$eco/window_start.rpt" $openroad flow/eco_metal_route.tcl
  fi

  "$python" flow/eco_keepouts.py "$eco/window_start.rpt" "$eco/window_final.rpt" "$eco/changed_nets.txt" \
    "$eco/keepouts.txt"
  status=$?
  if [ $status -eq 0 ]; then
    echo "ECO route: round $round left no new marker in the window"
    exit 0
  fi
  if [ $status -ne 3 ]; then
    exit 1
  fi
done
rm -f "$eco/final.odb"
echo "ECO route: new markers left after $rounds rounds"
exit 1
