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
AHB-Lite connections, and no signal passes between copies. Two revisions are
built from one netlist: ldec, and ldec_narrow, which gives up a strip along
the north edge. Both keep the same south and west pin coordinates and the same
north pin order and x positions, so a neighbour's pin plan holds for either.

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
from that mean. In shift mode both clocks run at 100 MHz.

Resets
======

rst_n may be asserted without a clock and must stay low for at least three
hclk cycles. hresetn is asserted asynchronously and released on a rising
edge of hclk, as AMBA requires, and must be low for at least one hclk edge.
The interface specification gives what each reset does alone, in particular
that the tables and context maps are not cleared, so the front end writes
them again after a power-up.

Ports and timing
================

The port budgets are given below. Every port is driven through a BUFx4 and
loaded with 10 fF at sign-off.

=========== ======== =========== ===========================================
ports       edge     clock       input and output delay
=========== ======== =========== ===========================================
fe\_*       north    clk         400 ps each way
lit\_*      south    clk         430 ps each way
ahb\_*      west     hclk        2.2 ns each way
hresetn     west     hclk        2.2 ns input
scan\_*     west     clk, hclk   500 ps in func, 3.0 ns in shift
=========== ======== =========== ===========================================

lit_ready and fe_end_ready drive the load enables of their output registers
inside the block, so the copy engine's and the front end's ready must arrive
within their 430 ps and 400 ps budgets. The AHB address phase reaches
ahb_hreadyout through a few gates.

Power
=====

VDD and VSS are on M9. The chip's bumps feed the block's M9 straps, with one
bump every 50 um on each rail and the two rails in alternate rows. The IR
drop limit of 3% per rail is the block's own share, from the bumps to the
cells, and the chip budgets the drop above the bumps. Each SRAM is taken at
3 mW. M8 and M9 carry power only, and the block routes signals on M1 to M7.

Test
====

scan_en, scan_in[15:0] and scan_out[15:0] are on the west edge. Chains 0 to
14 shift on clk and chain 15 on hclk, and ASAP7's SDFH flip-flops have only
an inverted output, so the chains invert. The scan report of each revision
lists every chain's length and polarity. scan_en also opens every clock gate
and disables every SRAM, so a shift leaves the code tables as they were.

Hand-off views
==============

Each revision is handed over as GDS, a LEF abstract, a Liberty timing model
for each corner, the Verilog netlist, SPEF, the SDC of each mode and the pin
list. The timing models are written from an SDC without a driving cell, each
in a session with one corner loaded, so that the fast model keeps the fast
clock-to-output times. The SRAM models are typical only and derated by 10%
at sign-off, so figures that rest on them are estimates.
