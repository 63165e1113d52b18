.. ============================================================================
.. interface.rst : ports, formats, registers and behaviour of ldec
.. ============================================================================

==========================================
Orihuela-LDEC interface specification
==========================================

.. sectnum::

Design
======

ldec decodes the literal runs of four interleaved Brotli streams (RFC 7932)
and packs the decoded bytes into 128-bit words for the copy engine. The front
end parses everything else in each stream. It sends the slice compressed
words, one descriptor for each insert run, and the code tables that the runs
use. Each of the four stream slots has its own input buffer, descriptor queue,
code-table pool and context map. The slots share one turn pipeline, in which
each slot gets one turn every four core cycles and retires up to two literals
in it.

This document states everything that can be seen at the ports and registers.
It is the reference for the testbench and the reference model. Timing inside
the block is given only where it is visible, such as throughput.

Ports
=====

All ports on the north, south and west edges are listed below. Widths are in
bits. A port named in the clock column is sampled or launched on the rising
edge of that clock.

.. table:: Clocks, resets and scan (west edge)

   ============== ===== ===== ======= ==================================================
   port           dir   width clock   function
   ============== ===== ===== ======= ==================================================
   clk            in    1             core clock, 937.5 MHz
   rst_n          in    1             core reset, active low, asynchronous assertion
   hclk           in    1             fabric clock, 250 MHz, asynchronous to clk
   hresetn        in    1     hclk    fabric reset, active low, released on hclk
   scan_en        in    1             scan shift enable, 0 in functional mode
   scan_in        in    16            scan chain inputs
   scan_out       out   16            scan chain outputs
   ============== ===== ===== ======= ==================================================

.. table:: Compressed words (north edge)

   ============== ===== ===== ======= ==================================================
   port           dir   width clock   function
   ============== ===== ===== ======= ==================================================
   fe_word_valid  in    1     clk     a word is offered
   fe_word_stream in    2     clk     stream slot of the word
   fe_word_last   in    1     clk     the word is the last of its stream
   fe_word_data   in    128   clk     stream bits, first bit in bit 0
   fe_word_ready  out   4     clk     bit s: slot s accepts a word
   ============== ===== ===== ======= ==================================================

.. table:: Descriptors (north edge)

   ==================== ===== ===== ======= ============================================
   port                 dir   width clock   function
   ==================== ===== ===== ======= ============================================
   fe_desc_valid        in    1     clk     a descriptor is offered
   fe_desc_stream       in    2     clk     stream slot
   fe_desc_eos          in    1     clk     end-of-stream descriptor, other fields unused
   fe_desc_count        in    25    clk     literals in the run
   fe_desc_start        in    32    clk     bit position of the run's first literal
   fe_desc_block_type   in    2     clk     literal block type of the run
   fe_desc_context_mode in    2     clk     context mode of that block type
   fe_desc_prev1        in    8     clk     last byte output before the run
   fe_desc_prev2        in    8     clk     byte before that
   fe_desc_ready        out   4     clk     bit s: slot s accepts a descriptor
   ==================== ===== ===== ======= ============================================

.. table:: Table writes (north edge)

   ================ ===== ===== ======= ================================================
   port             dir   width clock   function
   ================ ===== ===== ======= ================================================
   fe_table_valid   in    1     clk     a table row is offered
   fe_table_stream  in    2     clk     stream slot
   fe_table_row     in    9     clk     row number (section 6)
   fe_table_data    in    128   clk     row contents
   fe_table_ready   out   1     clk     the write path accepts a row
   ================ ===== ===== ======= ================================================

.. table:: Run ends (north edge)

   ================ ===== ===== ======= ================================================
   port             dir   width clock   function
   ================ ===== ===== ======= ================================================
   fe_end_valid     out   1     clk     a run end is offered
   fe_end_stream    out   2     clk     stream slot of the run
   fe_end_bit       out   32    clk     bit position after the run's last literal
   fe_end_ready     in    1     clk     the front end takes the run end
   ================ ===== ===== ======= ================================================

