# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 56,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 04, commit 55dd8b4): macros in blue, scan flops in orange, other cells in green, pins in red. The
six facing macro pairs stand flush with the south edge at the east end.*

## Status

The design is **not signed off**. `make signoff` has built ldec from a clean checkout of commit 55dd8b4 to GDS with
no router violation and run the whole `signoff run` in both modes (run 04): SIGNOFF FAIL, with slack, clocks,
electrical and rtl open (signoff/pending). The flow has since gained the closure steps of run 05 (repair margins, port
register balancing and leaf splitting after the tree, a threshold-voltage ECO on the routed database). Run 05 has
reached global route with them. It has no routed database or sign-off yet, so the table still gives run 04's figures,
with run 05's where a stage has measured them. The figures come from the runs recorded in [runs/](runs/README.rst),
at the commits named.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | -44.6 ps on 55 endpoints (SRAM address of copy 0), extracted | 04 | 55dd8b4 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | -2.0 ps on 5 scan paths, -0.008 ps on lit_data[66] | 04 | 55dd8b4 |
| port registers' clock arrival | within 53 ps of the mean | 84.8 ps at SS, 56.2 ps at FF, extracted; 20.8 ps at SS after the tree, placement parasitics | 04, 05 | 55dd8b4 |
| clock-pin slew at TT | at most 60 ps | 116 ps on 121 of 19,601 pins, extracted; none over 60 ps after the tree, placement parasitics | 04, 05 | 55dd8b4 |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 04 | 55dd8b4 |
| cells | about 50,000 (estimate) | 56,573 synthesized, 52,432 without buffers and ties, 65,218 placed | 04 | 55dd8b4 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan, 52.5% routed (ldec) | 04 | 55dd8b4 |
| SLVT share | at most 25% of cells | 5.3% | 04 | 55dd8b4 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 868 mm, 0 router violations, 0 judged DRC markers, LVS pass | 04 | 55dd8b4 |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 2.52% (17.6 mV), 90.8 mW in the workload | 04 | 55dd8b4 |
| coverage | 90% of lines and branches | 99.0% and 99.0% (in CI) | 04 | 55dd8b4 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 04 | 55dd8b4 |

Closed: the specification (doc/), the reference model and vectors, the RTL at full size, the testbench with its
eleven runs, coverage and mutants, gate-level simulation of the synthesized and final netlists, the four-state reset
check, constraints for both modes with the proven write-data hold exception, scan stitching and the scan shift
simulation on the final netlist, the clock tree, global and detailed routing, GDS, the hand-off views, DRC, LVS, power
and IR drop.

Open: setup and hold on extracted parasitics, the port registers' clock arrival and the clock-pin slew on extracted
parasitics (run 05's fixes are not yet routed), 33 slew misses, a port buffer on scan_in[1] (the flow now buffers every
scan input, not yet run), and the narrowed revision beyond placement. The rtl check reports the slot arrays of u_turn
as different because it pairs them by names that differ between its two readings. It stays open as a tool item, with
no own check committed in its place yet; gate-level simulation and equiv pass. Every open sign-off item stands in signoff/pending with its figure.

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
