#!/bin/bash
# Full rebuild of both levels to GDS, the sign-off command at each level and the
# project's own checks. Every step runs even after a failure; the summary lists them.
# Each level signs off the variant that flow/variants.mk names: the lane its flow's own
# (base), the top its port-register skew ECO (portskew). The timing ECOs (make lane-eco,
# make top-eco) are not part of the rebuild.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
failed=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name"
    else
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log"
        failed+=("$name")
    fi
}

step lane-flow make lane-final lane-views
step lane-signoff signoff run signoff/harq_lane.toml --out build/signoff/harq_lane -j 4
step top-flow make top-final top-port-skew
step top-signoff signoff run signoff/harq_top.toml --out build/signoff/harq_top -j 4
step lane-scan make lane-scan
step top-scan make top-scan
step own-checks make own-checks own-checks-selftest
step flat-checks make flat-checks flat-checks-selftest

if [ ${#failed[@]} -ne 0 ]; then
    echo "signoff_all: FAIL in ${failed[*]}"
    exit 1
fi
echo "signoff_all: PASS"
