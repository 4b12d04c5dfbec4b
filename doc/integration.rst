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

The block's supplies are VDD and VSS, on TopMetal1 straps that run the full height of the block. The
chip's TopMetal2 straps cross them and feed the block through TopVia2 at the crossings. The block's
static IR drop figure assumes TopMetal2 straps running west to east with VDD and VSS alternating every
75 um from the die's south edge, so that each rail feeds each of its TopMetal1 straps every 150 um.
The chip must keep that pitch or a finer one. On the workload at the typical corner the block then
drops 0.90 mV on VDD and 0.92 mV on VSS (0.08%), from the first full pass (runs/route.rst). The specification shares its 3% limit per
rail between the levels, so the chip's own drop down to the TopMetal1 pins adds to the block's.

Views
-----

The hand-off set for each stepping is the LEF abstract, Liberty timing views for the slow, typical
and fast corners (each written in a session of its own, so that the fast view does not carry the
slow corner's delays), the final netlist, SPEF, SDC and GDS. ``make views`` writes the abstract; the
README's status table says which of the others have been built so far.
