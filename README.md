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

*ldec_narrow after detailed routing (run 20f, commit 64f1590, from 5_3_fillcell.odb, before the ECO stages; not signed off), in the
same colours: 98.82 um high against ldec's 108.27 um.*

## Status

**ldec is signed off on the RTL of commit 11d63a8 with the flow as it stands (run 20); ldec_narrow is not (runs 19
and 20).** The word buffer and the descriptor queue reserve an entry for the transfer captured at an edge only when
one was offered to the slot, so that fe_word_ready and fe_desc_ready stay high while the slot has room (interface
specification, sections 4 and 5).

Run 20 laid ldec out again from its global route with the flow of commit 30fcc75 (ldec's stages are the same through
commit 7a813c5) and ran `make signoff-ldec SIGNOFF_ARGS=--record` (signoff 1.6d): **SIGNOFF PASS ldec: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record** (the last because --record writes the figures
instead of comparing them; runs/signoff.csv came out unchanged). The detailed route repeated run 18's passes, the ECO
stages gave the same lines (the port session now counts the scan chains' ends: 2,084 port registers, one SLVT leaf
swap, 59.6 to 50.8 ps), the hold stage found no miss and copied its input, and every sign-off figure equals run 18's.
The target's own checks passed: the views with scripts/check_views.py (and the fast model with the slow delays
refused), the clock report, the threshold-voltage and cell-count check, the floorplan check, the scan shift of every
chain (a cut chain refused), the four-state reset check and the write-data hold proof. Its RTL miter stopped when two
of its makes wrote one stamp file at once (commit 6b466d5 gives each its own temporary file), and passed when run
again alone with `make rtl-miter rtl-miter-fault` on the same databases (80,967 points of the synthesized and of the
final netlist, the planted fault refused).

**ldec_narrow: three items stay open from run 19's partial sign-off** (`signoff run signoff/ldec_narrow.toml --only
timing,layout`, databases of commit 64af423, SIGNOFF PARTIAL):

- hold -1.6 ps at FF on one endpoint (u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]'s addr_in[6]);
- the port registers' clock arrival, 57.7 ps after the mean at SS against 53.3, on the last registers of two scan
  chains;
- static IR drop on VSS, 3.05% against 3%, at the west end of a row in the first channel of the SRAM field, where a
  rail stub fed from one end carries four clock buffers.

Run 20 changed ldec_narrow's global route for all three (commits c50fca5, 7a813c5 and 86b8cda): clock drivers on such a rail
stub move next to a feed before the route (flow/grt_pre_narrow.tcl); SRAM inputs get hold buffers to 25 ps beyond
the step's margin, on the branch of the hold path that has setup room; the port balance counts the scan chains' ends,
acts beyond 30 ps and takes a tap only if it lands within 10 ps of what the branch wants. Two wider rules (270 clock
drivers moved, after and before the route) broke the step (run 20's record); the narrower rule is the one committed,
and its global route ran clean (run 20e: no overflow; hold +15.0 ps; port registers within 23.2 ps of the mean;
sign-off's VSS script on that database reads a sixth under the unmoved tree's figure), and its detailed route ended
with 0 violations (2 h 16 min); the ECO stages (setup -61.6 ps at SS before them, as in run 19), finish, GDS,
sign-off, views and the pin-list comparison are still to run. signoff/pending lists
the three items. The last signed-off ldec_narrow is release 1.0's (run 17, commit 0a17bab), on the RTL before the
ready change, so no ldec_narrow views of the current RTL are handed over.

How run 20 was built, on 15 cores and 47 GB, 12 threads a stage: ldec from its global route (run 19's, same
content) through detailed route (1 h 16 min, peak 39.7 GB; passes 26,222, 3,121, 1,779, 29, 0), ECO stages,
finish and GDS, 1 h 28 min in all; `make signoff-ldec` about 25 minutes; ldec_narrow's global route about an hour
a try.

Every ECO stage of the flow (flow/eco.tcl, flow/eco_resize.tcl, flow/eco_hold.tcl) runs on each new layout, so no
script or patch that served only an earlier layout is kept outside the build.

**RTL freeze: commit 55dd8b4.** An RTL change after it names its reason (a report, a review finding or a failing
test) in its commit. Commit 11d63a8 is the one such change, for the input ready rule above.

The figures below are from run 20's sign-off of ldec (`make signoff-ldec SIGNOFF_ARGS=--record`, databases of the
flow of commit 30fcc75); they equal run 18's.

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

Left open or thin for ldec: hold at FF has 2.4 ps and the port registers' arrival 2.5 ps of margin; the VSS drop
(2.90%) peaks on the same kind of rail stub at x = 262.4 um as ldec_narrow's, and ldec's global route does not move
clock drivers off such stubs; detailed routing's first pass (26,222 violations) stays far from the closure plan's
5,000, although routing ends clean.

ldec_narrow, run 19 (`signoff run signoff/ldec_narrow.toml --only timing,layout`, databases of commit 64af423, the
same netlist as ldec's; a partial run, so checks of the function, logic and decks groups did not run):

| target | requirement | measured | status | run | commit |
|---|---|---|---|---|---|
| setup at SS | slack at least 0 | +10.1 ps (func) | passed | 19 | 64af423 |
| hold at SS, TT and FF | slack at least 0 | -1.6 ps at FF (1 endpoint, u_table_write.g_pair[1].row[6] to g_stream[2].g_copy[0]'s addr_in[6]), +15.7 at TT, +24.4 at SS | **missed** | 19 | 64af423 |
| port registers' clock arrival | within 53 ps of the mean | 57.7 ps at SS (g_stream[1].u_packer.g_lane[1].lane[0], 2 of 2,082 over) | **missed** | 19 | 64af423 |
| static IR drop | at most 3% per rail | VSS 3.05% (x = 262.4 um), VDD passed | **missed** | 19 | 64af423 |
| slew, capacitance, clock-pin slew | Liberty and SDC limits | electrical passed; clock-pin slew 47.3 ps | passed | 19 | 64af423 |
| routing | clean | router 0 violations (first pass 38,933; 2 h 04 min); routing passed | passed | 19 | 64af423 |
| power at TT | estimate | 95.1 mW | \- | 19 | 64af423 |
| pin lists | ldec's pins, north moved down | run 18's comparison on final databases passed (the same 669 pins); not run in run 19 | \- | 18 | 5fdba3d |
| die area goal | at most 53,060 um2 | 53,053 um2 (the outline of release 1.0) | \- | 19 | 64af423 |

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
