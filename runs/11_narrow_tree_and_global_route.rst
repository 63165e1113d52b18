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

(figures follow in this record once the step has ended)
