.. ============================================================================
.. 13_narrow_route_and_useful_skew.rst : ldec_narrow routed with the new
..                                       global route, useful skew in the ECO
.. ============================================================================

ldec_narrow: detailed route of run 13a, useful skew in the ECO, sign-off
==========================================================================

Run 13a (runs/12_narrow_route_and_resize.rst, last section) built
ldec_narrow's global route again with commit c2e4a6e's order of
flow/grt_post.tcl. This run (13b) routed it in detail, ran the ECO stages,
the finish and the GDS, and signed the block off, on 12 threads. Beside it,
ldec's tree, ECO, finish and GDS were built again with the current flow, and
a clean checkout was built through global route (run 14, below).

Detailed routing
----------------

::

    passes      39,426, 6,499, 4,968, 197, 2, 2, 0 in 2 h 40 min (pin access included), peak 41.1 GB
    run 12b     39,974, 6,460, 5,241, 235, 6, 4, 4, 0 in 2 h 35 min, peak 39.9 GB

Wire length 1,265,049 um, 1,080,765 vias. The first pass's violations by
class and layer (the router's own table) are as in run 12b: M2 end-of-line
keep-outs (6,348) and rechecks (5,197) lead, then M3 rechecks (3,759) and
spacing (2,788), and M4 end-of-line keep-outs (2,526). The closure plan's
first-pass target of 5,000 and its hour of routing stay far off.

ECO stages as they stood (commit c0e6966)
-----------------------------------------

::

    eco before: setup WNS -151.8 ps, TNS -6129.6 ps; hold WNS +10.0 ps      (slow, extracted)
    eco slow: 491 cells swapped (360 net swaps), 0 pins over their slew limit
    eco after: setup WNS -18.8 ps, TNS -31.9 ps; hold WNS +10.0 ps
    eco resize setup: 15 cells planned in 156 trials; WNS -18.8 -> +9.4 ps at SS if every plan fits
    eco resize: 6 of 15 planned cells resized; 60 refused sizes
    eco resize setup round 0: 1 worst endpoints under 10 ps, WNS -3.1 ps, TNS -3.1 ps
    eco resize: 0 of 1 planned cells resized (place12581, BUFx3 to BUFx8, did not fit)
    eco typical: 1 clock driver swapped (57.5 ps to under 57 ps at TT)
    eco before: setup WNS +250.5 ps, TNS 0.0 ps; hold WNS -2.4 ps         (fast)
    eco fast: 1 cells swapped
    eco after: setup WNS +250.5 ps, TNS 0.0 ps; hold WNS -2.4 ps

The six sizes made were place12580 (BUFx3 to BUFx5) and wire25390 (BUFx4f
to BUFx6f) on the C2 path into u_turn.c2_b_tree[4], and _53444_, _54052_
(AO22x1 to AO22x2), place13061 (BUFx6f to BUFx12f) and place13059 (BUFx2 to
BUFx3) on the paths into u_turn.c3_field. The sizes that would have closed
the C2 path (place12694 to BUFx12f and larger, +1.0 ps alone) were refused:
the larger outline covers clock_balance_buffer_54 and the M1 of
clknet_2_3__leaf_clk, as in run 12.

Two misses were left, each a few ps, and neither could be mended by the
swaps and in-place resizes:

- setup at SS, -3.1 ps, u_turn.prev1[1][2] to u_turn.c2_b_tree[4] (the C2
  path). Every cell on it is SLVT and no larger drive gains 2 ps where it
  fits.
- hold at FF, -2.4 ps at g_stream[2].g_copy[0]'s addr_in[6] from
  u_table_write.g_pair[1].row[6], and -0.6 ps at addr_in[0] from _89086_. The
  short paths run through chains of BUFx2 RVT hold buffers (no slower
  threshold voltage), and the SLVT cells at their ends carry the critical
  path into addr_in too: hold24117 in RVT gave +2.5 ps of hold at FF but took
  17.7 ps of setup at SS from addr_in[6] (28.7 to 11.0 ps), and the fast
  session's rule (setup above 700 ps at FF) rightly refused it (363.9 ps).

Run 12b's hold miss (-13.6 ps on four addr_in pins of the same bank) came
from a clock-slew buffer put in after the hold repair; with c2e4a6e's order
the global route ended at +14.9 ps, and extraction took about 17 ps of it on
these SRAM pins, whose capture clock is the longest in the block (540 ps at
FF, through the balance chain of clock_balance.tcl).

Useful skew on clock leaves (commit ed3e8fd)
--------------------------------------------

Both misses sit on paths whose other end has slack to give, so the clock of
one register leaf can move instead of the data: a clock leaf buffer's next
slower threshold voltage keeps its footprint and its wires, as every other
ECO swap does. Trials in sessions of one corner on the ECO's databases
(scratch scripts, not committed) measured, for clkbuf_leaf_85_clk_regs
(BUFx12 LVT, which clocks u_turn.c2_b_tree[4]) in RVT:

- arrival at c2_b_tree[4]'s clock pin: +10.7 ps at SS, +6.7 ps at TT,
  +4.2 ps at FF;
- worst capture setup of the leaf's registers at SS: -3.1 to +6.4 ps; worst
  launch setup from them at SS: 220.0 to 208.3 ps;
- the leaf's clock-pin slew: 23.5 to 27.3 ps at SS, 17.4 to 19.3 ps at TT,
  14.6 to 15.5 ps at FF;
- worst hold on the leaf's data inputs: 40.3 to 39.4 ps at SS, 15.3 ps
  before and after at FF.

For the hold miss, the launch leaf of u_table_write.g_pair[1].row[6]
(clkbuf_4_4__f_u_table_write.g_pair[1].u_gate.gated_clk, 9 registers) in RVT
took addr_in[6] from -2.4 to +0.3 ps at FF, for 9.3 ps of its launches'
setup at SS (396.4 to 387.1 ps).

flow/eco.tcl now does both, each swap kept only inside its guards:

- a slow session with -skew 1, after the resizes: for each register that
  still misses setup, its clock leaf buffer one threshold voltage slower, if
  the endpoint gains, the worst slack does not fall, every register on the
  leaf keeps the 10 ps margin as a launch point and 20 ps of hold at SS on
  its data inputs, and no register on the leaf has a port on its D or Q net
  and no clock gate hangs on it;
- in the fast session, after the swaps: for each hold miss launched by a
  register, that register's leaf buffer one threshold voltage slower, if the
  endpoint gains, the worst hold does not fall, the leaf's registers keep the
  margin of hold (or lose none), and each keeps 400 ps of setup at FF as a
  launch point, with the same port and clock-gate exclusions. The script's
  comment calls the 1.48 of addr_in[6] the ratio of its data paths; it is the
  ratio of the period less the slack (1,066.6 - 28.7 = 1,037.9 ps at SS
  against 1,066.6 - 363.9 = 702.7 ps at FF), by which 400 ps at FF stands for
  about 80 ps at SS, against a shift of about 10 ps there. That ratio is one
  path's, not a bound.

The step that finds the misses takes each path's pins by name before any
swap: a first form that kept the paths crashed (segmentation fault) after
its first replacement, as eco_resize.tcl's did in run 12.

The ECO stages of ed3e8fd printed (make of ldec_narrow's 6_final.gds; the
slow, resize and typical sessions as above)::

    eco skew swap: clkbuf_leaf_85_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R:
        u_turn.c2_b_tree[4]$_DFF_P_/D -3.1 -> 6.4 ps, worst -3.1 -> 6.4 ps, leaf launch 220.0 -> 208.3 ps, leaf hold 40.3 -> 39.4 ps
    eco after: setup WNS +6.4 ps, TNS 0.0 ps; hold WNS +10.0 ps             (slow, -skew 1)
    eco hold skew swap: clkbuf_4_4__f_u_table_write.g_pair[1].u_gate.gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R:
        .../addr_in[6] -2.4 -> 0.3 ps, worst -2.4 -> -0.6 ps, leaf launch setup 739.1 -> 735.9 ps, leaf hold 16.3 -> 16.3 ps
    eco hold skew swap: clkbuf_leaf_263_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R:
        .../addr_in[0] -0.6 -> 1.3 ps, worst -0.6 -> 0.3 ps, leaf launch setup 634.4 -> 629.5 ps, leaf hold 16.3 -> 13.6 ps
    eco after: setup WNS +250.5 ps, TNS 0.0 ps; hold WNS +0.3 ps            (fast)

That make's fast session ran a draft of the step that differed from the
committed one only in the message for a miss that starts at a port; the
committed script, run again by hand on the same input, wrote the same three
swaps.

Sign-off of run 13b
-------------------

``signoff run signoff/ldec_narrow.toml -j 12 --record`` (signoff 1.6d, 30 min;
runs/signoff.csv renewed) gave SIGNOFF OPEN with 28 checks passed and only
the rtl check open, the tool item of signoff/pending::

    PASS  slack       setup/func/SS: 0.006436 ns, u_turn.prev1[1][3]$_DFF_P_/QN to u_turn.c2_b_tree[4]$_DFF_P_/D
                      hold/func/FF: 0.000344 ns, u_table_write.g_pair[1].row[6]$_DFF_P_/QN to
                      g_stream[2].g_copy[0].u_bank.u_sram.u_macro/addr_in[6]; hold/func/SS: 0.009988 ns
    PASS  electrical  slew/func/SS: 0 pins over; worst u_context_map.g_row[26].trees[68]$_DFF_P_/SI 0.308 ns
    PASS  clocks      port_skew/func/clk: 27.4 ps (SS), 30.6 ps (TT), 33.0 ps (FF), at most 53.3;
                      slew/func/TT: 56.26 ps (u_context_map.g_row[51].trees[14]), at most 60
    PASS  ir          VDD 2.536 % at clock_balance_buffer_209, VSS 2.7364 % at clock_balance_buffer_207
    PASS  routing, drc, lvs, frozen, equiv, gatesim, mutants, power (95.24 mW at TT, an estimate), goals and the rest
    OPEN  rtl         2334 of 19378 registers, 112 of 1668 macro inputs, 214 and 188 registers without a partner
    figures: setup_slack_ns=0.006436 hold_slack_ns=0.000344 cell_area_um2=13073 wire_length_um=1.265e+06 power_mw=95.24
    SIGNOFF OPEN ldec_narrow (not signed off): 28 passed; open: rtl

The sign-off's setup and hold equal the ECO sessions' estimates (+6.4 ps,
+0.3 ps). Hold at FF holds by 0.3 ps, under the fast session's 5 ps margin:
it is met, with nothing to spare, on the SRAM address pins of
g_stream[2].g_copy[0]. runs/13_narrow_worst_paths.txt holds the worst setup
path at SS and the worst hold path at FF (excerpts of the sign-off's timing
reports); the capture clock of the first runs through clkbuf_leaf_85_clk_regs
in RVT, the launch clock of the second through
clkbuf_4_4__f_u_table_write.g_pair[1].u_gate.gated_clk in RVT.

The project's own checks of ``make signoff-narrow`` were run one by one on
this database with the commands of the Makefile's recipe (views with make -o
on the GDS, since the routed stages had been made by hand-started makes):

