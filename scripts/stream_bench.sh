#!/usr/bin/env bash
# Icarus runs of the stream bench of mvu_top, each test in its own folder
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for test in framing_reset weight_hold; do
    if ! bash scripts/sim_top.sh mvu_stream_tb tb/mvu_stream_tb.v BENCH +test=$test; then
        echo "BENCH FAIL: test $test"
        status=1
    fi
done
exit $status
