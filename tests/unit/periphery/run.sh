#!/usr/bin/env bash
# ==============================================================================
# run.sh  Builds and runs the periphery unit tests
# ==============================================================================
# Usage: tests/unit/periphery/run.sh [test ...]   (from any folder)
set -u
cd "$(dirname "$0")/../../.."

build_root=${PERIPHERY_BUILD:-build/periphery}
tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
    tests=(slicer_bank ring_protocol ring_resets ring_resets_random ring_resets_jitter ring_protocol_jitter ring_capture ring_capture_jitter status_sync status_sync_drift sync_2ff clock_gate sram)
fi

# ------------------------------------------------------------------------------
# Sources of each test
# ------------------------------------------------------------------------------
# Sources under test come from $rtl and $sim, so that a changed copy can be
# tried with the same benches.
rtl=${PERIPHERY_RTL:-rtl}
sim=${PERIPHERY_SIM:-sim}
bench=tests/unit/periphery

# name: bench, sources, run-time arguments
setup() {
    plusargs=""
    options=""
    case $1 in
        slicer_bank)
            top=slicer_bank_tb
            files="$rtl/slicer_bank.sv" ;;
        ring_protocol|ring_resets|ring_resets_random|ring_resets_jitter|ring_protocol_jitter|ring_capture|ring_capture_jitter)
            top=ring_node_tb
            files="$rtl/sync_2ff.sv $rtl/config_sync.sv $rtl/status_sync.sv $rtl/ring_node.sv"
            case $1 in
                ring_protocol) plusargs="+test=protocol +node=2 +verilator+seed+1" ;;
                ring_resets) plusargs="+test=resets +node=0 +verilator+seed+2" ;;
                ring_resets_random)
                    plusargs="+test=resets +node=3 +verilator+rand+reset+2 +verilator+seed+7"
                    options="--x-initial unique" ;;
                ring_resets_jitter)
                    files="$bench/sync_2ff_jitter.sv ${files#* }"
                    plusargs="+test=resets +node=1 +verilator+seed+11" ;;
                ring_protocol_jitter)
                    files="$bench/sync_2ff_jitter.sv ${files#* }"
                    plusargs="+test=protocol +node=0 +verilator+seed+12" ;;
                ring_capture) plusargs="+test=capture +node=1 +verilator+seed+13" ;;
                ring_capture_jitter)
                    files="$bench/sync_2ff_jitter.sv ${files#* }"
                    plusargs="+test=capture +node=3 +verilator+seed+14" ;;
            esac ;;
        status_sync|status_sync_drift)
            top=status_sync_tb
            files="$rtl/sync_2ff.sv $rtl/status_sync.sv"
            case $1 in
                status_sync) plusargs="+verilator+seed+21" ;;
                status_sync_drift) plusargs="+ring_half=5.019 +ring_phase=1.7 +verilator+seed+22" ;;
            esac ;;
        sync_2ff)
            top=sync_2ff_tb
            files="$rtl/sync_2ff.sv" ;;
        clock_gate)
            top=clock_gate_tb
            files="$bench/icg_model.sv $rtl/clock_gate.sv" ;;
        sram)
            top=sram_tb
            files="$sim/fakeram7_128x64.sv $sim/fakeram7_64x21.sv $rtl/sram_128x64.sv $rtl/sram_64x21.sv" ;;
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
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $options \
            --top-module "$top" --Mdir "$folder" -o "$top" \
            $files "$bench/$top.sv" > "$folder/build.log" 2>&1; then
        echo "FAIL $test (build, see $folder/build.log)"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 "$folder/$top" $plusargs > "$folder/run.log" 2>&1
    if grep -q "TEST FAIL" "$folder/run.log" || ! grep -q "^TEST PASS$" "$folder/run.log"; then
        echo "FAIL $test (see $folder/run.log)"
        grep -m 5 "TEST FAIL" "$folder/run.log"
        failed=$((failed + 1))
    else
        echo "PASS $test"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
