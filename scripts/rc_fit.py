#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : per-layer wire RC fitted to the extracted parasitics
# ============================================================================

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    """Routed length per layer (um) and via count of each signal net"""
    lengths = {}
    vias = {}
    units = None
    section = None
    net = None
    statement = []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            section = line.split()[0]
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section != "NETS":
            continue
        statement.append(line)
        if not line.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"^-\s+(\S+)", text)
        if not match:
            sys.exit(f"rc_fit: {path}:{number}: unparsed net statement: {text[:80]}")
        net = match.group(1).replace("\\", "")
        per_layer = collections.Counter()
        via_count = 0
        if "+ USE CLOCK" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", segment)
            layer = tokens[0]
            x = y = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token in ("+", ";"):
                    break
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if tokens[index - 1] != "RECT" and len(values) in (2, 3):
                        nx = x if values[0] == "*" else int(values[0])
                        ny = y if values[1] == "*" else int(values[1])
                        if x is not None and layer in LAYERS:
                            per_layer[layer] += (abs(nx - x) + abs(ny - y)) / units
                        x, y = nx, ny
                    index = close + 1
                    continue
                if token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                    continue
                if token not in ("RECT", "VIRTUAL", "TAPER"):
                    via_count += 1
                index += 1
        lengths[net] = per_layer
        vias[net] = via_count
    if units is None:
        sys.exit(f"rc_fit: {path} has no UNITS line")
    if not lengths:
        sys.exit(f"rc_fit: {path} has no routed signal nets")
    return lengths, vias


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of each net"""
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    c_scale = r_scale = None
    net = None
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        words = line.split()
        if words[0] == "*C_UNIT":
            c_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
        elif words[0] == "*R_UNIT":
            r_scale = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            if c_scale is None or r_scale is None:
                sys.exit(f"rc_fit: {path}:{number}: net before the units")
            section = None
            net = names.get(words[1], words[1].replace("\\", ""))
            capacitance[net] = float(words[2]) * c_scale
        elif words[0] in ("*CONN", "*CAP", "*END"):
            section = words[0]
        elif words[0] == "*RES":
            section = "*RES"
        elif section == "*RES":
            if len(words) != 4:
                sys.exit(f"rc_fit: {path}:{number}: unparsed resistor: {line}")
            resistance[net] += float(words[3]) * r_scale
    if c_scale is None or r_scale is None or not capacitance:
        sys.exit(f"rc_fit: {path} has no units or no nets")
    return capacitance, resistance


def fit(rows, values, columns):
    matrix = numpy.array(rows, dtype=float)
    vector = numpy.array(values, dtype=float)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = (predicted - vector) / numpy.maximum(vector, 1e-9)
    return dict(zip(columns, solution)), float(numpy.median(numpy.abs(error))), float(numpy.percentile(numpy.abs(error), 95))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=20.0, help="nets shorter than this (um) are left out")
    parser.add_argument("--tcl", help="write set_layer_rc commands here")
    arguments = parser.parse_args()

    lengths, vias = read_def(arguments.def_file)
    capacitance, resistance = read_spef(arguments.spef)
    c_rows, c_values, r_rows, r_values = [], [], [], []
    for net, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total < arguments.min_length or net not in capacitance:
            continue
        row = [per_layer[layer] for layer in LAYERS]
        c_rows.append(row + [1.0])
        c_values.append(capacitance[net])
        r_rows.append(row + [vias[net]])
        r_values.append(resistance[net])
    if len(c_rows) < 100:
        sys.exit(f"rc_fit: only {len(c_rows)} nets matched between the DEF and the SPEF")

    c_fit, c_median, c_95 = fit(c_rows, c_values, LAYERS + ["offset"])
    r_fit, r_median, r_95 = fit(r_rows, r_values, LAYERS + ["via"])
    print(f"nets fitted {len(c_rows)} (routed length at least {arguments.min_length} um)")
    print(f"{'layer':6s} {'C fF/um':>9s} {'R kohm/um':>10s} {'length um':>11s}")
    for index, layer in enumerate(LAYERS):
        length = sum(row[index] for row in c_rows)
        print(f"{layer:6s} {c_fit[layer]:9.4f} {r_fit[layer]:10.5f} {length:11.0f}")
    print(f"C offset per net {c_fit['offset']:.3f} fF, R per via {r_fit['via']:.4f} kohm")
    print(f"C error median {c_median:.1%}, 95th percentile {c_95:.1%}")
    print(f"R error median {r_median:.1%}, 95th percentile {r_95:.1%}")
    negative = [layer for layer in LAYERS if c_fit[layer] <= 0 or r_fit[layer] <= 0]
    if negative:
        sys.exit(f"rc_fit: non-positive fit on {', '.join(negative)}")

    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Written by scripts/rc_fit.py from a routed DEF and its extracted SPEF.\n")
            for layer in LAYERS:
                handle.write(f"set_layer_rc -layer {layer:3s} -resistance {r_fit[layer]:.5E} "
                             f"-capacitance {c_fit[layer]:.5E}\n")


if __name__ == "__main__":
    main()
