#!/bin/sh
# ECO ON THE ROUTED CHIP
# usage: eco.sh RESULTS_DIR WORK_DIR
# Reads RESULTS_DIR/5_3_fillcell.odb and writes RESULTS_DIR/5_route.odb, which
# the final stage starts from. Each step is a session of its own, logged in
# WORK_DIR, and eco_route.tcl routes the nets that it changed:
#   1. eco_leaves.tcl         buffers the clock pins that the extracted layout
#                             gives too much slew, and eco_repair.tcl repairs
#                             setup to a margin for the balance; up to three
#                             more rounds of eco_leaves.tcl, each on the routed
#                             result of the one before, take the pins still
#                             over the bound (or strengthen the earlier
#                             round's buffer that drives them all);
#   2. eco_tree.tcl           moves clock gates that stand away from their
#                             clock and loads, takes out clock buffers in
#                             series, and moves registers clocked far from
#                             their root's median to a leaf near them (or a
#                             leaf buffer of their own); a second round on the
#                             routed result takes what the first left;
#   3. eco_balance.tcl        moves clk_core's gate branches towards the median
#                             branch on the extracted layout, within setup;
#   4. eco_sample_balance.tcl chains smp_clk's early registers towards its
#                             gated registers;
#   5. eco_shift_balance.tcl  moves the test clock multiplexers' branches
#                             towards clk_core's median in scan shift, within
#                             the port register bound;
#   6. eco_sram_taps.tcl      takes each SRAM whose lead is outside its window
#                             to the net of its registers' tree that centres
#                             it;
#   7. eco_repair.tcl         repairs hold in the functional and shift modes at
#                             the fast corner, in shift at the slow corner,
#                             then setup and hold in the functional mode at
#                             the slow corner, each on the extracted layout;
#   8. eco_antennas.tcl       puts diodes on the nets that break the antenna
#                             rule.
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

# route INPUT OUTPUT NETS NAME UNCHANGED: eco_route.tcl, again with the held
# nets that the router's markers name (status 3), up to six attempts. The nets
# routed are listed in WORK_DIR/NAME_nets.txt, which scripts/eco_wires_check.sh
# reads. A step that changed no net leaves that list empty, and its output is
# its input database UNCHANGED (INPUT has no filler cells).
attempts=6
route() {
  cp "$3" "$work/$4_nets.txt"
  if [ ! -s "$3" ]; then
    cp "$5" "$2"
    return 0
  fi
  attempt=1
  while [ $attempt -le $attempts ]; do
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
  echo "eco.sh: routing markers left after $attempts attempts ($4)" >&2
  exit 1
}

export ECO_WORK="$work" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# 1. Clock leaves, then setup margin for the balance: the paths into the
# latest branches are repaired to 0.3 ns of setup slack at the slow corner
# (setup only), so that the balance can move those branches earlier. It runs
# on the leaves session's database: on a database that eco_route.tcl wrote,
# the resizer's cell swaps crash in the global router's callback (signal 11 in
# GlobalRouter::addDirtyNet). Its nets join the leaves' list.
ECO_INPUT="$results/5_3_fillcell.odb" ECO_SDC="$results/5_route.sdc" \
  ECO_NETS="$work/leaves_nets.txt" ECO_OUTPUT="$work/leaves.odb" session leaves eco_leaves.tcl
ECO_SESSION=setup_margin ECO_CORNER=slow ECO_SETUP=1 ECO_SETUP_MARGIN=0.3 ECO_HOLD=0 ECO_HOLD_MARGIN=0 \
  ECO_SDC="$results/5_route.sdc" ECO_INPUT="$work/leaves.odb" ECO_OUTPUT="$work/setup_margin.odb" \
  ECO_NETS="$work/leaves_nets.txt" session setup_margin eco_repair.tcl
route "$work/setup_margin.odb" "$work/leaves_routed.odb" "$work/leaves_nets.txt" leaves_route "$results/5_3_fillcell.odb"
# Where a leaf's route runs round two macros, the first round's buffer at one
# detour left its far pins over the bound (16 pins of the sample FIFO at up to
# 0.255 ns at the typical corner, against 83 pins before it), and a second
# round left 3 at 0.152 ns. Rounds on the routed result of the one before
# take the pins still over the bound, up to three more, until one changes
# nothing.
leaves_routed="$work/leaves_routed.odb"
for round in 2 3 4; do
  ECO_SESSION=leaves_$round ECO_INPUT="$leaves_routed" ECO_SDC="$results/5_route.sdc" \
    ECO_NETS="$work/leaves_${round}_nets.txt" ECO_OUTPUT="$work/leaves_$round.odb" session leaves_$round eco_leaves.tcl
  route "$work/leaves_$round.odb" "$work/leaves_${round}_routed.odb" "$work/leaves_${round}_nets.txt" \
    leaves_${round}_route "$leaves_routed"
  leaves_routed="$work/leaves_${round}_routed.odb"
  if [ ! -s "$work/leaves_${round}_nets.txt" ]; then
    break
  fi
done
# The lists of rounds that did not run stay empty for scripts/eco_wires_check.sh.
for round in 2 3 4; do
  for list in leaves_${round}_nets.txt leaves_${round}_route_nets.txt leaves_${round}_nets.txt.removed; do
    [ -e "$work/$list" ] || : > "$work/$list"
  done
done

