#!/usr/bin/env bash
# Landing checks: model, sign-off function groups, timed crossings, stream bench, tile ports, tile flow to global placement, early sign-off, floorplan rules, planted faults
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (last lines of $log/$name.log)"
        tail -n 25 "$log/$name.log" | sed 's/^/   | /'
    fi
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0 and count as a pass here
verdict() {
    local out=$1
    shift
    signoff run "$@" >"$out" 2>&1
    local status=$?
    tail -n 1 "$out"
    return $status
}

# background job: name, process, output and command, reported once it ends
finish() {
    local name=$1
    local job=$2
    local out=$3
    shift 3
    echo "== $name: $*"
    if wait "$job"; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL"
        tail -n 40 "$out" | sed 's/^/   | /'
    fi
}

# model and generated cases
step model python3 model/check_model.py
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step spef_stitch python3 tests/spef_stitch_test.py
step sram_markers python3 tests/sram_markers_test.py

# function groups and coverage, in the background while the tile is placed
# Coverage is a run of its own beside the function groups, so it needs its own folder:
# signoff refuses a second run in a folder that is in use.
verdict "$log/signoff_top_function.out" signoff/mvu_top.toml --only lock,design,bench,mutants &
top_function=$!
verdict "$log/signoff_top_coverage.out" signoff/mvu_top.toml --only coverage -j 2 --out build/signoff_cov &
top_coverage=$!

# timed crossing check and stream bench, in the background as well
bash scripts/crossing.sh > "$log/crossing.out" 2>&1 &
crossing=$!
bash scripts/stream_bench.sh > "$log/stream_bench.out" 2>&1 &
stream_bench=$!

step tile_ports make check-tile-ports
step tile_flow make ci-flow
step floorplan make check-floorplan
step tile_early bash -c 'signoff run signoff/mvu_tile.toml --early build/mvu_tile/4_global_place.odb'
step top_synth make synth-top
step top_early bash -c 'signoff run signoff/mvu_top.toml --early build/mvu_top/synth.v'
step tile_function signoff run signoff/mvu_tile.toml --only lock,design,bench

finish top_function "$top_function" "$log/signoff_top_function.out" \
    signoff run signoff/mvu_top.toml --only lock,design,bench,mutants
finish top_coverage "$top_coverage" "$log/signoff_top_coverage.out" \
    signoff run signoff/mvu_top.toml --only coverage -j 2 --out build/signoff_cov

finish crossing "$crossing" "$log/crossing.out" bash scripts/crossing.sh
finish stream_bench "$stream_bench" "$log/stream_bench.out" bash scripts/stream_bench.sh

# Each fault is planted in a copy of the project and its build, so these run once nothing else writes there.
step top_faults signoff run signoff/mvu_top.toml --only faults -j 8 --out build/signoff_faults
step tile_faults signoff run signoff/mvu_tile.toml --only faults -j 4 --out build/signoff_tile_faults

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
