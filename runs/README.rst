.. ============================================================================
.. README.rst : table of the runs of ldec and ldec_narrow
.. ============================================================================

Runs
====

Each run that decided something is listed below, with its record where it
has one. Timing is at SS for setup and FF for hold, in ps, with the
constraints of its commit. Area is the standard-cell area in um2, without the
macros. A dash marks a figure that the stage does not give.

==== ============== ============ ===================== ======== ========= ======= ======== ====== ======== ==============================
run  level          commit       stage reached         WNS      TNS       hold    overflow DRC    area     record
==== ============== ============ ===================== ======== ========= ======= ======== ====== ======== ==============================
01a  ldec           8996759      synthesis, depth 4    \-       \-        \-      \-       \-     9,089    01_first_synthesis.rst
01b  ldec           0160f2d      synthesis, depth 2    \-       \-        \-      \-       \-     9,412    01_first_synthesis.rst
02a  ldec           8996759      detailed placement    -8.3     -15.5     +0.04   \-       \-     11,265   02_placement.rst
02b  ldec_narrow    8996759      detailed placement    -13.8    -152.8    +0.05   \-       \-     11,239   02_placement.rst
02c  ldec           0160f2d      detailed placement    +2.5     0         +0.09   \-       \-     11,254   02_placement.rst
03a  ldec           0160f2d      clock tree            +1.3     \-        +10.0   \-       \-     \-       03_clock_tree_and_route.rst
03b  ldec           0160f2d      global route          +0.34    0         +10.0   0        \-     12,238   03_clock_tree_and_route.rst
03c  ldec           0160f2d      detailed route, pass  \-       \-        \-      \-       30,083 12,238   03_clock_tree_and_route.rst
04   ldec           55dd8b4      GDS, whole sign-off   -44.6    \-        -2.0    0        0      12,012   04_first_full_pass.rst
05a  ldec           55dd8b4      clock tree            +20.0    \-        +15.0   \-       \-     11,916   05_closure_pass.rst
05b  ldec           55dd8b4      global route          +20.3    0         +15.0   0        \-     12,423   05_closure_pass.rst
06a  ldec           7770ee9      global route          +19.3    0         +14.3   0        \-     \-       06_routing_pass.rst
06b  ldec           6c99271      GDS, ECO, sign-off    +2.4     0         +7.3    0        0      \-       06_routing_pass.rst
06c  ldec_narrow    7770ee9      global route, stopped \-       \-        \-      >0       \-     \-       06_routing_pass.rst
07a  ldec_narrow    3927366      global route, stopped \-       \-        \-      >0       \-     \-       07_eco_and_narrow.rst
07b  ldec_narrow    3927366      global route, stopped \-       \-        \-      >0       \-     \-       07_eco_and_narrow.rst
07c  ldec           d81cfcb      GDS, ECO, sign-off    +2.4     0         +7.3    0        0      12,365   07_eco_and_narrow.rst
08a  ldec           8020742      GDS, ECO, sign-off    +10.6    0         -2.1    0        0      12,520   08_leaf_split_and_narrow_field.rst
08b  ldec_narrow    (see record) global route          -147.5   -2,534    \-      0        \-     \-       08_leaf_split_and_narrow_field.rst
09a  ldec           9056ac6      GDS, ECO, sign-off    +11.7    0         +5.6    0        0      12,583   09_tree_order_and_narrow_clock.rst
09b  ldec_narrow    ceb3b04      global route          +19.7    \-        -16.9   0        \-     \-       09_tree_order_and_narrow_clock.rst
10a  ldec           5bfc7c9      ECO stages again      +11.7    0         +5.6    0        0      12,583   10_narrow_route_and_signoff.rst
10b  ldec_narrow    5bfc7c9      GDS, ECO, sign-off    +10.1    0         -6.3    0        0      13,048   10_narrow_route_and_signoff.rst
11a  ldec_narrow    e3baac5      global route          -101.6   \-        -9.0    0        \-     \-       11_narrow_tree_and_global_route.rst
11b  ldec_narrow    e3baac5      detailed route, stop  \-       \-        \-      \-       4      \-       11_narrow_tree_and_global_route.rst
12a  ldec_narrow    (see record) GDS, ECO, sign-off    -13.7    -13.7     -13.6   0        0      13,076   12_narrow_route_and_resize.rst
12b  ldec_narrow    3a4956c      GDS, ECO, sign-off    +2.0     0         -13.6   0        0      13,076   12_narrow_route_and_resize.rst
13a  ldec_narrow    c2e4a6e      global route          -115.8   \-        +14.9   0        \-     \-       12_narrow_route_and_resize.rst
13b  ldec_narrow    ed3e8fd      GDS, ECO, sign-off    +6.4     0         +0.3    0        0      13,073   13_narrow_route_and_useful_skew.rst
14   ldec           ed3e8fd      tree to GDS again     +11.7    0         +5.6    0        0      12,583   13_narrow_route_and_useful_skew.rst
15a  ldec           368dc24      clean checkout, PASS  +11.7    0         +5.6    0        0      12,583   15_register_names_and_release.rst
15b  ldec_narrow    368dc24      clean checkout, PASS  +6.4     0         +0.3    0        0      13,073   15_register_names_and_release.rst
16a  ldec           d38be7e      rebuild, GDS          +11.7    0         +5.6    0        0      12,583   16_rebuild_and_release.rst
16b  ldec_narrow    d38be7e      detailed route, lost  \-       \-        \-      \-       6,499  \-       16_rebuild_and_release.rst
17a  ldec           0a17bab      make signoff, release +11.7    0         +5.6    0        0      12,583   16_rebuild_and_release.rst
17b  ldec_narrow    0a17bab      make signoff, release +6.4     0         +0.3    0        0      13,073   16_rebuild_and_release.rst
18a  ldec           11d63a8      global route          +8.9     0         -5.0    0        \-     \-       18_ready_mend_and_relayout.rst
18b  ldec           5fdba3d      GDS, ECO, sign-off    +10.2    0         +2.4    0        0      12,875   18_ready_mend_and_relayout.rst
18c  ldec_narrow    11d63a8      global route          -11.9    \-        -59.2   0        \-     \-       18_ready_mend_and_relayout.rst
18d  ldec_narrow    5fdba3d      GDS, ECO, sign-off    +10.2    0         -45.3   0        0      \-       18_ready_mend_and_relayout.rst
19a  ldec           6e1bab3      global route          +8.9     0         \-      0        \-     \-       19_narrow_hold_repair.rst
19b  ldec_narrow    6e1bab3      global route, stopped -11.9    \-        -59.2   0        \-     \-       19_narrow_hold_repair.rst
19c  ldec_narrow    bed5c51      global route          -12.1    \-        +14.8   0        \-     \-       19_narrow_hold_repair.rst
19d  ldec_narrow    64af423      GDS, ECO, partial     +10.1    0         -1.6    0        0      12,918   19_narrow_hold_repair.rst
20a  ldec           30fcc75      GDS, ECO, sign-off    +10.2    0         +2.4    0        0      12,875   20_ldec_current_flow.rst
20b  ldec_narrow    30fcc75      global route, stopped -21.4    \-        -46.9   \-       \-     \-       20_ldec_current_flow.rst
20c  ldec_narrow    c50fca5      global route, failed  \-       \-        +4.6    >0       \-     \-       20_ldec_current_flow.rst
20d  ldec_narrow    7a813c5      global route, stopped \-       \-        \-      \-       \-     \-       20_ldec_current_flow.rst
20e  ldec_narrow    64f1590      global route          -30.6    \-        +15.0   0        \-     \-       20_ldec_current_flow.rst
20f  ldec_narrow    64f1590      detailed route        -61.6    -1,109.6  \-      \-       0      \-       20_ldec_current_flow.rst
21a  ldec_narrow    a4cdf32      GDS, ECO, sign-off    +10.0    0         +3.3    0        0      12,887   21_narrow_signoff.rst
21b  ldec_narrow    ed369cd      sign-off again        +10.0    0         +3.3    0        0      12,887   21_narrow_signoff.rst
21c  ldec           ed369cd      release check         +10.2    0         +2.4    0        0      12,875   21_narrow_signoff.rst
21d  ldec_narrow    ed369cd      release check         +10.0    0         +3.3    0        0      12,887   21_narrow_signoff.rst
==== ============== ============ ===================== ======== ========= ======= ======== ====== ======== ==============================

