.. ============================================================================
.. 11_narrow_tree_and_global_route.rst : ldec_narrow's tree and global route again
.. ============================================================================

ldec_narrow: port registers, field leaves, slew and scan-in hold before routing
===============================================================================

Run 10's sign-off of ldec_narrow failed port skew, clock slew, slew, hold and
IR drop, each with a cause named in its record. This run changed the tree
step and the end of global route for those causes and rebuilt ldec_narrow
from the tree on (its placement of run 09 was kept), on 12 threads. ldec was
not rebuilt: every change below acts on ldec_narrow only (flow/cts_post.tcl
sources flow/clock_balance.tcl and turns on the port-gate retapping for
ldec_narrow alone, and the Makefile gives only ldec_narrow's global route
flow/grt_post.tcl).

The rtl check was run again on ldec's final netlist (``signoff run
signoff/ldec.toml --only rtl``, signoff 1.6d, 773 s) and printed the same
figures as in runs 09 and 10 (signoff/pending). scripts/scan_shift.py was run
on run 10's final netlist of ldec_narrow and passed: all 16 chains shifted
through (``SCAN SHIFT PASS``); make signoff-narrow now runs it.

Tree
----

Changes in flow/cts_post.tcl and flow/clock_balance.tcl:

- The field branches are moved (clock_balance.tcl) before the port registers
  are balanced, not after.
- A clock gate whose port registers all stand more than 30 ps late is fed
  from an earlier net of the ungated tree within 60 um (at most two gates a
  tap and round). The word-buffer gates stood 58 to 67 ps late in run 10's
  tree and delay buffers could not help them.
- A leaf buffer of the tree builder inside the field whose registers all
  stand west of the field's edge moves to them, with the builder's dummy
  loads on its net (the table-write leaf of run 10 that was routed over
  133 um and reached 138 ps of clock slew at TT).
- The delay buffers that clock_balance.tcl puts beside a branch stand 4 um
  apart along the row instead of on one spot (run 10's IR hot spot at
  clock_balance_buffer_207).

The tree step printed::

    clock_balance: 8 leaves moved across the field's west edge
    clock_balance: round 0, 28 branches moved, 206 buffers in all
    clock_balance: round 1, 9 branches moved, 240 buffers in all
    cts_post: round 0, mean 646.7 ps, 21 gates delayed or advanced
    cts_post: round 1, mean 643.9 ps, 1 gates delayed or advanced
    cts_post: round 2, mean 644.1 ps, 0 gates delayed or advanced

scripts/clock_report.tcl on the tree's database (placement estimate, SS)::

                         run 10 tree           run 11 tree
    port registers       worst +67.1 ps        worst +59.6 ps
    beyond 40 ps         168 leaves            one leaf (2 registers)
    registers, mean      606.9 ps              603.8 ps
    behind clock gates   spread 139.8 ps       spread 111.4 ps

The two registers left at +59.6 ps are packer word counters on an ungated
leaf (leaf_split_buffer_24418873), which the tree step's balance, built on
clock gates, does not move.

First global route
------------------

The first global route with flow/grt_post.tcl (overflow 0 on every layer)
showed three things that no report of the step had named:

- **Setup -107.6 ps at SS** (TNS -7,474 ps), from u_turn.c3_go to
  g_stream[0].u_packer.g_lane[14].u_gate.gate/ENA, while repair_timing's
  closing line gave +20.3 ps: the step's timing repair does not count
  clock-gating checks (as run 10 found for the ECO). The path's net of
  place15590 (BUFx2, 34 fF) has 227 ps of slew at the driver and 364 ps at
  _83067_/A, with 105 ps of wire delay. No repair saw that slew: the
  platform's logic libraries give input pins a default max_transition of
  4,000 ps (asap7sc7p5t_SIMPLE_RVT_SS), and only the outputs carry 320 ps,
  while sign-off holds every pin to 320 ps. This is also why run 10's
  global route ended with the far ends of the table-write nets over the
  limit after its repair_design had "fixed" 670 nets.
- **Hold -105.5 ps** on scan-in pins (g_stream[1].g_copy[2].u_bank
  .entry_select[6] SI), which the step's hold repair could not mend
  (RSZ-0064, -61.8 ps left). grt_post.tcl's buffers on scan-in pins then
  took hold to +0.6 ps with 66 BUFx2 in two rounds (32 pins).
