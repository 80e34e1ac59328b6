Sign-off of the compact derivative gimlet_vd_c
==============================================

``signoff_c_1`` is ``make GRADE=c signoff-level SIGNOFF_FLAGS=--record`` at
commit a3c6d74, from an empty build folder: synthesis, the layout from the
floorplan to the GDS, the hand-off views, the whole sign-off of
``signoff/gimlet_vd_c.toml`` and every own check of the level. The working
tree differed from the commit only in ``doc/integration.rst`` and
``runs/README.rst``, which no stage reads. The layout is that of
``place_c_5`` (``runs/place_c_0.rst``), placed from the frozen pin list
``flow/pins_c.csv``; its setup, hold, insertion delay and power figures are
those of ``place_c_5``. The run wrote the level's rows of
``runs/signoff.csv``. It took 19.5 minutes: 11.4 for the sign-off command and
5.4 for the own checks.

::

    PASS  bench        16 of 16 items passed, 21 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  slack        42 of 42 items passed, 72 s
    PASS  clocks       16 of 16 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 179 s
    PASS  power        4 of 4 items passed, 185 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  ir           2 of 2 items passed, 230 s
    PASS  lvs          12 of 12 items passed, 405 s
    PASS  drc          3 of 3 items passed, 677 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=3.4352e+06 core_area_um2=3.3495e+06 wire_length_um=2.1731e+06
      power_mw=95.137 period_ns=13.157 setup_slack_ns=1.497 hold_slack_ns=0.13244
    SIGNOFF PASS gimlet_vd_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check reads ``die_area_um2`` 3.4352e+06 against 3.42e+06 to
3.47e+06, the throughput 152.01 Mb/s against 152 and the power 95.137 mW
against 103.6 mW. ``record`` is not applicable in a run that writes the
level's first rows.

Own checks
----------

Every own check of the level passed in the same run
(``scripts/signoff_steps.tcl``)::

    pass   11.4 min  signoff run signoff/gimlet_vd_c.toml --out build/signoff/gimlet_vd_c --record
    pass    0.1 min  make GRADE=c check-floorplan
    pass    0.2 min  make GRADE=c check-final-layout
    pass    0.0 min  make GRADE=c check-reset-x
    pass    0.2 min  make GRADE=c check-no-neighbor
    pass    0.1 min  make GRADE=c check-scan-shift SCAN_NETLIST=build/c/flow/final.v ...
    pass    0.7 min  make GRADE=c check-ihp-compare SCAN_NETLIST=build/c/flow/final.v ...
    pass    2.6 min  make GRADE=c check-handoff
    pass    1.4 min  make GRADE=c limiting-paths
    pass    0.1 min  make GRADE=c timing-ihp
    pass  SIGNOFF PASS

- The floorplan check, on the floorplan, placed and routed layout, with the
  derivative's own targets: core 2005.60 x 1670.08 um (1.2009 to 1), die
  2030.44 x 1691.84 um, margins of 12.42 and 10.88 um, 62.46 % at the
  floorplan, every macro R0 or MX at least 20 um from the core edge and 40
  um from the next, the corridor between the survivor columns 120.1 um wide
  and clear of every macro, the fence 516.1 x 516.8 um at 54.9 % (58.0 %
  placed, 60.1 % routed, noted), bus stage 1 at most 187.2 um from the
  ``bus_in`` pins (200 allowed) and stage 2 at most 102.9 um from the
  ``bus_out`` pins (150), 353 of 353 pins at their shapes in
  ``flow/pins_c.csv``, each edge in release 1.0.1's order, and 5,030 of
  5,030 flip-flops on eight chains of 628 to 629.
- The four-state reset simulation, and the no-neighbor probe at 13.157 ns
  on the workload, gaps and pages runs (0 drops traced).
- The scan shift through all eight chains of the routed netlist (57,974
  cells, 5,030 scan flip-flops; chain 0 has one lockup latch).
- The IHP synthesized netlist against the derivative's routed netlist on all
  twelve runs: decisions, bus, ready and latency identical.
- The hand-off views: the abstract, each corner's timing model within 0.05
  ns of flat timing, and the stand-alone constraints within 0.0001 ns of
  flat timing at every port.

Clocks and IR drop
------------------

Sign-off's clock check at ss gives the clk_sys port registers 0.436 ns
from their mean arrival of 2.782 ns (0.5 allowed), at stage 2's
``bus_out_data[114]``, and the clk_det port registers 0.163 ns from 3.818
ns. This is the level's narrowest margin: 0.064 ns, against 0.881 ns in
``place_c_3``, whose tree differed only by the order of scan chain 0. The
worst static drop is 0.268 % on VSS and 0.266 % on VDD (3 % allowed).

