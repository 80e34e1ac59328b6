Runs
====

Each row is one layout or sign-off run that decided something. Slack is the
worst at the slow corner (setup) or over all corners (hold), in ns. A record
of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``place_0``
     - a13c69e
     - placement
     - +0.101
     - 0
     - n/a
     - n/a
     - n/a
     - 2,135,078
   * - ``place_1``
     - fa2a139
     - placement
     - +0.026
     - 0
     - n/a
     - n/a
     - n/a
     - 2,134,508
   * - ``place_2``
     - 3b4893d
     - placement (frozen RTL)
     - +0.212
     - 0
     - n/a
     - n/a
     - n/a
     - 2,146,502
   * - ``route_1``
     - d75e0ab
     - GDS
     - +1.084
     - 0
     - +0.129
     - 0
     - 0
     - 2,168,223
   * - ``signoff_1``
     - d75e0ab
     - sign-off (FAIL, 25 of 30)
     - +1.084
     - 0
     - +0.129
     - 0
     - 0
     - 2,153,210
   * - ``signoff_2``
     - d042a49
     - sign-off (FAIL, 27 of 29)
     - +0.706
     - 0
     - +0.112
     - 0
     - 3
     - 2,156,880
   * - ``signoff_3``
     - 8497fe1
     - sign-off (FAIL, 28 of 29)
     - +0.543
     - 0
     - +0.120
     - 0
     - 0
     - 2,153,090
   * - ``signoff_4``
     - 3b4893d
     - sign-off (PASS, 30 of 30)
     - +0.542
     - 0
     - +0.121
     - 0
     - 0
     - 2,153,860
   * - ``signoff_5``
     - 40e4733
     - sign-off (PASS, 29 of 29, lock N/A in the clone)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``release_1.0``
     - 36520b2
     - release (PASS, 30 of 30, and ``--release`` PASS)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``signoff_6``
     - bc2fbea
     - sign-off (PASS, 30 of 30; release 1.0.1, bench and model changed)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``release_1.0.1``
     - bc2fbea
     - release (``make signoff`` as ``signoff_6``, and ``--release`` PASS)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``place_84_0``
     - 524e1a8
     - clock tree, 84 MHz grade (then routed, timing checks only)
     - +0.377
     - 0
     - +0.109
     - n/a
     - 0
     - 2,164,196
   * - ``signoff_84_1``
     - c57c277
     - sign-off of the grade (FAIL, 25 passed; old cases)
     - +0.822
     - 0
     - +0.123
     - 0
     - 0
     - 2,160,080
   * - ``signoff_84_2``
     - 4f6a047
     - sign-off of the grade (PASS, but laid out from the 76 MHz netlist)
     - +0.450
     - 0
     - +0.124
     - 0
     - 0
     - n/a
   * - ``signoff_7``
     - 4f6a047
     - sign-off of ``gimlet_vd`` (PASS, 29 passed, record written)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``signoff_84_3``
     - f1869af
     - sign-off of the grade (PASS, 29 passed, record written)
     - +0.822
     - 0
     - +0.123
     - 0
     - 0
     - 2,160,080
   * - ``signoff_8``
     - eb67668
     - sign-off of ``gimlet_vd``, release 1.1 (PASS, 30 of 30)
     - +0.688
     - 0
     - +0.124
     - 0
     - 0
     - 2,156,637
   * - ``signoff_84_4``
     - eb67668
     - sign-off of ``gimlet_vd_84``, release 1.1 (PASS, 30 of 30)
     - +0.822
     - 0
     - +0.123
     - 0
     - 0
     - 2,160,080
   * - ``release_1.1``
     - eb67668
     - release (``make signoff`` as ``signoff_8`` and ``signoff_84_4``, and
       ``--release`` PASS on both)
     - +0.688, +0.822
     - 0
     - +0.124, +0.123
     - 0
     - 0
     - 2,156,637, 2,160,080
   * - ``power_0``
     - eb67668
     - power breakdown of ``signoff_8`` and ``signoff_84_4`` on the workload
       (no new run, 115.2 and 127.1 mW)
     - +0.688, +0.822
     - 0
     - +0.124, +0.123
     - 0
     - 0
     - 2,156,637, 2,160,080
   * - ``cts_power_12``
     - 4066ea9
     - routed, power and timing checks of sign-off (gated SRAM clocks, tree
       rebuilt for power)
     - +0.923
     - 0
     - +0.087
     - 0
     - 0
     - 2,169,113
   * - ``cts_power_84_12``
     - 4066ea9
     - the same for ``gimlet_vd_84``
     - +0.443
     - 0
     - +0.095
     - 0
     - 0
     - 2,177,571
   * - ``gate76_b``
     - d229832
     - routed, power and timing checks of sign-off (SRAM clocks gated, reset tree, release 1.1 tree settings), in ``signoff_9.rst``
     - +0.461
     - 0
     - +0.123
     - 0
     - n/a
     - n/a
   * - ``gate84_b``
     - d229832
     - the same for ``gimlet_vd_84``
     - +0.161
     - 0
     - +0.081
     - 0
     - n/a
     - n/a
   * - ``rg76``
     - 7487ee4
     - routed, power and timing checks of sign-off (pair buffer and event queue in groups), in ``signoff_9.rst``
     - +0.773
     - 0
     - +0.112
     - 0
     - n/a
     - n/a
   * - ``rg84``
     - 7487ee4
     - the same for ``gimlet_vd_84``
     - +0.179
     - 0
     - +0.126
     - 0
     - n/a
     - n/a
   * - ``signoff_9``
     - 05a7cb4
     - whole sign-off of ``gimlet_vd``, release 1.2 (94.30 mW), SIGNOFF PASS
     - +0.837
     - 0
     - +0.136
     - 0
     - 0
     - 2,161,253
   * - ``signoff_84_5``
     - 05a7cb4
     - whole sign-off of ``gimlet_vd_84``, release 1.2 (103.14 mW), SIGNOFF PASS
     - +0.753
     - 0
     - +0.096
     - 0
     - 0
     - 2,160,961
   * - ``signoff_10``
     - 09239b5
     - whole sign-off of ``gimlet_vd`` on a fresh clone of release 1.2, SIGNOFF PASS, DEF equal to ``signoff_9``
     - +0.837
     - 0
     - +0.136
     - 0
     - 0
     - 2,161,253
   * - ``signoff_84_6``
     - 09239b5
     - the same for ``gimlet_vd_84``, DEF equal to ``signoff_84_5``
     - +0.753
     - 0
     - +0.096
     - 0
     - 0
     - 2,160,961
   * - ``release_1.2``
     - 09239b5
     - ``--release`` on both configurations of that build, in ``release_1.2.rst``
     - +0.837, +0.753
     - 0
     - +0.136, +0.096
     - 0
     - 0
     - as above
   * - ``place_c_0``
     - working copy, 2668e7a to e68b543
     - ``gimlet_vd_c`` routed, the plan's first floorplan, in ``place_c_0.rst``
     - +1.220
     - not recorded
     - +0.123
     - 0
     - not recorded
     - not recorded
   * - ``place_c_1``
     - working copy, 2668e7a to e68b543
     - the same with the stream receiver held in the clk_sys strip
     - +0.216
     - not recorded
     - +0.127
     - 0
     - not recorded
     - not recorded
   * - ``place_c_2``
     - working copy, 2668e7a to e68b543
     - global route, stopped: 22 edges over capacity in the 40 um channel
     - -0.772
     - not recorded
     - n/a
     - 22
     - n/a
     - not recorded
   * - ``place_c_3``
     - working copy, 2668e7a to e68b543
     - routed, 60 um channel between the neighbor RAMs
     - -0.464
     - not recorded
     - +0.138
     - 0
     - not recorded
     - not recorded
   * - ``place_c_4``
     - working copy, 2668e7a to e68b543
     - clock tree, stopped: the clk_det tree grew to 20 levels
     - -0.729
     - not recorded
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``place_c_5``
     - f1bce72
     - routed, ``place_c_3`` with chain 0 starting nearest ``scan_in[0]``; its pins were frozen
     - +1.497
     - 0
     - +0.132
     - 0
     - not recorded
     - 2,153,234 (the layout of ``signoff_c_1``)
   * - ``signoff_c_1``
     - a3c6d74
     - whole sign-off of ``gimlet_vd_c`` (die 3,435,180 um2, 95.14 mW), SIGNOFF PASS, in ``signoff_c_1.rst``
     - +1.497
     - 0
     - +0.132
     - 0
     - 0
     - 2,153,234
   * - ``signoff_11``
     - fff5b54
     - whole sign-off of ``gimlet_vd`` on a fresh clone of release 1.3, SIGNOFF PASS, DEF equal to release 1.2's
     - +0.837
     - 0
     - +0.136
     - 0
     - 0
     - 2,161,253
   * - ``signoff_84_7``
     - fff5b54
     - the same for ``gimlet_vd_84``, DEF equal to release 1.2's
     - +0.753
     - 0
     - +0.096
     - 0
     - 0
     - 2,160,961
   * - ``signoff_c_2``
     - fff5b54
     - the same for ``gimlet_vd_c``, DEF equal to ``signoff_c_1``
     - +1.497
     - 0
     - +0.132
     - 0
     - 0
     - 2,153,234
   * - ``release_1.3``
     - fff5b54
     - ``--release`` on the three configurations of that build, in ``release_1.3.rst``
     - +0.837, +0.753, +1.497
     - 0
     - +0.136, +0.096, +0.132
     - 0
     - 0
     - as above
   * - ``spares_0``
     - a89fe20
     - the three bases with spare groups, routed, in ``spares_0.rst``
     - +1.094, +0.651, +1.512
     - 0
     - +0.054, +0.120, +0.094
     - 0
     - 0
     - 2,166,028, 2,173,858, 2,158,674
   * - ``signoff_12``
     - a89fe20
     - whole sign-off of ``gimlet_vd`` with spares in the working tree, SIGNOFF PASS, recorded
     - +1.094
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_8``
     - a89fe20
     - the same for ``gimlet_vd_84``, SIGNOFF PASS
     - +0.651
     - 0
     - +0.120
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_3``
     - a89fe20
     - the same for ``gimlet_vd_c``, SIGNOFF PASS, clk_sys port skew 0.425 ns
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``eco1_0``
     - 55f0a00
     - ECO 1 on the three routed bases, in ``eco1_0.rst``; the first run broke the slew limit on the no-neighbor bit at the 84 MHz grade and the derivative
     - +1.094, +0.620, +1.512
     - 0
     - n/a
     - 0
     - 0
     - as the bases
   * - ``signoff_13``
     - 63e92a8
     - ``make signoff`` on a fresh clone of release 1.4, ``gimlet_vd``, SIGNOFF PASS, DEF equal to ``signoff_12``
     - +1.094
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_9``
     - 63e92a8
     - the same for ``gimlet_vd_84``, SIGNOFF PASS
     - +0.651
     - 0
     - +0.120
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_4``
     - 63e92a8
     - the same for ``gimlet_vd_c``, SIGNOFF PASS
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``signoff_eco1_1``
     - 63e92a8
     - the same for ``gimlet_vd_eco1``; killed for want of memory, run again on the same build: SIGNOFF PASS
     - +0.839
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_eco1_1``
     - 63e92a8
     - the same for ``gimlet_vd_84_eco1``; two bench runs timed out under load, run again on the same build: SIGNOFF PASS
     - +0.620
     - 0
     - +0.119
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_eco1_1``
     - 63e92a8
     - the same for ``gimlet_vd_c_eco1``, SIGNOFF OPEN: slew 0.860 ns at ss on the no-neighbor bit (pending)
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``release_1.4``
     - 63e92a8
     - ``--release`` on the three bases of that build, SIGNOFF PASS on each, in ``release_1.4.rst``
     - +1.094, +0.651, +1.512
     - 0
     - as above
     - 0
     - 0
     - as above
   * - ``eco1_1``
     - deceb1d
     - ECO 1 with the bit's driver copied in the spare group, in ``eco1_1.rst``; no slew violation on any level
     - +1.092, +0.651, +1.512
     - 0
     - n/a
     - 0
     - 0
     - as the bases
   * - ``signoff_14``
     - deceb1d
     - ``make signoff`` on a fresh clone of release 1.4, ``gimlet_vd``, SIGNOFF PASS, DEF equal to ``signoff_13``
     - +1.094
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_10``
     - deceb1d
     - the same for ``gimlet_vd_84``, SIGNOFF PASS, DEF equal to ``signoff_84_9``
     - +0.651
     - 0
     - +0.120
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_5``
     - deceb1d
     - the same for ``gimlet_vd_c``, SIGNOFF PASS, DEF equal to ``signoff_c_4``
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``signoff_eco1_2``
     - deceb1d
     - the same for ``gimlet_vd_eco1``, SIGNOFF PASS
     - +1.092
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_eco1_2``
     - deceb1d
     - the same for ``gimlet_vd_84_eco1``, SIGNOFF PASS
     - +0.651
     - 0
     - +0.119
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_eco1_2``
     - deceb1d
     - the same for ``gimlet_vd_c_eco1``, SIGNOFF PASS
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``release_1.4_2``
     - deceb1d
     - ``--release`` on the six levels of that build, SIGNOFF PASS on each, in ``release_1.4.rst``
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
   * - ``place_m_0``
     - 86c2535, working copy
     - routing, ``gimlet_vd_m``, the plan's floorplan
     - +0.759
     - 0
     - +0.079
     - 0
     - 0
     - 1,974,843
   * - ``place_m_1``
     - 86c2535, working copy
     - routing, routed slew margin 15 %
     - +0.759
     - 0
     - +0.078
     - 0
     - 0
     - 1,974,823
   * - ``signoff_m_1``
     - 4028c2b
     - sign-off of ``place_m_1``'s layout, SIGNOFF FAIL on ``record`` alone (no row yet), all other checks pass; ``limiting-paths`` failed on the SRAM count and passed after its fix on the same parasitics
     - +0.759
     - 0
     - +0.078
     - 0
     - 0
     - 1,962,263
   * - ``place_m_2``
     - 10956e2
     - routing, bus pins over the corridor, pins frozen
     - +0.775
     - 0
     - +0.123
     - 0
     - 0
     - 1,975,740
   * - ``signoff_m_2``
     - 10956e2
     - ``make GRADE=m signoff-level SIGNOFF_FLAGS=--record``, SIGNOFF PASS
     - +0.775
     - 0
     - +0.123
     - 0
     - 0
     - 1,963,180
   * - ``signoff_15``
     - 488a9e6
     - ``make signoff`` on a fresh clone of release 1.5, ``gimlet_vd``, SIGNOFF PASS, DEF equal to ``signoff_14``
     - +1.094
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_11``
     - 488a9e6
     - the same for ``gimlet_vd_84``, SIGNOFF PASS, DEF equal to ``signoff_84_10``
     - +0.651
     - 0
     - +0.120
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_6``
     - 488a9e6
     - the same for ``gimlet_vd_c``, SIGNOFF PASS, DEF equal to ``signoff_c_5``
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``signoff_eco1_3``
     - 488a9e6
     - the same for ``gimlet_vd_eco1``, SIGNOFF PASS, DEF equal to ``signoff_eco1_2``
     - +1.092
     - 0
     - +0.054
     - 0
     - 0
     - 2,166,028
   * - ``signoff_84_eco1_3``
     - 488a9e6
     - the same for ``gimlet_vd_84_eco1``, SIGNOFF PASS, DEF equal to ``signoff_84_eco1_2``
     - +0.651
     - 0
     - +0.119
     - 0
     - 0
     - 2,173,858
   * - ``signoff_c_eco1_3``
     - 488a9e6
     - the same for ``gimlet_vd_c_eco1``, SIGNOFF PASS, DEF equal to ``signoff_c_eco1_2``
     - +1.512
     - 0
     - +0.094
     - 0
     - 0
     - 2,158,674
   * - ``signoff_m_3``
     - 488a9e6
     - the same for ``gimlet_vd_m``, SIGNOFF PASS, DEF equal to ``signoff_m_2``
     - +0.775
     - 0
     - +0.123
     - 0
     - 0
     - 1,963,180
   * - ``release_1.5``
     - 488a9e6
     - ``--release`` on the seven levels of that build, SIGNOFF PASS on each, in ``release_1.5.rst``
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
   * - ``signoff_16``
     - 47852f9
     - ``make signoff`` on a fresh clone of 47852f9 (release 1.6), ``gimlet_vd``, SIGNOFF PASS
     - +1.351
     - 0
     - +0.122
     - 0
     - 0
     - 2,179,683
   * - ``signoff_84_12``
     - 47852f9
     - the same for ``gimlet_vd_84``, SIGNOFF PASS
     - +0.576
     - 0
     - +0.077
     - 0
     - 0
     - 2,175,124
   * - ``signoff_c_7``
     - 47852f9
     - the same for ``gimlet_vd_c``, SIGNOFF FAIL on electrical (a tied net at 0.848 ns of slew)
     - +1.326
     - 0
     - +0.119
     - 0
     - 0
     - 2,158,873
   * - ``signoff_m_4``
     - 47852f9
     - the same for ``gimlet_vd_m``, SIGNOFF PASS, own checks failed on the stale coverage row
     - +0.775
     - 0
     - +0.064
     - 0
     - 0
     - 1,958,383
   * - ``signoff_84_eco1_4``
     - 47852f9
     - the same for ``gimlet_vd_84_eco1``, SIGNOFF FAIL on frozen (antenna diodes) and electrical (``rev_valid`` at 0.904 ns)
     - +0.576
     - 0
     - +0.077
     - 0
     - 0
     - 2,175,131
   * - ``signoff_m_5``
     - 5af3a13
     - the level's rule on a fresh clone, ``gimlet_vd_m``, SIGNOFF PASS, DEF equal to ``signoff_m_4``
     - +0.775
     - 0
     - +0.064
     - 0
     - 0
     - 1,958,383
   * - ``signoff_eco1_4``
     - 8a6159d
     - the level's rule on a fresh clone, ``gimlet_vd_eco1``, SIGNOFF PASS
     - +1.350
     - 0
     - +0.122
     - 0
     - 0
     - 2,179,683
   * - ``signoff_c_8``
     - e52a8be
     - the level's rule on a fresh clone, ``gimlet_vd_c``, SIGNOFF FAIL on slack (one endpoint)
     - -0.062
     - -0.062
     - +0.135
     - 0
     - 0
     - 2,161,462
   * - ``signoff_c_eco1_4``
     - e52a8be
     - the same for ``gimlet_vd_c_eco1``, SIGNOFF FAIL on slack (one endpoint)
     - -0.062
     - -0.062
     - +0.135
     - 0
     - 0
     - 2,161,462
   * - ``release_1.6``
     - e52a8be
     - ``--release`` on each level's build: SIGNOFF PASS on ``gimlet_vd``, ``gimlet_vd_84``, ``gimlet_vd_m`` and ``gimlet_vd_eco1``, FAIL on ``gimlet_vd_c``, ``gimlet_vd_c_eco1`` and ``gimlet_vd_84_eco1``, in ``release_1.6.rst``
     - as above
     - as above
     - as above
     - 0
     - as above
     - as above
   * - ``signoff_84_eco1_5``
     - 520be38
     - the level's rule on a fresh clone after the release 1.6 run, ``gimlet_vd_84_eco1`` with the mended ECO stage, SIGNOFF PASS
     - +0.575
     - 0
     - +0.077
     - 0
     - 0
     - 2,175,124
   * - ``cts_c_0``
     - working copy, 6271715 with the skew limit of 0.25 ns
     - ``gimlet_vd_c`` routed with its own clock tree limit, sign-off's slack and electrical checks PASS, in ``cts_c_0.rst``
     - +1.551
     - 0
     - +0.120
     - 0
     - 0
     - 2,169,685
   * - ``cts_c_eco1_0``
     - working copy, as ``cts_c_0``
     - ``gimlet_vd_c_eco1`` on that base, sign-off's slack, electrical and frozen checks PASS, in ``cts_c_0.rst``
     - +1.550
     - 0
     - +0.120
     - 0
     - 0
     - not recorded
   * - ``signoff_c_9``
     - d21a93f
     - the level's rule on a fresh clone after the release 1.6 run, ``gimlet_vd_c`` with its clock trees under 0.25 ns of skew, SIGNOFF PASS, ``--release`` PASS
     - +1.551
     - 0
     - +0.120
     - 0
     - 0
     - 2,155,436
   * - ``signoff_c_eco1_5``
     - d21a93f
     - the same for ``gimlet_vd_c_eco1``, SIGNOFF PASS, ``--release`` PASS
     - +1.550
     - 0
     - +0.120
     - 0
     - 0
     - 2,155,436
   * - ``ihp_reference``
     - 40e4733
     - IHP synthesis (reference, in ``signoff_5``)
     - +2.561
     - 0
     - -0.734
     - n/a
     - n/a
     - 1,572,595

