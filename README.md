# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 57,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 20, flow of commit 30fcc75; scripts/layout_picture.py writes this picture from the final database, and it is byte for byte run 18's): macros in blue, scan flops in orange, other cells in green, pins in red. The six facing macro
pairs stand flush with the south edge at the east end.*

![ldec_narrow after routing](runs/ldec_narrow_routed.png)

*ldec_narrow routed (run 21, from its final database; the ECO moves no cell, so the picture is byte for byte that of
run 20f's detailed route), in the same colours: 98.82 um high against ldec's 108.27 um.*

## Status

**Both revisions are signed off on the RTL of commit 11d63a8: ldec in run 20 (SIGNOFF PASS, 28 passed) and
ldec_narrow in run 21 (SIGNOFF PASS, 29 passed).** The word buffer and the descriptor queue reserve an entry for the
transfer captured at an edge only when one was offered to the slot, so that fe_word_ready and fe_desc_ready stay high
while the slot has room (interface specification, sections 4 and 5). Both revisions are built from the netlist of
that RTL, and both sets of hand-off views are written from their final databases.

ldec (run 20): laid out again from its global route with the flow of commit 30fcc75 (ldec's stages are the same
through the current commit) and signed off by `make signoff-ldec SIGNOFF_ARGS=--record` (signoff 1.6d): **SIGNOFF PASS
ldec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record** (the last because --record writes
the figures instead of comparing them). The target's own checks passed: the views with scripts/check_views.py (and
the fast model with the slow delays refused), the clock report, the threshold-voltage and cell-count check, the
floorplan check, the scan shift of every chain (a cut chain refused), the four-state reset check and the write-data
hold proof. The RTL miter passed when run alone with `make rtl-miter rtl-miter-fault` on the same databases (80,967
points of the synthesized and of the final netlist, the planted fault refused).

