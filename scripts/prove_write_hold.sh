#!/bin/bash
# ============================================================================
# prove_write_hold.sh : k-induction proof behind the write-data hold exception
# ============================================================================

# Usage: prove_write_hold.sh [ROOT] [OUT]. Proves the property of
# tests/formal/table_write_hold_check.sv on ROOT's RTL (the project by
# default). The exit status is 0 only for a finished proof; a failed, unknown
# or crashed run is a failure.
set -euo pipefail
root=$(cd "${1:-.}" && pwd)
out=${2:-build/checks/write_hold}
here=$(cd "$(dirname "$0")/.." && pwd)

command -v sby >/dev/null || { echo "WRITE HOLD FAIL: sby not installed"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
sed -e "s|@RTL@|$root/rtl|" -e "s|@MODEL@|$root/tb/models|" -e "s|@FORMAL@|$here/tests/formal|" \
    "$here/tests/formal/table_write_hold.sby" > "$out/table_write_hold.sby"

status=0
(cd "$out" && timeout 600 sby -f table_write_hold.sby > sby.log 2>&1) || status=$?
grep -E 'summary|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* //' || true
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
    echo "WRITE HOLD PASS: no pair's write-data register loads in a cycle in which the pair writes"
    exit 0
fi
echo "WRITE HOLD FAIL: the proof did not finish with PASS (sby status $status)"
exit 1
