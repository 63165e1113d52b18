.. ============================================================================
.. 20_ldec_current_flow.rst : ldec signed off with the flow as it stands;
..                            ldec_narrow's global route changed for its
..                            three open items
.. ============================================================================

ldec with the current flow, and ldec_narrow's global route (run 20)
===================================================================

Run 20 went on from run 19's build folder, on 15 cores and 47 GB, 12 threads
a stage, RTL of commit 11d63a8.

ldec (20a)
----------

- Global route: run 19's database. Its stamp had changed in form only (the
  global-route stamp of commit 6442bfe lists flow/grt_pre.tcl alone, whose
  content is the same since commit 6f4e108), so the database was kept.
- Detailed route (flow of commit 30fcc75), 1 h 16 min, peak 39.7 GB; passes
  26,222, 3,121, 1,779, 29 and 0 violations, as in run 18; 850,259 um of
  wire.
- ECO stages::

      slow:    setup WNS -20.0 ps before, +10.2 ps after (12 swaps)
      resize:  0 cells planned
      skew:    0 clock leaf buffers swapped
      ports:   2084 port registers (the scan chains' ends counted since
               f3318bb), mean arrival at clk's registers 512.0 ps, furthest
               port register 59.6 ps from it;
               clkbuf_leaf_184_clk_regs BUFx12_ASAP7_75t_L -> _SL:
               u_table_write.ready_q +59.6 -> +50.8 ps
      typical: 0 clock pins over 57.0 ps
      fast:    hold WNS -5.3 ps before, +2.4 ps after (8 swaps)
      hold:    0 register data and SRAM input pins under 0 ps; the input
               is copied

- ``make signoff-ldec SIGNOFF_ARGS=--record``::

      SIGNOFF PASS ldec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Setup +10.2 ps at SS (map2_context[1] to g_stream[1].g_copy[0]'s
  addr_in[2]); hold +2.4 ps at FF (g_stream[1].u_word_buffer.g_entry[1].
  data[122] to u_turn.w1_bits[58]), +11.2 ps at SS; port registers 50.8 ps
  from the mean at SS, 48.1 at TT, 47.8 at FF; clock-pin slew 50.5 ps at
  TT; insertion 512.0 ps, spread 197.2 ps; slew 297.8 ps at SS; IR drop
  2.66% on VDD and 2.90% on VSS (20.3 mV at clkbuf_5_20_0_clk_regs,
  x = 262.386 um, the same kind of rail stub as ldec_narrow's below);
  92.4 mW at TT; 74,732 cells with taps, cell area 12,875 um2. The 14
  figures that --record writes left runs/signoff.csv unchanged, and the
  layout picture is byte for byte run 18's.
- The target's own checks: views (``VIEWS PASS``, the fast model with the
  slow delays refused), clock report, targets (``TARGETS PASS``),
  floorplan, scan shift (``SCAN SHIFT PASS``, chain 7 cut refused), reset
  (``RESET X PASS``), write-data hold proof (``WRITE HOLD PASS``) passed.
  The RTL miter's make stopped at once: it and the views' make ran the
  synth.settings rule at the same moment, and one removed the other's
  synth.settings.new. ``make rtl-miter rtl-miter-fault`` alone on the same
  databases then passed (80,967 points of 1_2_yosys.v and of 6_final.v
  equal the RTL; the planted fault refused). Commit 6b466d5 writes every
  stamp through a temporary file of its own.
- The hold stage's copy kept its input's time cut to the second, older than
  the input, so the target's make built the hold stage, rename and finish
  again before the sign-off's views; the sign-off had exported its layout
  before that, and the rebuilt 6_final.odb is byte for byte the one it
  read. Commit 6b466d5 touches the copy.

ldec_narrow
-----------

Run 19's partial sign-off left hold -1.6 ps at FF on addr_in[6] of
g_stream[2].g_copy[0], port registers 57.7 ps after the mean at SS (two
scan-chain ends), and VSS drop 3.05%. Its VSS map (ir/VSS.voltage.csv,
binned into squares of 20 by 10 um) puts the drop of the SRAM field at 15 to 18 mV, from the
SRAMs' 68 mW, and the peak on one row: at y = 41.04 um the channel east of
the first macro pair has rows from x = 261.8 to 271.7 um and one VSS strap
of the core grid, at 267.2 um. The rail reads 15.3 mV from the strap east,
and rises to 21.3 mV at the stub's west end, where clkbuf_5_31_0_clk_regs
(14 uW), max_length18047 (21 uW) and two more clock buffers stand. The
second peak (20.8 mV at x = 457.8 um) has the same form.

Changes (ldec_narrow's global route only; ldec's stages are not touched):

- flow/grt_pre_narrow.tcl, the step's PRE_GLOBAL_ROUTE_TCL: clock drivers
  on such a stub move next to a feed and are legalised.
