# Orihuela-LDEC

Orihuela-LDEC (level `ldec`) is the literal decoder slice of a web-decompression SmartNIC. It decodes the literal runs
of four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit words for the copy engine, at up to
two literals per cycle. It is built flat on ASAP7 at 937.5 MHz, with about 57,000 standard cells and twelve
fakeram_256x128 macros in a long 5:1 outline. A narrowed revision, `ldec_narrow`, lays out the same netlist in an
outline that gives up a strip along the north edge.

![ldec after routing](runs/ldec_routed.png)

*ldec routed (run 18, commit 5fdba3d; scripts/layout_picture.py writes this picture from the final database): macros in blue, scan flops in orange, other cells in green, pins in red. The six facing macro
pairs stand flush with the south edge at the east end.*

![ldec_narrow after routing](runs/ldec_narrow_routed.png)

*ldec_narrow routed (run 18, commit 5fdba3d; not signed off, hold missed), in the same colours:
98.82 um high against ldec's 108.27 um.*

## Status

**ldec signed off on the RTL of commit 11d63a8; ldec_narrow not yet (run 18).** The word buffer and the descriptor
queue now reserve an entry for the transfer captured at an edge only when one was offered to the slot, so that
fe_word_ready and fe_desc_ready stay high while the slot has room (interface specification, sections 4 and 5). The
changed netlist was laid out again for both revisions from an empty build folder (runs/18_ready_mend_and_relayout.rst).
`signoff run signoff/ldec.toml --record` (signoff 1.6d, inside `make signoff-ldec SIGNOFF_ARGS=--record`, which
renewed ldec's rows of runs/signoff.csv) printed **SIGNOFF PASS** for ldec (28 checks passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record, the last because --record writes the figures instead of comparing them), and the target's own checks passed (run by hand with the target's commands, after its recipe had stopped on a views step that a concurrent make broke; commit 33eeeb7 mends the recipe). ldec's databases were built with the flow of
commit 5fdba3d; commit 33eeeb7 after it changes only the Makefile's sign-off recipes, and the commits after that
documents and run records.

**ldec_narrow misses hold on the new layout.** Its detailed route ended clean, but after the ECO stages hold at FF
stands at -45.3 ps in sign-off (18 endpoints; -36.3 ps at TT and -21.6 ps at SS) (u_turn.cursor[1][5] to u_turn.cursor[2][5]): the launch registers of these paths hang on leaves that flow/clock_balance.tcl
retapped from an early branch of the macro field's tree (302 ps at FF), and their captures on the register tree
(389 ps). Global route had given the same revision +14.5 ps of hold with estimated parasitics. The threshold-voltage
swaps of the ECO cannot cover 45 ps; the item stands in signoff/pending, and the next layout of ldec_narrow must
balance those leaves or buffer the paths. Its sign-off also missed the port registers' arrival (57.1 ps at SS on a packer lane register, against 53.3) and VSS drop (3.05% against 3%); signoff/pending lists all three. The last signed-off ldec_narrow is release 1.0's (run 17,
commit 0a17bab, with the release bars), on the RTL before the change, so ldec_narrow's hand-off views of this build
must not be used.

How run 18 was built, on 15 cores and 47 GB, 12 threads a stage: synthesis to ldec's global route in 58 min (global
route alone 51 min, most of it hold repair on 1,513 endpoints); ldec's detailed route 1 h 27 min (peak 39.2 GB),
beside ldec_narrow's placement, tree and global route; ldec_narrow's detailed route 2 h 43 min after ldec's (passes
39,186, 6,305, 4,731, 181, 23, 1, 1 and 0). The clocks check first failed on ldec's fe_table_ready register, 59.6
ps from the port registers' mean arrival at SS against 53.3, and a new ECO session (flow/eco.tcl -ports 40, commit
5fdba3d) swapped its leaf clock buffer to SLVT; ldec's ECO stages, finish and GDS were run again with it, and
ldec_narrow's ran with it from the start (no swap there, the furthest port register 23.7 ps from the mean).

