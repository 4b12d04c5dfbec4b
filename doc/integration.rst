Integration notes for afb
=========================

``afb`` is delivered as a hard block for the router card's chip: a flat standard-cell block with nine
kit SRAMs, its supply pins on TopMetal1 and its signal pins on Metal2 and Metal3 at the die edge. The
chip routes nothing over it below TopMetal2, and draws its own TopMetal2 supply straps across it.

Outline and pins
----------------

The core is about 2,200 by 995 um (2.2:1, long west to east), with a 10 um margin to the die edge.
The outline is fixed at RTL freeze; until then it follows 54% of the synthesized area. Pins stand on
the side of the neighbour they face.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layer
     - placement
   * - west
     - ``aes_line[31:0]``
     - Metal3
     - each lane's ports beside its band, port 0 at the south
   * - west
     - ``madi0_*``, ``madi1_*``
     - Metal3
     - the south end of the west edge
   * - east
     - ``rtr_req_*``, ``rtr_rsp_*``
     - Metal3
     - along the router channel, beside the frame buffers
   * - north
     - ``ahb_*``
     - Metal2
     - the east third of the north edge
   * - south
     - clocks, resets, ``scan_*``, ``test_mode``
     - Metal2
     - 220 um about the middle of the south edge

The order of the pins along each side is set by ``flow/afb/floorplan.tcl``, which places every pin
by name; the neighbours' pin scripts follow the same order.

Clocks and resets
-----------------

``core_clk`` (140 MHz) and ``fabric_clk`` (50 MHz) are asynchronous and each enters at the middle
of the south edge. The block's clock tree starts at the pins, so the chip balances its own tree to
the insertion delay given in the timing views. ``rst_core_n`` may come straight from the reset
controller; it is synchronized inside. ``rst_fabric_n`` must be the AHB system's HRESETn, released
synchronously to ``fabric_clk``; its release is timed as a fabric input with 9 ns.

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``fabric_clk``. With ``test_mode`` low, ``scan_out`` is held
low and ``scan_in`` is ignored.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``aes_line*``
     - core
     - 2.5 ns
     -
   * - ``madi*``
     - core
     - 2.9 ns
     -
   * - ``rtr_*``
     - core
     - 3.2 ns
     - 3.6 ns
   * - ``ahb_*``, ``rst_fabric_n``
     - fabric
     - 9 ns
     - 10 ns
   * - every port in shift
     - its chain's clock
     - 10 ns
     - 10 ns

Every input is driven by the equivalent of sg13g2_buf_4 and every output sees 15 fF. Core-domain
inputs meet a register with no logic in front, and core-domain outputs leave a register.

Power
-----

The block's supplies are VDD and VSS, on TopMetal1 straps that run the full height of the block
(37 a rail at a pitch of 60 um). The chip's TopMetal2 straps cross them and feed the block through
TopVia2 at the crossings.

The chip must provide TopMetal2 straps running west to east across the block, with VDD and VSS
alternating every 75 um from the die's south edge, or a finer grid. Each rail then feeds each of
its TopMetal1 straps every 150 um. This grid is the assumption under the block's IR drop figure.
The specification gives 3% of static drop per rail for the whole path from the supply; the block
uses 0.085% of it (1.02 mV) on the workload at that grid (fifth pass, ``runs/release.rst``), and leaves the
rest, 2.9%, to the chip's grid, bumps and package down to the TopMetal1 pins.

With the straps twice as far apart (each rail fed every 300 um, ``make ir-half``) the block drops
0.086% (1.03 mV) on the same workload and database. Doubling the feed pitch adds only 2% to the
drop, which suggests that most of the drop is taken in the Metal1 rails and the vias up to
TopMetal1 between the straps rather than along the straps (the split was not measured). The 75 um
grid stays the requirement that the block's figure rests on.

Steppings
---------

The block is delivered in two steppings with one RTL, one outline, one pin order, one clock tree
and one power grid. A is the base design, closed for a hold uncertainty of 40 ps and a maximum
transition of 1.2 ns. B is an ECO on A's routed database for a hold uncertainty of 60 ps and a
maximum transition of 0.9 ns: it adds, resizes and moves standard cells only, and its sign-off
proves its netlist equivalent to A's. The README states which of them is signed off. A is the flow variant ``base`` (``build/flow/results/ihp-sg13g2/afb/base``)
and B the flow variant ``b`` (``build/flow/results/ihp-sg13g2/afb/b``), both built by ``make
signoff``.

Views
-----

