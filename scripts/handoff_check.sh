#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/handoff}
work=${HANDOFF_CHECK_WORK:-build/handoff_work/check}
summary=$work/summary.txt
corners="slow typ fast"

# A port's slack through the partition's model may differ from its flat slack
# by this much (ns). The model is scalar in input slew and takes one delay for
# both checks, so a few picoseconds of difference are expected.
tolerance=${HANDOFF_TOLERANCE:-0.020}

rm -rf "$work"
mkdir -p "$work"
problems=()

# INPUTS
for level in viterbi_acs baitfish_rx; do
  views=("$level.gds" "$level.lef" "$level.v" "$level.pg.v" "${level}_func.sdc" "${level}_shift.sdc")
  for corner in $corners; do
    views+=("${level}_$corner.lib" "${level}_$corner.spef")
  done
  for view in "${views[@]}"; do
    if [ ! -s "$handoff/$level/$view" ]; then
      problems+=("missing view $handoff/$level/$view")
    fi
  done
done
if [ "${#problems[@]}" -gt 0 ]; then
  printf '%s\n' "${problems[@]}" "HANDOFF-CHECK FAIL" | tee "$summary"
  exit 1
fi

# PARTITION TIMING
# Each corner is timed flat from the partition's netlist, SPEF and functional
# SDC, and again through its Liberty model in a wrapper with the same ports.
# Only paths from and to the ports are compared, since the model holds no
# register-to-register path.
# The model side takes the reference register's arrival from the flat side.
# The corners run at the same time, one thread each.
sessions() {
  corner=$1
  CHECK_SIDE=flat CHECK_CORNER=$corner CHECK_VIEWS=$handoff/viterbi_acs CHECK_WORK=$work/$corner \
    sta -no_splash -threads 1 -exit scripts/handoff_timing.tcl > "$work/flat_$corner.log" 2>&1
  read -r _ _ late early < <(grep -m1 '^REFERENCE ' "$work/flat_$corner.log")
  CHECK_SIDE=model CHECK_CORNER=$corner CHECK_VIEWS=$handoff/viterbi_acs CHECK_WORK=$work/$corner \
    CHECK_LATE=${late:-none} CHECK_EARLY=${early:-none} \
    sta -no_splash -threads 1 -exit scripts/handoff_timing.tcl > "$work/model_$corner.log" 2>&1
}

