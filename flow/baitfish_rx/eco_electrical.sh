#!/bin/sh
# ECO ON THE ROUTED CHIP: CAPACITANCE AND THE LAST HOLD REPAIR
# usage: eco_electrical.sh RESULTS_DIR WORK_DIR
# Runs after eco.sh on the ECO's result, RESULTS_DIR/5_route.odb, which it
# rewrites, and keeps its lists in WORK_DIR beside eco.sh's for
# scripts/eco_wires_check.sh:
#   1. eco_electrical.tcl resizes the cells whose load on the layout extracted
#      at sign-off's slow scale is over 90% of their limit, and eco_route.tcl
#      routes the nets on them;
#   2. eco_repair.tcl repairs hold at the fast corner in the functional and
#      shift modes, and eco_route.tcl routes the nets that it changed;
#   3. eco_antennas.tcl puts diodes on any net that then breaks the antenna
#      rule, and eco_route.tcl routes them.
# Every other wire is kept. Needs FLOW_DIR, VITERBI_ACS_VIEWS and OR_SEED.
set -e
results=$1
work=$2
if [ -z "$results" ] || [ -z "$work" ]; then
  echo "usage: eco_electrical.sh RESULTS_DIR WORK_DIR" >&2
  exit 2
fi
threads=8
export ECO_WORK="$work" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
# eco.sh empties WORK_DIR, so the ECO's result is saved there on this stage's
# first run after it, and a later run of this stage alone starts from it again.
if [ ! -e "$work/eco_result.odb" ]; then
  cp "$results/5_route.odb" "$work/eco_result.odb"
fi
cp "$work/eco_result.odb" "$work/electrical_input.odb"

session() {
  if ! openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/$2" > "$work/$1.log" 2>&1; then
    tail -20 "$work/$1.log"
    echo "eco_electrical.sh: $2 failed, see $work/$1.log" >&2
    exit 1
  fi
}

# route INPUT OUTPUT NETS NAME UNCHANGED, as in eco.sh
route() {
  cp "$3" "$work/$4_nets.txt"
  if [ ! -s "$3" ]; then
    cp "$5" "$2"
    return 0
  fi
  attempt=1
  while [ $attempt -le 6 ]; do
    status=0
    ECO_INPUT="$1" ECO_OUTPUT="$2" ECO_NETS="$work/$4_nets.txt" ECO_RELEASE="$work/$4_release_$attempt.txt" \
      openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/eco_route.tcl" \
      > "$work/$4_$attempt.log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
      return 0
    fi
    if [ $status -ne 3 ]; then
      tail -20 "$work/$4_$attempt.log"
      echo "eco_electrical.sh: eco_route.tcl failed, see $work/$4_$attempt.log" >&2
      exit 1
    fi
    cat "$work/$4_release_$attempt.txt" >> "$work/$4_nets.txt"
    attempt=$((attempt + 1))
  done
  echo "eco_electrical.sh: routing markers left after 6 attempts ($4)" >&2
  exit 1
}

# 1. Resized cells
ECO_INPUT="$work/electrical_input.odb" ECO_SDC="$results/5_route.sdc" ECO_NETS="$work/electrical_repair.txt" \
  ECO_OUTPUT="$work/electrical.odb" session electrical eco_electrical.tcl
cp "$work/electrical_repair.txt.removed" "$work/electrical_nets.txt.removed"
route "$work/electrical.odb" "$work/electrical_routed.odb" "$work/electrical_repair.txt" electrical_route \
  "$work/electrical_input.odb"

# 2. Hold at the fast corner in both modes, last: the ECO's hold sessions
# come before its setup session and the routing of its changes, and release
# 1.5's first sign-off found a scan link at -0.026 ns in scan shift that the
# ECO's shift session had left at +0.030 ns.
: > "$work/final_hold_repair.txt"
ECO_SESSION=final_func_fast ECO_CORNER=fast ECO_HOLD_MARGIN=0.03 ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/electrical_routed.odb" ECO_OUTPUT="$work/final_func_fast.odb" \
  ECO_NETS="$work/final_hold_repair.txt" session final_func_fast eco_repair.tcl
ECO_SESSION=final_shift_fast ECO_CORNER=fast ECO_HOLD_MARGIN=0.03 ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_INPUT="$work/final_func_fast.odb" ECO_OUTPUT="$work/final_shift_fast.odb" \
  ECO_NETS="$work/final_hold_repair.txt" session final_shift_fast eco_repair.tcl
cp "$work/final_hold_repair.txt.removed" "$work/final_hold_nets.txt.removed"
route "$work/final_shift_fast.odb" "$work/final_hold_routed.odb" "$work/final_hold_repair.txt" final_hold_route \
  "$work/electrical_routed.odb"

# 3. Antenna diodes on the nets routed again
ECO_SESSION=electrical_antennas ECO_INPUT="$work/final_hold_routed.odb" ECO_NETS="$work/electrical_antennas_repair.txt" \
  ECO_OUTPUT="$work/electrical_antennas.odb" session electrical_antennas eco_antennas.tcl
cp "$work/electrical_antennas_repair.txt.removed" "$work/electrical_antennas_nets.txt.removed"
route "$work/electrical_antennas.odb" "$work/electrical_antennas_routed.odb" "$work/electrical_antennas_repair.txt" \
  electrical_antennas_route "$work/final_hold_routed.odb"
cp "$work/electrical_antennas_routed.odb" "$results/5_route.odb"
echo "eco_electrical.sh: $(sort -u "$work/electrical_route_nets.txt" | wc -l) resized cells' nets," \
  "$(sort -u "$work/final_hold_route_nets.txt" | wc -l) hold repair nets and" \
  "$(sort -u "$work/electrical_antennas_route_nets.txt" | wc -l) antenna nets routed"
