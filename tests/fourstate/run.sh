#!/usr/bin/env bash
# ==============================================================================
# run.sh  Four-state reset check of fec_rx in Icarus
# ==============================================================================
set -u
cd "$(dirname "$0")/../.."

rtl=${FOURSTATE_RTL:-rtl}
out=${FOURSTATE_BUILD:-build/fourstate}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")

# The clock gate is the kit's ICG cell, taken from its own Verilog model
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
        $files sim/fakeram7_128x64.sv sim/fakeram7_64x21.sv "$cells" \
        tests/fourstate/fourstate_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

timeout 600 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
tail -n 5 "$out/run.log"
if grep -q "^FOURSTATE PASS" "$out/run.log" && ! grep -q "FOURSTATE FAIL" "$out/run.log"; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