Each stepping is delivered as its own set of views, written from that stepping's final database
(``6_final.odb`` of the flow variant ``base`` for A and ``b`` for B) by ``make views
VIEW_VARIANT=base`` or ``make views VIEW_VARIANT=b`` into ``build/views/base/`` or
``build/views/b/``. The build ends with a read-back check, and fails when the check fails or when
the pin order differs from the committed copy.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``afb.gds``
     - the final GDS, with the kit's cells and SRAMs merged in, top cell ``afb``
   * - abstract
     - ``afb.lef``
     - signal pins, ``VDD`` and ``VSS`` as TopMetal1 pins (``USE POWER`` and ``USE GROUND``), and an
       obstruction over the whole die on Metal1 to TopMetal1
   * - netlist
     - ``afb.v``, ``afb_pg.v``
     - the final netlist, without and with supply connections; filler and decap cells are left out,
       antenna diodes are kept because the SPEF names them
   * - parasitics
     - ``afb_slow.spef``, ``afb_typical.spef``, ``afb_fast.spef``
     - extracted from the final layout by OpenRCX with the kit's rules
   * - timing
     - ``afb_slow.lib``, ``afb_typical.lib``, ``afb_fast.lib``
     - a timing model of the functional mode for each corner
   * - constraints
     - ``afb_func_CORNER.sdc``, ``afb_shift_CORNER.sdc``
     - the sign-off constraints of each mode, standing alone, one file for each corner
   * - pin order
     - ``pin_order.txt``
     - each side's pins in order along the edge, with layer and position (committed as
       ``runs/pin_order_a.txt`` and ``runs/pin_order_b.txt``)
   * - clock latency
     - ``clock_latency.txt``
     - the clock arrival at the block's registers and SRAM clock pins, by mode and corner

The corners are those of sign-off. The capacitance scale of each corner is written into the SPEF's
``C_UNIT``, so a reader that ignores a scale other than 1 reads the typical corner's values.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - wire capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times nominal

Timing views
~~~~~~~~~~~~

Each Liberty view is built in two steps for its corner (``flow/views.mk``). OpenROAD's
``write_timing_model`` writes a model in a session that has only its own corner loaded, from the
functional-mode constraints without a driving cell, so that no arc carries another corner's delays
or the delay of a clock driver. The view keeps the model's pins, supplies and clock tree paths, but
none of its arcs: ``scripts/view_characterize.tcl`` times the netlist (``afb.v``) with the same
corner's SPEF and writes every arc from it. The views hold no on-chip variation derate, and the
chip applies its own. ``scan_en``, ``test_mode`` and ``scan_in`` are constant in the functional
mode, and ``test_mode`` holds ``scan_out`` low, so none of them has an arc. Scan timing at the chip
uses the netlist, the SPEF and the shift-mode constraints. ``VDD`` and ``VSS`` are supply pins of the
views.

The model's own arcs were faster than the netlist. Its clock-to-output table is the output buffer's
delay at the chip's load without the wire inside the block, and its clock-to-output, setup and hold
arcs are single figures at an ideal clock and data edge, so a slower edge from the chip made the
netlist slower and the view did not follow. The release 1.0 views of A, read back as below, had
arcs faster than the netlist at every corner: 2803, 2888 and 2939 of 6228 compared values at the
slow, typical and fast corners; clock to output by up to 316.6, 232.5 and 168.1 ps (7.4, 7.3 and
5.8 ps at 1 fF and the fastest clock edge), setup by up to
442.6, 356.0 and 261.1 ps and hold by up to 310.4, 225.6 and 162.5 ps, each at a 1.2 ns edge.

The views cover the chip's range, which the views also state as limits:

* loads from 1 fF to each output's ``max_capacitance``, its output buffer's limit in the kit's
  Liberty less the capacitance of its net inside the block (0.295 pF for most outputs). At the
  top of that range an output's transition exceeds the block's transition limit, which the chip
  checks itself. An output's ``capacitance`` is 0, because its tables hold its net; an input's is
  that of its net inside the block (wire and pins);
