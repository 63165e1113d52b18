# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 09, flow of commit 9056ac6): macros in blue, scan flops in orange, other cells in green, pins in red.
The six facing macro pairs stand flush with the south edge at the east end.*

![ldec_narrow after routing](runs/ldec_narrow_routed.png)

*ldec_narrow routed (run 13b, flow of commit ed3e8fd), in the same colours: 98.82 um high against ldec's 108.27 um.*

## Status

**Neither revision is signed off.**

**ldec: SIGNOFF OPEN.** Run 09's whole sign-off, `make signoff-ldec SIGNOFF_ARGS=--record` (signoff 1.6d), passed 27
checks (setup, hold, electrical, clocks, routing, drc, lvs, IR drop, power, gate-level simulation, mutants and the
rest); only the rtl check is open, a tool item (below and in signoff/pending) for which the project's own
register-by-register miter stands in and passed. The project's own checks in that run passed as well. Run 14
(runs/13_narrow_route_and_useful_skew.rst) built ldec again with the flow of commit ed3e8fd: the tree, the ECO
stages (with the setup plan of commit 3a4956c and the useful-skew steps of ed3e8fd, which found nothing to do on
ldec), the finish and the GDS gave databases byte for byte run 09's, and a clean checkout built ldec through global
route to byte-for-byte run 09's databases too. Run 09's figures are therefore those of the current flow. The rtl
check, run again alone in runs 10, 11 and 13 and within ldec_narrow's sign-offs, printed the same figures.

**ldec_narrow: SIGNOFF OPEN, on the rtl tool item alone.** Run 13b (runs/13_narrow_route_and_useful_skew.rst)
routed run 13a's global route (commit c2e4a6e's order of flow/grt_post.tcl) with no violation, ran the ECO stages of
commit ed3e8fd and signed it off (`signoff run signoff/ldec_narrow.toml -j 12 --record`, signoff 1.6d): 28 checks
passed, among them setup (+6.4 ps at SS) and hold (+0.3 ps at FF), which run 12b had failed (-13.6 ps); only the rtl
check is open, the tool item of ldec. The project's own checks of `make signoff-narrow` passed on that database: the
RTL miter, the scan shift of every chain, the floorplan check against ldec, the pin-list comparison and the views.

Release 1.0 is not made: no `make signoff` of both revisions from a clean checkout has finished. One is under way in
a clean checkout of commit a9bf368 with an empty build folder: it has built ldec through detailed routing (1 h 25 min;
every database byte for byte run 09's) and ldec_narrow through global route (the same cells, places and connections
as run 13a's); ldec_narrow's detailed route, both ECO stages and both sign-offs are left. From an
empty folder the whole `make signoff` takes about six and a half hours on this machine (estimated from the stage
times of runs 09, 13a and 13b); when it stops, make takes it up again from the last database it wrote.
Both revisions keep the rtl check open, so `signoff run --release` cannot pass on either until that item is closed.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. One failing test now gives such a reason: the input ready rule (below).

The figures below are from run 09 of ldec: the database built by the flow of commit 325d6d0 through detailed routing
and by commit 9056ac6 from the ECO stages on, signed off by `make signoff-ldec SIGNOFF_ARGS=--record` (runs/signoff.csv).
Run 10 rebuilt its ECO stages with the flow of commit 5bfc7c9, and run 14 its tree, ECO stages, finish and GDS with the
flow of commit ed3e8fd (and a clean checkout its stages through global route); each got the same databases.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +11.7 ps (func), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 09 | 9056ac6 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +5.6 ps (FF, u_context_map.g_row[72].trees[89] to trees[84]; +14.8 ps at SS), extracted | 09 | 9056ac6 |
| port registers' clock arrival | within 53 ps of the mean | passed in sign-off; 39.7 ps at SS, 28.3 at TT, 28.0 at FF | 09 | 9056ac6 |
| clock-pin slew at TT | at most 60 ps | passed in sign-off; worst 48.3 ps (u_context_map.g_row[65].trees[27]) | 09 | 9056ac6 |
| clock insertion at SS | mean at most 520 ps (specification) | 507.9 ps, spread 257.8 ps (scripts/clock_report.tcl), extracted | 09 | 9056ac6 |
| slew at SS | at most 320 ps | passed in sign-off; worst place12176/A 318.0 ps, after the ECO's resize to BUFx5 | 09 | 9056ac6 |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 09 | 9056ac6 |
| cells | about 50,000 (estimate) | 56,573 synthesized (INPUT_DEPTH 2, the smallest depth); 70,220 in the final layout with taps, fill not counted | 09 | 9056ac6 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 09 | 9056ac6 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 939.1 mm, routing, drc and lvs passed | 09 | 9056ac6 |
| static IR drop | at most 3% per rail | passed; 2.67% on VDD, 2.63% on VSS | 09 | 9056ac6 |
| power at TT | estimate | 91.6 mW (SRAM power from Liberty: an estimate) | 09 | 9056ac6 |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 06 | 6c99271 |
| mutants | 26 of 30, 14 of 20 in control | passed (one survivor, 5, an entry bit that is stored and never decoded) | 09 | 9056ac6 |
| netlist against the RTL | own miter (stands in for the rtl check) | all 80,967 points equal, synthesized and final netlists; a planted fault refused | 09 | 9056ac6 |

Closed for ldec (run 09 unless stated): the specification (doc/), the reference model and vectors, the RTL at full
size, the testbench, coverage and mutants, gate-level simulation of both netlists, the four-state reset check,
constraints for both modes with the proven write-data hold exception, scan stitching and the scan shift of every chain
on the final netlist, the clock tree (insertion, port skew and clock-pin slew), routing with no violation, setup and
hold at every corner, slew and capacitance, IR drop, drc and lvs on the final layout, the RTL miter, the hand-off
views of ldec, and the pin-list comparison on both revisions' final databases (runs 10, 12b and 13b).

Open for ldec: the rtl check, a tool item (it pairs registers by name and leaves 210 to 214 registers of the RTL
without a partner: words of unpacked arrays that the stock synthesis script names as bits of word 0, the copy-0 entry
selects, and flip-flops with generated names; runs 09 and 10 printed 2,332 of 19,380 registers and 112 of 1,668 macro
inputs; scripts/check_rtl_miter.sh, `make rtl-miter`, stands in). Renaming those registers to the RTL's indices in
synthesis is the next attempt; it changes both revisions' netlists and layouts. Detailed routing's first pass (28,242 violations) stays far from the closure plan's
5,000, although routing ended clean in 1 h 44 min. The BUFx5 that the ECO put on place12176's net leaves 2 ps of
slew margin.

ldec_narrow, run 13b (tree of run 11, global route of run 13a with the flow of commit c2e4a6e, detailed route, ECO
stages of commit ed3e8fd, `signoff run signoff/ldec_narrow.toml -j 12 --record`; the own checks run one by one with
the commands of `make signoff-narrow`):

| target | requirement | measured | status | run | commit |
|---|---|---|---|---|---|
| setup at SS | slack at least 0 | +6.4 ps, u_turn.prev1[1][3] to u_turn.c2_b_tree[4] (the C2 path; macro paths are estimates) | passed | 13b | ed3e8fd |
| hold at FF | slack at least 0 | +0.3 ps, u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]'s addr_in[6] (an estimate: SRAM pin) | passed | 13b | ed3e8fd |
| slew at SS | at most 320 ps | 0 pins over; worst 308.0 ps (u_context_map.g_row[26].trees[68] SI) | passed | 13b | ed3e8fd |
| clock-pin slew at TT | at most 60 ps | 56.3 ps (u_context_map.g_row[51].trees[14]) | passed | 13b | ed3e8fd |
| port registers' clock arrival | within 53 ps of the mean | 27.4 ps at SS, 30.6 at TT, 33.0 at FF | passed | 13b | ed3e8fd |
| static IR drop | at most 3% per rail | VDD 2.54%, VSS 2.74% | passed | 13b | ed3e8fd |
| routing, drc, lvs | clean | router 0 violations (first pass 39,426; 2 h 40 min); routing, drc and lvs passed | passed | 13b | ed3e8fd |
| same netlist as ldec | frozen logic and pin order | frozen passed; own miter on the final netlist: 80,967 points equal | passed | 13b | ed3e8fd |
| pin lists | ldec's pins, north moved down | compare_pins.py on the final databases: the revision keeps ldec's pins | passed | 13b | ed3e8fd |
| die area goal | at most 53,060 um2 | 53,053 um2 | passed | 13b | ed3e8fd |
| power at TT | estimate | 95.2 mW (SRAM power from Liberty: an estimate) | \- | 13b | ed3e8fd |
| rtl check | pass | open, the same tool item as ldec's (signoff/pending) | open | 13b | ed3e8fd |