The project's own checks passed for ldec: the RTL miter (80,967 points, synthesized and final netlists; a planted
fault refused), the scan shift of every chain (a cut chain refused), the four-state reset check, the write-data hold
proof, the floorplan check, the threshold-voltage and cell-count check, the views with scripts/check_views.py (a fast
model with the slow delays refused), and the input ready rule (scripts/check_ready_rule.sh, with its planted fault).
For ldec_narrow only the pin-list comparison had run when this build was recorded (passed: the same 669 pins, south and west pins in place, north pins in ldec's order).

Every ECO stage of the flow (flow/eco.tcl, flow/eco_resize.tcl) ran again on the new layout, so no script or patch
that served only the earlier layout is kept outside the build.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. Commit 11d63a8 is the one such change, for the input ready rule above.

The figures below are from run 18's sign-off of ldec (`make signoff-ldec SIGNOFF_ARGS=--record`, databases of commit
5fdba3d).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, 32 ps uncertainty | slack at least 0 | +10.2 ps (func; map2_context[1] to g_stream[1].g_copy[0]'s addr_in[2]), sign-off's timing on extracted parasitics; macro paths are estimates (typical-only SRAM view, 10% derate) | 18 | 5fdba3d |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +2.4 ps (FF, g_stream[1].u_word_buffer.g_entry[1].data[122] to u_turn.w1_bits[58]; +11.2 ps at SS), extracted | 18 | 5fdba3d |
| port registers' clock arrival | within 53 ps of the mean | 50.8 ps at SS, 48.1 at TT, 47.8 at FF (u_table_write.ready_q, after the ECO's SLVT leaf buffer) | 18 | 5fdba3d |
| clock-pin slew at TT | at most 60 ps | 50.5 ps (u_context_map.g_row[58].trees[28]) | 18 | 5fdba3d |
| clock insertion at SS | mean at most 520 ps (specification) | 512.0 ps, spread 197.2 ps (sign-off's clock figures), extracted | 18 | 5fdba3d |
| slew at SS | at most 320 ps | 0 pins over; worst place13590/A 297.8 ps | 18 | 5fdba3d |
| throughput (workload) | literals_per_kcycle at least 1,990 | 2,003 | 18 | 5fdba3d |
| cells | about 50,000 (estimate) | 56,637 synthesized (INPUT_DEPTH 2, the smallest depth); 74,732 in the final layout with taps, fill not counted | 18 | 5fdba3d |
| starting utilization | 50% (ldec), 55% (ldec_narrow) | 50.0% at the floorplan; placement density target 0.40 | 18 | 5fdba3d |
| signal routing | M1 to M7, M8 and M9 power only | M2 to M7, 850.3 mm, 0 router violations; routing, drc and lvs passed | 18 | 5fdba3d |
| static IR drop | at most 3% per rail | 2.66% on VDD, 2.90% on VSS | 18 | 5fdba3d |
| power at TT | estimate | 92.4 mW (SRAM power from Liberty: an estimate) | 18 | 5fdba3d |
| coverage | 90% of lines and branches | 99.57% and 99.66% | 18 | 5fdba3d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 caught (one survivor, 5, an entry bit that is stored and never decoded) | 18 | 5fdba3d |
| input ready rule | ready high while the slot has room | no cycle of ready low with room in any bench run; registered_ready decodes every stream, and starves a slot with the old reservation (tests/cases/ready_reserved_on_own_value.patch) | 18 | a2e39ae |
| netlist against the RTL | rtl check | passed: 19,517 registers, 1,668 macro inputs and 215 outputs proved equal; own miter: 80,967 points equal, synthesized and final netlists, a planted fault refused | 18 | 5fdba3d |
| die area goal | at most 58,130 um2 | 58,127 um2 | 18 | 5fdba3d |

Closed for ldec (run 18): the specification (doc/), the reference model and vectors, the RTL at full size, the
testbench, coverage and mutants, gate-level simulation of both netlists, the four-state reset check, constraints for
both modes with the proven write-data hold exception, scan stitching and the scan shift of every chain on the final
netlist, the clock tree (insertion, port skew and clock-pin slew), routing with no violation, setup and hold at every
corner, slew and capacitance, IR drop, drc and lvs on the final layout, the rtl check and the RTL miter, and the
hand-off views.

Left open or thin for ldec: hold at FF has 2.4 ps and the port registers' arrival 2.5 ps of margin; detailed
routing's first pass (26,222 violations) stays far from the closure plan's 5,000, although routing ends clean.

ldec_narrow, run 18 (`make signoff-narrow SIGNOFF_ARGS=--record`, databases of commit 5fdba3d, the same netlist as
ldec's):

The table below gives ldec_narrow's sign-off of run 18; the run had not ended when these figures were taken
(gate-level simulation, drc's verdict and the goals were still running, and the own checks of `make
signoff-narrow` other than the pin-list comparison had not started).

| target | requirement | measured | status | run | commit |
|---|---|---|---|---|---|
| setup at SS | slack at least 0 | +10.2 ps, u_turn.c1_a_entry[8] to g_stream[2].g_copy[1]'s SRAM (an estimate: SRAM pin) | passed | 18 | 5fdba3d |
| hold at SS, TT and FF | slack at least 0 | -45.3 ps at FF (18 endpoints), -36.3 at TT, -21.6 at SS; u_turn.cursor[1][5] to u_turn.cursor[2][5] | **missed** | 18 | 5fdba3d |
| port registers' clock arrival | within 53 ps of the mean | 57.1 ps at SS (g_stream[1].u_packer.g_lane[1].lane[0], 2 of 2,082 over) | **missed** | 18 | 5fdba3d |
| static IR drop | at most 3% per rail | VSS 3.05% (x = 262 um), VDD passed | **missed** | 18 | 5fdba3d |
| slew, capacitance, clock-pin slew | Liberty and SDC limits | electrical passed | passed | 18 | 5fdba3d |
| routing, lvs | clean | router 0 violations (first pass 39,186; 2 h 43 min); routing and lvs passed | passed | 18 | 5fdba3d |
| same netlist as ldec | frozen logic and pin order | frozen passed | passed | 18 | 5fdba3d |
| rtl check | pass | passed | passed | 18 | 5fdba3d |
| pin lists | ldec's pins, north moved down | `make compare-pins PIN_STAGE=6_final` on the final databases: the same 669 pins; 138 south and 131 west pins keep layer and coordinates, 398 north pins keep layer, x and order; no east pin | passed | 18 | 5fdba3d |
| die area goal | at most 53,060 um2 | 53,053 um2 (the outline of release 1.0) | \- | 18 | 5fdba3d |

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
