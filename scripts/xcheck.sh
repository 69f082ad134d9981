#!/usr/bin/env bash
# Four-state reset check of mvu_top in Icarus
exec bash "$(dirname "$0")/sim_top.sh" mvu_xcheck_tb tb/mvu_xcheck_tb.v XCHECK