.. table:: Literal port (south edge)

   ================ ===== ===== ======= ================================================
   port             dir   width clock   function
   ================ ===== ===== ======= ================================================
   lit_valid        out   1     clk     a literal word is offered
   lit_stream       out   2     clk     stream slot of the word
   lit_count        out   5     clk     bytes in the word, 1 to 16
   lit_last         out   1     clk     the word is the last of its run
   lit_data         out   128   clk     byte 0 in bits 7:0, byte n in bits 8n+7:8n
   lit_ready        in    1     clk     the copy engine takes the word
   ================ ===== ===== ======= ================================================

.. table:: AHB-Lite slave (west edge)

   ================ ===== ===== ======= ================================================
   port             dir   width clock   function
   ================ ===== ===== ======= ================================================
   ahb_hsel         in    1     hclk    slave select
   ahb_haddr        in    12    hclk    byte address
   ahb_htrans       in    2     hclk    transfer type
   ahb_hwrite       in    1     hclk    write
   ahb_hsize        in    3     hclk    transfer size
   ahb_hburst       in    3     hclk    burst type, not used
   ahb_hprot        in    4     hclk    protection, not used
   ahb_hmastlock    in    1     hclk    locked transfer, not used
   ahb_hwdata       in    32    hclk    write data
   ahb_hready       in    1     hclk    previous transfer complete on the bus
   ahb_hreadyout    out   1     hclk    this slave's transfer complete
   ahb_hresp        out   1     hclk    0 OKAY, 1 ERROR
   ahb_hrdata       out   32    hclk    read data
   ================ ===== ===== ======= ================================================

Every input goes to a flip-flop before any logic, and every output comes from
a flip-flop, except at the ports listed below. The clock and scan pins are
left out, and rst_n reaches only the asynchronous reset of its synchronizer.

.. table:: Ports with logic between the pin and a flip-flop

   ============================================ ==================================================
   port                                         logic outside the flip-flops
   ============================================ ==================================================
   lit_ready, fe_end_ready                      a few gates to the load enables of the port
                                                registers, and to the take of the next word from
                                                a packer (lit_ready) or of the next run end from
                                                its slot (fe_end_ready)
   fe_word_valid, fe_word_stream                a stream compare, an AND and the count add and
                                                compare to the ready register of each slot,
                                                besides their own capture registers
   fe_desc_valid, fe_desc_stream                a stream compare and an AND to the ready
                                                register of each slot, besides their own capture
                                                registers
   ahb_hsel, ahb_hready, ahb_htrans[1]          a few gates to the slave's state and
                                                ahb_hreadyout registers, and to the load enable
                                                of the address, write and size registers
   hresetn                                      the synchronous reset of the slave's state,
                                                ahb_hreadyout, ahb_hresp and ahb_hrdata
                                                registers, besides the fabric reset synchronizer
   fe_word_ready, fe_desc_ready, fe_table_ready one AND after the ready register, with the
                                                inverted core reset
   ============================================ ==================================================

lit_ready and fe_end_ready act in their own cycle, so that a port loads its
next word while the current one is taken and sustains one transfer per cycle.
A slot reserves an entry for the word or descriptor captured at an edge only
when one was offered to that slot, which keeps its ready high while it has
room. The address phase is decoded in its own cycle because an IDLE transfer
must complete with no wait state. The core reset forces every ready output of
the core low, so that no transfer is accepted while the logic behind it is in
reset.

Transfers
=========

A transfer on a valid/ready port takes place at a rising edge of clk at which
valid and the ready that applies are both high. For fe_word and fe_desc the
ready that applies is bit fe_word_stream (or fe_desc_stream) of the ready
vector. For fe_table it is fe_table_ready.

The rules below hold on every valid/ready port.

* Ready never depends on valid or on the payload in the same cycle.
* The slice never withdraws lit_valid or fe_end_valid, nor changes the payload,
  until the transfer takes place.
* The front end never withdraws fe_table_valid, nor changes its payload, until
  the transfer takes place.
* On fe_word and fe_desc the front end may withdraw valid, or offer another
  stream's transfer, after any cycle in which the addressed slot's ready was
  low. A stream that cannot accept therefore never blocks the others.
* fe_word, fe_desc, lit and fe_end each sustain one transfer per cycle.
  fe_table takes at most one row every two cycles, and fe_table_ready is high
  in every other cycle while no write waits in the write path (section 6.4).

