#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a netlist in Verilator
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (\w+)", line)
        if match:
            if int(match.group(1)) != len(chains):
                fail(f"{path}: chain {match.group(1)} out of order")
            chains.append([])
        elif chains:
            chains[-1].append(line)
        else:
            fail(f"{path}: cannot read '{line}'")
    if len(chains) != 16 or not all(chains):
        fail(f"{path} holds {len(chains)} chains, expected 16 that are not empty")
    return chains


# Registers that the flow renamed to the RTL's names (flow/register_names.tsv:
# synthesis name without cell suffix, tab, RTL name) are found under the new
# name; the chain file keeps the names of the placement that wrote it.
def rename_chains(chains, path):
    renames = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields):
            fail(f"{path} line {number} unreadable: {line}")
        renames[fields[0]] = fields[1]
    if not renames:
        fail(f"{path} holds no register")
    renamed = 0
    result = []
    for chain in chains:
        result.append([])
        for instance in chain:
            plain = instance.replace("\\", "")
            match = re.search(r"\$_[A-Z0-9_]+_$", plain)
            base = plain[: match.start()] if match else plain
            if base in renames:
                instance = renames[base] + (match.group(0) if match else "")
                renamed += 1
            result[-1].append(instance)
    print(f"chains: {renamed} registers under the RTL's names")
    return result


# Cut one link: the named flop's SI is tied low in a copy of the netlist.
def break_link(netlist, instance, out):
    name = "\\" + instance.replace("\\", "") + " "
    text = netlist.read_text()
    start = text.find(name)
    if start < 0:
        fail(f"instance {instance} is not in {netlist}")
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"instance {instance} has no SI connection")
    out.write_text(text[:start] + cell + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--break-chain", type=int, help="cut this chain in the middle")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--names", type=Path, help="registers renamed after the chains were written")
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    root = Path(__file__).resolve().parent.parent
    bench = root / "tb/ldec_scan_tb.sv"
    gate = root / "tb/models/ICGx1_ASAP7_75t_R.v"
    sram = platform / "verilog/fakeram_256x128.v"
    for path in (args.netlist, args.chains, bench, gate, sram):
        if not path.is_file():
            fail(f"{path} is missing")
    chains = read_chains(args.chains)
    if args.names is not None:
        if not args.names.is_file():
            fail(f"{args.names} is missing")
        chains = rename_chains(chains, args.names)
    args.out.mkdir(parents=True, exist_ok=True)

    # Cell models from the typical Liberty files, which give each cell's
    # function. The clock gate has none there and comes as its own model.
    libraries = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"))
    libraries = [path for path in libraries if "SRAM" not in path.name]
    if len(libraries) != 15:
        fail(f"found {len(libraries)} typical Liberty files, expected 15")
    script = []
    for library in libraries:
        plain = args.out / library.name.replace(".gz", "")
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as source:
            plain.write_text(source.read())
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
    script.append(f"write_verilog -noattr {args.out / 'cells.v'}")
    (args.out / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(args.out / "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("yosys could not write the cell models")

    # The SRAM model's specify block is left out, since its edge paths are
    # timing only.
    text = sram.read_text()
    text = re.sub(r"\n\s*specify.*?endspecify", "\n", text, flags=re.S)
    (args.out / "fakeram_256x128.v").write_text(text)

    netlist = args.netlist
    if args.break_chain is not None:
        chain = chains[args.break_chain]
        netlist = args.out / "broken.v"
        break_link(args.netlist, chain[len(chain) // 2], netlist)
        print(f"chain {args.break_chain} cut at {chain[len(chain) // 2]}")

    # Cells with no function (taps, fill) have no ports in the netlist and
    # get empty modules.
    defined = set(re.findall(r"^module (\S+?)\(", (args.out / "cells.v").read_text(), flags=re.M))
    defined |= {"ICGx1_ASAP7_75t_R", "fakeram_256x128", "ldec"}
    used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), flags=re.M))

    # The flow may resize or re-flavour the clock gates. Every other ICG gets the
    # same function-only model under its own name.
    gate_model = gate.read_text()
    gates = sorted(name for name in used if re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", name)
                   and name != "ICGx1_ASAP7_75t_R")
    (args.out / "gates.v").write_text("".join(
        gate_model.replace("module ICGx1_ASAP7_75t_R", f"module {name}") for name in gates))
    defined |= set(gates)

    empty = sorted(used - defined)
    (args.out / "empty_cells.v").write_text("".join(f"module {name}();\nendmodule\n" for name in empty))

    build = args.out / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ldec_scan_tb", "-O1", "--build-jobs", str(args.jobs),
               "-Mdir", str(build),
               str(args.out / "cells.v"), str(args.out / "empty_cells.v"), str(gate),
               str(args.out / "gates.v"),
               str(args.out / "fakeram_256x128.v"), str(netlist), str(bench)]
    with open(args.out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((args.out / "build.log").read_text()[-3000:])
            fail("Verilator could not build the bench")

    plusargs = [f"+length{c}={len(chain)}" for c, chain in enumerate(chains)]
    try:
        run = subprocess.run([str(build / "Vldec_scan_tb")] + plusargs, capture_output=True,
                             text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    (args.out / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout + run.stderr, end="")
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN SHIFT")]
    if run.returncode != 0 or lines != ["SCAN SHIFT PASS"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
