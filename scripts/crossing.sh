#!/usr/bin/env bash
# Timed check of the ring crossings against resets of one domain alone, in Icarus
exec bash "$(dirname "$0")/sim_top.sh" mvu_crossing_tb tb/mvu_crossing_tb.v CROSSING
