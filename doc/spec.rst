.. ============================================================================
.. spec.rst : Orihuela-LDEC implementation specification
.. ============================================================================

=====================================
Orihuela-LDEC implementation plan
=====================================

.. sectnum::

Design
======

Orihuela-LDEC (level ldec) is one literal decoder slice of a web-decompression
SmartNIC, which carries sixteen of them. A slice decodes the literal runs of
four interleaved Brotli streams (RFC 7932) and packs the literals into 128-bit
words for the copy engine. The front end parses the rest of each stream and
sends the slice compressed words, one descriptor for each insert run and the
code tables. The four stream slots share one four-stage turn pipeline, so each
slot gets a turn every four cycles and retires up to two literals in it. Peak
throughput is two literals per cycle.

The block is built flat on ASAP7 at 937.5 MHz, with about 50,000 standard cells
and twelve fakeram_256x128 macros in a long outline of about 5:1. A narrowed
revision, ldec_narrow, lays out the same frozen netlist in an outline that
gives up a strip along the north edge.

Ports, formats, registers and the behaviour at the ports are given in the
interface specification. This document gives the structure, the clocking, the
floorplan and the budgets.

Units
=====

The RTL is divided into the units below, one module per file.

==================== ====== ==================================================================
module               copies contents
==================== ====== ==================================================================
ldec                 1      ports and instances
ldec_ahb             1      AHB-Lite protocol, wait states, ERROR response
ldec_reg_cdc         1      four-phase request and acknowledge, held address, data, read data
ldec_regs            1      CONTROL, STATUS, SCRATCH and the 24 counters
ldec_word_buffer     4      INPUT_DEPTH words, discard before a run's start, turn window
ldec_desc_queue      4      two descriptors
ldec_table_write     1      ordering against runs, two register stages, fan-out to the banks
ldec_context_map     1      4 slots x 4 block types x 64 contexts of 12 bits, two read ports
ldec_context         4      LSB6, MSB6, UTF8 and Signed context functions
ldec_turn            1      scheduler, A lookup, B candidates, late select, next-A address
ldec_table_bank      12     SRAM wrapper, address source mux, entry-select register
ldec_packer          4      16-byte packing of one slot's literals
ldec_out_arbiter     1      round robin onto the literal port
ldec_end_queue       1      one run end per slot, round robin onto fe_end
ldec_sram            12     fakeram_256x128
ldec_clock_gate      many   ICGx1 with its test enable on scan_en
ldec_sync            few    two-flop synchronizer
ldec_reset_sync      2      reset synchronizer, asynchronous assertion
==================== ====== ==================================================================

Turn pipeline
=============

In cycle t, stage k works on slot (t - k) mod 4, and copy k of slot s is bank
(s, k). A turn of one slot takes the four cycles below.

===== ===========================================================================
cycle work
===== ===========================================================================
C0    Copy 0 returns A's row, addressed in C3 of the slot's previous turn. The
      bank selects A's entry, and A's symbol, length and link flag are
      registered.
C1    B's index is taken from the window at A's length. Each candidate tree
      gives one B address, issued to copies 0, 1 and 2. A's byte gives B's
      context, and context-map port 1 gives B's actual tree. If A's root entry
      is a link, copy 0 reads A's second-level entry in place of B.
C2    The three copies return B's rows and each bank selects its entry. B hits
      in copy k if its tree equals candidate k. The context function runs on
      each candidate's symbol beside the compare, and the hit selects B's
      symbol, length and the next A's context. On a miss the next A's context
      is B's.
C3    Context-map port 2 gives the next A's tree. The next A address is formed
      from that tree and the window at the bits consumed, and is issued to
      copy 0. Cursor, preceding bytes, candidate list and packer are updated.
===== ===========================================================================

The loop from the macros through the late select, the context-map read and the
bit-window shift back to the macro addresses closes in C2 and C3, and the turn
is one four-cycle loop. The macro's own input register is the only register
between the C1 or C3 logic and the read. Every table is aligned to its own
size, so an address is an OR of base and index and needs no adder.

