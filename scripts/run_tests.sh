#!/usr/bin/env bash
# Project tests
set -u -o pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
mkdir -p build

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Check the machine's tools
need_tools() {
    local missing=0
    for tool in signoff make python3 verilator openroad yosys; do
        if ! command -v "$tool" >/dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    make -s check-tools || missing=1
    return $missing
}

# Run sign-off checks into their own folder
signoff_only() {
    local config=$1 only=$2 out=$3
    signoff run "$config" --only "$only" --out "$out" -j "$threads"
}

signoff_early() {
    local config=$1 database=$2 out=$3
    signoff run "$config" --early "$database" --out "$out" -j "$threads"
}

step tools need_tools
step lock signoff lock
step script-tests make -s script-tests
step flow-library make -s check-flow-library
step partition-function signoff_only signoff/mrg_partition.toml lock,design,bench,coverage,mutants build/ci/partition-function
step top-function signoff_only signoff/mrg_top.toml lock,design,bench,coverage,mutants build/ci/top-function
step model-trace make -s THREADS=$threads trace-check
step gating-check make -s gating-check
step partition-place make -s THREADS=$threads place LEVEL=mrg_partition
step partition-equiv make -s THREADS=$threads equiv LEVEL=mrg_partition
step partition-floorplan-check make -s check-floorplan LEVEL=mrg_partition
step partition-floorplan-check-bad make -s check-floorplan-bad LEVEL=mrg_partition
step partition-early signoff_early signoff/mrg_partition.toml build/mrg_partition/place.def build/ci/partition-early
step partition-abstract make -s THREADS=$threads abstract LEVEL=mrg_partition
step partition-scan-shift make -s scan-shift LEVEL=mrg_partition
step partition-scan-shift-bad make -s scan-shift-bad LEVEL=mrg_partition
step top-synth make -s THREADS=$threads synth LEVEL=mrg_top
step top-early signoff_early signoff/mrg_top.toml build/mrg_top/synth.v build/ci/top-early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
