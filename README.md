# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 17, commit 0a17bab; scripts/layout_picture.py writes this picture byte for byte from the final
databases of runs 17, 16, 15 and 09): macros in blue, scan flops in orange, other cells in green, pins in red. The six facing macro
pairs stand flush with the south edge at the east end.*

![ldec_narrow after routing](runs/ldec_narrow_routed.png)

*ldec_narrow routed (run 17, commit 0a17bab; the same picture byte for byte as those of runs 15 and 13b), in the same colours:
98.82 um high against ldec's 108.27 um.*

## Status

**Release 1.0: both revisions signed off, with the release bars.** One `make signoff SIGNOFF_ARGS=--release`, run in
a clean checkout of commit 0a17bab (git clone, build/ linked to an empty folder) placed beside the project's lock
folder so that the lock check compares, built both revisions from nothing to GDS and signed them off (run 17,
runs/16_rebuild_and_release.rst). `signoff run --release` (signoff 1.6d) printed **SIGNOFF PASS** for ldec (29
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults) and for ldec_narrow (30 passed; not applicable: antenna, rebuilt, levels, faults). The record check compared
each run's figures with runs/signoff.csv, which holds run 15's record (`--record`, commit 368dc24; the tool takes
`--record` and `--release` only apart), and passed for both. The make ended with status 0, every own check in it having passed. The release commit
is the one that records run 17 in this file; it differs from 0a17bab in documents and run records only.

How run 17 was built, on 15 cores and 47 GB on 12 threads a stage: synthesis to ldec's global route in 46 min;
ldec's detailed route 1 h 39 min (peak 40.3 GB), beside ldec_narrow's placement, tree and global route; ldec_narrow's
detailed route 2 h 28 min after ldec's had ended (peak 41.6 GB), beside ldec's ECO stages, finish and GDS; then
ldec's sign-off with its own checks (23:13 to 23:42, 29 min) and ldec_narrow's (23:42 to 00:10, 28 min, then its own checks to 00:20). From the empty
folder to the end: 18:03 to 00:20, 6 h 16 min. ldec's databases are byte for byte run 16's at every stage compared (synthesis, global placement, tree, global
route, after the ECO stages, final), and both layout pictures are byte for byte those of run 15; every figure that
runs/signoff.csv records of run 15 came out the same for both revisions.