* clock and data transitions from 18.6 ps (the kit's smallest characterized slew) to the stepping's
  maximum transition, 1.2 ns for A and 0.9 ns for B, the ``max_transition`` of every input pin.

Clock-to-output delay and output transition are tables of clock transition and load, setup and
hold constraints tables of clock transition and data transition, each 5 by 5, evenly spaced over the
range. The netlist is timed at the points of the table and at their midpoints, under the
functional-mode constraints with every port delay at 0 against its clock and without clock
uncertainty, derate, driving cell and load; crossings between the clocks are false paths, and the
max delay from ``rst_core_n`` is left out so that it is timed against its clock. Each table is
raised by a margin: the largest amount by which its interpolation falls short of the netlist at the
midpoints, plus 1 ps. The margins are 1.0 to 15.3 ps, 8 to 11 ps at the median.

The read-back (``scripts/check_views.sh``, parts ``arcs`` and ``liberty``) times the netlist with
the corner's SPEF and a wrapper around the view under the same test constraints, at each end of the
load and transition ranges and at 0.3 of the way, which is on no table's grid: every output at 1 fF,
0.3 of its maximum capacitance and its maximum at each of three clock transitions, every input at
three clock and three data transitions. It fails when any clock-to-output delay of the view is
faster than the netlist's, any output transition smaller, any setup or hold constraint less
pessimistic, when the netlist has an arc that the view lacks, when an output's
``max_capacitance`` exceeds its driver's limit, or when an input shows less capacitance than its
net. ``make views-cases`` shows it failing on a view whose clock to output of ``rtr_rsp_valid`` and
setup of ``ahb_hsel`` were made 50 ps faster (``tests/cases/faster_view.py``).

The remaining error of the views was measured by ``make views VIEW_VARIANT=base`` of commit 115a5f0
on release 1.0's A database (``6_final.odb`` of the release build, copied), read back with CHECK
PASS: of 6228 compared values at each corner, none is faster than the netlist. The view is slower
or more pessimistic than the netlist with its SPEF by:

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output (ps), median
     - at 1 fF (ps)
     - setup (ps), median
     - hold (ps), median
   * - slow
     - 7.2 to 43.3, 8.4
     - 7.2 to 14.7
     - 4.6 to 13.7, 9.4
     - 7.1 to 13.4, 11.7
   * - typical
     - 6.3 to 15.3, 7.3
     - 6.3 to 15.3
     - 8.4 to 13.5, 11.8
     - 6.1 to 13.8, 12.5
   * - fast
     - 5.8 to 13.3, 6.7
     - 5.8 to 13.3
     - 8.5 to 12.4, 11.3
     - 5.7 to 12.3, 11.1

B's views, made likewise from release 1.0's B database over transitions up to 0.9 ns (commit
97b7763, which reads B's limit; CHECK PASS, none faster), are slower or more pessimistic by
4.2 to 40.4, 3.6 to 12.5 and 3.8 to 10.6 ps in clock to output (median about 5 ps), 3.0 to 12.0,
4.3 to 12.3 and 5.7 to 10.6 ps in setup and 4.2 to 11.9, 3.6 to 12.1 and 3.8 to 10.8 ps in hold at
the slow, typical and fast corners. The same build's ``make views-cases`` passed for A.

Release 1.1's views, built by its release build (``make signoff`` of 0b6ca10) and read back with
CHECK PASS, have none of 6,228 values faster than the netlist at any corner. A's are slower or
more pessimistic by 10.1 to 33.8, 10.3 to 15.9 and 9.2 to 13.7 ps in clock to output (median 11.3,
11.9 and 10.6), 4.6 to 12.8, 8.4 to 13.5 and 8.8 to 12.3 ps in setup and 10.0 to 13.4, 10.2 to
14.0 and 9.2 to 12.6 ps in hold at the slow, typical and fast corners, and their early clock to
output is later than the netlist's by up to 75.8, 47.7 and 40.0 ps. B's, over transitions up to its 0.9 ns limit, are slower or more pessimistic by 4.7 to 44.7, 6.2 to 23.2 and 6.1 to 10.9 ps in clock to output (median 8.6, 8.9 and 8.0), 2.6 to 13.0, 4.3 to 12.3 and 5.8 to 10.6 ps in setup and 4.5 to 12.3, 6.2 to 12.3 and 6.1 to 11.0 ps in hold, and their early clock to output is later than the netlist's by up to 86.7, 56.1 and 37.1 ps.

The views of the mended RTL's A and B (the clean build of 5145622 with the B ECO of 8fd9d4f,
``runs/release.rst``) read back with CHECK PASS and none of 6,228 values faster at any corner. A's
are slower or more pessimistic by 9.5 to 49.2, 9.7 to 35.7 and 8.7 to 14.3 ps in clock to output
(median 11.4, 12.2 and 10.9), 4.6 to 12.9, 8.4 to 13.1 and 9.3 to 12.2 ps in setup and 9.5 to 13.0,
9.4 to 13.3 and 8.6 to 12.0 ps in hold at the slow, typical and fast corners, and their early clock
to output is later than the netlist's by up to 87.4, 64.0 and 41.8 ps. B's, over transitions up to
its 0.9 ns limit, are slower or more pessimistic by 4.2 to 46.5, 6.1 to 33.3 and 6.0 to 12.0 ps in
clock to output (median 8.1, 9.0 and 8.2), 2.7 to 13.0, 4.3 to 12.4 and 5.9 to 10.6 ps in setup and
4.1 to 11.7, 6.0 to 12.0 and 5.9 to 10.9 ps in hold, and their early clock to output is later than
the netlist's by up to 84.9, 61.5 and 39.5 ps.

The worst clock to output, 43.3 ps at the slow corner, is ``rtr_rsp_sample[25]`` inside its load
range, where its delay bends more than the grid's midpoints show. Output transitions are 1.0 to
37.9 ps larger than the netlist's. One table serves the late and the early clock to output, and it
holds the late one: for the chip's hold checks at the outputs, the view's clock to output is later
than the netlist's earliest by up to 91.3, 55.9 and 49.0 ps at the slow, typical and fast corners
for A and 88.5, 53.1 and 46.5 ps for B (332.8, 199.9 and 124.5 ps in the release 1.0 views). The read-back reports this figure and does
not fail on it; a chip whose hold margin at these outputs is smaller should time them with the
netlist and the SPEF. The clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``) are
the model's figures at an ideal clock edge; OpenSTA uses them only with an ideal clock.

