#!/bin/sh
# METAL FIX DRILL
# usage: metal_fix_drill.sh RESULTS_DIR WORK_DIR
# Takes the steps of a fix in metal alone (integration notes, section Metal
# fixes and spare cells) on the finished chip's database, RESULTS_DIR/6_final.odb,
# with no change of function (metal_fix_drill.tcl), routes the changed nets
# with every other wire kept (eco_route.tcl, as the ECO does), and shows:
#   - base layers: every cell unchanged in master, status, origin and
#     orientation (scripts/base_layers.py), and the same comparison failing
#     on a copy of the result with one spare cell moved by one site;
#   - wires: every net outside the drill's list keeps its wiring as written,
#     and every listed net has a wire (scripts/eco_wires.py);
#   - timing on the extracted layout before and after, the spare flop's leaf
#     net included (metal_fix_timing.tcl): functional setup at the slow
#     corner, hold at the fast corner in both modes, clock slew at the
#     typical corner.
# The summary is WORK_DIR/drill.txt. Needs FLOW_DIR, VITERBI_ACS_VIEWS and
# OR_SEED; run from the repository's top.
set -e
results=$1
work=$2
if [ -z "$results" ] || [ -z "$work" ]; then
  echo "usage: metal_fix_drill.sh RESULTS_DIR WORK_DIR" >&2
  exit 2
fi
threads=4
rm -rf "$work"
mkdir -p "$work"
summary=$work/drill.txt
export ECO_WORK="$work" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
input=$results/6_final.odb
if [ ! -e "$input" ]; then
  echo "metal_fix_drill.sh: missing $input" >&2
  exit 1
fi

# THE FIX
if ! ECO_INPUT="$input" ECO_NETS="$work/drill_nets.txt" ECO_OUTPUT="$work/drill.odb" \
    openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/metal_fix_drill.tcl" > "$work/drill.log" 2>&1 \
    || ! grep -q '^DRILL written' "$work/drill.log"; then
  tail -5 "$work/drill.log"
  echo "metal_fix_drill.sh: the drill's session failed, see $work/drill.log" >&2
  exit 1
fi
grep '^DRILL \|^ECO:' "$work/drill.log" > "$summary"

# ROUTING: the changed nets, with the held nets that the router's markers
# name released, up to six attempts (as eco.sh routes the ECO's nets)
cp "$work/drill_nets.txt" "$work/route_nets.txt"
attempt=1
while :; do
  status=0
  ECO_INPUT="$work/drill.odb" ECO_OUTPUT="$work/routed.odb" ECO_NETS="$work/route_nets.txt" \
    ECO_RELEASE="$work/route_release_$attempt.txt" \
    openroad -no_splash -threads $threads -exit "$FLOW_DIR/baitfish_rx/eco_route.tcl" \
    > "$work/route_$attempt.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -ne 3 ] || [ $attempt -eq 6 ]; then
    tail -5 "$work/route_$attempt.log"
    echo "metal_fix_drill.sh: routing failed, see $work/route_$attempt.log" >&2
    exit 1
  fi
  cat "$work/route_release_$attempt.txt" >> "$work/route_nets.txt"
  attempt=$((attempt + 1))
done
grep '^ECO: ' "$work/route_$attempt.log" | sed "s/^/route attempt $attempt: /" >> "$summary"

# BASE LAYERS AND WIRES
for stage in before after; do
  db=$input
  [ $stage = after ] && db=$work/routed.odb
  if ! ECO_WIRES_DB=$db ECO_WIRES_OUT=$work/$stage.def \
      openroad -no_splash -threads 2 -exit scripts/eco_wires.tcl > "$work/${stage}_def.log" 2>&1 \
      || ! grep -q '^ECO-WIRES written' "$work/${stage}_def.log"; then
    echo "metal_fix_drill.sh: the DEF of $db was not written" >&2
    exit 1
  fi
done
python3 scripts/base_layers.py "$work/before.def" "$work/after.def" | sed 's/^/base layers: /' >> "$summary"
# The bad input: one spare cell of the drill's cluster one site east
cell=$(sed -n 's/^DRILL \(spare_[^ ]*_inv_1\) .*/\1/p' "$summary")
awk -v cell="$cell" '$1 == "-" && $2 == cell { for (i = 1; i <= NF; i++) if ($i == "(") { $(i+1) += 480; break } } { print }' \
  "$work/after.def" > "$work/moved.def"
if python3 scripts/base_layers.py "$work/before.def" "$work/moved.def" > "$work/moved.txt"; then
  echo "base layers, one spare cell moved by a site: PASS where it must fail" >> "$summary"
else
  echo "base layers, one spare cell moved by a site: $(tail -1 "$work/moved.txt") (fails, as it must)" >> "$summary"
fi
python3 scripts/eco_wires.py "$work/before.def" "$work/after.def" "$work/route_nets.txt" \
  | sed 's/^/wires: /' >> "$summary"

# TIMING
leaf=$(sed -n 's/^DRILL bit .* leaf net \([^ ]*\) with .*/\1/p' "$summary")
pids=""
for stage in before after; do
  db=$input
  [ $stage = after ] && db=$work/routed.odb
  for run in "func slow" "func fast" "shift fast" "func typ"; do
    set -- $run
    sdc=$FLOW_DIR/constraints/baitfish_rx_shift.sdc
    [ $1 = func ] && sdc=$results/6_final.sdc
    ECO_INPUT=$db ECO_SDC=$sdc FIX_CORNER=$2 FIX_LABEL=${stage}_$1_$2 FIX_LEAF=$leaf \
      openroad -no_splash -threads 2 -exit "$FLOW_DIR/baitfish_rx/metal_fix_timing.tcl" \
      > "$work/timing_${stage}_$1_$2.log" 2>&1 &
    pids="$pids $!"
  done
done
for pid in $pids; do
  wait $pid || true
done
for stage in before after; do
  for run in func_slow func_fast shift_fast func_typ; do
    if ! grep -h '^FIX-TIMING' "$work/timing_${stage}_$run.log" >> "$summary"; then
      echo "metal_fix_drill.sh: no timing for $stage $run, see $work/timing_${stage}_$run.log" >&2
      exit 1
    fi
  done
done
cat "$summary"
if grep -q '^base layers: FAIL\|^wires: FAIL\|PASS where it must fail' "$summary"; then
  echo "METAL-FIX-DRILL FAIL"
  exit 1
fi
echo "METAL-FIX-DRILL PASS"
