#!/bin/sh
# ============================================================================
# run.sh  Decoder chain test at CHIEN_PAR 2, 3 and 4
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."

BUILD=build/decoder
mkdir -p "$BUILD"
SOURCES="rtl/gf_pkg.sv rtl/syndrome_unit.sv rtl/key_equation_solver.sv rtl/root_counter.sv
         rtl/chien_forney.sv rtl/output_packer.sv rtl/decode_control.sv
         tests/unit/decoder/clock_gate_model.sv tests/unit/decoder/decoder_chain_tb.sv"
PARALLEL="${CHIEN_PAR_LIST:-3 2 4}"
passed=0

for par in $PARALLEL; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module decoder_chain_tb -GCHIEN_PAR="$par" \
    --Mdir "$BUILD/chain_par$par" -o decoder_chain_tb $SOURCES > "$BUILD/build_par$par.log" 2>&1 \
    || { tail -n 30 "$BUILD/build_par$par.log"; exit 1; }
  "$BUILD/chain_par$par/decoder_chain_tb" | tee "$BUILD/run_par$par.log"
  grep -q "^DECODER CHAIN PASS" "$BUILD/run_par$par.log"
  passed=$((passed + 1))
done

echo "$passed passed, 0 failed"
