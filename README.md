# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 06, commit 6c99271; run 07 keeps this routing and changes one cell): macros in blue, scan flops in orange, other cells in green, pins in red. The
six facing macro pairs stand flush with the south edge at the east end.*

## Status

The design is **not signed off**: `make signoff` of run 07 (flow of commit d81cfcb on run 06's routed database, RTL
freeze 55dd8b4) ended **SIGNOFF OPEN**, 26 checks passed, with two open items, both in signoff/pending: clocks
(20 of 19,601 register clock pins over 60 ps of slew at TT, worst 126.7 ps, on four leaf nets of gated branches) and
the rtl check (a tool item; the project's miter stands in and passed). Routing, drc, lvs, electrical, slack in both
modes at every corner, ir, power, gatesim on both netlists, mutants, coverage and the rest passed. The project's own
checks in `make signoff` passed (status 0). runs/signoff.csv was renewed from that run (--record). The figures come
from the runs recorded in [runs/](runs/README.rst), at the commits named.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. One failing test now gives such a reason: the input ready rule (below).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +2.4 ps (func), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 07 | d81cfcb |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +7.3 ps, extracted | 07 | d81cfcb |
| port registers' clock arrival | within 53 ps of the mean | passed in sign-off; 32.8 ps at SS, 24.4 ps at FF (clock_report.tcl) | 07 | d81cfcb |
| clock-pin slew at TT | at most 60 ps | **open**: 20 of 19,601 pins over, worst 126.7 ps (leaf wire of gated branches) | 07 | d81cfcb |
| clock insertion at SS | mean at most 520 ps (specification) | 507.2 ps, spread 183.5 ps, extracted | 07 | d81cfcb |
| slew at SS | at most 320 ps | passed (the one miss of run 06 mended by the ECO: 344.5 to 284.2 ps) | 07 | d81cfcb |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 07 | d81cfcb |
| cells | about 50,000 (estimate) | 56,573 synthesized (INPUT_DEPTH 2, the smallest depth) | 04 | 55dd8b4 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 06 | 6c99271 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 928 mm, routing, drc and lvs passed | 07 | d81cfcb |
| static IR drop | at most 3% per rail | passed (ir check) | 07 | d81cfcb |
| power at TT | estimate | 91.5 mW (SRAM power from Liberty: an estimate) | 07 | d81cfcb |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 06 | 6c99271 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 07 | d81cfcb |
| netlist against the RTL | own miter (stands in for the rtl check) | all 80,967 points equal, synthesized and final netlists; a planted fault refused | 07 | d81cfcb |

Closed for ldec: the specification (doc/), the reference model and vectors, the RTL at full size, the testbench,
coverage and mutants, gate-level simulation of both netlists, the four-state reset check, constraints for both modes
with the proven write-data hold exception, scan stitching and the scan shift of every chain on the final netlist,
routing with no violation, the routed-database ECO (threshold-voltage swaps and a metal-free driver resize, the
router's patches kept), setup, hold, electrical, IR drop, drc and lvs on the final layout, the RTL miter, the
hand-off views and the pin-list comparison at placement.

Open: clock-pin slew at TT on four gated leaves (the fix is a smaller leaf span in the tree, which needs the tree and
routing again); the rtl check, a tool item (it pairs registers by names that its reading of the RTL and synthesis
give differently; scripts/check_rtl_miter.sh, `make rtl-miter`, stands in); the narrowed revision, whose global route
still overflows at the west face of the macro field (runs/07_eco_and_narrow.rst), so it is not routed and its views
and final pin comparison are not made; release 1.0 is not made. A known miss of the testbench stays in: with one of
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
