Mutants
=======

``signoff run signoff/afb.toml --only mutants`` draws 30 mutants over all modules (26 must be
caught) and 20 more in control logic (14 must be caught). A mutant counts as caught when a run of
``afb_tb`` fails or hangs. The draw follows the text of each expression, so it moves only where the
RTL changes.

First runs
----------

The first run, on the bench of commit b929289, caught 22 of the 30 mutants of the main draw and 17
of the 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 368 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The survivors pointed at cases that no run made: a Y subframe with no X before it on a port that
had completed frames (the writer's in-frame flag), a CRC error flag carried across a loss of lock,
the core reset bypass in test mode, capture after a relock with the block position unknown, and a
long run while in search. The bench of commit 58b4287 made each of them (``test=aes_errors`` and a
``test=resets`` run in test mode) and caught 26 of 30 and 19 of 20.

MADI link isolation
-------------------

The RTL of commit 9c136a7 completes a MADI frame in one cycle, reads the indices that a frame did
not write as zero words through a mask, and discards a frame that lost a subframe at a full queue.
The bench changed with it:

- ``test=madi_errors`` runs link 1 clean at the full symbol rate (a symbol every second cycle)
  through all four frame-start bursts of link 0. Its interrupt enables cover every error bit of
  link 1, so an overflow bit fails the run at once. After each burst ``LINK_ERROR`` bits 12 to 8
  must read zero, and every frame of link 1 from that stretch must have been read back through the
  router port at all 64 indices. The router reads sweep link 1's indices in turn for this. The last
  frame of each burst of link 0 must read back its one word at index 0 and zero words at indices 1
  to 9.
- ``test=resets`` sets port 3's error bit with its interrupt enable, pulses ``rst_fabric_n`` and
  checks ``ahb_irq`` low just after the first and second rising ``fabric_clk`` edges after the
  release and high just after the third. It also reads ``PORT_LOCK`` at the latest lock time after
  each core reset of the random-state loop, so that a line locking later than 320 UI fails.
- The model treats a queue overflow bit in ``LINK_ERROR`` as an error, since the specification
  rules overflow out at its rates. The overflow itself is tested by the unit bench
  ``tb/afb_madi_tb.sv`` on ``afb_madi`` alone: it holds a queue's ``mq_ready`` low, so that the
  ninth subframe finds the queue full, and checks the eight queued subframes, the abort marker, the
  dropped rest of the frame, the next frame whole, a ``link_overflow`` pulse as the ninth subframe
  ends and none after the queue is read again, and ``link_aligned`` held high. It also sends an
  invalid symbol in frame (subframes, then an abort) and one just after a sync pair while aligned
  (no marker).

On the RTL before commit 9c136a7 the new ``test=madi_errors`` fails at the first burst, because link
1's queue overflows while the writer fills link 0's short frames::

    ERROR at 78319.172 ns (core edge 10966): madi link 1 index 18 at edge 10963 returned 00000000,
      expected one of: frame 10 81adcfb7/ffffffff [9961,10375]  frame 11 858aef51/ffffffff [10861,11275]
    ERROR at 485540.222 ns (core edge 67984): link 1 frame 52, complete at edge 47761, was not read back
      at indices 0000000006740000
    ERROR at 508480.222 ns (core edge 71196): AHB read 018 [71180,71198]: link 1 queue overflow at
      specified rates
    BENCH FAIL: 583 errors

and the unit bench fails on the old ``afb_madi``, which kept the frame open after the drop::

    ERROR at cycle 1478: link 0 gave 1a104d5ae2 where an abort marker was due

``signoff run signoff/afb.toml --only design,bench,coverage,mutants`` on commit 9c136a7 with this
bench::

    PASS  bench        16 of 16 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 605 s
            note: survivor 1 (all): rtl/afb_port_sampler.v:51: g_sampler[14].u_sampler.word0 is never reset
            note: survivor 19 (all): rtl/afb_lane.v:644: '~rst_n' inverted in 'busy | ~rst_n', in the logic
              of g_lane[1].u_lane.u_loop_gate.enable
            note: survivor 91 (control): rtl/afb_madi.v:170: u_madi.g_link[1].in_frame_q stuck at 1 in
              'invalid_event & in_frame_q', in the logic of u_madi.g_link[1].abort_event
            note: survivor 92 (control): rtl/afb_madi.v:256: u_madi.g_link[0].subframe_event stuck at 1 in
              'subframe_event & (pending_q | full)', in the logic of u_madi.g_link[0].drop

.. list-table::
   :header-rows: 1

   * - bench and RTL
     - main draw
     - control draw
     - lines
     - branches
   * - commit 58b4287
     - 26 of 30
     - 19 of 20
     -
     -
   * - this bench, RTL of 9c136a7
     - 28 of 30
     - 18 of 20
     - 97.5% (987 of 1012)
     - 96.1% (446 of 464)
   * - the same with ``afb_madi_tb`` as an extra bench
     - 28 of 30
     - 18 of 20
     - 98.4% (996 of 1012)
     - 97.2% (451 of 464)

The survivor of the interrupt synchronizer's first stage (mutant 15) is now caught by
``test=resets``. The survivor in link 1's zero fill is gone with the fill. The unit bench adds
coverage but no caught mutant, because mutants are placed in the flattened ``afb`` and the unit
bench instantiates ``afb_madi`` from its own file. Applied by hand to a copy of ``afb_madi.v``,
mutants 91 and 92 both fail it (an unexpected abort marker, and 113 overflow pulses starting
before the dropped subframe ended).

Survivors
---------

Each survivor below was also compared at the ports: the bench was built on the mutated netlist of
this draw and printed every router request and response, the interrupt at each response and every
AHB transfer with its data. For ``test=workload``, ``test=rates32``, ``test=aes_errors``, both
``test=resets`` runs and a run of 40 core resets with 16 lines locking, the traces of mutants 1 and
19 are identical to the unmutated design's, and so are those of mutants 91 and 92 for both
``test=madi_errors`` runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - survivor
     - why no run of ``afb_tb`` catches it
   * - 1: sampler ``word0`` never reset
     - After a core reset the lanes visit their ports from the second cycle of the first round,
       before ``word0_load`` first writes word 0 at the end of round cycle 15, so the word left from
       before the reset does reach the lane. The earlier record (the word is written again before a
       lane first reads it) was therefore wrong. The word meets only contexts that the reset
       invalidated, which start in acquire, and the comparison shows that it changes nothing: over
       40 core resets the lock of port 14, polled through ``PORT_LOCK``, came on the same cycle with
       and without the mutant, and no other output differed.
   * - 19: lane loop clock gate open in idle cycles, closed in reset unless the lane is busy
     - In silicon the asynchronous reset clears the loop registers without a clock, so the gate's
       state in reset changes nothing. Outside reset the extra loads land in idle cycles, and the
       lane schedule swaps each port's context into the loop at the start of its visit, so what the
       extra loads leave there is replaced before it is advanced or written back.
   * - 91: abort marker for an invalid symbol while aligned (control draw)
     - Equivalent at the ports. While the decoder is aligned it has dropped every subframe since
       the sync pair, so the writer holds no partial frame of the link, and an abort leaves the
       CRC state alone. The unit bench catches it (the marker appears on ``mq_data1``).
   * - 92: subframe drop while the queue is full with no subframe arriving (control draw)
     - Not reachable at the specified rates: a link's queue never fills, so ``drop`` is zero with
       or without the mutant. A transceiver faster than specified could fill it, but no run of
       ``afb_tb`` drives one. The unit bench catches it (overflow pulses before the ninth subframe
       ends).

Survivors 1 and 19 are taken as equivalent on the plan's lane schedule and on the comparison runs.
No proof of either was run, and the sign-off command's own proof left both undecided. Since the
recovery lane mends the first round after a core reset writes back no context, so the word that
survivor 1 leaves from before the reset reaches no stored state at all.

Recovery lane mends
-------------------

The lane mends of commits 6c54cd5 and e41a0a2 moved the draw where the lane's text changed.
``signoff run signoff/afb.toml --only bench,coverage,mutants`` with the RTL of e41a0a2:

.. list-table::
   :header-rows: 1

   * - bench
     - main draw
     - control draw
     - survivors
   * - before the new cases (commit 9efea8a's bench)
     - 27 of 30
     - 17 of 20
     - 1, 18, 20; 91, 92, 95
   * - with the new cases (commit 50558b8's bench)
     - 27 of 30
     - 18 of 20
     - 1, 18, 20; 91, 92

Own bench alone: 97.6% of lines and 96.2% of branches (98.5% and 97.3% with the MADI unit bench).
Survivors 1 and 20 are the earlier survivors 1 and 19 at their new numbers.

Survivor 95 (a ``CS_RELEASE`` write that leaves capture 9 of lane 3 held) is now caught:
``test=workload`` releases captures 10, 16, 30, 42, 47 and 55, at least one in every lane, and
each must capture the next block. The same change planted by hand in a copy of the RTL fails that
run.

Survivor 18 stays. It removes the return to armed of capture 4 of lane 3 (the X capture of port
21) when a missing preamble was declared at a Y of that port. Search then finds an X, whose block
position is unknown (255), or a Z, which starts a block, and the capture's next subframe returns it
to armed or restarts it on its own, so the mutant changes no output. A probe in ``test=aes_errors``
showed the position of that next subframe at 255 after every missing preamble at a Y. The new case
in ``test=aes_errors`` (a missing preamble at an X in mid-block on ports 1, 6, 17, 21 and 24)
catches the same change applied to every capture of lane 3, where the Y capture keeps capturing
across the search. No proof of the equivalence was run, and the sign-off command's own proof left
it undecided.
