# ============================================================================
# eco_resize.py : resize planned drivers on the routed database, wires kept
# ============================================================================
#
# openroad -python flow/eco_resize.py IN.odb PLAN.txt OUT.odb
# writes OUT.unfit, one "cell master" line for each planned size refused.
#
# Each line of the plan (flow/eco_resize.tcl) names a cell, its master, and
# stronger masters of the same function and threshold voltage in the order to
# try; the first that meets the conditions below is made. The cell keeps its
# origin and orientation, so its wires stay as they are, which holds only if
#   - every via or wire end of its nets that lands on one of its old pin
#     shapes also lands on the same pin of the new master,
#   - the width it gains is covered by filler or decap cells alone, and
#   - no wire or via of another net lies on M1 or V1 inside its new outline.
# Then the fillers under it are removed, the master is swapped, and the rest
# of their gap is filled again with fillers of the same threshold voltage.
# A cell that fails a condition is left as it is and named; a plan line that
# cannot be read, a missing cell or master, fails the stage.

import sys

import odb

FILLER_PREFIXES = ("FILLER_ASAP7", "FILLERxp5_ASAP7", "DECAPx")


def fail(message):
    print(f"ECO FAIL resize: {message}")
    sys.exit(1)


def place_rect(inst, master, x1, y1, x2, y2):
    """A master's rectangle placed at the cell's origin, for R0 and MX."""
    lx, ly = inst.getLocation()
    if inst.getOrient() == "MX":
        height = master.getHeight()
        y1, y2 = height - y2, height - y1
    return odb.Rect(lx + x1, ly + y1, lx + x2, ly + y2)


