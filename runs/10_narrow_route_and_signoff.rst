.. ============================================================================
.. 10_narrow_route_and_signoff.rst : ldec_narrow routed and signed off (FAIL)
.. ============================================================================

ldec_narrow routed, its ECO and its first whole sign-off
========================================================

ldec_narrow's global-route database of run 09 (flow of commit ceb3b04) was
routed in detail on 12 threads, taken through the ECO stages with
flow/eco.tcl as committed in 5bfc7c9, the final stage and the GDS, and
signed off by ``make signoff-narrow SIGNOFF_ARGS=--record`` (signoff 1.6d).
ldec's ECO stages ran again with the same eco.tcl.

The clock-gate enables that the ECO did not see
-----------------------------------------------

Run 09 put -60.4 ps at SS on the enables of g_stream[0]'s packer clock gates
and said that the flow did not report it. That was wrong: the flow's own
report at global route (reports/.../5_global_route.rpt) gives ``wns max
-60.42`` and ``tns max -407.01``, with the path from u_turn.c3_go to
g_stream[0].u_packer.g_lane[14].u_gate.gate/ENA at the slow corner.
repair_timing's summary line gave +19.724 ps with one endpoint left; its
iteration log names a clock-gate enable only once, at iteration 90
(u_context_map.g_row[54].u_gate.gate/ENA, -65.9 ps), so the repair
reached such endpoints rarely and its closing figure leaves them out.

The routed ECO would not have mended them either: its endpoints were
``all_registers -data_pins`` and the outputs, which leave out the ICG
enables. flow/eco.tcl now takes its endpoints from the timer's own path
search (find_timing_paths with -slack_max at the margin), which counts
clock-gating checks and macro pins as well, and allows 12 setup rounds
instead of 5, since each round swaps one cell a path.

On ldec this changed nothing: the slow session made the same 9 swaps and
the final database is bit-identical to run 09's (6_1_fill.odb sha1
5d5bad51ab13e50c383a in the ORFS stage table of both builds), so run 09's
sign-off of ldec stands for the flow of this commit. The rtl check alone was
run again on it (``signoff run signoff/ldec.toml --only rtl``) and printed
the same figures as in run 09 (signoff/pending).

Detailed routing
----------------

::

    passes                 39,461, 6,526, 5,040, 188, 11, 2, 2, 0
    time, threads, memory  2 h 20 min, 12 threads, peak 40.3 GB
    ldec (run 09)          28,242, 3,611, 2,019, 39, 7, 7, 0 in 1 h 44 min

The first pass is 40% above ldec's and eight times the closure plan's 5,000.

ECO stages
----------

The stages printed::

    eco before: setup WNS -80.9 ps, TNS -1941.3 ps; hold WNS +19.4 ps     (slow)
    eco slow round 0: 147 endpoints under the margin
    ... round 9: 1 endpoints under the margin
    eco slow: 245 cells swapped
    eco slow: 43 pins over their slew limit, 6 drivers swapped
    eco resize: place15590 left as BUFx2_ASAP7_75t_SL: no planned master fits
    eco typical before: 10 clock pins over 57.0 ps, worst 139.0 ps
    eco typical after: 10 clock pins over 57.0 ps, worst 137.9 ps
    eco before: setup WNS +276.2 ps, TNS 0.0 ps; hold WNS -10.6 ps     (fast)
    eco fast: 9 cells swapped
    eco after: setup WNS +276.2 ps, TNS 0.0 ps; hold WNS -6.3 ps

The slow session's closing line printed ``setup WNS -1419.6 ps``, while the
report_checks of the same session gave +10.1 ps as the worst path of every
clock group, and sign-off's setup at SS is +10.1 ps on the same path. That
line is not explained; it was not investigated further.

The resize stage planned stronger drivers for the slew misses, and none of
them could be made on the old wires: place14759 (BUFx5, the net of the
u_context_map trees[65] bits) reached 455.5 ps even as a BUFx12 on those
wires, against 320, and every size of place15590 hung a via past the new
pin or covered a neighbour.

Sign-off
--------

``make signoff-narrow SIGNOFF_ARGS=--record``::

    SIGNOFF FAIL ldec_narrow (not signed off): 24 passed; failed: ir, slack,
    clocks, electrical; open: rtl; not applicable: antenna, rebuilt, levels,
    faults, record

=============== ================================================================
check           figure and place
=============== ================================================================
setup           +10.1 ps at SS, u_turn.c3_go to g_stream[0].u_packer.g_lane[2].u_gate.gate/ENA (passed)
hold            -6.3 ps at FF, u_context_map.read2_group[38][4] to read2_group[37][4] SI;
                7 of 39,535 endpoints, -22.5 ps in all (func and shift)
slew            28 pins over 320 ps at SS, worst 486.3 ps at u_context_map.g_row[3].trees[65] D;
                20 pins at TT and at FF
