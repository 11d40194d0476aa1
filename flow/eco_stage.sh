#!/bin/bash
# The ECO stage: extraction of the routed block, the repair that it calls for and the route of the whole repaired
# block, then the limits of each route's extraction. A pin over the slew or capacitance limit after a route takes a
# slew round, whose buffers are routed the same way. The stage fails when a pin is still over after the second.
#   flow/eco_stage.sh BUILD_DIR LOG_DIR
# With ECO_RESUME=1 the stage starts at the limits of a first route that an earlier run of the same repair wrote
# to 6_4_eco_routed.odb.
set -u
build=$1
logs=$2
openroad="openroad -no_init -no_splash -exit -threads 8"
routed=$build/6_4_eco_routed.odb

run() {
  local log=$1
  shift
  "$@" > $log 2>&1 || { tail -20 $log; return 1; }
}

if test "${ECO_RESUME:-0}" = 1; then
  test -f $routed || { echo "ECO: no $routed to resume from"; exit 1; }
  rm -rf $build/6_4_eco_slew_* $build/6_4_eco.odb $build/reports/eco_limits_*.rpt
else
  rm -rf $build/6_4_eco $build/6_4_eco_slew_* $routed $build/6_4_eco.odb $build/6_4_eco.spef \
    $build/reports/eco_limits_*.rpt

  # EXTRACTION AND REPAIR
  run $logs/6_4_eco_extract.log env ECO_STEP=extract $openroad flow/eco.tcl || exit 1
  run $logs/6_4_eco.log env ECO_STEP=repair ECO_DIR=$build/6_4_eco ECO_OUT=$routed $openroad flow/eco.tcl || exit 1
  grep "^ECO:" $logs/6_4_eco.log
  if test -f $build/6_4_eco/patched.odb; then
    flow/eco_route.sh $build/6_4_eco $routed $logs/6_4_eco || exit 1
  fi
  test -f $routed || { echo "ECO: $routed was not written"; exit 1; }
fi

# LIMITS AND SLEW ROUNDS
for round in 1 2 3; do
  log=$logs/6_4_eco_limits_$round.log
  run $log env ECO_STEP=limits ECO_DB=$routed ECO_ROUND=$round $openroad flow/eco.tcl || exit 1
  grep "^ECO:" $log
  misses=$(sed -n 's/^ECO: \([0-9][0-9]*\) pins over the slew or capacitance limit after route .*/\1/p' $log)
  if test -z "$misses"; then
    echo "ECO: no count of pins over the limits in $log"
    exit 1
  fi
  if test $misses -eq 0; then
    mv $routed $build/6_4_eco.odb
    exit 0
  fi
  if test $round -eq 3; then
    echo "ECO: $misses pins still over the slew or capacitance limit after the second slew round"
    exit 1
  fi
  slew=$build/6_4_eco_slew_$round
  run $logs/6_4_eco_slew_$round.log env ECO_STEP=slew ECO_DB=$routed ECO_ROUND=$round ECO_DIR=$slew \
    $openroad flow/eco.tcl || exit 1
  grep "^ECO:" $logs/6_4_eco_slew_$round.log
  flow/eco_route.sh $slew $routed $logs/6_4_eco_slew_$round || exit 1
done
