#!/usr/bin/env python3
# ============================================================================
# def_wire_ends.py : drop redundant zero-extension wire ends before streaming
# ============================================================================
#
# The detailed router sometimes ends a path with a point a few nanometres
# past the previous one, on the same line, with an extension of 0:
#
#     VIA23 ( 122550 * ) ( 122553 * 0 )
#
# OpenDB draws each segment with its own ends, so the segment up to 122550
# keeps its default extension of half the width and the metal reaches
# 122559; the short segment lies wholly inside it. KLayout's DEF reader joins
# the collinear points into one segment and gives it the last point's
# extension, so its GDS ends at 122553 and lacks metal that the database
# has (run 06: 18 such ends on M2).
#
# Dropping the last point leaves the database's metal exactly as it is (the
# union of the two segments is the first one) and lets the GDS carry it. A
# point is dropped only if it closes a path, has an explicit extension
# smaller than half of the narrowest routing width (9 nm), lies on the line
# of the segment before it, within that segment or less than 9 nm past its
# end, and that segment's end has the default extension.
#
# usage: def_wire_ends.py IN.def OUT.def
# Fails on a NETS statement that it cannot read.

import re
import sys

HALF_WIDTH = 9  # nm, half of the 18 nm minimum width of M1 to M3 in DEF units of 1 nm


def fail(message):
    print(f"DEF WIRE ENDS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: def_wire_ends.py IN.def OUT.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        fail("the DEF has no UNITS DISTANCE MICRONS 1000 line")
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end or end.start() < start.end():
        fail("the DEF has no NETS section")

    body = text[start.end():end.start()]
    # Tokens of the section with their spans, so that edits keep the layout
    # of everything else.
    tokens = [(m.group(0), m.start(), m.end()) for m in re.finditer(r"\S+", body)]
    drops = []
    index = 0
    routing = False
    point = None          # current point of the path (x, y)
    previous = None       # point before it on the same path, or None
    last_kind = None      # 'layer', 'point', 'via'
    last_ext = None       # whether the current point had an explicit extension
    path_points = 0
    net = None
    while index < len(tokens):
        word = tokens[index][0]
        if word == "-" and not routing:
            net = tokens[index + 1][0] if index + 1 < len(tokens) else None
            index += 2
            continue
        if word == ";":
            routing = False
            index += 1
            continue
        if word == "+":
            keyword = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                index += 3  # + ROUTED LAYER
                point, previous, last_kind, path_points = None, None, "layer", 0
                continue
            routing = False
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            index += 2  # NEW LAYER
            point, previous, last_kind, path_points = None, None, "layer", 0
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if word == "RECT":
            # RECT ( dx1 dy1 dx2 dy2 ): a patch at the current point
            close = index + 1
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            index = close + 1
            last_kind = "rect"
            continue
        if word == "(":
            close = index + 1
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            if close >= len(tokens):
                fail(f"net {net}: unterminated point")
            values = [t[0] for t in tokens[index + 1:close]]
            if len(values) not in (2, 3):
                fail(f"net {net}: point with {len(values)} values: ( {' '.join(values)} )")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
            except (TypeError, ValueError):
                fail(f"net {net}: unreadable point ( {' '.join(values)} )")
            following = tokens[close + 1][0] if close + 1 < len(tokens) else ";"
            closes_path = following in ("NEW", ";", "+")
            if (closes_path and ext is not None and ext < HALF_WIDTH and last_kind == "point"
                    and point is not None and previous is not None and not last_ext
                    and path_points >= 1):
                (x1, y1), (x0, y0) = point, previous
                same_line = (y == y1 == y0) or (x == x1 == x0)
                step = abs(x - x1) + abs(y - y1)
                if same_line and 0 < step and step + ext < HALF_WIDTH:
                    # past the end or back inside the segment x0..x1
                    forward = (x - x1) * (x1 - x0) + (y - y1) * (y1 - y0) > 0
                    length = abs(x1 - x0) + abs(y1 - y0)
                    if forward or step <= length:
                        drops.append((net, x1, y1, x, y, ext, tokens[index][1], tokens[close][2]))
            previous, point = point, (x, y)
            last_kind, last_ext = "point", ext is not None
            path_points += 1
            index = close + 1
            continue
        # A via name: the point stays, the layer changes.
        if re.fullmatch(r"[A-Za-z_][\w\[\]\\.$/-]*", word):
            last_kind = "via"
            previous = point
            index += 1
            continue
        fail(f"net {net}: unexpected token {word!r}")

    pieces = []
    cursor = 0
    for net, x1, y1, x, y, ext, first, last in drops:
        pieces.append(body[cursor:first])
        cursor = last
        print(f"def_wire_ends: net {net}: dropped ( {x} {y} {ext} ) after ( {x1} {y1} )")
    pieces.append(body[cursor:])
    new_body = "".join(pieces)
    with open(sys.argv[2], "w") as out:
        out.write(text[:start.end()] + new_body + text[end.start():])
    print(f"def_wire_ends: {len(drops)} wire ends dropped")


if __name__ == "__main__":
    main()
