.. ============================================================================
.. 16_rebuild_and_release.rst : both revisions rebuilt from empty build
..                              folders on a new machine, and make signoff
..                              with the release check
.. ============================================================================

Rebuilds on a new machine, and the release sign-off (runs 16 and 17)
====================================================================

The machine that held run 15's build folder was replaced, and the build
folders went with it, before ``signoff run --release`` had run to its end.
The new machine has 15 cores and 47 GB (Debian 13; OpenROAD 26Q2, Yosys
0.69, signoff 1.6d, the versions of run 15). Every stage ran on 12 threads.

Run 16: ldec rebuilt, ldec_narrow stopped in detailed routing
-------------------------------------------------------------

A checkout of commit d38be7e (the flow files of 368dc24, which built run
15), with build/ linked to an empty folder under /var/cache, ran
``make gds`` for ldec and, beside it, ldec_narrow through global route.

- ldec, 2 h 22 min from the empty folder: synthesis 2 min, the floorplan
  and global placement 8 min, detailed placement 4 min, the tree 9 min,
  global route 17 min, detailed route 1 h 29 min (peak about 40 GB), the
  ECO stages, the rename step, the finish and the GDS 14 min.
- Its figures repeat the earlier runs line for line: global route 1,087,233
  um of wire and 773 hold buffers, as run 09; detailed route passes 28,242,
  3,611, 2,019, 39, 7, 7 and 0 violations, as run 09; the ECO stages' lines
  as run 14 (setup -4.3 ps before and +11.7 ps after at SS, 7 cells and 2
  slew drivers swapped, one resize, no skew swap, 4 hold swaps at FF).
- The database after the ECO stages (5_4_eco_fast.odb) has the SHA-1 that
  run 10's record gives for run 09's, and scripts/layout_picture.py wrote
  runs/ldec_routed.png byte for byte from the final database.
- scripts/check_views.py (commit 22ea8fa) on the views written from this
  final database: ``VIEWS PASS``: 669 ports, 231 outputs, 462 delay tables
  and 1,693 constraint tables; clk to output at most 1,085 ps at SS and
  636.3 ps at FF (fe_table_ready); hclk to output 430.5 and 212.1 ps. The
  same script refused the slow model written under the fast model's name
  (``make check-views-fault``).
