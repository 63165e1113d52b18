#!/bin/bash
# ============================================================================
# check_rtl_miter.sh : netlist against RTL, register by register
# ============================================================================

# Usage: check_rtl_miter.sh NETLIST [OUT] [ROOT]. Proves every register's
# next state, clock, set and reset, every SRAM and clock-gate input and every
# output of NETLIST equal to ROOT's RTL (the project by default), with scan_en
# held low. The exit status is 0 only for a finished proof.
set -euo pipefail
netlist=${1:?usage: check_rtl_miter.sh NETLIST [OUT] [ROOT]}
out=${2:-build/checks/rtl_miter}
root=$(cd "${3:-.}" && pwd)
here=$(cd "$(dirname "$0")" && pwd)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

refuse() {
    echo "RTL MITER FAIL: $1"
    exit 1
}

for tool in yosys yosys-abc python3 jq timeout; do
    command -v "$tool" >/dev/null || refuse "$tool not installed"
done
[ -n "${FLOW_HOME:-}" ] || refuse "FLOW_HOME not set"
[ -f "$netlist" ] || refuse "netlist $netlist missing"
[ -f "$root/design.json" ] || refuse "$root/design.json missing"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.aig "$out"/*.map "$out"/*.json "$out"/*.il "$out"/*.log "$out"/*_miter.v

step() {
    local name=$1 limit=$2
    shift 2
    if ! timeout "$limit" "$@" > "$out/$name.log" 2>&1; then
        tail -5 "$out/$name.log"
        grep -h '^RTL MITER FAIL' "$out/$name.log" || true
        refuse "step $name stopped (exit status or time-out of ${limit} s)"
    fi
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

start=$(date +%s)
MITER_ROOT=$root MITER_NETLIST=$netlist MITER_OUT=$out MITER_CELLS=$here/rtl_miter_cells.v \
    step read 1200 yosys -c "$here/rtl_miter_read.tcl"

# An X left in the RTL after the read would need a don't-care proof.
if grep -qE "[0-9]+'[01]*[xz]" "$out/rtl.il"; then
    refuse "the RTL reading keeps undefined constants"
fi

build() {
    local stage=$1
    step "${stage}_build" 1200 yosys -p "
        read_rtlil $out/rtl.il
        read_rtlil -overwrite $out/netlist.il
        expose -evert rtl/t:\$_DFFSR_PPP_ rtl/t:fakeram_* rtl/t:ICGx* netlist/t:\$_DFFSR_PPP_ netlist/t:fakeram_* netlist/t:ICGx*
        read_verilog $out/${stage}_miter.v
        hierarchy -check -top rtl_miter
        flatten
        opt_clean
        check -assert
        select -assert-none t:\$_DFFSR_PPP_ t:fakeram_* t:ICGx*
        aigmap
        write_aiger -map $out/${stage}.map $out/${stage}.aig"
}

pair() {
    step "$1_pair" 600 python3 "$here/rtl_miter_pair.py" "$1" \
        --rtl "$out/rtl.json" --netlist "$out/netlist.json" --out "$out"
    cat "$out/$1_pair.log"
}

# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

# Registers that synthesis renamed beyond the rules of rtl_miter_pair.py,
# merged or found constant are matched by their D, C, S and R functions, with
# the registers paired so far cut. Each round can free the next.
for round in 1 2 3; do
    pair match
    if grep -q 'without partner: 0 of the RTL, 0 of the netlist' "$out/match_pair.log"; then
        break
    fi
    build match
    step match_fraig 1800 yosys-abc -c "&r $out/match.aig; &fraig -x; &w $out/match_fraig.aig"
    step match_classify 600 python3 "$here/rtl_miter_pair.py" classify \
        --rtl "$out/rtl.json" --netlist "$out/netlist.json" --out "$out"
    cat "$out/match_classify.log"
    grep -q 'matched by function: 0$' "$out/match_classify.log" && break
done

pair prove
unpaired=$(python3 -c "
import json
summary = json.load(open('$out/prove_pairs.json'))['summary']
for name in summary['netlist_only']:
    print('netlist register without partner:', name)
print('rtl registers without partner:', len(summary['rtl_only']))
")
echo "$unpaired" | head -20
if echo "$unpaired" | grep -q '^netlist register without partner'; then
    refuse "netlist registers without an RTL partner"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

build prove
points=$(grep -c '^output' "$out/prove.map")
step prove_abc 3600 yosys-abc -c "read $out/prove.aig; iprove"
result=$(grep -E '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$out/prove_abc.log" || true)
seconds=$(( $(date +%s) - start ))

case "$result" in
    UNSATISFIABLE*)
        echo "RTL MITER PASS: $points points of $(basename "$netlist") equal the RTL (${seconds} s)"
        ;;
    SATISFIABLE*)
        index=$(echo "$result" | sed -n 's/.*output = \([0-9]*\).*/\1/p')
        point=$(awk -v index_="$index" '$1 == "output" && $2 == index_ { print $4, $3 }' "$out/prove.map")
        label=$(awk -v name="${point% *}" -v bit="${point#* }" '$1 == name && $2 == bit { $1 = ""; $2 = ""; print }' \
            "$out/prove_points.txt" | sed 's/^ *//')
        refuse "point ${label:-$point} differs from the RTL (${seconds} s)"
        ;;
    *)
        refuse "proof undecided or unread: '${result}' (${seconds} s)"
        ;;
esac
