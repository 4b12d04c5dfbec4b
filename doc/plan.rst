Plan of afb
===========

``afb`` is the AES3/MADI receive framer bank of a router card. It takes 32 AES3 lines and two MADI
links, recovers their subframes, checks parity and channel-status CRC, and keeps the samples in three
frame buffers that the router crossbar reads one sample per cycle. It is built flat in IHP SG13G2
with the kit's standard cells and SRAMs, at 140 MHz, with about 32,000 cells and nine SRAMs at five
recovery lanes. The behaviour at the ports and registers is specified in the interface document;
this document derives the sizes and gives the structure, the clocking and the floorplan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup / hold uncertainty
   * - ``core_clk``
     - 7.142 ns (140.02 MHz)
     - 40 ns
     - 0.21 / 0.04 ns
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.60 / 0.04 ns

The clocks are asynchronous in ``func``. In ``shift`` both run at 25 MHz with ``scan_en`` and
``test_mode`` high. There is no generated clock: sampling on alternate core cycles is a clock
enable. Port budgets in ``shift`` are a quarter of the period, 10 ns in and out.

Every flip-flop is a mux-D scan cell. Chains 0 to 6 hold the core domain and chain 7 the fabric
domain, so no chain crosses clocks and no lockup latch is needed. No chain ends on the first stage of
a synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind ``afb_clock_gate``, with the test enable
on ``scan_en``, on every register group with a natural enable.

Resets
^^^^^^

``rst_core_n`` comes unsynchronized from the chip's reset controller. ``afb_reset_sync`` releases it
through two flip-flops in the core domain and passes it straight through when ``test_mode`` is high.
``rst_fabric_n`` is the AHB system's HRESETn, released synchronously by the fabric, so the fabric
domain uses it directly and its release is timed against ``fabric_clk`` with the north input budget.
A local synchronizer would hold the slave in reset for two cycles after the master leaves it, and
the master's first transfer would be lost.

The core's alive flag is the second stage of ``afb_reset_sync`` itself. A register of its own that
goes high in the first cycle after reset would equal every other such register in the core, and flat
synthesis merges equal registers, which would move the crossing's source into a lane.

The minimum low time of ``rst_core_n`` is three ``fabric_clk`` cycles. The core's alive flag, which
the reset clears, must stay low for at least two fabric edges to pass the fabric side's two-flop
synchronizer; three cycles leave one cycle for the asynchronous phase. ``rst_fabric_n`` needs two
``fabric_clk`` cycles, which clears the request flag of the handshake and lets the core see it low.

SRAM contents are unknown after reset. Every context, checker entry, channel-status block and frame
slot therefore has a valid flag in flip-flops that reset clears, and no SRAM word is read before it
has been written since reset.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 48 22

   * - unit
     - copies
     - function
     - memory
   * - ``afb_timebase``
     - 1
     - the 32-cycle round counter and the sample and word strobes
     -
   * - ``afb_port_sampler``
     - 32
     - samples its line every second cycle, gathers 8 samples into a word, keeps two words
     -
   * - ``afb_lane``
     - ``LANES``
     - recovers AES3 subframes of a fixed group of ports, captures channel status
     - 64x64 1P context SRAM
   * - ``afb_madi``
     - 1
     - decodes both MADI links
     -
   * - ``afb_checker``
     - 1
     - arbitrates subframes, checks parity and CRC-8
     - 256x32 1P state SRAM
   * - ``afb_frame_writer``
     - 1
     - stores checked words and keeps the slot pointers
     - three 256x32 2P frame buffers
   * - ``afb_router_read``
     - 1
     - the router's four-stage read pipeline
     -
   * - ``afb_ahb_bridge``
     - 1
     - AHB-Lite slave in the fabric domain, request side of the crossing
     -
   * - ``afb_regs``
     - 1
     - register file in the core domain, acknowledge side of the crossing
     -

The wrappers are ``afb_sram_ctx`` (RM_IHPSG13_1P_64x64_c2_bm_bist), ``afb_sram_state``
(RM_IHPSG13_1P_256x32_c2_bm_bist), ``afb_sram_frame`` (RM_IHPSG13_2P_256x32_c2_bm_bist),
``afb_clock_gate`` (sg13g2_slgcp_1), ``afb_sync`` (two-flop synchronizer) and ``afb_reset_sync``.
Each SRAM wrapper registers the read data at the macro's pins with no logic in front of the
register, ties the BIST pins inactive and ties A_DLY and B_DLY high.

Instance names, which the flow finds by pattern: ``u_timebase``, ``g_sampler[p].u_sampler``,
``g_lane[l].u_lane`` with ``u_ctx_sram`` inside, ``u_madi``, ``u_checker`` with ``u_state_sram``,
``u_writer`` with ``u_fb_aes3``, ``u_fb_madi0`` and ``u_fb_madi1``, ``u_router``, ``u_bridge``,
``u_regs``, ``u_core_reset_sync``. The macro inside each SRAM wrapper is ``u_macro``.

Sizing
------

AES3 at 96 kHz has 64 UI per subframe and a UI of 1 / (96,000 x 128) = 81.4 ns. Sampled at 70 MHz,
a UI is 5.70 samples, a bit cell 11.4 and a three-UI preamble run 17.1. At 32 kHz the same figures
are 17.1, 34.2 and 51.3. A 6-bit run counter therefore covers every rate with the 3.5 UI loss
threshold (60 samples at 32 kHz) below its saturation at 63.

Every port samples on the same phase. Its gather register fills every 16 cycles and is copied into
word 0 and word 1 in turn. A round of 32 cycles starts when word 1 is written. Word 0 is written
again 16 cycles later, so a lane must have read both words of every port within the first 16 cycles
of the round. A visit lasts two cycles (word 0, then word 1), and the lane visits its ports in
slots 0 to n-1 of the 16 slots of a round. Slots n to 15 are idle. This limits a lane to 8 ports and
the bank to at least 4 lanes.

Lane ``l`` of ``L`` owns ports ``floor(32 l / L)`` to ``floor(32 (l+1) / L) - 1``.

.. list-table::
   :header-rows: 1

   * - lanes
     - ports per lane
     - load of the busiest lane (2n / 32)
     - SRAMs
   * - 4
     - 8, 8, 8, 8
     - 50.0%
     - 8
   * - 5
     - 6, 6, 7, 6, 7
     - 43.75%
     - 9
   * - 6
     - 5, 5, 6, 5, 5, 6
     - 37.5%
     - 10

The specification's lane load limit is 50%, so every allowed lane count meets it, and five lanes
carry the 32 ports at 96 kHz at under half load. ``LANES`` is set to 5 (see "Cell count").

Round timing
^^^^^^^^^^^^

``afb_timebase`` counts ``round_cycle`` from 0 to 31, starting at 0 in the first cycle after reset.
Cycle numbers below are ``round_cycle`` values.

