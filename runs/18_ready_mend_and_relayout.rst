.. ============================================================================
.. 18_ready_mend_and_relayout.rst : both revisions laid out again after the
..                                  input ready change
.. ============================================================================

Input ready change, and both revisions laid out again (run 18)
==============================================================

The word buffer and the descriptor queue used to reserve an entry for a
transfer that might be captured at an edge whenever their ready was high,
offered or not. With one entry free, fe_word_ready and fe_desc_ready were
then low in every cycle after a high one. A front end that offers from the
ready it registered at the previous edge (the only kind that meets the 400
ps port budget) met a low cycle at every offer, and at INPUT_DEPTH 2 a slot
whose run needed its second word never got it. Commit 11d63a8 reserves the
entry only for an offer to the slot (ready_q & valid & stream == SLOT), in
both units. fe_word_valid, fe_word_stream, fe_desc_valid and fe_desc_stream
now reach each slot's ready register through a stream compare and an AND
(and, in the word buffer, the count add and compare), which section 2 of the
interface specification lists.

Bench
-----

The input ready check now runs in every bench run and fails it (commit
a2e39ae). A new run, registered_ready, offers only to slots whose ready was
high at the previous edge, with a watchdog for a slot whose offers are
refused 16 times in a row.

============================== ================================ ==============================================
run                            RTL of 11d63a8                   with ready_reserved_on_own_value.patch
============================== ================================ ==============================================
registered_ready               PASS, every stream decoded       FAIL, fe_word slot 0 starved at cycle 106
ends (ready low with room)     PASS, 0 cycles on both ports     FAIL, 1,220 cycles on fe_word, 120 on fe_desc
``signoff --only bench``       16 of 16 items passed            \-
============================== ================================ ==============================================

Without the watchdog (a scratch copy), the old RTL delivered no literal and
the bench's stall watchdog fired after 6,000 cycles without a transfer.
``signoff run --only lock,design,bench,coverage,mutants`` passed on commit
a2e39ae, with mutant 5 surviving as before (an entry bit that is stored and
never decoded).

ldec
----

All on 12 threads, from an empty build folder, on 15 cores and 47 GB.

- Synthesis: 56,649 cells (56,573 before). The registers that synthesis
  names otherwise were listed again (scripts/register_names.sh): 202 rows,
  since u_turn.block_type now keeps its RTL names and map2_context's
  generated names moved. Four registers keep generated names
  (_89206_ to _89209_): synthesis turned the case table of utf8_last into a
  ROM and registered its data bits in place of the address register
  u_turn.c1_a_entry[5:0], so no RTL register has their function. The
  project's miter in its default reading pairs them with the RTL's ROM
  registers (``RTL MITER PASS: 80967 points``).
- Clock tree: the tree report before repair shows -359.9 ps at SS on
  u_core_reset.reset_out to fe_word_ready[2]; repair at global route closed
  it.
- Global route: 51 min (17 min in run 16). repair_timing took 2,636 s, most
  of it on 1,513 endpoints with hold misses (setup started at -56.5 ps with
  the 20 ps margin). It ended at +8.9 ps setup and -5.0 ps hold (FF,
  g_stream[1].u_word_buffer.g_entry[1].data[122] to u_turn.w1_bits[58]), no
  overflow.
- Detailed route: 1 h 27 min, peak 39.2 GB; passes 26,222, 3,121, 1,779,
  29 and 0 violations.
- ECO stages: setup at SS -20.0 ps before, +10.2 ps after 12 threshold
  voltage swaps; no resize and no skew swap; no clock pin over 57 ps at TT;
  hold at FF -5.2 ps before, +2.4 ps after 8 swaps. The rename step gave
  202 registers the RTL's names.
- ``signoff run --only rtl`` on the final database: ``PASS rtl 6 of 6 items
  passed, 309 s``.
