#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : pin lists of ldec and ldec_narrow compared
# ============================================================================

import argparse
import sys
from collections import defaultdict

EDGES = ("north", "south", "west", "east", "core")
DIRECTIONS = ("input", "output", "inout", "feedthru")


class ListError(Exception):
    pass


def to_units(text):
    # Lists carry four decimals, so coordinates compare exactly in 0.1 nm.
    return round(float(text) * 10000)


def read_list(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise ListError(f"cannot open {path}: {error.strerror}")

    die = None
    shapes = defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "die" and len(fields) == 3 and die is None:
                die = (to_units(fields[1]), to_units(fields[2]))
                continue
            name, direction, edge, layer, x, y = fields
            if edge not in EDGES or direction not in DIRECTIONS:
                raise ValueError
            shapes[name].append((edge, layer, to_units(x), to_units(y), direction))
        except ValueError:
            raise ListError(f"{path} line {number}: cannot read '{line.strip()}'")

    if die is None:
        raise ListError(f"{path} has no die line")
    if not shapes:
        raise ListError(f"{path} lists no pins")
    for name in shapes:
        shapes[name].sort()
    return die, shapes


def um(units):
    return f"{units / 10000:.4f}".rstrip("0").rstrip(".")


def where(shape):
    edge, layer, x, y, direction = shape
    return f"{layer} ({um(x)}, {um(y)})"


def north_order(shapes):
    north = [(shape[2], name) for name, pins in shapes.items() for shape in pins if shape[0] == "north"]
    return [name for x, name in sorted(north)]


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's pin list with ldec's.")
    parser.add_argument("reference", help="pin list of ldec")
    parser.add_argument("revision", help="pin list of the revision")
    arguments = parser.parse_args()

    try:
        reference_die, reference = read_list(arguments.reference)
        revision_die, revision = read_list(arguments.revision)
    except ListError as error:
        print(f"FAIL read: {error}")
        print("compare_pins: the lists could not be compared")
        return 1

    failures = []

    def fail(item, message):
        failures.append(item)
        print(f"FAIL {item}: {message}")

    # Outline
    if revision_die[0] != reference_die[0]:
        fail("die", f"width {um(revision_die[0])} um, ldec has {um(reference_die[0])} um")
    else:
        print(f"pass die: width {um(revision_die[0])} um, height {um(revision_die[1])} against "
              f"{um(reference_die[1])} um")

    # Names and shape counts
    before = len(failures)
    added = sorted(set(revision) - set(reference))
    lost = sorted(set(reference) - set(revision))
    if added:
        fail("names", f"{len(added)} pins added: {' '.join(added[:5])}")
    if lost:
        fail("names", f"{len(lost)} pins lost: {' '.join(lost[:5])}")
    for name in sorted(set(reference) & set(revision)):
        if len(reference[name]) != len(revision[name]):
            fail("names", f"{name} has {len(revision[name])} shapes, ldec has {len(reference[name])}")
        if reference[name][0][4] != revision[name][0][4]:
            fail("names", f"{name} is an {revision[name][0][4]}, ldec has an {reference[name][0][4]}")
    if len(failures) == before:
        print(f"pass names: the same {len(reference)} pins in both lists, each in its direction")

    # Shapes edge by edge
    checked = defaultdict(int)
    before_edge = {edge: 0 for edge in EDGES}
    for name in sorted(set(reference) & set(revision)):
        for old, new in zip(reference[name], revision[name]):
            edge = old[0]
            checked[edge] += 1
            count = len(failures)
            if new[0] != edge:
                fail(edge, f"{name} moved to the {new[0]} edge")
            elif edge in ("south", "west", "east"):
                if new != old:
                    fail(edge, f"{name} at {where(new)}, ldec has {where(old)}")
            elif new[1] != old[1] or new[2] != old[2]:
                # North pins follow the edge and supply straps the core, so y is free.
                fail(edge, f"{name} at x {um(new[2])} on {new[1]}, ldec has x {um(old[2])} on {old[1]}")
            before_edge[edge] += len(failures) - count

    descriptions = {
        "south": "keep layer and coordinates",
        "west": "keep layer and coordinates",
        "north": "keep layer and x",
        "core": "supply shapes keep layer and x",
    }
    for edge, description in descriptions.items():
        if checked[edge] and not before_edge[edge]:
            print(f"pass {edge}: {checked[edge]} {description if edge == 'core' else 'pins ' + description}")

    # North order
    reference_order = north_order(reference)
    revision_order = north_order(revision)
    if reference_order != revision_order:
        position = 0
        for old, new in zip(reference_order, revision_order):
            if old != new:
                break
            position += 1
        have = revision_order[position] if position < len(revision_order) else "nothing"
        want = reference_order[position] if position < len(reference_order) else "nothing"
        fail("north order", f"position {position} from the west holds {have}, ldec has {want}")
    else:
        print(f"pass north order: {len(revision_order)} pins in ldec's order, west to east")

    # East edge
    for label, shapes in (("ldec", reference), ("revision", revision)):
        east = sorted(name for name, pins in shapes.items() if any(shape[0] == "east" for shape in pins))
        if east:
            fail("east", f"{label} has {len(east)} pins on the east edge: {' '.join(east[:5])}")
    if "east" not in failures:
        print("pass east: no pins on the east edge")

    if failures:
        print(f"compare_pins: {len(failures)} failures")
        return 1
    print("compare_pins: the revision keeps ldec's pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
