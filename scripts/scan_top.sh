#!/bin/bash
# Scan chains of harq_top with its lanes: trace on the netlists, then one shift simulation through all of them
set -uo pipefail

usage() {
  cat <<EOF
scripts/scan_top.sh [options] [TOP_NETLIST [LANE_NETLIST]], from the project root
  TOP_NETLIST    default the top's 6_final.v of HARQ_TOP_VARIANT (base)
  LANE_NETLIST   default build/harq_lane/views/harq_lane.v
  --out DIR      default build/scan_top
  --timeout S    limit of the simulation in seconds, default 1800
  --selftest     run the bad cases in tests/cases/scan_top, which must fail for their own reason
EOF
}

top_results=build/harq_top/results/ihp-sg13g2/harq_top
out=build/scan_top
limit=1800
selftest=0
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift ;;
    --timeout) limit=$2; shift ;;
    --selftest) selftest=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; echo "scan_top: FAIL, unknown option $1"; exit 1 ;;
    *) netlists+=("$1") ;;
  esac
  shift
done

fail() {
  echo "scan_top: FAIL, $*"
  exit 1
}

# bad cases
# Each case runs the whole check in a child, which must fail with the line given.
if [ $selftest = 1 ]; then
  cases=tests/cases/scan_top
  work=$out/selftest
  rm -rf "$work"
  mkdir -p "$work"
  sed -f $cases/swap_heads.sed $cases/harq_top_gate_closed.v > "$work/harq_top_swapped.v" \
    || fail "selftest: cannot apply $cases/swap_heads.sed"
  sed -f $cases/tail_first.sed $cases/harq_top_gate_closed.v > "$work/harq_top_tail_first.v" \
    || fail "selftest: cannot apply $cases/tail_first.sed"
  expect() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
      echo "scan_top selftest: $name passed, a failure was expected (see $work/$name.log)"
      return 1
    fi
    if ! grep -qE "$pattern" "$work/$name.log"; then
      echo "scan_top selftest: $name failed without '$pattern' (see $work/$name.log)"
      tail -5 "$work/$name.log"
      return 1
    fi
    grep -E "$pattern" "$work/$name.log" | head -2
    echo "scan_top selftest: $name failed as expected"
  }
  status=0
  expect gate_closed '^scan_top: chain 2, clk, 3 flops, fail .*never comes out' \
    "$0" --out "$work/gate_closed" $cases/harq_top_gate_closed.v $cases/harq_lane_small.v || status=1
  if [ $status = 0 ]; then
    passing=$(grep -cE '^scan_top: chain [0-7], p?clk, [0-9]+ flops, pass$' "$work/gate_closed.log")
    if [ "$passing" != 7 ]; then
      echo "scan_top selftest: gate_closed has $passing passing chains, 7 were expected"
      status=1
    fi
  fi
  expect swapped 'traces back to port scan_in\[1\], not scan_in\[0\]' \
    "$0" --out "$work/swapped" "$work/harq_top_swapped.v" $cases/harq_lane_small.v || status=1
  expect tail_first 'chain 4: flops of top, then u_lane0 in shift order' \
    "$0" --out "$work/tail_first" "$work/harq_top_tail_first.v" $cases/harq_lane_small.v || status=1
  expect missing 'FAIL, cannot read .*no_such_top.v' \
    "$0" --out "$work/missing" $cases/no_such_top.v $cases/harq_lane_small.v || status=1
  expect no_tool 'FAIL, no openroad on the PATH' \
    env PATH=/nonexistent "$0" --out "$work/no_tool" $cases/harq_top_gate_closed.v $cases/harq_lane_small.v || status=1
  if [ $status = 0 ]; then
    echo "scan_top selftest: PASS"
  else
    echo "scan_top selftest: FAIL"
  fi
  exit $status
fi

# inputs
top_netlist=${netlists[0]:-}
if [ -z "$top_netlist" ]; then
  top_netlist=$top_results/${HARQ_TOP_VARIANT:-base}/6_final.v
fi
lane_netlist=${netlists[1]:-build/harq_lane/views/harq_lane.v}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the PATH"
done
for file in "$top_netlist" "$lane_netlist" "$platform/verilog/sg13g2_stdcell.v" \
            "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" scripts/scan_top.tcl scripts/scan_top.v; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/trace.log "$out"/compile.log "$out"/shift.log "$out"/shift.vvp "$out"/chain_*.txt
echo "scan_top: top $top_netlist"
echo "scan_top: lane $lane_netlist"
start=$SECONDS

# The trace and the simulation read one copy of each netlist, because the flow
# may rewrite the originals during a run.
cp "$top_netlist" "$out/harq_top.v" && cp "$lane_netlist" "$out/harq_lane.v" || fail "cannot copy the netlists to $out"

