.. ============================================================================
.. 12_narrow_route_and_resize.rst : ldec_narrow routed, larger drives, sign-off
.. ============================================================================

ldec_narrow: routing of run 11's global route, larger drives in the ECO, sign-off
===================================================================================

Run 11 built ldec_narrow's tree and global route again for run 10's
sign-off failures and stopped its detailed routing before the end. This run
routed that global route (nothing before detailed routing was rebuilt, since
no stage script before it changed), ran the ECO stages, the finish and the
GDS, and signed the block off, on 12 threads. ldec was not rebuilt.

Detailed routing
----------------

::

    passes      39,974, 6,460, 5,241, 235, 6, 4, 4, 0 in 2 h 35 min (9,324 s), peak 39.9 GB
    run 11b     39,974, 6,460, 5,241, 235, 4, 4, then stopped
    run 10      39,461, 6,526, 5,040, 188, 11, 2, 2, 0 in 2 h 20 min

The first passes repeat run 11b's exactly (the router gives the same result
at a fixed thread count). Wire length 1,266,023 um, 1,083,256 vias.

ECO stages, first form (run 12a)
--------------------------------

The slow session (flow/eco.tcl, threshold-voltage swaps) printed::

    eco before: setup WNS -147.7 ps, TNS -6241.7 ps; hold WNS +8.0 ps
    eco slow round 0: 162 endpoints under the margin
    ...
    eco slow round 11: 4 endpoints under the margin
    eco slow: 413 cells swapped
    eco slow: 0 pins over their slew limit, 0 drivers swapped
    eco after: setup WNS -13.7 ps, TNS -25.8 ps; hold WNS +8.0 ps

The extraction read -147.7 ps where global route had read -101.6 ps (run
11a); the swaps took 134 ps of it back. No pin was over the slew limit at SS:
the 320 ps limit that flow/grt_post.tcl sets on every pin before its slew
repair (run 11) answered run 10's 28 slew misses.

The four endpoints left were u_turn.c2_b_tree[4] (-13.7 ps, from
u_turn.prev1[1][2], the C2 path) and u_turn.c3_field[1], [2] (about -12 ps).
Threshold-voltage swaps cannot take them further, so flow/eco_resize.tcl was
given a setup plan: each cell that drives a pin of such a path is tried in
every larger drive of the same function, threshold voltage and pin names on
the slow extraction, and flow/eco_resize.py makes a planned size only where
the routed wires stay as they are (the rules of run 07). In this first form
the plan kept its first size in the session, so it named only the first cell
that mended each endpoint: 8 cells, of which 5 were made. The one that
mended c2_b_tree[4] (place12694, BUFx6f to BUFx12f, -13.7 to +4.4 ps on the
extraction) was refused::

    place12694 not made a BUFx12f_ASAP7_75t_SL: the new outline covers clock_balance_buffer_54
      (BUFx12_ASAP7_75t_L); net clknet_2_3__leaf_clk has M1 or V1 at 189261 28395 inside the new outline

Writing the step showed two faults of the timer in such a session, both
mended in the committed script: a replacement and its undoing left to pile up
before the next timing query gave a worst slack of -875 ps where every path
group's worst path read +11 ps, and paths found before a replacement were
freed under the script (an assertion in OpenSTA's vertex table and a crash in
PathExpanded::expand). Each replacement is now timed at once, and a path's
pins are taken by name before any trial.

The typical session swapped one clock driver (6 clock pins over 57 ps, worst
58.4 ps, to one at 57.2 ps). The fast session found hold at -13.6 ps on 7
endpoints under its 5 ps margin and could swap one cell only: the short paths
from u_table_write.g_pair[1]'s registers to g_stream[2].g_copy[0]'s addr_in
pins run through chains of BUFx2 RVT hold buffers, which have no slower
threshold voltage, and their other cells carry too little setup slack at SS
(66.6 ps at addr_in[1], 19.0 ps at addr_in[7] on the slow extraction).

