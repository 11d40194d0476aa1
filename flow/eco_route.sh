#!/bin/bash
# Routes the flow's ECO: the repaired block is routed again whole, unchanged nets from the guides they were first
# routed from and nets with changed or moved pins from the repaired block's global route.
#   flow/eco_route.sh BUILD_DIR LOG_DIR
set -u
build=$1
logs=$2
eco=$build/6_4_eco
openroad="openroad -no_init -no_splash -exit -threads 8"
python=${PYTHON_EXE:-python3}
export ECO_DIR=$eco

run() {
  local log=$1
  shift
  "$@" > $log 2>&1 || { tail -20 $log; return 1; }
}

# NOTHING TO REPAIR
if test ! -f $eco/patched.odb; then
  test -f $build/6_4_eco.odb || { echo "ECO: neither $eco/patched.odb nor $build/6_4_eco.odb was written"; exit 1; }
  exit 0
fi

# WHOLE-BLOCK ROUTE
# Routing only the nets round the repair, with every other wire held, took six rounds and 101 minutes on the first
# 1.2 release run's routed block and still left a marker that only the check of the whole block read; detailed
# routing of the whole block had taken 20 minutes with no marker.
run $logs/6_4_eco_guides.log $python flow/eco_def.py full_guides $eco/route.guide $eco/start.guide \
  $eco/touched_nets.txt $eco/full.guide || exit 1
cat $logs/6_4_eco_guides.log
run $logs/6_4_eco_reroute.log $openroad flow/eco_reroute.tcl || exit 1
grep "ECO reroute:" $logs/6_4_eco_reroute.log
