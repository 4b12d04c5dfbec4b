Mutants
=======

``signoff run signoff/afb.toml --only mutants`` on the bench of commit 58b4287. The first run, on
the bench of commit b929289, caught 22 of the 30 mutants of the main draw (the bar is 26) and 17 of
the 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 368 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The survivors pointed at cases that no run made: a Y subframe with no X before it on a port that
had completed frames (the writer's in-frame flag), a CRC error flag carried across a loss of lock,
the core reset bypass in test mode, capture after a relock with the block position unknown, and a
long run while in search. The bench now makes each of them (``test=aes_errors`` and a
``test=resets`` run in test mode), and the second run caught 26 of 30 and 19 of 20::

    PASS  mutants      2 of 2 items passed, 244 s

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run catches it
   * - sampler ``word0`` never reset
     - the word is written again before a lane first reads it
   * - lane loop clock gate open in idle cycles
     - a context is always swapped in before it is used, so the extra loads change nothing
   * - first stage of the interrupt synchronizer never reset
     - ``ahb_irq`` can show the interrupt state one fabric cycle earlier after a fabric reset; the
       specification gives only a maximum delay
   * - link 1's fill ends early
     - needs a frame with a gap in its indices, which only a queue overflow can make, and the
       specification leaves the data undefined then
   * - abort sent for an invalid symbol while aligned (control draw)
     - the writer holds no partial frame in that state, and an abort leaves the CRC state alone

The main draw passes exactly at its bar, so a later draw with one more survivor of these kinds
fails it. Queue overflow is not modelled by the bench: an overflow bit in ``LINK_ERROR`` counts as
an error.
