Global route
============

The first full pass of the current RTL (per-lane schedule registers, registered checker pick)
through global routing, with ``NUM_CORES`` = 8. Routing uses Metal2 to Metal5 on tracks of
0.48 um (x) and 0.42 um (y), with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, set at the floorplan (``FASTROUTE_TCL``) and again before global routing
(``PRE_GLOBAL_ROUTE_TCL``).

Run 1: overflow at the state SRAM
---------------------------------

Global routing stopped after its 30 extra iterations with 162 overflowed edges::

    Metal2          133929         82481           61.59%             0 /  1 / 22
    Metal3          260289        166921           64.13%             2 /  0 / 118
    Metal4          330414         86519           26.19%             0 /  1 / 22
    Metal5          441315        121941           27.63%             0 /  0 /  0
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed edge lay over the checker's state SRAM (x 1,730 to 2,147 um, y 888 to 1,007 um),
whose top edge is 15 um from the die's north edge. The AHB pins ran over the whole east third and so
stood above the SRAM, which blocks Metal1 to Metal4, and their nets had no way down::

    Horizontal 0 2 2 1785.6000 986.4000 net:ahb_hwdata[30] net:ahb_hready

The floorplan now ends the AHB pins 30 um west of the state SRAM, still within the east third
(``flow/afb/floorplan.tcl``). The floorplan check keeps the SRAM against the north edge, so the SRAM
was not moved.

Run 2: no overflow
------------------

::

    Metal2          133929         85234           63.64%             0 /  0 /  0
    Metal3          260289        164267           63.11%             0 /  0 /  0
    Metal4          330414         84790           25.66%             0 /  0 /  0
    Metal5          441315        112562           25.51%             0 /  0 /  0
    Total          1165947        446853           38.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4180672 um

Pin access took 4 minutes and global routing with its repairs 9 minutes. Timing with global-route
parasitics, in the flow's session (both corners, scan ports free):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - after the tree step
     - -0.002
     - -0.002
     - +0.038
   * - global route, before repair
     - -0.582
     - -127.9
     - -1.727
   * - global route, after repair
     - 0.000
     -
     - -0.146

Setup repair at global route went from 618 failing endpoints to none. Hold repair left three scan
inputs failing (-0.337 ns in all), the worst a lane's shift path from ``event_sub`` into
``g_bits[3].entry[3]``, whose capture clock passes a clock gate and two delay buffers more than the
launch clock (0.80 against 1.28 ns at the fast corner)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |       0 |       6 |            0 |    +0.7% |  -0.146 |  -0.337 | g_lane[2].u_lane.g_bits[3].entry[3]$_DFF_P_/SCD

Before that repair, the 32 read-data registers of the aes3 frame buffer read -1.73 ns of hold on
their scan inputs. Their clock branch is slower with global-route wires than the placement estimate
gave, which is not explained yet.

Detailed routing was started on this database with the three hold misses left in.

Clock nets on Metal3 to Metal5
------------------------------

The B ECO of the lane mends' build (``runs/release.rst``, Recovery lane mends: the build of
e41a0a2) stopped on the four loads of ``clknet_4_10_0_core_clk_regs``, which global routing had
taken round the west end of frame buffers aes3 and madi0. Three global routes of that build's tree
step database (``4_cts.odb``), each with the flow's layer adjustments and 4 or 6 threads, differed
only in the clock nets' layer range (``set_routing_layers -clock``). Slack and slew are read with
global-route parasitics, before the stage's repair:

.. list-table::
   :header-rows: 1

   * - clock layers
     - guide of ``clknet_4_10_0`` (um)
     - its wire capacitance (pF)
     - slew at its loads (ns)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - ``core_clk`` setup skew (ns)
   * - Metal2 to Metal5 (the signal range: the flow until then)
     - 2,527
     - 0.51
     - 1.29 to 1.32
     - -6.01 / -74.5
     - -0.44
     - 2.31
   * - Metal3 to Metal5
     - 1,061
     - 0.20
     - 0.29 to 0.33
     - -1.45 / -39.7
     - -0.19
     - 1.71
   * - Metal4 and Metal5
     - not summed
     - 0.21
     - 0.27 to 0.29
     - not read
     - not read
     - not read

A clock range equal to the signal range gave the same routes as none. Both other ranges route the
net down the channel east of the frame buffers. The flow takes Metal3 to Metal5, which leaves
Metal2 to pin access and needs one via level less than Metal4 and Metal5
(``flow/afb/route_layers.tcl``). The total clock guide length hardly changed (247,400 against
246,864 um): the other long clock nets kept their routes.
