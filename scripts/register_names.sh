#!/bin/bash
# ============================================================================
# register_names.sh : write flow/register_names.tsv from a netlist
# ============================================================================

# Usage: register_names.sh NETLIST [TABLE] [OUT]. Pairs NETLIST's registers
# with the RTL's, reading each RTL array word by word (MITER_RTL_WORDS=1), by
# the pairing steps of scripts/check_rtl_miter.sh, and writes the RTL's name
# of each register that synthesis named otherwise (scripts/register_names.py).
# The flow gives the routed database those names (flow/rename_registers.py),
# so that the netlist's registers and the RTL's pair by name. The table
# follows the synthesized netlist, and is written again whenever synthesis
# changes. The exit status is 0 only if the pairing ran and the table was
# written.
set -euo pipefail
netlist=${1:?usage: register_names.sh NETLIST [TABLE] [OUT]}
table=${2:-flow/register_names.tsv}
out=${3:-build/checks/register_names}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$out"
rm -f "$out/prove_pairs.json"
# The proof that follows the pairing is not needed here: the check refuses a
# netlist register without an RTL partner, and such a register keeps its name.
MITER_RTL_WORDS=1 bash "$here/check_rtl_miter.sh" "$netlist" "$out" > "$out.log" 2>&1 || true
if [ ! -s "$out/prove_pairs.json" ]; then
    tail -5 "$out.log"
    echo "REGISTER NAMES FAIL: the pairing wrote no $out/prove_pairs.json"
    exit 1
fi
grep -E '^(registers|without partner)' "$out.log" | tail -2
python3 "$here/register_names.py" "$out" "$table"