Compressed words
================

Each slot holds one Brotli stream at a time. Bit p of a stream is bit
(p mod 128) of the stream's word floor(p / 128). Every bit position of a
stream, the end of each run included, is below 2^32. The front end sends each
stream's words in order, starting with word 0, and marks the stream's final
word with fe_word_last. Bits after the last word read as zero and count as
present, so a stream may end at any bit of its last word.

The input buffer of a slot holds INPUT_DEPTH words (the value is given in the
plan). fe_word_ready[s] is high while slot s has room for a word. Words that
lie wholly before the start bit of the slot's current run are discarded
without being read, except the stream's last word, which only the
end-of-stream descriptor discards. A run may start, or end, at or after the
end of the last word, where every bit reads as zero.

After its last run, every stream is closed by an end-of-stream descriptor
(section 5). That descriptor discards the remaining words of the stream, up
to and including its last word, and restarts the slot's bit count at 0. The
words of the next stream in the slot may be sent before the end-of-stream
descriptor is accepted. They wait in the buffer behind the old stream's last
word, and their bit count starts at 0 with the first of them.

Descriptors and runs
====================

A descriptor with fe_desc_eos = 0 starts one insert run. The fields of a run
descriptor are listed below.

============== ===================================================================
field          meaning
============== ===================================================================
count          number of literals, 1 to 33,554,431
start          bit position in the stream of the run's first literal code
block_type     selects one of the four context-map sets of the slot
context_mode   0 LSB6, 1 MSB6, 2 UTF8, 3 Signed (RFC 7932 section 7.1)
prev1          the last byte output before the run (p1)
prev2          the byte before prev1 (p2)
============== ===================================================================

Each slot has a queue of two descriptors. fe_desc_ready[s] is high while slot
s has room for one. A slot's descriptors are executed in the order received.

A run begins at start, which must lie at or after the end of the slot's
previous run (or at or after bit 0 for the first run of a stream). The front
end consumes the command bits between runs, so start is normally later than
the previous run's end. Words before start are discarded. A start below the
previous run's end is never sent, and its outcome is not specified.

A run ends when count literals have been decoded. Its run end (section 9)
gives the bit position after the last literal's code. Its literal words
(section 8) carry exactly count bytes, and the last of them has lit_last set.

A count of 0 is never sent by the front end. If one arrives, the run ends at
its start with no literal word, its run end gives fe_end_bit = start, and the
slot's ERRORS counter and RUNS counter are incremented.

A descriptor with fe_desc_eos = 1 is an end-of-stream descriptor. It produces
no run end and no literal word, and counts in no counter. It discards the
slot's words up to and including the next word that carries fe_word_last,
waiting for that word if it has not arrived. The next descriptor of the slot
then refers to the next stream, whose bit count starts at 0.

Code tables
===========

Each slot has a code-table pool of 2,048 entries and a context map of 256
trees. Both are written through fe_table in whole 128-bit rows, and neither is
cleared by any reset. Their contents are unknown until written.

Rows
----

The row number selects what a write updates, as the table below shows. A
write to a row above 287 is accepted and has no effect.

========== =============================================================================
row        contents
========== =============================================================================
0 to 255   pool row r, entries 8r to 8r+7, entry 8r+j in bits 16j+15:16j
256 to 287 context map row m = row - 256, trees 8m to 8m+7, tree 8m+j in bits 16j+11:16j
========== =============================================================================

Tree t of the context map belongs to block type floor(t / 64) and context
(t mod 64). Bits 16j+15:16j+12 of a context-map row are ignored.

Entries
-------

A pool entry is a literal entry or a link entry, as bit 15 tells. Bits not
listed are written as 0 and ignored.

=========== ======= ==============================================================
kind        bits    field
=========== ======= ==============================================================
literal     15      0
literal     11:8    code length L, 0 to 15, counted from the start of the code
literal     7:0     symbol (the literal byte)
link        15      1
link        10:8    sub-table bits K, 1 to 7
link        7:0     base row of the sub-table
=========== ======= ==============================================================

