.. ============================================================================
.. 05_closure_pass.rst : port skew, clock slew and the routed-database ECO
.. ============================================================================

Closure pass on the frozen RTL
==============================

This run rebuilt ldec from synthesis with the flow of commit 1540961 (RTL
55dd8b4, unchanged since the freeze) and the changes below. Placement, the
tree and global route ran on 8 threads, detailed routing on 10. Detailed
routing was stopped in its third pass, since it could not end before the
session did, so the run has no routed database, ECO, GDS or sign-off.

Changes since run 04
--------------------

Run 04 missed four items. The flow now answers three of them before routing
and one after it.

============================== ============================================
cause in run 04                change
============================== ============================================
setup -44.6 ps and hold -2.0   repair aims at +20 ps setup and +15 ps hold
ps on extracted parasitics,    (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN),
with +0.46 and +10.0 at        and an ECO stage swaps threshold voltages
global route                   on the routed database (flow/eco.tcl)
gated branches of the port     cts_post.tcl delays each such clock gate
registers 84.8 ps ahead of     with BUFx2 cells until its earliest port
the mean at SS                 register is within 15 ps of the mean
clock-pin slew 116 ps at TT    cts_post.tcl splits every leaf over 55 ps
behind clock gates whose       at SS into two BUFx12 halves; ICG cells may
registers are spread wide      be resized (only the DC variants stay barred)
============================== ============================================

After the tree, with placement parasitics, scripts/clock_report.tcl gave:

================================================ ========= =========
figure                                           before    after
================================================ ========= =========
worst clk port register from the mean, SS        -72.6     -20.8
worst clk port register from the mean, TT        -55.9     -15.5
register clock pins over 60 ps of slew at TT     78        0
port skew buffers / leaf split buffers           0 / 0     26 / 62
================================================ ========= =========

Global route had no overflow and ended at setup +20.3 ps and hold +15.0 ps,
after 1,136 hold buffers. Its hold repair spent 780 iterations on one scan
input (10.1 ps of real slack) before it finished.

Detailed routing
----------------

Detailed routing peaked at 37.7 GB on 10 threads. Its passes went as below,
close to run 04's (33,970 and 4,182 after the first two).

================== =============== ====================
pass               violations      time on 10 threads
================== =============== ====================
first              33,500          about 50 min
second             4,353           about 65 min
third              3,284 at 70%    stopped after 44 min
================== =============== ====================

Checks of this commit's changes
-------------------------------

flow/eco.tcl ran on the database after the tree with placement parasitics in
place of extraction: at SS, 8 swaps took setup from -10.0 to +12.7 ps; at FF,
111 swaps in four rounds took hold from -10.0 to -5.8 ps, where the remaining
paths had no cell left to swap. Walking paths through `get_property points`
crashed OpenSTA (signal 11 in PathExpanded), so the script walks back from
each endpoint through the input with the least hold slack.

The rtl check, run alone on the synthesized netlist of this RTL, failed with
the same figures as run 04 (12 registers and 16 SRAM address pins different,
2,320 unmatched). The differing points are the fan-out of u_turn's slot
arrays, which the synthesized netlist names as one flat word and the check's
reading of the RTL names by element. A miter of the two, paired by element,
reduced all 21,914 register, macro, clock-gate and output points to constant
0 (signoff/pending, ldec:rtl).

Open
----

The scan inputs have no port buffer: after the tree, scan_in[1], [2] and [3]
drove a flop's SI straight from the pin (the others got hold buffers).
scan_stitch.tcl now puts a buffer at every scan input, as at the outputs; it
has run through placement only (CI flow). The next run rebuilds from
placement and routes to GDS.

Layout
------

runs/ldec_global_route_05.png shows the global-routed database of this run
(scripts/layout_picture.py, 1.5 pixels per um): macros in blue, scan flops in
orange, other cells in green, pins in red.
