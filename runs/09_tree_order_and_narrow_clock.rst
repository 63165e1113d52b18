.. ============================================================================
.. 09_tree_order_and_narrow_clock.rst : ldec to SIGNOFF OPEN, ldec_narrow field clocks
.. ============================================================================

Tree order, clock-slew ECO and ldec_narrow's field clocks
=========================================================

ldec was built from an empty build folder with the flow of commit 325d6d0
(RTL 55dd8b4) on 12 threads, through detailed routing, the ECO stages, the
GDS, the project's own checks and the whole sign-off. ldec_narrow was built
from its floorplan to global route on 3 threads beside it, with the flow of
commit ceb3b04.

What changed for ldec
---------------------

Run 08's sign-off failed hold by 2.1 ps at FF on a table-write pair, because
cts_post.tcl split the long clock leaves after it had balanced the port
registers, and split buffers landed on the port registers' branches. The
split now comes first and the port registers are balanced on the finished
tree. Run 08 also left 7 clock pins up to 64.4 ps at TT, 7% over the limit,
so both split bars stand 10% lower (36 ps estimated at SS, 40 um span). An
ECO session at TT (flow/eco.tcl, between the resize and the hold session)
swaps the driver of each clock pin over 57 ps to a faster threshold voltage.

ldec, stage by stage
--------------------

Figures (run 08, then run 09)::

    figure                                    run 08            run 09
    leaf split buffers (rounds)               660 (4)           930 (342, 81, 38, 4 leaves)
    port skew buffers                         26                33
    hold buffers at the tree, global route    5,946, 25         6,360, 773
    global route overflow                     0                 0
    global route wire (um)                    1,081,763         1,087,233
    setup, hold at global route (ps)          +19.95, stalled   +20.0, +15.0
    detailed route passes                     28,178, 3,401...  28,242, 3,611, 2,019, 39, 7, 7, 0
    detailed route time, peak memory          3 h 10 min        1 h 44 min, 39.6 GB
    routed wire (mm)                          935.6             939.1

Detailed routing took half the time of run 08 with the same first pass, on a
faster machine; the first pass is still far from the closure plan's 5,000.

The ECO stages printed::

    eco before: setup WNS -4.3 ps, TNS -6.8 ps; hold WNS -21.7 ps      (slow)
    eco after: setup WNS +11.7 ps, TNS 0.0 ps; hold WNS -21.7 ps
    eco resize: place12177 BUFx3_ASAP7_75t_SL -> BUFx8_ASAP7_75t_SL at [414234, 9720]
    eco typical before: 0 clock pins over 57.0 ps, worst 0.0 ps
    eco before: setup WNS +262.4 ps, TNS 0.0 ps; hold WNS -9.3 ps      (fast)
    eco fast: 4 cells swapped

The hold figure of the fast session (-9.3 ps) is scan_in[13] into the first
flop of chain 13, which the session times with scan_en free; sign-off holds
scan_en at 0 in func and times shift with its own constraints, and passed.
The typical session found no clock pin over 57 ps, so it made no swap. Sign-off's
clocks check put the worst clock pin at 48.3 ps at TT
(u_context_map.g_row[65].trees[27]/CLK).

Sign-off
--------

``make signoff-ldec SIGNOFF_ARGS=--record`` (signoff 1.6d) printed::

    SIGNOFF OPEN ldec (not signed off): 27 passed; open: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.01173 ns, _89083_/QN to
    g_stream[3].g_copy[0].u_bank.u_sram.u_macro/addr_in[1]
    pass slew/func/SS: 0 pins over; worst place12176/A 0.318 ns (at most 0.32)
    pass slew/func/TT (clocks): 48.304 ps (at most 60); 0 of 19601 pins over
    pass port_skew/func/SS/clk: 0.039729 ns (at most 0.05333)
    pass drop/VDD: 2.6713 % (at most 3)

Hold passed at every corner, worst +5.6 ps at FF (u_context_map.g_row[72].
trees[89] to trees[84]); the run 08 miss on the table-write pair is gone.
Setup +11.7 ps, cell area 12,583 um2, wire 939.1 mm, power 91.6 mW at TT
(macros from Liberty: an estimate). The rtl check failed as before and stays
open as a tool item (signoff/pending). runs/09_worst_paths.txt holds the
worst setup and hold paths of the sign-off's own reports.

Three sign-off runs were made on run 09. The first, inside ``make
signoff-ldec``, was stopped after its early groups: slack and electrical
passed there and failed only on their own stale rows in signoff/pending. A
timing run on the flow's final SPEF at TT put the worst clock pin at 48.3
ps, so the clocks row went too. The second, the same ``signoff run`` by hand,
failed routing and drc on the resize (below) and passed everything else but
rtl. The third, after the resize fix, is the one above.