A tree is held in the context map in 12 bits: root bits R (bits 11:8, 0 to 8)
and the base row of its root table (bits 7:0). The root table has 2^R entries
and the sub-table of a link has 2^K. Every table starts on a multiple of its
own size (with R or K of 3 or less, at the start of a row), so an entry's
address is the OR of the base entry (8 times the base row) and the index.

Lookup
------

A literal is decoded from the bits w0, w1, ... that follow its position p in
the stream (w0 is bit p). With tree (R, B), the root index is the value of
w0 to w(R-1), with w0 as its least significant bit, and the root entry is
entry 8B + index. A literal root entry gives the literal and its length L.
A link root entry (K, B2) sends the lookup to entry 8 B2 + index2, where index2
is the value of wR to w(R+K-1), with wR as its least significant bit. That
second-level entry is always a literal entry, and its L counts from p. The
front end builds the tables so that the entries of codes shorter than the
index width are repeated, as usual for table-driven prefix decoding. R = 0
with a single literal root entry of L = 0 gives a one-symbol tree.

The front end writes no table that breaks these rules: R at most 8, K from 1
to 7, R + K at most 15, tables aligned to their size, and no link entry in a
sub-table. The outcome of a table that breaks them is not specified.

Writes and runs
---------------

A table write of a pool row writes the row into all three copies of the
slot's pool in one cycle. The ordering of table writes against runs of the
same slot is given below. Writes of different slots never interact with runs
of other slots.

* A run sees every table write of its slot that was accepted in or before the
  cycle in which its descriptor was accepted.
* A table write of slot s waits in the write path while a run of slot s is in
  progress. fe_table_ready then falls, and writes of every slot wait behind
  it.
* A write accepted after a descriptor, and before the run end of that run is
  taken on fe_end, may or may not be seen by that run. The front end sends no
  such write. Every run whose descriptor is accepted after the write sees it.

Decoding
========

The literals of a run are decoded one after another as in RFC 7932. For each
literal the context is formed from p1 and p2 by the run's context mode
(RFC 7932 section 7.1, with the lookup tables given there), the tree is the
context map's entry for (block_type, context), and the literal is looked up as
section 6 describes. After each literal, p2 takes the value of p1 and p1 takes
the literal. The position advances by the literal's code length.

The slice decodes in turns. A slot with a run in progress gets one turn every
four cycles, in which it retires one or two literals. The first literal of a
turn is A and the second is B. B is looked up in three candidate trees at
once, before its own tree is known, and retired only if its tree is one of
them. The turn rules below fix the B_MISSES and SECOND_LEVEL counters.

Candidate list
--------------

Each slot keeps a list of three candidate entries, C0 (most recent) to C2,
each either empty or holding a 12-bit tree value. All three are empty when a
run starts. Two trees are the same when their 12-bit values are equal. When a
literal decoded with tree T retires, the list is updated as follows.

* If C0 holds T, the list is unchanged.
* Else if C1 holds T, the list becomes (T, C0, C2).
* Otherwise the list becomes (T, C0, C1).

Turn rules
----------

A turn of a slot with a run in progress follows these steps.

#. A is decoded at the current position with its tree. If A's lookup passed
   through a link entry, either in this turn or through the pending link left
   by the previous turn, SECOND_LEVEL is incremented when A retires.
#. A retires. Its byte is output, the position advances by its length, p1 and
   p2 move on, and the candidate list is updated with A's tree.
#. The turn ends after A alone when the run has no literal left, or when A's
   root entry was a link read in this turn.
#. B's tree is found from the updated p1 and p2. If it is not held by C0, C1
   or C2, B_MISSES is incremented and the turn ends. B is then decoded as the
   next turn's A.
#. If B's root entry is a link, the turn ends and leaves a pending link. The
   next turn's A is B, read directly from its second-level entry.
#. Otherwise B retires as in step 2.

Literal port
============

Each slot packs its run's bytes, in order, into 16-byte words. A word of a run
has count 16, except the run's last word, which carries the remaining 1 to 16
bytes and has lit_last set. A word never holds bytes of two runs. Bytes at and
above count are zero. lit_stream gives the slot.

Each slot's words leave in order. Words of different slots are interleaved
in an order that is free. The slice arbitrates round robin among slots with a
word ready, so that every slot with a word ready is served within four
transfers.

