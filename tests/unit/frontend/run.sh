#!/usr/bin/env bash
# ==============================================================================
# run.sh  Builds and runs the front-end unit tests
# ==============================================================================
set -u
cd "$(dirname "$0")/../../.."

build_root=${FRONTEND_BUILD:-build/frontend}
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
    tests=(symbol_packer erasure_marker symbol_buffer symbol_buffer_gates erasure_list_gates
           symbol_bank0_gate_open symbol_bank1_gate_open symbol_bank2_gate_open symbol_bank3_gate_open
           list_bank0_gate_open list_bank1_gate_open)
fi

# ------------------------------------------------------------------------------
# Sources of each test
# ------------------------------------------------------------------------------
# Sources under test come from $rtl and $sim, so that a changed copy can be
# tried with the same benches.
rtl=${FRONTEND_RTL:-rtl}
sim=${FRONTEND_SIM:-sim}
bench=tests/unit/frontend
gate="tests/unit/periphery/icg_model.sv $rtl/clock_gate.sv"
symbol_banks="$sim/fakeram7_128x64.sv $rtl/sram_128x64.sv $gate $rtl/symbol_buffer.sv"
list_banks="$sim/fakeram7_64x21.sv $rtl/sram_64x21.sv $gate $rtl/erasure_list_buffer.sv"

# name: bench, sources, build shared with another test, run-time arguments,
# and for a run that must fail, the error line that it must show
setup() {
    image=$1
    plusargs=""
    expect_fail=""
    case $1 in
        symbol_packer)
            top=symbol_packer_tb
            files="$rtl/symbol_packer.sv" ;;
        erasure_marker)
            top=erasure_marker_tb
            files="$rtl/erasure_marker.sv $list_banks" ;;
        symbol_buffer)
            top=symbol_buffer_tb
            files="$symbol_banks" ;;
        symbol_buffer_gates|symbol_bank[0-3]_gate_open)
            top=symbol_buffer_gate_tb
            files="$symbol_banks"
            image=symbol_buffer_gates
            if [[ $1 == *_open ]]; then
                bank=${1:11:1}
                plusargs="+open_gate=$bank"
                expect_fail="^ERROR in cycle [0-9]*: bank $bank: 1 clock edges, expected 0 (ce 0, test_enable 0)$"
            fi ;;
        erasure_list_gates|list_bank[01]_gate_open)
            top=erasure_list_gate_tb
            files="$list_banks"
            image=erasure_list_gates
            if [[ $1 == *_open ]]; then
                bank=${1:9:1}
                plusargs="+open_gate=$bank"
                expect_fail="^ERROR in cycle [0-9]*: list bank $bank: 1 clock edges, expected 0 (ce 0, test_enable 0)$"
            fi ;;
        *) return 1 ;;
    esac
}

passed=0
failed=0
declare -A built
for test in "${tests[@]}"; do
    folder=$build_root/$test
    if ! setup "$test"; then
        echo "unknown test $test"
        failed=$((failed + 1))
        continue
    fi

    # A build failure or a missing pass line is a failure
    if [[ -z ${built[$image]:-} ]]; then
        rm -rf "$build_root/$image"
        mkdir -p "$build_root/$image"
        if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                --top-module "$top" --Mdir "$build_root/$image" -o "$top" \
                $files "$bench/$top.sv" > "$build_root/$image/build.log" 2>&1; then
            echo "FAIL $test (build, see $build_root/$image/build.log)"
            failed=$((failed + 1))
            continue
        fi
        built[$image]=1
    fi
    if [[ $test != "$image" ]]; then
        rm -rf "$folder"
        mkdir -p "$folder"
    fi
    timeout 300 "$build_root/$image/$top" $plusargs > "$folder/run.log" 2>&1

    # A run with a forced gate passes only by failing on that gate
    if [[ -n $expect_fail ]]; then
        if grep -q "^TEST FAIL" "$folder/run.log" && grep -q "$expect_fail" "$folder/run.log"; then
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
