.. ============================================================================
.. 08_leaf_split_and_narrow_field.rst : a new tree for ldec, and ldec_narrow's field
.. ============================================================================

Clock leaves by span, padding, and ldec_narrow's field emptied
==============================================================

ldec was built again from detailed placement with the flow of commit 6f4e108
(RTL 55dd8b4, the same global placement and scan order as run 06), on 12
threads, through detailed routing, the ECO stages, the GDS and the whole
sign-off (``make signoff SIGNOFF_ARGS=--record``). ldec_narrow was built from
its floorplan to global route with a new plan of the macro field, on 3
threads beside it.

Why the leaves were over 60 ps
------------------------------

Run 07 left 19 register clock pins over 60 ps at TT (126.7 ps worst). A
script compared, on run 07's final database, each register clock pin's
extracted slew at TT (final SPEF) with the placement estimate that cts_post.tcl
had used to decide a split (SS, wires on M5). The extracted slew of a leaf was
up to 2.4 times its estimate: the 126.7 ps pin had an estimate of 52.7 ps at
SS, under the 55 ps bar. Its leaf, a split half, drove five sinks, one of them
44 um west of the buffer and a tree-balancing inverter 28 um south; the router
gave its 88.8 um span 141 um of wire, 49 um on M3, 45 on M5 and 40 on M6. The
estimate with the M2 and M3 resistance in place of M5's changed the slew by
1 ps, and global route's own parasitics (read back from the guides) gave 9.5
ps, so neither can judge a leaf. Global route keeps the clock layer range (M4
up) only for clock nets that drive no register, and 56.3 of the 101.5 mm of
clock wire lay on M2 and M3.

Over the 1,876 register leaves, every leaf over 60 ps, and all but one over 50
ps (55.8 ps), had an estimate over 40 ps at SS or a span (half perimeter of
driver and sinks) over 45 um; 227 leaves met either bar. cts_post.tcl now
splits a leaf by either bar, and judges the halves again for up to four
rounds.

Padding
-------

Run 06's map of the second pass's violations by master (clock gates 11.2 times
their share, BUFx12 2.2 times, scan flops 1.7 times) gave flow/padding.tcl:
one free site on each side of every clock gate and BUFx12, one on the right
of every scan flop, in detailed placement, the tree and global route's
repair.

ldec, stage by stage
--------------------

Figures (run 06, then run 08)::

    figure                                           run 06       run 08
    leaf split buffers (rounds)                      64 (1)       660 (246, 55, 28, 1 leaves)
    port skew buffers                                25           26
    hold buffers at the tree, global route (06; 08) 5,551, 1,399; 5,946, 25
    global route overflow                            0            0
    global route wire (um)                           1,071,926    1,081,763
    setup at global route (repair margin 20 ps)      +19.3        +19.95
    detailed route, first pass                       26,789       28,178
    first pass time (threads)                        55 min (8)   50 min (12)
    second pass                                      3,214        3,401
    detailed route total                             3 h 46 min   3 h 10 min

Hold repair at global route again ended on one endpoint it could not mend,
u_context_map.read1_group[28][10] D at -2.15 ps against its 15 ps margin,
after 1,000 iterations (18 minutes).

The second pass's violations, placed over the cells (scripts/drc_map.py):

============== ======= =========== ======= ======== ======== =======
cell type      cells   touched 06  ratio   cells 08 touched  ratio
============== ======= =========== ======= ======== ======== =======
scan flop      19,597  1,377       1.74    19,597   1,475    1.82
clock buffer   3,845   336         2.17    4,434    268      1.47
clock gate     221     100         11.23   221      66       7.24
logic          29,635  1,151       0.96    29,635   1,246    1.02
============== ======= =========== ======= ======== ======== =======

The padding took a third off the clock gates' and clock buffers' share; the
scan flops' one site on the right changed nothing, and the total rose by 6%.
The first pass stays far from the 5,000 that the closure plan asks.

Sign-off
--------

The ECO's fast session first failed: eco_apply.py found no cell
u_context_map.g_row[72].trees[89]$_DFF_P_, since eco.tcl wrote STA names and
the database escapes brackets (fixed in commit 8020742, and the ECO stages ran
again). The slow session mended setup from -15.4 to +10.6 ps (17 swaps). The
resize planned BUFx12 for place12177, the one slew miss, and could not make
it (its outline covered a NOR3x1); flow/eco_resize.tcl now plans every size
under 95% of the limit and eco_resize.py makes the first that fits, which on
this run's slow database made a BUFx8 (301.4 ps on the old wires). That
change came after the run.

