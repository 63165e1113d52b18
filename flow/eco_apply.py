# ============================================================================
# eco_apply.py : make an ECO session's threshold-voltage swaps on the database
# ============================================================================
#
# openroad -python flow/eco_apply.py IN.odb SWAPS OUT.odb
#
# flow/eco.tcl times the routed database on its own extraction, which drops
# the router's patches from the database in memory, and so writes only the
# swaps it chose, one line a cell: "name master_before master_after". They are
# made here on the database as it was read, whose wires and patches stay as
# they are. A swap keeps the footprint and the pins (threshold-voltage
# flavours of one cell). A line that cannot be read, a missing cell or
# master, a cell whose master is not the one named, or two masters of
# different size fails the stage.

import sys

import odb


def fail(message):
    print(f"ECO FAIL apply: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python eco_apply.py IN.odb SWAPS OUT.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    try:
        lines = [line.split() for line in open(sys.argv[2]) if line.strip()]
    except OSError as error:
        fail(f"cannot read {sys.argv[2]}: {error}")
    for fields in lines:
        if len(fields) != 3:
            fail(f"unreadable line: {' '.join(fields)}")
        name, before, after = fields
        inst = block.findInst(name)
        if inst is None:
            fail(f"no cell {name}")
        if inst.getMaster().getName() != before:
            fail(f"{name} is a {inst.getMaster().getName()}, not a {before}")
        master = database.findMaster(after)
        if master is None:
            fail(f"no master {after}")
        old = inst.getMaster()
        if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
            fail(f"{before} and {after} differ in size")
        if not inst.swapMaster(master):
            fail(f"swapMaster refused {name} -> {after}")
    odb.write_db(database, sys.argv[3])
    print(f"eco apply: {len(lines)} swaps made; wrote {sys.argv[3]}")


main()
