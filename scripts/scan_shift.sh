#!/bin/bash
set -u

netlist=$1
table=$2
work=$3
shift 3
name=$(basename "$netlist" .v)
mkdir -p "$work"

for file in "$netlist" "$table" "$@" tests/scan_shift_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "scan shift: missing $file"
    exit 2
  fi
done

if ! iverilog -g2012 -o "$work/$name.vvp" -s scan_shift_tb "$netlist" "$@" tests/scan_shift_tb.sv \
     > "$work/$name.build.log" 2>&1; then
  tail -20 "$work/$name.build.log"
  echo "scan shift: $netlist does not elaborate"
  exit 2
fi

start=$(date +%s)
vvp -n "$work/$name.vvp" +chains="$table" > "$work/$name.log" 2>&1
status=$?
grep -E "^(chain| +[0-9]+ )|SCAN" "$work/$name.log"
echo "scan shift: $name, $(( $(date +%s) - start )) s"

# A failed chain exits with 1 and anything that kept the check from running with 2, so that the
# bad-input target can tell a caught fault from a broken run.
if [ "$status" -eq 0 ] && grep -qx "SCAN PASS" "$work/$name.log"; then
  exit 0
fi
if [ "$status" -eq 1 ] && grep -q "SCAN FAIL" "$work/$name.log"; then
  exit 1
fi
echo "scan shift: simulation ended with status $status and no result"
exit 2
