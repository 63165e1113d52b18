#!/usr/bin/env python3
# ============================================================================
# check_views.py : the two Liberty timing models of a revision checked
#                  against each other, the LEF abstract and the pin list
# ============================================================================
#
# The fast model must not carry the slow corner's delays (a model written in
# a session with both corners loaded gets the slow clock-to-output, which
# hides hold misses at the top). So every delay arc of ldec_fast.lib must be
# faster than the same arc of ldec_slow.lib, and both models, the LEF
# abstract and the pin list must name the same ports. Every output
# must have a delay arc from a clock edge in both models.
#
#   check_views.py --slow ldec_slow.lib --fast ldec_fast.lib --lef ldec.lef --pins ldec_pins.txt
#
# Anything that cannot be read fails the check.

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
EDGE_TYPES = ("rising_edge", "falling_edge")


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_][\w.]*)\s*\((?P<gargs>[^)]*)\)\s*\{ |
      (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<cargs>(?:[^)"]|"[^"]*")*)\)\s*;? |
      (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*; |
      (?P<close>\})\s*;? |
      (?P<end>$)
    )""", re.VERBOSE)


class Group:
    def __init__(self, kind, name, parent):
        self.kind, self.name, self.parent = kind, name, parent
        self.attributes = {}
        self.complex = {}
        self.children = []


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ViewError(f"cannot open {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    root = Group("root", "", None)
    current = root
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            position += len(text[position:]) - len(text[position:].lstrip())
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 60].strip().splitlines()[0] if text[position:].strip() else ""
            raise ViewError(f"{path} line {line}: cannot read '{snippet}'")
        position = match.end()
        if match.group("end") is not None:
            break
        if match.group("group"):
            child = Group(match.group("group"), unquote(match.group("gargs")), current)
            current.children.append(child)
            current = child
        elif match.group("complex"):
            current.complex.setdefault(match.group("complex"), []).append(match.group("cargs"))
        elif match.group("simple"):
            current.attributes[match.group("simple")] = unquote(match.group("value"))
        elif match.group("close"):
            if current.parent is None:
                raise ViewError(f"{path}: unbalanced '}}'")
            current = current.parent
    if current is not root:
        raise ViewError(f"{path}: group '{current.kind}({current.name})' is not closed")
    return root


def table_values(group):
    numbers = []
    for arguments in group.complex.get("values", []):
        for value in re.findall(r'"([^"]*)"', arguments):
            for item in value.split(","):
                if item.strip():
                    numbers.append(float(item))
    if not numbers:
        raise ViewError(f"table {group.kind} has no values")
    return numbers


def model(path, library_name):
    root = read_liberty(path)
    libraries = [child for child in root.children if child.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected 1")
    library = libraries[0]
    if library.name != library_name:
        raise ViewError(f"{path}: library '{library.name}', expected '{library_name}'")
    cells = [child for child in library.children if child.kind == "cell"]
    if len(cells) != 1 or cells[0].name != "ldec":
        raise ViewError(f"{path}: expected one cell 'ldec', found {[cell.name for cell in cells]}")

    bus_types = {}
    for child in library.children:
        if child.kind == "type":
            try:
                low, high = sorted((int(child.attributes["bit_from"]), int(child.attributes["bit_to"])))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type {child.name} has no bit range")
            bus_types[child.name] = range(low, high + 1)

    ports = {}      # port name -> direction
    clocks = set()  # pins with 'clock : true'
    arcs = {}       # (owner, related pin, timing type, table) -> values
    def walk(group, owner, direction):
        for child in group.children:
            if child.kind in ("pin", "bus"):
                name = child.name
                child_direction = child.attributes.get("direction", direction)
                if child.kind == "bus":
                    bits = bus_types.get(child.attributes.get("bus_type", ""))
                    if bits is None:
                        raise ViewError(f"{path}: bus {name} has no known bus_type")
                    inner = [pin for pin in child.children if pin.kind == "pin"]
                    if not inner:
                        for bit in bits:
                            ports[f"{name}[{bit}]"] = child_direction
                else:
                    if child_direction is None:
                        raise ViewError(f"{path}: pin {name} has no direction")
                    ports[name] = child_direction
                    if child.attributes.get("clock") == "true":
                        clocks.add(name)
                walk(child, name, child_direction)
            elif child.kind == "timing":
                # The clock pin's insertion delay (min_ and max_clock_tree_path)
                # has no related pin.
                kind = child.attributes.get("timing_type", "combinational")
                related = child.attributes.get("related_pin", "" if kind.endswith("clock_tree_path") else None)
                if related is None:
                    raise ViewError(f"{path}: a timing group of {owner} has no related_pin")
                for table in child.children:
                    if table.kind in DELAY_TABLES + CONSTRAINT_TABLES:
                        key = (owner, related, kind, child.attributes.get("timing_sense", ""), table.kind)
                        if key in arcs:
                            raise ViewError(f"{path}: arc {key} written twice")
                        arcs[key] = table_values(table)
    walk(cells[0], None, None)
    if not ports:
        raise ViewError(f"{path}: cell ldec has no pins")
    if not arcs:
        raise ViewError(f"{path}: cell ldec has no timing arcs")
    return ports, arcs, clocks


# ----------------------------------------------------------------------------
# LEF abstract and pin list
# ----------------------------------------------------------------------------

def lef_ports(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise ViewError(f"cannot open {path}: {error.strerror}")
    ports, current = {}, None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["PIN"] and len(fields) == 2:
            current = fields[1]
            ports[current] = None
        elif current and fields[:1] == ["DIRECTION"]:
            ports[current] = fields[1].lower()
        elif current and fields == ["END", current]:
            current = None
    if not ports:
        raise ViewError(f"{path} has no PIN")
    return {name.replace("\\[", "[").replace("\\]", "]"): direction for name, direction in ports.items()}


def pin_list_ports(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise ViewError(f"cannot open {path}: {error.strerror}")
    ports = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "die":
            continue
        if len(fields) != 6:
            raise ViewError(f"{path} line {number}: cannot read '{line.strip()}'")
        ports[fields[0]] = fields[1]
    if not ports:
        raise ViewError(f"{path} lists no pins")
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare_sets(failures, name_a, a, name_b, b, directions=True):
    only_a, only_b = sorted(set(a) - set(b)), sorted(set(b) - set(a))
    if only_a or only_b:
        failures.append(f"ports: {len(only_a)} only in {name_a} ({', '.join(only_a[:4])}), "
                        f"{len(only_b)} only in {name_b} ({', '.join(only_b[:4])})")
    for port in sorted(set(a) & set(b)) if directions else []:
        if a[port] != b[port]:
            failures.append(f"ports: {port} is {a[port]} in {name_a} and {b[port]} in {name_b}")
            break


def main():
    parser = argparse.ArgumentParser(description="Check a revision's Liberty models, LEF and pin list against each other.")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    try:
        slow_ports, slow_arcs, slow_clocks = model(arguments.slow, "ldec_slow")
        fast_ports, fast_arcs, fast_clocks = model(arguments.fast, "ldec_fast")
        lef = lef_ports(arguments.lef)
        pins = pin_list_ports(arguments.pins)
    except (ViewError, ValueError) as error:
        print(f"VIEWS FAIL read: {error}")
        return 1

    failures = []
    compare_sets(failures, "ldec_slow.lib", slow_ports, "ldec_fast.lib", fast_ports)
    # Liberty gives the supply pins as inputs and the LEF as inout: names only.
    compare_sets(failures, "ldec_slow.lib", slow_ports, "the LEF", lef, directions=False)
    compare_sets(failures, "the LEF", lef, "the pin list", pins)

    only_slow = sorted(set(slow_arcs) - set(fast_arcs))
    only_fast = sorted(set(fast_arcs) - set(slow_arcs))
    if only_slow or only_fast:
        failures.append(f"arcs: {len(only_slow)} only in the slow model, {len(only_fast)} only in the fast model "
                        f"(first: {(only_slow + only_fast)[0]})")

    # Delay arcs from a clock edge or through logic must be faster at FF. The
    # clock pins' own insertion arcs (min_ and max_clock_tree_path) are only
    # reported: they are already part of every clock-edge arc.
    delay_keys = sorted(key for key in set(slow_arcs) & set(fast_arcs)
                        if key[4] in DELAY_TABLES and not key[2].endswith("clock_tree_path"))
    not_faster = [key for key in delay_keys if max(fast_arcs[key]) >= max(slow_arcs[key])]
    if not_faster:
        key = not_faster[0]
        failures.append(f"arcs: {len(not_faster)} of {len(delay_keys)} delay arcs are not faster in the fast model "
                        f"(first: {key[1]} to {key[0]} {key[4]}, {max(fast_arcs[key]):.4g} at FF against "
                        f"{max(slow_arcs[key]):.4g} at SS)")

    outputs = sorted(port for port, direction in slow_ports.items() if direction == "output")
    for arcs, clocks, name in ((slow_arcs, slow_clocks, "slow"), (fast_arcs, fast_clocks, "fast")):
        if not clocks:
            failures.append(f"arcs: the {name} model has no clock pin")
            continue
        clocked = {key[0] for key in arcs if key[1] in clocks and key[2] in EDGE_TYPES and key[4] in DELAY_TABLES}
        missing = [port for port in outputs if port not in clocked]
        if missing:
            failures.append(f"arcs: {len(missing)} outputs without a delay arc from a clock edge in the {name} "
                            f"model (first: {missing[0]})")

    constraints = sum(1 for key in slow_arcs if key[4] in CONSTRAINT_TABLES)
    print(f"views: {len(slow_ports)} ports ({len(outputs)} outputs), {len(delay_keys)} delay tables and "
          f"{constraints} constraint tables in each model; clocks {', '.join(sorted(slow_clocks))}")
    for clock in sorted(slow_clocks & fast_clocks):
        keys = [key for key in delay_keys if key[1] == clock and key[2] in EDGE_TYPES]
        if keys:
            slow_worst = max((max(slow_arcs[key]), key[0]) for key in keys)
            fast_worst = max((max(fast_arcs[key]), key[0]) for key in keys)
            print(f"views: {clock} to output at most {slow_worst[0]:.4g} at SS ({slow_worst[1]}), "
                  f"{fast_worst[0]:.4g} at FF ({fast_worst[1]}), in the models' time unit")
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            key = next((key for key in slow_arcs if key[0] == clock and key[2] == kind and key[4] == "cell_rise"), None)
            if key and key in fast_arcs:
                print(f"views: {clock} {kind} {max(slow_arcs[key]):.4g} at SS, {max(fast_arcs[key]):.4g} at FF")

    for failure in failures:
        print(f"VIEWS FAIL {failure}")
    if failures:
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
