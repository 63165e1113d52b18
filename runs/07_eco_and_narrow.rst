.. ============================================================================
.. 07_eco_and_narrow.rst : the routed ECO kept whole, and two ldec_narrow plans
.. ============================================================================

Routed ECO, GDS wire ends and ldec_narrow's field
=================================================

This run reused run 06's routed database of ldec (5_3_fillcell.odb, flow of
commit 6c99271, RTL 55dd8b4) and ran the ECO stages, the final report, the
GDS and the sign-off again with the flow of commit d81cfcb, on 8 threads
(sign-off on 14). ldec_narrow was rebuilt from the floorplan twice, to global
route, on 6 threads.

What run 06's sign-off left
---------------------------

The sign-off command (signoff 1.6d) on run 06's GDS, run item by item:

    fail gds/wires: 18 wires, vias or pins of the database are missing from
    the GDS: on M2 at 122.556 18.477 um, on M2 at 361.956 21.717 um, ...
    electrical: place12176/A at 344.5 ps against 320 ps at SS

Each of the 18 is the end of a path such as ``VIA23 ( 122550 * ) ( 122553 *
0 )``: a point 3 nm past the one before it, on the same line, with an
extension of 0. OpenDB draws each segment with its own ends, so the segment
up to 122550 keeps half the width (9 nm) as extension and reaches 122559;
KLayout's DEF reader joined the collinear points into one segment with the
last point's extension, so the GDS ended at 122553 (read back from the GDS
with the klayout module). scripts/def_wire_ends.py drops such redundant
points from the DEF that the GDS is streamed from, which leaves the metal of
the database as it is; it dropped 18 and left the nine similar ends whose
previous point already has an extension of 0. CI runs it on a case and on an
unreadable one, which it refuses.

The slew miss is the input of a placement buffer at the end of 173 um of
wire (47.3 fF) from a BUFx3 LVT at x = 413.7 um. With its driver swapped to
SLVT it fell to 324.7 ps, still over. A what-if on the extraction gave, for
stronger SLVT buffers, 299.4 ps (BUFx4), 284.2 (BUFx5), 274.1 (BUFx6f) and
262.4 (BUFx8). A wider cell needs its wires connected again: an incremental
detailed route of the block (a first version of this stage, not kept) took 39 GB and
had done 20% of its first pass after 16 minutes, and was stopped. So
flow/eco_resize.tcl plans the smallest buffer that brings the pin under 90%
of the limit, and flow/eco_resize.py makes it only where the wires can stay:
every via on the old pins lies on the same pin of the new master (the Y via
of place12177 at 0.153, 0.225 um lies on BUFx5's output bar), the gained
width is filler (a DECAPx2, refilled with two FILLER cells), and no other net
has M1 or V1 inside the new outline. A plan that would have covered a logic
cell and two nets' vias was refused (BUFx6f to BUFx12 at place12190).

The first sign-off of run 07
----------------------------

With those changes the sign-off of run 07's first GDS passed lvs and
electrical and found three new failures:

    routing: Corner_Spacing M2 616, M3 3867, M4 1176, ... (router checks)
    drc: V1.M2.EN.2 21507, M3.S.6 1254, M2.S.6 222, ... ("stock blocks have none")
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it
    gatesim: final/test=registers: no verdict after 20 minutes

5_3_fillcell.odb holds 129,825 patches on 45,206 nets; 5_4_eco_slow.odb and
6_final.odb held none. flow/eco.tcl extracts the routed wires and then wrote
the database, so the ECO stage had dropped every patch since run 06; run 06's
own sign-off had ended before its routing and drc checks. The ECO sessions now
write only their swaps, and flow/eco_apply.py makes them on the database as it
was read. 6_final.odb then held all 129,825 patches.

The registers run of the bench, which takes every counter across 2^16 (about
560,000 cycles, new in run 06), took 25.7 minutes alone on one core on the
final netlist (BENCH PASS), against the 20-minute time-out of a gate-level
run. The sign-off configuration doubles the time-outs (patience = 2).

ECO figures
-----------

================================================ ===========
figure (flow's extraction)                       run 07
================================================ ===========
setup at SS before / after the slow session      -9.8 / +2.4 ps
cells swapped for setup (12 swaps)               11
slew at place12176/A: LVT / SLVT / BUFx5 SLVT     344.5 / 324.7 / 284.2 ps
hold at FF, fast session                         +2.2 ps, 0 swaps
patches in 6_final.odb                           129,825
wire ends dropped from the DEF                   18
================================================ ===========

The sign-off of the final GDS is in the run table (runs/README.rst, row 07c)
and in the README.

Clock-pin slew at TT
--------------------

The clocks check, judged for the first time since run 04, passed port skew
and failed clock-pin slew at TT: 20 of 19,601 register clock pins over 60 ps,
worst 126.7 ps at u_context_map.g_row[90].trees[27]/CLK. A script on the final
database with TT Liberty and the final SPEF put them on four leaf nets: a split
leaf whose six pins spread over 45 x 44 um (one pin at 126.7 ps), the leaf of
context-map row 64's clock gate (12 pins, up to 75.1 ps) and those of table-write
pairs 1 and 3 (up to 64.7 ps). A stronger driver of the same footprint (BUFx12
LVT to SLVT, BUFx12f, BUFx16f) changed the worst of each by 1 to 4 ps, so the
slew is the leaves' wire, and the fix is a smaller leaf span on gated branches,
which needs the tree and the routing built again.

ldec_narrow
-----------

Synthesis merges the entry selects of copies 1 and 2 across slots. Of the 202
gates that take a copy-1 bank's read data, 45 also take copy 1 of another
slot on slots 0 and 3, 44 on 1 and 3, 39 on 0 and 2, 34 on 1 and 2, 16 on 0
and 1, 13 on 2 and 3; copy 2 is alike and copy 0 is not merged. In run 06's
ldec_narrow the copy-1 and copy-2 selects stood at x = 400 to 475 um, the
middle of pairs 2 to 5, and global route overflowed over pair 2.

07a: the banks paired by copy (slots 0 and 2, then 1 and 3, of copy 1 in pairs
2 and 3; the same of copy 2 in pairs 4 and 5). The copy-1 selects moved into
the channel of pair 2 (x = 350 to 375 um), as planned, but global route's
tenth iteration reported 10,006 overflowing gcells, 4,715 of them at x = 375
to 400 um, all horizontal, over the two banks between the channels of pairs 2
and 3. Those channels and the strip over them held about 4,000 cells from the
region west of the field (context-map rows among them), whose wires to the
west can cross the banks only on M6 or in the 8.5 um strip.

07b: partial placement blockages of 20% over the channels of pairs 2 to 5 and
the strip north of them, set at the floorplan and removed after global
placement (the detailed placer takes any blockage that is not soft as full).
The channels emptied (runs/ldec_narrow_cts_07b.png) and the logic filled the
region west of the field evenly. Global route still overflowed, by about
5,100 gcells in each report from the 5th to the 25th extra iteration, now
all at x = 240 to 260 um, over pair 0's west bank, spread over the whole
height: every wire between the logic region and the channels crosses that
bank, on M6 or in the strip. The run was stopped after 29 iterations.

The narrowed revision's field therefore needs an entry for the channels'
wires that does not cross a bank: the first bank's pins facing the logic
region, or less traffic into the field's west face. That plan has not been
made or run.
