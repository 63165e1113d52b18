.. ============================================================================
.. integration.rst : notes for chip integration of ldec
.. ============================================================================

=========================
Integration notes
=========================

.. sectnum::

Block
=====

ldec is a flat hard block with twelve fakeram_256x128 macros inside it. The
chip carries sixteen copies. Each copy has its own front-end, copy-engine and
AHB-Lite connections, and no signal passes between copies.

Two revisions are built from one frozen netlist and signed off against the
same limits: ldec, and ldec_narrow, which gives up a strip along the north
edge to the front end. The cell is named ldec in both, so a chip uses one
revision or the other, never both. Every port, clock, reset, budget and scan
chain below holds for either revision unless a difference is stated.

Outlines
========

The two outlines are compared below. Both cores start 2.16 um inside the die
on every side, and both keep the die origin at the south-west corner.

================================= ==================== ====================
item                              ldec                 ldec_narrow
================================= ==================== ====================
die                               536.868 x 108.27 um  536.868 x 98.82 um
die area                          58,127 um2           53,053 um2
core                              532.548 x 103.95 um  532.548 x 94.5 um
rows of 0.27 um                   385                  350
starting utilization              50%                  55%
rows north of the macro field     17.95 um             8.5 um
================================= ==================== ====================

The width, the south edge and the macro field at the east end are the same
in both. The narrowed revision loses rows only along the north edge.

Pins
====

Placement
---------

Every signal pin is a shape of its layer's minimum width, 0.2 um long, set
against the die edge on a routing track. The pin groups are listed below,
with the span in um over which each group is spread evenly. Spans are
measured from the die origin, along x on the north and south edges and along
y on the west edge.

====== ========= ====== ============== ====== ===============================
edge   group     layer  span (um)      pins   first and last pin
====== ========= ====== ============== ====== ===============================
north  fe_end    M5     30 to 46       36     fe_end_valid, fe_end_ready
north  fe_desc   M5     48 to 88       85     fe_desc_valid, fe_desc_ready[3]
north  fe_word   M5     92 to 160      136    fe_word_valid, fe_word_ready[3]
north  fe_table  M5     166 to 236     141    fe_table_valid, fe_table_ready
south  lit       M5     70 to 140      138    lit_valid, lit_ready
west   scan      M4     6 to 22        33     scan_en, scan_out[15]
west   ahb_out   M4     26 to 42       34     ahb_hreadyout, ahb_hrdata[31]
west   clocks    M4     45 to 51       4      clk, hresetn
west   ahb_in    M4     54 to 84       60     ahb_hsel, ahb_hready
====== ========= ====== ============== ====== ===============================

That makes 398 north, 138 south and 131 west pins, 667 in all. The east
edge has no pins. No north pin lies over the macro field, whose halo starts
at about 241 um, and every west pin lies below 96.66 um, the north core edge
of ldec_narrow. The exact coordinates of every pin are in the pin list of
each revision (section Hand-off views).

Differences between the revisions
---------------------------------

Only the north pins move, with the edge. Their order, x positions and layer
are kept, and their centres lie 0.1 um below the die edge (y = 108.17 um in
ldec, 98.72 um in ldec_narrow). South and west pins keep their exact
coordinates and layers, so a neighbour's pin plan holds for either revision.

make compare-pins writes the pin list of each revision from its database
and compares them with scripts/compare_pins.py. It fails if a south, west or
east pin changes layer or coordinates, if a north pin changes layer or x, if
the north order differs, if a pin is added or lost, or if any pin sits on
the east edge. It ran on the final databases of both revisions inside make
signoff-narrow of run 21 (commit a4cdf32), and every check passed for all
669 pins, the two supply pins included:
the same 669 pins, 138 south and 131 west pins with the same layer and
coordinates, 398 north pins with the same layer, x and order, 99 supply
shapes with the same layer and x, and no pin on the east edge. make compare-pins-fault shows that a list with one south pin
moved by one M5 track (48 nm) and two north pins exchanged is refused.

