#!/bin/sh
set -e
cd "$(dirname "$0")/.."

levels=
broken=0
for argument in "$@"; do
  case $argument in
    viterbi_acs|baitfish_rx) levels="$levels $argument" ;;
    broken) broken=1 ;;
    *) echo "usage: $0 [viterbi_acs|baitfish_rx]... [broken]"; exit 2 ;;
  esac
done
levels=${levels:-viterbi_acs baitfish_rx}

top_netlist=${TOP_NETLIST:-build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base/6_final.v}
block_netlist=${BLOCK_NETLIST:-build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base/6_final.v}
top_report=${TOP_SCAN_REPORT:-build/baitfish_rx/reports/ihp-sg13g2/baitfish_rx/base/scan_chains.txt}
block_report=${BLOCK_SCAN_REPORT:-build/viterbi_acs/reports/ihp-sg13g2/viterbi_acs/base/scan_chains.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Exit status 1 is a chain that shifts wrongly, 2 a check that could not run.
cannot_run() {
  echo "SCAN-SHIFT FAIL $level: $*"
  status=2
}

# CELL MODELS
# Icarus rejects the ifnone lines in the kit's timing blocks. Flops get a 1 ns clock-to-output
# delay, so that no flop can take its neighbour's new value on the edge that made it, whatever
# order the simulator gives the zero-delay buffers of a clock tree.
mkdir -p build/scan_shift
sed -e '/^\s*ifnone/{N;d}' -e 's/^\(\s*ihp_dff[a-z0-9_]*\) (/\1 #1 (/' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > build/scan_shift/cells.v

check_level() {
  level=$1
  work=build/scan_shift/$level
  rm -rf $work
  mkdir -p $work
  status=0

  if [ $level = baitfish_rx ]; then
    netlist=$top_netlist
    other_netlists=$block_netlist
    report=$top_report
  else
    netlist=$block_netlist
    other_netlists=
    report=$block_report
  fi
  for file in $netlist $other_netlists $report; do
    test -f $file || { cannot_run "missing $file"; return; }
  done

  # BROKEN CHAIN
  # The middle scan flop of the level's own netlist takes a constant 1 as its scan input.
  if [ $broken = 1 ]; then
    scan_inputs=$(grep -c '\.SCD(' $netlist || true)
    test "$scan_inputs" -gt 0 || { cannot_run "no scan flop to cut in $netlist"; return; }
    awk -v target=$((scan_inputs / 2 + 1)) '
      /\.SCD\(/ && ++seen == target {
        original = $0
        sub(/^ */, "", original)
        print "scan input " target " tied to 1 in place of " original > "/dev/stderr"
        sub(/\.SCD\([^)]*\)/, ".SCD(1\047b1)")
      }
      { print }
    ' $netlist > $work/broken.v 2> $work/broken.txt
    netlist=$work/broken.v
  fi

  # PORTS
  # Chains are found by their ports: scan_in[i] enters chain i and scan_out[i] leaves it.
  awk -v top=$level '
    $1 == "module" && ($2 == top || index($2, top "(") == 1) { inside = 1; next }
    inside && $1 == "endmodule" { exit }
    inside && ($1 == "input" || $1 == "output" || $1 == "inout") {
      name = $NF
      sub(/;$/, "", name)
      width = 1
      if ($2 ~ /^\[/) {
        split($2, range, /[^0-9]+/)
        width = range[2] - range[3] + 1
      }
      print $1, name, width
    }
  ' $netlist > $work/ports.txt
  for port in rst_n scan_en test_mode scan_in scan_out; do
    grep -q " $port " $work/ports.txt || { cannot_run "no port $port in $netlist"; return; }
  done
  chains=$(awk '$2 == "scan_in" { print $3 }' $work/ports.txt)
  test "$(awk '$2 == "scan_out" { print $3 }' $work/ports.txt)" = "$chains" \
    || { cannot_run "scan_in and scan_out differ in width"; return; }

  # Other inputs are held low, other outputs are left open.
  awk -v top=$level '
    { line[NR] = sprintf("    .%s (%s)", $2, signal($1, $2, $3)) }
    END {
      print "  " top " dut ("
      for (number = 1; number < NR; number++)
        print line[number] ","
      print line[NR]
      print "  );"
    }
    function signal(direction, name, width) {
      if (name == "clk_core" || name == "clk")
        return "clock"
      if (name == "rst_n")
        return "reset_n"
      if (name == "scan_en")
        return "scan_enable"
      if (name == "test_mode" || name == "scan_in" || name == "scan_out")
        return name
      if (direction == "input")
        return "{" width "{1\047b0}}"
      return ""
    }
  ' $work/ports.txt > $work/scan_shift_dut.vh
  grep -q '(clock)' $work/scan_shift_dut.vh || { cannot_run "no clock port clk_core or clk"; return; }

  # REPORTED LENGTHS
  # The flush runs past the longest reported chain. The marker may take as many cycles as
  # there are scan flops.
  # The stitch puts a chain's falling-edge flops first. With scan_in moving a quarter period
  # after the rising edge, the first of them takes each bit half a period later, and the
  # first rising-edge flop behind them half a period after that, so a chain that mixes both
  # edges shifts in one cycle fewer than it has flops.
  sed -n 's/^chain \([0-9]*\) length \([0-9]*\).*falling_edge \([0-9]*\).*/\1 \2 \3/p' $report \
    > $work/reported.txt
  test "$(wc -l < $work/reported.txt)" -eq "$chains" \
    || { cannot_run "$report lists $(wc -l < $work/reported.txt) chains, the netlist has $chains"; return; }
  flush=$(awk '$2 > longest { longest = $2 } END { print longest + 8 }' $work/reported.txt)
  limit=$(cat $netlist $other_netlists | grep -c '\.SCD(' || true)
  test "$limit" -gt 0 || { cannot_run "no scan flops found"; return; }

  # BUILD
  srams=
  for sram in $(cat $netlist $other_netlists | grep -o '^ *RM_IHPSG13_[0-9A-Za-z_]*' | sort -u); do
    srams="$srams $kit/sg13g2_sram/verilog/$sram.v"
  done
  if [ -n "$srams" ]; then
    srams="$srams $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  fi
  start=$(date +%s)
  if ! iverilog -g2012 -DFUNCTIONAL -I $work -P scan_shift_tb.CHAINS=$chains -s scan_shift_tb \
       -o $work/scan_shift.vvp tb/scan_shift_tb.v $netlist $other_netlists \
       $kit/sg13g2_stdcell/verilog/sg13g2_udp.v build/scan_shift/cells.v \
       $kit/sg13g2_io/verilog/sg13g2_io.v $srams > $work/build.log 2>&1; then
    tail -20 $work/build.log
    cannot_run "netlist does not build, see $work/build.log"
    return
  fi

  # SHIFT
  vvp -n $work/scan_shift.vvp +flush=$flush +limit=$limit > $work/run.log 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  if grep '^SCAN-SHIFT FAIL' $work/run.log; then
    status=1
  fi
  if ! grep -q '^shifted' $work/run.log; then
    tail -20 $work/run.log
    cannot_run "simulation did not finish, see $work/run.log"
    return
  fi

  # MEASURED AGAINST REPORTED
  lengths=
  while read chain reported falling; do
    expected=$reported
    if [ "$falling" -gt 0 ] && [ "$falling" -lt "$reported" ]; then
      expected=$((reported - 1))
    fi
    measured=$(sed -n "s/^chain $chain length \([0-9]*\)$/\1/p" $work/run.log)
    if [ -z "$measured" ]; then
      status=1
      continue
    fi
    if [ "$measured" != "$expected" ]; then
      echo "SCAN-SHIFT FAIL $level chain $chain: $measured shift cycles, $expected expected ($reported flops, $falling on the falling edge)"
      status=1
    fi
    lengths="$lengths, chain $chain length $measured"
  done < $work/reported.txt

  cycles=$(sed -n 's/^shifted \([0-9]*\) .*/\1/p' $work/run.log)
  if [ $status = 0 ]; then
    echo "SCAN-SHIFT PASS $level:${lengths#,} ($cycles cycles shifted, $seconds s)"
  else
    echo "SCAN-SHIFT FAIL $level after $cycles cycles shifted ($seconds s), see $work/run.log"
  fi
}

# LEVELS
result=0
for level in $levels; do
  check_level $level
  if [ $status -gt $result ]; then
    result=$status
  fi
done
exit $result
