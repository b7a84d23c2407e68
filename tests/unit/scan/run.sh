#!/usr/bin/env bash
# ==============================================================================
# run.sh  Builds and runs the clock gate test enable tests
# ==============================================================================
set -u
cd "$(dirname "$0")/../../.."

build_root=${SCAN_GATES_BUILD:-build/scan_gates}
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
    tests=(gate_test_enable gate_test_enable_on_scan_mode gate_test_enable_on_scan_en gate_test_enable_tied_low)
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The top comes from $rtl, or for a negative run from a copy of it with the
# gates' test enable wired otherwise. The clock gate is the kit's ICG cell,
# taken from its own Verilog model.
rtl=${SCAN_GATES_RTL:-rtl}
bench=tests/unit/scan
top=gate_test_enable_tb
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
bank_pattern="^ERROR in cycle [0-9]*: symbol_bank[0-3]: "
group_pattern="^ERROR in cycle [0-9]*: \(key_equation_solver\|root_counter\|chien_forney\): "

# name: wiring of gate_test_enable, and for a run that must fail, the error
# that it must show on a bank gate and on a register group gate
setup() {
    wiring=""
    expect_fail=""
    case $1 in
        gate_test_enable) ;;
        gate_test_enable_on_scan_mode)
            wiring="scan_mode"
            expect_fail="1 clock edges, expected 0 (enable 0, scan_en 0, scan_mode 1)$" ;;
        gate_test_enable_on_scan_en)
            wiring="scan_en"
            expect_fail="1 clock edges, expected 0 (enable 0, scan_en 1, scan_mode 0)$" ;;
        gate_test_enable_tied_low)
            wiring="1'b0"
            expect_fail="0 clock edges, expected 1 (enable 0, scan_en 1, scan_mode 1)$" ;;
        *) return 1 ;;
    esac
}

passed=0
failed=0
for test in "${tests[@]}"; do
    folder=$build_root/$test
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! setup "$test"; then
        echo "unknown test $test"
        failed=$((failed + 1))
        continue
    fi

    # A rewiring that does not take is a failure, not a pass
    files=$design_files
    if [[ -n $wiring ]]; then
        sed "s/^\(  assign gate_test_enable = \)scan_en & scan_mode;\$/\1$wiring;/" \
            "$rtl/fec_rx.sv" > "$folder/fec_rx.sv"
        if ! grep -qxF "  assign gate_test_enable = $wiring;" "$folder/fec_rx.sv" \
                || [[ $(grep -c "assign gate_test_enable" "$folder/fec_rx.sv") -ne 1 ]]; then
            echo "FAIL $test (gate_test_enable not rewired in $folder/fec_rx.sv)"
            failed=$((failed + 1))
            continue
        fi
        files=${files/$rtl\/fec_rx.sv/$folder/fec_rx.sv}
    fi

    # A build failure or a missing pass line is a failure
    if [[ ! -f $cells ]] || ! iverilog -g2012 -o "$folder/$top.vvp" -s "$top" \
            $files sim/fakeram7_128x64.sv sim/fakeram7_64x21.sv "$cells" \
            "$bench/$top.sv" > "$folder/build.log" 2>&1; then
        echo "FAIL $test (build, see $folder/build.log)"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 vvp -n "$folder/$top.vvp" > "$folder/run.log" 2>&1

    # A negative run passes only by failing on a bank gate and a group gate
    if [[ -n $expect_fail ]]; then
        if grep -q "^TEST FAIL" "$folder/run.log" \
                && grep -q "$bank_pattern$expect_fail" "$folder/run.log" \
                && grep -q "$group_pattern$expect_fail" "$folder/run.log"; then
            echo "PASS $test (fails as required)"
            passed=$((passed + 1))
        else
            echo "FAIL $test (the edge check did not fail, see $folder/run.log)"
            failed=$((failed + 1))
        fi
        continue
    fi

    if grep -q "TEST FAIL" "$folder/run.log" || ! grep -q "^TEST PASS$" "$folder/run.log"; then
        echo "FAIL $test (see $folder/run.log)"
        grep -m 5 -E "ERROR|TEST FAIL" "$folder/run.log"
        failed=$((failed + 1))
    else
        echo "PASS $test"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