# chain trace
TOP_NETLIST=$out/harq_top.v LANE_NETLIST=$out/harq_lane.v CHAIN_DIR=$out \
  timeout 900 openroad -no_init -no_splash -threads 1 -exit scripts/scan_top.tcl > "$out/trace.log" 2>&1
status=$?
grep -E '^(FAIL|chain [0-7]|flops|trace):' "$out/trace.log"
if [ $status -ne 0 ] || ! grep -q '^trace: clean' "$out/trace.log"; then
  [ $status = 124 ] && fail "the trace timed out, see $out/trace.log"
  reason=$(grep -m1 '^FAIL:' "$out/trace.log" | sed 's/^FAIL: //')
  fail "trace: ${reason:-no result}, see $out/trace.log"
fi

parameters=()
inverted=0
on_pclk=0
longest=0
declare -A length clock
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^chain $chain: clock (clk|pclk), length [0-9]+, inversions [01]," "$out/trace.log")
  [ -n "$line" ] || fail "no length for chain $chain in $out/trace.log"
  clock[$chain]=$(sed -E 's/.*clock (p?clk),.*/\1/' <<< "$line")
  length[$chain]=$(sed -E 's/.*length ([0-9]+),.*/\1/' <<< "$line")
  inversion=$(sed -E 's/.*inversions ([01]),.*/\1/' <<< "$line")
  parameters+=(-P "scan_top_tb.LENGTH$chain=${length[$chain]}")
  inverted=$((inverted | inversion << chain))
  [ "${clock[$chain]}" = pclk ] && on_pclk=$((on_pclk | 1 << chain))
  [ "${length[$chain]}" -gt $longest ] && longest=${length[$chain]}
done

# The kit's flop models have no clock-to-output delay, so a flop behind a
# longer buffer chain of the clock tree would sample its neighbour's new
# value in the same time step. A copy with 1 ns on every flop output stands in.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #1 (Q, int_fwire_IQ);/' \
  "$platform/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #1 (Q, int_fwire_IQ);' "$out/sg13g2_stdcell_delayed.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in the cell models"

# shift simulation
# The clock gates need no change, since test_mode opens them through their SCE pins.
window=256
timeout 900 iverilog -g2012 -o "$out/shift.vvp" -s scan_top_tb "${parameters[@]}" \
  -P scan_top_tb.INVERT=$inverted -P scan_top_tb.ON_PCLK=$on_pclk -P scan_top_tb.WINDOW=$window \
  scripts/scan_top.v "$out/harq_top.v" "$out/harq_lane.v" "$out/sg13g2_stdcell_delayed.v" \
  "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -iE 'error|timed out' "$out/compile.log" | head -10
  [ $status = 124 ] && fail "the compile timed out, see $out/compile.log"
  fail "compile, see $out/compile.log"
fi
# The kit's models draw a known complaint about their timing paths, which
# the simulation does not use. Any other message fails the check.
others=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$out/compile.log")
if [ -n "$others" ]; then
  head -10 <<< "$others"
  fail "compile messages, see $out/compile.log"
fi
echo "scan_top: traced and compiled in $((SECONDS - start)) s, shifting $((longest + window)) cycles on the longest chain"

timeout "$limit" vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1
status=$?
grep -E '^shift: chain [0-7], cycle' "$out/shift.log" | head -16
[ $status = 124 ] && fail "the simulation ran past $limit s, see $out/shift.log"
[ $status -ne 0 ] && fail "the simulation stopped with status $status, see $out/shift.log"

# one line a chain
failed=()
flops=0
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^shift: chain $chain, ${length[$chain]} flops, .*(pass|fail)$" "$out/shift.log")
  flops=$((flops + length[$chain]))
  if [ -z "$line" ]; then
    echo "scan_top: chain $chain, ${clock[$chain]}, ${length[$chain]} flops, fail, no result"
    failed+=($chain)
  elif [[ $line == *", pass" ]]; then
    echo "scan_top: chain $chain, ${clock[$chain]}, ${length[$chain]} flops, pass"
  else
    detail=$(sed -E 's/^shift: chain [0-7], [0-9]+ flops, (.*), fail$/\1/' <<< "$line")
    echo "scan_top: chain $chain, ${clock[$chain]}, ${length[$chain]} flops, fail ($detail)"
    failed+=($chain)
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of 8 chains (${failed[*]}), see $out/shift.log"
fi
grep -q '^shift: 8 of 8 chains pass' "$out/shift.log" || fail "no summary in $out/shift.log"
echo "scan_top: PASS, 8 chains, $flops flops, $((SECONDS - start)) s"
