#!/usr/bin/env bash
# Usage: run_models.sh [variant NAME]
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD:-$model_dir/../build/model}
mkdir -p "$work_dir"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: $tool not found (install the Debian package rumur and a C compiler)" >&2
    exit 2
  fi
done

# RUN ONE MODEL
# check NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass or fail. Constants are overridden in a copy of the source.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local copy=$work_dir/$name.m
  cp "$model_dir/$source" "$copy"
  local setting
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -Eq "^  $constant: " "$copy"; then
      echo "ERROR: $name: no constant $constant in $source" >&2
      exit 2
    fi
    sed -i -E "s/^(  $constant:) [^;]*;/\1 $value;/" "$copy"
  done

  if ! rumur --threads 4 --deadlock-detection off --pack-state off --output "$work_dir/$name.c" "$copy"; then
    echo "FAIL $name: rumur did not translate $source" >&2
    return 1
  fi
  if ! cc -O2 -mcx16 -pthread -o "$work_dir/$name" "$work_dir/$name.c"; then
    echo "FAIL $name: the verifier did not compile" >&2
    return 1
  fi

  local start=$SECONDS
  local status=0
  timeout 300 taskset -c 0-3 "$work_dir/$name" > "$work_dir/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work_dir/$name.log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: past five minutes" >&2
    return 1
  fi
  if grep -q 'No error found' "$work_dir/$name.log" && [ "$status" -eq 0 ]; then
    result=pass
  elif grep -Eq 'error\(s\) found' "$work_dir/$name.log"; then
    result=fail
  else
    echo "FAIL $name: no verdict in $work_dir/$name.log (exit $status)" >&2
    return 1
  fi

  local reason
  reason=$( { grep -A2 'error trace for the error' "$work_dir/$name.log" | sed -n '3p'
             grep 'violated' "$work_dir/$name.log"; } | head -1 | sed 's/^[[:space:]]*//' || true)
  echo "$name: $result, $states, ${seconds} s ${reason:+($reason)}"
  if [ "$result" != "$expect" ]; then
    echo "FAIL $name: expected $expect" >&2
    return 1
  fi
}

# BROKEN VARIANTS
# Each one removes one rule and must fail.
if [ "${1:-}" = variant ]; then
  case ${2:-} in
    corner_window)    check corner_window corner_store.m fail RELEASE_WINDOW_RULE=false ;;
    link_next)        check link_next link_protocol.m fail PROGRESS_CHECK=false NEXT_FOLLOWS_UNACKED=false ;;
    link_relock)      check link_relock link_protocol.m fail PROGRESS_CHECK=false RESET_RELOCK=false ;;
    link_nak_storm)   check link_nak_storm link_protocol.m fail PROGRESS_CHECK=false RESET_LIMIT=0 EARLY_TIMER=false ONE_NAK_PER_ERROR=false ;;
    link_duplicates)  check link_duplicates link_protocol.m fail PROGRESS_CHECK=false RESET_LIMIT=0 EARLY_TIMER=false DUPLICATES_DISCARDED=false ;;
    link_window)      check link_window link_protocol.m fail PROGRESS_CHECK=false RESET_LIMIT=0 EARLY_TIMER=false WINDOW=3 ;;
    link_restart)     check link_restart link_protocol.m fail PROGRESS_CHECK=false FAULT_LIMIT=0 EXCHANGE_COUNT=1 RESET_WHEN_DONE=true EXCHANGE_ENDS_AT_DOWN=false ;;
    link_cut)         check link_cut link_protocol.m fail PROGRESS_CHECK=false FAULT_LIMIT=0 CUT_ENDS_TRANSMIT=false ;;
    link_software)    check link_software link_protocol.m fail FAULT_LIMIT=0 EXCHANGE_COUNT=1 START_AFTER_CUT=false ;;
    link_control_ack) check link_control_ack link_protocol.m fail PROGRESS_CHECK=false CONTROL_ACK_IGNORED=false ;;
    link_traffic)     check link_traffic link_protocol.m fail LINK_COUNT=1 RESET_LIMIT=0 UP_ON_TRAFFIC=false ;;
    pipeline_next)    check pipeline_next transmit_pipeline.m fail NEXT_FOLLOWS_UNACKED=false ;;
    pipeline_replay)  check pipeline_replay transmit_pipeline.m fail REPLAY_FROM_UNACKED=false ;;
    pipeline_port)    check pipeline_port transmit_pipeline.m fail READ_PRIORITY=false ;;
    two_links_fill)   check two_links_fill two_links.m fail FILL_AT_DOWN=false ;;
    two_links_rerun)  check two_links_rerun two_links.m fail RERUN_AT_ONCE=true ;;
    two_links_release) check two_links_release two_links.m fail RERUN_AFTER_RELEASE=false ;;
    *)
      echo "ERROR: unknown variant '${2:-}'" >&2
      exit 2
      ;;
  esac
  exit 0
fi

# MODELS
failures=0
check corner_store corner_store.m pass || failures=$((failures + 1))
check transmit_pipeline transmit_pipeline.m pass || failures=$((failures + 1))
check pipeline_reads transmit_pipeline.m pass RESERVE_LIMIT=3 || failures=$((failures + 1))
check link_faults link_protocol.m pass RESET_LIMIT=0 EARLY_TIMER=false || failures=$((failures + 1))
check link_early link_protocol.m pass RESET_LIMIT=0 PROGRESS_CHECK=false || failures=$((failures + 1))
check link_resets link_protocol.m pass FAULT_LIMIT=0 || failures=$((failures + 1))
check link_mixed link_protocol.m pass PROGRESS_CHECK=false EARLY_TIMER=false || failures=$((failures + 1))
check link_reads link_protocol.m pass LINK_COUNT=3 EXCHANGE_COUNT=1 RESET_LIMIT=0 RESERVE_LIMIT=3 EARLY_TIMER=false || failures=$((failures + 1))
check link_reads_early link_protocol.m pass LINK_COUNT=3 EXCHANGE_COUNT=1 RESET_LIMIT=0 RESERVE_LIMIT=3 PROGRESS_CHECK=false || failures=$((failures + 1))
check two_links two_links.m pass || failures=$((failures + 1))
check two_links_blocks two_links.m pass EDGE_COUNT=3 CORNER_BLOCK=1 || failures=$((failures + 1))
check two_links_window two_links.m pass SEQUENCE_MODULUS=8 EDGE_COUNT=3 || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "MODEL CHECK FAILED: $failures run(s)" >&2
  exit 1
fi
echo "MODEL CHECK PASSED"
