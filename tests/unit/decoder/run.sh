#!/bin/sh
# ============================================================================
# run.sh  Decoder chain and root counter gate tests
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."

BUILD=${DECODER_BUILD:-build/decoder}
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

# Root counter gate, then the same bench with the gate's enable forced high,
# which must fail on the edge check. Loops of the reference count are left
# rolled, because unrolled they make one 37 MB C++ function and a build of
# several minutes.
GATE_SOURCES="rtl/gf_pkg.sv rtl/root_counter.sv tests/unit/periphery/icg_model.sv rtl/clock_gate.sv
              tests/unit/decoder/root_counter_gate_tb.sv"
GATE_BUILD="$BUILD/root_counter_gate"
verilator --binary --timing -j 2 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module root_counter_gate_tb --Mdir "$GATE_BUILD" -o root_counter_gate_tb $GATE_SOURCES \
  > "$BUILD/build_root_counter_gate.log" 2>&1 \
  || { tail -n 30 "$BUILD/build_root_counter_gate.log"; exit 1; }

"$GATE_BUILD/root_counter_gate_tb" > "$BUILD/run_root_counter_gate.log"
grep -v "^- " "$BUILD/run_root_counter_gate.log"
grep -q "^TEST PASS$" "$BUILD/run_root_counter_gate.log" || { echo "root_counter_gate failed"; exit 1; }
passed=$((passed + 1))

"$GATE_BUILD/root_counter_gate_tb" +open_gate > "$BUILD/run_root_counter_gate_open.log"
if grep -q "^TEST FAIL" "$BUILD/run_root_counter_gate_open.log" \
   && grep -q "^ERROR in cycle [0-9]*: 1 data path clock edges, expected 0 (rst 0, start 0, window 0, test_enable 0)$" \
        "$BUILD/run_root_counter_gate_open.log"; then
  echo "root_counter_gate_open fails as required"
else
  echo "root_counter_gate_open: the edge check did not fail"
  exit 1
fi
passed=$((passed + 1))

echo "$passed passed, 0 failed"