# 2. Clock tree depth and stray registers, two rounds, the second on the
# routed result of the first; a round that changes nothing ends them.
tree_routed="$leaves_routed"
for round in 1 2; do
  ECO_SESSION=tree_$round ECO_INPUT="$tree_routed" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
    ECO_NETS="$work/tree_${round}_nets.txt" ECO_OUTPUT="$work/tree_$round.odb" session tree_$round eco_tree.tcl
  route "$work/tree_$round.odb" "$work/tree_${round}_routed.odb" "$work/tree_${round}_nets.txt" \
    tree_${round}_route "$tree_routed"
  tree_routed="$work/tree_${round}_routed.odb"
  if [ ! -s "$work/tree_${round}_nets.txt" ]; then
    break
  fi
done
for list in tree_2_nets.txt tree_2_route_nets.txt tree_2_nets.txt.removed; do
  [ -e "$work/$list" ] || : > "$work/$list"
done

# 3 to 5. Clock branch balance, each step on the routed result of the one
# before it
ECO_INPUT="$tree_routed" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
  ECO_NETS="$work/balance_nets.txt" ECO_OUTPUT="$work/balance.odb" session balance eco_balance.tcl
route "$work/balance.odb" "$work/balance_routed.odb" "$work/balance_nets.txt" balance_route "$tree_routed"
ECO_INPUT="$work/balance_routed.odb" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
  ECO_NETS="$work/sample_nets.txt" ECO_OUTPUT="$work/sample.odb" session sample eco_sample_balance.tcl
route "$work/sample.odb" "$work/sample_routed.odb" "$work/sample_nets.txt" sample_route "$work/balance_routed.odb"
ECO_INPUT="$work/sample_routed.odb" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_NETS="$work/shift_nets.txt" ECO_OUTPUT="$work/shift.odb" session shift eco_shift_balance.tcl
route "$work/shift.odb" "$work/shift_routed.odb" "$work/shift_nets.txt" shift_route "$work/sample_routed.odb"

# 6. SRAM clock taps
ECO_INPUT="$work/shift_routed.odb" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
  ECO_NETS="$work/sram_taps_nets.txt" ECO_OUTPUT="$work/sram_taps.odb" session sram_taps eco_sram_taps.tcl
route "$work/sram_taps.odb" "$work/sram_taps_routed.odb" "$work/sram_taps_nets.txt" sram_taps_route "$work/shift_routed.odb"

# 7. Timing repair, one mode and corner a session
export ECO_NETS="$work/repair_nets.txt" ECO_HOLD_MARGIN=0.03 ECO_SETUP_MARGIN=0.02
: > "$ECO_NETS"
ECO_SESSION=func_fast ECO_CORNER=fast ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/sram_taps_routed.odb" ECO_OUTPUT="$work/func_fast.odb" session func_fast eco_repair.tcl
ECO_SESSION=shift_fast ECO_CORNER=fast ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_INPUT="$work/func_fast.odb" ECO_OUTPUT="$work/shift_fast.odb" session shift_fast eco_repair.tcl
ECO_SESSION=shift_slow ECO_CORNER=slow ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_INPUT="$work/shift_fast.odb" ECO_OUTPUT="$work/shift_slow.odb" session shift_slow eco_repair.tcl
ECO_SESSION=func_slow ECO_CORNER=slow ECO_SETUP=1 ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/shift_slow.odb" ECO_OUTPUT="$work/func_slow.odb" session func_slow eco_repair.tcl
route "$work/func_slow.odb" "$work/repair_routed.odb" "$ECO_NETS" repair_route "$work/sram_taps_routed.odb"

# 8. Antenna diodes on the routed result, up to three rounds. The nets that
# each round routed (its held nets released included) join
# antennas_route_nets.txt, and its removed nets antennas_nets.txt.removed,
# which scripts/eco_wires_check.sh reads.
routed="$work/repair_routed.odb"
: > "$work/antennas_route_nets.txt"
: > "$work/antennas_nets.txt.removed"
round=1
while :; do
  ECO_SESSION=antennas_$round ECO_INPUT="$routed" ECO_NETS="$work/antennas_${round}_nets.txt" \
    ECO_OUTPUT="$work/antennas_$round.odb" session antennas_$round eco_antennas.tcl
  cat "$work/antennas_${round}_nets.txt.removed" >> "$work/antennas_nets.txt.removed"
  if [ ! -s "$work/antennas_${round}_nets.txt" ]; then
    break
  fi
  if [ $round -eq 3 ]; then
    echo "eco.sh: antenna violations left after three rounds of diodes" >&2
    exit 1
  fi
  route "$work/antennas_$round.odb" "$work/antennas_${round}_routed.odb" "$work/antennas_${round}_nets.txt" \
    antennas_${round}_route "$routed"
  cat "$work/antennas_${round}_route_nets.txt" >> "$work/antennas_route_nets.txt"
  routed="$work/antennas_${round}_routed.odb"
  round=$((round + 1))
done
cp "$routed" "$results/5_route.odb"
echo "eco.sh: $(cat "$work"/leaves_nets.txt "$work"/leaves_[234]_nets.txt "$work"/tree_[12]_nets.txt "$work"/balance_nets.txt "$work"/sample_nets.txt "$work"/shift_nets.txt "$work"/sram_taps_nets.txt | sort -u | wc -l) clock nets and $(sort -u "$ECO_NETS" | wc -l) repaired nets routed"
