Timing closure after the first pass
===================================

The first full pass (``runs/route.rst``) missed setup by 1.506 ns at the slow corner on 384
endpoints, with slew and capacitance misses beside it. Three causes were found in its reports and
fixed before RTL freeze, and two more in the passes that followed. Every pass after the first ran
``make signoff`` in a fresh clone with ``build/`` pointing to an empty folder.

Causes and fixes
----------------

Wire load. The flow estimated wires with the platform's RC, about half the load that sign-off
extracts (a two-pin net of 132 um: 0.0228 pF estimated, 0.0457 pF extracted). Repair therefore
left weak gates on long wires. ``flow/afb/rc.tcl`` now holds per-layer values fitted to the
extraction (``runs/rc_calibration.rst``), scaled for the slow and fast interconnect corners, and a
route ECO (``flow/afb/eco_route.tcl``) repairs on the extracted design after detailed routing.

C-bit write data. The worst path ran from the C-bit queue's head pointer through the eight-way
entry select and the bit-mask decode to the context SRAM's write data, about 12 gates::

    g_lane[1].u_lane.bits_head[0]$_DFFE_PN0P_/Q -> ... -> g_lane[1].u_lane.mem_wdata[1]$_DFF_P_/D
    -1.5062   slack (VIOLATED)

The head entry now sits in a register of its own, loaded with the entry that is head after each
cycle (commit e86064c, the last RTL change before freeze).

Merged crossing source. Flat synthesis merged ``u_regs.alive_q`` with the lanes' equal
``cycle_started`` registers, so the alive flag's crossing started in a lane. The flag is now taken
from the core reset synchronizer's second stage (same commit).

SRAM read path. After the fixes above, the second pass missed only on the aes3 frame buffer's read
data (-0.599 ns at sign-off, 11 endpoints). The tree builder had delayed every SRAM clock pin
by five or six delay buffers to match the registers, so the macro was clocked 0.78 ns after its own
read registers, and global placement had left a read register 370 um from its pin::

    2.544 ^ u_writer.u_fb_aes3.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    8.195 ^ u_writer.u_fb_aes3.u_macro/B_DOUT[20]
    0.498 pF, 8.849 ^ u_writer.u_fb_aes3.rdata_q[20]$_DFF_P_/D
    8.915 ^ u_writer.u_fb_aes3.rdata_q[20]$_DFF_P_/CLK
    -0.642   slack (VIOLATED)

After the tree, delay buffers that clock nothing but SRAM pins are taken out and each SRAM's branch
is hung above the delay and leaf buffers over it (``afb_advance_sram_clocks``), and after global
placement every flop whose D is an SRAM output is moved next to that pin
(``afb_place_read_registers``). The late SRAM clocks had also drawn hold buffers onto the SRAM
inputs: one ``B_MEN`` path carried four delay cells (3.1 ns). The tree step's hold repair inserted
2,556 buffers before the change and 684 after it.

Flow artefacts. Setup repair with buffering strung up to 50 ``rebuffer`` cells in a row on one
MADI link 1 path after the tree (-2.96 ns once legalized). Removing such chains with
``remove_buffers`` took out more buffers than it was given on a global-route database (157 for
135, -5.6 ns after), so that was dropped, and setup repair after the tree now runs without
buffering. The flow's constraints timed ``scan_en`` at 140 MHz, which sign-off never does (the
route ECO showed -1.12 ns at the bridge's scan enables), and had no hold relation on
``rst_core_n``, whose removal at the reset synchronizer sign-off checks in shift mode (-0.070 ns
in the second pass). ``flow/afb/afb.sdc`` gives ``scan_en`` and ``test_mode`` 20 ns and puts the
reset's hold relation back.

Figures
-------

Slack in ns at the slow corner (setup) and the fast corner (hold); the routed figures are the
route ECO's own, on the design extracted with the kit's rules and the sign-off's interconnect
corners, before its first repair.