Sign-off of run 12a (``signoff run signoff/ldec_narrow.toml -j 12``, signoff
1.6d, 31 min) gave SIGNOFF FAIL with 27 checks passed::

    FAIL  slack   setup/func/SS: -0.013744 ns, u_turn.prev1[1][2]$_DFF_P_/QN to u_turn.c2_b_tree[4]$_DFF_P_/D; 1 of 41073 endpoints
                  hold/func/FF: -0.013598 ns, u_table_write.g_pair[1].row[1]$_DFF_P_/QN to
                  g_stream[2].g_copy[0].u_bank.u_sram.u_macro/addr_in[1]; 4 of 39535 endpoints, -0.02834 ns in all
                  (hold/shift/FF the same)
    FAIL  record  setup_slack_ns: -0.013744, recorded as 0.010081 (run 10)
    OPEN  rtl     2334 of 19378 registers, 112 of 1668 macro inputs (the tool item of signoff/pending)
    PASS  electrical  slew at SS: 0 pins over, worst u_context_map.g_row[26].trees[68]$_DFF_P_/SI 307.5 ps
    PASS  clocks      port registers within 27.5 ps (SS), 31.1 ps (TT), 33.5 ps (FF) of the mean;
                      clock-pin slew at TT 57.2 ps (u_context_map.g_row[51].trees[14])
    PASS  ir          VDD 2.54% at clock_balance_buffer_209, VSS 2.74% at clock_balance_buffer_207
    PASS  routing, drc, lvs, frozen, gatesim, mutants, power (95.3 mW at TT, an estimate) and the rest

Against run 10 this closes slew (28 pins over, worst 486.3 ps), clock slew
(137.9 ps), port-register skew (87.1 ps at SS) and IR drop (VSS 4.50%), each
at the cause named in runs 10 and 11. The sign-off's timing equals the ECO
session's estimate (-13.7 ps setup, -13.6 ps hold).