- ``signoff run --only corners,parasitics,slack,clocks,electrical`` on that
  final database (beside ldec_narrow's detailed route, on 2 jobs): setup
  +10.2 ps at SS, hold +2.4 ps at FF, slew, capacitance and parasitics
  passed, but clocks failed on one port register::

      fail port_skew/func/SS/clk: 0.059629 ns (at most 0.05333),
           u_table_write.ready_q$_SDFF_PP0_/CLK at 0.5716, mean 0.512; 1 of 2082 port registers over
      fail port_skew/func/TT/clk: 0.054167 ns (at most 0.05333), ...

  u_table_write.ready_q (fe_table_ready) is an ungated register, so the
  port balancing after the tree, which delays or advances the gated
  branches of the port registers, leaves it where the tree put it. Its leaf
  buffer clkbuf_leaf_184_clk_regs gave 64.6 ps at SS. A new ECO session
  (flow/eco.tcl -ports 40, commit 5fdba3d) swaps the leaf buffer of a port
  register further than 40 ps from the mean to the next faster threshold
  voltage (or slower, if early), if the worst setup slack, the leaf's
  launch slack and its hold keep their margins. On ldec it swapped that
  buffer to SLVT::

      eco ports before: 2056 port registers, mean arrival 550.8 ps, furthest 58.0 ps from it
      eco ports swap: clkbuf_leaf_184_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL:
          u_table_write.ready_q$_SDFF_PP0_ +58.0 -> +48.3 ps from the mean, worst 10.2 -> 10.2 ps,
          leaf launch 50.2 -> 60.0 ps, leaf hold 40.4 -> 40.4 ps

  The ECO stages before it gave the same lines as the first time.
- ``signoff run --only clocks,slack`` on the new final database: both
  passed (16 of 16 and 48 of 48 items). The port registers' arrival is now
  50.8 ps from the mean at SS (u_table_write.ready_q, at 562.8 against
  512.0 ps), 48.1 at TT and 47.8 at FF; clock-pin slew 50.5 ps at TT;
  setup +10.2 ps at SS, hold +2.4 ps at FF.
- ``make signoff-ldec SIGNOFF_ARGS=--record`` (commit 5fdba3d's databases;
  the recipe's own checks were rerun by hand after a views target had
  failed on a concurrent make's synth.settings, commit 33eeeb7):
  ``SIGNOFF PASS ldec: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``. Setup +10.2 ps at SS (map2_context[1] to
  g_stream[1].g_copy[0]'s addr_in[2]), hold +2.4 ps at FF
  (g_stream[1].u_word_buffer.g_entry[1].data[122] to u_turn.w1_bits[58])
  and +11.2 ps at SS, slew 297.8 ps at SS, IR drop 2.66% on VDD and 2.90%
  on VSS, 92.4 mW at TT, 850.3 mm of wire, 74,732 cells with taps, cell
  area 12,875 um2, die 58,127 um2. The own checks passed: RTL miter
  (80,967 points, synthesized and final netlists, fault refused), views
  (``VIEWS PASS``; clk to output at most 1,114 ps at SS and 656.8 ps at FF,
  fe_word_ready[3]; fault refused), targets, floorplan, scan shift (cut
  chain refused), four-state reset, write-data hold proof.

ldec_narrow
-----------

- Placement, tree and global route beside ldec's detailed route. Global
  route ended at +1.4 ps setup and +14.5 ps hold, no overflow.
- Detailed route 2 h 43 min (12:51 to 15:34), passes 39,186, 6,305, 4,731,
  181, 23, 1, 1 and 0 violations.
- ECO stages: setup at SS -61.1 ps before, +10.2 ps after 151 swaps; the
  port session found the furthest port register 23.7 ps from the mean and
  swapped nothing; hold at FF -56.2 ps before and -45.3 ps after 34 swaps::

      eco before: setup WNS +300.6 ps, TNS 0.0 ps; hold WNS -56.2 ps
      eco fast round 2: 36 endpoints under the margin
      eco after: setup WNS +300.6 ps, TNS 0.0 ps; hold WNS -45.3 ps

- Sign-off (``make signoff-narrow SIGNOFF_ARGS=--record``)::

      FAIL  slack        42 of 48 items passed, 296 s
        fail hold/func/SS: -0.021619 ns, g_stream[1].u_word_buffer.count[0] to u_turn.cursor[2][1]/SI; 8 of 39535 endpoints miss
        fail hold/func/TT: -0.036341 ns, u_turn.cursor[1][5] to u_turn.cursor[2][5]/D; 11 of 39535 endpoints miss
        fail hold/func/FF: -0.045315 ns, u_turn.cursor[1][5] to u_turn.cursor[2][5]/D; 18 of 39535 endpoints miss, by 0.4055 ns in all

  The worst path's launch register is clocked through clkbuf_leaf_25_clk
  and clkbuf_leaf_182_clk_regs, a leaf that flow/clock_balance.tcl retapped
  from an early branch of the macro field's tree, at 302 ps at FF; its
  capture register is on the register tree at 389 ps. The launch leaf
  buffer is already RVT, so the ECO's hold skew has no slower twin, and the
  data-path swaps gave 11 ps. Global route's estimate had shown no such
  miss. The item stands in signoff/pending (ldec_narrow:slack).

Not done in this run: ldec_narrow's hold closure, and the release bars
(``--release``) on either revision.

runs/signoff.csv now holds run 18's figures for ldec (``--record``);
ldec_narrow's rows are still run 15's, since its run 18 sign-off had not
ended when the run was recorded.
