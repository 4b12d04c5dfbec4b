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

Clock tree
----------

The rebuilt ``core_clk`` tree (plan, Clocking, and the SRAM advance of Timing budget) was reviewed
in the same way, by trying to break it on a trial tree step on release 1.0's placement. That
database holds the tree builder's output, the fanout split, the SRAM advance and the balancer, but
not the hold and setup repair that follows them in ``flow/afb/cts.tcl``. Unless a row says
otherwise, figures come from OpenROAD on that database with the placement estimate of
``flow/afb/rc.tcl`` for the corner and the ``func`` constraints: the arrival at every clock pin, the
worst path into every endpoint, and the tree traced from the clock port. The advance per SRAM port
is ``scripts/layout_figures.tcl``'s own figure. The fix column gives the change proposed at the
review. What was done with each, and what the routed build of beaba7a showed, follows the tables.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The router's read of MADI link 1's frame buffer (``u_router.request_channel[1]`` to
       ``u_fb_madi1`` ``B_ADDR[7]``) is launched at 2.864 ns, and the ``B_CLK`` pin is clocked at
       1.797 ns. That is an advance of 1.07 ns, and the setup slack is -0.245 ns at the slow corner
       (-0.225 ns on ``u_fb_madi0``). Release 1.0's tree step had +0.051 ns on the same path at
       0.96 ns. The window's 1.4 ns adds the third pass's design-wide 0.16 ns of slack to the
       largest advance of the fifth pass (1.28 ns on lane 2's context SRAM). That SRAM's inputs
       keep 4.7 ns. The ports with the least input slack, port B of the MADI buffers, had the least
       advance (0.79 ns), so they have no room up to 1.4 ns. The lower bound of 0 is sound, because
       the read registers keep at least 1.79 ns of setup slack at 1.0 ns.
     - high
     - Each SRAM port gets its own ceiling, its advance in a signed-off build plus its own input
       slack less a margin. The balancer holds port B of the three frame buffers at about 0.8 ns
       and the other ports at 1.0 ns. The plan derives the window per port.
     - setup slack into every ``B_ADDR`` and ``B_MEN`` pin after the tree step's repair, and
       ``advance_*`` of ``scripts/layout_figures.tcl`` against the per-port ceiling
   * - K2
     - The flip-flop skew is 0.236 ns at the fast corner, against 0.215 ns at the slow one, on the
       placement estimate before any routing error. The plan expects under 0.17 ns after routing.
       The wire part of the latency (0.36 ns mean at the slow corner) scales by only 1.53 from slow
       to fast. The tree's cells scale by 2.50 and the delay cells by 2.31 (``sd3_1``) to 2.46
       (``buf_1``), not 2.2 against 2.1. Points that were balanced on cell delay therefore end
       early at the fast corner, and wire-heavy branches end late. Lane 2's queue gates (2.44 ns
       of cells, 0.32 ns of wire, no balance cell) arrive at 1.135 ns, and the checker's
       ``u_out_gate`` registers (0.65 ns of wire) at 1.371 ns. From ``u_regs.snoop_flags[2]`` (an
       ungated leaf) to ``u_checker.out_word_q[26]`` (behind ``u_out_gate``), the skew is
       +0.055 ns at the slow corner and +0.175 ns at the fast one. Its chain hop misses hold by
       -0.093 ns at the fast corner. Before repair, 146 flop-to-flop endpoints miss hold at the fast
       corner (-3.30 ns in total), all with no logic between the registers: 121 scan chain hops and
       25 functional inputs (``g_sampler[27]``'s ``line_q`` to ``word0[7]`` by -0.042 ns).
     - medium
     - The balancer measures both corners and sizes each point's cells to the smaller of the two
       deviations. Wire-heavy branches are shortened (split buffers on their driver's side, no
       leaf net over 300 um), so that every point has about the same share of wire. The plan quotes
       the fast skew from measurement, and the hold buffer budget allows for it.
     - ``core_clk_flop_skew_ns`` of ``scripts/layout_figures.tcl`` at both corners, and the count
       of hold buffers of the tree step
   * - K3
     - The balancer stops without converging. After its eighth and last round the points' mean
       arrivals span 2.736 to 2.914 ns at the slow corner against a target of 2.838 ns. Of 529
       points, 90 lie outside the 0.04 ns tolerance and 48 outside the plan's 0.05 ns. Within
       lane 1's ``u_wdata_gate`` the leaves spread by 0.174 ns: those below ``clksplit_41`` and
       ``clksplit_42`` arrive at 2.73 to 2.75 ns, three leaves padded with ``sg13g2_buf_1`` at 2.89
       to 2.90 ns, and the rest near 2.81 ns. The plan expects 0.10 ns at most. The log shows 586
       cells added in round 5, a latest point of 3.048 ns in round 6 with 270 cells removed, and 23
       added and 32 removed in round 8, which was never measured. The delays in the cell table are
       below the measured ones (``buf_1`` 0.144 ns against 0.10, ``sd3_1`` 0.63 against 0.55), so
       small requests overshoot. Leaf points are not checked again once the gate rounds start, and
       nothing fails when the loop ends outside the tolerance.
     - medium
     - The cell delays are taken from the timer at the cell's place and load. A final measurement
       reports the span, and the tree step fails when a point, or a leaf within its gate, is
       outside the tolerance. The gate rounds step leaf overshoots down too.
     - a ``clock balance`` summary line after the last round, with a check against the tolerance
   * - K4
     - The tree builder leaves 531 dummy loads (``clkload*``, mostly ``sg13g2_inv_1``) on its
       nets. ``afb_point_loads`` counts a dummy as another branch. For that reason alone, 475 extra
       ``sg13g2_buf_4`` were put above 2,030 flip-flops, about 0.165 ns each at the slow corner,
       which then had to be balanced against the rest with delay cells.
     - low
     - Loads whose output drives no net are ignored when a leaf's loads are counted, or the
       builder's dummy loads are removed before balancing, since the balancer sets the latencies
       anyway.
     - the count of ``clkbal`` ``sg13g2_buf_4`` cells and ``clock_power_mw`` of
       ``scripts/clock_tree_report.tcl``
   * - K5
     - The builder takes the 206 gates and 12 SRAM pins as macro sinks and builds two trees from
       the pin. One (``clkbuf_0_core_clk``) holds the gates and SRAMs, and the other
       (``core_clk_regs``) the 2,120 ungated flip-flops, behind six ``sg13g2_buf_8`` in series at
       the pin. The trees share no cell. So 8,054 of the 19,582 flop-to-flop endpoints get no
       reconvergence credit, and the 5% derate applies to their whole latency (0.28 ns for setup
       at the slow corner). This includes 103 of the 146 hold misses of K2. The plan describes one
       trunk.
     - low
     - The register tree's root is hung from the gate tree's root buffer at the centre of the core
       and its six delay buffers are removed, so that every register shares the trunk to the
       centre (about 0.44 ns at the slow corner, 0.04 ns of credit). The plan describes the tree
       as built.
     - the reconvergence pessimism on a path from an ungated leaf to a gated register
   * - K6
     - In 154 parent-to-child links of the tree, the cells stand more than 300 um apart: 68 the
       builder's, 31 balance cells, 27 split buffers and 25 sinks. The plan gives 300 um at most.
       The longest is lane 2's context SRAM clock, whose delay cell (``clkbal_1673``) is placed at
       the SRAM, 746 um from its ``sg13g2_buf_8``. Its input slew is 0.451 ns at the slow corner
       and 0.372 ns at the typical one. These links are the wire-heavy branches of K2.
     - low
     - An SRAM's delay cells are placed at their driver, not at the pin. Split buffers go on the
       driver's side of their group, and a link over 300 um gets a buffer.
     - a check on the longest link of the tree in ``scripts/clock_tree_report.tcl``
   * - K7
     - The plan says that leaves are ``sg13g2_buf_4``. In fact 4,222 of the 8,126 flip-flops hang
       directly from the builder's ``sg13g2_buf_8``, 2,039 from balance ``sg13g2_buf_4``, 1,765
       from the builder's ``sg13g2_buf_4`` and 100 from split buffers. ``fabric_clk`` has 28 cells
       (25 tree buffers, two delay buffers and a ``sg13g2_buf_16`` from placement repair at its
       pin), not 18.
     - low
     - The plan's table of tree parts states the cells that drive the flip-flops.
     - ``tree_cells_*`` of ``scripts/clock_tree_report.tcl``
   * - K8
     - ``scripts/layout_figures.tcl`` estimates an unrouted database with the platform's
       ``setRC.tcl``, not with ``flow/afb/rc.tcl``. On this database it gives 0.268 ns of flip-flop
       skew at the slow corner, where the balancer's own parasitics give 0.215 ns, so the two scripts
       disagree before routing.
     - low
     - Without a SPEF or routed wires, the script reads the corner's lines of ``flow/afb/rc.tcl``,
       as ``scripts/clock_tree_report.tcl`` does.
     - both scripts on one tree-step database give the same skew

Several attacks found no fault on this database. They are listed with what was measured.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - attack
     - result
   * - misidentified points
     - None was found. No gate is nested in another, and no gate drives a flip-flop directly. The
       only inverters on ``core_clk`` are the dummy loads of K4, none of which lies on a path to
       a clock pin. Split buffers below a gate are counted in that gate's point.
   * - fanout
     - No net of either tree drives more than 8 pins, counting dummy loads.
   * - clock pin slew
     - Flip-flop clock pins see at most 0.128 ns at the typical corner (nominal capacitance, the
       slow wire estimate over 1.12). Every SRAM clock pin is driven directly by a delay cell or
       ``sg13g2_buf_1`` and sees 0.078 to 0.093 ns. Both are within the 150 ps limit, though with
       only 22 ps to spare before routing. At the slow corner 6 flip-flops see more than 0.150 ns
       (0.161 ns at most).
   * - SRAM advance inside the window
     - ``scripts/layout_figures.tcl`` (platform RC, see K8) gives 0.919 to 1.086 ns at the slow
       corner and 0.386 to 0.444 ns at the fast one. Read setup slack is at least 1.786 ns at the
       slow corner, and read hold slack 1.366 ns at the fast one, with no hold buffer on an SRAM
       pin. The window itself is the fault in K1.
   * - chain hop between differently padded points
     - The largest difference in balance delay on a chain hop, 0.279 ns at the slow corner, lies
       between lane 1's ``u_loop_gate`` and ``u_wdata_gate``. It keeps +0.038 ns of hold at the fast
       corner.
   * - scan shift with the gates open
     - In ``shift`` at the fast corner, hold on every one of the 8,212 chain hops (``SCD``) equals
       the ``func`` figure within 0.1 ps, because the clock paths are the same. The only endpoints
       that are worse in ``shift`` are reset pins. ``rst_core_n`` to the reset synchronizer misses
       removal by -0.037 ns, a port constraint that the tree step's hold repair must take.
   * - insertion delay and setup
     - The mean flip-flop latency is 2.833 ns at the slow corner, as the plan derives. Before
       repair, 1,304 flop-to-flop endpoints miss setup at the slow corner (-590 ns in total). Skew
       accounts for -24 ns of that, so the rest is logic that the repair must take, outside this
       review.

The routed build of beaba7a and the release build of 0b6ca10 (release 1.1) carry the tree as
reviewed, and their figures settle some findings.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - state
   * - K1
     - The plan now derives the window port by port (Clocking). After the repair of the tree step,
       global route and route ECO, every port's inputs met setup in the routed build of beaba7a,
       port B of the MADI frame buffers by +0.465 and +0.490 ns at 1.03 and 1.01 ns of advance
       (``scripts/layout_figures.tcl``, which now reports each port's input slack), and in
       release 1.1 by +0.443 and +0.465 ns at 1.015 and 0.992 ns. The balancer
       still holds every port at 1.0 ns. Open: a per-port target in the balancer.
   * - K2
     - Confirmed after routing, and larger than the review found. On the routed database the
       skew is 1.213 ns at the slow corner and 0.698 ns at the fast one (release 1.1: 1.206 and
       0.691 ns), since 23 clock nets that
       detour round the SRAMs carry two to five times their estimated wire (``runs/clock_tree.rst``,
       The routed build of beaba7a). The plan quotes the fast skew from measurement. A balance on the
       global routes did not get through the global route (``runs/clock_tree.rst``). Open.
   * - K3
     - The tree step now stops the flow when the skew at the slow corner exceeds 0.40 ns on
       placement parasitics, and prints the spread. The per-point check and the timer's cell
       delays are not done. Open.
   * - K4
     - A trial that ignores dummy loads (tree step on release 1.0's placement) had 458 fewer
       ``sg13g2_buf_4`` and 0.4 mW less clock power, but 0.367 ns of skew against 0.215 ns, so the
       flow keeps the count with dummies. Open.
   * - K5
     - The plan describes the two trees as built. The shared trunk is not made. Open.
   * - K6
     - Open. The detoured nets of K2 are these links.
   * - K7
     - The plan states what drives the flip-flops and ``fabric_clk``'s cells. Closed.
   * - K8
     - ``scripts/layout_figures.tcl`` estimates an unrouted database with ``flow/afb/rc.tcl``; both
       scripts give 0.215 ns on the b8 tree step. Closed.