The four hold misses are the ones that run 11's record foresaw: flow/grt_post.tcl
put the clock-slew buffer grt_clock_buffer_029964 (BUFx12, on the branch of
clkbuf_leaf_37_clk that clocks u_table_write.g_pair[1]'s gate) after its hold
repair, which moved those registers' clock and so their paths into
g_stream[2].g_copy[0]. The fix belongs to global route (clock-slew buffers
before hold repair); the routed block's ECO cannot insert buffers.

ECO stages, committed form (run 12b)
------------------------------------

The setup plan now names every cell of the path whose larger drive gains at
least 2 ps there alone, without a loss of total or worst slack, and a second
pass plans again around the sizes that the first could not make
(flow/eco_resize.py writes them to 5_4_eco_resize1.unfit). Commit 3a4956c.

The ECO stages printed (make of ldec_narrow's 6_final.gds, from the same
routed database)::

    eco after: setup WNS -13.7 ps, TNS -25.8 ps; hold WNS +8.0 ps            (slow, as in 12a)
    eco resize setup round 0: 4 worst endpoints under 10 ps, WNS -13.7 ps, TNS -25.8 ps
    eco resize setup: 16 cells planned in 159 trials; WNS -13.7 -> +4.4 ps at SS if every plan fits, TNS 0.0 ps
    eco resize: 7 of 16 planned cells resized; 61 refused sizes written to .../5_4_eco_resize1.unfit
    eco resize setup round 0: 1 worst endpoints under 10 ps, WNS +2.0 ps, TNS 0.0 ps
    eco resize setup: 1 cells planned in 38 trials; WNS 2.0 -> +4.4 ps at SS if every plan fits, TNS 0.0 ps
    eco resize: 0 of 1 planned cells resized; 1 refused sizes written to .../5_4_eco_resize.unfit
    eco typical after: 1 clock pins over 57.0 ps, worst 57.2 ps
    eco after: setup WNS +247.1 ps, TNS 0.0 ps; hold WNS -13.6 ps             (fast, one cell swapped)

Of the first pass's 7 sizes, place12580 (BUFx3 to BUFx5) and wire25390
(BUFx4f to BUFx6f) lie on the C2 path into u_turn.c2_b_tree[4]; the others
are on the paths into u_turn.c3_field. The second pass found one more size
(place12581, BUFx3 to BUFx8), which did not fit either.

Sign-off of run 12b (``signoff run signoff/ldec_narrow.toml -j 12 --record``,
signoff 1.6d, 31 min; runs/signoff.csv renewed) gave SIGNOFF FAIL with 27
checks passed::

    FAIL  slack   hold/func/FF: -0.013598 ns, u_table_write.g_pair[1].row[1]$_DFF_P_/QN to
                  g_stream[2].g_copy[0].u_bank.u_sram.u_macro/addr_in[1]; 4 of 39535 endpoints, -0.02834 ns in all
                  (hold/shift/FF the same); setup at SS met
    OPEN  rtl     2334 of 19378 registers, 112 of 1668 macro inputs, 214 and 188 registers without a partner
    figures: setup_slack_ns=0.002048 (u_turn.prev1[1][2] to u_turn.c2_b_tree[4], the C2 path) hold_slack_ns=-0.013598
             cell_area_um2=13076 wire_length_um=1.266e+06 power_mw=95.252

Electrical, clocks and IR drop gave the same figures as run 12a (the resized
cells are on setup paths, not on clock or supply hot spots). The project's
own checks of ``make signoff-narrow`` were run one by one on this database,
with the commands of the Makefile's recipe, since make would first rebuild
ldec, whose tree is stale by the content of flow/cts_post.tcl:

- scripts/check_rtl_miter.sh on 6_final.v: ``RTL MITER PASS: 80967 points of
  6_final.v equal the RTL (265 s)``
- scripts/scan_shift.py: ``SCAN SHIFT PASS`` (16 chains)
- scripts/check_floorplan.tcl against ldec's final database: all targets met,
  north pins in ldec's order, no pin on the east edge
- make compare-pins PIN_STAGE=6_final: the revision keeps ldec's pins
- make narrow-views (with make -o on the GDS): every view written, each
  Liberty view in a session of its own

What is left for ldec_narrow
----------------------------

Hold at FF, -13.6 ps on four addr_in pins of g_stream[2].g_copy[0], from
the clock-slew buffer that flow/grt_post.tcl puts in after its hold repair
(above). The routed block's ECO can only swap threshold voltages and resize
in place, and the short paths are BUFx2 RVT chains. The fix is in global
route: give clock pins their slew buffers, and balance the port branches,
before the hold repair and the scan-in hold buffers of flow/grt_post.tcl,
so that the hold repair sees the final clock. That changes global route,
which then takes about 83 min and detailed routing about 2 h 35 min again.
Setup at SS holds by +2.0 ps, within the margin of what sign-off and the ECO
session agree on (both read -13.7 ps in run 12a).

The worst setup path at SS and the worst hold path at FF of run 12b's
sign-off are in runs/12_narrow_worst_paths.txt (excerpts of its timing
reports).

Global route with the new order (run 13a)
-----------------------------------------

Commit c2e4a6e moves the clock-slew buffers and the port balance of
flow/grt_post.tcl ahead of a hold repair that now always runs. ldec_narrow's
global route was run again from run 11's tree with it (87.8 min, overflow
0). grt_post.tcl printed::

    grt_post before: 20 slew, 0 capacitance violations; setup WNS -107.6 ps; hold WNS -61.6 ps
    grt_post repair_design round 1: 4 slew, 0 capacitance violations; setup WNS -115.8 ps; hold WNS -61.6 ps
    grt_post: clock slew round 0, 4 clock pins over 300 ps   (a BUFx12 each; round 1: none)
    grt_post: port round 1, mean 682.1 ps, worst port register -24.6 ps
    grt_post: 5 port branch edits
    grt_post port balance and hold repair: 0 slew, 0 capacitance violations; setup WNS -115.8 ps; hold WNS +14.9 ps
    grt_post: 0 scan-in hold buffers
    grt_post after: 0 slew, 0 capacitance violations; setup WNS -115.8 ps; hold WNS +14.9 ps

Hold now ends at +14.9 ps against the step's 15 ps margin (run 11a: -9.0 ps
after the clock-slew buffers), with no slew miss and the port registers
within 24.6 ps of the mean on the global routes. Setup reads -115.8 ps on the
global routes (run 11a: -101.6 ps), again on clock-gate enables that the
step's timing repair does not count; run 12 took -147.7 ps extracted to
+2.0 ps in the ECO. This database has not been routed in detail; that, the
ECO and the sign-off are the next run.