ldec_narrow (run 21): the detailed route of run 20f (global-route hooks of commit 64f1590, which move clock drivers
off one-ended rail stubs next to a feed, buffer the SRAM inputs for hold and balance the port registers' clock), then
the ECO stages, finish and GDS at commit a4cdf32, and `make signoff-narrow SIGNOFF_ARGS=--record` at commit ed369cd: **SIGNOFF PASS
ldec_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record**. Its own checks passed: the views
(`VIEWS PASS`), the floorplan check against ldec, the comparison of the two final pin lists (the same 669 pins; south
and west pins keep layer and coordinates, north pins layer, x and order), the RTL miter on its final netlist (80,967
points) and the scan shift of every chain.

The release check (`signoff run ... --release`, which compares the figures with runs/signoff.csv) ran on both
revisions' final databases in run 21, at commit ed369cd: **SIGNOFF PASS ldec: 29 passed** and **SIGNOFF PASS ldec_narrow:
30 passed**, every recorded figure equal to runs/signoff.csv's.

How the runs were built, on 15 cores and 47 GB, 12 threads a stage: ldec from its global route through detailed
route (1 h 16 min, peak 39.7 GB), ECO stages, finish and GDS, 1 h 28 min in all; `make signoff-ldec` about 25
minutes. ldec_narrow's global route about 40 minutes, its detailed route 2 h 16 min (peak 41.2 GB), ECO stages to GDS
30 minutes, `make signoff-narrow` 35 to 40 minutes.

Every ECO stage of the flow (flow/eco.tcl, flow/eco_resize.tcl, flow/eco_hold.tcl) runs on each new layout, so no
script or patch that served only an earlier layout is kept outside the build.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. Commit 11d63a8 is the one such change, for the input ready rule above.

The figures below are from run 20's sign-off of ldec (`make signoff-ldec SIGNOFF_ARGS=--record`, databases of the
flow of commit 30fcc75).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +10.2 ps (func; map2_context[1] to g_stream[1].g_copy[0]'s addr_in[2]), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 20 | 30fcc75 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +2.4 ps (FF, g_stream[1].u_word_buffer.g_entry[1].data[122] to u_turn.w1_bits[58]; +11.2 ps at SS), extracted | 20 | 30fcc75 |
| port registers' clock arrival | within 53 ps of the mean | 50.8 ps at SS, 48.1 at TT, 47.8 at FF (u_table_write.ready_q, after the ECO's SLVT leaf buffer) | 20 | 30fcc75 |
| clock-pin slew at TT | at most 60 ps | 50.5 ps (u_context_map.g_row[58].trees[28]) | 20 | 30fcc75 |
| clock insertion at SS | mean at most 520 ps (specification) | 512.0 ps, spread 197.2 ps (sign-off's clock figures), extracted | 20 | 30fcc75 |
| slew at SS | at most 320 ps | 0 pins over; worst place13590/A 297.8 ps | 20 | 30fcc75 |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 20 | 30fcc75 |
| cells | about 50,000 (estimate) | 56,637 synthesized (INPUT_DEPTH 2, the smallest depth); 74,732 in the final layout with taps, fill not counted | 20 | 30fcc75 |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 20 | 30fcc75 |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 850.3 mm, 0 router violations; routing, drc and lvs passed | 20 | 30fcc75 |
| static IR drop | at most 3% per rail | 2.66% on VDD, 2.90% on VSS | 20 | 30fcc75 |
| power at TT | estimate | 92.4 mW (SRAM power from Liberty: an estimate) | 20 | 30fcc75 |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 20 | 30fcc75 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 caught (one survivor, 5, an entry bit that is stored and never decoded) | 20 | 30fcc75 |
| input ready rule | ready high while the slot has room | no cycle of ready low with room in any bench run; registered_ready decodes every stream, and starves a slot with the old reservation (tests/cases/ready_reserved_on_own_value.patch) | 18 | a2e39ae |
| netlist against the RTL | rtl check | passed: 19,517 registers, 1,668 macro inputs and 215 outputs proved equal; own miter: 80,967 points equal, synthesized and final netlists, a planted fault refused | 20 | 30fcc75 |
| die area goal | at most 58,130 um2 | 58,127 um2 | 20 | 30fcc75 |

Closed for ldec (run 20): the specification (doc/), the reference model and vectors, the RTL at full size, the
testbench, coverage and mutants, gate-level simulation of both netlists, the four-state reset check, constraints for
both modes with the proven write-data hold exception, scan stitching and the scan shift of every chain on the final
netlist, the clock tree (insertion, port skew and clock-pin slew), routing with no violation, setup and hold at every
corner, slew and capacitance, IR drop, drc and lvs on the final layout, the rtl check and the RTL miter, and the
hand-off views.

Closed for ldec_narrow (run 21): the same netlist in the narrowed outline, with the frozen logic and pin order against
ldec, the scan shift of every chain, the clock tree's port skew and clock-pin slew, routing with no violation, setup
and hold at every corner, slew and capacitance, IR drop, drc and lvs, the rtl check and the RTL miter on its final
netlist, the comparison of the two pin lists, and its hand-off views.

Left open or thin for ldec: hold at FF has 2.4 ps and the port registers' arrival 2.5 ps of margin; the VSS drop
(2.90%) peaks at x = 262.4 um, on a rail stub of the first SRAM channel fed from one end, and ldec's global route does
not move clock drivers off such stubs as ldec_narrow's does; detailed routing's first pass (26,222 violations) stays
far from the closure plan's 5,000, although routing ends clean.

ldec_narrow, run 21 (`make signoff-narrow SIGNOFF_ARGS=--record`, the same netlist as ldec's; detailed route of the
flow of commit 64f1590, ECO stages at commit a4cdf32, sign-off at commit ed369cd):

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +10.0 ps (func; u_turn.run_active[3] to u_context_map.g_row[35]'s clock gate enable), extracted | 21 | ed369cd |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +3.3 ps (FF, g_stream[2].g_copy[1].u_bank.entry_select[7] to g_stream[3].g_copy[1].u_bank.entry_select[3]; +11.5 at TT, +12.4 at SS), extracted | 21 | ed369cd |
| port registers' clock arrival | within 53 ps of the mean | 21.2 ps at SS, 20.2 at TT, 21.1 at FF | 21 | ed369cd |
| clock-pin slew at TT | at most 60 ps | 54.7 ps (u_context_map.g_row[52].trees[17]) | 21 | ed369cd |
| clock insertion at SS | mean at most 520 ps (specification) | **548.5 ps, over the target**; spread 204.2 ps (sign-off's clock figures and scripts/clock_report.tcl, extracted). Sign-off does not judge this target; setup, which carries the 5% OCV that it budgets for, passed | 21 | ed369cd |
| SRAM clock pins at SS | mean 0 to +50 ps from the registers' mean (specification) | +23.5 ps (pins 479.6 to 689.3 ps against 548.5), scripts/clock_report.tcl | 21 | ed369cd |
| slew at SS | at most 320 ps | 0 pins over; worst 317.9 ps (a scan input) | 21 | ed369cd |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 1,190.2 mm, 0 router violations; routing, drc and lvs passed | 21 | ed369cd |
| static IR drop | at most 3% per rail | 2.15% on VDD, 2.64% on VSS (clock_balance_buffer_24, x = 417.7 um) | 21 | ed369cd |
| power at TT | estimate | 95.1 mW (SRAM power from Liberty: an estimate) | 21 | ed369cd |
| cells | about 50,000 (estimate) | 73,001 placed with taps, fill not counted; cell area 12,887 um2 | 21 | ed369cd |
| frozen logic and pin order | no change against ldec | 0 changes | 21 | ed369cd |
| pin lists | ldec's pins, north moved down | the same 669 pins; south and west keep layer and coordinates, north keeps layer, x and order | 21 | ed369cd |
| die area goal | at most 53,060 um2 | 53,053 um2 | 21 | ed369cd |

Open or thin for ldec_narrow: the mean clock insertion at SS (548.5 ps) is 28.5 ps over the specification's target of 520 ps, a target that no check of the flow or of sign-off enforces; hold at FF has 3.3 ps and slew at SS 2.1 ps of margin.

## Tools

The project needs the installed `signoff` command (1.6d), which is its sign-off, and OpenROAD-flow-scripts with
OpenROAD 26Q2, Yosys 0.69 with read_slang, SymbiYosys, Verilator 5.046, Icarus Verilog 13, KLayout, Python 3.11 and jq. Only SIGNOFF
PASS from `signoff run` counts as signed off.

Test command: `bash scripts/ci.sh`

It checks that tests/cases/ is what model/gen_vectors.py writes and replays every case through the model, runs
`signoff run signoff/ldec.toml --only lock,design,bench,coverage,mutants`, the four-state reset check with its planted
fault, the k-induction proof behind the write-data hold exception with its planted fault, the flow through global placement of both outlines with `signoff run --early`, the floorplan check and the
comparison of the two pin lists (with a bad list refused), the threshold-voltage and cell-count check on the placed
design, and the input ready rule (scripts/check_ready_rule.sh: the ends and registered_ready runs with no cycle of
ready low while a slot has room), which must pass, and must refuse tests/cases/ready_reserved_on_own_value.patch.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist of ldec |
| `make floorplan`, `make place`, `make place-repair` | ldec through detailed placement and timing repair |
| `make narrow-floorplan`, `make narrow-place` | ldec_narrow from the same netlist |
| `make ci-flow` | both outlines through global placement, floorplan checks and early sign-off |
| `make cts`, `make grt`, `make route`, `make gds` | ldec through the clock tree, global route, detailed route with the timing ECO (flow/eco.tcl swaps and resizes, then flow/eco_hold.tcl delay buffers for the hold misses left, with an incremental route) and the registers renamed to the RTL's names (flow/rename_registers.py), and GDS |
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
build/flow/ that holds the SHA-1 of its scripts and is rewritten only when that changes. Synthesis depends in the same
way on a stamp of the RTL files (build/flow/rtl.stamp).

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