Placed timing uses ideal clocks and placement parasitics. From the clock
tree on, timing is the worst over SS and FF with both corners loaded, as the
flow reports it, and the DRC column counts the detailed router's violations. The area after
placement includes the scan flops, taps and repair buffers. The figures of
02a and 02b are those that the flow reported at the end of its repair stage.

Run 04's timing is sign-off's own, on extracted parasitics at SS (setup) and
the worst corner (hold), and its DRC column counts the router's checker. So is run 06b's, from a sign-off run that
ended before all its checks had finished.

Run 07c's timing is sign-off's own, on extracted parasitics, from the whole
sign-off run of commit d81cfcb (SIGNOFF OPEN: clocks and rtl open). Its area
is sign-off's cell area.

Run 13b's timing and area are sign-off's own, from the whole sign-off of
commit ed3e8fd (SIGNOFF OPEN: rtl open). Run 14 built ldec's tree, ECO stages,
finish and GDS again with the flow of commit ed3e8fd, and a clean checkout
built ldec through global route: every database is byte for byte run 09's, so
its figures are run 09's sign-off.

Run 15's timing and area are sign-off's own, from the release build of
commit 368dc24 in clean checkouts (SIGNOFF PASS for both revisions): the
databases of runs 14 and 13b rebuilt byte for byte through the ECO stages,
with 208 registers given the RTL's names.

