#!/usr/bin/env python3
# ============================================================================
# drc_map.py : router violations by class, region and cell type
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

CLASS_COLOURS = {
    "Short":          (220, 0, 0),
    "eolKeepOut":     (0, 90, 230),
    "EOL":            (0, 170, 230),
    "Metal Spacing":  (240, 140, 0),
    "Recheck":        (150, 0, 170),
    "CutSpcTbl":      (0, 150, 0),
}
OTHER_COLOUR = (0, 0, 0)
BUCKET = 5.0

BBOX = re.compile(r"^bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)$")


def read_report(path):
    markers = []
    kind = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if line.startswith("srcs:") or line.startswith("congestion information:"):
            continue
        match = BBOX.match(line)
        if not match or kind is None:
            sys.exit(f"drc_map: {path}:{number}: unparsed line: {line}")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), x0, y0, x1, y1))
        kind = None
    return markers


def read_cells(database, csv_path):
    environment = dict(os.environ, DRC_MAP_DB=database, DRC_MAP_CSV=csv_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_cells_dump.tcl")
    subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1", script],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    rows = [line.rstrip("\n").split(",") for line in open(csv_path)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"drc_map: no die line in {csv_path}")
    dbu = float(rows[0][5])
    die = [int(value) / dbu for value in rows[0][1:5]]
    cells = []
    for row in rows[1:]:
        if len(row) != 7:
            sys.exit(f"drc_map: unparsed cell line in {csv_path}: {row}")
        kind, master, x0, y0, x1, y1, name = row
        cells.append((kind, master, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu, name))
    return die, cells


def family(kind, master, name):
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_WELLTAP":
        return "tap"
    if master.startswith("SDFH"):
        return "scan flop"
    if master.startswith("ICG"):
        return "clock gate"
    if "hold" in name:
        return "hold buffer"
    if name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("port_skew") or name.startswith("sram_clock") \
            or name.startswith("leaf_split"):
        return "clock buffer"
    if master.startswith("BUF") or master.startswith("HB"):
        return "other buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def region(x, y, macros):
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over a macro"
    field_west = min(box[0] for box in macros)
    field_top = max(box[3] for box in macros)
    if x < field_west:
        return "logic west of the field"
    if y > field_top:
        return "strip north of the field"
    return "channels of the field"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="detailed-route violation report")
    parser.add_argument("database", help="database the report was made on")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--bin", type=float, default=24.0, help="x bin in um")
    arguments = parser.parse_args()

    markers = read_report(arguments.report)
    if not markers:
        sys.exit(f"drc_map: no violations read from {arguments.report}")
    die, cells = read_cells(arguments.database, arguments.png + ".csv")
    os.remove(arguments.png + ".csv")
    macros = [cell[2:6] for cell in cells if cell[0] == "BLOCK"]
    if not macros:
        sys.exit("drc_map: no macros in the database")

    # By class and layer
    print(f"violations {len(markers)}")
    by_class = collections.Counter((marker[0], marker[1]) for marker in markers)
    layers = sorted({marker[1] for marker in markers}, key=lambda name: (len(name), name))
    kinds = sorted({marker[0] for marker in markers})
    print(f"{'class':16s}" + "".join(f"{layer:>7s}" for layer in layers))
    for kind in kinds:
        print(f"{kind:16s}" + "".join(f"{by_class[(kind, layer)]:7d}" for layer in layers))

    # By region
    print()
    by_region = collections.Counter(region((m[2] + m[4]) / 2, (m[3] + m[5]) / 2, macros) for m in markers)
    for name, count in by_region.most_common():
        print(f"region {name:28s} {count:7d}")

    # Along x
    print()
    bins = int((die[2] - die[0]) / arguments.bin) + 1
    along = [collections.Counter() for _ in range(bins)]
    for marker in markers:
        along[int(((marker[2] + marker[4]) / 2 - die[0]) / arguments.bin)][marker[0]] += 1
    cell_area = [0.0] * bins
    for cell in cells:
        if cell[0] != "BLOCK":
            index = int(((cell[2] + cell[4]) / 2 - die[0]) / arguments.bin)
            cell_area[min(index, bins - 1)] += (cell[4] - cell[2]) * (cell[5] - cell[3])
    print(f"{'x um':>11s} {'cell um2':>9s} {'all':>6s}" + "".join(f"{kind[:10]:>11s}" for kind in kinds))
    for index, counter in enumerate(along):
        low = die[0] + index * arguments.bin
        print(f"{low:5.0f}-{low + arguments.bin:<5.0f} {cell_area[index]:9.0f} {sum(counter.values()):6d}"
              + "".join(f"{counter[kind]:11d}" for kind in kinds))

    # Cells under the markers against their share of all cells
    buckets = collections.defaultdict(list)
    population = collections.Counter()
    for cell in cells:
        if cell[0] == "BLOCK":
            continue
        population[family(cell[0], cell[1], cell[6])] += 1
        for bx in range(int(cell[2] / BUCKET), int(cell[4] / BUCKET) + 1):
            for by in range(int(cell[3] / BUCKET), int(cell[5] / BUCKET) + 1):
                buckets[(bx, by)].append(cell)
    touched = collections.Counter()
    masters = collections.Counter()
    for marker in markers:
        seen = set()
        for bx in range(int(marker[2] / BUCKET), int(marker[4] / BUCKET) + 1):
            for by in range(int(marker[3] / BUCKET), int(marker[5] / BUCKET) + 1):
                for cell in buckets[(bx, by)]:
                    if cell[6] in seen:
                        continue
                    if cell[2] <= marker[4] and marker[2] <= cell[4] and cell[3] <= marker[5] and marker[3] <= cell[5]:
                        seen.add(cell[6])
                        touched[family(cell[0], cell[1], cell[6])] += 1
                        masters[re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell[1])] += 1
    print()
    total_population = sum(population.values())
    total_touched = sum(touched.values()) or 1
    print(f"{'cell type':14s} {'cells':>7s} {'share':>7s} {'touched':>8s} {'share':>7s} {'ratio':>6s}")
    for name, count in population.most_common():
        share = count / total_population
        touched_share = touched[name] / total_touched
        print(f"{name:14s} {count:7d} {share:7.1%} {touched[name]:8d} {touched_share:7.1%} {touched_share / share:6.2f}")
    print()
    print("masters most often under a violation: "
          + ", ".join(f"{name} {count}" for name, count in masters.most_common(12)))

    # Picture: markers over the cells, and the cell density below
    scale = arguments.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(2 * height + 4)]

    def fill(x0, y0, x1, y1, colour, offset):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        bottom = int((y0 - die[1]) * scale)
        top = max(bottom + 1, int((y1 - die[1]) * scale))
        for y in range(max(0, bottom), min(height, top)):
            line = image[offset + height - 1 - y]
            for x in range(max(0, left), min(width, right)):
                line[x] = colour

    for cell in cells:
        colour = (90, 90, 200) if cell[0] == "BLOCK" else (205, 205, 205)
        fill(cell[2], cell[3], cell[4], cell[5], colour, 0)
    for marker in markers:
        fill(marker[2] - 0.3, marker[3] - 0.3, marker[4] + 0.3, marker[5] + 0.3,
             CLASS_COLOURS.get(marker[0], OTHER_COLOUR), 0)

    step = 2.7
    density = collections.Counter()
    for cell in cells:
        if cell[0] not in ("BLOCK", "CORE_WELLTAP"):
            key = (int((cell[2] + cell[4]) / 2 / step), int((cell[3] + cell[5]) / 2 / step))
            density[key] += (cell[4] - cell[2]) * (cell[5] - cell[3]) / (step * step)
    for (bx, by), value in density.items():
        shade = max(0, 255 - int(min(1.0, value) * 255))
        fill(bx * step, by * step, (bx + 1) * step, (by + 1) * step, (255, shade, shade), height + 4)
    for box in macros:
        fill(*box, (90, 90, 200), height + 4)
    write_png(image, arguments.png)
    print(f"\npicture {arguments.png}: violations by class over the cells (top), cell density per "
          f"{step} um bin from white (0) to red (1) (bottom)")


if __name__ == "__main__":
    main()