Limiting paths
--------------

``make GRADE=c limiting-paths`` timed the routed netlist on the sign-off
run's parasitics in OpenSTA (``build/c/flow/limiting_paths``). Worst path of
each kind in ``func`` at ss (hold at ff), in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - ``gimlet_vd`` (``signoff_9``)
     - ``signoff_c_1``
     - Worst path of ``signoff_c_1``
   * - adaptation sum into the expected table
     - +1.562
     - +1.497
     - ``accumulator_c[9]`` of cross tap 0 to ``eb[235]``
   * - ACS recursion
     - above +1.562
     - +1.518
     - ``path_metric[121]`` to ``path_metric[94]``
   * - ``scan_in[0]`` in ``func`` into clk_sys (CD3)
     - +0.837
     - +1.555, mean clk_det arrival at the registers 4.008 ns
     - to stage 2's ``bus_out_data[5]``
   * - SRAM read, half cycle
     - +4.48
     - +3.617 (delay line a), +4.195 (delay line b), +4.591 to +5.042
       (neighbor and survivor RAMs)
     - ``dout1`` to the capture registers
   * - SRAM input hold, ff
     - +0.163
     - +0.220
     - ``u_neighbor_ram1`` write data from ``stream_receiver`` (clk_sys)
   * - bus stage to stage and every other clk_sys register path
     - 
     - +5.976 or more
     - the worst clk_sys register path, stage 2's ``bus_out_data[4]`` to
       the scan lockup latch
   * - samples in (setup at ss, hold at ff)
     - +1.975, +0.151
     - +1.994, +0.164
     - ``sample_valid``; ``sample_b[2]``
   * - stream in, bus in, bus out (setup)
     - 
     - +3.067, +4.826, +5.006
     - ``stream_data[30]``, ``bus_in_data[46]``, ``bus_out_data[127]``
   * - decisions out (setup)
     - +4.237 in ``signoff_5``
     - +4.075
     - ``decision_no_neighbor``

The mean clk_det arrival of this report counts every register clock pin
(4,515), so it differs from the sign-off command's insertion figure of
3.818 ns. The ``scan_in[0]`` path, whose ``func`` budget counts from that
mean, gained 0.414 ns from the clock tree stage of ``place_c_5`` (+1.141 ns
at 4.248 ns) to the routed layout.

Before and after
----------------

``gimlet_vd`` (``signoff_9``) against ``gimlet_vd_c`` (``signoff_c_1``).
``signoff_9``'s own report was not kept in the repository, so its column
comes from sign-off's placement, routing, power, ir, slack and clocks
checks (``--only``) run again on the routed DEF of ``gimlet_vd`` rebuilt at
commit a3c6d74, which is byte for byte that of release 1.2 (``make GRADE=76
finish`` at 09239b5 gave the same floorplan, placed, clock tree and routed
DEF). That run gave signoff_9's recorded 94.298 mW, +0.837 ns setup,
+0.136 ns hold, 4.303 ns clk_det insertion and 0.31 % drop. The layout rows
come from ``scripts/layout_density.py`` on the floorplan and routed DEFs of
each level; its utilization counts the end caps, which sign-off's
(64.28 % on the derivative) leaves out.

