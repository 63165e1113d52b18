.. ============================================================================
.. 15_register_names_and_release.rst : registers under the RTL's names, and
..                                     both revisions built and signed off
..                                     from a clean checkout
.. ============================================================================

Register names for the rtl check; release build of both revisions
===================================================================

The rtl check had failed on every final netlist since run 04, always with
the same figures; on ldec_narrow's final netlist of run 12b (run 13,
``signoff run --only rtl``, signoff 1.6d)::

    2334 of 19378 registers' next states differ
    112 of 1668 macro inputs differ
    214 registers of the RTL and 188 of the netlist have no partner

Cause
-----

The check's folder keeps the script of its RTL reading (rtl/read_slang-written/
read.ys). It reads the RTL with ``proc -norom`` and maps memories with
``memory_collect; memory_map`` and no memory optimisation, so every word of
an unpacked array keeps its own registers under the RTL's two indices:
``u_turn.remaining[3][18]``. The flow's synthesis joins the words of an
array whose ports cover every word into one wide word, and the registers
come out as bits of word 0: ``u_turn.remaining[0][93]`` is the RTL's
``remaining[3][18]`` (3 x 25 + 18). The arrays so named are remaining,
cand_tree, cand_valid, block_type and a_link of the turn. Synthesis also
left the six registers of map2_context under generated names (_89082_ to
_89087_). The check's list of registers without a partner held these, and
also registers whose names are the same on both sides (the copy-0 entry
selects, type_select of the context map, the counters of the input slots),
listed both as only in the RTL and as only in the netlist; why the check
left those unpaired was not found out. The attempt of run 13 (keeping flip-flop names through
synthesis with splitnets and ``rename -wire``) changed none of these names,
and read_slang's ``--no-implicit-memories`` named the words as bits of one
flat vector (``remaining[36]``), still not by the RTL's two indices.

Fix (commits 9a97a7f and 368dc24)
---------------------------------

