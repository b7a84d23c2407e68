#!/usr/bin/env bash
# ==============================================================================
# run.sh  Builds and runs the front-end unit tests
# ==============================================================================
set -u
cd "$(dirname "$0")/../../.."

build_root=${FRONTEND_BUILD:-build/frontend}
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
    tests=(symbol_packer erasure_marker symbol_buffer)
fi

# ------------------------------------------------------------------------------
# Sources of each test
# ------------------------------------------------------------------------------
# Sources under test come from $rtl and $sim, so that a changed copy can be
# tried with the same benches.
rtl=${FRONTEND_RTL:-rtl}
sim=${FRONTEND_SIM:-sim}
bench=tests/unit/frontend

setup() {
    case $1 in
        symbol_packer)
            top=symbol_packer_tb
            files="$rtl/symbol_packer.sv" ;;
        erasure_marker)
            top=erasure_marker_tb
            files="$sim/fakeram7_64x21.sv $rtl/sram_64x21.sv $rtl/erasure_marker.sv $rtl/erasure_list_buffer.sv" ;;
        symbol_buffer)
            top=symbol_buffer_tb
            files="$sim/fakeram7_128x64.sv $rtl/sram_128x64.sv $rtl/symbol_buffer.sv" ;;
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

    # A build failure or a missing pass line is a failure
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" --Mdir "$folder" -o "$top" \
            $files "$bench/$top.sv" > "$folder/build.log" 2>&1; then
        echo "FAIL $test (build, see $folder/build.log)"
        failed=$((failed + 1))
        continue
    fi
    timeout 300 "$folder/$top" > "$folder/run.log" 2>&1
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