.. Generated by scripts/signoff_compare.py

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_9``
     - ``signoff_c_1``
     - Change
   * - die area
     - 4,666,225 um2
     - 3,435,180 um2
     - -1,231,046 um2
   * - core area
     - 4,562,703 um2
     - 3,349,512 um2
     - -1,213,191 um2
   * - starting utilization (floorplan)
     - 46.29 %
     - 62.46 %
     - +16.17 %
   * - routed utilization
     - 47.70 %
     - 64.71 %
     - +17.01 %
   * - density in fence_bm_acs
     - 60.33 %
     - 60.07 %
     - -0.26 %
   * - density of the densest 50 um bin
     - 81.13 %
     - 84.72 %
     - +3.59 %
   * - wire length
     - 1,979,699 um
     - 2,173,075 um
     - +193,376 um
   * - wire length, li1
     - 0 um
     - 0 um
     - +0 um
   * - wire length, met1
     - 447,861 um
     - 550,395 um
     - +102,534 um
   * - wire length, met2
     - 741,621 um
     - 718,715 um
     - -22,906 um
   * - wire length, met3
     - 392,508 um
     - 511,910 um
     - +119,402 um
   * - wire length, met4
     - 397,708 um
     - 392,055 um
     - -5,653 um
   * - wire length, met5
     - 0 um
     - 0 um
     - +0 um
   * - power on the workload
     - 94.298 mW
     - 95.137 mW
     - +0.839 mW
   * - SRAMs (allowance included)
     - 50.074 mW
     - 50.071 mW
     - -0.003 mW
   * - clock network
     - 9.075 mW
     - 9.496 mW
     - +0.421 mW
   * - registers
     - 14.731 mW
     - 14.693 mW
     - -0.038 mW
   * - combinational
     - 20.418 mW
     - 20.877 mW
     - +0.459 mW
   * - leakage
     - 0.093 mW
     - 0.093 mW
     - +0.000 mW
   * - setup, func, ss
     - 0.837 ns
     - 1.497 ns
     - +0.660 ns
   * - setup, func, tt
     - 3.395 ns
     - 3.830 ns
     - +0.434 ns
   * - setup, func, ff
     - 4.456 ns
     - 4.767 ns
     - +0.311 ns
   * - setup, shift, ss
     - 17.143 ns
     - 16.478 ns
     - -0.665 ns
   * - setup, shift, tt
     - 18.296 ns
     - 17.958 ns
     - -0.338 ns
   * - setup, shift, ff
     - 18.717 ns
     - 18.435 ns
     - -0.282 ns
   * - hold, func, ss
     - 0.475 ns
     - 0.425 ns
     - -0.050 ns
   * - hold, func, tt
     - 0.234 ns
     - 0.233 ns
     - -0.002 ns
   * - hold, func, ff
     - 0.136 ns
     - 0.132 ns
     - -0.004 ns
   * - hold, shift, ss
     - 0.475 ns
     - 0.425 ns
     - -0.050 ns
   * - hold, shift, tt
     - 0.246 ns
     - 0.233 ns
     - -0.014 ns
   * - hold, shift, ff
     - 0.136 ns
     - 0.132 ns
     - -0.004 ns
   * - clk_det insertion, ss
     - 4.303 ns
     - 3.818 ns
     - -0.485 ns
   * - clk_det insertion, tt
     - 2.391 ns
     - 2.115 ns
     - -0.276 ns
   * - clk_det insertion, ff
     - 1.596 ns
     - 1.402 ns
     - -0.194 ns
   * - clk_sys insertion, ss
     - 3.631 ns
     - 2.782 ns
     - -0.849 ns
   * - clk_sys insertion, tt
     - 2.020 ns
     - 1.564 ns
     - -0.456 ns
   * - clk_sys insertion, ff
     - 1.347 ns
     - 1.031 ns
     - -0.316 ns
   * - clk_det arrival spread at register clock pins, func, ss
     - 0.494 ns
     - 0.467 ns
     - -0.027 ns
   * - clk_det arrival spread at register clock pins, func, tt
     - 0.272 ns
     - 0.257 ns
     - -0.015 ns
   * - clk_det arrival spread at register clock pins, func, ff
     - 0.174 ns
     - 0.173 ns
     - -0.001 ns
   * - clk_sys arrival spread at register clock pins, func, ss
     - 0.465 ns
     - 0.771 ns
     - +0.306 ns
   * - clk_sys arrival spread at register clock pins, func, tt
     - 0.279 ns
     - 0.477 ns
     - +0.198 ns
   * - clk_sys arrival spread at register clock pins, func, ff
     - 0.190 ns
     - 0.320 ns
     - +0.131 ns
   * - static IR drop, worst rail
     - 0.31 %
     - 0.27 %
     - -0.04 %
   * - placed cells
     - 32,963
     - 33,986
     - +1,023
   * - router violations
     - 0
     - 0
     - +0

The derivative gives up 26.4 % of the die and keeps the fence's density
(60.3 and 60.1 % routed). Its five densest 50 um bins, 80.6 to 84.7 %, lie just
north of the fence under the neighbor RAMs (``detector_config`` beside the
crossing's clk_det region), just east of it (``sample_delay`` and
``expected_table`` cells at the fence's east edge) and in the strip above
the neighbor RAMs (``neighbor_aligner``). The wire grows 9.8 %, mostly on met1
and met3, and the power 0.84 mW (0.9 %), in the combinational wires and
the clock network. The clk_det tree is 0.49 ns shorter at ss, which gives
the ``scan_in[0]`` path, whose ``func`` budget counts from the mean clk_det
arrival and which limited ``signoff_9`` at +0.837 ns, its slack; the worst
``func`` setup at ss is now the adaptation sum at +1.497 ns. The ``shift``
setup slack fell by 0.67 ns at ss and stays above 16 ns. The clk_sys
tree is shorter but spreads 0.77 ns over its registers, against 0.47 ns,
since it reaches from the strip to both bus stages.

The layout picture is ``doc/layout_c.png`` and the placed one
``runs/placed_c.png``, drawn by ``flow/picture.tcl`` in this run.