Run 16a rebuilt ldec on a new machine from an empty build folder with the
flow of commit d38be7e; no sign-off ran, and its figures are run 09's
sign-off, since the database after the ECO stages is byte for byte run 09's.
Run 16b's detailed route was lost with the machine's restart after its
second pass (the DRC column). Run 17's figures are sign-off's own, from one
``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
0a17bab (SIGNOFF PASS for both revisions with the release bars).

Run 18 laid both revisions out again after the RTL change of commit 11d63a8,
from an empty build folder. Runs 18a and 18c give the flow's own report at
the end of global route. Run 18b's figures are sign-off's own, from ``make
signoff-ldec SIGNOFF_ARGS=--record`` (SIGNOFF PASS), with the port-register
ECO session of commit 5fdba3d. Run 18d's are sign-off's own from ``make
signoff-narrow SIGNOFF_ARGS=--record`` (SIGNOFF FAIL: hold missed at every
corner), and its DRC column counts the router's last pass.
Run 18c's row gives the figures at the end of flow/grt_post.tcl (-11.9 ps
setup, -59.2 ps hold); run 18's record had quoted those from before its port
balance (+1.4 and +14.5 ps), after which the hold repair had stopped with
EST-0104 (run 19's record).

Run 19 built both revisions again from an empty build folder on a new
machine. Run 19a is ldec's global route (the flow's report; it equals run
18a's), whose detailed route was not run. Run 19b is ldec_narrow's global
route with the hold repair stopped as in run 18c; its detailed route was
stopped at once. Run 19c is the same stage with commit bed5c51, from
flow/grt_post.tcl's closing line. Run 19d routed run 19c in detail (first
pass 38,933, 0 violations after 8 passes, 2 h 04 min) and ran the ECO stages
of commits 68340f3 to 64af423; its figures are sign-off's own from
``signoff run signoff/ldec_narrow.toml --only timing,layout`` (SIGNOFF
PARTIAL; slack, clocks and ir open), and its area is sign-off's cell area.