- scripts/check_rtl_miter.sh reads the RTL word by word when
  ``MITER_RTL_WORDS=1`` (``memory_collect; memory_map``, as the check's
  reading does) and pairs the netlist's registers with it by its name rules
  (a wide word's bit i*w+j is word i bit j) and by function.
- scripts/register_names.sh runs that pairing on the synthesized netlist
  and writes flow/register_names.tsv (scripts/register_names.py): 208
  registers whose name differs from their RTL register's, 19,389 that keep
  theirs. Four registers stay without a partner and keep their generated
  names (_89078_ to _89081_): their RTL partners in the miter's own reading
  are the read register of a case table that synthesis made into a ROM
  (proc_rom). The table written from ldec's 1_2_yosys.v equals the one
  written from ldec_narrow's final netlist of run 13b.
- A new step after the ECO stages, in the rule of 5_route.odb
  (flow/rename_registers.py, stamp ``rename``), renames those instances,
  keeping each cell suffix (``u_turn.remaining[3][18]$_DFF_P_``), and
  changes nothing else. It fails on an unreadable line, a register that is
  not in the database or is in it twice, a name already taken, or a cell
  that is not a register. It was seen to fail on a table naming a register
  that does not exist and on one giving a register a name already taken
  (``RENAME FAIL``, exit status 1, both on ldec's 5_4_eco_fast.odb).
- scripts/scan_shift.py takes ``--names flow/register_names.tsv``, since
  the chain file keeps the names of the placement that wrote it.

Trials on the existing databases (scratch copies, signoff 1.6d)
---------------------------------------------------------------

======================================= ==============================================================
trial                                   result
======================================= ==============================================================
ldec_narrow, run 13b's 6_final.odb      ``PASS rtl 6 of 6 items passed, 314 s`` (peak 2.5 GB): 19,517
renamed, ``signoff run --only rtl``     of 19,517 registers' next states, clocks and resets, 1,668 of
                                        1,668 macro inputs and 215 of 215 outputs proved equal to the
                                        RTL; points.txt empty; notes: compared only with scan_en = 0,
                                        scan_out not compared
ldec, run 14's database with the        ``PASS rtl 6 of 6 items passed, 263 s``
rename step (make of 6_final.gds,
8 min 26 s), ``--only rtl``
own miter on that ldec 6_final.v        ``RTL MITER PASS: 80967 points of 6_final.v equal the RTL (231 s)``
scan shift on that ldec 6_final.v       ``chains: 208 registers under the RTL's names``, SCAN SHIFT PASS
======================================= ==============================================================

The rename step changed only names: a clean checkout's ldec (below) gave a
5_4_eco_fast.odb byte for byte the one of run 14, and its 6_final.odb,
6_final.v and 6_final.def are byte for byte those of the make above.

With the check passing on both revisions, the rows ldec:rtl and
ldec_narrow:rtl left signoff/pending (commit 368dc24).

Release build from a clean checkout (run 15)
--------------------------------------------

Every database below was built by make in clean checkouts (git clone, empty
build folder under /var/cache, 12 threads), in this order:

- A checkout of commit a9bf368 built ldec through detailed routing and
  ldec_narrow through global route (run 14, runs/13_narrow_route_and_useful_skew.rst):
  byte for byte run 09's databases for ldec, and run 13a's cells, places and
  connections for ldec_narrow.
- The same checkout, moved on to commit 9a97a7f and then 368dc24 (git pull;
  no stage that was already built has a changed script), routed ldec_narrow
  in detail: passes 39,426, 6,499, 4,968, 197, 2, 2, 0 in 2 h 50 min (peak
  40.1 GB), a 5_3_fillcell.odb byte for byte run 13b's. Beside it ldec's ECO
  stages, the rename step, the finish and the GDS ran (10:15 to 10:33), and
  after it ldec_narrow's (12:28 to 12:48).
- The ECO stages printed what they printed in runs 14 and 13b, and wrote the
  same databases byte for byte (ldec's 5_4_eco_fast.odb equals run 14's;
  ldec_narrow's 5_4_eco_slow, 5_4_eco_skew and 5_4_eco_fast equal run
  13b's): ldec at +11.7 ps of setup with no skew swap; ldec_narrow from
  -151.8 ps through 360 swaps, six resizes and the capture-leaf swap of
  clkbuf_leaf_85_clk_regs to +6.4 ps at SS, and through the two launch-leaf
  swaps to +0.3 ps of hold at FF. The rename step printed ``rename: 208
  registers take the RTL's names`` for each revision.
- Sign-off and the project's own checks ran in a second clean checkout of
  commit 368dc24 beside the project's lock folder (so that the lock check
  compares), on the same build folder, with the two halves of ``make
  signoff``: ``make signoff-ldec SIGNOFF_ARGS=--record``, then ``make
  signoff-narrow SIGNOFF_ARGS=--record``.

ldec's sign-off run (``signoff run signoff/ldec.toml -j 12 --record --out
build/signoff/ldec_full``) was started by the recipe line of make
signoff-ldec when that target was listed with ``make -n MAKE=true``: make
runs a recipe line that calls make even under -n, and the line holds the
sign-off command. The copy that ``make signoff-ldec`` started 40 s later was
refused (``SIGNOFF ERROR: another run is using ... ldec_full``), so that
make ended with status 1 although all its own checks passed. The sign-off
verdict below is that of the first run, the same command in the same
checkout.

ldec, signoff 1.6d (12:40 to 13:09)::

    SIGNOFF PASS ldec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_literals_per_kcycle=2003 synth_cells=56573 die_area_um2=58127 core_area_um2=55358
             cell_area_um2=12583 wire_length_um=9.3909e+05 power_mw=91.592 period_ns=1.0666
             setup_slack_ns=0.01173 hold_slack_ns=0.0056 timed_endpoints=82604 exceptions=16
             excepted_endpoints=3512 max_delays_ns=5.0666
    slack setup/func/SS     +11.73 ps, map2_context[1]/QN to g_stream[3].g_copy[0]...u_macro/addr_in[1]
    slack hold/func/FF      +5.6 ps, u_context_map.g_row[72].trees[89] to trees[84]/SI
    clocks port_skew        39.7 ps at SS, 28.3 at TT, 28.0 at FF (at most 53.33)
    clocks slew/func/TT     48.3 ps (at most 60)
    electrical slew/func/SS worst place12176/A 318.0 ps (at most 320)
    ir drop                 VDD 2.67 %, VSS 2.63 % (at most 3)
    rtl                     19517 of 19517 registers, 1668 of 1668 macro inputs, 215 of 215 outputs proved
    lock                    0 of 1 locked files are missing or changed

The own checks of ``make signoff-ldec``: TARGETS PASS, every floorplan check
passed, SCAN SHIFT PASS (and the cut chain refused), RESET X PASS, WRITE
HOLD PASS, ``RTL MITER PASS: 80967 points`` of 1_2_yosys.v (175 s) and of
6_final.v (232 s), and the planted miter fault refused; make views wrote
every view of ldec.

ldec_narrow, signoff 1.6d (``make signoff-narrow SIGNOFF_ARGS=--record``,
13:10 to 13:46, status 0)::

    SIGNOFF PASS ldec_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slack setup/func/SS     +6.44 ps, u_turn.prev1[1][3] to u_turn.c2_b_tree[4]
    slack hold/func/FF      +0.34 ps, u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]...u_macro/addr_in[6]
    clocks port_skew        27.4 ps at SS, 30.6 at TT, 33.0 at FF (at most 53.33)
    clocks slew/func/TT     56.3 ps (at most 60)
    electrical slew/func/SS worst u_context_map.g_row[26].trees[68] SI 308 ps (at most 320)
    ir drop                 VDD 2.54 %, VSS 2.74 % (at most 3)
    rtl                     19517 of 19517 registers, 1668 of 1668 macro inputs, 215 of 215 outputs proved (1280 s)
    frozen                  logic and pin_order against ldec's 6_final.odb: 0 changes
    goals                   die area 53,053 um2 (at most 53,060 and 58,130)

Its own checks: the floorplan check against ldec passed (pin order and
coordinates, macros, keep-outs), compare_pins.py printed ``the revision
keeps ldec's pins`` (669 pins; south, west and north as required; no east
pin), ``RTL MITER PASS: 80967 points of 6_final.v equal the RTL (157 s)``,
SCAN SHIFT PASS, and make narrow-views wrote every view of ldec_narrow.

The figures that ``--record`` wrote to runs/signoff.csv equal, digit for
digit, those recorded by the sign-offs of runs 09 and 13b, so the file did
not change. The layout pictures written from run 15's databases
(scripts/layout_picture.py) are byte for byte those of runs 09 and 13b in
runs/. The worst paths of both sign-offs are in runs/15_worst_paths.txt
(scripts/worst_paths.py).

What was not done: no single ``make signoff`` ran from an empty folder to
its end (the stages were built target by target in the clean checkouts, as
listed above, and its two halves ran one after the other); the first
detailed-route pass stays far from the closure plan's 5,000 violations
(28,242 for ldec, 39,426 for ldec_narrow); the margins of ldec_narrow are
6.4 ps of setup and 0.3 ps of hold.
