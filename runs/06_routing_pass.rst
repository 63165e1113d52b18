.. ============================================================================
.. 06_routing_pass.rst : placement density, M2 capacity and the routed ECO
.. ============================================================================

Routing pass on the frozen RTL
==============================

This run rebuilt ldec from the floorplan with the flow of commit 7770ee9 (RTL
55dd8b4, unchanged since the freeze, synthesis reused). Every stage ran on 10
threads. ldec_narrow ran beside it through the clock tree and into global
route on 4 threads.

Changes since run 05
--------------------

Run 05's first detailed-route pass found 33,500 violations, 15,300 of them on
M2, which held 17% of the wire. Its layout picture showed the logic packed
between x = 70 and 240 um at a placement density of 0.474, with the west
70 um nearly empty.

============================== ============================================
cause in run 05                change
============================== ============================================
logic packed at 0.474 while    PLACE_DENSITY 0.40, from the free area west
the west of the region stood   of the macro field (24,835 um2) and the
empty                          11,225 um2 of movable cells
M2 crowded by global routes    grt_pre.tcl sets M2's global-route
as well as by pin access       adjustment to 0.50 (the others stay 0.25)
33 slew misses up to 422 ps    SLEW_MARGIN and CAP_MARGIN of 25% for
once extracted                 repair_design at every stage
============================== ============================================

The run's figures up to global route are below.

================================================ ========= =========
figure                                           run 05    run 06
================================================ ========= =========
global placement target density                  0.474     0.400
hold buffers after the tree / at global route    5,388 /   5,551 /
                                                 1,136     1,399
setup at global route (ps)                       +20.3     +19.3
hold at global route (ps)                        +15.0     +14.3
global-route demand, M2 / M3 (tracks)            287,692 / 264,862 /
                                                 527,561   595,519
global-route overflow                            0         0
worst clk port register from the mean, SS        -20.8     -37.0
worst clk port register from the mean, TT        -15.5     -31.1
clk register spread after the tree, SS           174.8     140.0
SRAM clock pins' mean after the register mean    +31.4     +29.4
register clock pins over 60 ps of slew, TT       0         0
first detailed-route pass, violations            33,500    26,789
================================================ ========= =========

The clock figures are from scripts/clock_report.tcl on the database after the
tree, with placement parasitics. Mean insertion at SS was 511.8 ps, inside the
specification's 520 ps.

The first pass's violations by class and layer were as below. M2 still holds
half of them, mostly end-of-line keep-outs and rechecks, so the fall came
mainly from the spread of the cells, not from M2's capacity.

============== ===== ===== ===== ===== ===== ===== ===== =====
class          M1    M2    V2    M3    V3    M4    V4    M5
============== ===== ===== ===== ===== ===== ===== ===== =====
eolKeepOut     0     5,499 0     943   0     785   0     159
Recheck        30    4,205 0     2,820 0     868   0     198
Short          0     2,303 161   1,080 40    412   90    334
Metal Spacing  754   625   0     1,900 0     635   0     471
EOL            0     828   0     256   0     140   0     39
CutSpcTbl      0     0     0     0     345   0     488   0
============== ===== ===== ===== ===== ===== ===== ===== =====

The router wrote no violation report after its first pass, despite
-drc_report_iter_step 1; its first report follows the second pass, which
ended at 3,214 violations (run 05: 4,353). scripts/drc_map.py places that
report's violations over the cells of the global-routed database and counts
the cells that each one touches:

============== ======= ======== =========== ======== =======
cell type      cells   share    touched     share    ratio
============== ======= ======== =========== ======== =======
logic          29,635  39.0%    1,151       37.6%    0.96
scan flop      19,597  25.8%    1,377       45.0%    1.74
hold buffer    6,950   9.2%     33          1.1%     0.12
other buffer   5,927   7.8%     40          1.3%     0.17
clock buffer   3,845   5.1%     336         11.0%    2.17
clock gate     221     0.3%     100         3.3%     11.23
============== ======= ======== =========== ======== =======

2,602 of the 3,214 lie in the logic west of the field, spread evenly from
x = 70 to 240 um (236 to 412 in each 24 um bin), with no hot spot in the
density map. The hold buffers are nearly free of them. The clock gates
(ICGx1), the BUFx12 clock buffers and the scan flops (SDFHx1) are where pin
access fails, so the next placement pads those three masters.
runs/ldec_drc_pass2_06.png shows the violations by class over the cells
(top) and the cell density (bottom, white 0 to red 1 per 2.7 um bin).

Detailed routing and the ECO
----------------------------