The project's own checks of the same ``make signoff-ldec`` passed: the RTL
miter (80,967 points of the synthesized and of the final netlist, and the
planted fault refused), the scan shift of every chain (and the cut chain
refused), the four-state reset check, the write-hold proof, the target check
(70,220 cells, SLVT 5.0%) and the floorplan check, and the views of ldec
were written.

Clock figures (scripts/clock_report.tcl, extracted)::

    figure                                    SS               FF
    register insertion, mean                  507.9 ps         319.3 ps
    register insertion, spread                257.8 ps         174.1 ps
    SRAM clock pins, mean (spread)            523.2 (59.9) ps  333.2 (57.4) ps
    port registers, worst from the mean       -34.1 ps         -28.0 ps

ldec_narrow: the field's clock branches
---------------------------------------

On this flow's tree of ldec_narrow, with placement parasitics and the
platform's clock wire resistance, the worst setup paths started at the copy-2
banks (-245.4 ps), whose clocks arrived 333 ps after the mean, and at the
banks' entry-select registers, whose leaves arrived up to 420 ps late. Those
branches hang from hops of 100 to 170 um (max_length18623 to load_slew18622
to the field's leaves and SRAM clock buffers, about 120 ps each). Every such
bank had a large margin on its capture side::

    bank                         clock   launch   capture (ps, before repair)
    g_stream[1].g_copy[2]        +333.2  -245.4   +206.7
    g_stream[3].g_copy[2]        +333.9  -240.5   +181.9
    g_stream[0].g_copy[2]        +198.1  -138.8   +147.1
    g_stream[0].g_copy[0]        +9.6    +176.0   +12.0

flow/clock_balance.tcl (ldec_narrow only) moves each field branch by half
the difference between its launch and capture slack: earlier through a
buffer chain from an earlier clock net, later through delay buffers, in two
rounds. On the tree database it took setup before repair from -245.4 ps
(TNS -5,402 ps) to -58.5 ps (TNS -861 ps). In the flow it moved 28 branches,
then 9, with 240 buffers.

Figures of ldec_narrow (run 08, then run 09)::

    figure                                    run 08            run 09
    setup after the tree's repair             -87.7             +20.1
    hold after the tree's repair              \-                -34.5 (130 hold buffers)
    hold buffers at global route              64                103
    global route time (3 threads)             46 min            1 h 24 min
    global route overflow                     0                 0
    global route wire (um)                    1,427,962         1,446,696
    setup at global route                     -147.5            +19.7
    hold at global route                      -52.3 (stalled)   -16.9 (TNS -67.5 ps)

Global route ended with no overflow after extra iterations, and setup repair
met its 20 ps margin on all but one endpoint (u_turn.c3_consumed[2], +19.7
ps). Hold repair sat at -40.8 ps on g_stream[1].u_packer.g_lane[15].lane[7]
SI for about 2,000 iterations before it moved on, and ended at -16.9 ps on
u_context_map.read2_group[37][4] SI with 103 buffers; most of global route's
84 minutes went there. A separate timing run of the global-route database at
SS alone, with global route's parasitics and the platform's clock wire
resistance, found 26 endpoints below zero, the worst -60.4 ps from
u_turn.c3_go to the enables of g_stream[0]'s packer clock gates (x = 164 to
174 um, next to the register), which the flow's repair does not report. On
that path c3_go is clocked 144 ps after the gate (647.2 against 503.9 ps in
the cycle), the 896 ps of data pass a BUFx2 (place15590) driving 33.7 fF at
224 ps of slew and a NOR2x1 of 206.7 ps, and the gate's enable setup is
70.1 ps at 97.8 ps of input slew. Why the flow's repair, which loads both
corners, reports none of it is not yet found. ldec_narrow was not routed in this run: its
detailed routing would not have ended, with its sign-off, within the
session, and the machine's memory does not hold it beside ldec's sign-off.

What failed or went unchecked
-----------------------------

- The first sign-off of the run failed routing and drc on one M1 width error
  (rule M1.W.1, 414.443 9.759 um on net12176): the resize had made place12177
  a BUFx8, whose Y bar begins 4 nm inside the M1 enclosure of the V1 that the
  router had placed for the BUFx3. eco_resize.py now refuses such a size
  (BUFx12, BUFx10, BUFx8 and BUFx6f were refused on this database), and a
  third tier of sizes under the limit itself gave BUFx5 at 318.0 ps, 2 ps
  inside the limit, on wires whose estimate for the BUFx8 (293.6 ps) had
  equalled the final extraction. The ECO stages, the final stage, the GDS
  and the sign-off then ran again; the verdict above is that second run's.
- Detailed routing's first pass (28,242) is still far from the closure
  plan's 5,000.
- The packer clock-gate enables of ldec_narrow (above) were seen only in the
  separate SS timing run.