With c2e4a6e's order (clock-slew buffers and port balance before the hold repair) global route ended at +14.9 ps of
hold, and extraction took about 17 ps of it on the SRAM address pins of g_stream[2].g_copy[0], whose capture clock is
the block's longest. The ECO's swaps and in-place resizes took setup from -151.8 ps (extracted) to -3.1 ps and left
hold at -2.4 ps, both on paths that no swap or fitting size could mend. Commit ed3e8fd adds useful skew to the ECO: a
register leaf's clock buffer in its next slower threshold voltage (same footprint, same wires), later at the capture
register for the setup miss (clkbuf_leaf_85_clk_regs, +10.7 ps at SS) and at the launch register for the hold misses
(two leaves, +2.7 and +1.9 ps at FF), each kept only inside guards on the leaf's other paths. The margins are thin:
6.4 ps of setup and 0.3 ps of hold, which any change of the layout may take.

A known miss of the testbench stays in: with one of two entries taken, the frozen RTL holds fe_word_ready and
fe_desc_ready low for a cycle while the slot has room (scripts/check_ready_rule.sh, which CI requires to fail until
the RTL changes). Every open item of both revisions stands in signoff/pending with its figure.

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
| `make cts`, `make grt`, `make route`, `make gds` | ldec through the clock tree, global route, detailed route with the timing ECO (flow/eco.tcl), and GDS |
| `make views`, `make narrow-views` | hand-off views of each revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin list |
| `make compare-pins`, `make compare-pins-fault` | pin lists of both revisions compared (PIN_STAGE, default 6_final), and a bad list refused |
| `make rtl-miter`, `make rtl-miter-fault` | synthesized and final netlists proved equal to the RTL register by register, and a netlist with one next state inverted refused |
| `make scan-shift`, `make scan-shift-fault` | scan shift simulation of every chain, and the same with a cut chain |
| `make signoff` | both revisions to GDS side by side (make -j2; the two detailed routes, about 40 GB each, one after the other), then `make signoff-ldec` and `make signoff-narrow`; each runs whatever the other gave, and the target fails if either failed |
| `make signoff-ldec` | ldec from a clean checkout to GDS, then `signoff run`, the RTL miter, the views and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-narrow` | ldec_narrow to GDS, then `signoff run signoff/ldec_narrow.toml`, its views, its floorplan check against ldec, the comparison of the two final pin lists, the RTL miter and the scan shift of every chain on its final netlist |
| `python3 model/gen_vectors.py` | regenerates tests/cases/ |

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