.. list-table::
   :header-rows: 1

   * - pass
     - after the tree
     - hold buffers (tree step)
     - routed, before the ECO
     - sign-off setup
     - sign-off hold
   * - first (platform RC)
     - +0.001
     - 2,310
     - -1.731 (same rules, rerun)
     - -1.506
     - -0.061
   * - second (fitted RC, chain removal)
     - -2.961
     - 2,556
     - -0.645
     - -0.599
     - met
   * - third (SRAM clocks early, read registers at the pins)
     - -0.015
     - 684
     - +0.109
     - +0.162
     - +0.038
   * - fourth (third's routed database, route ECO of 0e38cb2)
     - -0.015
     - 684
     - +0.109
     - +0.171
     - +0.041

The second pass is the first ``make signoff`` in a clean clone (commit 850e6ee). Its tree step
removed buffer chains, and the later flow scripts (the antenna loop of the route ECO, no chain
removal in the ECO) were taken into the clone while it ran, so its figures show the causes rather
than a reproducible result. The third pass ran ``make signoff`` in a clean clone of commit 36e8e9b.
Before its route ECO started, the clone took in commit 72a4e75, which changed only the flow's
constraints (``rst_core_n`` hold) and the pending list, so its tree and global-route steps ran
without the ``rst_core_n`` hold relation. The whole run took 109 minutes with ``NUM_CORES`` = 7.

Third pass, sign-off
--------------------

``signoff run signoff/afb.toml --record`` gave SIGNOFF FAIL. Every check passed except these:

- ``electrical``: two pins over their slew limits at the slow corner, in both modes::

      slew/func/slow_1p08V_125C: 2 pins over; worst u_writer.u_fb_aes3.rdata_q[19]$_DFF_P_/RESET_B
      1.217 ns (at most 1.2), g_lane[3].u_lane.u_ctx_sram.u_macro/A_ADDR[5] 0.5964 ns (at most 0.5952)

  The first is the tie cell of the register's unused reset, left 410 um away when the register was
  moved to its SRAM pin. The second is an SRAM address whose slew passes the end of the SRAM's
  timing tables, which sign-off takes as the pin's limit while the Liberty's ``max_transition``
  says 1 ns, so no repair saw it. A 10% slew margin in the route ECO (commit b68e2ff, rerun from
  the routed database) left both as they were.
- ``slack``, ``clocks``, ``gatesim`` and ``record``: only pending rows that the pass closed.

The project's own checks passed on the final database: the scan shift through all eight chains
(8,031 flip-flops, 0 wrong bits), the four-state reset run, the layout figures (911 hold buffers,
1.57% of the cell area, 69.4% utilization, ``core_clk`` register latency 1.423 ns mean and
1.615 ns latest at the slow corner) and the TopMetal2 check (no shape).

Fourth run
----------

The route ECO of commit 0e38cb2 moves a tie cell whose load sees over 1 ns of slew next to that
load, and gives each SRAM input over 0.5 ns a buffer of its own beside the pin. It was run with the
stages after it (``make gds``) on the third pass's routed database, in a clone of that commit::

    eco: 2 tie cells moved to their loads
    eco: 9 SRAM input pins over 0.5 ns given a buffer
    eco round 1: 139 nets to route again
    eco round 2: 2 nets to route again
    worst slack max 0.112

``signoff run signoff/afb.toml --record`` then gave::

    SIGNOFF PASS afb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.171 ns (slow corner, func), hold +0.041 ns (fast corner), 0 DRC markers, LVS passed,
IR drop 0.097%, 57.6 mW on the workload, and the figures in ``runs/signoff.csv``. The project's
own checks passed on this database as on the third pass's (911 hold buffers, 1.56% of the cell
area). The stages before the route ECO come from commit 36e8e9b (with the constraints of 72a4e75
from the route ECO on), not from the final commit, whose placement and tree steps were changed
since (tie cells moved with the read registers, the ``rst_core_n`` hold relation in the tree
step's repair). A clean ``make signoff`` of the final commit has not been run.

Extracted against estimated slew
--------------------------------

Some nets read far more slew extracted than the placement estimate gives them, so that
``repair_design`` before routing sees no fault on them and the route ECO must buffer them on
their extracted slew. ``make slew-extracted`` (``scripts/slew_extracted.tcl`` and
``scripts/net_detour.py``) compares both for every signal net at the slow corner, and the routed
length of each net with its pins' half perimeter. On A's database of the build of beaba7a (release
1.1's record), with its sign-off run's slow-corner extraction::

    nets: 48040
    ratio of extracted to estimated load slew, quantile 0.50: 0.973
    ratio of extracted to estimated load slew, quantile 0.90: 1.058
    ratio of extracted to estimated load slew, quantile 0.99: 1.384
    ratio of extracted to estimated load slew, quantile 0.999: 2.527
    nets with an extracted load slew over 0.5 ns: 1093, of which at least twice the estimate: 40
    nets: 48040; with pins north and south of an SRAM within its width: 261
    half perimeter 200-400 um: 1777 nets, routed over half perimeter median 1.05, p90 1.29, p99 3.35, over 2: 61
    nets routed over twice their half perimeter: 124, of which with pins north and south of an SRAM: 100
      _17467_ sg13g2_nor2_2 294 um 801 um yes 0.434 -> 1.072 ns
      cs_rd_data[152] sg13g2_sdfrbpq_1 233 um 875 um yes 0.378 -> 1.064 ns

The cause is the route round an SRAM. Each SRAM's obstructions cover Metal1 to Metal4, and the
block routes no signal above Metal5, which runs horizontally; no vertical layer crosses an SRAM.
A net with pins north and south of one, within its width, must go round an end of it, and a lane's
context SRAM is 784 um wide. ``_17467_``, which drives ``place24732`` (1.448 ns against 0.432 ns
on the fifth pass's database), runs from y = 291 um to y = 431 um across lane 1's SRAM and is
routed 801 um for a half perimeter of 294 um. Of the 100 nets that cross an SRAM so, 49 join
repair buffers (``net`` and a number), 17 are a lane's ``cs_rd_data`` registers, placed north of
the context SRAM with the logic that feeds them south of it, where the SRAM's pins are, 13 join
other logic, 12 are the route ECO's own slew buffers (``afb_slew_net_``), and 9 are other register
outputs. The placement estimate follows the straight Steiner tree with a detour
factor of 1.10, so it gives such a net a third or less of its routed wire. The clock branches
that detour round the SRAMs and make most of the flip-flop skew (``runs/clock_tree.rst``, The
routed build of beaba7a) have the same cause.

The route ECO buffers these nets, so sign-off passes, but the placer does not keep the two ends of
such a net on one side of an SRAM. Placement blockage that the placer reads, or a routing estimate
that counts the macros, was not tried.