- scripts/check_rtl_miter.sh on 6_final.v: ``RTL MITER PASS: 80967 points of
  6_final.v equal the RTL (210 s)``
- scripts/scan_shift.py: ``SCAN SHIFT PASS`` (16 chains, 19,597 scan flops)
- scripts/check_floorplan.tcl against ldec's final database: all targets
  met, 398 north pins in ldec's order, no pin on the east edge, 5.9% of
  74,752 cells SLVT
- make compare-pins PIN_STAGE=6_final: the revision keeps ldec's pins
- make narrow-views: every view written, each Liberty view in a session of
  its own

What is left for ldec_narrow: the rtl check (a tool item), and margins of
6.4 ps (setup, the C2 path) and 0.3 ps (hold at FF, SRAM address pins)
that any change of the layout may take.

Run 14: ldec with the current flow, and a clean checkout to global route
--------------------------------------------------------------------------

ldec's stages had last been built by the flows of commits 325d6d0 (through
detailed routing) and 9056ac6 (ECO), and the tree's scripts have changed
since (for ldec_narrow). In this run:

- ldec's tree was built again by the current flow/cts_pre.tcl,
  flow/cts_post.tcl and flow/clock_balance.tcl: 4_1_cts.odb and 4_cts.sdc
  are byte for byte run 09's.