Run 20a laid ldec out again from run 19's global route with the flow of
commit 30fcc75; its figures are sign-off's own from ``make signoff-ldec
SIGNOFF_ARGS=--record`` (SIGNOFF PASS) and equal run 18b's. Runs 20b and
20c are tries at ldec_narrow's global route that moved clock drivers toward
the rails' feeds: 20b inside flow/grt_post.tcl (on the flow of commit 30fcc75, a form that
was never committed; the figures are the hook's state line after the
moves), stopped;
20c before the route (commit c50fca5), whose hold figure is the step's
repair_timing closing line and whose hook then stopped with congestion in
its incremental routes (GRT-0116), so no database was written. Run 20d
(commit 7a813c5) was stopped for a fault in its strap search. Run 20e is the
global route of commits 86b8cda and 64f1590, from flow/grt_post.tcl's
closing line; run 20f its detailed route, with the setup figures from the
first line of the ECO's slow session (extracted, SS) and the router's last
pass.

Run 21a finished run 20f's detailed route with the ECO stages of commit
a4cdf32 and signed it off with ``make signoff-narrow SIGNOFF_ARGS=--record``
(SIGNOFF FAIL, since the three pending rows of ldec_narrow had nothing left
to fail under them); run 21b is the same target on the same databases once
the rows were removed (SIGNOFF PASS). Runs 21c and 21d are ``signoff run
--release`` of each revision on its final databases, judged against
runs/signoff.csv. Their figures are sign-off's own.

Run 07a used commit 3927366's flow/macros.tcl without its partial blockages
(banks paired by copy only); 07b used the commit as it stands.

Run 08a's timing is sign-off's own (SIGNOFF FAIL: slack and electrical failed, clocks and rtl open), on extracted
parasitics, from `make signoff` of the flow of commit 8020742. Run 08b used that flow with flow/macros.tcl as committed
after it (partial blockages over all six channels and the whole strip).

Run 09a's timing is sign-off's own, on extracted parasitics, from `make signoff-ldec SIGNOFF_ARGS=--record` on the
database that the flow of commit 325d6d0 routed and the ECO stages of commit 9056ac6 finished. Run 09b's figures
are the flow's own at the end of global route's repair (setup with its 20 ps margin met on all but one endpoint,
hold as given, against its 15 ps margin).

Run 09b's setup figure is repair_timing's closing line; the flow's own report at the end of global route gave
-60.42 ps at SS (TNS -407.01 ps) on clock-gate enables, which that line leaves out (run 10's record).

Run 10a ran ldec's ECO stages again with flow/eco.tcl of commit 5bfc7c9. The final database is bit-identical to run
09a's, so its figures are run 09a's sign-off. Run 10b routed ldec_narrow's global-route database of run 09b in
detail and finished it with the ECO stages of commit 5bfc7c9; its timing and area are sign-off's own, from
`make signoff-narrow SIGNOFF_ARGS=--record` (SIGNOFF FAIL: ir, slack, clocks and electrical failed, rtl open), and its
DRC column counts the router's last pass.

Run 11a's figures are flow/grt_post.tcl's closing line at the end of global route (global-route parasitics, both
corners loaded, clock-gating checks counted). Run 11b's detailed routing was stopped by hand at 4 violations
before it ended, so it has no routed database and no layout picture.

Runs 12a and 12b routed run 11a's global route in detail (first pass 39,974, 0 violations after 8 passes, 2 h 35 min)
and finished it with the ECO stages; their timing and area are sign-off's own (signoff 1.6d, `signoff run
signoff/ldec_narrow.toml`, SIGNOFF FAIL: slack failed, rtl open). Run 12a's ECO used a first form of the setup plan
of flow/eco_resize.tcl that was not committed (one pass, which kept its first size in the session); run 12b used
commit 3a4956c and was recorded (--record). runs/ldec_narrow_routed.png was run 12b's then; it is now run 21's.

Run 13a's figures are flow/grt_post.tcl's closing line at the end of global route, as for run 11a, with the order of
commit c2e4a6e; it was not routed in detail.