- ``sample_en`` is high in odd cycles; each sampler shifts its registered line into the gather
  register at the end of every odd cycle. Bit 0 of a word is the oldest sample, bit 7 the newest.
  The gather register has 7 bits, since the eighth sample goes straight into the word.
- ``word0_load`` is high in cycle 15 and ``word1_load`` in cycle 31; at the end of that cycle the
  sampler writes the word that the eighth shift completes (the gather register's next value).
- In round r, word 0 holds the samples of cycles 1 to 15 of round r-1 (valid until the end of cycle
  15) and word 1 those of cycles 17 to 31 (valid for the whole round).

Recovery lane
-------------

Slot ``s`` takes cycles ``2s`` and ``2s+1``. The port of slot ``s`` is the lane's ``s``-th port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - step for the port of slot s
   * - 2s-4 (even)
     - context read issued to the SRAM
   * - 2s-3
     - read data out of the SRAM, registered at the macro at the end of the cycle
   * - 2s-2
     - valid flag and thresholds computed from the prefetch register, registered beside it
   * - 2s-1
     - prefetched context and thresholds wait beside the loop; word 0 pre-decoded
   * - 2s
     - context swapped in, advanced by word 0; word 1 pre-decoded
   * - 2s+1
     - advanced by word 1
   * - 2s+2
     - result in the write-back register
   * - 2s+3 (odd)
     - context written back

Context reads use even cycles and every write uses an odd cycle, so the single port never sees a
read and a write in one cycle. The read for slot ``s`` comes 29 cycles after that port's last
write-back, so no read of a context is issued while its own write-back is pending.

Even cycles not used for context reads carry channel-status reads for AHB. Odd cycles not used for
write-back carry channel-status writes (one C bit per completed subframe, by bit mask, from a queue
of eight). The queue's head entry is also held in a register that is loaded with the entry that is
head after each cycle, so the write data and mask of a C bit start from a flip-flop rather than the
eight-way entry select. After reset the lane clears the channel-status words with 48 full-mask writes in every
free cycle, even or odd, which takes about three rounds at seven ports. AHB channel-status reads
and capture wait until the clearing is done.

The per-cycle update is a one-cycle recurrence: the edge positions in the next word depend on the
phase that the current word leaves, and the swap-in mux sits in the same loop. The loop is kept
small. Transition positions within each word depend only on the word, so they are decoded a stage
ahead. The thresholds follow from the three-UI estimate and are computed in the prefetch cycle. The
swap-in select is a registered, decoded signal. If placed timing of the loop misses, the fallback
is to interleave two ports on alternate cycles, which doubles the loop to two cycles.

Context
^^^^^^^

.. list-table::
   :header-rows: 1

   * - context SRAM words
     - content
   * - 0 to 7
     - the 64-bit context of local port 0 to 7
   * - 8 to 55
     - channel status, 6 words per local port p (word 8 + 6p + k), bits [31:0] subframe 0 and
       [63:32] subframe 1, bit i of word k from the (32k+i)-th subframe of the block
   * - 56 to 63
     - unused

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - ``run``
     - 6
     - samples since the last transition, saturating at 63
   * - ``ui3``
     - 6
     - three-UI run estimate in samples; in acquire, the longest run so far
   * - ``level``
     - 1
     - last sample
   * - ``state``
     - 2
     - acquire, search, locked
   * - ``count``
     - 6
     - runs counted in acquire and search; in locked, bit 5 is unused and bits 4:0 count data slots
       (0 to 27)
   * - ``half``
     - 1
     - the cell in progress is half received (an odd number of UI since its start); after slot 31,
       the parity bit
   * - ``preamble``
     - 3
     - preamble decoder step
   * - ``kind``
     - 2
     - preamble of the subframe in progress (X, Y, Z)
   * - ``z_frame``
     - 1
     - the frame in progress started with Z
   * - ``shift``
     - 27
     - slots 4 to 30 received so far (sample, V, U, C)
   * - ``cs_pos``
     - 8
     - frame position in the channel-status block (0 to 191, 255 while unknown, for example after
       locking on X from acquire)
   * - ``code_error``
     - 1
     - the subframe in progress has a line code error
   * -
     - 64
     - total

The thresholds, from ``R = ui3``: one UI below ``R >> 1`` (1.5 UI), two UI below ``(27 R) >> 5``
(2.53 UI), three UI up to ``R + (R >> 3) + (R >> 5)`` (3.47 UI). At 96 kHz, with ``R`` of 17 or 18,
they are 8 to 9, 14 to 15 and 19 to 20 samples, against runs of 5 to 6, 11 to 12 and 17 to 18.

A subframe is complete only when the preamble after it has been recognised, because a missing
preamble marks the subframe before it with a line code error; the parity slot waits in ``half``
until then. A missing preamble keeps the kind, ``z_frame`` and ``cs_pos`` of the subframe it sent,
so a Y that search finds next, after an X or Z, takes that frame's block start and position. In
acquire the run in progress at entry is counted but not measured, so an idle line before the signal
starts does not inflate the estimate. The first round after reset decodes the samplers' reset words
and writes back no context, and a port without a valid context takes the sample before its first
word from the word itself. A line that idles high through the reset therefore shows no transition
that is not on the line. The fourth state value marks a finished
measurement, and the move to search happens at the port's next visit, so that search uses
thresholds from the final estimate.

Each lane keeps its own copy of the round count, loaded from ``round_cycle`` in the first cycle
after reset, so that flat synthesis keeps one set of schedule registers per lane instead of merging
them into one that drives every lane across the die. The loop registers only the send and loss
flags of its two run steps, and the queue event is formed from them in the next cycle.

Clock gates in front of flip-flops with an asynchronous reset are open while the reset is asserted,
so that a reset asserted from power-up reaches them in simulation, where it acts only on its edge.

The preamble run sequences, in UI, are X: 3, 3, 1, 1; Y: 3, 2, 1, 2; Z: 3, 1, 1, 3. The first
three-UI run starts the preamble decoder; any other three-UI run is a code violation. In the data
slots such a run completes one slot from a cell boundary and two from mid-cell (slot 30 and the parity
slot at the end), so the slot count stays in step with the line and the next preamble is found in its
place. A word of 8
samples holds at most two transitions at 96 kHz, so the loop handles two run ends a cycle; a word
with more is a line code error.

Subframe queue
^^^^^^^^^^^^^^

A lane hands each completed subframe to a queue of eight entries, read by the checker. A lane can
complete one subframe for each of its ports in a round, and the checker takes a queue's head at most
2 (LANES + 3) cycles after it arrives, 16 at five lanes: each of the other LANES + 1 queues may take
one turn of two cycles first, a head that arrives in an odd cycle waits for the next turn, and a head
behind an entry just taken waits one turn more when it is for the same channel or arrives after
that entry moves on (see Checker). Each of a lane's ports (at most eight) completes at most one
subframe in 64 UI, over 700 cycles at 96 kHz, in which the checker takes more than 40 entries from
the queue. Loss of lock travels through the same queue as an in-order marker, so a subframe queued
before the loss cannot set the frame again after it. A port whose marker
finds the queue full keeps a pending flag and sends the marker in the next cycle with room; the
port cannot lock again, and so cannot send a newer subframe, for at least 64 runs. A subframe that
finds the queue full is dropped and sets the port's error bit; with the rates above this cannot
happen in operation.

MADI
----

``afb_madi`` registers each link's symbol and valid as they enter, decodes 4B5B, treats the JK
pair as sync, assembles 32-bit subframes and counts channels from the frame start bit. Each link
has its own queue of eight entries toward the checker, with the same in-order markers: abort (the
partial frame is discarded, the last complete frame stays) and loss of sync (the link's frames are
cleared). A marker that finds the queue full waits in a pending flag, and subframes arriving
meanwhile are dropped and counted as overflow. A loss of sync replaces a waiting abort. A link
delivers at most one subframe every 16 cycles. A subframe dropped at a full queue clears the
in-frame flag and leaves an abort pending, unless a marker is already pending, so the frame that
lost it is discarded and the rest of it is dropped at the decoder.

Checker
-------

The checker takes one entry every two cycles, round robin over the ``LANES`` lane queues and the two
MADI queues. It reads the channel's 32-bit state (CRC-8 register, block position, in-block and CRC
error flags) from the 256x32 state SRAM. Entries are indexed by channel number: AES3 channels use
entries 0 to 63 and MADI channels 64 to 191. Each entry has a valid flag in flip-flops; an entry
not valid reads as the reset state.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - -2 (even)
     - next pick made from the queue heads of that cycle, registered as a one-hot grant
   * - -1 (odd)
     - granted head taken into the issue register, the queue's ready high
   * - 0 (even)
     - state read issued from registers
   * - 1
     - read data out of the SRAM, registered at the macro at the end of the cycle
   * - 2
     - parity, CRC and position update
   * - 3 (odd)
     - state written back, word handed to the writer
   * - 2 (even)
     - next entry's read

