#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

top_results=build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base
export BANK_DESIGN=${BANK_DESIGN:-$top_results/6_final.odb}
export BANK_SPEF=${BANK_SPEF:-$top_results/6_final.spef}
export PARTITION_LIB=${PARTITION_LIB:-build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/viterbi_acs_slow.lib}
export CLOCK_SCALE=${CLOCK_SCALE:-1}
# A run at another period keeps its reports apart from the real run's.
results=build/sta/bank_slack
if [ "$CLOCK_SCALE" != 1 ]; then
  results=build/sta/bank_slack_scaled
fi
export BANK_TABLE=$results.rst
export BANK_REPORT=$results.rpt
log=$results.log

# A placed database has no extracted wires, so its figures are estimates and never pass.
if [ "${BANK_ESTIMATE:-0}" = 1 ]; then
  BANK_SPEF=""
fi

mkdir -p build/sta
rm -f "$BANK_TABLE" "$BANK_REPORT"
for input in "$BANK_DESIGN" $BANK_SPEF "$PARTITION_LIB"; do
  if [ ! -e "$input" ]; then
    printf 'missing input %s\nBANK-SLACK FAIL\n' "$input" | tee "$log"
    exit 1
  fi
done

start=$SECONDS
openroad -no_splash -threads 2 -exit scripts/bank_slack.tcl > "$log" 2>&1
status=$?
grep -E '^(NOTE|[0-9] |bank|banks|BANK-SLACK)' "$log"
if ! grep -q '^BANK-SLACK' "$log"; then
  tail -5 "$log"
  echo "BANK-SLACK FAIL"
  exit 1
fi
echo "table in $BANK_TABLE, paths in $BANK_REPORT; $((SECONDS - start)) s"
exit $status