A turn consumes at most 30 bits, and the next root index needs 8 more, so the
64-bit turn window that the input buffer prepares two cycles ahead always
holds what a turn reads. A slot whose window, descriptor, packer space or
run-end slot is not ready skips its turn, and the other slots are not
affected. A run costs one turn to start, in which its first context and root
address are formed from the descriptor.

Memories
========

Each slot's code-table pool holds 2,048 entries of 16 bits, stored as 256 rows
of eight entries in each of three fakeram_256x128 macros. The three copies
hold the same data and let B be looked up in three candidate trees at once.
The twelve macros are the only memories. A table write writes its row into
all three copies of its slot in one cycle.

A row is stored as written, including the entry bits that no entry kind uses
(14:12 of a literal entry, 14:11 of a link entry). The turn pipeline decodes an
entry from bit 15 and the fields of its kind alone, so those bits never change
a decoded literal, whatever the front end writes in them. No port reads the
pool back, so they cannot be observed at all.

fakeram_256x128 is 16.72 x 84 um with every pin on one long edge, on M4. Its
Liberty view is typical only (218 ps clock to output, 50 ps setup and hold), so
timing derates it by 10%. Its model's read data is unknown after a cycle
without ce_in, so a bank uses its output only in the cycle after a read.

The context maps hold 1,024 trees of 12 bits (12,288 flip-flops) with no
reset. Their read ports select slot and block type a cycle early, because the
slot of each stage is known a cycle ahead and the block type is fixed for a
run, and the context bits select last.

Clocks and modes
================

The clocks and modes are listed below.

====== ========== ========= ===================================================
clock  frequency  period    drives
====== ========== ========= ===================================================
clk    937.5 MHz  1.0666 ns everything but the AHB slave (one eighth of 7,500 MT/s)
hclk   250 MHz    4.0 ns    the AHB slave and the hclk half of the crossing
====== ========== ========= ===================================================

Two modes are signed off. In func both clocks run at their rates. In shift
(scan_en = 1) both clocks run at 100 MHz. Capture is not a signed-off mode.

clk enters at the west edge and drives one balanced tree over the whole block.
The macros' clock pins hang on the register tree, not on a separate macro
tree. Every port register's clock arrival must lie within 53 ps of the mean
(5% of the period), so the tree is balanced over the block's full length. hclk
drives only the AHB slave and the hclk half of the crossing at the west end.

Clock tree
----------

clk enters at the west edge and drives one tree of BUFx12 buffers (LVT), built
with its wires estimated on M5, over 19,496 register clock pins, 15,424 of them
behind the 221 clock gates that the RTL instantiates. The twelve SRAM clock
pins are taken off the net before the tree is built and are driven afterwards
from a buffer beside the nearest leaf buffer, because the tree builder would
otherwise give them a tree of their own clocked well ahead of the registers.
After the tree, each leaf net whose slew estimate passes 36 ps at SS, or
whose driver and sinks span more than 40 um (half perimeter), drives two
BUFx12 instead, one beside each half of its sinks, and the halves are judged
again, for up to four rounds. Then each clock gate whose port registers
arrive more than 15 ps ahead of the mean gets a BUFx2 ahead of it, so the
port registers are balanced on the finished tree. Global route keeps clock
nets that drive registers on the signal layers, so a leaf is routed on M2 and
M3 with detours that the estimate does not see. On run 07's final database a
leaf's extracted slew at TT was up to 2.4 times its estimate at SS, and every
leaf over 60 ps there had an estimate over 40 ps or a span over 45 um. Run 08
split by those bars and still left 7 pins up to 64.4 ps, 7% over the limit,
so both bars stand 10% lower. Clock gates, clock buffers and
scan flops are placed with padding (one free site on each side of a clock
gate or BUFx12, one on the right of a scan flop), because the detailed
router's pin-access violations fell on them 11.2, 2.2 and 1.7 times as often
as their share of the cells (run 06).