A slot whose packer has no room for two more bytes skips its turns, and the
other slots go on. While lit_ready is low the slice keeps lit_valid and the
payload unchanged.

Run ends
========

Each slot holds at most one run end that has not been sent. A slot whose run
end is still waiting skips the turns that would end its next run. fe_end
carries run ends of one slot in order. Run ends of different slots are sent
in an order that is free, round robin among the slots.

A run end and the run's literal words go to different neighbours, and their
order is free. A run end may leave before, during or after the run's last
literal word.

AHB-Lite slave
==============

The slave implements AHB-Lite (AMBA 3 AHB-Lite) with 32-bit data. It accepts
a transfer in the address phase when ahb_hsel, ahb_hready and ahb_htrans[1]
are high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY
response. Bursts are taken as single transfers, and ahb_hburst, ahb_hprot and
ahb_hmastlock are not used.

The responses are listed below. ERROR takes the usual two cycles, with
ahb_hresp high in both and ahb_hreadyout low in the first.

============================================================== ===================
transfer                                                       response
============================================================== ===================
word (ahb_hsize = 2), aligned, to a register of section 11     wait states, OKAY
any other size, or haddr[1:0] not 0                            ERROR
address not listed in section 11                               ERROR
any transfer while the core side is in reset (section 12)      ERROR
============================================================== ===================

A register access crosses from hclk to clk and back, so an OKAY transfer has
wait states. An ERROR response may also follow wait states. Writes to
read-only registers are ignored and get OKAY. The read data of a write and of
an ERROR is zero.

Registers
=========

All registers are 32 bits wide and lie in the core clock domain. Offsets are
byte addresses on ahb_haddr. Unused bits read as zero and ignore writes.

============ =============== ====== ============ ==========================================
offset       name            access reset        fields
============ =============== ====== ============ ==========================================
0x000        ID              RO     0x4C444543   identification ("LDEC")
0x004        CONTROL         RW     0x0000000F   bits 3:0 STREAM_ENABLE, one bit per slot
0x008        STATUS          RO     0x00000000   see below
0x00C        COUNTER_CLEAR   WO     0x00000000   bit s clears every counter of slot s, reads 0
0x010        SCRATCH         RW     0x00000000   bits 31:0, no function
0x100+32s+4k counter k of s  RO     0x00000000   k from 0 to 5, see below
============ =============== ====== ============ ==========================================

A slot whose STREAM_ENABLE bit is 0 skips every turn. Its ports still accept
words, descriptors and table writes while it has room. An end-of-stream
descriptor takes no turn, so it is carried out even while its slot is
disabled.

STATUS gives the state of each slot, as listed below.

====== ================ ==========================================================
bits   field            meaning
====== ================ ==========================================================
3:0    RUN_ACTIVE       bit s: slot s has a run in progress
7:4    DESC_PENDING     bit s: slot s has a descriptor queued or in progress
11:8   WORDS_HELD       bit s: the input buffer of slot s holds a word
12     TABLE_BUSY       a table write is held in the write path
====== ================ ==========================================================

Each slot has six 32-bit counters, which wrap at 2^32. They are listed below.

=== ================ ==================================================================
k   name             counts
=== ================ ==================================================================
0   LITERALS         literals retired
1   RUNS             run ends produced, count-0 runs included
2   B_MISSES         turns that ended at step 4 of the turn rules
3   SECOND_LEVEL     literals decoded through a link entry
4   STALL_TURNS      turns skipped while a run is in progress (window incomplete,
                     packer full, run end waiting, or slot disabled)
5   ERRORS           descriptors with a count of 0
=== ================ ==================================================================

A counter read while the counter is counting returns a value that it held at
some cycle during the access. A clear and an event in the same core cycle
leave the counter at 0. STALL_TURNS depends on timing at the ports, and the
other five depend only on the data.

Resets
======

Each reset pin acts on its own clock domain. Every flip-flop, apart from the
reset synchronizers, is reset synchronously, because the scan flip-flops have
no asynchronous reset. A reset's assertion reaches the other domain only
through a synchronizer in that domain.

Core reset alone
----------------

