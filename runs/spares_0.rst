Spare groups in the three bases (spares_0)
==========================================

``flow/spares.tcl`` adds the spare groups in the placement stage, after
global placement and the scan stitch and before repair. The three bases were
laid out with it at commit a89fe20 and signed off again in the working tree
with ``signoff run signoff/NAME.toml --record``: ``signoff_12``
(``gimlet_vd``), ``signoff_84_8`` (``gimlet_vd_84``) and ``signoff_c_3``
(``gimlet_vd_c``). Each ended in SIGNOFF PASS, 29 checks passed (``record``
is not judged in a recording run), and ``make check-spares`` passed on its
placed and routed layout.

Placement of the groups
-----------------------

A group goes at each point of a 200 um grid over the core that lies outside
the macros and their 10 um halos, the placement blockages (the channels
between macros and, in the derivative, the corridor's), the bus corridor
and every exclusive region but the fence. The fence takes the grid points
inside it, or its four quadrant centers where it holds fewer than four.
Then the stage takes the logic cells at their global places together with
the points of a 25 um grid over all rows outside the macros, and adds a
group at the nearest open place to the farthest of them until every one is
within 220 um (x plus y) of a group. The open rows are covered, and not only
the placed logic, because later stages put buffers wherever there is room.
The first layouts covered only the placed logic, and a repair buffer placed
in the 20 um strip between the derivative's delay line a and the core edge
ended 326.1 um from the nearest group. Band groups may go into the corridor
and the channels, since the capture registers sit there, but never into a
stage region.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (grid, fence, band)
     - Cells
     - Spare area
     - Farthest logic cell, placed / routed
   * - ``gimlet_vd``
     - 105 (58, 6, 41)
     - 1,785
     - 14,057 um2
     - 219.7 / 219.7 um
   * - ``gimlet_vd_84``
     - 106 (58, 6, 42)
     - 1,802
     - 14,191 um2
     - 222.1 / 222.1 um
   * - ``gimlet_vd_c``
     - 72 (29, 4, 39)
     - 1,224
     - 9,639 um2
     - 214.7 / 213.6 um

The plan estimated about 75 groups and 10,000 um2 for the released floorplan
and about 45 for the derivative. The aim of 220 um instead of 250 um and the
cover of the open rows add the difference. The spare area is 3.7 % of the
placed standard-cell area of ``gimlet_vd`` and 0.29 % of the derivative's
core. The combinational spares and the tie cells are dont_touch, the tie
nets too, and every spare is set fixed after the placement stage's detailed
placement, so the later stages do not move, size or remove any of them.

``make check-spares`` prints, on the routed ``gimlet_vd``::

    spares: ok    105 groups of 17 cells each present, 0 cells missing or resized
    spares: ok    every free spare input tied low and every free output and flop clock unconnected (0 not)
    spares: 105 complete groups of 105
    spares: ok    farthest of 32431 logic cells 219.7 um from a complete group (250), rebuffer723 at 1220.2 1448.4

``make test-spare-check`` fails the check on a copy with group 052 deleted
and on one with an input of ``spare_052_buf`` moved to ``scan_en``. The
floorplan check counts the spare flops apart (``check: note 105 spare flops
on their tie nets, outside the chains, in 105 of 105 spare groups``, with
``5030 of 5030 flops on the chains``).

A fault found on the way: the tie net of each group was first named like
its conb_1 instance, ``spare_NNN_tie``. Sign-off then reported "105 of 36598
loaded nets have no or partial parasitics" on exactly those nets, although
the extracted SPEF held each of them whole. The nets are now
``spare_NNN_low`` and the check passes.

Before and after
----------------

The "before" columns come from the release 1.3 layouts rebuilt on this
machine at fff5b54, whose final DEFs have the digests that
``runs/release_1.3.rst`` records, with sign-off's placement, routing, power,
IR, slack, clocks and electrical checks run again on them. The "after"
columns are ``signoff_12``, ``signoff_84_8`` and ``signoff_c_3``.
Utilization is the floorplan check's, routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_11``
     - ``signoff_12``
     - ``signoff_84_7``
     - ``signoff_84_8``
     - ``signoff_c_2``
     - ``signoff_c_3``
   * - power on the workload (mW)
     - 94.298
     - 93.825
     - 103.138
     - 102.919
     - 95.137
     - 94.363
   * - of it, clock network (mW)
     - 9.075
     - 9.117
     - 9.206
     - 9.157
     - 9.496
     - 8.899
   * - of it, registers / combinational (mW)
     - 14.731 / 20.418
     - 14.735 / 19.900
     - 16.076 / 21.948
     - 16.045 / 21.800
     - 14.693 / 20.877
     - 14.680 / 20.712
   * - of it, SRAMs / leakage (mW)
     - 50.074 / 0.093
     - 50.073 / 0.093
     - 55.909 / 0.093
     - 55.916 / 0.093
     - 50.071 / 0.093
     - 50.072 / 0.093
   * - setup func, ss / tt / ff (ns)
     - +0.837 / +3.395 / +4.456
     - +1.094 / +3.970 / +4.846
     - +0.753 / +3.089 / +4.047
     - +0.651 / +3.016 / +4.001
     - +1.497 / +3.830 / +4.767
     - +1.512 / +3.911 / +4.828
   * - setup shift, ss (ns)
     - +17.143
     - +17.172
     - +16.753
     - +16.610
     - +16.478
     - +17.242
   * - hold func, ss / tt / ff (ns)
     - +0.475 / +0.234 / +0.136
     - +0.305 / +0.122 / +0.054
     - +0.366 / +0.183 / +0.096
     - +0.434 / +0.228 / +0.120
     - +0.425 / +0.233 / +0.132
     - +0.435 / +0.192 / +0.094
   * - clk_det insertion, ss / tt / ff (ns)
     - 4.303 / 2.391 / 1.596
     - 3.285 / 1.823 / 1.215
     - 3.334 / 1.845 / 1.224
     - 3.883 / 2.143 / 1.422
     - 3.818 / 2.115 / 1.402
     - 3.551 / 1.948 / 1.286
   * - clk_sys insertion, ss (ns)
     - 3.631
     - 2.566
     - 3.546
     - 3.399
     - 2.782
     - 2.703
   * - clock skew, worst (ns)
     - 0.494
     - 0.511
     - 0.385
     - 0.443
     - 0.771
     - 0.754
   * - clk_sys port skew, ss (ns, at most 0.5)
     - 0.287
     - 0.306
     - 0.091
     - 0.115
     - 0.436
     - 0.425
   * - static IR drop, worst rail
     - 0.308 %
     - 0.306 %
     - 0.340 %
     - 0.339 %
     - 0.268 %
     - 0.271 %
   * - placed cells
     - 32,963
     - 34,273
     - 32,946
     - 34,990
     - 33,986
     - 34,901
   * - standard-cell area (um2)
     - 378,145
     - 382,920
     - 377,854
     - 390,751
     - 389,506
     - 394,946
   * - utilization, routed
     - 47.4 %
     - 47.80 %
     - 47.4 %
     - 47.97 %
     - 64.71 %
     - 64.87 %
   * - spare groups, spare area
     - none
     - 105, 14,057 um2
     - none
     - 106, 14,191 um2
     - none
     - 72, 9,639 um2

The derivative's clk_sys port skew, which the plan asked to read first, went
from 0.436 to 0.425 ns of the 0.5 ns allowed, so the tree's plan needed no
change. No target moved by more than the run-to-run spread of the tree
builder; the worst setup of ``gimlet_vd_84`` fell by 0.10 ns to +0.651 ns
and that of ``gimlet_vd`` rose by 0.26 ns. Two figures moved more than the spares explain, and both come from
the clock tree, which the changed placement rebuilt: the clk_det insertion
of ``gimlet_vd`` fell by 1.0 ns at ss, and its worst hold at ff fell from
+0.136 to +0.054 ns, on ``stream_data[0]`` into
``u_stream_receiver.nram_wr_data[0]``, an input port path whose hold counts
from the mean clock arrival. It passes, with less margin than before. Pins,
outlines, die areas and pin lists are those of release 1.3, as the floorplan
check holds.