def transformed_pin_boxes(inst, master, layer_names=("M1",)):
    boxes = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in layer_names:
                    continue
                rect = place_rect(inst, master, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                boxes.setdefault(mterm.getName(), []).append(rect)
    return boxes


def inside(rects, x, y):
    return any(r.xMin() <= x <= r.xMax() and r.yMin() <= y <= r.yMax() for r in rects)


def wire_points(net):
    """(layer name, x, y) of every via and path point of the net's wire."""
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    D = odb.dbWireDecoder
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()
            last = (point[0], point[1])
            points.append((layer.getName() if layer else "", last[0], last[1]))
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            if last is not None:
                points.append((bottom, last[0], last[1]))
                points.append(("V:" + via.getName(), last[0], last[1]))
            layer = decoder.getLayer()
    return points


def via_bottom_box(block, via_name, layer_name):
    """The box of a via on layer_name, relative to its centre, or None."""
    tech = block.getDataBase().getTech()
    via = tech.findVia(via_name)
    if via is None:
        via = block.findVia(via_name)
    if via is None:
        return None
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            return (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return None


class Grid:
    """Cells by 5 um bins, so that a resize looks only at its neighbours
    (the setup plan names over a hundred cells, and a walk over every cell
    of the block for each would take hours)."""

    def __init__(self, block):
        self.size = 5 * block.getDbUnitsPerMicron()
        self.bins = {}
        for inst in block.getInsts():
            self.add(inst)

    def keys(self, x1, y1, x2, y2):
        for i in range(x1 // self.size, x2 // self.size + 1):
            for j in range(y1 // self.size, y2 // self.size + 1):
                yield (i, j)

    def add(self, inst):
        box = inst.getBBox()
        for key in self.keys(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            self.bins.setdefault(key, {})[inst.getName()] = inst

    def remove(self, inst):
        box = inst.getBBox()
        for key in self.keys(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            self.bins.get(key, {}).pop(inst.getName(), None)

    def near(self, x1, y1, x2, y2):
        found = {}
        for key in self.keys(x1, y1, x2, y2):
            found.update(self.bins.get(key, {}))
        return list(found.values())


def check(block, grid, inst, old_master, new_master, name, old_name, new_name):
    """Reasons why new_master cannot replace inst with its wires kept, the
    filler cells under the new outline, and that outline."""
    if sorted(m.getName() for m in old_master.getMTerms()) != sorted(m.getName() for m in new_master.getMTerms()):
        fail(f"{old_name} and {new_name} have different pins")

    if inst.getOrient() not in ("R0", "MX"):
        return [f"orientation {inst.getOrient()} would move its pins"], [], None
    old_pins = transformed_pin_boxes(inst, old_master)
    new_pins = transformed_pin_boxes(inst, new_master)
    reasons = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None or pin not in old_pins:
            continue
        for layer, x, y in wire_points(net):
            if layer == "M1" and inside(old_pins[pin], x, y) and not inside(new_pins.get(pin, []), x, y):
                reasons.append(f"pin {pin}: the wire of {net.getName()} at {x} {y} leaves the new pin")
            # A V1 at the end of a pin bar must not hang past it (run 09: the
            # BUFx8's Y bar began 4 nm inside the via's M1 enclosure, an M1
            # width error at sign-off).
            if layer.startswith("V:") and inside(old_pins[pin], x, y):
                enclosure = via_bottom_box(block, layer[2:], "M1")
                if enclosure is None:
                    continue
                x1, y1, x2, y2 = x + enclosure[0], y + enclosure[1], x + enclosure[2], y + enclosure[3]
                bars = [r for r in new_pins.get(pin, []) if r.xMin() <= x <= r.xMax() and r.yMin() <= y <= r.yMax()]
                along = [r for r in bars
                         if (r.xMax() - r.xMin() >= r.yMax() - r.yMin() and r.xMin() <= x1 and x2 <= r.xMax())
                         or (r.xMax() - r.xMin() < r.yMax() - r.yMin() and r.yMin() <= y1 and y2 <= r.yMax())]
                if not along:
                    reasons.append(f"pin {pin}: the via of {net.getName()} at {x} {y} hangs past the new pin's end")

    # The new outline, from the origin and orientation.
    box = inst.getBBox()
    old_rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    new_rect = place_rect(inst, new_master, 0, 0, new_master.getWidth(), new_master.getHeight())
    if new_rect.yMin() != old_rect.yMin() or new_rect.yMax() != old_rect.yMax():
        reasons.append("the new outline is not in the old row")
    covered = []
    for other in grid.near(new_rect.xMin(), new_rect.yMin(), new_rect.xMax(), new_rect.yMax()):
        if other.getName() == name:
            continue
        other_box = other.getBBox()
        if (other_box.xMax() <= new_rect.xMin() or other_box.xMin() >= new_rect.xMax()
                or other_box.yMax() <= new_rect.yMin() or other_box.yMin() >= new_rect.yMax()):
            continue
        if not other.getMaster().getName().startswith(FILLER_PREFIXES):
            reasons.append(f"the new outline covers {other.getName()} ({other.getMaster().getName()})")
        else:
            covered.append(other)

    # Wires of other nets on M1 or V1 inside the new outline. Signal
    # routing starts on M2, so M1 and V1 serve pin access alone, and only
    # nets with a pin within 2 um can have them there.
    own = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
    near = {}
    reach = 2000
    for other in grid.near(new_rect.xMin() - reach, new_rect.yMin() - reach,
                           new_rect.xMax() + reach, new_rect.yMax() + reach):
        other_box = other.getBBox()
        if (other_box.xMax() < new_rect.xMin() - reach or other_box.xMin() > new_rect.xMax() + reach
                or other_box.yMax() < new_rect.yMin() - reach or other_box.yMin() > new_rect.yMax() + reach):
            continue
        for iterm in other.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() not in own and net.getSigType() not in ("POWER", "GROUND"):
                near[net.getName()] = net
    for net in near.values():
        for layer, x, y in wire_points(net):
            if (layer == "M1" or layer.startswith("V:VIA12")) and \
                    new_rect.xMin() <= x <= new_rect.xMax() and new_rect.yMin() <= y <= new_rect.yMax():
                reasons.append(f"net {net.getName()} has M1 or V1 at {x} {y} inside the new outline")
                break
    print(f"eco resize: {name}: {len(near)} nets with pins within 2 um checked for M1 and V1")
    return reasons, covered, new_rect


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python eco_resize.py IN.odb PLAN.txt OUT.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    try:
        lines = [line.split() for line in open(sys.argv[2]) if line.strip()]
    except OSError as error:
        fail(f"cannot read the plan {sys.argv[2]}: {error}")
    vdd = block.findNet("VDD")
    vss = block.findNet("VSS")
    if vdd is None or vss is None:
        fail("the block has no VDD or VSS net")
    grid = Grid(block)
    unfit = []
    resized = 0
    for fields in lines:
        if len(fields) < 3:
            fail(f"unreadable plan line: {' '.join(fields)}")
        name, old_name = fields[0], fields[1]
        inst = block.findInst(name)
        if inst is None:
            fail(f"no cell {name}")
        old_master = inst.getMaster()
        if old_master.getName() != old_name:
            fail(f"{name} is a {old_master.getName()}, not a {old_name}")
        chosen = None
        for new_name in fields[2:]:
            new_master = database.findMaster(new_name)
            if new_master is None:
                fail(f"no master {new_name}")
            reasons, covered, new_rect = check(block, grid, inst, old_master, new_master, name, old_name, new_name)
            if reasons:
                print(f"eco resize: {name} not made a {new_name}: " + "; ".join(reasons[:4]))
                unfit.append(f"{name} {new_name}")
                continue
            chosen = (new_name, new_master, covered, new_rect)
            break
        if chosen is None:
            print(f"eco resize: {name} left as {old_name}: no planned master fits")
            continue
        new_name, new_master, covered, new_rect = chosen

        # Free the gained width, swap, and fill the rest of the gap again.
        span_min = min([new_rect.xMin()] + [c.getBBox().xMin() for c in covered])
        span_max = max([new_rect.xMax()] + [c.getBBox().xMax() for c in covered])
        vt = old_name.rsplit("_", 1)[1]
        flavour = covered[0].getMaster().getName().rsplit("_", 1)[1] if covered else vt
        orient = covered[0].getOrient() if covered else inst.getOrient()
        for cell in covered:
            print(f"eco resize: removed {cell.getName()} ({cell.getMaster().getName()})")
            grid.remove(cell)
            odb.dbInst.destroy(cell)
        grid.remove(inst)
        if not inst.swapMaster(new_master):
            fail(f"swapMaster refused {name} -> {new_name}")
        grid.add(inst)
        box = inst.getBBox()
        gaps = [(span_min, box.xMin()), (box.xMax(), span_max)]
        fillers = [database.findMaster(f"FILLER_ASAP7_75t_{flavour}"),
                   database.findMaster(f"FILLERxp5_ASAP7_75t_{flavour}")]
        if None in fillers:
            fail(f"no FILLER or FILLERxp5 master of flavour {flavour}")
        count = 0
        for start, end in gaps:
            x = start
            for filler in fillers:
                while end - x >= filler.getWidth():
                    cell = odb.dbInst.create(block, filler, f"ECO_FILLER_{name}_{count}")
                    cell.setOrient(orient)
                    cell.setLocation(x, box.yMin())
                    cell.setPlacementStatus("PLACED")
                    grid.add(cell)
                    for iterm in cell.getITerms():
                        kind = iterm.getMTerm().getSigType()
                        if kind == "POWER":
                            iterm.connect(vdd)
                        elif kind == "GROUND":
                            iterm.connect(vss)
                    x += filler.getWidth()
                    count += 1
            if x != end:
                fail(f"a gap of {end - x} dbu beside {name} cannot be filled")
        print(f"eco resize: {name} {old_name} -> {new_name} at {inst.getLocation()}, {count} fillers placed again")
        resized += 1
    odb.write_db(database, sys.argv[3])
    # The sizes refused here, so that a second plan can go round them.
    unfit_file = sys.argv[3].rsplit(".", 1)[0] + ".unfit"
    with open(unfit_file, "w") as handle:
        handle.write("".join(line + "\n" for line in unfit))
    print(f"eco resize: {resized} of {len(lines)} planned cells resized; {len(unfit)} refused sizes "
          f"written to {unfit_file}; wrote {sys.argv[3]}")


main()
