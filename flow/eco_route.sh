#!/bin/bash
# Routes a repair of the ECO stage: the repaired block is routed again whole, unchanged nets from the guides they
# were last routed from and nets with changed or moved pins from the repaired block's global route.
#   flow/eco_route.sh REPAIR_DIR ROUTED_DB LOG_PREFIX
set -u
eco=$1
routed=$2
logs=$3
openroad="openroad -no_init -no_splash -exit -threads 8"
python=${PYTHON_EXE:-python3}
export ECO_DIR=$eco ECO_OUT=$routed

run() {
  local log=$1
  shift
  "$@" > $log 2>&1 || { tail -20 $log; return 1; }
}

test -f $eco/patched.odb || { echo "ECO: $eco/patched.odb was not written"; exit 1; }

# WHOLE-BLOCK ROUTE
# Routing only the nets round the repair, with every other wire held, took six rounds and 101 minutes on the first
# 1.2 release run's routed block and still left a marker that only the check of the whole block read; detailed
# routing of the whole block had taken 20 minutes with no marker.
run ${logs}_guides.log $python flow/eco_def.py full_guides $eco/route.guide $eco/start.guide \
  $eco/touched_nets.txt $eco/full.guide || exit 1
cat ${logs}_guides.log
run ${logs}_reroute.log $openroad flow/eco_reroute.tcl || exit 1
grep "ECO reroute:" ${logs}_reroute.log
