# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 06, commit 6c99271): macros in blue, scan flops in orange, other cells in green, pins in red. The
six facing macro pairs stand flush with the south edge at the east end.*

## Status

The design is **not signed off**. Run 06 rebuilt ldec from the floorplan with the flow of commit 6c99271 (RTL freeze
55dd8b4) to GDS: detailed routing ended with no violation, and the routed-database ECO took setup at SS from -9.8 to
+2.4 ps. `make signoff` then ran, but the session ended before the sign-off command had finished its gatesim, rtl,
routing, drc, ir, clocks, sdc, constrained, exceptions, mutants and goals checks, so there is no verdict from it. Of
the checks that finished, slack, timing at both corners and modes, power, equiv, macros and the placement and
structure checks passed. Electrical (one pin 24.5 ps over the slew limit) and lvs (18 M2 shapes missing from the
GDS) are open, and slack failed only because its pending row was stale (now removed). The figures come from the
runs recorded in [runs/](runs/README.rst), at the commits named.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. One failing test now gives such a reason: the input ready rule (below).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +2.4 ps (func), +272.7 ps (shift), extracted, sign-off's timing; macro paths are estimates (typical-only SRAM view, 10% derate) | 06 | 6c99271 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +7.3 ps at FF, +10.8 ps at SS, extracted | 06 | 6c99271 |
| port registers' clock arrival | within 53 ps of the mean | 32.8 ps at SS, 24.4 ps at FF, extracted (clock_report.tcl); sign-off's clocks check did not finish | 06 | 6c99271 |
| clock-pin slew at TT | at most 60 ps | none over 60 ps after the tree, placement parasitics; sign-off's check did not finish | 06 | 6c99271 |
| clock insertion at SS | mean at most 520 ps (specification) | 507.2 ps, spread 183.5 ps, extracted | 06 | 6c99271 |
| slew at SS | at most 320 ps | one pin at 344.5 ps (place12176/A), both modes | 06 | 6c99271 |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 06 | 6c99271 |
| cells | about 50,000 (estimate) | 56,573 synthesized (INPUT_DEPTH 2, the smallest depth) | 04 | 55dd8b4 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 06 | 6c99271 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 928 mm, 0 router violations; lvs found 18 M2 shapes missing from the GDS | 06 | 6c99271 |
| static IR drop | at most 3% per rail | 2.52% (17.6 mV) in run 04; run 06's ir check did not finish | 04 | 55dd8b4 |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 06 | 6c99271 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (CI) | CI | e7e7e55 |
| netlist against the RTL | own miter (stands in for the rtl check) | all 80,967 points equal, synthesized and final netlists; a planted fault refused | 06 | 6c99271 |

Closed: the specification (doc/), the reference model and vectors, the RTL at full size, the testbench with its
eleven runs, coverage and mutants, gate-level simulation of the synthesized and final netlists (run 04), the
four-state reset check, constraints for both modes with the proven write-data hold exception, scan stitching and the
scan shift simulation of every chain on the final netlist, the clock tree, global and detailed routing with no
violation, the routed-database ECO, setup and hold on extracted parasitics in both modes, power, the RTL miter, and
the pin-list comparison of the two outlines at placement.

Open: one slew miss, 18 M2 shapes missing from the GDS (lvs), the unfinished checks of run 06's sign-off, and the
narrowed revision, whose global route did not remove its overflow in the channel of the third macro pair. The rtl
check stays a tool item: it pairs registers by names that its reading of the RTL and synthesis give differently, and
scripts/check_rtl_miter.sh (`make rtl-miter`) stands in for it. A known miss of the testbench stays in: with one of
two entries taken, the frozen RTL holds fe_word_ready and fe_desc_ready low for a cycle while the slot has room
(scripts/check_ready_rule.sh, which CI requires to fail until the RTL changes). Every open item stands in
signoff/pending with its figure.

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
| `make signoff` | ldec from a clean checkout to GDS, then `signoff run`, the RTL miter, the views and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates tests/cases/ |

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