- flow/grt_post.tcl: SRAM inputs whose hold slack is under the margin plus
  25 ps get BUFx2 RVT buffers on their worst hold path, at the first pin
  with setup room; the port balance acts beyond 30 ps, takes a tap only if
  it lands within 10 ps of what the branch wants, and measures once more
  after its last round.

Tries:

- 20b: the rail moves inside flow/grt_post.tcl, after the global route, for
  every clock driver more than 2.7 um from a feed (270 cells). The step's
  state went from +1.4 ps setup and +14.5 ps hold to -21.4 and -46.9 ps
  after the incremental reroute of the moved nets; the port balance, with
  the scan ends counted and the old rules, swung between -40.6 and
  +41.5 ps; the hold repair stood at -42.7 ps on a scan-in pin. Stopped.
- 20c: the same rule before the global route (commit c50fca5). The route
  was clean (no overflow), but the step's repair_timing stood at -15.9 ps of
  hold on g_stream[1].g_copy[0]'s addr_in[3] for 42 minutes (run 19: 22
  minutes to +15.0 ps) and ended at +4.6 ps; in flow/grt_post.tcl the first
  incremental routes ended with congestion (GRT-0116), the slew repair and
  the port balance stopped, and the stage was stopped.
- 20d: only drivers more than 3.5 um from a feed, the SRAM clock chains
  (clock_balance_buffer_*, sram_clock_buffer_*) kept in place (commit
  7a813c5): 99 drivers moved, 47 of them legalised back. The nearest-strap
  search had taken the SRAM grid's M5 straps, over the macros, which feed
  no rail: max_length18047 (21 uW, on the stub of the peak) was sent west
  toward the macro. Stopped after 20 minutes, in the route's own repair.
- A check of the moves without routing: sign-off's VSS script of run 19
  (ir/VSS.tcl, run 19's instance powers and feed points) run on the clock
  tree database after the moves. Its run-time setting reads higher than
  sign-off (35.6 mV at clkbuf_5_31_0_clk_regs with no move, where sign-off
  read 21.3 mV on the routed database), so only the ratios count: 33.1 mV
  with 20d's moves, 29.8 mV with commit 86b8cda's (the SRAM grid's straps
  left out; all 99 drivers within 3.5 um), a sixth lower, the peak then on
  the SRAM clock chains at x = 262.4 and 271.2 um.
- 20e: commit 86b8cda, and flow/grt_post.tcl of commit 64f1590 (the SRAM
  input buffers before the hook's hold repair; the hook is read when the
  step reaches it, 40 minutes in, after that commit), 39 min:

  - 99 clock drivers moved, all within 3.5 um of a feed; global route clean
    (0 overflow, 1,362,586 um). The step's repair_timing took 21 minutes
    (105 hold buffers); the hook began at +2.7 ps setup and +14.6 ps hold.
  - Port balance: round 0 worst port register +68.6 ps from the mean
    (clkbuf_leaf_182 and _176 as in runs 18 and 19), 5 branch edits, round
    1 worst +23.2 ps with nothing more to do.
  - SRAM inputs: 59 pins under 40 ps of hold, 175 buffers; 55 reached the
    target and 4 stopped at 8 buffers (+33.8 to +39.1 ps). The hook's state
    line then read -30.7 ps of setup and -49.4 ps of hold; the hold repair
    after it (82 buffers, 60 s) ended at +15.0 ps. No scan-in pin was under
    the margin.
  - Closing line: 0 slew, 0 capacitance violations; setup WNS -30.6 ps;
    hold WNS +15.0 ps. A fresh session on the written database (guides
    read, global-route parasitics) gives +38.1 ps of setup at SS
    (fe_word_valid to g_stream[3].u_word_buffer.ready_q); the two were not
    reconciled.
  - The VSS check above on this database: 29.9 mV at the peak, on
    clock_balance_buffer_33 and _35 (x = 262.4 um, y = 24.84 um), against
    35.6 mV for the clock-tree database with no move.
  - Detailed route started at 01:37 (the stamp of the hook rewritten and the
    database touched, since the make had stamped the earlier content):
    2 h 16 min, peak 41.2 GB, passes 38,997, 6,411, 4,427, 178, 18, 5, 5
    and 0 violations, 1,190,179 um of wire; 5_3_fillcell.odb written at
    03:53.
  - The ECO's slow session on that database began at -61.6 ps of setup
    (TNS -1,109.6 ps) and +12.4 ps of hold at SS (run 19: -58.8 ps and
    +24.4 ps). The ECO stages, finish, GDS and sign-off did not run in this
    session. runs/ldec_narrow_routed.png is this database's picture
    (scripts/layout_picture.py on 5_3_fillcell.odb).
