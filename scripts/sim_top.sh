#!/usr/bin/env bash
# Icarus run of a timed bench around mvu_top: sim_top.sh BENCH_MODULE BENCH_FILE TAG [PLUSARGS...]
# Passes when the run prints "TAG PASS", no "TAG FAIL" and no assertion. Plusargs go to vvp and name the run's folder.
set -euo pipefail
cd "$(dirname "$0")/.."
bench=$1
bench_file=$2
tag=$3
shift 3

out=build/$bench
if [ $# -gt 0 ]; then
    out=$out/$(IFS=,; echo "${*#+}")
fi
rm -rf "$out"
mkdir -p "$out"

# The kit's SRAM model ORs each write into the old word: take a run-time copy without that.
sram="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$sram" ] || { echo "$tag FAIL: $sram missing"; exit 1; }
# Its specify block is dropped too, since Icarus cannot read the vector path in it.
sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' "$sram" > "$out/fakeram_256x64.v"
grep -q "<= wd_in;" "$out/fakeram_256x64.v" || { echo "$tag FAIL: SRAM model not corrected"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/sim.vvp" -s "$bench" "$bench_file" tb/models/icg_model.v "$out/fakeram_256x64.v" $files \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "$tag FAIL: build"; exit 1; }
timeout 900 vvp -n "$out/sim.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -E "$tag" "$out/run.log" | tail -n 8

# An RTL assertion fails the run whatever the bench prints.
if grep -q "^ERROR" "$out/run.log"; then
    grep -m 4 -A 1 "^ERROR" "$out/run.log"
    echo "$tag FAIL: assertion"
    exit 1
fi
grep -q "^$tag PASS" "$out/run.log" && ! grep -q "$tag FAIL" "$out/run.log"
