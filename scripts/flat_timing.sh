#!/bin/bash
# Flat timing of harq_top with its four lanes, one sta session a mode and corner
set -euo pipefail

usage() {
  cat <<EOF
scripts/flat_timing.sh [options], from the project root
  --top-odb FILE       top database that the netlist is written from (default the top's 6_final.odb)
  --top-spef FILE      top parasitics (default the top's 6_final.spef)
  --lane-odb FILE      lane database that the netlist is written from (default the lane's 6_final.odb)
  --lane-spef FILE     lane parasitics, read for each lane instance (default the lane's 6_final.spef)
  --top-netlist FILE   a top netlist instead of one written from --top-odb
  --lane-netlist FILE  a lane netlist instead of one written from --lane-odb
  --no-top-spef        estimate: top parasitics from placement, unless --top-spef is given
                       (--top-odb then defaults to the top's 3_place.odb)
  --no-lane-spef       estimate: lane parasitics from placement, unless --lane-spef is given
                       (--lane-odb then defaults to the lane's 4_cts.odb)
  --modes LIST         default "func shift"
  --corners LIST       default "slow fast"
  --out DIR            default build/flat_checks/timing
  --threads N          default 3
  --clock              insertion delay and skew of clk (scripts/clock_flat.tcl, func mode) instead
A {corner} in a SPEF path is replaced by the corner's name.
EOF
}

top_results=build/harq_top/results/ihp-sg13g2/harq_top/${HARQ_TOP_VARIANT:-base}
lane_results=build/harq_lane/results/ihp-sg13g2/harq_lane/${HARQ_LANE_VARIANT:-base}
top_odb=""
lane_odb=""
top_spef=""
lane_spef=""
top_netlist=""
lane_netlist=""
top_estimate=0
lane_estimate=0
modes="func shift"
corners="slow fast"
out=""
threads=3
check=flat_timing

while [ $# -gt 0 ]; do
  case $1 in
    --top-odb) top_odb=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --lane-odb) lane_odb=$2; shift ;;
    --lane-spef) lane_spef=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --lane-netlist) lane_netlist=$2; shift ;;
    --no-top-spef) top_estimate=1 ;;
    --no-lane-spef) lane_estimate=1 ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --out) out=$2; shift ;;
    --threads) threads=$2; shift ;;
    --clock) check=clock_flat ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; echo "flat_timing: FAIL, unknown option $1"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "$check: FAIL, $*"
  exit 1
}
for tool in sta openroad; do
  command -v $tool >/dev/null || fail "no $tool on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f constraints/end_of_life.tcl ] || fail "run from the project root"

if [ $check = clock_flat ]; then
  modes=func
  out=${out:-build/flat_checks/clock}
  header="corner,parasitics,sinks,insertion_min_ns,insertion_max_ns,skew_ns,verdict"
  tag='^(clock|FAIL):'
else
  out=${out:-build/flat_checks/timing}
  header="mode,corner,parasitics,clocks,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,boundary_hold_ns,sram_hold_ns,unannotated,verdict"
  tag='^(flat|FAIL):'
fi
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.rpt "$out"/*.log "$out"/*.v "$out"/*.spef

# Netlist, and placement parasitics for an estimate, written from a database
export_level() {
  local name=$1 odb=$2 spef=$3
  [ -r "$odb" ] || fail "cannot read $odb"
  FLAT_STEP=export FLAT_CORNER=slow FLAT_ODB=$odb FLAT_NETLIST=$out/$name.v FLAT_SPEF=$spef \
    timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/export_$name.log" 2>&1 || fail "writing $name from $odb, see $out/export_$name.log"
  grep '^export:' "$out/export_$name.log"
}

estimate=""
top_placement_spef=""
lane_placement_spef=""
if [ $top_estimate = 1 ]; then
  top_odb=${top_odb:-build/harq_top/results/ihp-sg13g2/harq_top/base/3_place.odb}
  if [ -z "$top_spef" ]; then
    top_placement_spef=$out/top.spef
    top_spef=$top_placement_spef
    estimate="top from $(basename "$top_odb") placement"
  fi
fi
if [ $lane_estimate = 1 ]; then
  lane_odb=${lane_odb:-build/harq_lane/results/ihp-sg13g2/harq_lane/base/4_cts.odb}
  if [ -z "$lane_spef" ]; then
    lane_placement_spef=$out/lane.spef
    lane_spef=$lane_placement_spef
    estimate="${estimate:+$estimate, }lane from $(basename "$lane_odb") placement"
  fi
fi
top_odb=${top_odb:-$top_results/6_final.odb}
lane_odb=${lane_odb:-$lane_results/6_final.odb}
top_spef=${top_spef:-$top_results/6_final.spef}
lane_spef=${lane_spef:-$lane_results/6_final.spef}

if [ -z "$top_netlist" ]; then
  export_level top "$top_odb" "$top_placement_spef"
  top_netlist=$out/top.v
fi
if [ -z "$lane_netlist" ]; then
  export_level lane "$lane_odb" "$lane_placement_spef"
  lane_netlist=$out/lane.v
fi

# one session a mode and corner
failed=0
for mode in $modes; do
  for corner in $corners; do
    run=$out/${mode}_$corner
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_ESTIMATE=$estimate \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=${top_spef//\{corner\}/$corner} \
    FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=${lane_spef//\{corner\}/$corner} \
    FLAT_REPORT=$run.rpt FLAT_CSV=$run.csv \
      timeout 3600 sta -no_init -no_splash -threads "$threads" -exit scripts/$check.tcl > "$run.log" 2>&1 \
      || failed=1
    grep -E "$tag" "$run.log" || true
    if [ ! -s "$run.csv" ]; then
      echo "FAIL: $mode $corner gave no result, see $run.log"
      failed=1
    fi
  done
done

{
  echo "$header"
  for mode in $modes; do
    for corner in $corners; do
      cat "$out/${mode}_$corner.csv" 2>/dev/null || true
    done
  done
} > "$out/$check.csv"
column -t -s, "$out/$check.csv"

if [ $failed = 1 ]; then
  echo "$check: FAIL, see $out"
  exit 1
fi
if [ -n "$estimate" ]; then
  echo "$check: ESTIMATE ($estimate), no miss found, which is not a sign-off result"
else
  echo "$check: PASS"
fi
