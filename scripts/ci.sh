#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

# The committed cases must be exactly what the generator writes.
python3 model/gen_vectors.py --out "$out/cases" > "$out/vectors.log"
for committed in tests/cases/*.vec; do
    if ! cmp -s "$committed" "$out/cases/$(basename "$committed")"; then
        echo "CI FAIL: $committed differs from the generator's output"
        exit 1
    fi
done
python3 model/ldec_model.py --check tests/cases/*.vec

# ----------------------------------------------------------------------------
# Sign-off of the sources, beside the flow
# ----------------------------------------------------------------------------

signoff run signoff/ldec.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out "$out/signoff" > "$out/signoff.log" 2>&1 &
signoff_job=$!

make ci-flow NUM_CORES=8 > "$out/flow.log" 2>&1 &
flow_job=$!

# ----------------------------------------------------------------------------
# Input ready rule, and the same check on a copy whose queues reserve an entry
# at every edge with ready high
# ----------------------------------------------------------------------------

# The two bench builds run one after the other, beside the flow.
ready_checks() {
    local copy="$out/ready_rule_fault"
    bash scripts/check_ready_rule.sh . "$out/ready_rule" > "$out/ready_rule.log" 2>&1 || return 1
    mkdir -p "$copy/tests"
    cp -r rtl tb design.json scripts "$copy/"
    cp -r tests/cases "$copy/tests/"
    patch -s -d "$copy" -p1 < tests/cases/ready_reserved_on_own_value.patch || return 2
    if bash scripts/check_ready_rule.sh "$copy" "$copy/out" > "$out/ready_rule_fault.log" 2>&1; then
        return 3
    fi
}
ready_checks &
ready_job=$!

# ----------------------------------------------------------------------------
# Four-state reset check, and the same check on a copy with a planted fault
# ----------------------------------------------------------------------------

bash scripts/check_reset_x.sh . "$out/reset_x"

fault_copy="$out/reset_x_fault"
mkdir -p "$fault_copy"
cp -r rtl tb design.json scripts "$fault_copy/"
patch -s -d "$fault_copy" -p1 < tests/cases/unreset_lit_valid.patch
if bash scripts/check_reset_x.sh "$fault_copy" "$fault_copy/out" > "$out/reset_x_fault.log" 2>&1; then
    echo "CI FAIL: the reset check passed a design whose lit_valid has no reset"
    exit 1
fi
grep -q 'RESET X FAIL: lit_valid' "$out/reset_x_fault.log"
echo "reset check refused tests/cases/unreset_lit_valid.patch"

# ----------------------------------------------------------------------------
# Proof behind the SRAM write-data hold exception, and the same proof on a
# copy whose table port takes a row in every cycle
# ----------------------------------------------------------------------------

bash scripts/prove_write_hold.sh . "$out/write_hold"

hold_copy="$out/write_hold_fault"
mkdir -p "$hold_copy"
cp -r rtl tb "$hold_copy/"
patch -s -d "$hold_copy" -p1 < tests/cases/table_write_every_cycle.patch
if bash scripts/prove_write_hold.sh "$hold_copy" "$hold_copy/out" > "$out/write_hold_fault.log" 2>&1; then
    echo "CI FAIL: the write-data proof passed a table port that takes a row in every cycle"
    exit 1
fi
grep -q 'WRITE HOLD FAIL' "$out/write_hold_fault.log"
echo "write-data proof refused tests/cases/table_write_every_cycle.patch"

# ----------------------------------------------------------------------------
# Wire ends of the DEF that the GDS is streamed from
# ----------------------------------------------------------------------------

python3 scripts/def_wire_ends.py tests/cases/def_wire_ends.def "$out/wire_ends.def" > "$out/wire_ends.log"
if ! grep -q '^def_wire_ends: net a: dropped ( 1503 2000 0 )' "$out/wire_ends.log" \
        || ! grep -q '^def_wire_ends: 1 wire ends dropped' "$out/wire_ends.log"; then
    cat "$out/wire_ends.log"
    echo "CI FAIL: def_wire_ends.py did not drop exactly the one redundant end"
    exit 1
fi
if python3 scripts/def_wire_ends.py tests/cases/def_wire_ends_bad.def "$out/wire_ends_bad.def" \
        > "$out/wire_ends_bad.log" 2>&1; then
    echo "CI FAIL: def_wire_ends.py read a point with four values"
    exit 1
fi
grep -q 'DEF WIRE ENDS FAIL' "$out/wire_ends_bad.log"
echo "def_wire_ends.py dropped the one redundant end and refused the unreadable point"

# ----------------------------------------------------------------------------
# Results of the background jobs
# ----------------------------------------------------------------------------

status=0
if ! wait "$signoff_job"; then
    status=1
fi
cat "$out/signoff.log"

if ! wait "$flow_job"; then
    status=1
fi
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)|check_floorplan|refused' "$out/flow.log" || true
tail -5 "$out/flow.log"

ready_status=0
wait "$ready_job" || ready_status=$?
grep -E '^(ends|registered_ready): ready low with room|^READY RULE' "$out/ready_rule.log" || true
case $ready_status in
    0)
        # The copy must starve a slot of the registered front end, and the ends
        # run must count cycles with ready low on both ports.
        if grep -q '^READY RULE FAIL: registered_ready: fe_word: slot [0-3] starved' "$out/ready_rule_fault.log" \
                && grep -q '^ends: ready low with room: fe_word in [1-9][0-9]* slot cycles, fe_desc in [1-9][0-9]*$' \
                    "$out/ready_rule_fault.log"; then
            echo "ready rule check refused tests/cases/ready_reserved_on_own_value.patch"
        else
            tail -20 "$out/ready_rule_fault.log"
            echo "CI FAIL: the ready rule check refused tests/cases/ready_reserved_on_own_value.patch without a starved slot and counts on both ports"
            status=1
        fi
        ;;
    1)
        tail -20 "$out/ready_rule.log"
        echo "CI FAIL: the ready rule check failed"
        status=1
        ;;
    2)
        echo "CI FAIL: tests/cases/ready_reserved_on_own_value.patch does not apply"
        status=1
        ;;
    *)
        echo "CI FAIL: the ready rule check passed a design whose queues reserve an entry at every edge with ready high"
        status=1
        ;;
esac

# ----------------------------------------------------------------------------
# Threshold-voltage share and cell count of the placed design
# ----------------------------------------------------------------------------

placed=build/orfs/results/asap7/ldec/base/3_3_place_gp.odb
if ! TARGETS_DB=$placed openroad -no_splash -no_init -exit -threads 1 scripts/check_targets.tcl \
        > "$out/targets.log" 2>&1; then
    status=1
fi
grep -E '^(cells|planned|SLVT|LVT|RVT|TARGETS)' "$out/targets.log" || status=1

# A limit of 1% must be refused, which shows that the check can fail.
if TARGETS_DB=$placed TARGETS_SLVT_PCT=1 openroad -no_splash -no_init -exit -threads 1 \
        scripts/check_targets.tcl > "$out/targets_fault.log" 2>&1; then
    echo "CI FAIL: check_targets passed an SLVT limit of 1%"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "CI FAIL"
    exit 1
fi
echo "CI PASS"
