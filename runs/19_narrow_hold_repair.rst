.. ============================================================================
.. 19_narrow_hold_repair.rst : ldec_narrow laid out again with its global-route
..                             hold repair running
.. ============================================================================

ldec_narrow with its global-route hold repair running (run 19)
==============================================================

Run 19 built both revisions again from an empty build folder (the machine
of run 18 was replaced), on 15 cores and 47 GB, 12 threads a stage, RTL of
commit 11d63a8.

Cause of run 18's hold misses
-----------------------------

ldec_narrow's global-route step ends in flow/grt_post.tcl: slew repair,
clock-pin slew buffers, a port balance that retaps late port-register
leaves by odb, then hold repair and scan-in hold chains. In this rebuild, as
in run 18, the port balance retapped clkbuf_leaf_182_clk_regs and
clkbuf_leaf_176_clk_regs (12 branch edits in all), and the hold repair and
the scan-in hold step then stopped at once::

    grt_post: 12 port branch edits
    [ERROR EST-0104] inconsistent parasitics state
    grt_post FAIL port balance and hold repair: EST-0104
    grt_post: hold round 0, 67 scan-in pins under 15 ps, worst -58.5 ps
    [ERROR EST-0104] inconsistent parasitics state
    grt_post FAIL scan-in hold: EST-0104
    grt_post after: 0 slew, 0 capacitance violations; setup WNS -11.9 ps; hold WNS -59.2 ps

The hook caught the errors, printed them and ended the stage normally, so
the detailed route started from a database with -59.2 ps of hold; run 18's
record had quoted the figures from before the port balance (+1.4 ps setup,
+14.5 ps hold). The launch leaf of run 18's worst sign-off path
(clkbuf_leaf_182_clk_regs) is the one that the port balance retapped, not
one of flow/clock_balance.tcl's, as that record said.

The estimator marks a net that an odb call reconnects as stale, and in this
OpenROAD only a placement estimate clears the marks; the global-route
estimate after each incremental route does not, and the next repair refuses
to start. Commit bed5c51 runs ``estimate_parasitics -placement`` ahead of
each ``estimate_parasitics -global_routing`` in the hook, and makes the
stage fail at its end if any step stopped. The first detailed route of this
run, started at 17:44 from the faulty database, was stopped at once.

ldec
----

- Synthesis to global route as in run 18; global route's report gives
  worst setup +8.88 ps, as run 18a (+8.9). ldec's detailed route was not
  run: one detailed route at a time (about 40 GB), and ldec_narrow's came
  first. ldec's sign-off stands from run 18.

ldec_narrow
-----------

- Global route again (commit bed5c51), 43 min: the port balance as before,
  then the hold repair ran (hold +14.6 ps after it, setup -12.1 ps), two
  scan-in hold buffers, and the stage ended at -12.1 ps setup and +14.8 ps
  hold, no overflow.
- Detailed route 2 h 04 min (18:36 to 20:41), peak 40.4 GB, passes 38,933,
  6,190, 4,778, 217, 17, 3, 3 and 0 violations.
- ECO stages (commit 68340f3, flow/eco.tcl)::

      slow:    eco before: setup WNS -58.8 ps, TNS -1268.4 ps; hold WNS +24.4 ps
               eco after:  setup WNS +10.1 ps, TNS 0.0 ps (159 swaps)
      resize:  0 cells planned
      skew:    0 clock leaf buffers swapped
      ports:   2056 port registers, mean arrival at clk's registers 545.1 ps,
               furthest port register 23.4 ps from it; 0 swapped
      typical: 0 clock pins over 57.0 ps
      fast:    eco before: hold WNS -5.8 ps; eco after: hold WNS -1.6 ps (9 swaps)

  The port session now measures from sign-off's mean (545.1 ps here, run
  18's sign-off 545.2 ps), no longer from the port registers' own mean
  (585.0 ps in run 18).
