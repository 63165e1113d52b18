.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

=====================
Design review results
=====================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below gives its failing case,
its severity, the fix taken and the test or run that covers it. A second
reading of the plan added the findings SR1 to SR6. Bench runs are named as in
design.json (for example test=ends), and flow runs as in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With a toggling request and acknowledge, one reset acting alone leaves
       the two levels out of step. After an odd number of accesses a fabric
       reset clears the request, and the core performs an access that nobody
       issued. A core reset clears the acknowledge, and the last access is
       repeated or a new one completes with stale read data.
     - high
     - Four-phase request and acknowledge levels. Both halves of the crossing
       are reset by either reset. Address and data load only with both levels
       low. ERROR while the core side is in reset.
     - test=core_reset, test=fabric_reset (access in flight, access in the
       first cycle after the reset, no register changed that was not written)
   * - DR2
     - The word port had no end of stream. A stream ending at bit 1,023 has
       its last turn at bit 975, whose 64-bit window needs a word 8 that never
       comes, so the run never ends.
     - high
     - fe_word_last. Bits after the last word read as zero and count as
       present.
     - test=ends (every offset of the last word, back-to-back streams)
   * - DR3
     - A table write and a descriptor of one stream accepted in the same cycle
       either deadlock or let the first turn read the context map before the
       write lands.
     - high
     - A write waits only for a run in progress. A queued descriptor starts
       only when no write of its stream is held. The front end sends no write
       between a descriptor that must not see it and that run's end.
     - test=writes (same cycle in both orders, one cycle apart)
   * - DR4
     - Registering every input breaks the handshakes. A registered lit_ready
       loses or repeats words, and a registered AHB address phase gives stale
       ahb_hreadyout.
     - high
     - lit_ready and fe_end_ready drive the output load enables. The address
       phase reaches ahb_hreadyout through a few gates. One transfer per cycle
       on lit and fe_end.
     - test=backpressure (runs of one and two literals at full rate, then
       random readiness), AHB protocol assertions in every run
   * - DR5
     - An address register in each bank makes the turn five cycles long, about
       1,000 literals per kcycle.
     - high
     - addr_in is driven straight from the C1 and C3 logic through the bank's
       source mux.
     - test=workload (literals_per_kcycle at least 1,990)
   * - DR6
     - The C3 budget left out clock to output, the address muxes, hold buffers
       and OCV, for a slack between -27 and +114 ps.
     - high
     - The context function runs in C2 on each candidate, and the next A's
       context is registered, so C3 starts at the context-map read.
     - placed timing at SS with scan, clock gates, OCV and uncertainty, worst
       C1, C2 and C3 paths in runs/02_placement.rst
   * - DR7
     - The standard-cell area was put at 9,300 um2. The context maps' scan
       flip-flops alone take 4,479 um2, and about 10,200 um2 is needed, so the
       outline was about 4% small.
     - medium
     - The outline is derived from the first synthesis.
     - runs/01_first_synthesis.rst, and the utilization check of
       check_floorplan in CI
   * - DR8
     - Restitching the scan chains in the narrowed revision changes which
       flip-flop drives each scan input, and its frozen-logic check fails.
     - medium
     - The narrowed revision replays the chain order of ldec.
     - the frozen check of ldec_narrow's sign-off (0 changes of logic and
       pin order, run 21) and the scan shift of every chain on both final
       netlists (runs 20 and 21)
   * - DR9
     - A descriptor with a count of 0 had no defined outcome, and a down
       counter would decode 2^25 - 1 literals.
     - medium
     - The run ends at its start with no literal word, and an error is
       counted.
     - test=ends (count 0 between normal runs)
   * - SR1
     - A descriptor did not say which of two successive streams in a slot it
       belongs to. A new stream's first start that also lies inside the old
       stream's last word decodes old bits.
     - high
     - End-of-stream descriptor (fe_desc_eos). It discards the words up to and
       including the stream's last word and restarts the bit count.
     - test=ends (back-to-back streams in one slot)
   * - SR2
     - An asynchronously asserted crossing reset clears the held address and
       data while the core, not in reset, is writing a register with them.
       The other way, rst_n near an hclk edge breaks setup in the running
       slave.
     - high
     - Held address, data and read data are not reset. A reset reaches the
       other domain's half only through a synchronizer there.
     - test=fabric_reset, test=core_reset, and the crossings check
   * - SR3
     - One full stream blocks the words of the other three, because a valid on
       the shared word bus may not be withdrawn.
     - high
     - On fe_word and fe_desc the front end may withdraw valid, or offer
       another stream, while the addressed slot's ready is low.
     - test=backpressure and test=random (the bench's front end may switch
       slots while the addressed ready is low)
   * - SR4
     - An AHB transfer in the first hclk cycle after hresetn rises is lost
       while the slave's flip-flops are still held by the reset synchronizer.
     - high
     - The slave's address-phase capture and response logic use hresetn
       itself, released on hclk. A captured transfer waits until the crossing
       leaves reset.
     - test=fabric_reset (hready driven by the bus, not tied to hreadyout)
   * - SR5
     - The plan gave two outcomes for an AHB transfer just after a core reset,
       and a lost response on a running bus would hang the fabric.
     - medium
     - During a core reset, every transfer in flight or started before the
       crossing's hclk side leaves reset ends with ERROR. A lost response is
       limited to fabric reset.
     - test=core_reset
   * - SR6
     - The throughput figure summed each stream's rate over its own window,
       so a scheduler that ran one stream at a time would still pass.
     - medium
     - The figure counts the bytes of all streams in one common window and
       fails a short window.
     - test=workload