In ldec_narrow the macro field holds few registers over 290 um, and the tree
reaches its leaves and SRAM clock buffers through hops of 100 to 170 um that
the M5 wire model of the tree builder underrates. After the leaves are split,
each buffer in the field that drives registers or a macro is therefore moved
by half the difference between the worst setup slack of what it launches and
of what it captures, judged with the platform's clock wire resistance:
earlier through a chain of BUFx12 every 30 um from an earlier clock net,
later through delay buffers beside it, which stand 4 um apart along the row
so that their supply current is spread, in two rounds
(flow/clock_balance.tcl). A branch is left alone while the difference is
under 80 ps. A leaf buffer that the tree builder put inside the field while
all its registers stand west of the field's edge moves to its registers,
since its net was otherwise routed around the macros (133 um for four
registers, 138 ps of clock slew at TT in run 10). The port registers are
balanced on that finished tree: besides the delay buffers above, a clock gate
whose port registers all arrive more than 30 ps late is fed from an earlier
net of the ungated tree within 60 um. Run 10 balanced them before the field
moved, and they ended up to 87 ps late once routed.

At ldec_narrow's global route (flow/grt_post.tcl) the slew repair runs again
on what timing repair left, with the sign-off limit of 320 ps on every pin,
a clock pin over 300 ps gets a BUFx12 halfway to its driver, the port
branches (clock gates and the leaf buffers of ungated port registers) are
balanced again on the global routes' parasitics towards 25 ps of the mean,
and only then is hold repaired, on the clock as it will stay, before each
scan-in pin under the hold margin gets BUFx2 cells of its own. Run 11 put
the clock-pin buffers in after the hold repair, and one of them left four
SRAM address pins 13.6 ps short of hold in run 12's sign-off. ldec, whose
field has a wider strip, is built without these steps.

After routing, the ECO (flow/eco.tcl) may give a register leaf's BUFx12 its
next slower threshold voltage for useful skew, when swaps and in-place
resizes leave a miss: at the capture register for setup, at the launch
register for hold. The leaf's wires stay as routed, and a leaf that clocks a
port register or feeds a clock gate is left alone, so the port-register
budget below still holds. In run 13b this set three leaves of ldec_narrow in
RVT (clkbuf_leaf_85_clk_regs, +10.7 ps at SS; two launch leaves of SRAM
address paths, +2.7 and +1.9 ps of hold at FF); ldec has none.

The targets of the tree are listed below, at SS unless stated.

=============================== ================ ============================================
figure                          target           reason
=============================== ================ ============================================
mean insertion delay of clk     at most 520 ps   OCV charges 5% of the launch and capture
                                                 branches below their common point, and the
                                                 C3 budget holds 45 ps for it
port registers from the mean    within 53 ps     port skew budget, at SS, TT and FF
SRAM clock pins from the mean   0 to +50 ps      a late macro clock helps C1 and C3, which
                                                 have the least spare time, and costs C2,
                                                 which has the most; each ps costs hold at
                                                 the macro inputs
clock pin slew at TT            at most 60 ps    clock slew limit
=============================== ================ ============================================

scripts/clock_report.tcl measures these figures at each corner.

Resets
======

Each reset pin enters its own synchronizer, with asynchronous assertion and
synchronous release. These four flip-flops are the only ones with an
asynchronous reset, because the ASAP7 scan flip-flops have none. The core
reset is the synchronous reset of every other core flip-flop. Each half of the
register crossing is reset by its own domain's reset and by a synchronized
copy of the other domain's, so assertion from the other domain arrives
synchronously. The crossing's held address, data and read data are never
reset. The AHB slave's address-phase capture and response logic are reset by
hresetn itself, which AMBA releases on hclk, so the first transfer after the
reset is not lost. The behaviour of each reset alone is given in the interface
specification.

Test
====

Every flip-flop but the reset synchronizers' is scanned, with SDFHx1 cells that
replace the mapped flip-flops after the floorplan. There are 16 chains, 15 on
clk and chain 15 on hclk, stitched by location after global placement. No
chain ends on a synchronizer's first stage. scan_en drives the test enable of
every clock gate. The narrowed revision replays the chain order of ldec, so
that its logic stays the same.

Register names
==============