While rst_n is low, and until two clk edges after it rises, the core is in
reset. The table below gives what each port does then.

======================= ==============================================================
port or state           during core reset
======================= ==============================================================
fe_*_ready              low, from the moment rst_n falls
lit_valid, fe_end_valid low from the first clk edge at which rst_n is low
stream state            buffers, queues, packers, run ends and write path emptied
registers, counters     return to their reset values
tables, context maps    keep their contents, but a write held in the write path is
                        lost, and one accepted at the last clk edge before rst_n
                        falls may be lost
AHB                     every transfer in flight or started before the crossing's
                        hclk side leaves reset ends with ERROR
======================= ==============================================================

rst_n must stay low for at least three hclk cycles, so that the hclk side
sees it. A transfer that completes within three hclk cycles after rst_n
falls may still end with OKAY, because the core reset reaches the hclk side
through a synchronizer.

A word offered on lit or fe_end in the cycle in which rst_n falls is
delivered if its ready is high at the next clk edge. After rst_n rises, the
ready outputs rise once the core has left reset, so a valid offered in the
first cycle after the reset waits and is then accepted.

The crossing's hclk side leaves reset at the second or third hclk edge after
the core leaves reset. An AHB transfer whose address phase comes at that edge
or later completes normally.

Fabric reset alone
------------------

hresetn is asserted asynchronously and released synchronously to hclk, as
AMBA requires, and must stay low for at least two hclk edges. While it is low
the slave returns to idle (ahb_hreadyout high, ahb_hresp OKAY) and both halves
of the register crossing are reset. The core goes on decoding, and the
registers and counters keep their values.

A register access in flight when hresetn falls may or may not be performed,
and its response is lost. If it is performed, it is performed with its own
address and data. The first transfer after hresetn rises may come in the first
hclk cycle. The slave accepts it, holds it with wait states until the
crossing is out of reset, and completes it normally.

Test
====

scan_en selects scan shift. In functional mode it must be 0. Scan chains are
inserted in the layout, with 15 chains on clk and chain 15 on hclk. Chain c
runs from scan_in[c] to scan_out[c]. The chains' lengths, order and polarity
are listed in the hand-off's scan report. In the RTL, scan_out is tied low.
While scan_en is 1 no SRAM is enabled, so shifting neither reads nor writes
the pools, which keep their contents. The context maps are flip-flops on the
scan chains and must be written again after a shift.

Where requests meet
===================

The outcome of every case in which two requests meet on one address or
resource is listed below.

+----------------------------------------------------+----------------------------------------+
| case                                               | outcome                                |
+====================================================+========================================+
| table write and descriptor of one slot, same cycle | the run sees the write                 |
+----------------------------------------------------+----------------------------------------+
| table write accepted after a descriptor, before    | free (the front end never sends it)    |
| the run end of that run is taken on fe_end         |                                        |
+----------------------------------------------------+----------------------------------------+
| table write of slot s during a run of slot s       | waits for the run's end                |
+----------------------------------------------------+----------------------------------------+
| table writes of different slots                    | performed in the order accepted        |
+----------------------------------------------------+----------------------------------------+
| AHB read of a counter that is counting             | a value held during the access         |
+----------------------------------------------------+----------------------------------------+
| COUNTER_CLEAR and a counter event, same cycle      | counter 0                              |
+----------------------------------------------------+----------------------------------------+
| AHB write of CONTROL during a turn                 | takes effect from a later turn         |
+----------------------------------------------------+----------------------------------------+
| literal words of different slots                   | order free, round robin                |
+----------------------------------------------------+----------------------------------------+
| run ends of different slots                        | order free, round robin                |
+----------------------------------------------------+----------------------------------------+
| a run end and the run's literal words              | order free                             |
+----------------------------------------------------+----------------------------------------+
| words of the next stream before the end-of-stream  | wait behind the old stream's last word |
| descriptor                                         |                                        |
+----------------------------------------------------+----------------------------------------+

Throughput
==========

With every slot decoding a long run, every B hitting, no second-level code
and lit_ready held high, the slice retires two literals per cycle (each slot
two literals every four cycles). A run costs one turn of its slot to start.
Short runs are limited by that start turn, and by the literal port's one word
per cycle.