clock slew, TT  137.9 ps at u_table_write.g_pair[1].data[13] CLK, 4 of 19,601 pins over 60 ps
port skew       87.1 ps at SS (1,351 of 2,086 port registers over 53.3 ps), 60.3 ps at TT,
                47.1 ps at FF (passed)
IR drop         VSS 4.50% (31.5 mV at max_length18628, 409.05, 60.48 um); VDD 2.58% (passed)
power, area     95.3 mW at TT; cell area 13,048 um2; wire 1,264.3 mm; die 53,053 um2
rtl             open, tool row ldec_narrow:rtl (signoff/pending)
=============== ================================================================

routing, drc, lvs, frozen, placement, gatesim, mutants, equiv, crossings and
the rest passed. scripts/check_rtl_miter.sh, run on ldec_narrow's final
netlist after the sign-off (and part of make signoff-narrow since), printed
``RTL MITER PASS: 80967 points of 6_final.v equal the RTL (164 s)``. The views of ldec_narrow were written, and the comparison of
the two final pin lists passed (south and west pins keep layer and
coordinates, the 398 north pins keep layer, x and order, no pin on the east
edge, the same 669 pins). The floorplan check failed on the scan trace
(below) and passes since commit cb43ff7.

Causes found, and what is left
------------------------------

- **IR drop (VSS).** The chip's bumps stand in rows 25 um apart, VDD and VSS
  alternating from y = 25 um. ldec's 108.27 um die holds VSS rows at 50 and
  100 um (32 feed points); the narrowed 98.82 um die kept only the row at
  50 um (16), because scripts/power_sources.tcl counted a row only while its
  centre lay inside the die. The row at 100 um has 16 um pads that cover the
  top 6.8 um of the narrowed die. The script now counts a row while its
  pads overlap the die and feeds each strap under a pad at its end nearest
  the pad's centre: 16 VSS points at y = 96.669 um were added to
  signoff/ldec_narrow.toml, and ldec's points are unchanged. The effect is
  in the IR rerun below.
- **Scan trace.** scripts/check_floorplan.tcl followed at most 8 buffers
  between two chain flops; hold repair had put more than that between some,
  so nine chains looked cut. With 32, all 16 chains hold all 19,597 scan
  flops on both revisions. The chains were not shifted in simulation on
  ldec_narrow (scripts/scan_shift.py runs on ldec only).
- **Slew.** The net of place14759 (BUFx5, 27 pins, the table-write bit into
  trees[65] of 16 context-map rows) is 206 um long in the final DEF, 78 um of
  it on M2 and M3, and place14758 at its far end drives 33 pins over another
  115 um on M2 to M4; both buffers stand at y = 71 to 72 um, at x = 171 and
  77 um. Global route's own final report already listed the same pins (550.7 ps at
  g_row[3].trees[65] D, 29 pins over the limit), after its repair_design had
  buffered 670 nets; why that repair left these nets is not found. Their
  buffering must come from placement and global route, since no stronger
  driver meets the limit on the routed wires, and a global route that ends
  with slew misses should stop the flow before detailed routing.
- **Clock slew at TT.** The leaf clknet_4_0__leaf of the table-write pair 1
  gated clock is 133 um long with 112 um on M2 and M3 for six pins, against
  18 to 40 um for its sibling leaves: one leaf gathered sinks far apart. The
  leaf split of cts_post.tcl did not split it.
- **Port skew at SS.** The worst port register,
  g_stream[0].u_word_buffer.g_entry[0].data[4], is clocked 87 ps after the
  mean of all registers (721.8 against 634.7 ps; ldec's mean in run 09 was
  507.9 ps), and 1,351 of the 2,086 port registers stand over the 53.3 ps
  bar. flow/cts_post.tcl balances the port registers before
  flow/clock_balance.tcl (ldec_narrow only) moves the field branches, which
  moves the mean after the balance; and the balance can only delay a branch
  that is early, not advance one that is late. Both are candidates; neither
  was tried.
- **Hold at FF.** Seven scan SI endpoints, all in u_context_map's read
  groups. Global route's hold repair stalled on such endpoints in run 09, and
  the fast ECO finds no swappable cell on their paths.

None of these was tried in a second routed run of ldec_narrow in this
session: a new placement, tree, global and detailed route take about 4 hours
on this machine.

IR rerun
--------

With the 32 VSS points, ``signoff run signoff/ldec_narrow.toml --only ir,power`` (its own
output folder) on the same database printed::

    FAIL  ir           1 of 2 items passed, 404 s
            fail drop/VSS: 3.009 % (at most 3), 21.1 mV at clock_balance_buffer_207 (262.386, 58.86)

VSS fell from 4.50% to 3.009%, still 0.009 points over the limit, and its worst
drop moved to the delay buffers of flow/clock_balance.tcl at x = 262 um, just
east of the macro field's west edge, where VDD's worst drop (2.58%) also lies
(clock_balance_buffer_208). Those buffers switch every cycle and stand together,
so spreading them is the next change; it needs a new tree.