Every register of the final netlist carries the name of its RTL register, so
that the netlist and the RTL pair by name register by register. Synthesis
names 202 registers otherwise: it joins the words of the unpacked arrays of
the turn (remaining, cand_tree, cand_valid, a_link) into one wide word, so
that word 3 bit 18 of remaining becomes bit 93 of word 0, and it leaves the
six registers of map2_context with generated names. After the ECO
stages each of them takes the RTL's name (flow/rename_registers.py, from the
table flow/register_names.tsv, which scripts/register_names.sh writes from a
pairing of the synthesized netlist with the RTL read word by word). Nothing
but the names changes. Four registers keep generated names (_89206_ to
_89209_): synthesis turns a case table into a ROM (proc_rom) and holds them
as its read register, and the word-by-word pairing finds no RTL register of
the same function for them.

Floorplan
=========

The outline follows from the first synthesis. The core area is

   core area = (standard-cell area + 16,854 um2 of macros) / 0.50

The first synthesis gave 10,826 um2 of standard cells after the scan swap,
so the core needs 55,358 um2. It is 532.548 x 103.95 um (9,862 sites of
0.054 um by 385 rows of 0.27 um), a ratio of 5.1:1, and starts 2.16 um inside
the die, a multiple of both the row and the M4 track pitch, so that macros
flush with the south core edge keep their pins on track. The outline is set
in flow/config.mk.

The macros stand upright in R0 and MY only. Turning them by 90 degrees would
cross the fin direction and leave the M4 pins with no preferred-direction
approach. They form a field at the east end, where the edge has no pins, as six
facing pairs. Each pair's pin edges face a 14 um channel that holds both banks'
entry-select registers and muxes and the hold buffers of the macro inputs.
The width keeps every row in the channel within reach of a tap. Pairs stand
back to back 1.4 um apart, so the field is

   6 x (2 x 16.72 + 14) + 5 x 1.4 = 291.6 um

long. All macros are flush with the south core edge. The rows left along the
north edge over the field (17.95 um in ldec and 8.5 um in ldec_narrow, after a
2 um halo) carry the write-bus registers and the loop's repeaters.

The two pairs nearest the logic hold copy 0 of all four slots, because C3, the
longest cycle in logic, addresses copy 0 alone. In ldec the four pairs beyond
hold copies 1 and 2 of one slot each, which C1 and C2 reach with less logic.

Synthesis merges the entry selects of copies 1 and 2 across slots: the first
gate after a copy-1 bank's read data (an AO22 or AO221) also takes the read
data of copy 1 of another slot, and the four copy-1 banks meet in one 16-bit
tree; copy 2 is alike, and copy 0 is not merged (52 gates a bank). Of the 202
such gates on copy 1, 45 join slots 0 and 3, 44 slots 1 and 3, 39 slots 0 and
2, 34 slots 1 and 2, 16 slots 0 and 1 and 13 slots 2 and 3. With a slot's two
copies in one pair, the read data of every pair from 2 to 5 runs to the
middle of the field over the macros, where M6 is the only free horizontal
layer, and the north strip carries the rest. In ldec the 18 um strip absorbs
that; in ldec_narrow, whose strip is 8.5 um, global route overflowed over the
third pair (run 06). ldec_narrow therefore pairs the banks by copy: slots 0
and 2, then 1 and 3, of copy 1 in pairs 2 and 3, and the same of copy 2 in
pairs 4 and 5. 83 of the 202 gates then take both inputs from one channel,
and the others reach over one pair instead of up to three. Copy 1 stands
nearer the logic. The write bus and the loop's repeaters keep the strip.