- ldec_narrow's floorplan, placement and tree ran beside ldec's stages, and
  its global route (1 h 41 min, beside ldec's detailed route) ended at
  16:13. Its detailed route started then and had given passes of 39,426 and
  6,499 violations (run 13b's first two) when the machine was restarted and
  the run, and the build folder with it, was lost. No sign-off ran in run
  16.

Run 17: make signoff from a clean checkout, with the release check
-------------------------------------------------------------------

A clean checkout of commit 0a17bab (git clone; build/ linked to an empty
folder under /var/cache), placed beside the project's lock folder so that
the lock check compares, ran one command from 18:03 on::

    make signoff SIGNOFF_ARGS=--release

It built both revisions to GDS (make -j2) and then ran ``make signoff-ldec``
and ``make signoff-narrow``, each with ``signoff run ... --release``. The
same machine ran the project's CI (``.ci/run`` on a clone of 0a17bab, an
empty HOME, at the lowest priority) beside the synthesis and placement:
``CI PASS`` in 29 min.

=================================== ==================================== ====================================
step                                ldec                                 ldec_narrow
=================================== ==================================== ====================================
synthesis to global route           18:03 to 18:49 (46 min)              placement to global route beside
                                                                         ldec's stages, ended 20:16
global route                        the database byte for byte run       closing line as run 13a: setup
                                    16's (SHA-1 a1b945d2...)             -115.8 ps, hold +14.9 ps, 0 slew;
                                                                         73 buffers, 23 and 186 hold buffers
detailed route                      18:49 to 20:29, 1 h 39 min, peak     20:29 to 22:57, 2 h 28 min, peak
                                    40.3 GB; 28,242, 3,611, 2,019, 39,   41.6 GB (ldec's finish beside it);
                                    7, 7, 0 violations (run 09's)        39,426, 6,499, 4,968, 197, 2, 2, 0
ECO stages                          setup -4.3 to +11.7 ps at SS, as     setup -151.8 ps (TNS -6,130) to
                                    runs 14 and 16; database byte for    -18.8 by 491 swaps, -3.1 by 6
                                    byte run 16's and run 09's           resizes, +6.4 by one leaf swap;
                                    (5d5bad51...)                        one clock driver for slew at TT;
                                                                         hold -2.4 to +0.3 ps at FF (one
                                                                         swap, two leaf swaps)
final database                      byte for byte run 16's (c51cf4cd...) SHA-1 41988792...
layout picture                      byte for byte runs/ldec_routed.png   byte for byte
                                                                         runs/ldec_narrow_routed.png
sign-off (``--release``)            SIGNOFF PASS: 29 passed; not         SIGNOFF PASS: 30 passed; not
                                    applicable: frozen, antenna,         applicable: antenna, rebuilt,
                                    rebuilt, levels, faults; 23:13 to    levels, faults; 23:42 to 00:10
                                    23:42
own checks                          all passed (below); make             all passed (below); make
                                    signoff-ldec status 0                signoff-narrow status 0
=================================== ==================================== ====================================

``make signoff (both revisions): status 0`` at 00:20, 6 h 16 min after
the start.

ldec's own checks inside ``make signoff-ldec``, as printed: ``VIEWS
PASS`` and ``check_views.py refused the slow model written as the fast
one``; ``TARGETS PASS`` (70,220 cells with taps, fill not counted);
``SCAN SHIFT PASS`` and ``scan_shift.py refused the netlist with chain 7
cut``; ``RESET X PASS: 64 cycles, every control output known``; ``WRITE
HOLD PASS``; ``RTL MITER PASS: 80967 points`` of the synthesized and the
final netlist, and the planted fault refused. ldec_narrow's inside ``make
signoff-narrow``: ``VIEWS PASS``; the floorplan check against ldec (398
north pins in list order, 138 south and 131 west, no north pin over the
macro field, north pins keep x, south and west pins keep their coordinates);
compare_pins.py on the two final databases (the same 669 pins; 138 south
and 131 west pins keep layer and coordinates; 398 north pins keep layer
and x); ``RTL MITER PASS: 80967 points of 6_final.v``; ``SCAN SHIFT PASS``
on all 16 chains.

The figures that sign-off gave equal those of run 15 that runs/signoff.csv
records: ldec setup +11.73 ps and hold +5.6 ps, power 91.59 mW, cell area
12,583 um2, die 58,127 um2, wire 939,089 um, 82,604 timed endpoints; the
record check, which compares them, passed. ldec_narrow: setup +6.436 ps, hold +0.344 ps, power
95.24 mW, cell area 13,073 um2, die 53,053 um2, port-register clock spread
33.0 ps, clock-pin slew 56.3 ps, IR drop 2.74%; its record check passed
too.

runs/17_worst_paths.txt holds the worst setup and hold path of each
revision from run 17's sign-off reports (scripts/worst_paths.py); below
their headers they equal runs/15_worst_paths.txt line for line.

The GDS files differ from run 16's in their SHA-1 (ldec's 6_final.gds:
ee3f999f... here, 019f3164... in run 16) although the databases they were
written from are equal; the GDS library header carries the date of writing,
and the files were not compared further.

What this run leaves
--------------------

- ``--record`` and ``--release`` cannot be given together, so
  runs/signoff.csv stays run 15's record; run 17 was judged against it.
- Both detailed routes still start far from the closure plan's 5,000
  violations in the first pass (28,242 and 39,426).
- ldec_narrow's margins stay thin (6.4 ps of setup and 0.3 ps of hold).