Power
=====

VDD and VSS are block pins on M9, and their shapes are the M9 straps of the
power mesh. The same 49 VDD and 50 VSS straps stand at the same x positions
in both revisions, and each runs over the full core height of its outline.
M8 and M9 carry power only, and the block routes signals on M1 to M7.

The chip's bumps feed the M9 straps. Sign-off assumes one bump every 50 um
on each rail, at x = 25 + 50k um from the die origin, with the rails in
alternate rows 25 um apart (VDD at y = 25 and 75 um, VSS at y = 50 and
100 um). The chip must place the block so that its bumps land there, or the
IR drop must be analysed again with the actual feed points. A row counts
while its 16 um pads overlap the die, and each M9 strap under a pad is fed
at the pad's centre or at the strap's end nearest to it
(scripts/power_sources.tcl). The feed points that follow from this are
listed below.

============ ============== ============== ==================================
revision     VDD points     VSS points     IR drop
============ ============== ============== ==================================
ldec         34 (2 rows)    32 (2 rows)    2.66% VDD, 2.90% VSS in run 20
ldec_narrow  34 (2 rows)    32 (2 rows)    2.15% VDD, 2.64% VSS in run 21
============ ============== ============== ==================================

The centres of the VSS pads at y = 100 um lie 1.18 um past the north edge
of ldec_narrow's 98.82 um die, and the pads cover its top 6.8 um, so that
row feeds the VSS straps at their north ends (y = 96.669 um). In ldec the
VSS drop peaks at a clock buffer at x = 262.4 um, where the rail of a row of
the first channel of the SRAM field runs 5.4 um west of the channel's only
VSS strap and is fed from one end. ldec_narrow's flow moves the clock
drivers on such rail ends next to a strap before the global route, and its
VSS drop peaks at x = 417.7 um. The IR drop limit of 3% per rail is
the block's own share, from the bumps to the cells, and the chip budgets the
drop above the bumps. Each SRAM is taken at 3 mW.

Clocks
======

The two clocks are listed below. The chip provides both at the west edge.

====== ========== =========================================================
clock  period     source and relation
====== ========== =========================================================
clk    1.0666 ns  one eighth of the 7,500 MT/s memory fabric rate
hclk   4.0 ns     AHB-Lite fabric clock, asynchronous to clk
====== ========== =========================================================

Every port register is clocked within 53 ps of the block's mean clock
arrival (5% of the period), and the port budgets in the specification count
from that mean. In shift mode both clocks run at 100 MHz. Each revision has
its own clock tree, so its insertion delay is given by its own Liberty model.

Resets
======

rst_n may be asserted without a clock and must stay low for at least three
hclk cycles. hresetn is asserted asynchronously and released on a rising
edge of hclk, as AMBA requires, and must be low for at least two hclk edges.
The interface specification gives what each reset does alone, in particular
that the tables and context maps are not cleared, so the front end writes
them again after a power-up.

Ports and timing
================

The port budgets are given below. They are the same for both revisions.
Every port is driven through a BUFx4 and loaded with 10 fF at sign-off.

=========== ======== =========== ===========================================
ports       edge     clock       input and output delay
=========== ======== =========== ===========================================
fe\_*       north    clk         400 ps each way
lit\_*      south    clk         430 ps each way
ahb\_*      west     hclk        2.2 ns each way
hresetn     west     hclk        2.2 ns input
scan\_*     west     clk, hclk   500 ps in func, 3.0 ns in shift
=========== ======== =========== ===========================================

Some inputs pass through a few gates inside the block before their first
flip-flop, and the core's ready outputs through one gate after their last.
The interface specification lists these ports (section Ports), and the
budgets above apply to them unchanged.

Test
====