Every wire between the logic region and the field crosses the first bank,
either over it on M6 (M1 to M4 are the macro's own, M8 carries power) or
through the strip. On routed ldec (run 07) 692 nets cross the middle of that
bank: about 400 on M6, about 25 per 5 um of height, which is what global
route's M6 capacity over a bank allows (3 to 6 tracks per 0.57 um after the
platform's 0.25 adjustment and the M6 straps), and 350 in the 18 um strip on
M2, M4 and M6. An 8.5 um strip has room for about 135 of them, so
ldec_narrow cannot carry what ldec puts into the field, and the field must
hold only the banks' own logic: the merged entry selects, the pair's write
registers, the macro inputs' drivers and hold buffers, about a fifth of a
channel's area. Global placement of ldec_narrow is therefore held to 20%
density over all six channels and over the whole strip over the field, by
partial blockages that go once global placement is done, so that the tree and
the repairs may still use the room. With them, global route of ldec_narrow
ended with no overflow (run 08); its wire is 1,428 mm against ldec's 1,082,
since the logic region of 241 um now holds all the rest.

The logic region (about 241 um) holds, from west to east, the AHB slave, crossing and registers, then
the input buffers and descriptor queues under their north pins with the
packers over their south pins, then the turn pipeline and the context maps
against the macro field.

North pins lie over the logic region, grouped by interface over the unit that
takes them, and none lie over the macro field. South pins lie over the
packers. West pins all lie in the part of the west edge that the narrowed
revision keeps. The pin order of each edge is a committed list, frozen with
the outline.

The narrowed revision keeps the width and the south edge, and its height is
350 rows (94.5 um), 10/11 of ldec's, which raises the starting utilization
from 50% to 55%. Its
north pins keep their order and x positions at the new edge, and its south and
west pins keep their exact coordinates.

Power grid
==========

VDD and VSS use M1 and M2 rails under the rows, M5 and M6 straps and a mesh on
M8 and M9 that carries power alone. M6 and M8 both run horizontally, so
straps of 0.544 um on M7, 10.8 um apart, join them, and M7 carries signals
between those straps. The block's power pins are on M9. Over each macro, M5
straps meet its M4 supply pins. Signal routing uses M1 to M7.

The chip's bumps feed the block's M9 mesh. The bump pitch is 50 um for each
rail, with VDD and VSS bumps in alternate rows. Sign-off takes the feed points
where those bumps land on the block's M9 straps, not the default of feeding
every strap along its length. The static IR drop of each rail must stay within
3% of the supply, with 3 mW in each SRAM. The 3% is the block's own share,
counted from the bumps, and the chip's drop from the package to the bumps is
budgeted at chip level.

Budgets
=======

The timing budgets of the turn at SS with 5% OCV are listed below, in ps of
the 1,066.6 ps period. The measured paths are in runs/.

====== =============================================================================== =========
cycle  contents                                                                         estimate
====== =============================================================================== =========
C3     clock to output 100, map read 400, tree and address select 60, source mux 40,    830
       wire to copy 0 50, hold margin 50, macro setup 55, uncertainty 32, OCV 45
C2     macro 240 (derated), entry select 50, wire 120, compare and late select 80,      650
       setup 30, OCV
C1     clock to output 100, length decode and window select 150, OR 50, source mux 40, 600
       wire 120, macro setup 55, OCV
====== =============================================================================== =========

The other budgets are listed below.

==================== =============================================================
item                 budget
==================== =============================================================
cells                52,300 logic cells at synthesis, INPUT_DEPTH 2
fe\_ ports           400 ps input and output delay, on clk
lit\_ ports          430 ps input and output delay, on clk
ahb\_ ports          2,200 ps input and output delay, on hclk
port registers       within 30 um of their pins
port skew            within 53 ps (clk) and 200 ps (hclk) of the mean arrival
setup uncertainty    32 ps
hold uncertainty     8 ps
threshold voltage    SLVT at most 25% of cells, LVT and RVT free
IR drop              3% per rail
utilization          50% at the start, 55% in the narrowed revision
throughput           literals_per_kcycle of the workload at least 1,990
==================== =============================================================

The plan estimated about 50,000 cells. INPUT_DEPTH 2, the smallest depth the
input buffer allows, gives about 52,300 logic cells at synthesis (52,298 in the
sign-off size check of run 03, 56,573 with buffers and ties in run 04), so no
depth comes nearer to the estimate. The locked cell ceiling is unchanged.

The macro paths of the cycle budgets rest on the typical-only Liberty view of
fakeram_256x128 with its 10% derate, so every slack into or out of a macro and
the macros' power are estimates.

The workload decodes one long run per slot with trees that always hit, no
second-level codes and lit_ready held high. literals_per_kcycle is 1,000 times
the bytes of all slots delivered in one common window, from the latest first
literal word among the slots to the earliest last one, divided by the window's
cycles. The 0.5% below the peak of 2,000 allows for the window's edges.
