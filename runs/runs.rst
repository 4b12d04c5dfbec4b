Runs
====

Each run that decided something has a record in this folder. Slack is at the slow corner for setup
and the fast corner for hold, in ns; area is the standard-cell area, SRAMs aside. Up to the global
route the slack is the flow's own, on estimated parasitics. The last row is sign-off's, on
extracted parasitics, and its DRC column is the router's check.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - lane_standalone
     - lane synthesis
     - 0.000
     - 0.000
     -
     -
     -
     -
   * - trial_placement, run 1
     - detailed placement
     - -0.428
     - -3.59
     - -0.639
     - 0.099
     -
     -
   * - trial_placement, run 2
     - detailed placement
     - -0.427
     - -2.88
     - -0.639
     -
     -
     -
   * - trial_placement, run 3
     - clock tree
     - -0.206
     - -2.87
     - 0.012
     - 0.099
     -
     - 967,790
   * - trial_placement, run 4
     - clock tree
     - -0.365
     - -5.87
     - 0.019
     - 0.099
     -
     - 976,751
   * - clock_tree, kept run
     - clock tree
     - -0.002
     - -0.002
     - 0.038
     -
     -
     - 944,092
   * - global_route, run 1
     - global route (stopped)
     -
     -
     -
     - 162
     -
     -
   * - global_route, run 2
     - global route, repaired
     - 0.000
     -
     - -0.146
     - 0
     -
     - 958,257
   * - route
     - GDS, sign-off run
     - -1.506
     - -104.9
     - -0.061
     - 0
     - 0
     - 958,355
   * - closure, second pass
     - GDS, sign-off run
     - -0.599
     - -2.11
     - -0.070 (removal, shift)
     - 0
     - 0
     - 994,551
   * - closure, third pass
     - GDS, sign-off run (recorded)
     - +0.162
     - 0
     - +0.038
     - 0
     - 0
     - 950,452
   * - closure, fourth run
     - GDS, sign-off run (recorded, SIGNOFF PASS)
     - +0.171
     - 0
     - +0.041
     - 0
     - 0
     - 950,795
   * - release, fifth pass
     - GDS, sign-off run (two items failed)
     - +0.322
     - 0
     - +0.039
     - 0
     - 0
     - 968,627
   * - release, release build of ae6cf38
     - GDS, recording sign-off run (SIGNOFF OPEN, electrical)
     - +0.322
     - 0
     - +0.035
     - 0
     - 0
     - 968,734
   * - release, release build of b5e7c0c, A
     - GDS, recording sign-off run (SIGNOFF PASS)
     - +0.356
     - 0
     - +0.036
     - 0
     - 0
     - 969,621
   * - release, release build of b5e7c0c, B
     - GDS, recording sign-off run (SIGNOFF FAIL: antenna, stale pending row)
     - +0.376
     - 0
     - +0.054
     - 0
     - 0
     - 974,150
   * - release, release 1.0 (build of 84d73d4), A
     - GDS, release sign-off run (SIGNOFF PASS)
     - +0.356
     - 0
     - +0.036
     - 0
     - 0
     - 969,621
   * - release, release 1.0 (build of 84d73d4), B
     - GDS, release sign-off run (SIGNOFF PASS)
     - +0.376
     - 0
     - +0.055
     - 0
     - 0
     - 974,144
   * - clock_tree, build of beaba7a, A (balanced tree, spare cells)
     - GDS, recording sign-off run (SIGNOFF PASS); flip-flop skew 1.213 ns
     - +0.282
     - 0
     - +0.022
     - 0
     - 0
     - 960,868
   * - release, build of beaba7a, B, first run at 51190e2
     - GDS, recording sign-off run (SIGNOFF FAIL: electrical, two pins over 0.9 ns)
     - +0.415
     - 0
     - +0.054
     - 0
     - 0
     - 970,499
   * - release, build of beaba7a, B, second run at 561373e (release 1.1's record)
     - GDS, recording sign-off run (SIGNOFF PASS)
     - +0.415
     - 0
     - +0.054
     - 0
     - 0
     - 970,637
   * - release 1.1, build of 0b6ca10, A
     - GDS, release sign-off run (SIGNOFF PASS); flip-flop skew 1.206 ns
     - +0.303
     - 0
     - +0.022
     - 0
     - 0
     - 960,904
   * - release 1.1, build of 0b6ca10, B
     - GDS, release sign-off run (SIGNOFF PASS)
     - +0.422
     - 0
     - +0.053
     - 0
     - 0
     - 970,992
   * - release, build of 6c54cd5, A (first lane mends), stopped
     - global route; tree step -1.837, five MADI symbol registers at the west pins
     - -0.845
     -
     -
     -
     -
     -
   * - release, build of e41a0a2, A (lane mends)
     - global route
     - -0.270
     - -0.3
     -
     -
     -
     -
   * - release, build of e41a0a2, A (lane mends), bench of e41a0a2
     - GDS, recording sign-off run (SIGNOFF PASS); flip-flop skew 0.937 ns
     - +0.284
     - 0
     - +0.028
     - 0
     - 0
     - 965,918
   * - release, build of e41a0a2, B (lane mends), ECO stopped
     - route ECO's end check: four clock pins at 0.905 to 0.931 ns against 0.9 ns
     - +0.174
     -
     - +0.040
     -
     -
     -
   * - trial of 9207db8, A route ECO with a stronger clock driver (reverted)
     - route ECO round 1; round 2 stopped on GRT-0703
     - -0.473
     - -0.728
     - -0.131
     -
     -
     -
   * - release, build of e41a0a2 with A's route ECO again at 41a5ee8, A (recording run with the final bench)
     - GDS, recording sign-off run (SIGNOFF PASS); flip-flop skew 0.937 ns
     - +0.284
     - 0
     - +0.028
     - 0
     - 0
     - 965,918
   * - release, build of ea47bfe, A (clock nets on Metal3 to Metal5)
     - global route
     - +0.002
     - 0
     -
     - 0
     -
     -
   * - release, build of ea47bfe, A: route ECO of 31ce859
     - route ECO round 3; stopped in round 4 with two hold endpoints left
     - +0.099
     - 0
     - -0.015
     -
     -
     -
   * - release, build of ea47bfe, A: route ECO of ea47bfe from that round's database
     - GDS, recording sign-off run (SIGNOFF PASS); flip-flop skew 0.806 ns
     - +0.274
     - 0
     - +0.030
     - 0
     - 0
     - 963,978
   * - release, build of ea47bfe, B, ECO stopped
     - B ECO round 1: GRT-0183 in the incremental global route
     - +0.100
     -
     - -0.011
     -
     -
     -
   * - clean build of 5145622, A
     - GDS, recording and release sign-off runs (SIGNOFF PASS); flip-flop skew 0.812 ns
     - +0.272
     - 0
     - +0.030
     - 0
     - 0
     - 964,078
   * - clean build of 5145622, B (B ECO of 8fd9d4f)
     - GDS, recording and release sign-off runs (SIGNOFF PASS); 636 changed cells (1.18%)
     - +0.307
     - 0
     - +0.054
     - 0
     - 0
     - 971,038
   * - build of 24c1836, A, trial with each diode's whole row out of the blockage
     - global route with its repair (stopped in detailed routing)
     - -0.836
     - -1.6
     -
     - 0
     -
     -
   * - build of 24c1836, A (SRAM pin diodes)
     - route ECO round 2: EST-0104 after the clock net's second driver (figures: the ECO's view
       after round 1)
     - +0.231
     - 0
     - +0.003
     - 0
     - 0
     -
   * - build of 57a7b29, A (route ECO with the split in the antenna pass)
     - GDS; recording sign-off run failed DRC (NW.b, 20 gaps between SRAM diodes); figures: the
       ECO's end view
     - +0.239
     - 0
     - +0.005
     - 0
     - 20 (NW.b)
     -
   * - build of 57a7b29, B ECO on that A
     - B ECO round 1, antenna pass 1: ODB-0373 (diode on a dont_touch tree net)
     -
     -
     -
     -
     -
     -
   * - build of db03849, A (band fill at the ECO's end)
     - GDS, recording sign-off run (SIGNOFF PASS); flip-flop skew 0.805 ns; stricter antenna deck
       200.46
     - +0.371
     - 0
     - +0.027
     - 0
     - 0
     - 979,789