The write lands three cycles after its read, in an odd cycle, so it never meets a read. Up to two
entries are in flight. Normal traffic never repeats a channel within that window, but a malformed
MADI stream (frame start on consecutive subframes) during a backlog can, so an entry whose channel
is still in flight waits one turn. Only the queue that supplied the entry in flight can hold the
same channel, so its next head is compared when that entry moves on, which keeps the compare out of
the arbitration path. The queue granted last comes last in the round robin, so the compare only
decides whether it takes a turn that no other queue wants. A head that arrives in an odd cycle waits
for the next turn. Markers pass through in order without touching the SRAM, and a loss marker
clears the valid flags of its port's two AES3 entries or its link's 64 MADI entries.

Frame writer and router read
----------------------------

Each frame buffer holds four 64-channel frames at address ``{slot[1:0], index[5:0]}``. The writer
uses port A for writes and the router read path port B. AES3 keeps a slot pointer, a has-frame flag
and an in-frame flag for each port, and each MADI link one set for the link and a 64-bit mask of
the indices written in the frame in progress, and a 64-bit mask of the indices that its latest
complete frame holds. A MADI frame start that ends a frame copies the mask of the frame in progress
into the complete frame's mask, moves the slot pointer and writes the start word into the slot after
the new latest one, all in one cycle. The router read path gates each MADI read enable with the
mask bit of its index, so an index that the frame did not write reads as a zero word without being
written. The writer never holds the checker.

.. list-table::
   :header-rows: 1

   * - edge
     - router read stage
   * - 1
     - request registered at the east edge
   * - 2
     - slot looked up, address sampled by the frame buffer
   * - 3
     - read data registered at the macro's pins
   * - 4
     - buffer selected, response registered at the east pins

The response is at the east pins in the fourth cycle, which is the specification's limit, so no
stage can be added to this path. The frame buffers stand west of a vertical channel along the east
edge that holds the request and response registers.

Register crossing
-----------------

The AHB slave and the register file meet through one four-phase request/acknowledge handshake. The
fabric side loads address, write flag and write data into registers that have no functional reset
before it raises ``xreq``, keeps them until ``xack`` rises, and never loads them while
``rst_fabric_n`` is low. The core side synchronizes ``xreq``
with ``afb_sync``, takes the access in the cycle that it first sees it high (only after it has seen
it low since reset), raises ``xack`` with the read data held in a register without reset, and drops
``xack`` when ``xreq`` falls. The fabric side synchronizes ``xack`` and the core's alive flag. It
raises a new request only when ``xack`` is seen low and the core alive. A fabric reset drops
``xreq``; an access whose ``xreq`` falls before it finishes completes in the core without
``xack``. Each side treats its synchronizers as valid only from the third cycle after its own
reset, so a request left over from before a core reset is never taken. A core reset ends a waiting
transfer with ERROR when the fabric sees the alive flag fall.

Internal interfaces
-------------------

These are the signals between the units, all in the core domain unless named otherwise. A ``valid``
/ ``ready`` pair transfers in a cycle in which both are high, and a queue head stays unchanged until
it is taken.

Timebase to samplers and lanes: ``round_cycle[4:0]``, ``sample_en``, ``word0_load``,
``word1_load``, all registered.

Sampler to lane: ``word0[7:0]``, ``word1[7:0]`` for each port. The lane takes its ports' words as
``word0_bus[8*8-1:0]`` and ``word1_bus[8*8-1:0]``, local port k at bits ``8k+7:8k``.

