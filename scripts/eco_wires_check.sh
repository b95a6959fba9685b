#!/usr/bin/env bash
# The ECO routes only the nets that it changed. This check compares the routed
# database before the ECO (5_3_fillcell.odb) with the one after it (5_route.odb)
# and the ECO's lists of routed nets: every other net keeps its wiring as it
# was written (segments, vias and patches), every listed net has a wire, and
# every net that an ECO session removed (its NETS.removed lists) is gone.
# ECO_WIRES_NETS can name other lists (the negative run gives an empty one, so
# that the ECO's own nets count as moved), and ECO_WIRES_EXTRA adds lists to
# them (the second negative run names a routed net as removed).
set -u
cd "$(dirname "$0")/.."
results=build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base
eco=build/baitfish_rx/eco
reports=${ECO_WIRES_REPORTS:-build/eco_wires}
nets=${ECO_WIRES_NETS:-"$(printf "$eco/%s_route_nets.txt $eco/%s_nets.txt.removed " \
  leaves leaves leaves_2 leaves_2 leaves_3 leaves_3 leaves_4 leaves_4 tree_1 tree_1 tree_2 tree_2 balance balance sample sample shift shift sram_taps sram_taps repair repair antennas antennas \
  electrical electrical final_hold final_hold electrical_antennas electrical_antennas)"}
nets="$nets ${ECO_WIRES_EXTRA:-}"
mkdir -p "$reports"
for input in $results/5_3_fillcell.odb $results/5_route.odb $nets; do
  if [ ! -e "$input" ]; then
    echo "missing input $input"
    echo "ECO-WIRES FAIL"
    exit 1
  fi
done
for stage in 5_3_fillcell 5_route; do
  if ! ECO_WIRES_DB=$results/$stage.odb ECO_WIRES_OUT=$reports/$stage.def \
      openroad -no_splash -threads 2 -exit scripts/eco_wires.tcl > "$reports/$stage.log" 2>&1 \
      || ! grep -q '^ECO-WIRES written' "$reports/$stage.log"; then
    tail -5 "$reports/$stage.log"
    echo "ECO-WIRES FAIL"
    exit 1
  fi
done
python3 scripts/eco_wires.py "$reports/5_3_fillcell.def" "$reports/5_route.def" $nets \
  | tee "$reports/eco_wires.txt"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "ECO-WIRES FAIL"
  exit 1
fi
echo "ECO-WIRES PASS"
