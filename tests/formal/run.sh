#!/usr/bin/env bash
# ==============================================================================
# run.sh  Formal proof that mutant 94 is equivalent, and its bad-input run
# ==============================================================================
# Sign-off's mutant 94 holds the register stat_valid of decode_control at 1.
# m94_miter.sv compares the status path as written with that mutant. The proof
# (k-induction) must pass on the design's RTL; on a copy whose status fields
# are not cleared while stat_valid is low, a bounded run of the output
# assertions alone (without the invariants) must find a difference in the
# outputs. Any other verdict, an error or a time-out fails.
set -u
cd "$(dirname "$0")/../.."

out=${FORMAL_BUILD:-build/formal}
rm -rf "$out"
mkdir -p "$out"

write_sby() {
    local name=$1 mode=$2 depth=$3 engine=$4 defines=$5 copies=$6
    cat > "$out/$name.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
$engine

[script]
read_slang $defines --top m94_miter m94_copies.sv status_sync.sv sync_2ff.sv m94_miter.sv
prep -top m94_miter

[files]
m94_copies.sv $(realpath "$copies")
status_sync.sv $PWD/rtl/status_sync.sv
sync_2ff.sv $PWD/rtl/sync_2ff.sv
m94_miter.sv $PWD/tests/formal/m94_miter.sv
SBY
}

python3 tests/formal/mutate_decode_control.py --rtl rtl/decode_control.sv --out "$out/m94_copies.sv" || exit 1
python3 tests/formal/mutate_decode_control.py --rtl rtl/decode_control.sv --out "$out/m94_copies_uncleared.sv" --uncleared || exit 1

write_sby m94_prove prove 8 "smtbmc yices" "-D INVARIANTS" "$out/m94_copies.sv"
write_sby m94_uncleared bmc 40 "abc bmc3" "" "$out/m94_copies_uncleared.sv"

passed=0
failed=0

# The proof on the design's RTL
if (cd "$out" && timeout 600 sby -f m94_prove.sby > m94_prove.log 2>&1) && grep -q "DONE (PASS" "$out/m94_prove.log"; then
    echo "PASS mutant 94 equivalent (k-induction)"
    passed=$((passed + 1))
else
    tail -n 15 "$out/m94_prove.log"
    echo "FAIL mutant 94 equivalent (k-induction)"
    failed=$((failed + 1))
fi

# The bad input: a bounded run must find the outputs different
(cd "$out" && timeout 600 sby -f m94_uncleared.sby > m94_uncleared.log 2>&1)
if grep -q "DONE (FAIL" "$out/m94_uncleared.log" && grep -q "failed assertion m94_miter" "$out/m94_uncleared.log"; then
    echo "PASS mutant 94 on uncleared status fields (fails as required)"
    passed=$((passed + 1))
else
    tail -n 15 "$out/m94_uncleared.log"
    echo "FAIL mutant 94 on uncleared status fields: no difference found"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
