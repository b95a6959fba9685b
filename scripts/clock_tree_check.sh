#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TOP_NETLIST=${TOP_NETLIST:-build/signoff/baitfish_rx/layout/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/signoff/viterbi_acs/layout/final.v}
export TOP_SPEF=${TOP_SPEF:-build/signoff/baitfish_rx/parasitics}
export PARTITION_SPEF=${PARTITION_SPEF:-build/signoff/viterbi_acs/parasitics}
reports=${CLOCK_TREE_REPORTS:-build/clock_tree}
table=$reports/clock_tree.csv
summary=$reports/clock_tree.txt

rm -rf "$reports"
mkdir -p "$reports"

# A target scale other than one widens or narrows every target, to show the
# check passing and failing on the same layout. Lead windows scale about their
# middle.
scale=${TARGET_SCALE:-1}
if ! awk -v scale="$scale" 'BEGIN { exit !(scale + 0 > 0) }'; then
  printf 'TARGET_SCALE %s is not a positive number\nCLOCK-TREE FAIL\n' "$scale" | tee "$summary"
  exit 1
fi

for input in "$TOP_NETLIST" "$PARTITION_NETLIST"; do
  if [ ! -e "$input" ]; then
    printf 'missing input %s\nCLOCK-TREE FAIL\n' "$input" | tee "$summary"
    exit 1
  fi
done
for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  for input in "$TOP_SPEF/$view.spef" "$PARTITION_SPEF/$view.spef"; do
    if [ ! -e "$input" ]; then
      printf 'missing input %s\nCLOCK-TREE FAIL\n' "$input" | tee "$summary"
      exit 1
    fi
  done
done

# TARGETS
# One line per row of the specification's tree targets table.
targets=$reports/targets.txt
awk '
  /^Tree targets$/ { section = 1; next }
  section && /^[^ .~]/ && table { exit }
  section && /^\.\. list-table::/ { table = 1; next }
  table && /^   \* - / { if (row) print row; row = substr($0, 8); next }
  table && /^     - / { row = row "|" substr($0, 8); next }
  END { if (row) print row }
' doc/specification.rst | tail -n +2 > "$targets"

problems=()
while IFS='|' read -r clock mode insertion skew lead extra; do
  number='^[0-9]+(\.[0-9]+)?$'
  if [ -n "${extra-}" ] || ! [[ $insertion =~ $number && $skew =~ $number ]] \
    || ! [[ $lead = none || $lead =~ ^[0-9.]+\ to\ [0-9.]+$ ]]; then
    problems+=("target row not understood: $clock|$mode|$insertion|$skew|$lead|${extra-}")
  fi
done < "$targets"
if [ ! -s "$targets" ]; then
  problems+=("no tree targets table in doc/specification.rst")
fi
if [ "${#problems[@]}" -gt 0 ]; then
  printf '%s\nCLOCK-TREE FAIL\n' "${problems[@]}" | tee "$summary"
  exit 1
fi

# SESSIONS
# Each session loads one corner, since with several the generated clocks'
# latencies would mix corners. Two sessions run at a time.
modes="func shift"
corners="slow typ fast"
start=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    TREE_MODE=$mode TREE_CORNER=$corner TREE_SDC=flow/constraints/baitfish_rx_$mode.sdc \
      timeout 1200 sta -no_splash -threads 1 -exit scripts/clock_tree_check.tcl \
      > "$reports/${mode}_$corner.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
  done
done
wait

# RESULTS
# Figures from the sessions' CLOCK and SRAM lines, judged against the table.
numbers() {
  for value in "$@"; do
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || return 1
  done
}

