#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold path of each revision from sign-off
# ============================================================================
#
# python3 scripts/worst_paths.py RUN COMMIT LDEC_OUT NARROW_OUT > runs/RUN_worst_paths.txt
#
# LDEC_OUT and NARROW_OUT are the --out folders of the two sign-off runs. For
# each, the first path of the clk group is taken from timing/func/SS/setup.rpt
# and timing/func/FF/hold.rpt, down to its slack line. A missing report or a
# report without a clk path fails.

import re
import sys


def fail(message):
    sys.exit(f"worst_paths: {message}")


def first_clk_path(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for block in re.split(r"(?m)^(?=Startpoint:)", text):
        if block.startswith("Startpoint:") and re.search(r"(?m)^Path Group: clk$", block):
            lines = []
            for line in block.splitlines():
                lines.append(line)
                if "slack (" in line:
                    return "\n".join(lines)
            fail(f"the first clk path of {path} has no slack line")
    fail(f"no clk path in {path}")


def main():
    if len(sys.argv) != 5:
        fail("usage: worst_paths.py RUN COMMIT LDEC_OUT NARROW_OUT")
    run, commit, ldec_out, narrow_out = sys.argv[1:]
    print(f"# Worst paths of run {run}'s sign-off (commit {commit}), both revisions, written by")
    print("# scripts/worst_paths.py from the sign-off's timing reports func/SS/setup.rpt and")
    print("# func/FF/hold.rpt (the first path of the clk group in each).")
    print("# Paths that touch fakeram_256x128 are estimates (typical-only SRAM view, 10% derate).")
    for level, out in (("ldec", ldec_out), ("ldec_narrow", narrow_out)):
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            print(f"\n## {level}: {kind}, mode func, corner {corner} (worst endpoint of the clk group)")
            print(first_clk_path(f"{out}/timing/func/{corner}/{kind}.rpt"))


main()
