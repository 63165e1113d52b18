#!/usr/bin/env python3
# ============================================================================
# rtl_miter_pair.py : register pairing and miter for the RTL proof
# ============================================================================

import argparse
import collections
import json
import re
import sys

FLOP = "$_DFFSR_PPP_"
FLOP_PINS = ("D", "C", "S", "R")
MACRO_TYPES = re.compile(r"^(fakeram_\w+|ICGx\w+)$")
HELD_LOW = ("scan_en",)
UNCOMPARED_OUTPUTS = re.compile(r"^scan_out$")


def fail(message):
    print(f"RTL MITER FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, path, module):
        with open(path) as handle:
            self.module = json.load(handle)["modules"][module]
        self.bit_names = collections.defaultdict(list)
        for net, info in self.module["netnames"].items():
            if info.get("hide_name"):
                continue
            bits = info["bits"]
            offset = info.get("offset", 0)
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                index = offset + (len(bits) - 1 - position if info.get("upto") else position)
                self.bit_names[bit].append(f"{net}[{index}]" if len(bits) > 1 or offset else net)
        self.flops = {}
        self.boxes = {}
        for cell, info in self.module["cells"].items():
            if info["type"] == FLOP:
                self.flops[cell] = info["connections"]["Q"][0]
            elif info["type"].startswith("$_") or not info["connections"]:
                continue
            elif MACRO_TYPES.match(info["type"]):
                if "port_directions" not in info:
                    fail(f"{module} holds {cell} of {info['type']}, which has no model")
                pins = {pin: (info["port_directions"][pin], len(bits))
                        for pin, bits in info["connections"].items()}
                self.boxes[cell] = (info["type"], pins)
            else:
                fail(f"{module} holds a {info['type']} cell ({cell}) that the miter does not model")
        self.ports = {port: (info["direction"], len(info["bits"]))
                      for port, info in self.module["ports"].items()}


def netlist_register(side, cell):
    states = [name for name in side.bit_names[side.flops[cell]] if name.endswith(".state")]
    if len(states) != 1:
        fail(f"netlist flop {cell} is not inside exactly one modelled cell")
    instance = states[0][: -len(".state")]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# ----------------------------------------------------------------------------
# Pairing by name
# ----------------------------------------------------------------------------

def word_widths(names):
    widths = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
        if match:
            array = match.group(1)
            widths[array] = max(widths.get(array, 0), int(match.group(3)) + 1)
    return widths


def canonical(name, widths):
    """Array name and flat bit index, which survive the widening of a memory.

    opt_mem_widen joins the words of a memory whose ports all cover every word
    into one word, so element i bit j of a w-bit array becomes word 0 bit
    i*w+j. Synthesis and the RTL reading need not widen the same arrays.
    """
    match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
    if match and match.group(1) in widths:
        return match.group(1), int(match.group(2)) * widths[match.group(1)] + int(match.group(3))
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pair_by_name(rtl, netlist):
    rtl_widths = word_widths(name for bit in rtl.flops.values() for name in rtl.bit_names[bit])
    alias = {}
    for cell, bit in rtl.flops.items():
        for name in rtl.bit_names[bit]:
            alias.setdefault(canonical(name, rtl_widths), cell)

    registers = {cell: netlist_register(netlist, cell) for cell in netlist.flops}
    netlist_widths = word_widths(registers.values())
    pairs = {}
    taken = set()
    for cell, register in registers.items():
        partner = alias.get(canonical(register, netlist_widths))
        if partner is not None and partner not in taken:
            pairs[cell] = partner
            taken.add(partner)
    return pairs


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


class Miter:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.body = []
        self.connections = {"rtl": {}, "netlist": {}}
        self.points = []
        self.enable = "1'b1"

    def wire(self, name, width):
        self.body.append(f"  wire [{width - 1}:0] {name};")

    def connect(self, side, port, signal):
        if port in self.connections[side]:
            fail(f"{side} port {port} connected twice")
        self.connections[side][port] = signal

    def output_of(self, side, port, name, width):
        if port not in self.connections[side]:
            self.wire(name, width)
            self.connect(side, port, name)
        return self.connections[side][port]

    def free_input(self, name, width=1):
        self.inputs.append(f"  input [{width - 1}:0] {name};")

    def compare(self, name, width, rtl_port, netlist_port, label):
        rtl_signal = self.output_of("rtl", rtl_port, f"{name}_rtl", width)
        netlist_signal = self.output_of("netlist", netlist_port, f"{name}_netlist", width)
        self.outputs.append(f"  output [{width - 1}:0] {name};")
        self.body.append(f"  assign {name} = ({rtl_signal} ^ {netlist_signal}) & {{{width}{{compare_enable}}}};")
        for bit in range(width):
            self.points.append((name, bit, label if width == 1 else f"{label}[{bit}]"))

    def expose(self, name, width, side, port, label):
        # The key input keeps a constant function from becoming a constant
        # output, which the AIGER map would leave out.
        if not self.inputs or "match_key" not in self.inputs[0]:
            self.inputs.insert(0, "  input [0:0] match_key;")
        raw = self.output_of(side, port, f"{name}_raw", width)
        self.outputs.append(f"  output [{width - 1}:0] {name};")
        self.body.append(f"  assign {name} = {raw} ^ {{{width}{{match_key}}}};")
        for bit in range(width):
            self.points.append((name, bit, label))

    def text(self):
        lines = ["module rtl_miter (" + ", ".join(
            re.search(r"(\w+);$", line).group(1) for line in self.inputs + self.outputs) + ");"]
        lines += self.inputs + self.outputs + ["  wire compare_enable;"] + self.body
        lines.append(f"  assign compare_enable = {self.enable};")
        for side in ("rtl", "netlist"):
            lines.append(f"  {side} u_{side} (")
            lines.append(",\n".join(f"    .{escaped(port)}({signal})"
                                    for port, signal in self.connections[side].items()))
            lines.append("  );")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def shared_boundary(miter, rtl, netlist, compare):
    # Inputs and macro outputs are shared, outputs and macro inputs compared.
    if set(rtl.ports) != set(netlist.ports):
        fail("port lists differ: " + ", ".join(sorted(set(rtl.ports) ^ set(netlist.ports))))
    for index, (port, (direction, width)) in enumerate(sorted(rtl.ports.items())):
        if netlist.ports[port] != (direction, width):
            fail(f"port {port} differs in direction or width")
        if direction == "input":
            signal = f"{width}'b0" if port in HELD_LOW else f"pi_{index}"
            if port not in HELD_LOW:
                miter.free_input(signal, width)
            miter.connect("rtl", port, signal)
            miter.connect("netlist", port, signal)
        elif not UNCOMPARED_OUTPUTS.match(port) and compare:
            miter.compare(f"po_{index}", width, port, port, port)

    if set(rtl.boxes) != set(netlist.boxes):
        fail("macro and clock-gate instances differ: "
             + ", ".join(sorted(set(rtl.boxes) ^ set(netlist.boxes))[:5]))
    for index, (instance, (_, pins)) in enumerate(sorted(rtl.boxes.items())):
        if pins != netlist.boxes[instance][1]:
            fail(f"pins of {instance} differ")
        for pin, (direction, width) in sorted(pins.items()):
            port = f"{instance}.{pin}"
            name = f"box_{index}_{pin}"
            if direction == "output":
                miter.free_input(name, width)
                miter.connect("rtl", port, name)
                miter.connect("netlist", port, name)
            elif compare:
                miter.compare(name, width, port, port, port)


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

def identifiers(pairs, rtl, netlist):
    # p<n> for a pair, r<n> or n<n> for a register of one side
    rtl_names = {}
    netlist_names = {}
    for index, (net_cell, rtl_cell) in enumerate(sorted(pairs.items())):
        netlist_names[net_cell] = f"p{index}"
        rtl_names[rtl_cell] = f"p{index}"
    for index, cell in enumerate(sorted(set(rtl.flops) - set(rtl_names))):
        rtl_names[cell] = f"r{index}"
    for index, cell in enumerate(sorted(set(netlist.flops) - set(netlist_names))):
        netlist_names[cell] = f"n{index}"
    return rtl_names, netlist_names


def aiger_outputs(path):
    # Binary AIGER keeps latch and output literals as text lines.
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            fail(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def classify(out, rtl, netlist, pairs, found):
    # Registers whose D, C, S and R fraig to the same nodes are one register.
    literals = aiger_outputs(f"{out}/match_fraig.aig")
    keys = collections.defaultdict(dict)
    key_literal = None
    with open(f"{out}/match.map") as handle:
        for line in handle:
            kind, index, bit, name = line.split()
            if kind == "input" and name == "match_key":
                key_literal = 2 * (int(index) + 1)
            match = re.match(r"^f_([prn]\d+)_([DCSR])$", name)
            if kind == "output" and match:
                keys[match.group(1)][match.group(2)] = literals[int(index)]
    if key_literal is None:
        fail("match miter lacks its key input")
    with open(f"{out}/match_pairs.json") as handle:
        names = json.load(handle)["names"]
    key_of = {name: tuple(pins.get(pin) for pin in FLOP_PINS) for name, pins in keys.items()}

    by_key = collections.defaultdict(list)
    for cell, name in names["netlist"].items():
        if name in key_of:
            by_key[key_of[name]].append(cell)
    taken = set(pairs) | set(found["pairs"])
    added = 0
    for rtl_cell, name in sorted(names["rtl"].items()):
        if not name.startswith("r") or rtl_cell in found["merged"] or rtl_cell in found["constant"]:
            continue
        key = key_of.get(name)
        if key is None or None in key:
            fail(f"match miter lacks the pins of {name}")
        free = [cell for cell in by_key.get(key, []) if cell not in taken]
        paired = [cell for cell in by_key.get(key, []) if cell in pairs]
        if free:
            found["pairs"][free[0]] = rtl_cell
            taken.add(free[0])
            added += 1
        elif paired:
            found["merged"][rtl_cell] = paired[0]
            added += 1
        elif key[0] >> 1 == key_literal >> 1 and key[2] == key_literal and key[3] == key_literal:
            found["constant"][rtl_cell] = key[0] & 1
            added += 1

    # Paired netlist registers of one function share a cut, so that an RTL
    # register merged into any of them reads the same value.
    paired_cells = set(pairs) | set(found["pairs"])
    same = {}
    for cells in by_key.values():
        members = sorted(cell for cell in cells if cell in paired_cells)
        for cell in members[1:]:
            same[cell] = members[0]
    added += len(set(same.items()) - set(found["same"].items()))
    found["same"] = same

    # Netlist registers that repeat a paired one (a clone, or a copy that
    # memory mapping left under a generated name)
    for net_cell, name in sorted(names["netlist"].items()):
        if not name.startswith("n") or net_cell in taken or net_cell in found["cloned"]:
            continue
        paired = [cell for cell in by_key.get(key_of.get(name), []) if cell in pairs]
        if paired:
            found["cloned"][net_cell] = paired[0]
            added += 1
    with open(f"{out}/match.json", "w") as handle:
        json.dump(found, handle, indent=1)
    print(f"matched by function: {added}")


def constrain_state_machines(miter, rtl, pairs, cut, machines):
    """Compare only from state codes that each machine uses, and prove them closed.

    A recoded machine reads any state code in its logic, and the RTL reading
    and synthesis decode the unused codes differently. Every point is compared
    while each machine holds one of its codes, and an extra point shows that
    the RTL's next state is a code again, so no reachable state is left out.
    """
    rtl_cell_of = {}
    for cell, bit in rtl.flops.items():
        for name in rtl.bit_names[bit]:
            rtl_cell_of[name] = cell
    netlist_of = {rtl_cell: net_cell for net_cell, rtl_cell in pairs.items()}
    terms = []
    for index, (machine, codes) in enumerate(sorted(machines.items())):
        width = len(codes[0])
        cells = [rtl_cell_of.get(f"{machine}[{bit}]") for bit in range(width)]
        if None in cells or any(cell not in netlist_of for cell in cells):
            fail(f"state register {machine} is not paired bit by bit")
        state = "{" + ", ".join(cut(netlist_of[cell]) for cell in reversed(cells)) + "}"
        following = "{" + ", ".join(miter.connections["rtl"][f"{cell}.D"] for cell in reversed(cells)) + "}"
        valid = " | ".join(f"(fsm_{index}_state == {width}'b{code})" for code in codes)
        valid_next = " | ".join(f"(fsm_{index}_next == {width}'b{code})" for code in codes)
        miter.body.append(f"  wire [{width - 1}:0] fsm_{index}_state = {state};")
        miter.body.append(f"  wire [{width - 1}:0] fsm_{index}_next = {following};")
        miter.body.append(f"  wire fsm_{index}_valid = {valid};")
        miter.body.append(f"  wire fsm_{index}_valid_next = {valid_next};")
        terms.append((index, machine))
    if not terms:
        return
    miter.enable = " & ".join(f"fsm_{index}_valid" for index, _ in terms)
    for index, machine in terms:
        name = f"fsm_{index}_closed"
        miter.outputs.append(f"  output [0:0] {name};")
        miter.body.append(f"  assign {name} = compare_enable & ~fsm_{index}_valid_next;")
        miter.points.append((name, 0, f"state machine {machine} leaves its codes"))


def state_codes(log_path):
    machines = {}
    current = None
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"Recoding FSM `\$fsm\$\\(.+?)\$\d+' from module", line)
            if match:
                current = machines.setdefault(match.group(1), [])
                continue
            match = re.match(r"^\s+[01]+ -> ([01-]+)\s*$", line)
            if current is not None and match:
                current.append(match.group(1).replace("-", "0"))
            elif current is not None and "mapping" not in line:
                current = None
    for name, codes in machines.items():
        if not codes:
            fail(f"no state codes read for the state machine {name}")
    return machines


def register_label(side, cell):
    names = side.bit_names[side.flops[cell]]
    return min(names, key=len) if names else cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["match", "classify", "prove"])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = Side(args.rtl, "rtl")
    netlist = Side(args.netlist, "netlist")
    pairs = pair_by_name(rtl, netlist)
    found = {"pairs": {}, "merged": {}, "constant": {}, "cloned": {}, "same": {}}
    try:
        with open(f"{args.out}/match.json") as handle:
            found = json.load(handle)
    except FileNotFoundError:
        pass
    pairs.update(found["pairs"])
    merged = found["merged"]
    constant = found["constant"]
    cloned = found["cloned"]
    same = found["same"]

    if args.stage == "classify":
        classify(args.out, rtl, netlist, pairs, found)
        return

    rtl_names, netlist_names = identifiers(pairs, rtl, netlist)

    def cut(net_cell):
        return "q_" + netlist_names[same.get(net_cell, net_cell)]

    miter = Miter()
    shared_boundary(miter, rtl, netlist, compare=args.stage == "prove")

    # Paired registers are cut: one free input feeds both Q pins.
    for net_cell, rtl_cell in sorted(pairs.items()):
        name = rtl_names[rtl_cell]
        if net_cell not in same:
            miter.free_input(cut(net_cell))
        miter.connect("rtl", f"{rtl_cell}.Q", cut(net_cell))
        miter.connect("netlist", f"{net_cell}.Q", cut(net_cell))
        label = register_label(rtl, rtl_cell)
        for pin in FLOP_PINS:
            if args.stage == "prove":
                miter.compare(f"d_{name}_{pin}", 1, f"{rtl_cell}.{pin}", f"{net_cell}.{pin}", f"{label} {pin}")
            else:
                miter.expose(f"f_{name}_{pin}", 1, "netlist", f"{net_cell}.{pin}", f"netlist {net_cell} {pin}")

    # RTL registers without a partner by name
    for rtl_cell, name in sorted(rtl_names.items()):
        if not name.startswith("r"):
            continue
        if rtl_cell in merged:
            partner = merged[rtl_cell]
            miter.connect("rtl", f"{rtl_cell}.Q", cut(partner))
            if args.stage == "prove":
                label = register_label(rtl, rtl_cell)
                for pin in FLOP_PINS:
                    miter.compare(f"d_{name}_{pin}", 1, f"{rtl_cell}.{pin}", f"{partner}.{pin}", f"{label} {pin}")
            continue
        if rtl_cell in constant:
            miter.connect("rtl", f"{rtl_cell}.Q", f"1'b{constant[rtl_cell]}")
            continue
        miter.free_input(f"q_{name}")
        miter.connect("rtl", f"{rtl_cell}.Q", f"q_{name}")
        if args.stage == "match":
            for pin in FLOP_PINS:
                miter.expose(f"f_{name}_{pin}", 1, "rtl", f"{rtl_cell}.{pin}", f"rtl {rtl_cell} {pin}")

    # Netlist registers without a partner by name
    for net_cell, name in sorted(netlist_names.items()):
        if not name.startswith("n"):
            continue
        if net_cell in cloned:
            partner = cloned[net_cell]
            miter.connect("netlist", f"{net_cell}.Q", cut(partner))
            if args.stage == "prove":
                label = register_label(rtl, pairs[partner])
                for pin in FLOP_PINS:
                    miter.compare(f"d_{name}_{pin}", 1, f"{pairs[partner]}.{pin}", f"{net_cell}.{pin}",
                                  f"{label} {pin} (copy {net_cell})")
            continue
        miter.free_input(f"q_{name}")
        miter.connect("netlist", f"{net_cell}.Q", f"q_{name}")
        if args.stage == "match":
            for pin in FLOP_PINS:
                miter.expose(f"f_{name}_{pin}", 1, "netlist", f"{net_cell}.{pin}", f"netlist {net_cell} {pin}")

    if args.stage == "prove":
        constrain_state_machines(miter, rtl, pairs, cut, state_codes(f"{args.out}/read.log"))

    with open(f"{args.out}/{args.stage}_miter.v", "w") as handle:
        handle.write(miter.text())
    with open(f"{args.out}/{args.stage}_points.txt", "w") as handle:
        for name, bit, label in miter.points:
            handle.write(f"{name} {bit} {label}\n")

    unpaired_rtl = [cell for cell, name in rtl_names.items()
                    if name.startswith("r") and cell not in merged and cell not in constant]
    unpaired_netlist = [cell for cell, name in netlist_names.items()
                        if name.startswith("n") and cell not in cloned]
    summary = {
        "paired": len(pairs),
        "merged": len(merged),
        "constant": len(constant),
        "cloned": len(cloned),
        "shared_cuts": len(same),
        "rtl_only": sorted(register_label(rtl, cell) for cell in unpaired_rtl),
        "netlist_only": sorted(netlist_register(netlist, cell) for cell in unpaired_netlist),
    }
    with open(f"{args.out}/{args.stage}_pairs.json", "w") as handle:
        json.dump({"summary": summary,
                   "names": {"rtl": rtl_names, "netlist": netlist_names},
                   "pairs": pairs}, handle, indent=1)
    print(f"registers: {len(rtl.flops)} in the RTL, {len(netlist.flops)} in the netlist, "
          f"{len(pairs)} paired, {len(merged)} merged, {len(cloned)} copied, {len(constant)} constant, "
          f"{len(same)} sharing a cut")
    print(f"without partner: {len(unpaired_rtl)} of the RTL, {len(unpaired_netlist)} of the netlist")


if __name__ == "__main__":
    main()
