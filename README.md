# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 08, flow of commit 8020742): macros in blue, scan flops in orange, other cells in green, pins in red.
The six facing macro pairs stand flush with the south edge at the east end.*

## Status

The design is **not signed off**. The latest whole sign-off, `make signoff SIGNOFF_ARGS=--record` of run 08 (flow of
commit 8020742, RTL freeze 55dd8b4, new clock tree and routing), ended **SIGNOFF FAIL**, 24 checks passed: slack
(hold -2.1 ps at FF on one table-write endpoint), electrical (one slew miss, 371.8 ps at SS against 320, place12176/A),
clocks open (7 of 19,601 clock pins over 60 ps at TT, worst 64.4 ps; run 07 had 20, worst 126.7) and the rtl check, a
tool item. Every open item stands in signoff/pending with its figure. runs/signoff.csv was renewed from run 08.
Run 07 (flow d81cfcb on run 06's routing) had ended SIGNOFF OPEN with only clocks and rtl open; the committed flow now
builds run 08's design. The project's own checks in `make signoff` passed in run 08. ldec_narrow reached global
route with no overflow for the first time (run 08), with setup -147.5 ps there; it is not routed, so its sign-off,
views, final pin comparison and release 1.0 are not made. After run 08, flow/eco_resize.tcl plans sizes under 95%
of the slew limit as well (on run 08's slow database it made a BUFx8 for the slew miss); that has not been through
sign-off.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. One failing test now gives such a reason: the input ready rule (below).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +10.6 ps (func), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 08 | 8020742 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | **open**: -2.1 ps at FF on 1 of 39,535 endpoints, extracted | 08 | 8020742 |
| port registers' clock arrival | within 53 ps of the mean | passed in sign-off; 37.7 ps at SS (clock_report.tcl) | 08 | 8020742 |
| clock-pin slew at TT | at most 60 ps | **open**: 7 of 19,601 pins over, worst 64.4 ps (leaf wire of gated branches) | 08 | 8020742 |
| clock insertion at SS | mean at most 520 ps (specification) | 510.5 ps, spread 250.1 ps, extracted | 08 | 8020742 |
| slew at SS | at most 320 ps | **open**: place12176/A 371.8 ps (run 07's ECO had mended it; in run 08 the planned BUFx12 did not fit) | 08 | 8020742 |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 08 | 8020742 |
| cells | about 50,000 (estimate) | 56,573 synthesized (INPUT_DEPTH 2, the smallest depth) | 04 | 55dd8b4 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 06 | 6c99271 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 935.6 mm, routing, drc and lvs passed | 08 | 8020742 |
| static IR drop | at most 3% per rail | passed (ir check) | 08 | 8020742 |
| power at TT | estimate | 91.6 mW (SRAM power from Liberty: an estimate) | 08 | 8020742 |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 06 | 6c99271 |
| mutants | 26 of 30, 14 of 20 in control | passed (one survivor, 5, as before) | 08 | 8020742 |
| netlist against the RTL | own miter (stands in for the rtl check) | all 80,967 points equal, synthesized and final netlists; a planted fault refused | 08 | 8020742 |

Closed for ldec (run 08 unless stated): the specification (doc/), the reference model and vectors, the RTL at full
size, the testbench, coverage and mutants, gate-level simulation of both netlists, the four-state reset check,
constraints for both modes with the proven write-data hold exception, scan stitching and the scan shift of every chain
on the final netlist, routing with no violation, setup at every corner, IR drop, drc and lvs on the final layout, the
RTL miter, the hand-off views of ldec and the pin-list comparison at placement.

Open for ldec: hold, -2.1 ps at FF on one table-write endpoint (split clock buffers landed on port-register branches
after they were balanced); one slew miss at SS, 371.8 ps at place12176/A (the planned resize did not fit; the ECO now
also tries smaller sizes, not yet through sign-off); clock-pin slew at TT, 7 pins over 60 ps, worst 64.4 ps; the rtl
check, a tool item (it pairs registers by names that its reading of the RTL and synthesis give differently;
scripts/check_rtl_miter.sh, `make rtl-miter`, stands in). Open for ldec_narrow: global route has no overflow (run
08) but setup is -147.5 ps there; it is not routed, so its sign-off, views and final pin comparison are not made.
Release 1.0 is not made. A known miss of the testbench stays in: with one of two entries taken, the frozen RTL holds
fe_word_ready and fe_desc_ready low for a cycle while the slot has room (scripts/check_ready_rule.sh, which CI requires
to fail until the RTL changes). Every open item stands in signoff/pending with its figure.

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
| `make signoff` | `make signoff-ldec`, then `make signoff-narrow`; each runs whatever the other gave, and the target fails if either failed |
| `make signoff-ldec` | ldec from a clean checkout to GDS, then `signoff run`, the RTL miter, the views and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make signoff-narrow` | ldec_narrow to GDS, then `signoff run signoff/ldec_narrow.toml`, its views, its floorplan check against ldec and the comparison of the two final pin lists |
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
