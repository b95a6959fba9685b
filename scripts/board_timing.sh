#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TOP_NETLIST=${TOP_NETLIST:-build/signoff/baitfish_rx/layout/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/signoff/viterbi_acs/layout/final.v}
export TOP_SPEF=${TOP_SPEF:-build/signoff/baitfish_rx/parasitics}
export PARTITION_SPEF=${PARTITION_SPEF:-build/signoff/viterbi_acs/parasitics}
export CLOCK_SCALE=${CLOCK_SCALE:-1}
export BOARD_RESULTS=${BOARD_RESULTS:-build/board_timing}
export BOARD_DOC=${BOARD_DOC-doc/board_timing.rst}
summary=$BOARD_RESULTS/board_timing.txt

# A scaled clock only shows the check failing, so it never rewrites the sheet.
if [ "$CLOCK_SCALE" != 1 ]; then
  BOARD_DOC=""
fi

rm -rf "$BOARD_RESULTS"
mkdir -p "$BOARD_RESULTS"

corner_views="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
inputs="$TOP_NETLIST $PARTITION_NETLIST"
for view in $corner_views; do
  inputs="$inputs $TOP_SPEF/$view.spef $PARTITION_SPEF/$view.spef"
done
for input in $inputs; do
  if [ ! -e "$input" ]; then
    printf 'missing input %s\nBOARD-TIMING FAIL\n' "$input" | tee "$summary"
    exit 1
  fi
done
for tool in sta tclsh git; do
  if ! command -v $tool > /dev/null; then
    printf 'missing tool %s\nBOARD-TIMING FAIL\n' "$tool" | tee "$summary"
    exit 1
  fi
done

# SESSIONS
# Each session loads one corner, since with several the generated clocks'
# latencies would mix corners. Two sessions run at a time.
start=$SECONDS
for mode in func shift; do
  for corner in slow typ fast; do
    BOARD_MODE=$mode BOARD_CORNER=$corner \
      sta -no_splash -threads 1 -exit scripts/board_timing.tcl > "$BOARD_RESULTS/${mode}_$corner.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
  done
done
wait

# SHEET
# The sheet itself and runs/signoff.csv, which the record of the same make
# signoff run rewrites before this step, do not count as changes.
commit=$(git rev-parse --short HEAD)
pathspec=(. ":!runs/signoff.csv")
if [ -n "$BOARD_DOC" ]; then
  pathspec+=(":!$BOARD_DOC")
fi
if [ -n "$(git status --porcelain --untracked-files=no -- "${pathspec[@]}")" ]; then
  commit="$commit with uncommitted changes"
fi
BOARD_COMMIT=$commit tclsh scripts/board_timing_sheet.tcl > "$summary" 2>&1
status=$?
grep -h '^NOTE' "$BOARD_RESULTS"/*.log
cat "$summary"
echo "$((SECONDS - start)) s"
if [ "$status" -ne 0 ] && ! grep -q '^BOARD-TIMING FAIL' "$summary"; then
  echo "BOARD-TIMING FAIL"
fi
exit $status