- **Four clock buffer inputs over 320 ps** (clock_balance_buffer_162/A
  420.2 ps, clkbuf_leaf_37_clk/A 375.1 ps, clkbuf_leaf_237_clk_regs/A
  357.0 ps, clkbuf_leaf_234_clk_regs/A 352.7 ps), which the resizer does not
  repair on clock nets.

Its port balance stopped on its first delay buffer (the resizer had renamed
the buffer, so the script did not find it), after one insertion; the port
registers stood from -42.4 to +42.2 ps of the mean at that point. That
database was not routed.

flow/grt_post.tcl now sets the sign-off slew limit, 320 ps, on the whole
design before its slew repair, finds a delay buffer's net through the pin it
drives, gives a clock pin over 300 ps a BUFx12 halfway to its driver, and
sizes each scan-in pin's buffer chain by its miss (one BUFx2 for each 8 ps,
up to 12 a round).

Second global route
-------------------

The step ran again from the same tree with flow/grt_post.tcl as committed in
e3baac5 (overflow 0 on every layer; 83 min with the hook). The step itself
gave the same figures as the first time (setup repair's closing line +20.3
ps; hold repair -61.8 ps left after 23 buffers; report at its end -107.58 ps
at SS on the same clock-gate enable). grt_post.tcl then printed::

    grt_post before: 20 slew, 0 capacitance violations; setup WNS -107.6 ps; hold WNS -61.6 ps
    grt_post: port round 0, mean 685.3 ps, worst port register -42.4 ps
      (5 gates delayed by a BUFx2, 2 ungated leaves retapped)
    grt_post: port round 1, mean 686.0 ps, worst port register -24.1 ps
    grt_post: 7 port branch edits
    (hold repair again: 123 endpoints, 211 buffers, +15.0 ps)
    grt_post port balance and hold repair: 20 slew, 0 capacitance violations; setup WNS -107.6 ps; hold WNS +14.9 ps
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 14 nets.
    grt_post repair_design round 0: 4 slew, 0 capacitance violations; setup WNS -101.6 ps; hold WNS +14.8 ps
    grt_post: clock slew round 0, 4 clock pins over 300 ps  (a BUFx12 each)
    grt_post: clock slew round 1, 0 clock pins over 300 ps
    grt_post: hold round 0, 8 scan-in pins under 15 ps, worst -2.0 ps
    grt_post: 11 scan-in hold buffers
    grt_post after: 0 slew, 0 capacitance violations; setup WNS -101.6 ps; hold WNS -9.0 ps

scripts/clock_report.tcl on that database (placement estimate, SS): port
registers within +38.5 ps of the mean (run 10's global route: +67 ps at the
tree and +87.1 ps once routed), no port register beyond 40 ps.

What is left, and why detailed routing was started anyway:

- Setup -101.6 ps at SS on the global routes. The timing repair of the
  step does not see clock-gating checks, so nothing before the routed ECO
  works on them; with placement parasitics the same database has 15
  endpoints under zero, worst u_turn.c2_b_tree[4] D at -63.7 ps, and no
  clock-gate enable among them. Run 10 went from -60.4 ps at global route to
  -80.9 ps extracted and +10.1 ps after the ECO's threshold-voltage swaps;
  whether the swaps reach 100 ps here is open until the routed ECO has run.
- Hold -9.0 ps: the four clock buffers of the clock slew step were put in
  after the hold repair and moved their leaves' registers (the macro inputs
  of g_stream[2].g_copy[0] at -9.0 and -4.7 ps, three context-map read
  groups at about -1.5 ps). The fast ECO swaps work on these; the step's
  order (clock slew before hold repair) is the fix for the next global route.

Detailed routing was started at 18:19 on 12 threads, since the step's
remaining misses belong to the ECO stages and a routed database lets them
be measured on extracted parasitics.

Detailed routing
----------------

Started at 18:19 on 12 threads from the second global route::

    passes      39,974 (41 min with the set-up), 6,460, 5,241, 235, 4, 4, then stopped at 2 h 33 min
    run 10      39,461, 6,526, 5,040, 188, 11, 2, 2, 0 in 2 h 20 min

The first pass is within 1.3% of run 10's: the changes of this run did not
touch what drives it (placement density and pin access). Detailed routing
was stopped by hand at 20:52 with 4 violations left, before it ended, so
that the session could close; no routed database was written. The routing,
the ECO stages and the sign-off of run 11 are still to run, from the global
route of this run (about 2 h 30 min of routing).
