#!/bin/sh
# TRIAL: CLOCK BRANCH BALANCE ON THE ROUTED CHIP
# usage: eco_balance_trial.sh ECO_DIR RESULTS_DIR WORK_DIR
# Not part of the flow. Starts from the ECO's clock-leaf result
# (ECO_DIR/leaves_routed.odb, as eco.sh leaves it in build/baitfish_rx/eco),
# runs eco_balance.tcl, routes the nets that it changed with eco_route.tcl
# (again with the held nets that the router's markers name, up to five
# attempts), with TRIAL_SAMPLE=1 does the same for the sample FIFO's early
# registers with eco_sample_balance.tcl, then repairs hold and setup as eco.sh
# does and routes those nets.
# Writes WORK_DIR/balanced.odb, extracts it at the three corners with the
# sign-off's capacitance scales (eco_extract.tcl), and measures it with
# scripts/clock_tree_check.sh into WORK_DIR/clock_tree. Needs FLOW_DIR,
# VITERBI_ACS_VIEWS, OR_SEED, and the partition's sign-off netlist and
# parasitics in PARTITION_NETLIST and PARTITION_SPEF.
# Its session and route functions repeat eco.sh's, with five routing attempts
# in place of three: eco.sh is an input of the signed layout's ECO stage and
# is left as it is while the balance stays a trial.
set -e
eco=${1:+$(realpath -m "$1")}
results=${2:+$(realpath -m "$2")}
work=${3:+$(realpath -m "$3")}
if [ -z "$eco" ] || [ -z "$results" ] || [ -z "$work" ]; then
  echo "usage: eco_balance_trial.sh ECO_DIR RESULTS_DIR WORK_DIR" >&2
  exit 2
fi
threads=8
for input in "$PARTITION_NETLIST" "$PARTITION_SPEF/slow_1p08V_125C.spef" "$eco/leaves_routed.odb"; do
  if [ ! -e "$input" ]; then
    echo "eco_balance_trial.sh: missing input $input" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
export ECO_WORK="$work" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

session() {
  if ! openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/$2" > "$work/$1.log" 2>&1; then
    tail -20 "$work/$1.log"
    echo "eco_balance_trial.sh: $2 failed, see $work/$1.log" >&2
    exit 1
  fi
}

route() {
  cp "$3" "$work/$4_nets.txt"
  attempt=1
  while [ $attempt -le 5 ]; do
    status=0
    ECO_INPUT="$1" ECO_OUTPUT="$2" ECO_NETS="$work/$4_nets.txt" ECO_RELEASE="$work/$4_release_$attempt.txt" \
      openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/eco_route.tcl" \
      > "$work/$4_$attempt.log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
      return 0
    fi
    if [ $status -ne 3 ]; then
      echo "eco_balance_trial.sh: eco_route.tcl failed, see $work/$4_$attempt.log" >&2
      exit 1
    fi
    echo "eco_balance_trial.sh: $4 attempt $attempt released $(wc -l < "$work/$4_release_$attempt.txt") held nets"
    cat "$work/$4_release_$attempt.txt" >> "$work/$4_nets.txt"
    attempt=$((attempt + 1))
  done
  echo "eco_balance_trial.sh: routing markers left after five attempts ($4)" >&2
  exit 1
}

ECO_INPUT="$eco/leaves_routed.odb" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
  ECO_NETS="$work/balance_nets.txt" ECO_OUTPUT="$work/balance.odb" session balance eco_balance.tcl
route "$work/balance.odb" "$work/balance_routed.odb" "$work/balance_nets.txt" balance_route

# With TRIAL_SAMPLE=1, the sample FIFO's early registers on smp_clk's root
# tree get their chains too (eco_sample_balance.tcl).
if [ "${TRIAL_SAMPLE:-0}" = 1 ]; then
  ECO_INPUT="$work/balance_routed.odb" ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_func.sdc" \
    ECO_NETS="$work/sample_nets.txt" ECO_OUTPUT="$work/sample.odb" session sample eco_sample_balance.tcl
  if [ -s "$work/sample_nets.txt" ]; then
    route "$work/sample.odb" "$work/sample_routed.odb" "$work/sample_nets.txt" sample_route
    cp "$work/sample_routed.odb" "$work/balance_routed.odb"
  fi
fi

export ECO_NETS="$work/repair_nets.txt" ECO_HOLD_MARGIN=0.03 ECO_SETUP_MARGIN=0.02
: > "$ECO_NETS"
ECO_SESSION=func_fast ECO_CORNER=fast ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/balance_routed.odb" ECO_OUTPUT="$work/func_fast.odb" session func_fast eco_repair.tcl
ECO_SESSION=shift_fast ECO_CORNER=fast ECO_SDC="$FLOW_DIR/constraints/baitfish_rx_shift.sdc" \
  ECO_INPUT="$work/func_fast.odb" ECO_OUTPUT="$work/shift_fast.odb" session shift_fast eco_repair.tcl
ECO_SESSION=func_slow ECO_CORNER=slow ECO_SETUP=1 ECO_SDC="$results/5_route.sdc" \
  ECO_INPUT="$work/shift_fast.odb" ECO_OUTPUT="$work/func_slow.odb" session func_slow eco_repair.tcl
if [ -s "$ECO_NETS" ]; then
  route "$work/func_slow.odb" "$work/balanced.odb" "$ECO_NETS" repair_route
else
  cp "$work/balance_routed.odb" "$work/balanced.odb"
fi
echo "eco_balance_trial.sh: $(sort -u "$work/balance_nets.txt" | wc -l) balance nets and $(sort -u "$ECO_NETS" | wc -l) repaired nets routed"

# MEASUREMENT
mkdir -p "$work/parasitics"
printf 'read_db %s\nwrite_verilog %s\n' "$work/balanced.odb" "$work/balanced.v" > "$work/netlist.tcl"
openroad -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1
ECO_EXTRACT_DB="$work/balanced.odb" ECO_EXTRACT_SPEF="$work/balanced.raw.spef" \
  openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/eco_extract.tcl" > "$work/extract.log" 2>&1
grep -q "^ECO-EXTRACT done" "$work/extract.log"
for corner in slow_1p08V_125C:1.12 typ_1p20V_25C:1.0 fast_1p32V_m40C:0.88; do
  sed -e "s/^\\*C_UNIT .*/*C_UNIT ${corner#*:} PF/" "$work/balanced.raw.spef" > "$work/parasitics/${corner%:*}.spef"
  test "$(grep -c "^\\*C_UNIT ${corner#*:} PF" "$work/parasitics/${corner%:*}.spef")" -eq 1
done
rm -f "$work/balanced.raw.spef"
status=0
TOP_NETLIST="$work/balanced.v" TOP_SPEF="$work/parasitics" CLOCK_TREE_REPORTS="$work/clock_tree" \
  "$FLOW_DIR/../scripts/clock_tree_check.sh" || status=$?
echo "eco_balance_trial.sh: clock tree check status $status, see $work/clock_tree/clock_tree.txt"
