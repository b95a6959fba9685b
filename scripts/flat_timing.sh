#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

top_results=build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base
partition_results=build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base
export TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-$partition_results/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$top_results/6_final.spef}
export PARTITION_SPEF=${PARTITION_SPEF:-$partition_results/6_final.spef}
export CLOCK_SCALE=${CLOCK_SCALE:-1}
# A run at another period keeps its reports apart from the real run's.
results=build/sta/flat_timing
if [ "$CLOCK_SCALE" != 1 ]; then
  results=build/sta/flat_timing_scaled
fi
export FLAT_REPORTS=$results
summary=$results.txt

# A run without the top's SPEF serves development alone and never passes.
partial=${WITHOUT_TOP_SPEF:-0}
if [ "$partial" = 1 ]; then
  TOP_SPEF=""
fi

rm -rf "$FLAT_REPORTS"
mkdir -p "$FLAT_REPORTS"

for input in "$TOP_NETLIST" "$PARTITION_NETLIST" $TOP_SPEF "$PARTITION_SPEF"; do
  if [ ! -e "$input" ]; then
    printf 'missing input %s\nFLAT-TIMING FAIL\n' "$input" | tee "$summary"
    exit 1
  fi
done

# SESSIONS
# Each session loads one corner, since with several the generated clocks'
# latencies would mix corners. Two sessions run at a time.
modes="func shift"
corners="slow typ fast"
start=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=flow/constraints/baitfish_rx_$mode.sdc \
      sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$FLAT_REPORTS/${mode}_$corner.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
  done
done
wait

# RESULTS
judge() {
  problems=()
  printf '%-6s %-5s %8s %8s %11s %10s %10s %9s %9s\n' mode corner setup hold "into setup" "into hold" \
    "out setup" "out hold" failing
  for mode in $modes; do
    for corner in $corners; do
      log=$FLAT_REPORTS/${mode}_$corner.log
      result=$(grep -m1 '^RESULT ' "$log")
      if [ -z "$result" ]; then
        problems+=("$mode $corner: no result, $(grep -m1 -E 'LINK-ERROR|Error' "$log")")
        continue
      fi
      read -r _ _ _ setup hold into_setup into_hold out_setup out_hold failing missing <<< "$result"
      printf '%-6s %-5s %8s %8s %11s %10s %10s %9s %9s\n' "$mode" "$corner" "$setup" "$hold" "$into_setup" \
        "$into_hold" "$out_setup" "$out_hold" "$failing"

      for slack in "$setup" "$hold" "$into_setup" "$into_hold" "$out_setup" "$out_hold"; do
        if [ "$slack" != none ] && awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
          problems+=("$mode $corner: negative slack")
          break
        fi
      done
      if [ "$setup" = none ] || [ "$hold" = none ]; then
        problems+=("$mode $corner: no timed path")
      fi

      unmatched=$(sed -n '/^SDC-BEGIN$/,/^SDC-END$/p' "$log" | grep -c 'not found')
      if [ "$unmatched" -gt 0 ]; then
        problems+=("$mode $corner: $unmatched SDC objects match nothing, $(sed -n '/^SDC-BEGIN$/,/^SDC-END$/p' "$log" | grep -m1 'not found')")
      fi
      spef_messages=$(sed -n '/^SPEF-BEGIN$/,/^SPEF-END$/p' "$log" | grep -c -E 'Warning|Error')
      if [ "$spef_messages" -gt 0 ]; then
        problems+=("$mode $corner: $spef_messages SPEF warnings, $(sed -n '/^SPEF-BEGIN$/,/^SPEF-END$/p' "$log" | grep -m1 -E 'Warning|Error')")
      fi
      if [ "$missing" -gt 0 ]; then
        problems+=("$mode $corner: $missing drivers not fully annotated")
      fi
    done
  done
  echo "slacks in ns; paths and logs in $FLAT_REPORTS; $((SECONDS - start)) s"
  cat "$FLAT_REPORTS"/*.log | grep '^NOTE' | sort -u

  # VERDICT
  for problem in "${problems[@]}"; do
    echo "$problem"
  done
  if [ "${#problems[@]}" -gt 0 ]; then
    echo "FLAT-TIMING FAIL"
    return 1
  fi
  if [ "$partial" = 1 ]; then
    echo "FLAT-TIMING PARTIAL: the top's nets carry no parasitics, so this run cannot pass"
    return 2
  fi
  echo "FLAT-TIMING PASS"
}

judge | tee "$summary"
exit "${PIPESTATUS[0]}"
