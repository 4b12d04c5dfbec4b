Fifth pass and the release builds
=================================

The fourth run was signed off on a database put together from stages of three commits. This record
covers the changes made after it, the fifth pass that tested them, the first release build, and the
sixth pass: the placement inside the ECOs, the release build of commit b5e7c0c, and release 1.0,
the build of commit 84d73d4 that the README's targets table reports. The last section records the
runs that wrote release 1.1's record.

Changes after the fourth run
----------------------------

- MADI isolation (``doc/design_review.rst``, P2 to P4). A frame start completes a MADI frame in one
  cycle, and the indices that the frame did not write read as zero words through a readable mask
  in the router read path, so the writer never holds the checker. A subframe dropped at a full
  queue discards its frame. The writer keeps the entry's index decoded beside it, since the mask
  update read -0.47 ns at global route with the decoder in front of it (commit 9c136a7).
- Decoupling. ``flow/afb/decap.tcl`` places 400 pF of decoupling cells before detailed routing
  (``doc/plan.rst``, Decoupling).
- Thread count. ``NUM_CORES`` is pinned at 8 in the Makefile and in the flow's configuration; a
  value on the command line is ignored.
- B stepping. ``make b-eco`` runs ``flow/afb/eco_b.tcl`` on A's routed database as the flow variant
  ``b`` and counts the changed cells against the 3% allowance (``scripts/eco_changes.tcl``).
  ``scripts/compare_frozen.tcl`` compares the macros and the supply shapes of the two databases.
- Views. ``make views VIEW_VARIANT=base|b`` builds the hand-off views and reads them back
  (``doc/integration.rst``, Views).

Repeatability
-------------

The fifth pass (a clean clone of commit f8b30e2) and the first release build (a clean clone of
commit 86e9bb1, stopped during its route ECO) ran the same flow inputs up to the route ECO. Their
synthesized netlists are equal but for the clone's path in the source attributes, and every one of
the 63,847 instances of ``5_2_route.odb`` has the same master, place and orientation in both.

Fifth pass
----------