Lane to checker, 37 bits of ``sf_data`` with ``sf_valid`` and ``sf_ready``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 36
     - marker: 1 for loss of lock of ``port`` (other fields zero), 0 for a subframe
   * - 35:31
     - port (global, 0 to 31)
   * - 30
     - subframe (0 for X or Z, 1 for Y)
   * - 29
     - block start
   * - 28
     - line code error
   * - 27:0
     - P, C, U, V, sample[23:0] (bit 27 is P, bit 0 the sample's bit 0)

MADI to checker, one queue for each link, 40 bits of ``mq_data`` with ``mq_valid`` and
``mq_ready``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:38
     - kind: 0 subframe, 1 abort, 2 loss of sync
   * - 37:32
     - channel index
   * - 31:0
     - subframe bits 31 to 0 as received (P, C, U, V, sample, block start, A/B, active, frame start)

Checker to writer, with ``cw_valid`` and ``cw_ready``:

.. list-table::
   :header-rows: 1

   * - signal
     - content
   * - ``cw_kind[1:0]``
     - 0 word, 1 abort (MADI), 2 loss (clear the source's frames; AES3: the port of ``index``)
   * - ``cw_source[1:0]``
     - 0 AES3, 1 MADI link 0, 2 MADI link 1
   * - ``cw_index[5:0]``
     - channel index (AES3: 2p + subframe)
   * - ``cw_frame_start``
     - AES3: subframe 0; MADI: the frame start mode bit
   * - ``cw_word[31:0]``
     - the sample word of the interface document

``cw_ready`` is high, since the writer takes a word in every cycle. A word that completes a frame
updates the slot pointer and the mask on the same edge as its write, so a lookup in that cycle
returns the previous frame.

Writer to router read: ``aes_slot[63:0]`` (2 bits a port), ``aes_has_frame[31:0]``,
``madi_slot[3:0]``, ``madi_has_frame[1:0]``, ``madi_readable[127:0]`` (64 bits a link). Router read to writer: ``fb_rd_en[2:0]`` (aes3,
madi0, madi1) and ``fb_rd_addr[7:0]``; writer to router read: ``fb_rd_data_aes3``,
``fb_rd_data_madi0``, ``fb_rd_data_madi1`` (registered at the macros).

Register file to lanes: ``port_enable[31:0]``, ``cs_release[63:0]`` (one-cycle pulses, bit 2p+s),
``cs_rd_req`` (level until acknowledged, sent by the top only to the lane that owns the port),
``cs_rd_port[2:0]`` (local port), ``cs_rd_sub``, ``cs_rd_word[2:0]``
(0 to 5). Lanes to register file: ``lock[31:0]``, ``cs_held[63:0]``, ``cs_count[127:0]``,
``lane_busy[LANES-1:0]`` (high in each visit cycle of a port), ``cs_rd_ack`` (one pulse from the
owning lane) and ``cs_rd_data[31:0]`` (valid with the acknowledge; lanes drive zero otherwise, and
the register file ORs them). ``port_error_set[31:0]`` from the lanes pulses when a port's queue
drops a subframe.

Register file to MADI: ``link_enable[1:0]``. MADI to register file: ``link_aligned[1:0]``,
``link_invalid[1:0]``, ``link_loss[1:0]`` and ``link_overflow[1:0]`` (one-cycle pulses). Writer to
register file: ``madi_has_frame[1:0]``. The register file watches the checker-to-writer transfers
for the error flags of ``PORT_ERROR`` and ``LINK_ERROR``, and the falling edges of ``lock`` for
loss of lock.

Register file to bridge (fabric domain, crossing): ``xreq``, ``xaddr[11:2]``, ``xwrite``,
``xwdata[31:0]`` in; ``xack``, ``xrdata[31:0]``, ``irq_core`` out. Reset synchronizer to bridge
(crossing): ``core_alive``.

Clocking
--------

``core_clk`` clocks 8,126 flip-flops, 206 clock gates and the 12 SRAM clock pins, and ``fabric_clk``
the 94 flip-flops and two gates of the AHB slave. Both come in at the south edge near the middle.
The ``core_clk`` tree is built in the tree step in three parts.

.. list-table::
   :header-rows: 1

   * - part
     - built by
     - cells
     - drives
   * - gate tree
     - the tree builder, with the gates and the SRAM clock pins as its sinks
     - ``sg13g2_buf_8``, at most 300 um apart, and the builder's own delay buffers
     - each clock gate and each SRAM branch
   * - register tree
     - the tree builder, on the 2,120 ungated flip-flops
     - ``sg13g2_buf_8`` above, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` at the leaves
     - ungated flip-flops, at most 8 a leaf within 60 um
   * - gate branches
     - the tree builder, one tree below each gate
     - as the register tree
     - each gate's flip-flops, at most 8 a leaf within 60 um
   * - balance cells
     - ``flow/afb/clock_balance.tcl`` after the tree
     - ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and ``sg13g2_buf_1``, and ``sg13g2_buf_4`` where a
       tree buffer also drives other branches
     - the clock input of each early gate or leaf

The gate tree runs from the clock pin 527 um north to its root buffer at the centre of the core,
then as an H-tree of three levels (2, 4 and 8 buffers) that divides the core into eighths: the west
and east halves of the lane bands, the checker and writer column, and the east column of frame
buffers. Below these the builder hangs its own delay buffers (75 in the trial b8), the gates and the
SRAM branches. The register tree starts at the pin behind six 8x buffers in series and shares no
cell with the gate tree, so a path between an ungated register and a gated one gets no credit for
a common clock path. A leaf is whatever tree cell drives flip-flops. In the trial b8, 4,222
flip-flops hung from the builder's 8x buffers, 1,765 from its 4x leaves, 2,039 from the balancer's
4x buffers and 100 from split buffers. ``fabric_clk`` has its own tree of 25 buffers, two delay
buffers and a 16x buffer at its pin from the placement repair, balanced by the builder alone.

Each clock gate is placed at the centre of its registers before the tree is built
(``flow/afb/clock_gates.tcl``), so that its branch stays local. The gates clock 13 to 132 registers
each, so their own trees have one to four levels, and the gate tree reaches the gates at different
times. In the tree of release 1.0 the gates saw their clock from 1.2 to 1.9 ns and the flip-flops
from 1.67 to 3.22 ns at the slow corner.

Balancing works on points. A leaf of the register tree is a point of its own, and the point of a
gated register is its gate. The balancer measures the mean arrival of each point's flip-flops at the
slow corner on placement parasitics and puts delay cells on the clock input of every point that is
more than 40 ps early. It runs in two stages of four rounds:

#. Within each gate, every leaf is delayed to the gate's latest leaf, so that a gate's registers
   see one clock whatever the depth of its own tree.
#. Every gate and every ungated leaf is then delayed to the latest of them.

A gate takes its cells on its ``CLK`` input, where they switch at the full clock rate, but one
chain serves every register behind the gate. A leaf that also drives other branches first gets a
``sg13g2_buf_4`` of its own for its flip-flops, so that no delay cell drives a register and no other
branch moves. The builder's dummy loads (``clkload*``) count as such branches, which adds about 475
of these buffers. Each round measures again. A point that overshoots by more than the tolerance
loses a size of its last cell, and the next cells for a point are scaled by what its earlier cells
gave. The delay cells give 0.55, 0.30, 0.22 and 0.10 ns at the slow corner at a light load, and
more where they land (``sd3_1`` 0.63 ns and ``buf_1`` 0.14 ns in the trial b8), so the first
rounds overshoot and the later ones step back. Four rounds leave some points outside the
tolerance, which is why the tree step checks the skew itself before the route.

Tree buffers above the leaves are 8x, not 16x. The tree builder uses its root buffer on every upper
level of each gate's tree, and with ``sg13g2_buf_16`` there the tree of release 1.0 held 1,813 of
them. Nets of the tree that are over the fanout limit of 8 after the tree (the builder gives a
small gated branch's root up to 32 loads) are split by ``flow/afb/clock_fanout.tcl`` before the
balancer, which then counts the split buffer into its point's delay.

The tree is routed on Metal3 to Metal5, and the signal nets on Metal2 to Metal5
(``flow/afb/route_layers.tcl``), without a non-default rule or shielding. With one range for every
net, global routing took a trunk net of the tree from its buffer north of the frame buffers round
their west end to its loads south of them, 2,527 um of route for 591 um of half perimeter, and its
loads read 0.905 to 0.931 ns of slew once extracted, over the B stepping's 0.9 ns. With a range of
its own the clock is routed on the same placed tree down the channel east of the frame buffers, in
1,061 um. The extraction of a routed build gave the clock nets 0.74 to 1.13 times the capacitance
that the placement estimate gives them (10th to 90th percentile, ``flow/afb/rc.tcl``), which is the
error that the balance carries into routing.

Antenna repair at global route counts no fanout, and it can put a diode on a tree net that already
has the kit's limit of 8 loads. The route ECO takes such diodes off and routes the net again, so that
its antenna passes judge the routed wire. A net that an antenna pass takes over the limit gets a copy
of its buffer beside it, on the same input, in that pass and before the next extraction: the copy
drives the violating gate with the pass's diodes, and takes the first driver's loads nearest that
gate while the first still has more than 8 (``flow/afb/eco_common.tcl``).

SRAM clock pins are taken higher up the tree (Timing budget). The balancer then delays any SRAM
clock pin that arrives more than 1.04 ns before the target, so that each macro is clocked about
1.0 ns ahead of its registers. The read path into a register keeps 0.74 ns less its wire after the
derated access time, so the advance may not be negative. The address, data and enable paths lose
what the advance gains, and their slack differs by port. The context SRAMs' inputs keep several
nanoseconds, but port B of the frame buffers, which the router's request registers address, has
the least slack. Each port's window therefore runs from 0 to its advance plus its own input slack.
In the routed build of beaba7a (``scripts/layout_figures.tcl``, slow corner, after the repair)
those upper bounds were:

.. list-table::
   :header-rows: 1

   * - port
     - advance (ns)
     - input setup slack (ns)
     - window (ns)
   * - context SRAMs, lanes 0 to 4
     - 0.89 to 1.61
     - 3.82 to 4.84
     - 0 to at least 4.8
   * - checker state SRAM
     - 1.09
     - 4.67
     - 0 to 5.76
   * - frame buffers, port A
     - 1.03 to 1.43
     - 1.47 to 2.25
     - 0 to 2.50 (aes3)
   * - frame buffer aes3, port B
     - 0.90
     - 0.82
     - 0 to 1.72
   * - frame buffers madi0 and madi1, port B
     - 1.03 and 1.01
     - 0.47 and 0.49
     - 0 to 1.50

Port B of the MADI frame buffers, which the router's request registers address, binds. Before the
repair of the tree step its input paths missed setup by up to 0.245 ns at 1.07 ns of advance, so
that repair takes them.

The skew that this structure should give follows from its parts at the slow corner. Each point
ends within the tolerance and half a step of its smallest cell of its target, 0.05 ns either side.
The flip-flops of one leaf, at most 8 within 60 um, spread by up to 0.02 ns. The leaves of one gate
are balanced to its latest leaf in the first stage, and the gate to the latest point in the second,
so the two errors add to 0.10 ns either side, or 0.20 ns from the earliest to the latest register.
The trial b8 gave 0.215 ns. Routing then moves each branch by the error of the placement
estimate, 0.74 to 1.13 times the capacitance of the clock nets, on the wire part of their delay
(0.36 ns of the 2.83 ns mean at the slow corner), so about 0.1 ns can move at the extremes, and the
skew should stay under 0.35 ns at the slow corner. The balance holds less well at the fast corner.
From the slow to the fast corner the cells' delay shrinks by 2.3 to 2.5 and the wire's by only 1.5,
so branches balanced on cell delay end early there and wire-heavy branches late. The trial b8 had
0.236 ns at the fast corner before routing, more than at the slow corner. The mean insertion delay
rises from 2.1 to about 2.8 ns at the slow corner, since every point is delayed to the latest.

Timing budget
-------------

The kit's SRAMs give read data 5.15 to 5.40 ns (1P) and 5.25 to 5.57 ns (2P) after the clock at the
slow corner, up to 5.85 ns with the 5% derate. Against 6.93 ns (the period less setup uncertainty)
that leaves 0.75 to 1.1 ns, so read data goes straight into a register at the macro. Address, data
and enables need about 0.85 ns of setup. A register-to-register path has about 5.8 ns of logic and
wire at the slow corner (5.6 ns at a fanout of 8), after the scan flop's clock-to-output (0.47 ns)
and setup (0.34 ns, its scan mux included) and the derate. The lane is synthesized and timed alone
first; if its loop does not fit 5.5 ns at the slow corner, it takes the two-port interleave before
the other units are integrated. Trial placement must come within 5% of the period (0.357 ns).

The 0.75 to 1.1 ns left after an SRAM's read data holds only if the macro is clocked no later than
its read register, and the clock tree builder balances every SRAM clock pin with the registers by
strings of delay buffers, which put a frame buffer 0.78 ns behind its read register. After the tree,
delay buffers that clock only SRAM pins are removed and each SRAM's branch is taken higher up the
tree (on the second pass's tree this clocked the aes3 frame buffer 1.2 ns earlier). That time comes
out of the address, data and enable paths into the SRAMs, which start from registers and kept at
least 0.16 ns of slack at sign-off in the third pass (runs/closure.rst). Each read register is
placed beside its data pin, just outside the keep-out, after global placement.

The advance is intended, so clock skew is quoted between flip-flops only, and each SRAM by its
advance: the mean clock arrival at the flip-flops that drive its inputs and take its read data,
less the arrival at its clock pin (``scripts/layout_figures.tcl``). In the fifth pass the advance
is 0.79 to 1.28 ns at the slow corner and 0.34 to 0.56 ns at the fast corner, the least on port B
of the MADI frame buffers and the most on the lane 2 context SRAM. Its hold cost falls on the read
side only: the read registers keep at least 1.21 ns of hold slack at the fast corner, and no hold
buffer sits on read data. On the input side the advance adds hold margin, and the 112 hold
buffers on SRAM inputs serve the macros' own hold time of about 0.4 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure, fifth pass
     - slow corner
     - fast corner
   * - ``core_clk`` latency at the flip-flops, earliest to latest (ns)
     - 1.67 to 3.22
     - 0.73 to 1.65
   * - ``core_clk`` flip-flop skew (ns)
     - 1.55
     - 0.92
   * - ``core_clk`` worst skew on a timing path between flip-flops (ns)
     - 1.22
     - 0.76
   * - ``fabric_clk`` flip-flop skew (ns)
     - 0.08
     - 0.04
   * - SRAM advance (ns)
     - 0.79 to 1.28
     - 0.34 to 0.56

The ``core_clk`` flip-flop skew comes from the tree's structure, not from the SRAMs. 206 clock
gates each get a tree of their own whose depth follows their fanout, while the gates themselves
arrive together, so each further level under a gate makes its flip-flops 0.1 to 0.2 ns later. The
split buffers of ``flow/afb/clock_fanout.tcl`` add a level and stand at the centre of their group,
so their input wire can be long. The latest flip-flops, the checker's ``fetch_entry_q`` at
3.22 ns, hang from ``clksplit_69``, which a buffer 0.48 ns away drives over 0.40 pF and which
itself takes 0.67 ns. The register tree's last stages also run up to about 600 um (traced on the
fourth run). Setup and hold close with this skew. The tree has since been rebuilt and balanced
(Clocking), and the figures of the build of beaba7a are in runs/clock_tree.rst.

Floorplan
---------

The core is about 2,180 by 990 um (2.2:1, long west to east), from an estimated 0.57 mm2 of cells
and 0.59 mm2 of SRAM at 54% utilization. The outline is fixed at RTL freeze from the synthesized
area (2,216.16 by 1,001.70 um, see RTL freeze below). The west strip is about 230 um wide, for
each band's samplers and the vertical routes beside the context SRAMs.

The MADI decoder sits east of the context SRAMs, with the checker that reads its queues, not in the
west strip. Its data flow is narrow at the west and wide at the east: 12 bits come in from the west
pins (each link's 5-bit symbol and valid), while 624 of its 788 flip-flops are the two eight-entry
queues, whose heads go to the checker as 2 x 41 bits (``mq_data`` and ``mq_valid``) with
``mq_ready`` back. Traced through the logic in release 1.0, 638 of its flip-flops reach 55 of the
checker's, and 12 input ports reach 12 of its own. Where it sits, the 12 input signals cross the
block: 21.8 mm routed in release 1.0, 12.8 mm from the pins to the input registers (43 nets, with 31
buffers and delay cells) and 8.9 mm on from those registers. The 156 nets from its cells to the
checker's take 7.0 mm. At the south end of the west strip the queues' 84 wires would cross instead,
about 1.9 mm each from the strip to the checker (some 156 mm). Its cells would not fit there either:
67,000 um2 against 32,000 um2 that lane 0's end of the strip (230 by 200 um) holds at the placement
density of 0.70 even if it held nothing else, and after global placement the strip already holds
157,000 um2 of its 230,000 um2 (68%, design review R8).

The placer keeps each link's decoder with its queue (only most of the frame timers' bits go to the
router channel at the south-east corner) and the two links apart. In release 1.0 link 0's queue is
among the checker logic between frame buffer aes3 and the state SRAM (its flip-flops' centroid at
about (1,790, 730) um) and link 1's in the south between lane 0's logic and frame buffer madi1
(about (1,330, 130) um). The input registers go where the placer puts them: the two valid registers
at the west edge, the ten symbol registers 960 to 1,230 um east of it, at the south-east corner of
lane 0's context SRAM. ``scripts/check_floorplan.tcl`` holds at least 90% of the decoder's
flip-flops east of the context SRAMs' east edge (release 1.0: 785 of 788, all but the two valid
registers and one symbol register), and ``make check-cases`` moves them into the west strip, where
it must fail. ``make madi-placement`` gives these figures (``MADI_ODB``, and ``MADI_DEF`` for the
routed lengths).

::

    north: AHB pins over the east third
   +-------+-----------------------------------+----------------------+---+
   |       | lane 4: ctx SRAM (R0, pins down)  | checker state SRAM   |   |
   | port  |   lane 4 logic below and east     | AHB bridge, registers| r |
   | samp- |-----------------------------------| checker logic,       | o |
   | lers  | lane 3 ... same band              |   MADI link 0        | u |
   | by    |-----------------------------------|----------------------| t |
   | lane  | lane 2 ...                        | FB aes3              | e |
   | band  |-----------------------------------|----------------------| r |
   |       | lane 1 ...                        | FB madi0             |   |
   |       |-----------------------------------| writer, read logic   |   |
   |       | lane 0 ...           MADI link 1  | FB madi1             |   |
   +-------+-----------------------------------+----------------------+---+
    west: aes_line pins at their lane's band, MADI pins at the south end
    MADI decoder: east of the context SRAMs, beside the checker and the frame buffers
    east: router pins along the router channel
    south: clocks, resets and scan near the middle

Every signal pin of the SRAMs is on Metal2 along one edge, and the macros block Metal1 to Metal4.
Vertical routes pass west of the context SRAMs and in the channel between them and the east column.
Macros are never rotated, only mirrored. Halos are 20 um on pinless edges and at least 40 um on pin
edges.

Each SRAM signal pin has a protection diode (``sg13g2_antennanp``) of its own, placed before global
routing in the keep-out band of its pin edge (``flow/afb/sram_diodes.tcl``): an input's diode in
the free site nearest the pin, in the rows next to the macro, and an output's beside each gate that
it drives, in the band's outer row next to the read register. The SRAM views give check_antennas the
gate area of each input but not the macro's own wire to it, which takes up to 41% of the ratio
limit, and a diode that only a higher metal joins to the pin protects nothing on the metals below
it. Each diode's own box is cut out of the band's placement blockage, so that no other cell is
legalized into the band. The route and B ECOs check each pin again after each round, since a buffer
that a repair puts in front of a pin parts it from its diode. At each ECO's end, a blocked empty run
in a row narrower than 1.10 um between cells gets fill cells: the filler does not enter the band,
and a diode's NWell reaches 0.24 um past its cell, so two diodes two sites apart would leave 0.48 um
of NWell space against the kit's 0.62 um.

Power
-----

Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps (across every SRAM, whose
VDD!, VDDARRAY! and VSS! pins run vertically on Metal4) and TopMetal1 straps, which are the block's
supply pins. Nothing is drawn on TopMetal2. Static IR drop stays within 3% on each rail, with the
grid fed where the chip's TopMetal2 straps cross the TopMetal1 pins.

Decoupling
^^^^^^^^^^

The fourth run drew 57.6 mW on the workload at 140 MHz, 20.3 mW of it in the clock tree. That is a
switched capacitance of about 100 pF in the tree (20.3 mW over V^2 f at 1.2 V), so each rising edge of
``core_clk`` takes about 121 pC from VDD within the tree's edge of a few hundred picoseconds, far
faster than the chip's grid and package can follow. The rest of the logic switches about 180 pF a
cycle, spread over the first nanoseconds after the edge. The charge of the edge comes from the
capacitance between the rails inside the block: the gates and junctions of the cells that do not
switch in that cycle, and decoupling cells.

The budget for the droop at the edge is 10% of VDD (120 mV), which needs at least 1.0 nF between the
rails. The cells' own capacitance is estimated at 0.8 nF (half of the non-switching load, taking an
activity of 0.1 for the 180 pF switched by the logic), so 0.2 nF is missing, and the block places
twice that, 400 pF, to cover the estimate's uncertainty. The kit's decoupling cells give 35.5 fF
(sg13g2_decap_8, 14.5 um2) and 17.9 fF (sg13g2_decap_4) at 1.2 V in an ngspice AC analysis with the
kit's typical models, so 400 pF takes about 11,300 sg13g2_decap_8, or 164,000 um2. That is about a
quarter of the free row area after routing (631,000 um2 in the fourth run), and leaves room for the
route ECO and the B stepping. ``flow/afb/decap.tcl`` places them before detailed routing
(``insert_decap``, which fills where the static drop is highest), so that the router sees them. The
fifth pass placed 9,091 ``sg13g2_decap_8`` and 4,316 ``sg13g2_decap_4``, 400 pF in 146,787 um2,
since the smaller cell fills the gaps that the larger one does not fit. The ECOs take decoupling
cells out where a new or resized cell needs the room (``afb_eco_place_new`` in
``flow/afb/eco_common.tcl``): the route ECO of the release build of b5e7c0c removed 67 of them,
which leaves A 397.8 pF, still twice the 0.2 nF that the estimate misses.

Cell count
----------

The first synthesis of the whole block, flat at ``LANES`` = 5, gave 31,177 logic cells (buffers and
ties aside), of which 7,887 are flip-flops and 208 clock gates, and 38,580 cells in all with the
7,392 buffers that ABC leaves and the nine SRAMs (runs/trial_placement.rst). The standard cells take
596,017 um2 without those buffers and the SRAMs 590,500 um2. The planned size is 32,000 cells, and
one lane is about 3,000 cells, so four lanes (about 28,200) and six (about 34,200) lie further from it
than five, which stays. After the timing edits of the lane and the checker the count is 32,022.

At 54% utilization and 2.2:1 the synthesized area gives a core of 2,199 by 994 um, close to the
plan's estimate. Scan replacement raises the utilization to 61% before placement.

Area by cause
-------------

Synthesis of the frozen RTL gives 619,755 um2 of standard cells without the 8,245 buffers that ABC
leaves, which the floorplan step removes. The fifth pass routes 968,626 um2 of logic cells, 56%
more, and 146,787 um2 of decoupling cells beside them. ``make area-breakdown``
(``scripts/area_breakdown.tcl``) puts every routed cell into one row, by its master against the
synthesized netlist for a cell that synthesis made and by the name that the flow's tools give it
otherwise. Filler (88,991 um2) and the SRAMs are left out, and no cell falls under "other".

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - added area (um2)
     - share of the growth
   * - scan swap (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``, 14.52 um2 more each)
     - 8,220
     - 119,496
     - 24.1%
   * - clock tree buffers, dummy loads and split buffers
     - 2,792
     - 96,893
     - 19.5%
   * - fanout repair in global placement
     - 7,265
     - 61,417
     - 12.4%
   * - tie cells
     - 5,892
     - 42,762
     - 8.6%
   * - hold buffers
     - 1,195
     - 19,514
     - 3.9%
   * - setup and slew repair (resizing, wire, rebuffer and port buffers)
     - 830
     - 7,808
     - 1.6%
   * - antenna diodes
     - 111
     - 604
     - 0.1%
   * - SRAM input buffers of the route ECO
     - 8
     - 189
     - 0.0%
   * - scan chain port cells
     - 24
     - 218
     - 0.0%
   * - decoupling cells (9,091 ``sg13g2_decap_8``, 4,316 ``sg13g2_decap_4``)
     - 13,407
     - 146,787
     - 29.6%

Scan and the clock tree take 44% of the growth. The tree builder uses ``sg13g2_buf_16`` for every
buffer above the leaves (1,791 of 2,140). The fanout repair follows the kit's default maximum
fanout of 8: 7,265 buffers on 3,188 nets, of which ``scan_en`` takes 1,368 and the core reset
after its test-mode mux takes 652. The tie cells hold the ``RESET_B`` pins of the 4,292 flip-flops
that have no reset, since every flip-flop of the kit has one, and the SRAMs' unused BIST, second
port and delay-select pins. The decoupling cells are sized under Power. The figures are from the
fifth pass's database (runs/release.rst).

Spare cells
-----------

A functional fix after tapeout must not need new base layers, so the block carries spare cells that
a metal-only ECO can wire in. ``flow/afb/spares.tcl`` adds them right after global placement (from
``flow/afb/place.tcl``, before the scan chains are stitched), so that detailed placement legalizes
them; ``make spare-cells`` (``scripts/spare_cells.tcl``) lists them from a database of the build
into ``runs/spare_cells.txt`` and measures how far the rows are from them.

Mix
^^^

The fixes that this design is likely to need, from its structure and the reviews above, are small
changes of control: a condition added to an enable, a load or a clock gate's enable (206 clock gates,
each on a register group with a natural enable), a mux select (the lane's swap-in select, the read
path's source select), an inverted polarity (active-low resets, the handshake's request and
acknowledge levels, a strobe of the wrong sense), a strobe or flag one cycle late (the round
schedule of ``afb_timebase`` and each lane's copy of it, the four-stage read pipeline, a
synchronizer stage), a transition or parity term (the biphase-mark decode of the lanes, the
checker's parity and CRC-8), and a buffer on a long net or an SRAM input. The synthesized netlist
has the same emphasis: of its 33,002 logic cells, about 8,800 are NAND gates, 6,900 NOR gates,
8,300 AOI and OAI gates (a21oi 2,313 and o21ai 2,612 of them), 3,360 inverters, 783 XOR and XNOR
gates and 259 two-to-one muxes. A group therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 22 6 50 22

   * - cell
     - count
     - for
     - inputs, output
   * - ``sg13g2_inv_1``
     - 2
     - a polarity; with a NAND2 or NOR2 an AND or OR
     - low, high
   * - ``sg13g2_nand2_1``
     - 2
     - a condition ANDed into an enable or a valid (with an inverter)
     - high, low
   * - ``sg13g2_nor2_1``
     - 2
     - an extra clear or set term; AND of active-low signals
     - low, high
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR: a further load or set case in one gate
     - low, high
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND: a further case of an enable in one gate
     - high, low
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or the hold mux of a register with an enable
     - low, low
   * - ``sg13g2_xor2_1``
     - 1
     - a transition, parity or CRC term
     - low, low
   * - ``sg13g2_buf_4``
     - 1
     - a long net, an SRAM input, or delay for hold
     - low, low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - an extra register stage (the block's scan flop)
     - see below
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - the group's ties, 8 pins each
     -

That is 12 spare cells and 3 tie cells, 190.5 um2 a group (the flop 63.5 of it).

Tie-off
^^^^^^^

Every input of a spare is tied, through tie cells of its own group, so that every output is static;
each tie cell drives 8 pins, the kit's fanout limit (``spare_gNN_lo_a``, ``_lo_b`` and ``_hi``). The
outputs of the combinational spares are left open: no net, so nothing they drive. The combinational
spares, their tie cells and their tie nets are ``dont_touch``, so that no repair of the flow resizes,
removes or buffers them (repair_design, repair_timing, recover_power, the route ECO's slew buffers);
their supplies are connected before, since ``global_connect`` passes over ``dont_touch`` cells.
After detailed placement they are fixed (FIRM, ``flow/afb/spares_fixed.tcl`` as
``POST_DETAIL_PLACE_TCL``): the legalizations after the clock tree and the global route's repairs
had otherwise pushed a group's cells up to 49 um apart and left a row point 154 um from the nearest
group. The ECOs' room search (``afb_eco_place_new``) treats them as walls, so an ECO neither shifts
them nor removes them (it takes out decoupling cells only).

The spare flop is a scan flop like every other flop of the block, and is not ``dont_touch`` (a
``dont_touch`` flop stops the tree builder). Its clock is ``core_clk`` (a sink of the tree like the
2,338 registers on the ungated clock), D is tied low, RESET_B high, SCE on ``scan_en``, and SCD and Q
are on a scan chain: ``afb_scan_stitch`` takes the spare flops in by place like the others, so the
chains hold 1,167 or 1,168 core flops and every flop stays on a chain (``scripts/check_floorplan.tcl``),
and the scan shift check shifts through them. So none of the checks has cause to report a spare:
no input is undriven and no port is constant (``structure``); no register is unclocked and no
endpoint unconstrained (``constrained``, ``scripts/check_placed.tcl``); the flop's Q reaches only the
next flop's scan input, which ``scan_en`` low deselects, so neither ``equiv`` nor ``rtl`` sees it,
and the open outputs reach nothing; no tie net is over the fanout limit (``electrical``); an open
pin is a terminal of its own in LVS; and the flop's clock is built and balanced (``clocks``). It
has no reset, so in simulation it holds X until the first clock edge loads its D, behind the next
flop's scan mux.

To use a spare, an ECO clears the ``dont_touch`` of the spare and of the tie nets it leaves (ODB
refuses to disconnect a pin from a ``dont_touch`` net), moves its inputs from the tie nets to the fix's
nets and connects its output. A used spare flop gets D (and RESET_B, if the register needs a
reset, from a nearby reset net) and keeps its chain; its Q gains the new loads. ``scripts/eco_changes.tcl``
counts a spare that an ECO connected so, in place and at its size, as used, which adds to its
changed cells (the B stepping's allowance), and ``scripts/area_breakdown.tcl`` gives the spares a row.

Count and places
^^^^^^^^^^^^^^^^

A fix placed more than about 150 um from its logic costs more wire than the fix itself at 140 MHz,
so every point of the rows has a group within about 150 um. A square grid of pitch p reaches p / 1.41
from its points; the core, 2,216 by 1,002 um, takes a grid of 9 by 6 (246 by 167 um, 149 um to the
farthest corner of a cell). The SRAMs and their keep-outs cover 26 of its 54 points; each moves to
the nearest place where a group fits, and points that then lie within 40 um of another merge, which
leaves 51. While a point of the rows (every 8 um along every second row) is more than 148 um from
every group, a group goes to the middle of the uncovered points around the farthest one (one, at
the north end of the router channel), and groups that no point needs (each point they serve is
within 148 um of another) are dropped, the most crowded first (six that grid points had been moved
to: three above lane 2's context SRAM, one west of the frame buffers and two below the state
SRAM). The flow's log names each moved, added and dropped group. That leaves 46 groups: 552 spare cells and 138 tie cells,
8,764 um2.

On the first build with spares, after detailed routing (``runs/spare_cells.txt``), the farthest
point of the rows outside the keep-outs, sampled every 4 um, is the core's south-west corner,
150.3 um from a group centre, and a group's cells lie within 25 um of its centre. The spares take
8,765 um2 (the global route's repair upsized one spare flop to ``sg13g2_sdfrbpq_2`` on its scan
path): 0.90% of the 976,363 um2 of standard cells there (1.03% of the 853,998 um2 at detailed
placement) and 0.78% with the 146,861 um2 of decoupling cells, within the 0.5 to 1% that spare
cells commonly take.

On that build ``make flow-checks`` passes (no open supply pin, ``check_timing`` clean, 8,266 flops
on the eight chains), as do the early sign-off run (``constrained``, ``exceptions``, ``sdc``), the
tree builder, sign-off's ``structure``, ``equiv``, ``crossings`` and ``rtl`` on the global route's
database, and the scan shift check (8,266 scan flops, all on chains); decoupling insertion left
every spare, and detailed routing ended with no violation. The route ECO, the B ECO and a whole
sign-off run have not run on it yet. The figures in
``runs/signoff.csv`` move with the spares (the cell area by about 0.9%, B's ``synth_cells``, which
counts A's final netlist, by 690 cells or 1.4%), within the ``record`` check's 2%; the next
recording run renews them.

RTL freeze
----------

The RTL is frozen at commit e86064c ("Alive flag from the core reset synchronizer; C-bit queue head
in its own register"), after the first full pass called for its last two changes: the core's alive
flag is taken from the reset synchronizer, because flat synthesis had merged its own register into a
lane, and the C-bit queue's head entry is a register, which takes the eight-way entry select out of
the worst setup path. From here on an RTL change needs a reason from a report, a review or a failing
test.

Two changes followed with a review as their reason (``doc/design_review.rst``, P2 to P4): the MADI
frame completion through a readable mask with the overflow outcome (commit c05389c), and the decoded
entry index that took the decoder out of the mask update (commit 9c136a7). Synthesis then gives
32,764 logic cells, of which 8,220 are flip-flops, and 619,755 um2 of standard cells; the outline
stays as below.

A third change had failing tests as its reason: the recovery lane's mends for a line that idles
high through the core reset, a three-UI run in the data slots and a Y subframe found by search after
a missing preamble (commits 6c54cd5 and e41a0a2, see Context). Synthesis then gives
33,523 logic cells, of which 8,235 are flip-flops, and the synthesized area without buffers fills
54.8% of the fixed core (54.5% before the change), within the floorplan check's 54 +/- 1%.

Synthesis of the frozen RTL (flat, ``LANES`` = 5) gives 33,002 logic cells (buffers and ties aside),
of which 8,031 are flip-flops and 208 clock gates, and 41,231 cells in all with the 8,218 buffers
that ABC leaves, two ties and the nine SRAMs. Without those buffers the standard cells take
613,692 um2 and the SRAMs 590,734 um2, 1,204,426 um2 in all.

At 54% utilization and 2.2:1 that area gives the fixed outline:

========  ==============================================  =====================
outline   corners (um)                                    size
========  ==============================================  =====================
core      (10.08, 11.34) to (2,226.24, 1,013.04)          2,216.16 x 1,001.70 um,
                                                          2,219,927 um2, 2.21:1
die       (0, 0) to (2,236.485, 1,026.285)                2,295,271 um2
========  ==============================================  =====================

The flow takes the outline from ``DIE_AREA`` and ``CORE_AREA``, no longer from the utilization, and
the sign-off configuration bounds ``die_area_um2`` by it as a goal.
