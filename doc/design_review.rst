Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a case that fails on the plan as first written,
with the fix that the plan and the specification now carry and the test or run that covers it. A
second round of cases (C1 to C5) was raised later by reading the plan; the plan change made while
writing the lane (P1) and the later plan changes (P2 to P5) went through the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Subframe for channel 12 read from the checker's state SRAM at cycle 0 and written back at
       cycle 2, when the next subframe must be read. The single-port macro does one access a cycle,
       so with all inputs aligned a read or a write is lost and healthy channels raise CRC errors.
     - high
     - Reads in even cycles, read data registered at the macro, update in the next cycle, write in
       the odd cycle three cycles after the read. An entry whose channel is still in flight waits
       one turn.
     - bench ``test=workload`` (all 32 lines aligned, both links, two CRC verdicts on every channel
       without error); ``test=madi_errors`` (frame start on consecutive subframes during an AES3
       burst)
   * - R2
     - A 56-channel MADI frame fills indices 0 to 55; at the next frame start the slot is marked
       complete, and a read of channel 0x7C returns a word never written since reset. The same
       happens after an invalid symbol and for an AES3 line that starts on Y.
     - high
     - A frame is complete only when every index of its slot was written in it. Short MADI frames
       are filled with zero words at the next frame start; subframes are dropped until the first
       frame start after alignment; a cut frame is discarded; an AES3 frame starts on X or Z and
       completes with Y.
     - ``test=madi_errors`` (56 channels, invalid symbol mid-frame), ``test=aes_errors`` (line
       starting on Y), with router reads of every index
   * - R3
     - ``rst_fabric_n`` rises after edge E0; a local two-flop synchronizer would release the slave
       after E2, but the master's first transfer is sampled at E1 and answered OKAY by a slave still
       in reset, so it is lost.
     - high
     - ``rst_fabric_n`` is the system's HRESETn, released synchronously by the fabric; the fabric
       domain uses it directly and its release is timed against ``fabric_clk`` with the north input
       budget.
     - ``test=resets`` (a read and a write in the first fabric cycle after each reset); release timing
       in the ``func`` SDC
   * - R4
     - 7.142 ns less 0.21 ns of uncertainty, with 0.34 ns of scan flop setup, 0.47 ns of
       clock-to-output and the 5% derate, leaves 5.8 ns of logic and wire, not 6.4 ns. A lane loop
       sized to 6.4 ns lands near -0.6 ns.
     - high
     - The plan's budget is 5.8 ns (5.6 ns at fanout 8). The lane is synthesized and timed alone
       first and takes the two-port interleave if its loop does not fit 5.5 ns.
     - runs/lane_standalone.rst; trial placement slack in runs/
   * - R5
     - Port 9 is unplugged; the lane drops lock, but the slot's has-frame flag is cleared only by
       reset, so the router reads the last frame as valid forever. A stopped MADI link freezes 64
       channels.
     - medium
     - Loss of lock or sync clears that source's frames; a link with no valid symbol for 256 cycles
       has lost sync.
     - ``test=aes_errors`` (cut line), ``test=madi_errors`` (stopped link): reads go to zero words
       within the stated time
   * - R6
     - A read of port 12's channel status before lock returns SRAM power-up bits; in steady state a
       read mid-block mixes two blocks.
     - medium
     - Each lane clears its channel-status words after reset; capture states and block counts in
       flip-flops, cleared by reset and loss of lock (see C1 for the hold scheme).
     - ``test=aes_errors`` (reads before lock are zero, held bit low); the four-state Icarus run
   * - R7
     - The request is registered at edge 1, the buffer samples the address at edge 2, the data is
       registered at edge 3 and the response at edge 4: four cycles, exactly the limit, not three. The
       first sketch also sent the aes3 buffer's read data 1.7 mm around the macros.
     - medium
     - The plan states four cycles and forbids another stage; the frame buffers stand west of a
       router channel along the east edge that holds the request and response registers.
     - goal ``bench_router_latency_cycles`` (at most 4); the read path's slack after routing
   * - R8
     - With the context SRAMs at x = 150 um, lane 0's band leaves 25,740 um2 for six samplers and the
       MADI decoder, 84% in flip-flops alone.
     - medium
     - The west strip is about 230 um wide and the context SRAMs start near x = 250 um. The MADI
       decoder later left the strip (P5).
     - the placed density map; the floorplan check in CI
   * - C1
     - Software reads count 1, the 192 bits and count 1 again, while block 2 (with other status) has
       overwritten bits 0 to 95 of block 1 in place. The check passes on a mix of two blocks.
     - high
     - A completed block is held: the lane writes no channel-status bits for that port and subframe
       until software releases it through ``CS_RELEASE``; capture resumes at the next block start.
       Software reads only held blocks.
     - ``test=aes_errors`` (status change across a block, read with hold and release)
   * - C2
     - With all 32 ports aligned, port 31's last Y subframe waits in a queue when its line is cut.
       Loss of lock clears has-frame, then the queued Y completes the frame and sets it again, so the
       router reads a frozen sample as valid.
     - high
     - Loss of lock travels through the lane's queue as an in-order marker, and through the checker
       to the writer. A marker that finds the queue full waits in a pending flag; the port cannot
       send a newer subframe before it.
     - ``test=aes_backlog`` (all 32 lines aligned, both links at full rate; the last port of each
       lane, then both seven-port lanes, cut so that the loss is seen one round after the Y subframe
       is queued and while it still waits, the lane's markers filling its queue; a cut port's reads
       must turn to zero words and stay so until it relocks); ``test=aes_errors`` (cut lines)
   * - C3
     - A 64-channel MADI frame has an invalid symbol at channel 10. The writer cannot tell the
       following frame start from the end of an 11-channel frame and would fill 11 to 63 with zeros.
     - medium
     - An invalid symbol discards the partial frame through an in-order abort marker, the last
       complete frame stays readable, and the error is reported in ``LINK_ERROR``.
     - ``test=madi_errors`` (invalid symbol mid-frame)
   * - C4
     - ``rst_fabric_n`` falls just before the core captures a request's address and data, and clears
       them asynchronously; the core performs a write with mixed bits at another address.
     - high
     - The crossing's address, write data and read data registers have no functional reset and stay
       stable until the handshake ends; only the request and acknowledge flags are reset. A request
       the core has taken completes intact.
     - ``test=resets`` (each reset in each cycle of a transfer, checking that no access is performed
       with mixed address or data)
   * - C5
     - A MADI link keeps sending JK pairs after its source stopped. Every symbol is valid, so the
       256-cycle timeout never expires, and the last frame stays valid for as long as the link idles.
     - medium
     - Loss of sync is also declared when no frame start arrives for 8,192 core cycles (the slowest
       frame takes 4,375).
     - ``test=madi_errors`` (JK-only link)
   * - P1
     - With the context read in the first cycle of the visit before the port's, the read data
       reaches its register at the start of the visit, leaving no cycle to compute the thresholds
       from the UI estimate outside the loop.
     - medium
     - The context read moves two slots ahead (cycle 2s-4), so the thresholds are computed and
       registered in the prefetch cycle. Reads stay in even cycles and write-backs in odd ones, and
       the read for a slot still comes 29 cycles after that port's write-back.
     - lane schedule in every bench run; runs/lane_standalone.rst
   * - P2
     - MADI link 0 sends five frame starts on consecutive subframes. The writer fills up to 63 zero
       words after each, holding the checker for about 320 cycles, and link 1's queue of eight
       overflows at the full symbol rate, so link 1 loses subframes although its own stream is
       clean.
     - low
     - A frame start completes the ending frame in one cycle: the writer copies the frame's written
       mask into a readable mask and the router read path gates each MADI read with it, so an index
       that the frame did not write reads as a zero word without being written. The writer never
       holds the checker (commit c05389c).
     - ``test=madi_errors`` (link 1 clean at the full symbol rate through link 0's bursts; every
       link 1 frame read back at all 64 indices, no link 1 error bit); fails on the RTL before
       c05389c with 583 errors (runs/mutants.rst)
   * - P3
     - A subframe that meets a full MADI queue is dropped, and the specification left the frame
       that lost it undefined: the writer could complete it with the dropped index read as zero.
     - low
     - The specification rules overflow out at its rates and states the outcome should it happen:
       the subframe is dropped, ``LINK_ERROR``'s overflow bit is set, the partial frame is discarded
       as after an invalid symbol and the rest of it is dropped at the decoder, which stays aligned.
       The model counts an overflow bit as an error.
     - unit bench ``tb/afb_madi_tb.sv`` (``make madi-unit``, and an extra bench of the sign-off
       configuration) with the queue held not ready; it fails on the RTL before c05389c
   * - P4
     - The specification gave ``ahb_irq`` after a fabric reset only a maximum delay, so a
       synchronizer stage without its reset went unnoticed (a surviving mutant).
     - low
     - The specification states the exact edge: ``ahb_irq`` stays low up to the third rising
       ``fabric_clk`` edge after ``rst_fabric_n`` rises and rises at that edge for a condition set
       before the release.
     - ``test=resets`` (low after edges 1 and 2, high after edge 3); the mutant is caught
       (runs/mutants.rst)
   * - P5
     - The plan put the MADI decoder at the south end of the west strip, but its two queues send 84
       wires to the checker about 1.9 mm east, and its 67,000 um2 of cells do not fit there (about
       32,000 um2 at the placement density of 0.70). The placer put 785 of its 788 flip-flops east
       of the context SRAMs, and the floorplan check did not look.
     - low
     - The plan places the decoder east of the context SRAMs with the checker that reads its
       queues, so only its 12 input wires cross the block. The floorplan check requires at least
       90% of its flip-flops there.
     - ``scripts/check_floorplan.tcl`` in CI (``make flow-checks``) and its bad case
       ``tests/cases/madi_west_strip.tcl`` (``make check-cases``); ``make madi-placement``
