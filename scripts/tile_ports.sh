#!/usr/bin/env bash
# Four-state check of mvu_tile's RTL ports in Icarus, at three and four lanes
# Passes when every run prints "TILE_PORTS PASS" and none prints "TILE_PORTS FAIL".
set -euo pipefail
cd "$(dirname "$0")/.."
tag=TILE_PORTS

for tool in iverilog vvp timeout python3; do
    command -v "$tool" > /dev/null || { echo "$tag FAIL: $tool not found"; exit 1; }
done

out=build/tile_ports
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mvu_tile.json"))["files"]))') \
    || { echo "$tag FAIL: no file list in designs/mvu_tile.json"; exit 1; }
[ -n "$files" ] || { echo "$tag FAIL: empty file list in designs/mvu_tile.json"; exit 1; }

status=0
for lanes in 3 4; do
    run=$out/lanes_$lanes
    mkdir -p "$run"

    # build
    if ! iverilog -g2012 -o "$run/sim.vvp" -s mvu_tile_ports_tb -P mvu_tile_ports_tb.LANES=$lanes \
        tb/mvu_tile_ports_tb.v tb/models/icg_model.v $files > "$run/build.log" 2>&1; then
        cat "$run/build.log"
        echo "$tag FAIL: build at LANES $lanes"
        status=1
        continue
    fi

    # run
    code=0
    timeout 300 vvp -n "$run/sim.vvp" +seed=$lanes > "$run/run.log" 2>&1 || code=$?
    grep -E "$tag" "$run/run.log" | tail -n 10 || true
    if [ "$code" -eq 124 ]; then
        echo "$tag FAIL: time-out at LANES $lanes"
        status=1
    elif [ "$code" -ne 0 ]; then
        echo "$tag FAIL: vvp exit $code at LANES $lanes"
        status=1
    fi

    # An RTL assertion means the stimulus broke an input rule, so the run does not count.
    if grep -q "^ERROR" "$run/run.log"; then
        grep -m 4 "^ERROR" "$run/run.log"
        echo "$tag FAIL: assertion at LANES $lanes"
        status=1
    fi

    if grep -q "$tag FAIL" "$run/run.log"; then
        status=1
    elif ! grep -q "^$tag PASS" "$run/run.log"; then
        echo "$tag FAIL: no PASS line at LANES $lanes"
        status=1
    fi
done

exit $status
