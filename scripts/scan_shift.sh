#!/usr/bin/env bash
# Scan shift simulation of a stitched database or netlist
# A level with macros also needs MACRO_LEFS and BLOCK_MODELS for the Verilog of macros without chains,
# and SCAN_BLOCKS for the databases or netlists of the hardened blocks that its chains run through.
set -euo pipefail
cd "$(dirname "$0")/.."

input=${1:?usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v [DESIGN] [OUTPUT_DIR]}
design=${2:-mvu_tile}
out=${3:-build/checks/scan_shift_$design}
fail() { echo "SCAN_SHIFT FAIL: $*"; exit 1; }

for tool in openroad yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "$input missing"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef
export CELL_LEFS="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
export MACRO_LEFS=${MACRO_LEFS:-}
export SCAN_MAX_LENGTH=${SCAN_MAX_LENGTH:-500}
libraries=
for vt in L SL; do
    for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        [ -f "$platform/lib/NLDM/asap7sc7p5t_$name" ] || fail "asap7sc7p5t_$name missing"
        libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$name"
    done
done

rm -rf "$out"
mkdir -p "$out"
export OUT_DIR=$out DESIGN=$design

# netlists of the design and of its hardened blocks
netlist_of() {
    local source=$1 netlist=$2
    [ -f "$source" ] || fail "$source missing"
    case "$source" in
        *.odb)
            cat > "$netlist.tcl" <<EOF
read_db $source
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $netlist
EOF
            openroad -no_splash -exit -threads 2 "$netlist.tcl" > "$netlist.log" 2>&1 \
                || { tail -5 "$netlist.log"; fail "netlist of $source not written"; }
            echo "$netlist"
            ;;
        *.v) echo "$source" ;;
        *) fail "$source is neither .odb nor .v" ;;
    esac
}

NETLIST=$(netlist_of "$input" "$out/netlist.v") || { echo "$NETLIST"; exit 1; }
BLOCK_NETLISTS=
index=0
for source in ${SCAN_BLOCKS:-}; do
    netlist=$(netlist_of "$source" "$out/block_$index.v") || { echo "$netlist"; exit 1; }
    BLOCK_NETLISTS="$BLOCK_NETLISTS $netlist"
    index=$((index + 1))
done
export NETLIST BLOCK_NETLISTS

# chains, traced through the netlist
openroad -no_splash -exit -threads 2 scripts/scan_trace.tcl > "$out/trace.log" 2>&1 || trace_status=$?
grep -E "^(FAIL|SCAN_TRACE|scan_trace|Error)" "$out/trace.log" || true
[ "${trace_status:-0}" -eq 0 ] || fail "chains do not trace"
grep -q "^SCAN_TRACE PASS" "$out/trace.log" || fail "trace gave no verdict"

# cell models from the Liberty functions
# The clock gate has none there, so its model comes from tb/models.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "cell models not written"

# simulation
iverilog -g2012 -I "$out" -s mvu_scan_tb -o "$out/scan.vvp" tb/mvu_scan_tb.v tb/models/icg_model.v "$out/cells.v" "$NETLIST" \
    $BLOCK_NETLISTS ${BLOCK_MODELS:-} \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "testbench build"; }
timeout 3600 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || fail "simulation stopped (status $?)"
sed -n '/^chain /,/^SCAN_SHIFT/p' "$out/run.log"
grep -q "^SCAN_SHIFT" "$out/run.log" || { tail -5 "$out/run.log"; fail "simulation gave no verdict"; }
grep -q "^SCAN_SHIFT PASS" "$out/run.log"