judge() {
  problems=()
  echo "mode,corner,clock,object,figure,measured,target,verdict" > "$table"
  printf '%-6s %-5s %-9s %5s %7s %7s %7s %7s %7s %7s %7s\n' mode corner clock regs source \
    "ins min" "ins max" target pairs skew target
  for mode in $modes; do
    for corner in $corners; do
      log=$reports/${mode}_$corner.log
      if ! grep -q '^RESULT ' "$log"; then
        problems+=("$mode $corner: no result, $(grep -m1 -E 'ERROR|Error' "$log")")
        continue
      fi
      while read -r line; do
        problems+=("$mode $corner: ${line#ERROR }")
      done < <(grep '^ERROR' "$log")
      unmatched=$(sed -n '/^SDC-BEGIN$/,/^SDC-END$/p' "$log" | grep -c 'not found')
      if [ "$unmatched" -gt 0 ]; then
        problems+=("$mode $corner: $unmatched SDC objects match nothing")
      fi
      spef_messages=$(sed -n '/^SPEF-BEGIN$/,/^SPEF-END$/p' "$log" | grep -c -E 'Warning|Error')
      if [ "$spef_messages" -gt 0 ]; then
        problems+=("$mode $corner: $spef_messages SPEF warnings")
      fi

      # Clocks
      while read -r _ _ _ clock registers source earliest mean latest pairs low high launch capture; do
        if ! numbers "$registers" "$source" "$earliest" "$mean" "$latest" "$pairs" \
          || { [ "$pairs" != 0 ] && ! numbers "$low" "$high"; }; then
          problems+=("$mode $corner: clock line not understood for $clock")
          continue
        fi
        row=$(awk -F'|' -v clock="$clock" -v mode="$mode" '$1 == clock && $2 == mode' "$targets")
        if [ -z "$row" ]; then
          problems+=("$mode $corner: $clock has register sinks but no target")
          continue
        fi
        IFS='|' read -r _ _ insertion_target skew_target _ <<< "$row"
        insertion_limit=$(awk -v target="$insertion_target" -v scale="$scale" 'BEGIN { print target * scale }')
        skew_limit=$(awk -v target="$skew_target" -v scale="$scale" 'BEGIN { print target * scale }')

        insertion_verdict=
        insertion_shown=-
        if [ "$corner" = slow ]; then
          insertion_shown=$insertion_limit
          insertion_verdict=pass
          if awk -v value="$latest" -v limit="$insertion_limit" 'BEGIN { exit !(value > limit) }'; then
            insertion_verdict=fail
            problems+=("$mode $corner: $clock insertion $latest ns, at most $insertion_limit")
          fi
        fi

        worst=none
        skew_verdict=fail
        if [ "$pairs" -eq 0 ]; then
          problems+=("$mode $corner: $clock has no communicating registers to judge skew on")
        else
          worst=$(awk -v low="$low" -v high="$high" 'BEGIN {
            low = low < 0 ? -low : low; high = high < 0 ? -high : high
            printf "%.3f", (low > high ? low : high) }')
          skew_verdict=pass
          if awk -v value="$worst" -v limit="$skew_limit" 'BEGIN { exit !(value > limit) }'; then
            skew_verdict=fail
            problems+=("$mode $corner: $clock skew $worst ns between $launch and $capture, at most $skew_limit")
          fi
        fi

        printf '%-6s %-5s %-9s %5s %7s %7s %7s %7s %7s %7s %7s\n' "$mode" "$corner" "$clock" "$registers" \
          "$source" "$earliest" "$latest" "$insertion_shown" "$pairs" "$worst" "$skew_limit"
        {
          echo "$mode,$corner,$clock,,registers,$registers,,"
          echo "$mode,$corner,$clock,,source_latency,$source,,"
          echo "$mode,$corner,$clock,,insertion_min,$earliest,,"
          echo "$mode,$corner,$clock,,insertion_mean,$mean,,"
          echo "$mode,$corner,$clock,,insertion_max,$latest,${insertion_verdict:+$insertion_limit},$insertion_verdict"
          echo "$mode,$corner,$clock,,spread,$(awk -v a="$latest" -v b="$earliest" 'BEGIN { printf "%.3f", a - b }'),,"
          echo "$mode,$corner,$clock,,communicating_pairs,$pairs,,"
          echo "$mode,$corner,$clock,,skew_low,$low,,"
          echo "$mode,$corner,$clock,,skew_high,$high,,"
          echo "$mode,$corner,$clock,\"$launch > $capture\",skew_worst,$worst,$skew_limit,$skew_verdict"
        } >> "$table"
      done < <(grep '^CLOCK ' "$log")

      for row in $(awk -F'|' -v mode="$mode" '$2 == mode { print $1 }' "$targets"); do
        if ! grep -q "^CLOCK $mode $corner $row " "$log"; then
          problems+=("$mode $corner: no figures for $row")
        fi
      done

      # SRAMs
      lead_row=$(awk -F'|' -v mode="$mode" '$2 == mode && $5 != "none" { print $1 "|" $5 }' "$targets")
      if [ -n "$lead_row" ]; then
        IFS='|' read -r lead_clock window <<< "$lead_row"
        read -r low_target _ high_target _ <<< "$window"
        read -r lead_low lead_high < <(awk -v low="$low_target" -v high="$high_target" -v scale="$scale" \
          'BEGIN { middle = (low + high) / 2; half = (high - low) / 2 * scale
                   printf "%g %g\n", middle - half, middle + half }')
        srams=0
        outside=0
        worst_sram=
        worst_lead=
        worst_distance=
        while read -r _ _ _ sram clock_latency reads read_low read_high requests request_low request_high; do
          if ! numbers "$clock_latency" "$reads" "$read_low" "$read_high" "$requests" "$request_low" \
            "$request_high"; then
            problems+=("$mode $corner: SRAM line not understood for $sram")
            continue
          fi
          srams=$((srams + 1))
          missed=0
          for figure in read_lead_min:$read_low read_lead_max:$read_high \
            request_lead_min:$request_low request_lead_max:$request_high; do
            value=${figure#*:}
            verdict=pass
            if awk -v value="$value" -v low="$lead_low" -v high="$lead_high" \
              'BEGIN { exit !(value < low || value > high) }'; then
              verdict=fail
              missed=1
              distance=$(awk -v value="$value" -v low="$lead_low" -v high="$lead_high" \
                'BEGIN { print (value > high ? value - high : low - value) }')
              if [ -z "$worst_lead" ] || awk -v distance="$distance" -v worst="$worst_distance" \
                'BEGIN { exit !(distance > worst) }'; then
                worst_lead=$value
                worst_distance=$distance
                worst_sram="$sram ${figure%%:*}"
              fi
            fi
            echo "$mode,$corner,$lead_clock,$sram,${figure%%:*},$value,$lead_low to $lead_high,$verdict" >> "$table"
          done
          outside=$((outside + missed))
        done < <(grep '^SRAM ' "$log")
        if [ "$outside" -gt 0 ]; then
          problems+=("$mode $corner: $outside of $srams SRAMs lead outside $lead_low to $lead_high ns, farthest $worst_sram $worst_lead ns")
        fi
        if [ "$srams" -ne 11 ]; then
          problems+=("$mode $corner: SRAM lead measured on $srams SRAMs, not 11")
        fi
      fi
    done
  done
  echo "latencies in ns, without derates; figures in $table, pairs and units in $reports/*.log;" \
    "target scale $scale; $((SECONDS - start)) s"

  # SRAM lead range
  awk -F, 'NR > 1 && $5 ~ /_lead_/ {
      key = $1 " " $2; kind = $5; sub(/_lead_.*/, "", kind); key = key " " kind
      if (!(key in low) || $6 + 0 < low[key]) low[key] = $6 + 0
      if (!(key in high) || $6 + 0 > high[key]) high[key] = $6 + 0
      window[key] = $7
    }
    END {
      for (key in low) printf "SRAM lead %-20s %6.3f to %6.3f ns, window %s\n", key, low[key], high[key], window[key]
    }' "$table" | sort
  for mode in $modes; do
    for corner in $corners; do
      grep '^NOTE' "$reports/${mode}_$corner.log" | sed "s/^NOTE/$mode $corner:/"
    done
  done

  # VERDICT
  # The first 30 misses are listed, and the table holds every one.
  for problem in "${problems[@]:0:30}"; do
    echo "$problem"
  done
  if [ "${#problems[@]}" -gt 30 ]; then
    echo "and $(( ${#problems[@]} - 30 )) more misses in $table"
  fi
  if [ "${#problems[@]}" -gt 0 ]; then
    echo "CLOCK-TREE FAIL (${#problems[@]} misses)"
    return 1
  fi
  echo "CLOCK-TREE PASS"
}

judge | tee "$summary"
exit "${PIPESTATUS[0]}"
