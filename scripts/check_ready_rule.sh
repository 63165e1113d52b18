#!/bin/bash
# ============================================================================
# check_ready_rule.sh : input ready rule in the ends and registered_ready runs
# ============================================================================

set -euo pipefail
root=$(cd "${1:-.}" && pwd)
out=${2:-build/checks/ready_rule}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Tools and files
for tool in verilator jq make timeout; do
    command -v "$tool" >/dev/null || { echo "READY RULE FAIL: $tool not installed"; exit 1; }
done
sram_model=${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x128.v
gate_model=$root/tb/models/ICGx1_ASAP7_75t_R.v
for file in "$root/design.json" "$sram_model" "$gate_model"; do
    [ -f "$file" ] || { echo "READY RULE FAIL: $file missing"; exit 1; }
done

# SRAM model
# The kit's model ORs each write into the old row, so the copy stores wd_in
# as the macro does. Its specify block is dropped with it.
write_or='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
grep -q "$write_or" "$sram_model" || { echo "READY RULE FAIL: write line of $sram_model not found"; exit 1; }
sed -e '/^ *specify/,/^ *endspecify/d' -e "s/$write_or/mem[addr_in] <= wd_in;/" \
    "$sram_model" > "$out/fakeram_256x128.v"
if grep -q 'specify\|| (mem\[addr_in\])' "$out/fakeram_256x128.v"; then
    echo "READY RULE FAIL: SRAM model copy still has its specify block or ORed write"
    exit 1
fi

# Build
mapfile -t sources < <(jq -r '.files[]' "$root/design.json" | sed "s|^|$root/|")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$root/design.json" | sed "s|^|$root/|")
bench_top=$(jq -r '.bench.top' "$root/design.json")
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
for file in "${sources[@]}" "${bench_files[@]}"; do
    [ -f "$file" ] || { echo "READY RULE FAIL: $file missing"; exit 1; }
done

build_start=$SECONDS
rm -rf "$out/obj"
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
        -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
        --Mdir "$out/obj" --top-module "$bench_top" -o bench \
        "$gate_model" "$out/fakeram_256x128.v" "${sources[@]}" "${bench_files[@]}" \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "READY RULE FAIL: build"
    exit 1
fi
[ -x "$out/obj/bench" ] || { echo "READY RULE FAIL: build left no bench binary"; exit 1; }
echo "build $((SECONDS - build_start)) s"

# Runs
# The ends run meets slots with one entry of two taken in many timings. In
# registered_ready a slot whose ready falls without a transfer is starved.
verdict=0
for run in ends registered_ready; do
    log=$out/$run.log
    run_start=$SECONDS
    status=0
    (cd "$root" && timeout 120 "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period") \
        > "$log" 2>&1 || status=$?
    echo "$run: exit status $status, $((SECONDS - run_start)) s"
    grep -E '^ready low with room|^medium_runs: offers refused|^BENCH (PASS|FAIL)' "$log" | sed "s/^/$run: /" || true

    # A run without the count line never judged ready, whatever else it printed.
    if ! grep -q '^ready low with room: fe_word in [0-9]* slot cycles, fe_desc in [0-9]*$' "$log"; then
        tail -5 "$log"
        echo "READY RULE FAIL: $run: no count of cycles with ready low"
        verdict=1
        continue
    fi
    if grep -q 'BENCH FAIL' "$log"; then
        grep 'BENCH FAIL' "$log" | sed "s/^.*BENCH FAIL /READY RULE FAIL: $run: /"
        verdict=1
        continue
    fi
    # Lines that start with a dash are the simulator's own report.
    if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
        tail -5 "$log"
        echo "READY RULE FAIL: $run: exit status $status and no BENCH PASS"
        verdict=1
    fi
done

# Verdict
if [ "$verdict" -ne 0 ]; then
    exit 1
fi
echo "READY RULE PASS"
