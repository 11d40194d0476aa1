#!/bin/bash
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/reconstruct_rate.sh WORK_DIR [RTL_DIR]"
  exit 2
fi
work=$1
rtl_dir=${2:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${RATE_THREADS:-4}

for tool in verilator python3 sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "reconstruct rate: $tool not found"
    exit 2
  fi
done
if [ ! -f design.json ]; then
  echo "reconstruct rate: run from the top folder of the checkout"
  exit 2
fi

# SOURCES
# RTL_DIR holds another version of the RTL under the same file names, such as an earlier release.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
if [ -n "$rtl_dir" ]; then
  rtl=$(for file in $rtl; do echo "$rtl_dir/$(basename "$file")"; done)
fi
bench="tb/hxe_tb_pkg.sv tb/hxe_tb_lane_channel.sv tb/hxe_tb_far_end.sv tb/hxe_tb_cfg_master.sv
       tb/hxe_tb_stream_check.sv tests/reconstruct_rate_tb.sv"
cases="tests/cases/rx_link.hex tests/cases/tx_link.hex tests/cases/rx_staple.hex tests/cases/corner_0.hex"
kit_models="$platform/verilog/fakeram_256x128.v $platform/verilog/fakeram_256x64.v"
for file in $rtl $bench $cases $kit_models tb/models/*.sv; do
  if [ ! -f "$file" ]; then
    echo "reconstruct rate: missing $file"
    exit 2
  fi
done

# SRAM MODELS
# The kit's models OR each write into the old word, so the bench builds with corrected copies. A copy
# is replaced only when it changes, so that an unchanged bench is not verilated again.
mkdir -p "$work/models"
models=""
for kit_model in $kit_models; do
  copy="$work/models/$(basename "$kit_model")"
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_model" > "$copy.new" || exit 2
  if cmp -s "$copy.new" "$copy"; then
    rm "$copy.new"
  else
    mv "$copy.new" "$copy"
  fi
  models="$models $copy"
done

# BUILD
# One build holds a design for every multiplier count. Its C++ is compiled without optimization,
# which saves more build time than the slower run costs.
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
     --top-module reconstruct_rate_tb -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --Mdir "$work/obj" -o ../reconstruct_rate_tb $models tb/models/*.sv $rtl $bench > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "reconstruct rate: the bench does not build"
  exit 2
fi
built=$(date +%s)

# RUN
"$work/reconstruct_rate_tb" > "$work/run.log" 2>&1
status=$?
grep -m 10 "FAIL" "$work/run.log" | grep -v "^RATE FAIL$"
grep "^RATE multipliers" "$work/run.log"
echo "reconstruct rate: build $(( built - start )) s, run $(( $(date +%s) - built )) s, RTL ${rtl_dir:-as listed in design.json}"

# A fail exits with 1 and a run without a result for every count with 2.
result=$(grep -v "^- " "$work/run.log" | tail -1)
counts=$(grep -c "^RATE multipliers" "$work/run.log")
if [ "$counts" -ne 7 ]; then
  echo "reconstruct rate: $counts of 7 counts reported, run ended with status $status"
  exit 2
fi
if [ "$status" -eq 0 ] && [ "$result" = "RATE PASS" ]; then
  echo "RATE PASS"
  exit 0
fi
if [ "$result" = "RATE FAIL" ]; then
  echo "RATE FAIL"
  exit 1
fi
echo "reconstruct rate: run ended with status $status and no result"
exit 2