- A clean checkout of commit a9bf368 (git clone, empty build folder) built
  ldec through global route with make: 1_synth.odb, 2_floorplan.odb,
  3_place.odb, 4_cts.odb and 5_1_grt.odb are byte for byte run 09's (the
  synthesized Verilog differs only in its src attributes, which hold the
  checkout's path).
- ldec's ECO stages, finish and GDS were run again on run 09's routed
  database with the ECO of commits 3a4956c and ed3e8fd: the setup plan found
  nothing under its margin, the skew session no setup miss, and the fast
  session's hold misses all start at scan_in ports (6 under 0 ps in the
  ECO's own view, which times the shift paths that sign-off times in its
  shift mode), so no leaf was swapped. 5_route.odb, 6_final.odb, 6_final.v,
  6_final.def and 6_final.sdc are byte for byte run 09's, 6_final.spef
  differs only in its date line, and 6_final.gds only in its records' dates.

So run 09's sign-off of ldec stands for the flow of commit ed3e8fd.

The same clean checkout then built ldec_narrow through global route (79 min
for the global route): 1_synth.odb, 2_floorplan.odb, 3_place.odb and
4_cts.odb are byte for byte run 13a's, and grt_post.tcl printed the same
figures (``grt_post after: 0 slew, 0 capacitance violations; setup WNS
-115.8 ps; hold WNS +14.9 ps``). Its 5_1_grt.odb is not byte for byte run
13a's; an OpenDB comparison (scratch script) found the same 81,085 cells with
the same masters, places and orientations and the same connections of all
75,515 nets, and did not compare the global-route data. The clean checkout then routed ldec in detail (make of its
5_3_fillcell.odb, 12 threads, 1 h 25 min, peak 40.4 GB; passes 28,242,
3,611, 2,019, 39, 7, 7, 0, as in run 09): 5_2_route.odb and
5_3_fillcell.odb are byte for byte run 09's. Its build goes on as ``make
signoff`` in that checkout: ldec_narrow's detailed route, the ECO stages of
both revisions, their finish and GDS, and both sign-offs are left.