``make signoff SIGNOFF_ARGS=--record`` (signoff 1.6d) printed::

    SIGNOFF FAIL ldec (not signed off): 24 passed; failed: slack, electrical;
    open: rtl, clocks
    fail hold/func/FF: -0.002123 ns, u_table_write.row_q[4]$_DFF_P_/QN to
    u_table_write.g_pair[1].row[4]$_DFF_P_/D; 1 of 39535 endpoints miss
    fail slew/func/SS: 1 pins over; worst place12176/A 0.3718 ns (at most 0.32)
    fail slew/func/TT: 64.396 ps (at most 60),
    u_context_map.g_row[40].trees[69]$_DFF_P_/CLK; 7 of 19601 pins over

Setup +10.6 ps, cell area 12,520 um2, wire 935.6 mm, power 91.6 mW at TT
(macros from Liberty: an estimate). Clock-pin slew at TT fell from 20 pins
(126.7 ps worst) to 7 (64.4 ps). Clock insertion at SS: mean 510.5 ps,
spread 250.1 ps (run 07: 507.2, 183.5); port registers within 37.7 ps of the
mean at SS. The own checks of make signoff passed (miter, scan shift, reset,
write-hold proof, targets). The leaves were split after the port registers
were balanced, so the split buffers of the table-write pairs landed on port
registers' branches; the next tree splits first and balances after. The
hold miss of 2.1 ps lies on such a pair.

ldec_narrow: the field's channels and strip held to the banks' logic
---------------------------------------------------------------------

Run 07b held global placement to 20% over the channels of pairs 2 to 5 and
the strip east of them, and global route overflowed over pair 0's west bank.
On run 07's routed ldec, 692 nets cross x = 253 um (the middle of that bank):
402 on M6 over the bank, about 25 per 5 um of height, which is what global
route's M6 capacity there allows (3 to 6 tracks per 0.57 um cell, after the
platform's 0.25 adjustment and the M6 straps), and 350 through the 18 um strip
on M2, M4 and M6. The narrowed strip of 8.5 um carries about 135 of those;
the rest has nowhere to go. Of the crossing nets, those that touch
context-map rows or table-write pairs are the largest named group: context-map
registers that global placement had put into the channels and the strip of
pairs 0 and 1, the only ones 07b left open.

Run 08 sets the same 20% partial blockages over all six channels and the
whole strip over the field (flow/macros.tcl, ldec_narrow only; removed after
global placement as before). A global-route probe on the detailed placement
(before the tree) ended with no overflow. The full flow then gave:

Figures of ldec_narrow::

    figure                                           run 08 (ldec_narrow)
    leaf split buffers                               150
    hold buffers at the tree + global route          5,572 + 64
    global route overflow                            0 (521, 92, 15, 13, 9 overflowing cells in the reports of extra iterations 5 to 25)
    global route wire                                1,427,962 um (ldec: 1,081,763)
    global route time                                46 min
    setup at global route                            -147.5 ps, TNS -2,534 ps
    hold at global route                             -52.3 ps (repair margin 15 ps) on a scan input

The field's problem is solved at global route; timing is not. After the
tree, with placement parasitics, setup was -87.7 ps (TNS -22.2 ns with the
repair margin), worst at _89087_/D; at global route the worst path starts at
g_stream[2].g_copy[2]'s macro, whose clock arrives at 888.7 ps against a mean
of about 550: its clock buffer hangs, with the SRAM clock buffers of other
banks, on the input net of one leaf buffer, and that net, driven by a
BUFx16f, has 476 ps of slew and 158 ps of wire delay.

A second tree of ldec_narrow (not kept) gave each macro buffer a driver of its
own beside that leaf buffer. Setup after the tree was worse, -103.7 ps, so the
late macro clock is not what limits ldec_narrow's setup, and the run was
stopped in global route. With the logic held out of the field, the paths from
the banks to the turn logic and back run further than in ldec; the next plan
for ldec_narrow starts from those paths at the tree. The hold miss is the scan
input of g_stream[1].g_copy[2]'s entry_select[7], chained from
g_stream[0].g_copy[2]'s entry_select[6] in the replayed order; hold repair
stayed at -52.3 ps there for 1,000 iterations, and its cause is not yet
found. ldec_narrow was not routed in
this run.
