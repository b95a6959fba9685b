#!/usr/bin/env bash
# usage: stage_timing.sh DATABASE OUT_DIR [global_route]
# Times the chip's database in both modes at both corners, a session each, and
# prints the summary line of each.
set -u
db=$1
out=$2
global_route=${3:-}
mkdir -p "$out"
status=0
pids=()
for mode in func shift; do
  for corner in slow fast; do
    env STAGE_DB=$db STAGE_SDC=flow/constraints/baitfish_rx_$mode.sdc STAGE_CORNER=$corner \
      FLOW_DIR=$PWD/flow VITERBI_ACS_VIEWS=${VITERBI_ACS_VIEWS:-build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base} \
      ${global_route:+STAGE_GLOBAL_ROUTE=1} openroad -no_splash -threads 2 -exit flow/stage_timing.tcl \
      > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for mode in func shift; do
  for corner in slow fast; do
    if ! grep '^STAGE-TIMING' "$out/${mode}_$corner.log"; then
      echo "stage_timing.sh: no result for $mode $corner, see $out/${mode}_$corner.log" >&2
      status=1
    fi
  done
done
exit $status