``make signoff`` in a clean clone of commit f8b30e2 (A only, as that commit's Makefile had it). The
route ECO read +0.175 ns of setup and -0.073 ns of hold on the routed design and ended its second
round at +0.215 and +0.013 ns (the flow's view, the kit's Liberty). The sign-off run::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 19 pins over; worst g_lane[0].u_lane.mem_wmask[36]$_SDFF_PP1_/D 2.352 ns (at most 1.2)
            fail slew/func/typ_1p20V_25C: 4 pins over; worst g_lane[0].u_lane.u_ctx_sram.u_macro/A_BM[36] 0.8306 ns (at most 0.476)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 174.86 ps (at most 150), u_madi.symbol_q[9]$_DFF_PN0_/CLK; 2 of 8220 pins over
    SIGNOFF FAIL afb (not signed off): 27 passed; failed: clocks, electrical, record

The record check failed only because the figures moved with the changes (setup +0.322 ns against
+0.171, 43,001 timed endpoints against 41,867, wire 3.30 m against 3.40 m). Every other check passed:
DRC (0 markers, with the decoupling cells), LVS, equivalence, gate-level simulation, mutants (27 of
30, 18 of 20 in control logic) and IR drop (0.085%, 1.02 mV). The own checks passed: scan shift
through all 8 chains (8,220 flops, 0 wrong bits), the four-state reset run, the layout figures and
TopMetal2.

Causes. The route ECO's second round rerouted one net of lane 0's bit-mask write (``_63243_`` to
``mem_wmask[36]`` and the SRAM's ``A_BM[36]`` and ``A_BM[37]``) to 2.35 ns, and the stage had no
third round to repair it; the round's report lists it::

    eco round 2:
    g_lane[0].u_lane.mem_wmask[36]$_SDFF_PP1_/D    1.200    2.355   -1.155 (VIOLATED)
    g_lane[0].u_lane.u_ctx_sram.u_macro/A_BM[36]    0.595    1.428   -0.833 (VIOLATED)

The clock slew is at two registers that the tree hung straight from upper nets:
``u_madi.symbol_q[9]`` sits 310 um from ``clkbuf_6_4__f_core_clk_regs``, which also drives four leaf
buffers, and ``g_lane[1].u_lane.bits_head_entry[2]`` is alike. At the slow corner they read 0.215
and 0.202 ns, and no other register clock pin reads over 0.18 ns.

Fixes (commit 9cf2dae). The route ECO runs up to three rounds, and in each it gives a register whose
clock pin is over 0.17 ns at the slow corner a clock buffer (``sg13g2_buf_8``) of its own beside it.
On the fifth pass's database the second step finds exactly the two registers.

Worst paths
-----------

``make worst-paths`` on the fifth pass's database with its sign-off parasitics, timed with the
kit's Liberty, which reads the worst setup 0.107 ns and the worst hold 0.026 ns below the sign-off
report (which reads the platform's copy). The five worst setup paths (slow corner, ``func``):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - what dominates
   * - +0.215
     - ``u_router.request_channel[2]``
     - ``u_writer.u_fb_madi1`` ``B_MEN``
     - 7 buffers take 60% of the 5.21 ns data path, and the SRAM's clock is 0.94 ns early
   * - +0.240
     - ``g_lane[1].u_lane.event_sub``
     - ``g_lane[1].u_lane.g_bits[3]`` clock gate enable
     - the launching flop's clock to output (0.75 ns, 13%)
   * - +0.250
     - ``g_lane[1].u_lane.event_sub``
     - ``g_lane[1].u_lane.g_bits[7]`` clock gate enable
     - as above
   * - +0.270
     - ``u_router.request_channel[1]``
     - ``u_writer.u_fb_madi1`` ``B_ADDR[6]``
     - 6 buffers take 45% of the data path, and the SRAM's clock is 0.94 ns early
   * - +0.271
     - ``u_router.request_channel[1]``
     - ``u_writer.u_fb_madi0`` ``B_ADDR[6]``
     - as above

The five worst hold paths (fast corner, the same in ``func`` and ``shift``):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
     - what dominates
   * - +0.013
     - ``u_checker.issue_entry_q[24]``
     - ``u_checker.fetch_entry_q[24]`` scan data
     - the capture clock is 0.157 ns after the launch clock
   * - +0.015
     - ``u_checker.issue_entry_q[24]``
     - ``u_checker.fetch_entry_q[24]`` D
     - as above
   * - +0.019
     - ``u_checker.issue_entry_q[18]``
     - ``u_checker.fetch_entry_q[18]`` scan data
     - the capture clock is 0.080 ns after the launch clock
   * - +0.020
     - ``g_lane[1].u_lane.bits_count[0]``
     - ``g_lane[1].u_lane.bits_head_entry[8]`` scan data
     - the capture clock is 0.151 ns after the launch clock
   * - +0.022
     - ``u_checker.issue_entry_q[18]``
     - ``u_checker.fetch_entry_q[18]`` D
     - as above

The setup paths into the frame buffers pay for the SRAM clock advance and for the fanout buffers
of the read address. The hold paths are flop to flop with no logic, and their margin is lost to
the late ``fetch_entry_q`` branch (``clksplit_69``, ``doc/plan.rst``, Timing budget). If more
margin were needed, the first thing to try is placing the split buffers on their driver's side of
their group, which takes the 0.16 ns out of the capture clock of the worst hold paths and the
1.22 ns out of the worst path skew. The B stepping needs 20 ps more hold margin than A's +0.039 ns
at sign-off; its ECO adds hold buffers instead, since the tree is frozen.

B stepping on the fifth pass's database
---------------------------------------

``make b-eco`` and ``make views VIEW_VARIANT=b`` at commit 86e9bb1, on the fifth pass's routed A
database, then ``signoff run signoff/afb_b.toml --release``. The ECO took 63 minutes for its three
rounds and changed 204 cells: 86 added (36 ``sg13g2_buf_1``, 13 ``sg13g2_buf_2``, 2
``sg13g2_buf_4``, 16 ``sg13g2_dlygate4sd3_1`` and 19 antenna diodes), 118 resized, none moved or
removed. That is 0.40% of the 50,467 standard cells of the start (filler and decoupling cells left
out), against an allowance of 3% (1,514 cells). Its rounds, in the flow's view::

    eco A as routed, B's constraints:   setup +0.215   hold -0.007
    eco round 1:                        setup -0.160   hold +0.012
    eco round 2:                        setup -0.319   hold +0.020
    eco round 3:                        setup -0.425   hold +0.020

The sign-off run of B passed ``frozen`` (clock tree, ports, pins, pin order, outline and logic
unchanged since A), ``equiv`` (B's netlist against A's final netlist), hold at 60 ps in every mode
and corner, ``lvs``, ``structure``, ``bench`` and ``coverage``, and failed three items::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 21 pins over; worst place22458/A 1.963 ns (at most 0.9)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.1791 ns, g_lane[3].u_lane.fetch_slot_q[0] to stage_two[3]; 4 of 17497 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 175.69 ps (at most 150), u_madi.symbol_q[9]/CLK

The clock slew is A's (its fix is in the route ECO of commit 9cf2dae, which B inherits from A's
database). The slew and setup misses come from the ECO itself, and its round reports show why they
stay: the same pins are listed after every round. ``repair_design`` in the ECO warns
``EST-0027 no estimated parasitics. Using wire load models``: it does not use the extracted SPEF
that the session has read, so it never sees the load of these long nets (``wire28470``, a
``sg13g2_buf_1`` 567 um from ``place22458``). Allowing repairs to change a cell's footprint was
tried first: a rerun of the ECO with ``MATCH_CELL_FOOTPRINT`` off gave the same first round to the
picosecond, so that setting was reverted. Setup repair runs without buffering and can't take the
hold buffers' delay back out. The next attempt gives ``repair_design`` parasitics it reads, by
``estimate_parasitics -global_routing`` inside the incremental global route, or buffers each pin
that the extracted timing shows over its limit, as the ECO already does for SRAM inputs. The
decoupling cells fill the free rows where the drop is highest, so new cells are also legalized
further from where the repair put them. B is not signed off.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record STEPPINGS=a`` in a clean clone of commit ae6cf38, with the
route ECO of commit 9cf2dae. Up to the route ECO it repeats the fifth pass. The route ECO gave the two
slow registers a clock buffer each in its first round and one more in its third, took 52 minutes
for three rounds, and ended at +0.215 ns of setup and +0.013 ns of hold in the flow's view. Its
last report still lists seven pins over their slew limit::

    eco round 3:
    g_lane[0].u_lane.u_ctx_sram.u_macro/A_BM[36]    0.595    1.188   -0.592 (VIOLATED)
    place24732/A                            1.200    1.448   -0.248 (VIOLATED)
    _46988_/Y                               1.200    1.441   -0.241 (VIOLATED)
    place24736/A                            1.200    1.313   -0.113 (VIOLATED)
    place24731/A                            1.200    1.247   -0.047 (VIOLATED)
    g_lane[0].u_lane.mem_wmask[36]$_SDFF_PP1_/SCD    1.200    1.214   -0.014 (VIOLATED)

These are the nets that ``repair_design`` does not see for the reason given for B above: the
2.35 ns net of the fifth pass went, but ``place24732/A`` was at 1.448 ns after every round of
both builds. A session on the fifth pass's database showed it directly. With the extracted SPEF
read, ``repair_design`` reported 9 slew violations repaired (one cell resized) and left
``place24732/A`` at 1.448 ns; with placement estimates and the fitted wire RC the same pin reads
0.432 ns, so the repair has no view in which that pin fails. Why the extracted net is three times
slower than its estimate (a detour or the layer it took) was not analysed. Commit b1679b5 therefore
has the route ECO give each net whose extracted slew at a load is over 1.08 ns (the limit less
10%) a ``sg13g2_buf_8`` beside its driver that takes all its loads. One ECO round with that step on
the fifth pass's final database (flow variant ``a4``, 28 minutes) buffered 9 nets, and its extracted
report listed no pin over its slew, capacitance or fanout limit, with setup at +0.216 ns and hold at
+0.013 ns in the flow's view. It has not yet been run in a clean build, nor in the B ECO, which
takes it with a limit of 0.81 ns.

The build's own checks passed: A's views built and read back with the committed pin order, the
four-state reset run, scan shift through all 8 chains (8,220 flops, 0 wrong bits), the layout
figures (hold buffers 2.01% of cell area, ``core_clk`` flip-flop skew 1.55 ns at the slow corner)
and TopMetal2. Its sign-off step did not run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` had passed ``--release`` and ``--record`` together, which the command refuses.
The Makefile now runs release runs by default and recording runs with ``SIGNOFF_ARGS=--record``.
A recording run, ``signoff run signoff/afb.toml --record`` from a clean clone of commit e9506a8
(the same configuration and bench, with the pending list of this record) on the release build's
database, followed. The build's sign-off verdict is below if it arrived before this record was written.

The recording run (``signoff run signoff/afb.toml --record``, 34 minutes)::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
          fail slew/func/slow_1p08V_125C: 8 pins over; worst g_lane[0].u_lane.u_ctx_sram.u_macro/A_BM[36] 1.182 ns (at most 0.5952), place24732/A 1.447 ns (at most 1.2) [open: ...]
    SIGNOFF OPEN afb (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - release build
   * - setup, slow corner, ``func`` (ns)
     - +0.322
     - +0.322
   * - hold, fast corner (ns)
     - +0.039
     - +0.035
   * - pins over their slew limit, slow corner
     - 19 (worst 2.352 ns)
     - 8 (worst 1.447 ns, and 1.182 ns on an SRAM pin)
   * - register clock pins over 150 ps at typical
     - 2
     - 0
   * - cell area (um2)
     - 968,627
     - 968,734
   * - power on the workload (mW)
     - 58.29
     - 58.31
   * - IR drop
     - 0.085%
     - 0.085%

``runs/signoff.csv`` holds the recording run's figures. The clock fix closed its item, the third
round removed the 2.35 ns net, and the slew that is left is the ``repair_design`` blind spot
described above, which commit b1679b5 addresses.

Sixth pass: placement inside the ECOs
-------------------------------------

Clean build of a250996 (stopped). ``make signoff SIGNOFF_ARGS=--record STEPPINGS=a`` in a clean
clone of commit a250996, with the extracted-slew buffering of commit b1679b5. The route ECO read
+0.175 ns of setup and -0.073 ns of hold on the routed design. Its first round ended at +0.215 and
-0.026 ns, with lane 0's context SRAM pin ``A_BM[36]`` at 1.270 ns (limit 0.595 ns), and its
second at +0.215 and +0.008 ns with::

    g_lane[0].u_lane.mem_wmask[36]$_SDFF_PP1_/D    1.200    2.193   -0.993 (VIOLATED)
    g_lane[0].u_lane.u_ctx_sram.u_macro/A_BM[37]    0.595    1.535   -0.940 (VIOLATED)

The cause is in the placement, not in the repair. The ECO had resized the flop
``g_lane[0].u_lane.mem_wmask[36]`` from ``sg13g2_sdfrbpq_1`` to ``_2``, and the legalizer, with
every older cell locked and the decoupling cells filling the free rows, put it at (597.60, 291.06),
212 um above its place at (597.60, 79.38). Its D input now comes 210 um from ``_63243_``
(140 fF of wire), and its scan input from ``mem_wmask[37]``, whose Q also drives the SRAM.
The fifth pass's and the release build's final databases have the same flop at the same place
(read from their ``6_final.odb``), so this is also the cause of the ``A_BM[36]`` slew of both. The
build was stopped in its third round, which had no way to bring the flop back.

Changes (commits 84de81e to 968d419):

- ``afb_eco_place_new`` (``flow/afb/eco_common.tcl``) places each new, resized or moved cell
  itself before the legalizer: on a free stretch of a row within 10 um, else one that only
  decoupling cells cover (which go), then the same within 40 um, then at its own place with up to
  8 (then 60) neighbours in its row shifted by its width and the nearest decoupling cells on that
  side removed, and last on a stretch within 150 um. The clock tree's buffers and gates are never
  shifted (a trial that shifted 11 of them failed B's ``frozen`` clock_tree item). Letting the
  legalizer move the decoupling cells instead moved 13,636 cells 100 mm in all and up to 513 um;
  letting it move the neighbours of each new cell pushed some 143 um. On the database of the
  release build of ae6cf38 one B round placed its 229 cells this way (106 on a free stretch, 104
  on a cleared one, 21 by shifting 153 neighbours) and removed 200 decoupling cells, and the
  legalizer then moved nothing.
- The B ECO called ``remove_fillers``, which also removes the decoupling cells, since the kit's
  LEF makes them ``CORE SPACER``: the fifth pass's B database had none of A's 13,407. It now
  removes the ``sg13g2_fill_*`` cells alone.
- Both ECOs give every net a placement estimate under the SPEF. A net that a repair makes or
  changes is then estimated from its placement; before, it had no parasitics at all, and the B
  trial's ``sg13g2_buf_1`` on a 567 um wire came from that. Nets the repairs do not touch keep
  the extracted parasitics (the worst setup and hold read the same to the picosecond with and
  without the estimate underneath).
- SRAM input pins over 0.5 ns get their buffer first in each round, while their nets still have
  extracted parasitics; the slew buffers of ``afb_eco_slew_nets`` take at most 6 loads each
  (the kit's fanout limit is 8, and antenna repair adds diodes to a new net later).
- The B ECO repairs hold with 40 ps of margin over its 60 ps uncertainty. A trial with 20 ps ended
  at -0.001 ns in the flow's view, although the sign-off run of that trial passed hold.

Release build of b5e7c0c
------------------------

``make signoff SIGNOFF_ARGS=--record`` (both steppings, recording runs) in a clean clone of commit
84de81e, started at 09:59 with an empty ``build/``. Before any step that reads them had run, the
clone was moved forward three times, and each move changed only files that the steps run so far do
not read: to a04d123 (``flow/afb/eco_b.tcl``) at 10:08, to 968d419 (``flow/afb/eco_common.tcl``,
read by the two ECOs alone) at 10:16, and to b5e7c0c (``signoff/pending``, read by the sign-off
runs) at 10:26, while detailed routing ran and before the route ECO began at 10:43. Every file
that the build read is therefore that of b5e7c0c, and a clean build of b5e7c0c runs the same
steps on the same files, with one exception: B's sign-off run read a pending list with one row
more, copied into the clone before that run began (B, below).

A. The flow took 80 minutes to GDS. The route ECO read +0.175 ns of setup and -0.073 ns of hold on
the routed design (the flow's view) and took 34 minutes::

    round 1: 22 SRAM input pins, 2 register clock pins and 27 nets buffered; 54 new or resized
             cells placed (18 on a free stretch, 26 on a cleared one, 10 by shifting 123 cells),
             61 decoupling cells removed; 459 nets routed again
             -> setup +0.250, hold +0.007; four pins up to 1.213 ns over 1.2 ns, one fanout of 10
    round 2: 87 nets routed again -> setup +0.248, hold +0.007; no pin over a slew, capacitance or
             fanout limit
    round 3: nothing to repair

The sign-off run (``signoff run signoff/afb.toml --record``, 31 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS afb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.356 ns (slow corner, ``func``), hold +0.036 ns (fast corner), 58.28 mW on the workload
(20.80 mW in the clock), cell area 969,621 um2, 32,764 logic cells and 8,220 flops, IR drop 0.086%
(1.03 mV), 0 DRC markers, 93.3% of the mutants (28 of 30) and 90% in control logic. The build's
own checks of A passed: the views built and read back with the committed pin order, the
four-state reset run, scan shift through all 8 chains (8,220 flops, 0 wrong bits), the layout
figures (hold buffers 2.01% of cell area, ``core_clk`` flip-flop skew 1.553 ns at the slow corner)
and TopMetal2. ``runs/signoff.csv`` holds the run's figures.

B. The B half (``make signoff-b``, on A's routed database as the build left it) began at 11:24.
The B ECO read A's database at B's constraints as +0.248 ns of setup and -0.013 ns of hold (the
flow's view, with the 60 ps uncertainty) and took 86 minutes::

    round 1: 51 nets buffered for slew; 281 new or resized cells placed (123 on a free stretch,
             136 on a cleared one, 22 by shifting 144 cells), 250 decoupling cells removed;
             1,045 nets routed again -> setup +0.267, hold +0.023; pins up to 1.024 ns over 0.9 ns
    round 2: 33 cells placed, 25 decoupling cells removed; 322 nets -> setup +0.269, hold +0.022;
             four pins up to 0.938 ns
    round 3: 16 cells placed, 8 decoupling cells removed; 183 nets -> setup +0.268, hold +0.021;
             no pin over its slew or capacitance limit, and one over its fanout limit:
    fanout28436/X                             8     11     -3 (VIOLATED)

``repair_design`` had left that buffer 8 loads, 6 cells and 2 antenna diodes, and the third round's
antenna repair added 3 diodes to its net after the repair; the ECO ends after three rounds, so
nothing repaired it. A row for it went into ``signoff/pending`` before B's sign-off run began.

The ECO changed 593 cells, 1.17% of the 50,504 standard cells of A's database (filler, decoupling
cells and macros left out), against the allowance of 3% (1,515 cells): 248 added (123
``sg13g2_dlygate4sd3_1``, 68 ``sg13g2_buf_8``, 15 ``sg13g2_buf_4``, 16 ``sg13g2_buf_2`` and 26
antenna diodes), 108 resized, 237 moved (shifted by the placement above), none removed. It removed
283 of A's 13,340 decoupling cells and moved none. B's own checks passed: B's views built and read
back with the committed pin order, scan shift on B's netlist through all 8 chains (8,220 flops, 0
wrong bits), the layout figures (hold buffers 1,317 cells, 2.21% of cell area; ``core_clk``
flip-flop skew 1.560 ns at the slow corner), TopMetal2, and ``scripts/compare_frozen.tcl`` (9
macros in place, 53,925 supply shapes unchanged). The four-state reset run is the RTL's and is the
same for both steppings.

The B sign-off run (``signoff run signoff/afb_b.toml --record``)::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net28436 on Metal3 at
            g_lane[1].u_lane.u_event_gate.u_cell/SCE (ratio 487.82, at most 200.00)
    FAIL  electrical   19 of 20 items passed
            fail pending/fanout/*: nothing fails under the pending row afb_b:electrical:fanout/*: remove the row
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL afb_b (not signed off): 28 passed; failed: antenna, electrical; not applicable: rebuilt, levels, faults, record

B is not signed off. Setup +0.376 ns, hold +0.054 ns with the 60 ps uncertainty, every pin within
its slew, capacitance and fanout limit, 58.35 mW, cell area 974,150 um2, IR drop 0.087% (1.04 mV),
0 DRC markers. The two failures:

- The antenna net is ``fanout28436``'s above. Each of the third round's three antenna passes found
  it, added one diode and routed it again, and the loop (``afb_eco_route``) then ends without a
  last check, so the ECO passed it on. ``signoff/pending`` now lists it with its figure.
- Sign-off counts no antenna diode in a fanout (its fanout item passed on every corner), so the row
  for the fanout above, written into the pending list before this run, was stale and failed the
  check as such. It is gone.

The next B build repeats the antenna repair until ``check_antennas`` is clean and lets the ECO
fail when it is not. ``runs/signoff.csv`` holds this run's figures for ``afb_b`` beside A's.

Release 1.0: the build of 84d73d4
---------------------------------

Commit 84d73d4 changes the ECOs' antenna loop (``afb_eco_antennas`` in ``flow/afb/eco_common.tcl``)
and nothing else that the build reads, apart from the now empty ``signoff/pending``. Repair and
routing repeat until ``check_antennas`` finds no net (six passes at most). From the second pass on,
each new diode of a net that still breaks the rule is put beside the nearest violating gate:
``afb_eco_place_new`` finds it a site there and clears decoupling cells when it must. Every net
this touches is routed again. Each ECO ends with ``check_antennas`` on its final database and
writes the count. ``make eco-antennas`` fails unless that count is 0; ``make signoff`` and
``make b-eco`` call it.

Before the build, the loop ran alone (``make eco-antennas-alone``,
``tests/cases/eco_antennas_alone.tcl``) on a copy of the B database of the build of b5e7c0c as the B ECO left it (its ``5_2_eco.odb``):

- With no pass (``ANT_PASSES=0``), the count was 1 (net28436), and ``make eco-antennas`` failed on
  it.
- With one pass (``ANT_PASSES=1 ANT_FIRST_BESIDE=1``), the new diode (ANTENNA_143) went from 58 um
  away to the event gate's place. The placement put it on a free stretch 25.3 um (Manhattan) from
  there. The net then routed with 0 routing violations, and ``check_antennas`` found no net.

The build: one ``make signoff`` (release runs: ``signoff run --release`` on both configurations) in
a clean clone of 84d73d4 with an empty ``build/`` and an empty ``HOME``. Started at 14:13, ended at
17:47 (3 hours 34 minutes), ``make signoff`` exit status 0.

During its first two hours a ``make signoff-b`` of the same commit ran beside it, on the A database
of the build of b5e7c0c, as a preview of the B half (below). The two shared the machine's 15 cores
with 8 threads each, so the times below are longer than the earlier build's.

A. Up to the route ECO, the flow repeated the build of b5e7c0c: the same total wire length in each
of the first three routing reports. GDS at 15:57. The route ECO (15:06 to 15:53) took the same three rounds, with the
same counts, as in that build:

- round 1: 459 nets routed again; antenna pass 1 found 6 nets and left none;
- round 2: 87 nets; one antenna net, repaired in one pass;
- round 3: nothing to repair.

The final database's checksum differs from that build's; the ECO now also calls
``global_connect`` after each antenna pass and writes its antenna reports, and which of these
changes the file was not examined. The sign-off figures below equal that build's.
``antenna nets left: 0``.

The sign-off run (``signoff run signoff/afb.toml --release``, 15:57 to 16:18)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS afb: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup (slow corner, ``func``)
     - +0.356 ns
   * - Setup (``shift``)
     - +5.232 ns
   * - Hold (fast corner)
     - +0.036 ns
   * - Power on the workload
     - 58.28 mW, of which 20.80 mW in the clock
   * - Cell area
     - 969,621 um2
   * - Logic cells
     - 32,764
   * - Flip-flops
     - 8,220
   * - Utilization
     - 70.3%
   * - IR drop
     - 0.086% (1.03 mV)
   * - DRC markers
     - 0
   * - Mutants killed
     - 28 of 30 (93.3%); 90% in control logic
   * - Line coverage
     - 97.5%
   * - Branch coverage
     - 96.1%

A's own checks passed:

- the views built and read back with the committed pin order;
- the four-state reset run;
- scan shift through all 8 chains (8,220 flops, 0 wrong bits);
- the layout figures: hold buffers 1,194 cells, 2.01% of cell area; ``core_clk`` flip-flop skew
  1.553 ns at the slow corner;
- TopMetal2.

The clock insertion figures of A's views equal those of the build of b5e7c0c (the same
``clock_latency.txt``).

B. The B half (``make signoff-b``) began at 16:02. The B ECO took 78 minutes to 17:20. It read A's
database at B's constraints as +0.248 ns of setup and -0.013 ns of hold. These are the flow's
view, with the 60 ps uncertainty. The rounds::

    round 1: 51 nets buffered for slew; 281 new or resized cells placed (123 on a free stretch,
             136 on a cleared one, 22 by shifting 144 cells), 250 decoupling cells removed;
             1,045 nets routed again; antenna pass 1: 7 nets, 14 diodes; pass 2: 1 net
             (cs_rd_data[61]), its diode moved 7.56 um to its gate; no net left
             -> setup +0.267, hold +0.023
    round 2: 33 cells placed, 25 decoupling cells removed; 322 nets; antenna: 4 nets, 8 diodes,
             none left -> setup +0.269, hold +0.022
    round 3: 16 cells placed, 8 decoupling cells removed; 183 nets; antenna: 1 net, 2 diodes,
             none left -> setup +0.268, hold +0.022; no pin over a slew, capacitance or
             fanout limit
    antenna nets left: 0

The ECO changed 592 cells, 1.17% of the 50,504 standard cells of A's database, against an
allowance of 3% (1,515 cells). Filler, decoupling cells and macros are left out of that base.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Added
     - 247: 123 ``sg13g2_dlygate4sd3_1``, 68 ``sg13g2_buf_8``, 15 ``sg13g2_buf_4``, 16 ``sg13g2_buf_2``, 25 antenna diodes
   * - Resized
     - 108
   * - Moved
     - 237
   * - Removed
     - 0

The ECO also removed 283 of A's 13,340 decoupling cells and moved none; these are outside the
count.

B's own checks passed:

- B's views built and read back with the committed pin order;
- scan shift on B's netlist through all 8 chains (0 wrong bits);
- the layout figures: hold buffers 1,317 cells, 2.21% of cell area; ``core_clk`` flip-flop skew
  1.560 ns at the slow corner;
- TopMetal2;
- ``scripts/compare_frozen.tcl``: 9 macros in place, 53,925 supply shapes unchanged.

The B sign-off run (``signoff run signoff/afb_b.toml --release``, 17:25 to 17:46)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS afb_b: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup (``func``)
     - +0.376 ns
   * - Setup (``shift``)
     - +5.231 ns
   * - Hold, with the 60 ps uncertainty
     - +0.055 ns
   * - Power
     - 58.35 mW, of which 20.82 mW in the clock
   * - Cell area
     - 974,144 um2
   * - Logic cells
     - 33,259
   * - Utilization
     - 70.5%
   * - IR drop
     - 0.087% (1.04 mV)
   * - DRC markers
     - 0

B's clock insertion figures equal those of the build of b5e7c0c.

The preview. It ran the same ECO on the A database of the build of b5e7c0c (``make signoff-b`` with
the default ``--release``, 14:13 to 16:02), and gave the same counts:

- 592 changed cells;
- the same antenna passes;
- ``SIGNOFF PASS afb_b: 31 passed``, with setup +0.376 ns and hold +0.055 ns.

A release run does not write ``runs/signoff.csv``. During the build, the file held the figures
of the recording runs of the build of b5e7c0c. B's rows there came from the run that failed on the
antenna net, and this build's figures were within 1% of them (hold +0.0548 ns against +0.0544 ns),
so its ``record`` items passed.

After the build, a recording run (``signoff run signoff/afb_b.toml --record``) ran on this
build's B database, 18:11 to 18:44. It gave ``SIGNOFF PASS afb_b: 30 passed`` (``record`` is not
applicable in a recording run) and renewed B's rows in ``runs/signoff.csv``. A's rows stay those
of the build of b5e7c0c, whose A figures this build repeated.

Release 1.1
-----------

Release 1.1 carries the balanced clock tree and the spare cells (``doc/plan.rst``, Clocking and
Spare cells), Liberty views taken from the netlist with its SPEF (``doc/integration.rst``), and
the MADI decoder's place in the plan and the floorplan check. The RTL and the test bench are those
of release 1.0.

The record
~~~~~~~~~~

``runs/signoff.csv`` holds figures of one database, which the release build must reproduce: A's
rows from A's recording sign-off run of the build of beaba7a, and B's rows from a recording run of
the B half on that build's A database.

A. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of beaba7a with an empty ``build/`` and
an empty ``HOME``, from 23:45. Trial runs of the clock tree shared the machine, so its times are
longer than a build alone. The tree step ended at 00:01 with 0.263 ns of flip-flop skew on
placement parasitics, global route at 00:11, detailed route at 00:55, and the route ECO
(00:55 to 01:34) took three rounds::

    round 1: 24 SRAM input pins and 5 register clock pins buffered, 25 nets given 28 buffers;
             65 new or resized cells placed (28 on a free stretch, 27 on a cleared one, 10 by
             shifting 118 cells), 56 decoupling cells removed; 450 nets routed again;
             antenna pass 1: 7 nets, none left
    round 2: 3 SRAM input pins, 2 clock pins, 3 nets; 8 cells placed, 16 decoupling cells
             removed; 16 nets routed again; no antenna net
    round 3: nothing to repair
    antenna nets left: 0

GDS at 01:39. The sign-off run (``signoff run signoff/afb.toml --record``, 01:39 to 02:20)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS afb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.282 ns (slow corner, ``func``), hold +0.022 ns (fast corner), 56.57 mW on the workload
(18.91 mW in the clock), cell area 960,868 um2, wire 3,344,440 um. A's own checks passed: the
views built (556 tables a corner from the netlist with its SPEF) and read back, the four-state
reset run, scan shift through all 8 chains (8,266 flops with the 46 spare flip-flops, 256 bits a
chain, 0 wrong), the layout figures (hold buffers 1,288 cells, 2.19% of cell area; ``core_clk``
flip-flop skew 1.213 ns at the slow corner) and TopMetal2. The build's B half was stopped by hand
at 02:50, before its ECO ended.

B, first run. ``make signoff-b SIGNOFF_ARGS=--record`` on that A database, in the same clone moved
to commit 51190e2 with an empty ``HOME``, from 02:57. From beaba7a to 51190e2 no file that the B
ECO, B's views or the sign-off configurations read changed. The B ECO read A's database at B's
constraints as +0.161 ns of setup and -0.015 ns of hold (the flow's view, with the 60 ps
uncertainty) and ran its three rounds::

    round 1: 67 buffers on 66 nets over 0.81 ns; 543 new or resized cells placed (224 on a free
             stretch, 291 on a cleared one, 28 by shifting 212 cells), 545 decoupling cells
             removed; 1,709 nets routed again; antenna pass 1: 19 nets, none left
             -> setup +0.253, hold +0.010
    round 2: 15 SRAM input pins and 9 nets buffered; 67 cells placed, 79 decoupling cells
             removed; 353 nets; antenna pass 1: 5 nets, none left -> setup +0.279, hold +0.038
    round 3: 1 SRAM input pin and 2 nets buffered; 13 cells placed, 16 decoupling cells removed;
             81 nets; no antenna net -> setup +0.290, hold +0.035, and two pins over 0.9 ns:
             afb_sram_pin_buf_131025/A 1.038 ns, hold31003/X 1.034 ns

The third round had put a ``sg13g2_buf_8`` at lane 1's ``A_BM[39]``, whose slew was 0.738 ns
against the SRAM's 0.595 ns, at the far end of a long wire from A's hold buffer ``hold31003``. The
wire of the new net was estimated from its placement, so the round's repair saw no fault; after
routing, its extraction gave the buffer's input 1.038 ns. The ECO then stopped, since three rounds
were its limit, and wrote the database with the two pins over. It changed 914 cells (1.72% of
53,262). Every own check of B passed, but the sign-off run failed::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst afb_sram_pin_buf_131025/A 1.035 ns (at most 0.9), hold31003/X 1.031 ns (at most 0.9)
    SIGNOFF FAIL afb_b (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Both ECOs now run up to six rounds, a round that leaves nothing to repair ends the loop, and the
stage fails when its own view still shows a pin over a slew, capacitance or fanout limit or a
negative slack (``afb_eco_require_clean`` in ``flow/afb/eco_common.tcl``, commit 561373e). Run
alone (``tests/cases/eco_unclean.tcl``) on this B database after its third round, the check failed
on the same two pins; on A's database after the route ECO it passed (0 violations, setup
+0.161 ns, hold +0.005 ns). A's route ECO of the build ended in its third round with nothing to
repair, so six rounds and the end check leave A's database as it was. ``make own-cases`` shows the
check failing on B's database with a 5 pF load on one register's output.

B, second run. ``make signoff-b SIGNOFF_ARGS=--record`` on the same A database, in the clone moved
to commit 561373e with an empty ``HOME``, from 04:58. Its first three rounds repeated those of the
first run, count for count. The fourth buffered one net over 0.81 ns beside its driver, and its
report then showed no pin over a limit::

    round 4: 1 net over 0.81 ns given a buffer beside its driver; 5 cells placed, 8 decoupling
             cells removed; 31 nets routed again -> setup +0.290, hold +0.019, no pin over a limit
    round 5: 3 cells placed by the hold repair, 1 decoupling cell removed; 6 nets
             -> setup +0.290, hold +0.040
    round 6: nothing to repair
    eco b end: 0 slew, 0 capacitance and 0 fanout violations; setup +0.290 ns, hold +0.040 ns
    antenna nets left: 0

The ECO changed 929 cells, 1.74% of the 53,262 standard cells of A's database, against the
allowance of 3% (1,597 cells): 548 added (368 ``sg13g2_dlygate4sd3_1``, 117 ``sg13g2_buf_8``, 17
``sg13g2_buf_4``, 8 ``sg13g2_buf_2``, 38 antenna diodes), 121 resized, 260 moved, none removed,
and no spare cell used. It removed 649 of A's 13,383 decoupling cells, which are outside the
count. B's own checks passed: B's views built (556 tables a corner) and read back with no arc
faster than the netlist, scan shift on B's netlist through all 8 chains (0 wrong bits), the layout
figures (hold buffers 1,656 cells, 2.79% of cell area; ``core_clk`` flip-flop skew 1.193 ns at the
slow corner, 0.687 ns at the fast one), TopMetal2, and ``scripts/compare_frozen.tcl`` (9 macros,
53,925 supply shapes unchanged).

The B sign-off run (``signoff run signoff/afb_b.toml --record``, 06:49 to 07:23)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS afb_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.415 ns (slow corner, ``func``), +5.423 ns in ``shift``; hold +0.054 ns with the 60 ps
uncertainty; 56.73 mW on the workload (18.94 mW in the clock); cell area 970,637 um2; 33,779 logic
cells; IR drop 0.076% (0.91 mV). ``runs/signoff.csv`` holds A's rows from A's run above and B's
rows from this run; B's rows of the first run were written over.

``make own-cases`` on the databases of these runs (at commit 04a3959) then passed: each own check
failed on its bad input, the ECOs' end check among them (0 violations on B's database as the ECO
left it, and a failure with a 5 pF load on one register's output).

The record's figures are those of this database. The release build, one ``make signoff`` in a
clean clone of the commit that holds them, rebuilds A from the same flow inputs (the tree step's
skew gate reproduces the placement of the build of beaba7a, and six rounds with the end check
leave its route ECO as it was) and runs the B ECO as in the second run; its release runs compare
their figures with these.