scan_en, scan_in[15:0] and scan_out[15:0] are on the west edge. Chains 0 to
14 shift on clk and chain 15 on hclk, and ASAP7's SDFH flip-flops have only
an inverted output, so the chains invert. ldec_narrow replays the chain order
of ldec, so both revisions have the same chains. The scan report of each
revision lists every chain's length and polarity. scan_en also opens every
clock gate and disables every SRAM, so a shift neither reads nor writes the
pools, which keep their contents. The context maps are flip-flops on the scan
chains and must be written again after a shift.

Hand-off views
==============

Contents
--------

Each revision is handed over in a folder of its own, written by
make views (build/views/ldec) and make narrow-views
(build/views/ldec_narrow). Both folders hold the files below, named after
the cell.

================= ==========================================================
file              contents
================= ==========================================================
ldec.gds          layout
ldec.lef          abstract, with the occupied layers bloated
ldec_slow.lib     timing model at SS (0.63 V, 100 C)
ldec_fast.lib     timing model at FF
ldec.v            netlist
ldec.spef         parasitics extracted by the flow
ldec_func.sdc     functional constraints
ldec_shift.sdc    scan shift constraints
ldec_pins.txt     every pin shape with its direction, edge, layer and centre
================= ==========================================================

Timing models
-------------

Each model is written in a session with one corner loaded, so that the fast
model keeps the fast clock-to-output times, and from the functional SDC
without its driving cell, which the model would otherwise count into every
arc. scan_en is held at 0. The models carry the clock tree's insertion delay
from the clock pins.

The fakeram_256x128 Liberty is typical only, and the same typical data is
read at both corners. Sign-off derates it by 10%, but the data are not a
corner characterization, so every figure of a path through a macro is an
estimate. The port arcs should not depend on it, because no path from an
input or to an output passes through a macro, but this has not been checked
on a written model.

Checks of each view
-------------------

The table below gives what each view has been checked against. Run 20 wrote
ldec's views from the build of the flow of commit 30fcc75 (``make views``
inside ``make signoff-ldec``), and run 21 wrote ldec_narrow's from its
final databases (``make narrow-views`` inside ``make signoff-narrow``, commit
a4cdf32). Each build's sign-off covered the files named below.
scripts/check_views.py, which both view targets run, reads
the two Liberty models, the LEF abstract and the pin list of a revision:
every delay arc of the FF model must be faster than the same arc of the SS
model (a model written with both corners loaded carries the slow delays),
every output must have an arc from a clock edge in both models, and the
models, the LEF and the pin list must name the same ports. It fails on a
file or line that it cannot read, and ``make check-views-fault`` shows it
refusing ldec's SS model copied under the FF model's name. On run 20's ldec
views it counted 669 ports, 231 outputs, 462 delay tables and 1,693
constraint tables; clk to an output takes at most 1,114 ps at SS and 656.8
ps at FF (fe_word_ready[3]); on run 21's ldec_narrow views the same
counts, and at most 1,145 ps at SS and 672.2 ps at FF (fe_table_ready).
In the netlists every register carries its RTL
register's name (the specification, register names); four registers keep
generated names (_89206_ to _89209_), the data bits that synthesis
registered in place of the address of utf8_last's case table.

================= ================================= ===================== ======================
view              checked against                   ldec                  ldec_narrow
================= ================================= ===================== ======================
GDS               sign-off DRC and LVS              run 20, passed        run 21, passed
LEF abstract      port names against both Liberty   run 20, passed        run 21, passed
                  models and the pin list
                  (check_views.py); not its
                  shapes or obstructions
Liberty SS and FF check_views.py: FF faster than SS run 20, passed        run 21, passed
                  on every delay arc, a clock-edge
                  arc to every output, the ports
                  of the LEF and the pin list
netlist           sign-off gatesim, equiv and rtl   run 20, passed        run 21, passed
SPEF              nothing yet (sign-off extracts    not checked           not checked
                  its own parasitics)
SDC               sign-off sdc, constrained and     run 20, passed        run 21, passed
                  exceptions
pin list          compare_pins.py against ldec      final, passed         final, passed
================= ================================= ===================== ======================
