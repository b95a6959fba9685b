#!/bin/sh
# ECO ON THE ROUTED CHIP
# usage: eco.sh RESULTS_DIR WORK_DIR
# Reads RESULTS_DIR/5_3_fillcell.odb and writes RESULTS_DIR/5_route.odb, which
# the final stage starts from. Each step is a session of its own, logged in
# WORK_DIR:
#   1. eco_leaves.tcl  buffers the clock pins that the extracted layout gives
#                      too much slew, and eco_route.tcl routes their nets;
#   2. eco_repair.tcl  repairs hold in the functional and shift modes at the
#                      fast corner, then setup and hold in the functional mode
#                      at the slow corner, each on the extracted layout;
#   3. eco_route.tcl   routes the nets that the repairs changed.
# Every other wire is kept. Needs FLOW_DIR, VITERBI_ACS_VIEWS and OR_SEED.
set -e
results=$1
work=$2
if [ -z "$results" ] || [ -z "$work" ]; then
  echo "usage: eco.sh RESULTS_DIR WORK_DIR" >&2
  exit 2
fi
threads=8
rm -rf "$work"
mkdir -p "$work"

session() {
  log=$1
  script=$2
  if ! openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/$script" > "$work/$log.log" 2>&1; then
    tail -20 "$work/$log.log"
    echo "eco.sh: $script failed, see $work/$log.log" >&2
    exit 1
  fi
}

# route INPUT OUTPUT NETS NAME: eco_route.tcl, again with the held nets that
# the router's markers name (status 3), up to three attempts
route() {
  cp "$3" "$work/$4_nets.txt"
  attempt=1
  while [ $attempt -le 3 ]; do
    status=0
    ECO_INPUT="$1" ECO_OUTPUT="$2" ECO_NETS="$work/$4_nets.txt" ECO_RELEASE="$work/$4_release_$attempt.txt" \
      openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/eco_route.tcl" \
      > "$work/$4_$attempt.log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
      return 0
    fi
    if [ $status -ne 3 ]; then
      tail -20 "$work/$4_$attempt.log"
      echo "eco.sh: eco_route.tcl failed, see $work/$4_$attempt.log" >&2
      exit 1
    fi
    echo "eco.sh: $4 attempt $attempt released $(wc -l < "$work/$4_release_$attempt.txt") held nets"
    cat "$work/$4_release_$attempt.txt" >> "$work/$4_nets.txt"
    attempt=$((attempt + 1))
  done
  echo "eco.sh: routing markers left after three attempts ($4)" >&2
  exit 1
}

export ECO_WORK="$work" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# 1. Clock leaves
ECO_INPUT="$results/5_3_fillcell.odb" ECO_SDC="$results/5_route.sdc" \
  ECO_NETS="$work/leaves_nets.txt" ECO_OUTPUT="$work/leaves.odb" session leaves eco_leaves.tcl
if [ -s "$work/leaves_nets.txt" ]; then
  route "$work/leaves.odb" "$work/leaves_routed.odb" "$work/leaves_nets.txt" leaves_route
else
  cp "$results/5_3_fillcell.odb" "$work/leaves_routed.odb"
fi

# 2. Timing repair, one mode and corner a session
export ECO_NETS="$work/repair_nets.txt" ECO_HOLD_MARGIN=0.03 ECO_SETUP_MARGIN=0.02
: > "$ECO_NETS"
ECO_SESSION=func_fast ECO_CORNER=fast ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/leaves_routed.odb" ECO_OUTPUT="$work/func_fast.odb" session func_fast eco_repair.tcl
ECO_SESSION=shift_fast ECO_CORNER=fast ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_INPUT="$work/func_fast.odb" ECO_OUTPUT="$work/shift_fast.odb" session shift_fast eco_repair.tcl
ECO_SESSION=func_slow ECO_CORNER=slow ECO_SETUP=1 ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/shift_fast.odb" ECO_OUTPUT="$work/func_slow.odb" session func_slow eco_repair.tcl

# 3. Routing of the repaired nets
if [ -s "$ECO_NETS" ]; then
  route "$work/func_slow.odb" "$results/5_route.odb" "$ECO_NETS" repair_route
else
  cp "$work/leaves_routed.odb" "$results/5_route.odb"
fi
echo "eco.sh: $(sort -u "$work/leaves_nets.txt" | wc -l) clock leaf nets and $(sort -u "$ECO_NETS" | wc -l) repaired nets routed"