The clock-to-output arcs include the block's clock insertion delay, and each clock pin carries a
minimum and a maximum clock tree path. The chip must time the views with propagated clocks, because
with an ideal clock OpenSTA takes the clock tree path out of every arc.

The standard-cell Liberty of the views is the kit's release that the flow reads. Its input
capacitances are at least those of the platform's copy that sign-off reads, so the views are a
little pessimistic against the block's sign-off.

Constraints
~~~~~~~~~~~

The sign-off constraints give each port budget against the mean clock arrival at the block's
registers, which they find on the built tree. The delivered files state that arrival as a number, so
that they source no file of a tool's installation, and there is a file for each corner. Each budget
counts from one register near the mean arrival, named in the file's header. The late arrival at that
register is added to every ``-max`` input delay and taken from every ``-max`` output delay, and the
early arrival likewise for ``-min``. A ``-min`` output delay is therefore negative. The files end
with ``set_propagated_clock``, because the numbers assume the block's tree. Read against the netlist
and the same corner's SPEF, every port's worst setup and hold slack is within 1 ps of that under the
sign-off constraints.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The figures below were measured by ``make views`` in the release build of commit b5e7c0c
(``runs/release.rst``, Release build of b5e7c0c) on its A database, with parasitics that
``make views`` extracted from it. The release 1.0 build (commit 84d73d4) wrote the same
``clock_latency.txt`` for A and for B as that build. They are the clock arrival at the clock pins, from the clock port, with the 5%
on-chip variation derate, so the earliest figure is an early arrival and the latest a late one. The
mean is that of the registers' midpoints between early and late, from which the port budgets count.
The SRAM clocks are taken early on purpose after the clock tree is built. Both modes give the same
figures. The A and B steppings share their clock tree, and B's own figures come from its views.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register mean (ns)
     - flip-flops, earliest to latest (ns)
     - SRAM clock pins, earliest to latest (ns)
   * - ``core_clk``
     - slow
     - 1.988
     - 1.453 to 3.219
     - 0.733 to 1.225
   * - ``core_clk``
     - typical
     - 1.276
     - 0.929 to 2.242
     - 0.468 to 0.810
   * - ``core_clk``
     - fast
     - 0.872
     - 0.630 to 1.647
     - 0.319 to 0.569
   * - ``fabric_clk``
     - slow
     - 1.157
     - 1.036 to 1.259
     -
   * - ``fabric_clk``
     - typical
     - 0.743
     - 0.665 to 0.816
     -
   * - ``fabric_clk``
     - fast
     - 0.509
     - 0.453 to 0.560
     -

The Liberty views of the fourth run's database gave these clock tree paths and worst
clock-to-output delays (at 15 fF, over every output of the clock's domain), without derate. The
read-back of the release build's A views gives the worst clock to output at 15 fF as 2.827, 1.813
and 1.254 ns for ``core_clk`` and 1.730, 1.105 and 0.753 ns for ``fabric_clk`` at the slow,
typical and fast corners; its clock tree paths were not read. The views with the netlist's arcs (commit 115a5f0, same
database) give 2.811, 1.811 and 1.259 ns for ``core_clk`` and 1.728, 1.108 and 0.758 ns for
``fabric_clk``, at an ideal clock edge, below the tables' range.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock tree path, min to max (ns)
     - worst clock to output (ns)
   * - ``core_clk``
     - slow
     - 0.645 to 2.309
     - 3.013
   * - ``core_clk``
     - typical
     - 0.432 to 1.573
     - 1.889
   * - ``core_clk``
     - fast
     - 0.310 to 1.131
     - 1.265
   * - ``fabric_clk``
     - slow
     - 0.858 to 1.029
     - 1.986
   * - ``fabric_clk``
     - typical
     - 0.566 to 0.666
     - 1.219
   * - ``fabric_clk``
     - fast
     - 0.396 to 0.468
     - 0.801