Area is the design area: standard cells, taps and macros (for sign-off runs,
the utilization times the core area). Overflow is the number of global-route
edges short of tracks. DRC is the router's violations for layout runs and the
kit deck's markers for sign-off runs. The IHP reference is not laid out.
Its WNS is the synthesis estimate on data paths, its hold is from OpenSTA
with ideal clocks at the IHP slow corner, and its area is that of the cells
and SRAMs. Its reset recovery, which only a layout can close, is in its
record.

The ``place_c_N`` rows are floorplan runs of the compact derivative
``gimlet_vd_c`` (``place_c_0.rst``): their slacks are from sign-off's power,
slack, clock and electrical checks on the routed layout, except for
``place_c_2`` and ``place_c_4``, which were stopped and carry the layout's
own estimate. Figures marked not recorded were not kept from those runs.
The ``place_m_N`` rows are floorplan runs of the memory derivative
``gimlet_vd_m`` (``place_m_0.rst``), timed in the same way.

Records of checks that are not layout runs stand beside them as well:
``mutants.rst`` (mutant survivors of both draws), ``delay_age_assertion.rst``
(the delay-line age assertion), ``edge_assertions.rst`` (the SRAM port and
capture edge assertions of release 1.2), ``equivalence_1.2.rst`` (the
netlist of release 1.2 against release 1.1's RTL, and the proofs on the
SRAM wrapper), ``no_neighbor.rst`` (the no-neighbor step
after a clk_sys reset, release 1.0.1), ``cts_84.rst`` (clock tree variants
of the grade), ``bench_two_periods.rst`` (the bench
cases at both grades' clk_det periods), ``release_1.1.rst``, ``release_1.2.rst``,
``release_1.3.rst``, ``release_1.4.rst``, ``release_1.5.rst``, ``spares_0.rst`` (spare groups and
the bases' re-sign-off), ``eco1_0.rst`` (ECO 1 on each base),
``eco1_1.rst`` (ECO 1 with the driver's copy in the spare group),
``eco1_cases.rst`` (the ECO 1 cases on the base and patched RTL),
``signoff_m_2.rst`` (the memory derivative's sign-off),
``atpg_1.rst``, ``atpg_84_1.rst``, ``atpg_c_1.rst``, ``atpg_m_1.rst``,
``atpg_eco1_1.rst``, ``atpg_84_eco1_1.rst`` and ``atpg_c_eco1_1.rst`` (the
test generator's run on each level's final netlist, written by
``scripts/atpg_record.py``), ``capture_0.rst`` (the capture mode's timing on
release 1.5's layouts), ``stream_reset_0.rst`` (the stream and reset repairs
and their tests), ``release_1.6.rst``, ``cts_c_0.rst`` (the compact derivative's clock tree after release 1.6), ``atpg_2.rst``, ``atpg_84_2.rst``,
``atpg_c_2.rst``, ``atpg_m_2.rst``, ``atpg_eco1_2.rst``, ``atpg_84_eco1_2.rst``
and ``atpg_c_eco1_2.rst`` (the generator's runs in release 1.6), ``atpg_84_eco1_3.rst`` (the run on ``signoff_84_eco1_5``), ``atpg_c_3.rst`` and ``atpg_c_eco1_3.rst`` (the runs on ``signoff_c_9`` and ``signoff_c_eco1_5``),
``limiting_paths.rst``, ``power_0.rst`` (where release 1.1's power went),
``cts_power.rst`` (clock tree and repair cells for power) and
``trial_synthesis.rst``.