Detailed routing ended with 0 violations after 3 h 39 min on 10 threads
(pin access included), at a peak of 37.9 GB. The wire is 928 mm with 844,877
vias (run 05's first pass: 872 mm).

================== =============== ====================
pass               violations      time
================== =============== ====================
first              26,789          55 min
second             3,214           81 min
third              1,711           47 min
fourth and on      45, 9, 8, 8, 0  about 35 min
================== =============== ====================

flow/eco.tcl ran on the routed database for the first time, and needed two
fixes. extract_parasitics alone left the timer without parasitics, so the
first session saw setup +244.6 ps at SS; with the extraction written and read
back as SPEF it saw:

    eco before: setup WNS -9.8 ps, TNS -9.8 ps; hold WNS +10.8 ps

repair_timing's threshold-voltage swap then stopped with signal 11 in
grt::GRouteDbCbk::instItermsDirty, called from dbInst::swapMaster, so the slow
session now walks each long path itself and swaps one cell of it to a faster
threshold voltage:

    eco slow: 12 cells swapped
    eco after: setup WNS +2.4 ps, TNS 0.0 ps; hold WNS +10.8 ps

The fast session, at FF, found 39 endpoints under its 5 ps margin but no cell
on their paths with LVT or SLVT and 700 ps of setup slack, so it swapped none
and left hold at +2.2 ps. The fast session also stopped once on an output
port (STA-0100 from get_nets -of_objects), which it now resolves by name.

Wire RC against the extraction
------------------------------

scripts/rc_fit.py fitted per-layer resistance and capacitance to the routed
DEF and the extracted SPEF of this run, over the 5,923 nets of at least
20 um whose names it matched in both files. It was not applied to the flow:
its errors per net are large (median 14.7% for C, 10.7% for R) and most nets
went unmatched.

====== =========== =========== ============ ============
layer  C fitted    C platform  R fitted     R platform
       fF/um       fF/um       kohm/um      kohm/um
====== =========== =========== ============ ============
M2     0.176       0.185       0.0215       0.0462
M3     0.181       0.154       0.0198       0.0363
M4     0.178       0.189       0.0169       0.0203
M5     0.206       0.172       0.0171       0.0193
====== =========== =========== ============ ============

If the fit holds on all nets, global route overstates M2 and M3 resistance by
about half and understates M3 and M5 capacitance by a fifth.

Start-point TNS
---------------

Setup repair reports a start-point TNS of about -20.8 ns that never moves.
On run 05's database after the tree, the negative start-point slacks sum to
-20,950 ps over 13 pins: nine AHB inputs at -2,315.6 ps each (ahb_hburst,
ahb_hprot, ahb_hmastlock, ahb_htrans[0]) and four clock pins of a few ps.
Those inputs drive nothing, since the slave ignores them (the unread_input
entry of the sign-off configuration), so their slack is their arrival
against no required time. No constraint is wrong and nothing needs repair.

ldec_narrow
-----------

ldec_narrow was placed and its tree built from the same netlist. Its global
route could not remove its overflow in 30 extra iterations, dropped the
tree's non-default rules and started 30 more, and was stopped to leave
memory to ldec's detailed routing. Its congestion reports put 776 of the 1,097
overflowing cells of the 25th iteration at x = 350 to 400 um below the macro
tops, that is in the channel of the third pair (copies 1 and 2 of stream 0),
where the read data of those banks leave the field. The strip north of the
field, which carries much of that traffic in ldec, is 8.5 um there against
18 um.

Verification beside the run
---------------------------

The bench gained a counters case that takes every counter across its 16-bit
boundary (LITERALS across 2^17), STALL_TURNS checked exactly where the model
predicts it, a counter clear that meets a counting event, the round-robin
bound of four transfers on lit and fe_end, and one transfer per cycle on
fe_word and fe_desc. Each new check failed once on a planted fault (the
patches in tests/cases/, run on a copy of the RTL). The sign-off groups
bench, coverage and mutants then gave:

=========================== ================ ================
figure                      run 04           this commit
=========================== ================ ================
mutants, all / control      27 of 30 / 20    29 of 30 / 20
lines / branches covered    99.0% / 99.0%    99.57% / 99.66%
=========================== ================ ================

The one survivor is a wd_in bit of an SRAM stuck at 1. Counters were taken
across 2^16, not wrapped at 2^32, which would take about 4 x 10^9 events.

A check that fe_word_ready and fe_desc_ready are high while the slot has room
fails on the frozen RTL: in the ends run, ready was low with room in 14 slot
cycles on fe_word and 8 on fe_desc, because ready allows for a word in flight
whenever it was high in the cycle before. It runs as scripts/check_ready_rule.sh
(+strict_ready), outside the sign-off's runs, and CI requires it to fail until
the RTL changes (signoff/pending, ready_rule). tests/cases/ready_when_room.patch
makes it pass, at the cost of the input pins reaching ready's register.

scripts/check_rtl_miter.sh now stands in for the rtl check: it proved all
80,967 points of the synthesized netlist equal to the RTL (393 s) and refused
the netlist with u_regs.scratch[5]'s next state inverted (360 s). Keeping
flip-flop names through synthesis (splitnets and rename before dfflibmap, by a
wrapped synthesis script) changed no register name, so the rtl check failed as
before, and the wrapper was not kept.

Sign-off
--------

make signoff ran on the GDS of commit 6c99271. The session ended before the
sign-off command had finished gatesim, rtl, routing, drc, ir, clocks, sdc,
constrained, exceptions, mutants and goals. The checks that finished gave:

=========== ====== ===============================================================
check       result figure
=========== ====== ===============================================================
slack       pass   setup +2.4 ps at SS (func), +272.7 ps (shift); hold +7.3 ps at FF,
                   +10.8 ps at SS; its one failed item was the stale pending row
electrical  open   place12176/A 344.5 ps against 320 ps at SS, both modes
lvs         fail   18 M2 wires, vias or pins of the database missing from the GDS
power       pass
equiv       pass   compared with scan_en = 0
others      pass   size, structure, placement, design, grid, bench, crossings,
                   coverage, macros, parasitics, corners, lock
=========== ====== ===============================================================

The project's own checks in make signoff: the RTL miter passed on the
synthesized and the final netlists and refused the planted fault; the
clock report gave port registers within 32.8 ps (SS) and 24.4 ps (FF) of the
mean, extracted, and a mean insertion of 507.2 ps at SS; the targets check,
the floorplan check on the final database, the scan shift of all 16 chains
(and the cut chain refused), the four-state reset check and the write-data
hold proof passed. The hand-off views of ldec (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC, pin list) were written; they were not checked against
anything.

The lvs miss is new since run 04 and has not been looked into. The next
placement pads the clock gates, clock buffers and scan flops (see the second
routing pass above), and the next run needs a whole sign-off.
