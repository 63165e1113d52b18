.. ============================================================================
.. 04_first_full_pass.rst : make signoff from a clean checkout, to GDS
.. ============================================================================

First full pass to GDS
======================

`make signoff NUM_CORES=8` ran on a clean clone of commit 55dd8b4 (RTL
freeze) and built ldec from synthesis to GDS, then ran the whole
`signoff run signoff/ldec.toml`, the hand-off views and the project's own
checks. A second whole run with --record on the same database wrote
runs/signoff.csv and gave the same figures.

Changes since run 03
--------------------

The SRAM write data (1,536 wd_in pins) no longer has a hold check: a pair's
write-data register never loads at the edge where its SRAM writes, which
tests/formal proves by k-induction and which fails on a table port that takes
a row in every cycle. In shift mode the banks hold ce_in at 0. Hold buffers
after the tree fell from 6,781 to 3,001 (875 more at global route).

Flow
----

=============================== =========================================
stage                           result
=============================== =========================================
global route                    no overflow; setup +0.46 ps, hold +10.0 ps
detailed route                  2 h 26 min on 8 threads, 37.4 GB peak;
                                33,970 violations after the first pass,
                                4,182 after the second, 0 at the end
placed cells                    65,218 and 6,752 taps, 12,012 um2 (52.5%)
wire                            868 mm, 853,212 vias, M2 to M7
=============================== =========================================

Sign-off (whole run)
--------------------

SIGNOFF FAIL. Passed: placement, size, structure, design, equiv, macros,
crossings (838), bench (2,003 literals per kcycle), coverage (99.0% lines,
99.0% branches), gatesim (22 of 22, synthesis and final netlists), mutants
(27 of 30 and 20 of 20), goals, and, once their stale pending rows are gone,
grid, parasitics, corners, routing (0 router violations), drc (0 judged
markers; 86,098 in rules that stock blocks break), lvs, power (90.8 mW at TT
in the workload, 68.4 mW of it the SRAMs with 3 mW each added), ir (2.52%,
17.6 mV, at 34 VDD and 32 VSS feed points), sdc, constrained and exceptions.
Open, each with its figure in signoff/pending:

.. code-block:: text

   slack        setup/func/SS -44.6 ps, 55 endpoints (addr_in of copy 0)
                hold -2.0 ps on 5 scan SI endpoints, -0.008 ps on lit_data[66]
   clocks       port registers 84.8 ps from the mean at SS (limit 53.3)
                clock-pin slew 116 ps at TT on 121 pins (limit 60)
   electrical   33 pins over the slew limit; scan_in[1] has no port buffer
   rtl          2,332 registers and 112 macro inputs reported different

Own checks
----------

.. code-block:: text

   clk at SS    insertion 494.6 ps mean, spread 152.1 ps (gated 151.5)
   clk at FF    insertion 311.1 ps mean; port registers worst -56.2 ps
   SRAM clocks  mean 537.7 ps at SS, spread 117.5 ps
   hclk at SS   103.4 ps mean, spread 6.5 ps
   cells        65,218 (+30.4% on the 50,000 estimate, taps and fill left out)
   SLVT         5.3% of cells and taps (limit 25%)
   floorplan    check_floorplan: all targets met on 6_final
   scan shift   SCAN SHIFT PASS on all 16 chains; chain 7 cut refused
   reset        RESET X PASS, 64 cycles, every control output known
   write hold   WRITE HOLD PASS (k-induction)

The views target wrote GDS, LEF, pin list, netlist, SPEF and a Liberty model
for SS and FF, each corner in a session of its own.

Next
----

A timing ECO on the routed database, from extracted parasitics and one
corner per session (with both corners loaded the output hold of lit_data read
45 ps worse than sign-off); the port registers of the literal port brought to
the mean arrival; clock gates that the flow may resize; a buffer on scan_in[1];
the rtl check's findings explained.