- Hold-buffer stage (flow/eco_hold.tcl, commits 68340f3 to 64af423): one
  endpoint under 0 after the swaps, g_stream[2].g_copy[0]'s addr_in[6]
  (-1.6 ps at FF). Its setup slack at SS is +17.7 ps, under the stage's 10
  ps margin plus the 35 ps taken for one BUFx2 RVT, so no buffer was placed
  and the database was copied. The stage's legalisation and incremental
  global route had been tried on the global-route database (88 buffers,
  -no_route); its incremental detailed route has not run on any database.

- Finish and GDS on that copy (21:08). Layout picture
  runs/ldec_narrow_routed.png.
- Partial sign-off, ``signoff run signoff/ldec_narrow.toml -j 12 --only
  timing,layout`` (the full run needs ldec's final database, the [frozen]
  start, which this run did not build)::

      SIGNOFF PARTIAL ldec_narrow (not signed off): 11 passed; open: ir, slack, clocks; not applicable: antenna
      OPEN  slack   46 of 48 items passed
        fail hold/func/FF: -0.001597 ns, u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]'s addr_in[6]; 1 of 39535 endpoints miss
        fail hold/shift/FF: -0.001597 ns, the same path; 1 of 39523 endpoints miss
      OPEN  ir      1 of 2 items passed
        fail drop/VSS: 3.0476 % (at most 3), 21.3 mV at clkbuf_5_31_0_clk_regs (262.386, 41.04)
      OPEN  clocks  15 of 16 items passed
        fail port_skew/func/SS/clk: 0.057742 ns (at most 0.05333), g_stream[1].u_packer.g_lane[1].lane[0] at 0.6029, mean 0.5451; 2 of 2082 port registers over
      PASS  placement, grid, macros, electrical, parasitics, corners, power, routing, exceptions, constrained, sdc

  Figures: setup +10.1 ps at SS (func), hold -1.6 ps at FF, +15.7 ps at
  TT, +24.4 ps at SS; clock insertion mean 545.1 ps, clock-pin slew 47.3
  ps; power 95.1 mW; wire 1,195 mm; 73,359 placed cells, cell area 12,918
  um2.

After the sign-off
------------------

- The port-register miss: g_stream[1].u_packer.g_lane[1].lane[0] is the
  last register of scan chain 0 (its output reaches scan_out[0]). The ECO's
  port session, run alone on 5_4_eco_skew.odb with a probe, gave the same
  arrival (602.86 ps) but did not count the register: it took port
  registers from the fe_ and lit_ ports only (2,056 of them). With the scan
  ports as well (commit f3318bb) it counts 2,084, finds the furthest 57.7 ps
  from the mean, and its SLVT swaps of the two lane leaves give +54.2 and
  +54.6 ps, still over 53.3. The global-route port balance, which can
  retap a leaf, now counts the scan ports too; it has not run on a layout.
- The hold miss: the hold stage now walks the worst hold path back from
  the endpoint and buffers the first pin whose setup slack has room (commit
  c225d68). On this database its plan put one BUFx2 RVT at _64931_/A2, the
  branch from u_table_write.g_pair[1].row[6]: hold -1.6 -> +8.7 ps with the
  new nets unwired, setup at addr_in[6] unchanged at +17.7 ps. Its
  incremental detailed route then worked through the whole die region by
  region: 10% of its first pass in 6 min 12 s at 29.6 GB, with no
  violation. It was stopped there to leave time for this record, so no
  database with the buffer was written or signed off.
- The VSS drop was not worked on.
- runs/19_worst_paths.txt holds the worst hold and setup paths of the
  partial sign-off.

Not done in this run: ldec's detailed route and sign-off on the flow of
this run, ldec_narrow's full sign-off, its views, and the pin-list
comparison on final databases; runs/signoff.csv keeps run 18's figures for
ldec and run 15's for ldec_narrow.
