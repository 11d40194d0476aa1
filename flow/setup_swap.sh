#!/bin/bash
# Setup by Vt swap on the hold stage's database: rounds of a list at SS and a swap at FF until no cell is left to try.
# The swap changes no footprint, pin or wire, so the ECO stage's extraction stands for every round.
set -euo pipefail
build=$1
log=$2
work=$build/6_6_setup_swap
rm -rf "$work"
mkdir -p "$work"
cp "$build/6_5_hold_swap.odb" "$work/round_0.odb"
export REPORT_SPEF=$build/6_4_eco.spef REPORT_DIR=$work REPORT_SPEF_DIR=/nonexistent
openroad="openroad -no_init -no_splash -exit -threads 8"
round=0
while :; do
  list=$work/round_$round.list
  REPORT_DB=$work/round_$round.odb REPORT_CORNER=slow SETUP_SWAP_STEP=list SETUP_SWAP_LIST=$list \
    $openroad flow/setup_swap.tcl > "$log/6_6_setup_list_$round.log" 2>&1 \
    || { tail -20 "$log/6_6_setup_list_$round.log"; exit 1; }
  grep "^SETUP SWAP:" "$log/6_6_setup_list_$round.log"
  if [ ! -s "$list" ] || [ $round -eq 4 ]; then
    break
  fi
  next=$((round + 1))
  REPORT_DB=$work/round_$round.odb REPORT_CORNER=fast SETUP_SWAP_STEP=swap SETUP_SWAP_LIST=$list \
    SETUP_SWAP_OUT=$work/round_$next.odb $openroad flow/setup_swap.tcl > "$log/6_6_setup_swap_$next.log" 2>&1 \
    || { tail -20 "$log/6_6_setup_swap_$next.log"; exit 1; }
  grep "^SETUP SWAP:" "$log/6_6_setup_swap_$next.log" | grep -v " to .*_L$" || true
  # A round that moves no cell ends the stage.
  if ! grep -q "^SETUP SWAP: [1-9][0-9]* cells moved" "$log/6_6_setup_swap_$next.log"; then
    round=$next
    break
  fi
  round=$next
done
cp "$work/round_$round.odb" "$build/6_6_setup_swap.odb"
echo "SETUP SWAP: $round rounds"