The rtl check had stayed open in every earlier sign-off: synthesis names the registers of the turn's unpacked arrays
as bits of one wide word (u_turn.remaining[0][93] for the RTL's remaining[3][18]) and six others by generated names,
and the check left them, and about 80 registers that keep their RTL names, without a partner. The flow now gives those 208 registers the RTL's names after the ECO stages
(flow/rename_registers.py, from flow/register_names.tsv, which scripts/register_names.sh writes from the miter's
pairing with the RTL read word by word), and nothing else changes; the check then proved all 19,517 registers, 1,668
macro inputs and 215 outputs equal to the RTL in both revisions.

The project's own checks in run 17 passed for both revisions: the RTL miter (80,967 points, synthesized and final
netlists; a planted fault refused), the scan shift of every chain (a cut chain refused), the four-state reset check,
the write-data hold proof, the floorplan checks (ldec_narrow's against ldec), the threshold-voltage and cell-count
check, the comparison of the two final pin lists, and the views of both revisions (build/views/) with scripts/check_views.py (the Liberty models at SS and FF against
each other, the LEF and the pin list; a fast model with the slow delays refused).

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. One failing test now gives such a reason: the input ready rule (below).

The figures below are from run 17's sign-off of ldec (`make signoff SIGNOFF_ARGS=--release`, commit 0a17bab). Run
17's ldec is run 15's layout, and run 09's with 208 registers renamed: the final database is byte for byte run 16's,
the database after the ECO stages byte for byte run 09's, and every figure that runs/signoff.csv records of run 15
came out the same (the record check passed).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +11.7 ps (func; map2_context[1] to g_stream[3].g_copy[0]'s addr_in[1]), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 17 | 0a17bab |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +5.6 ps (FF, u_context_map.g_row[72].trees[89] to trees[84]; +14.8 ps at SS), extracted | 17 | 0a17bab |
| port registers' clock arrival | within 53 ps of the mean | 39.7 ps at SS, 28.3 at TT, 28.0 at FF | 17 | 0a17bab |
| clock-pin slew at TT | at most 60 ps | 48.3 ps (u_context_map.g_row[65].trees[27]) | 17 | 0a17bab |
| clock insertion at SS | mean at most 520 ps (specification) | 507.9 ps, spread 257.8 ps (sign-off's clock figures), extracted | 17 | 0a17bab |
| slew at SS | at most 320 ps | 0 pins over; worst place12176/A 318.0 ps, after the ECO's resize to BUFx5 | 17 | 0a17bab |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 17 | 0a17bab |
| cells | about 50,000 (estimate) | 56,573 synthesized (INPUT_DEPTH 2, the smallest depth); 70,220 in the final layout with taps, fill not counted | 17 | 0a17bab |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 17 | 0a17bab |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 939.1 mm, 0 router violations; routing, drc and lvs passed | 17 | 0a17bab |
| static IR drop | at most 3% per rail | 2.67% on VDD, 2.63% on VSS | 17 | 0a17bab |
| power at TT | estimate | 91.6 mW (SRAM power from Liberty: an estimate) | 17 | 0a17bab |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 17 | 0a17bab |
| mutants | 26 of 30, 14 of 20 in control | passed (one survivor, 5, an entry bit that is stored and never decoded) | 17 | 0a17bab |
| netlist against the RTL | rtl check | passed: 19,517 registers, 1,668 macro inputs and 215 outputs proved equal; own miter: 80,967 points equal, synthesized and final netlists, a planted fault refused | 17 | 0a17bab |
| die area goal | at most 58,130 um2 | 58,127 um2 | 17 | 0a17bab |

Closed for ldec (run 17): the specification (doc/), the reference model and vectors, the RTL at full size, the
testbench, coverage and mutants, gate-level simulation of both netlists, the four-state reset check, constraints for
both modes with the proven write-data hold exception, scan stitching and the scan shift of every chain on the final
netlist, the clock tree (insertion, port skew and clock-pin slew), routing with no violation, setup and hold at every
corner, slew and capacitance, IR drop, drc and lvs on the final layout, the rtl check and the RTL miter, the hand-off
views, and the pin-list comparison of both revisions' final databases.

Left open or thin for ldec: detailed routing's first pass (28,242 violations) stays far from the closure plan's 5,000,
although routing ends clean (1 h 39 min in run 17); the BUFx5 that the ECO put on place12176's net leaves 2 ps of slew margin.

ldec_narrow, run 17 (commit 0a17bab; `make signoff-narrow` inside `make signoff SIGNOFF_ARGS=--release`; the layout of
runs 15 and 13b, whose picture it repeats byte for byte, and the figures that runs/signoff.csv records of run 15):

| target | requirement | measured | status | run | commit |
|---|---|---|---|---|---|
| setup at SS | slack at least 0 | +6.4 ps, u_turn.prev1[1][3] to u_turn.c2_b_tree[4] (the C2 path; macro paths are estimates) | passed | 17 | 0a17bab |
| hold at FF | slack at least 0 | +0.3 ps, u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]'s addr_in[6] (an estimate: SRAM pin) | passed | 17 | 0a17bab |
| slew at SS | at most 320 ps | 0 pins over; worst 308.0 ps (u_context_map.g_row[26].trees[68] SI) | passed | 17 | 0a17bab |
| clock-pin slew at TT | at most 60 ps | 56.3 ps (u_context_map.g_row[51].trees[14]) | passed | 17 | 0a17bab |
| port registers' clock arrival | within 53 ps of the mean | 27.4 ps at SS, 30.6 at TT, 33.0 at FF | passed | 17 | 0a17bab |
| static IR drop | at most 3% per rail | VDD 2.54%, VSS 2.74% | passed | 17 | 0a17bab |
| routing, drc, lvs | clean | router 0 violations (first pass 39,426; 2 h 28 min in run 17); routing, drc and lvs passed | passed | 17 | 0a17bab |
| same netlist as ldec | frozen logic and pin order | frozen passed (0 changes); own miter on the final netlist: 80,967 points equal | passed | 17 | 0a17bab |
| rtl check | pass | 19,517 registers, 1,668 macro inputs and 215 outputs proved equal to the RTL | passed | 17 | 0a17bab |
| pin lists | ldec's pins, north moved down | compare_pins.py on the final databases: the same 669 pins; 138 south and 131 west pins keep layer and coordinates, 398 north pins keep layer, x and order; no east pin | passed | 17 | 0a17bab |
| die area goal | at most 53,060 um2 | 53,053 um2 | passed | 17 | 0a17bab |
| power at TT | estimate | 95.2 mW (SRAM power from Liberty: an estimate) | \- | 17 | 0a17bab |

ldec_narrow's margins are thin: 6.4 ps of setup and 0.3 ps of hold, both reached by useful skew in the ECO (commit
ed3e8fd: a register leaf's clock buffer in its next slower threshold voltage, later at the capture register for the
setup miss and at the launch register for the hold misses, each kept only inside guards on the leaf's other paths;
runs/13_narrow_route_and_useful_skew.rst). Any change of the layout may take them.

A known miss of the testbench stays in: with one of two entries taken, the frozen RTL holds fe_word_ready and
fe_desc_ready low for a cycle while the slot has room (scripts/check_ready_rule.sh, which CI requires to fail until
the RTL changes). It is the one row left in signoff/pending.

## Tools

The project needs the installed `signoff` command (1.6d), which is its sign-off, and OpenROAD-flow-scripts with
OpenROAD 26Q2, Yosys 0.69 with read_slang, SymbiYosys, Verilator 5.046, Icarus Verilog 13, KLayout, Python 3.11 and jq. Only SIGNOFF
PASS from `signoff run` counts as signed off.

Test command: `bash scripts/ci.sh`

It checks that tests/cases/ is what model/gen_vectors.py writes and replays every case through the model, runs
`signoff run signoff/ldec.toml --only lock,design,bench,coverage,mutants`, the four-state reset check with its planted
fault, the k-induction proof behind the write-data hold exception with its planted fault, the flow through global placement of both outlines with `signoff run --early`, the floorplan check and the
comparison of the two pin lists (with a bad list refused), the threshold-voltage and cell-count check on the placed
design, and the input ready rule (scripts/check_ready_rule.sh), which must still fail as a known miss.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist of ldec |
| `make floorplan`, `make place`, `make place-repair` | ldec through detailed placement and timing repair |
| `make narrow-floorplan`, `make narrow-place` | ldec_narrow from the same netlist |
| `make ci-flow` | both outlines through global placement, floorplan checks and early sign-off |
| `make cts`, `make grt`, `make route`, `make gds` | ldec through the clock tree, global route, detailed route with the timing ECO (flow/eco.tcl) and the registers renamed to the RTL's names (flow/rename_registers.py), and GDS |
| `make views`, `make narrow-views` | hand-off views of each revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin list; then scripts/check_views.py checks the two Liberty models against each other (every delay arc faster at FF than at SS) and their ports against the LEF and the pin list |
| `make check-views-fault` | the same check refuses ldec's slow model written under the fast model's name |
| `make compare-pins`, `make compare-pins-fault` | pin lists of both revisions compared (PIN_STAGE, default 6_final), and a bad list refused |
| `make rtl-miter`, `make rtl-miter-fault` | synthesized and final netlists proved equal to the RTL register by register, and a netlist with one next state inverted refused |
| `make scan-shift`, `make scan-shift-fault` | scan shift simulation of every chain, and the same with a cut chain |
| `make signoff` | both revisions to GDS side by side (make -j2; the two detailed routes, about 40 GB each, one after the other), then `make signoff-ldec` and `make signoff-narrow`; each runs whatever the other gave, and the target fails if either failed |
| `make signoff-ldec` | ldec from a clean checkout to GDS, then `signoff run`, the RTL miter, the views and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-narrow` | ldec_narrow to GDS, then `signoff run signoff/ldec_narrow.toml`, its views, its floorplan check against ldec, the comparison of the two final pin lists, the RTL miter and the scan shift of every chain on its final netlist |
| `bash scripts/register_names.sh build/orfs/results/asap7/ldec/base/1_2_yosys.v` | writes flow/register_names.tsv again, the RTL's name of each register that synthesis names otherwise (needed after any change of synthesis) |
| `python3 model/gen_vectors.py` | regenerates tests/cases/ |

The recipes of `make signoff`, `make signoff-ldec` and `make signoff-narrow` call make, so make runs them even under
`make -n` (with `MAKE=true` the inner makes do nothing, but the sign-off command on the same line still starts): do
not list them with -n.

A stage is rebuilt when the content of its scripts changes, not their dates: each stage depends on a stamp under
build/flow/ that holds the SHA-1 of its scripts and is rewritten only when that changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and the four-state reset bench |
| model/ | reference model and vector generator |
| tests/cases/ | generated test vectors and planted faults |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, hooks and pin lists |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | plan, interface specification and design review |
| runs/ | run table, run records and the layout picture |
