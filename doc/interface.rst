Interface of afb
================

The block receives 32 AES3 lines and two MADI links, recovers their subframes and keeps the samples
in three frame buffers. The router reads any channel through the east port, one request per cycle.
Software controls the block and reads its status and channel status through the AHB-Lite port on the
north edge. This document gives what is seen at the ports and registers, in enough detail to verify
the block from. The derivation of the sizes and the internal structure are in the plan.

Clocks and ports
----------------

``core_clk`` runs at 140 MHz (7.142 ns) and ``fabric_clk`` at 50 MHz (20 ns). The two clocks are
asynchronous. Every port except the clocks and resets belongs to one of them.

.. list-table::
   :header-rows: 1
   :widths: 8 26 6 8 52

   * - side
     - port
     - dir
     - clock
     - function
   * - west
     - ``aes_line[31:0]``
     - in
     - core
     - AES3 line of each port, already synchronized to ``core_clk`` by the pad-side neighbor
   * - west
     - ``madi0_symbol[4:0]``, ``madi0_valid``
     - in
     - core
     - 4B5B symbol of MADI link 0, taken when ``madi0_valid`` is high
   * - west
     - ``madi1_symbol[4:0]``, ``madi1_valid``
     - in
     - core
     - the same for link 1
   * - east
     - ``rtr_req_valid``, ``rtr_req_channel[7:0]``
     - in
     - core
     - router read request
   * - east
     - ``rtr_rsp_valid``, ``rtr_rsp_sample[31:0]``
     - out
     - core
     - router read response
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - north
     - ``ahb_irq``
     - out
     - fabric
     - interrupt, active high, level
   * - south
     - ``core_clk``, ``fabric_clk``
     - in
     -
     - clocks
   * - south
     - ``rst_core_n``
     - in
     -
     - core domain reset, active low, asynchronous, not synchronized outside the block
   * - south
     - ``rst_fabric_n``
     - in
     - fabric
     - fabric domain reset (the AHB system's HRESETn), active low, asserted asynchronously and
       released synchronously to ``fabric_clk``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan controls; 0 in functional mode
   * - south
     - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs; low while ``test_mode`` is 0

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` high the core reset
synchronizer is bypassed, so that the tester controls the core reset directly.

Channel numbers
---------------

A channel number has eight bits, ``{source[1:0], index[5:0]}``.

.. list-table::
   :header-rows: 1

   * - source
     - input
     - index
   * - 0
     - AES3 ports
     - 2 x port + subframe (subframe 0 is the X or Z subframe, 1 the Y subframe)
   * - 1
     - MADI link 0
     - MADI channel 0 to 63
   * - 2
     - MADI link 1
     - MADI channel 0 to 63
   * - 3
     - none
     - every read returns a zero word

Sample word
-----------

Every channel is stored and returned as one 32-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - sample
     - audio sample, time slots 4 to 27 of the subframe, bit 0 from slot 4
   * - 24
     - V
     - validity bit (slot 28)
   * - 25
     - U
     - user data bit (slot 29)
   * - 26
     - C
     - channel status bit (slot 30)
   * - 27
     - parity error
     - slots 4 to 31 of the subframe hold an odd number of ones
   * - 28
     - line code error
     - the AES3 subframe had a biphase-mark violation or a run outside the expected lengths; always
       0 for MADI
   * - 29
     - CRC error
     - the last channel-status block of this channel that ended at or before this subframe failed
       its CRC-8
   * - 30
     - block start
     - the subframe is the first of a channel-status block (Z preamble for AES3, mode bit 3 for MADI)
   * - 31
     - valid
     - 1 for an AES3 subframe, the channel-active mode bit for a MADI subframe; 0 in a zero word

A zero word is all zeros. It is returned for source 3, for a channel whose source has no complete
frame, and for a MADI channel that was missing from a short frame.

AES3 inputs
-----------

Each AES3 line carries biphase-mark coded subframes at any frame rate from 32 kHz to 96 kHz
(the AES3 standard, part 3, on biphase-mark coding and preambles). A frame is an X or Z subframe followed by a Y subframe. The Z
preamble marks frame 0 of a 192-frame channel-status block. The line is sampled every second
``core_clk`` cycle.

The receiver of each port has three states.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
     - leaves when
   * - acquire
     - measures the longest run between transitions over 64 runs; this run is taken as three
       half-cells (UI). The run in progress when acquire begins is not measured.
     - the 64th run is counted and the longest run is between 12 and 60 samples (search); a run
       over 60 samples starts acquire again
   * - search
     - looks for a preamble
     - a valid X, Y or Z preamble is seen (locked); 64 runs pass without one, a run longer than
       3.47 UI, or the port is disabled (acquire)
   * - locked
     - decodes subframes and sends each one to the checker
     - a missing preamble (search); a run longer than 3.47 UI, or the port is disabled (acquire)

The port's lock bit in ``PORT_LOCK`` is set in search and locked, and clear in acquire. The port
loses lock when it enters acquire from search or locked. Loss of lock clears the port's frames (both
channels read as zero words within 210 ``core_clk`` cycles of the loss), its channel-status state
and block counts, and sets its bit in ``PORT_ERROR``. A valid signal at any supported rate reaches
locked within 5 subframe times (320 UI), and a line that stops toggling loses lock within 4 UI plus
64 ``core_clk`` cycles.

A subframe is sent to the checker when the preamble after it has been recognised, about 8 UI after
its parity slot. A subframe with a biphase violation, a three-UI run inside the data slots, or more
than two transitions in 8 samples carries the line code error flag. A missing preamble after slot
31 returns the port to search; the subframe before it is then sent with the line code error flag.
The sample, V, U, C and parity flag of a subframe with the line code error flag are undefined, and
its C bit still enters its channel's CRC-8 block and capture.

Runs are classified against thresholds derived from the measured three-UI run ``R`` (in samples):
shorter than ``R/2`` is one UI, shorter than ``27R/32`` is two UI, up to ``R + R/8 + R/32`` is
three UI, and longer loses lock. The loss threshold is capped at 62 samples, below the saturation
of the 6-bit run counter. A run shorter than 2 samples is a line code error.

The receiver decodes without error a line whose every transition is displaced by at most 0.030 UI
from its place, by jitter of any kind, on all 32 ports at any rate from 32 to 96 kHz. This is the
worst case of the thresholds above, in which acquire measures ``R`` from three-UI runs that the
jitter shortened or lengthened and a later run moves the other way (least near 67 kHz; 0.053 UI at
96 kHz). The receiver therefore does not meet the high-frequency jitter tolerance of the AES3
standard, part 4 (0.25 UI peak to peak).

AES3 frames
^^^^^^^^^^^

A frame starts with an X or Z subframe, whose word is stored at index 2p of the port's next slot,
and is complete when the following Y subframe is stored at index 2p+1. Only then do the router's
reads of channels 2p and 2p+1 move to the new frame, at most 180 ``core_clk`` cycles after the end
of the preamble that follows the Y subframe. A Y subframe with no X or Z before it in the same frame
is dropped (a line that starts on Y). It is still checked, and its C bit counts in its channel's
CRC-8 block. An X or Z subframe after an X or Z subframe restarts the frame. The block start bit of
the Y word is 1 when its frame began with Z.

MADI inputs
-----------

Each link carries AES10 frames of up to 64 channel subframes as 4B5B symbols, delivered by an
external transceiver with a valid strobe. ``madiN_valid`` is high for at most one cycle in every
two. Each subframe is sent as eight data symbols, nibble 0 first, where nibble k holds bits
4k+3 to 4k of the 32-bit subframe. Bits 0 to 3 are the mode bits.

.. list-table::
   :header-rows: 1

   * - subframe bits
     - field
   * - 0
     - frame start (first channel of the frame)
   * - 1
     - channel active
   * - 2
     - A/B subframe flag (stored nowhere, passed through the checker unused)
   * - 3
     - block start
   * - 27:4
     - sample, bit 4 is the sample's bit 0
   * - 28, 29, 30, 31
     - V, U, C, P

The 4B5B code (``madiN_symbol[4]`` is the first bit on the line):

.. list-table::
   :header-rows: 1

   * - nibble
     - symbol
     - nibble
     - symbol
   * - 0
     - 11110
     - 8
     - 10010
   * - 1
     - 01001
     - 9
     - 10011
   * - 2
     - 10100
     - A
     - 10110
   * - 3
     - 10101
     - B
     - 10111
   * - 4
     - 01010
     - C
     - 11010
   * - 5
     - 01011
     - D
     - 11011
   * - 6
     - 01110
     - E
     - 11100
   * - 7
     - 01111
     - F
     - 11101

The sync pair is J (11000) followed by K (10001). It may stand only between subframes. Any other
symbol is invalid.

Each link's decoder has three states.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
     - leaves when
   * - unaligned
     - waits for a JK pair
     - a JK pair (aligned)
   * - aligned
     - assembles subframes from the next data symbol on and drops them until one has the frame
       start bit
     - a subframe with the frame start bit (in frame)
   * - in frame
     - sends each subframe with its channel index (0 at frame start, then counting)
     - an error or loss of sync (unaligned)

A valid symbol is a strobed symbol of the table, J or K. A link is live from its first valid symbol
after reset or after a loss of sync, and only a live link loses sync. An undefined code neither
makes a link live nor restarts its 256-cycle count. Invalid symbols are reported only while aligned
or in frame; while unaligned the decoder only looks for a JK pair.

Errors, all of which return the decoder to unaligned:

- Invalid symbol: a symbol outside the table, a J not followed by K, a K not after J, or a JK pair
  inside a subframe. It sets the link's invalid-symbol bit in ``LINK_ERROR``. In frame, the
  partial frame is discarded and the last complete frame stays readable.
- Too many channels: a 65th subframe without the frame start bit. It is handled as an invalid symbol.
- Loss of sync: no valid symbol for 256 ``core_clk`` cycles, or no frame start bit for 8,192
  ``core_clk`` cycles, counted from the last frame start, or from the link becoming live, while the
  link is live (the slowest frame, at 32 kHz, lasts 4,375 cycles).
  It sets the link's loss-of-sync bit, discards the partial frame and clears the link's frames, so
  that all its channels read as zero words within 37 ``core_clk`` cycles of the loss.
- Disabling a live link in ``LINK_ENABLE`` acts as a loss of sync and holds the decoder unaligned.
  A disabled link ignores its symbols, so it is not live and reports nothing.

MADI frames
^^^^^^^^^^^

A link's frame is written into its next slot, channel k at index k. It is complete when every
index of its slot has been written in that frame (normally when index 63 is written), or at the
next frame start. The indices that a frame ended by a frame start did not write read as zero
words. The router's reads of the link move to the new frame when it is complete, at most 23
``core_clk`` cycles after the strobe of the last symbol of the subframe that completes it (index 63,
or the first subframe of the next frame). The first frame
after alignment is complete only when it was started by a frame start bit, so partial frames never
become readable.

Completing a frame takes no extra cycles, so the two links and the AES3 ports never hold one
another. A malformed stream on one link, even one with a frame start in every subframe, costs the
other link no subframe while that link runs at the full symbol rate.

Each link passes its subframes and its abort and loss markers to the checker through a queue of
eight entries. The checker serves the queues in turn, one entry every two ``core_clk`` cycles, and
takes a queue's head within 16 cycles of its arrival, no longer than a link takes to deliver a
subframe, so at the rates of this specification a queue never overflows. Should one overflow anyway
(a transceiver that strobes faster than specified), the subframe that finds the queue full is
dropped and the link's queue overflow bit is set in ``LINK_ERROR``. The link's partial frame is
then discarded as after an invalid symbol, so the last complete frame stays readable, and its
subframes are dropped up to the next frame start. The decoder stays aligned.

Checker
-------

Every subframe is checked before it is stored. The parity error flag is set when slots 4 to 31
(the sample, V, U, C and P) hold an odd number of ones.

Channel status is checked per channel (each AES3 subframe and each MADI channel). A block starts
at a subframe with the block start flag and has 192 subframes of that channel. The CRC-8 with
polynomial x^8 + x^4 + x^3 + x^2 + 1 is computed serially over all 192 C bits, in order, with the
register preset to all ones: for each bit ``b``, ``f = b ^ crc[7]``, ``crc = {crc[6:0], 0} ^ (f ?
8'h1D : 8'h00)``. The block passes when the register is zero after its 192nd bit, so bits 184 to
191 carry the CRC of bits 0 to 183 with its highest coefficient first (bit 184 is ``crc[7]``). At
the 192nd subframe the channel's CRC error flag is set or cleared. A block start before the 192nd
subframe abandons the block without a verdict, and a channel that passes its 192nd subframe without
a new block start has no verdict until the next block start. Reset clears every CRC error flag.
Loss of lock or of sync returns the channels of that port or link to the reset state: the block in
progress is abandoned and the CRC error flag reads 0 until the next verdict. An abort of a MADI
frame leaves the CRC state unchanged.

Frame buffers and the router port
---------------------------------

Each source has four frame slots. A source fills the slot after its latest complete frame, while
the router reads the latest complete frame, so a read and a write never meet on one address. When a
frame completes in the same cycle as a read looks up its slot, the read returns the whole previous
frame's word or the whole new frame's word; the order is free.

A request presented with ``rtr_req_valid`` high in the cycle before rising edge 1 is answered with
``rtr_rsp_valid`` high and the word on ``rtr_rsp_sample`` in the cycle after rising edge 4. One
request may be presented in every cycle, and responses follow in the same order. When
``rtr_req_valid`` is low four edges earlier, ``rtr_rsp_valid`` is low and ``rtr_rsp_sample`` is
zero.

The response word is the channel's word from its source's latest complete frame, or a zero word for
source 3, for a source with no complete frame since reset, since loss of lock or sync, or since it
was disabled.

Channel status capture
----------------------

Each AES3 port keeps one captured channel-status block for each of its two subframes. The port and
subframe's capture has three states, in flip-flops.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
     - leaves when
   * - armed
     - waits for the next block start
     - a subframe with the block start flag (capturing)
   * - capturing
     - writes each C bit into the block, bit k for the k-th subframe of the block
     - the 192nd bit is written, also by the subframe before a missing preamble (held); a block
       start before that restarts the capture; a missing preamble on the port (armed)
   * - held
     - writes nothing; the block is stable
     - software writes 1 to its ``CS_RELEASE`` bit (armed)

When a capture reaches held, the port and subframe's two-bit block count in ``CS_COUNT`` increments
(modulo 4) and its ``CS_HELD`` bit is set. Reset and loss of lock return every capture of the port
to armed, with count 0. A missing preamble returns the port's captures that are capturing to armed,
with their counts kept. Software reads a block only while it is held, then releases it. A release
that meets the channel's next block start captures that block or the next; the order is free. After
reset the block store reads as zero until the first capture writes it.

Registers
---------

Every register is 32 bits wide and is accessed by 32-bit transfers at word-aligned addresses.
Unlisted addresses read as zero, and writes to them are ignored. Writes to read-only registers are
ignored. Bits not listed in a register read as zero and ignore writes. W1C bits are cleared by writing 1; an event that sets a bit in the same cycle as a write
clears it leaves it set.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0xAFB1_00nn
     - [7:0] number of recovery lanes (nn = 05 as built); [31:8] fixed 0xAFB100
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - bit p enables AES3 port p; a disabled port is held in acquire. The lanes read ``PORT_ENABLE``
       once every 32 ``core_clk`` cycles, so a disable shorter than that may have no effect. A write
       takes effect within 32 ``core_clk`` cycles after its OKAY response.
   * - 0x008
     - ``LINK_ENABLE``
     - RW
     - 0x0000_0003
     - bit m enables MADI link m. A write takes effect before its OKAY response.
   * - 0x00C
     - ``PORT_LOCK``
     - RO
     - 0
     - bit p: port p is in search or locked
   * - 0x010
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] link 0 aligned or in frame, [1] link 0 has a complete frame, [8] and [9] the same for
       link 1
   * - 0x014
     - ``PORT_ERROR``
     - W1C
     - 0
     - bit p: port p lost lock, or a word of port p left the checker with a parity, line code or CRC
       error flag, a dropped Y subframe included
   * - 0x018
     - ``LINK_ERROR``
     - W1C
     - 0
     - for link 0: [0] invalid symbol or too many channels, [1] loss of sync, [2] a word with a
       parity error, [3] a word with a CRC error, [4] queue overflow; [12:8] the same for link 1
   * - 0x01C
     - ``PORT_IRQ_ENABLE``
     - RW
     - 0
     - bit p enables ``PORT_ERROR`` bit p onto ``ahb_irq``
   * - 0x020
     - ``LINK_IRQ_ENABLE``
     - RW
     - 0
     - enables the bits of ``LINK_ERROR`` onto ``ahb_irq``, bit for bit
   * - 0x024
     - ``CYCLE_COUNT``
     - RO
     - 0
     - ``core_clk`` cycles since the core reset ended, wrapping at 2^32
   * - 0x040 + 4l
     - ``LANE_BUSY[l]``
     - RO
     - 0
     - cycles in which lane l advanced a port's context since the core reset ended, wrapping at 2^32;
       l from 0 to 7, zero for l at or above the number of lanes
   * - 0x080
     - ``CS_HELD_0``
     - RO
     - 0
     - bit c for c = 2p+s, ports 0 to 15: the capture of port p, subframe s is held
   * - 0x084
     - ``CS_HELD_1``
     - RO
     - 0
     - the same for ports 16 to 31 (bit c - 32)
   * - 0x088
     - ``CS_RELEASE_0``
     - WO
     -
     - writing 1 to bit c releases that held capture; reads as zero
   * - 0x08C
     - ``CS_RELEASE_1``
     - WO
     -
     - the same for ports 16 to 31
   * - 0x090 + 4j
     - ``CS_COUNT[j]``
     - RO
     - 0
     - j from 0 to 3; bits [2i+1:2i] hold the block count of c = 16j + i
   * - 0x800 + 64p + 32s + 4k
     - ``CS_DATA``
     - RO
     - 0
     - k from 0 to 5: channel-status bits 32k to 32k+31 of port p, subframe s, bit i from the
       (32k+i)-th subframe of the block; k = 6 and 7 read as zero

``ahb_irq`` is high while any bit of ``PORT_ERROR & PORT_IRQ_ENABLE`` or ``LINK_ERROR &
LINK_IRQ_ENABLE`` is set, delayed by at most 4 ``fabric_clk`` cycles and 2 ``core_clk`` cycles.
After a fabric reset, ``ahb_irq`` stays low up to the third rising ``fabric_clk`` edge after
``rst_fabric_n`` rises. An interrupt condition that is set in the core before the release raises
``ahb_irq`` at exactly that edge.

The lane load is the difference of two ``LANE_BUSY`` readings over the difference of the
``CYCLE_COUNT`` readings taken with them.

AHB-Lite port
-------------

The slave takes a transfer in the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers get a zero wait state OKAY
response. Every register lives in the core domain, so each access crosses to it and back: the data
phase has wait states (``ahb_hreadyout`` low), 3 to 8 ``fabric_clk`` cycles, and up to
80 ``core_clk`` cycles more for a ``CS_DATA`` read (up to 200 while the lanes clear the
channel-status store after a core reset). Write data is taken from ``ahb_hwdata`` in the
first cycle of the data phase.

A transfer with ``ahb_hsize`` other than 3'b010, or with ``ahb_haddr[1:0]`` not zero, gets an ERROR
response and has no effect. So does every transfer while the core domain is in reset (see below).
An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
It may follow wait states, after a fabric reset, or when ``rst_core_n`` falls during the data phase
or in the three ``fabric_clk`` cycles before it.
``ahb_hrdata`` is zero except in the last cycle of a read's OKAY data phase, where it carries the
register.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - effect of this reset alone
   * - ``rst_core_n``
     - 3 ``fabric_clk`` cycles (60 ns)
     - clears the core domain: every port to acquire and every link to unaligned, every frame,
       queue, counter, status and channel-status state, the registers to their reset values. The
       SRAM contents are not cleared but are never read before they are written again. While the
       core domain is in reset, and until the fabric side has seen it leave reset, every AHB
       transfer gets an ERROR response, and a transfer waiting in its data phase ends with ERROR.
       The router port gives no response for a request presented in reset.
   * - ``rst_fabric_n``
     - 2 ``fabric_clk`` cycles
     - clears the AHB slave, ``ahb_hreadyout`` to high, ``ahb_hresp`` low and ``ahb_irq`` low. A
       register access that the core has already taken completes in the core; one that it has not
       taken is either performed in full or not at all, and never with mixed address or data.
       Audio processing and the router port go on unchanged.

The core leaves reset at the second or third rising ``core_clk`` edge after ``rst_core_n`` rises,
the third when it rises too close before the first edge (with ``test_mode`` high, as ``rst_core_n``
rises). The router port answers every request registered after the edge at which the core leaves
reset, so every request from the fourth edge on (with ``test_mode`` high, from the first). The AHB
slave answers with ERROR every transfer whose address phase is sampled before the core leaves reset,
and serves every transfer sampled at or after the fifth rising ``fabric_clk`` edge after it; a
transfer sampled in between gets either response.

``rst_fabric_n`` is released synchronously to ``fabric_clk``. The AHB slave takes a transfer whose
address phase is sampled at the first rising ``fabric_clk`` edge after the release. It may add wait
states while an access abandoned by the reset is still finishing in the core.

Both resets may be asserted together, in any order and at any time, including every cycle of a
transfer between the clocks; after both have been held for their minimum times, the block is in its
reset state.
