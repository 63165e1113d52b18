.. ============================================================================
.. 21_narrow_signoff.rst : ldec_narrow finished from run 20f's detailed
..                         route and signed off; release check of both
..                         revisions
.. ============================================================================

ldec_narrow signed off, and the release check (run 21)
======================================================

Run 21 went on from run 20's build folder, on 15 cores and 47 GB, 12 threads
a stage, RTL of commit 11d63a8. ldec's databases are run 20a's; ldec_narrow's
detailed route is run 20f's (global-route hooks of commit 64f1590). The ECO
stages, finish, GDS and sign-off ran at commit a4cdf32, whose ECO scripts are
those of run 20.

Build
-----

The checkout was new, so every committed file was newer than the build
folder's databases. Synthesis waited on the RTL files' dates; commit a4cdf32
makes it wait on a content stamp of them (build/flow/rtl.stamp), as the later
stages wait on stamps of their scripts, and the stamp was written with the
date of the synthesis that it describes (the RTL last changed in commit
a2e39ae, before that synthesis). ``make signoff-narrow`` then started at the
ECO stages.

ECO stages of ldec_narrow (22 minutes, from 5_3_fillcell.odb)::

    slow:    setup WNS -61.6 ps (TNS -1,109.6 ps) before; 58 endpoints
             under the 10 ps margin in round 0; +9.7 ps after the swaps
    resize:  3 cells planned, 1 made (the other sizes did not fit among
             their neighbours); +10.0 ps; the second pass planned none
    skew:    0 clock leaf buffers swapped
    ports:   2084 port registers, mean arrival at clk's registers
             548.5 ps, furthest port register 21.2 ps from it; 0 swapped
    typical: 0 clock pins over 57.0 ps
    fast:    hold WNS +3.3 ps; 2 endpoints under the 5 ps margin, no swap
             found for them
    hold:    0 register data and SRAM input pins under 0 ps; the input
             is copied

Rename, finish and GDS followed (7 minutes). The layout picture of the final
database is byte for byte runs/ldec_narrow_routed.png of run 20f's
5_3_fillcell.odb, since the ECO moves no cell.

Sign-off of ldec_narrow (21a, 21b)
----------------------------------

``make signoff-narrow SIGNOFF_ARGS=--record`` ran twice on the same
databases.

- 21a, with signoff/pending's three ldec_narrow rows (slack, clocks, ir) in
  place::

      SIGNOFF FAIL ldec_narrow (not signed off): 26 passed; failed: ir, slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

  Each of the three failed only on its pending row ("nothing fails under the
  pending row ...: remove the row"); every measured item passed. The rows
  were removed.
- 21b, with no pending row (the tree of commit ed369cd)::

      SIGNOFF PASS ldec_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  make signoff-narrow: status 0. --record wrote the 14 figures of
  runs/signoff.csv for ldec_narrow (run 15's until then).

Figures of 21b (sign-off's own, extracted parasitics):

=================================== ==========================================================
item                                ldec_narrow, run 21b
=================================== ==========================================================
setup at SS                         +10.0 ps (func; u_turn.run_active[3] to
                                    u_context_map.g_row[35]'s clock gate enable); +124.7 ps in
                                    shift
hold                                +3.3 ps at FF (g_stream[2].g_copy[1].u_bank.entry_select[7]
                                    to g_stream[3].g_copy[1].u_bank.entry_select[3]), +11.5 ps
                                    at TT, +12.4 ps at SS
port registers' clock arrival       21.2 ps from the mean at SS, 20.2 at TT, 21.1 at FF; 0 of
                                    2,082 over 53.3 ps
clock insertion at SS               mean 548.5 ps, spread 204.2 ps
clock-pin slew at TT                54.7 ps (u_context_map.g_row[52].trees[17])
slew at SS                          0 pins over 320 ps; worst 317.9 ps
                                    (u_table_write.g_pair[3].data[89]'s scan input)
static IR drop                      VDD 2.15% (15.1 mV at clock_balance_buffer_86, x = 320.0
                                    um); VSS 2.64% (18.4 mV at clock_balance_buffer_24, x =
                                    417.7 um, y = 45.4 um)
power at TT                         95.1 mW (68.3 mW of it in the macros, from Liberty)
routing                             0 router violations, 1,190,180 um; routing, drc and lvs
                                    passed
cells                               73,001 placed, cell area 12,887 um2, 59.5% of the core
frozen logic and pin order          0 changes against ldec
=================================== ==========================================================

The VSS peak left the west end of the first channel (x = 262.4 um, 3.05% in
run 19) once flow/grt_pre_narrow.tcl had moved the clock drivers on that
rail stub next to a feed.

The clock figures above and the SRAM clock pins' offset were also read with
scripts/clock_report.tcl on the final database and its SPEF, by hand
(``CLOCK_ARGS="-db .../6_final.odb -spef .../6_final.spef -corner slow"``,
then fast), since ``make clock-report`` reads ldec only: registers' mean
548.5 ps at SS and 338.5 ps at FF; SRAM clock pins 479.6 to 689.3 ps at SS,
mean 572.0 ps, so +23.5 ps after the registers' mean (target 0 to +50 ps).
The mean insertion is 28.5 ps over the specification's target of 520 ps,
which neither the flow nor sign-off enforces; setup, which carries the 5%
OCV that the target budgets for, passed.

Own checks inside ``make signoff-narrow`` (both runs printed the same):

- ``VIEWS PASS``: 669 ports (231 outputs), 462 delay tables and 1,693
  constraint tables in each model; clk to an output at most 1,145 ps at SS
  and 672.2 ps at FF (fe_table_ready); clk's clock tree paths 419.4 to
  657.7 ps at SS and 261.6 to 416.3 ps at FF.
- ``check_floorplan ldec_narrow: all targets met`` against ldec's final
  database (utilization 55.1% at the floorplan).
- compare_pins.py on the two final databases: the same 669 pins in both
  lists, each in its direction; 138 south and 131 west pins keep layer and
  coordinates; 398 north pins keep layer and x, in ldec's order; 99 supply
  shapes keep layer and x; no pin on the east edge.
- ``RTL MITER PASS: 80967 points of 6_final.v equal the RTL``.
- ``SCAN SHIFT PASS`` on all 16 chains of the final netlist.

Release check (21c, 21d)
------------------------

``signoff run signoff/ldec.toml --release`` on run 20a's databases and
``signoff run signoff/ldec_narrow.toml --release`` on run 21's, each
with its own --out, compared with runs/signoff.csv as written by runs 20a
and 21b:

    SIGNOFF PASS ldec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran on the tree of commit ed369cd (ldec's from 05:15, beside 21b, with
4 threads; ldec_narrow's from 05:43 with 6), and in each the record check
passed all 16 items: every figure equals runs/signoff.csv's.

runs/21_worst_paths.txt holds the worst setup and hold path of each
revision from the release runs' reports (scripts/worst_paths.py).

What this run leaves
--------------------

- ldec_narrow's mean clock insertion at SS is over the specification's
  target (548.5 against 520 ps).
- ldec_narrow's margins are thin: hold +3.3 ps at FF, slew 2.1 ps under its
  limit at SS, setup +10.0 ps.
- The hold stage's incremental detailed route has still not run on any
  layout, since neither revision had a hold miss left after the swaps.
- flow/grt_post.tcl's closing line of run 20e (setup -30.6 ps) and a fresh
  session on its database (+38.1 ps) were not reconciled; the routed
  database read -61.6 ps before the ECO.