timing() {
  for corner in $corners; do
    mkdir -p "$work/$corner"
    sessions "$corner" &
  done
  wait

  printf '%-5s %10s %10s %10s %10s %6s %10s\n' corner "flat setup" "model setup" "flat hold" "model hold" ports "worst diff"
  for corner in $corners; do
    flat_log=$work/flat_$corner.log
    model_log=$work/model_$corner.log
    if ! grep -q "^DONE flat $corner" "$flat_log"; then
      problems+=("$corner: the flat run stopped, $(grep -m1 -E '^FAIL|Error' "$flat_log")")
      continue
    fi
    spef_messages=$(sed -n '/^SPEF-BEGIN$/,/^SPEF-END$/p' "$flat_log" | grep -c -E 'Warning|Error')
    if [ "$spef_messages" -gt 0 ]; then
      problems+=("$corner: $spef_messages SPEF warnings, $(sed -n '/^SPEF-BEGIN$/,/^SPEF-END$/p' "$flat_log" | grep -m1 -E 'Warning|Error')")
    fi

    if ! grep -q "^DONE model $corner" "$model_log"; then
      problems+=("$corner: the model run stopped, $(grep -m1 -E '^FAIL|Error' "$model_log")")
      continue
    fi

    # PORT BY PORT
    # name, then direction, setup and hold slack of each side, none where no path is timed
    LC_ALL=C join <(grep '^PORT ' "$flat_log" | cut -d' ' -f2- | LC_ALL=C sort) \
      <(grep '^PORT ' "$model_log" | cut -d' ' -f2- | LC_ALL=C sort) \
      > "$work/ports_$corner.txt"
    result=$(awk -v tolerance="$tolerance" -v corner="$corner" '
      function worst(current, value) { return (value != "none" && (current == "" || value < current)) ? value : current }
      function compare(flat, model, check) {
        if ((flat == "none") != (model == "none")) {
          printf "PROBLEM %s: %s %s timed on one side only (flat %s, model %s)\n", corner, $1, check, flat, model
          return
        }
        if (flat == "none") return
        difference = model - flat
        size = difference < 0 ? -difference : difference
        if (size > largest) { largest = size; largest_at = $1 " " check }
        if (size > tolerance + 1e-9) {
          printf "PROBLEM %s: %s %s slack %.4f flat, %.4f model\n", corner, $1, check, flat, model
        }
      }
      NF != 7 || $2 != $5 { printf "PROBLEM %s: unparsed port line %s\n", corner, $0; next }
      {
        ports++
        compare($3, $6, "setup")
        compare($4, $7, "hold")
        flat_setup = worst(flat_setup, $3); model_setup = worst(model_setup, $6)
        flat_hold = worst(flat_hold, $4); model_hold = worst(model_hold, $7)
      }
      END {
        printf "ROW %s %s %s %s %s %d %.4f %s\n", corner, flat_setup, model_setup, flat_hold, model_hold, ports, largest, largest_at
      }' "$work/ports_$corner.txt")

    flat_ports=$(grep -c '^PORT ' "$flat_log")
    model_ports=$(grep -c '^PORT ' "$model_log")
    read -r _ _ flat_setup model_setup flat_hold model_hold ports largest largest_at <<< "$(grep '^ROW ' <<< "$result")"
    if [ "$ports" -ne "$flat_ports" ] || [ "$ports" -ne "$model_ports" ] || [ "$ports" -eq 0 ]; then
      problems+=("$corner: $flat_ports ports flat, $model_ports in the model, $ports in both")
    fi
    if [ -z "$flat_setup" ] || [ -z "$flat_hold" ]; then
      problems+=("$corner: no port path timed")
    fi
    printf '%-5s %10s %10s %10s %10s %6s %10s  %s\n' "$corner" "$flat_setup" "$model_setup" "$flat_hold" \
      "$model_hold" "$ports" "$largest" "$largest_at"
    # The first few misses of a corner are listed, and the rest counted.
    misses=$(grep -c '^PROBLEM ' <<< "$result")
    while read -r problem; do
      problems+=("${problem#PROBLEM }")
    done < <(grep '^PROBLEM ' <<< "$result" | head -5)
    if [ "$misses" -gt 5 ]; then
      problems+=("$corner: $((misses - 5)) more port checks beyond the tolerance, in $work/ports_$corner.txt")
    fi
  done
  echo "slacks in ns, worst over the paths from and to the ports, without derates; tolerance $tolerance ns"
}

# CHIP MODELS
# The chip's models are read back, and each must hold timing arcs.
models() {
  for corner in $corners; do
    log=$work/chip_model_$corner.log
    echo "read_liberty $handoff/baitfish_rx/baitfish_rx_$corner.lib" | sta -no_splash -exit > "$log" 2>&1
    arcs=$(grep -c 'related_pin' "$handoff/baitfish_rx/baitfish_rx_$corner.lib")
    if grep -q -E 'Error|Warning' "$log"; then
      problems+=("chip model $corner: $(grep -m1 -E 'Error|Warning' "$log")")
    elif [ "$arcs" -eq 0 ]; then
      problems+=("chip model $corner: no timing arc")
    fi
    echo "chip model $corner: read back, $arcs arcs"
  done
}

# LAYOUT
# Each LEF's outline and pins against its GDS
layout() {
  for level in viterbi_acs baitfish_rx; do
    log=$work/layout_$level.log
    "$PYTHON_EXE" scripts/handoff_layout.py --map "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" \
      "$handoff/$level/$level.lef" "$handoff/$level/$level.gds" > "$log" 2>&1
    status=$?
    grep -E '^(outline|LAYOUT|FAIL) |LEF pins' "$log"
    if [ $status -ne 0 ] || ! grep -q "^LAYOUT PASS $level" "$log"; then
      problems+=("$level layout: $(grep -m1 -E '^FAIL|Error|Traceback' "$log")")
    fi
  done
}

# VERDICT
judge() {
  timing
  models
  layout
  for problem in "${problems[@]}"; do
    echo "$problem"
  done
  if [ "${#problems[@]}" -gt 0 ]; then
    echo "HANDOFF-CHECK FAIL"
    return 1
  fi
  echo "HANDOFF-CHECK PASS"
}

judge | tee "$summary"
exit "${PIPESTATUS[0]}"
