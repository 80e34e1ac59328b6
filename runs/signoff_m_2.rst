Sign-off of the memory derivative gimlet_vd_m
=============================================

``signoff_m_2`` is ``make GRADE=m signoff-level SIGNOFF_FLAGS=--record`` on
the working tree of commit 10956e2 with uncommitted records. It emptied the
level's build folders first and ran synthesis, the layout from the floorplan
to the GDS, the hand-off views, the whole sign-off of
``signoff/gimlet_vd_m.toml`` and every own check of the level. The layout is
that of ``place_m_2`` (``runs/place_m_0.rst``), placed from the frozen pin
list ``flow/pins_m.csv``, and its final DEF is byte for byte the one that
``place_m_2`` routed (sha256 beginning 7eec19f3f3faf73e). The run wrote the
level's rows of ``runs/signoff.csv``. The sign-off command took 16.2 minutes
and the own checks 8.1 minutes.

::

    PASS  bench        16 of 16 items passed, 27 s
    PASS  crossings    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        42 of 42 items passed, 102 s
    PASS  macros       11 of 11 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 159 s
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 182 s
    PASS  power        4 of 4 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 225 s
    PASS  routing      6 of 6 items passed, 263 s
    PASS  ir           2 of 2 items passed, 286 s
    PASS  lvs          11 of 11 items passed, 558 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_mbps=152.01 synth_cells=25326 die_area_um2=4.2147e+06
      core_area_um2=4.1197e+06 cell_area_um2=3.7738e+05 wire_length_um=1.8913e+06
      power_mw=83.944 period_ns=13.157 setup_slack_ns=0.77542 hold_slack_ns=0.12256 ...
    SIGNOFF PASS gimlet_vd_m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check reads ``die_area_um2`` 4.2147e+06 against 4.18e+06 to
4.26e+06, the throughput 152.01 Mb/s against 152 and the power 83.944 mW
against 103.6 mW. ``record`` is not applicable in a run that writes the
level's first rows.

From signoff_m_1 to signoff_m_2
-------------------------------

The level's first sign-off, ``signoff_m_1`` (commit 4028c2b, the layout of
``place_m_1``), passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gimlet_vd_m: run once with --record, and commit it
    SIGNOFF FAIL gimlet_vd_m (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A level's first sign-off must write its rows, so this run passes
``--record``. In the same run ``make GRADE=m limiting-paths`` stopped, since
it counted the SRAMs against eight, and it now expects six on this level.
Between the two runs the layout changed as well. ``place_m_1`` had the
``bus_in`` and ``bus_out`` pins over the survivor column, and ``place_m_2``
centers them over the corridor, where the pins were frozen again
(``runs/place_m_0.rst``). From ``signoff_m_1`` to ``signoff_m_2`` the
setup slack at ss went from +0.759 to +0.775 ns, the hold slack at ff from
+0.078 to +0.123 ns, the clk_sys port skew at ss from 0.140 to 0.307 ns and
the power from 84.69 to 83.94 mW.

Own checks
----------

Every own check of the level passed in the same run
(``scripts/signoff_steps.tcl``)::

    pass   16.2 min  signoff run signoff/gimlet_vd_m.toml --out build/signoff/gimlet_vd_m --record
    pass    0.1 min  make GRADE=m check-floorplan
    pass    0.3 min  make GRADE=m check-final-layout
    pass    0.3 min  make GRADE=m check-spares
    pass    0.0 min  make GRADE=m check-reset-x
    pass    0.3 min  make GRADE=m check-no-neighbor
    pass    0.1 min  make GRADE=m check-scan-shift SCAN_NETLIST=build/m/flow/final.v ...
    pass    0.9 min  make GRADE=m check-ihp-compare SCAN_NETLIST=build/m/flow/final.v ...
    pass    2.7 min  make GRADE=m check-handoff
    pass    1.6 min  make GRADE=m limiting-paths
    pass    0.1 min  make GRADE=m timing-ihp
    pass    0.7 min  make GRADE=m check-m-streams
    pass    1.0 min  make GRADE=m check-m-streams-netlist SCAN_NETLIST=build/m/flow/final.v ...
    pass  SIGNOFF PASS

- The floorplan check, on the floorplan, placed and routed layout, with the
  level's own targets: core 2224.10 x 1852.32 um (1.20071 to 1), die
  2248.94 x 1874.08 um, margins of 12.42 and 10.88 um, six SRAMs R0 or MX
  at least 40 um from the core edge and from each other (delay line b
  66.5 um under ``u_neighbor_ram0``), the corridor 160.1 um wide, the fence
  516.1 x 516.8 um at 54.9 % (58.9 % placed, 60.1 % routed, noted), every
  one of the 136 ``bus_in`` and 136 ``bus_out`` pins over its stage region
  (x 2086.6 to 2236.5 um), bus stage 1 at most 141.0 um from the ``bus_in``
  pins and stage 2 at most 108.3 um from the ``bus_out`` pins (150
  allowed), 353 of 353 pins at their shapes in ``flow/pins_m.csv``, each
  edge in release 1.0.1's order, and 4,894 of 4,894 flip-flops on eight
  chains of 611 to 612.
- The spare check on the placed and routed layout:

  ::

      spares: ok    95 groups of 17 cells each present, 0 cells missing or resized
      spares: 12718 um2 in the complete groups
      spares: ok    farthest of 31752 logic cells 218.5 um from a complete group (250), rebuffer574 at 954.3 1793.8

  Placement made 95 groups (41 on the grid, 9 in the fence and 45 where a
  cell was still too far), 1,615 cells of 12,718 um2.
- The four-state reset simulation, and the no-neighbor probe at 13.157 ns
  on all twelve bench runs.
- The scan shift through all eight chains of the routed netlist (69,595
  cells, 4,894 scan flip-flops, chain 0 with one lockup latch), with the 95
  spare flops outside the chains.
- The IHP synthesized netlist against the routed netlist on all twelve
  runs: decisions, bus, ready and latency identical, the first decision
  1034 clk_det cycles after the start on the workload.
- The hand-off views: the abstract, each corner's timing model within 0.05
  ns of flat timing, and the stand-alone constraints within 0.0001 ns of
  flat timing at every port.
- The stream comparison with ``gimlet_vd_eco1`` on every bench run, on the
  RTL and on the routed netlist: identical streams, and every first
  decision 1034 cycles plus the run's sample gaps after its sample.

Layout and power
----------------

The die is 2248.94 x 1874.08 um (4,214,693 um2), 9.7 % less than that of
``gimlet_vd``, and the core 2224.10 x 1852.32 um. Utilization is 46.33 % at
the floorplan, 47.39 % placed and 47.96 % routed by the floorplan check,
which counts the end caps. Sign-off's 47.65 % leaves them out. The routed
layout holds 33,393 placed cells and has no router violation.

The power check gives 83.944 mW at tt on the workload, of which 41.915 mW
in the six SRAMs with their allowance of 5 mW each. The survivor macros'
own power comes from the same check's table of instances
(``power/instances.tsv`` of each run). Their internal power is the Liberty
energy of their port clocks at the workload's edge rates:

.. list-table::
   :header-rows: 1

   * - Survivor macros
     - ``signoff_eco1_2``, ``signoff_14``
     - ``signoff_m_2``
   * - instances
     - four 32 x 256
     - two 32 x 512
   * - internal power (ports)
     - 4.216 mW
     - 6.052 mW
   * - instance total, with output nets and leakage
     - 4.321 mW
     - 6.156 mW
   * - with the 5 mW allowance per macro
     - 24.321 mW, 25.9 % of the total
     - 16.156 mW, 19.2 % of the total

Both survivor read ports now run in every step and each write port in every
other block, so the ports draw 1.84 mW more. Two fewer macros take 10 mW of
allowance off the total. Both before runs hold the same survivor figures.

Clocks and IR drop
------------------

Sign-off's clock check holds every port register within 0.5 ns of its
clock's mean arrival::

    pass port_skew/func/ss_100C_1v60/clk_sys | 0.30747 ns (at most 0.5), u_passthrough_bus.stage1_data[26]$_DFF_P_/CLK
         at 2.874, mean 3.182; 0 of 501 port registers over
    pass port_skew/func/ss_100C_1v60/clk_det | 0.23232 ns (at most 0.5), u_input_stage.s0_b[5]$_DFF_P_/CLK
         at 2.968, mean 3.2; 0 of 180 port registers over

At tt the clk_sys port skew is 0.188 ns and at ff 0.132 ns, and the clk_det
port skew 0.127 and 0.084 ns. The clock slew is at most 116.5 ps at tt (150
allowed). The insertion delays, which are the sign-off command's mean clock
arrival at the registers, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - clk_det
     - 3.200 ns
     - 1.773 ns
     - 1.179 ns
   * - clk_sys
     - 3.182 ns
     - 1.773 ns
     - 1.189 ns

The worst static drop is 0.256 % on VDD (4.61 mV at
``clkbuf_leaf_0_clk_det``) and 0.252 % on VSS, against 3 % allowed.

Limiting paths
--------------

``make GRADE=m limiting-paths`` timed the routed netlist on the sign-off
run's parasitics in OpenSTA (``build/m/flow/limiting_paths``). The column of
``signoff_eco1_2`` comes from the same report of release 1.4's build. Worst
path of each kind in ``func`` at ss, in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - ``signoff_eco1_2``
     - ``signoff_m_2``
     - Worst path of ``signoff_m_2``
   * - adaptation sum into the expected table
     - +1.092
     - +0.775
     - ``accumulator_b[24]`` to ``eb[294]``
   * - ACS recursion
     - +1.158
     - +0.872
     - ``path_metric[144]`` to ``path_metric[82]``
   * - other clk_det register paths
     - +1.201
     - +1.048
     - ``bm[135]`` to ``path_metric[46]``
   * - ``scan_in[0]`` in ``func`` into clk_sys
     - +1.851
     - +1.537
     - to ``nram_wr_addr[5]``, with a mean clk_det arrival of 3.360 ns
   * - SRAM read, half cycle
     - +4.238 (delay line a)
     - +4.513 (delay line b)
     - ``dout1[1]`` to its capture register
   * - reset recovery
     - +5.879
     - +5.882
     - ``u_reset_det`` to ``path_metric[9]``
   * - clk_sys register paths
     - +6.131
     - +6.123
     - stage 2's ``bus_out_data[120]`` to the scan lockup latch
   * - into an SRAM input, full cycle
     - +6.360
     - +6.703
     - ``seg_start`` to the port 1 select of ``u_survivor_ram1``

The mean clk_det arrival of this report counts every register clock pin
(4,375), so it differs from the sign-off command's insertion figure of
3.200 ns. No traceback path is among the ten worst clk_det endpoints,
which end at +0.923 ns, and every path of the read data selection is of the
"other" kind, so it keeps at least +1.048 ns.

Worst port path of each interface, setup in ``func`` at ss and hold at ff,
in ns:

.. list-table::
   :header-rows: 1

   * - Interface
     - ``signoff_eco1_2``
     - ``signoff_m_2``
     - Worst ports of ``signoff_m_2``
   * - samples
     - +1.476, +0.159
     - +1.746, +0.132
     - ``sample_valid``, ``sample_valid``
   * - stream in
     - +3.524, +0.054
     - +3.147, +0.123
     - ``stream_data[31]``, ``stream_data[12]``
   * - bus in
     - +4.954, +0.107
     - +5.081, +0.133
     - ``bus_in_data[88]``, ``bus_in_data[70]``
   * - scan in
     - +1.851, +0.190
     - +1.537, +0.144
     - ``scan_in[0]``, ``scan_in[2]``
   * - decisions
     - +3.883, +0.552
     - +3.862, +0.535
     - ``decision_b``, ``decision_no_neighbor``
   * - stream ready
     - +6.515, +0.456
     - +6.304, +0.529
     - ``stream_ready``
   * - bus out
     - +5.206, +0.332
     - +5.121, +0.272
     - ``bus_out_data[98]``, ``bus_out_data[45]``
   * - scan out
     - +4.008, +0.252
     - +3.896, +0.252
     - ``scan_out[2]``, ``scan_out[6]``

Each survivor macro is read in the second half of the cycle into its two
capture registers at the channel. The growth factor is the multiple of the
typical view's read delay that would leave the path with zero slack, every
other delay unchanged (``sram_read`` lines of
``func_ss_100C_1v60.tsv``):

.. list-table::
   :header-rows: 1

   * - Run
     - Macro
     - Slack
     - Read delay after the falling edge
     - Growth factor
   * - ``signoff_m_2``
     - ``u_survivor_ram0``
     - +5.093 ns
     - 0.203 ns
     - 28.68
   * - ``signoff_m_2``
     - ``u_survivor_ram1``
     - +5.057 ns
     - 0.209 ns
     - 27.73
   * - ``signoff_eco1_2``
     - ``u_survivor_ram0`` to ``u_survivor_ram3``
     - +4.857 to +4.984 ns
     - 0.205 to 0.257 ns
     - 21.96 to 27.48

The lowest factor of the level's six SRAMs is delay line a's, 22.22
(+4.564 ns), against 14.37 for ``u_neighbor_ram0`` in ``signoff_eco1_2``.

The half bit and bit 7 of each survivor read address sit on the macro's
face away from the channel, so those nets go round the column. They are
full-cycle paths from ``write_position``. The worst setup path into each
pin at ss in ``func``, reported in OpenSTA on the same netlist, parasitics
and constraints, is:

.. list-table::
   :header-rows: 1

   * - Pin
     - ``u_survivor_ram0``
     - ``u_survivor_ram1``
   * - ``addr1[8]`` (half bit), from ``write_position[8]``
     - +10.640 ns
     - +10.631 ns
   * - ``addr1[7]``, from ``write_position[7]``
     - +10.433 ns
     - +10.489 ns
   * - ``addr1[6]``, from ``write_position[6]``
     - +9.914 ns
     - +9.994 ns
   * - ``csb1`` (read select), from ``seg_start``
     - +6.770 ns
     - +6.703 ns

Hold at the SRAM inputs at ff, with the port clocks behind their gates
(``sram_hold`` lines of ``func_ff_n40C_1v95.tsv``), in ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``signoff_eco1_2``
     - ``signoff_m_2``
     - Worst pin of ``signoff_m_2``
   * - ``u_delay_ram_a``
     - +0.285
     - +0.241
     - ``din0[5]`` from ``carried_sample[93]``
   * - ``u_delay_ram_b``
     - +0.184
     - +0.216
     - ``din0[6]`` from ``carried_sample[86]``
   * - ``u_neighbor_ram0``
     - +0.312
     - +0.273
     - ``addr1[1]`` from ``rd_addr_reg[1]``
   * - ``u_neighbor_ram1``
     - +0.186
     - +0.181
     - ``addr0[2]`` from ``nram_wr_addr[2]`` (clk_sys)
   * - ``u_survivor_ram0``
     - +0.271 to +0.329 (four macros)
     - +0.367
     - ``din0[16]`` from ``dec_word[16]``
   * - ``u_survivor_ram1``
     - as above
     - +0.356
     - ``din0[2]`` from ``dec_word[2]``

Every SRAM figure rests on the kit's typical-only views and is an estimate.

Before and after
----------------

The two tables compare ``signoff_m_2`` with ``signoff_eco1_2``, the level of
the same function, and with ``signoff_14`` (``gimlet_vd``), both from
release 1.4's build (``runs/release_1.4.rst``). The layout rows come from
``scripts/layout_density.py`` on each level's floorplan DEF (``--no-bins``)
and final DEF. ``gimlet_vd_eco1`` shares the floorplan of ``gimlet_vd``.
The tables were written by these commands, with ``REL14`` standing for
release 1.4's build folder::

    python3 scripts/layout_density.py --no-bins --json fp_m.json build/m/flow/floorplan.def
    python3 scripts/layout_density.py --json final_m.json build/m/flow/final.def
    python3 scripts/layout_density.py --no-bins --json fp_76.json REL14/flow/floorplan.def
    python3 scripts/layout_density.py --json final_76.json REL14/flow/final.def
    python3 scripts/layout_density.py --json final_eco1.json REL14/eco1/flow/final.def
    python3 scripts/signoff_compare.py --levels REL14/signoff/gimlet_vd_eco1 build/signoff/gimlet_vd_m \
      --before-floorplan fp_76.json --after-floorplan fp_m.json \
      --before-density final_eco1.json --after-density final_m.json --names signoff_eco1_2 signoff_m_2
    python3 scripts/signoff_compare.py --levels REL14/signoff/gimlet_vd build/signoff/gimlet_vd_m \
      --before-floorplan fp_76.json --after-floorplan fp_m.json \
      --before-density final_76.json --after-density final_m.json --names signoff_14 signoff_m_2

``gimlet_vd_eco1`` (``signoff_eco1_2``) against ``gimlet_vd_m``
(``signoff_m_2``):

.. Generated by scripts/signoff_compare.py

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_eco1_2``
     - ``signoff_m_2``
     - Change
   * - die area
     - 4,666,225 um2
     - 4,214,693 um2
     - -451,532 um2
   * - core area
     - 4,562,703 um2
     - 4,119,745 um2
     - -442,959 um2
   * - starting utilization (floorplan)
     - 46.29 %
     - 46.33 %
     - +0.03 %
   * - routed utilization
     - 47.80 %
     - 47.96 %
     - +0.16 %
   * - density in fence_bm_acs
     - 59.89 %
     - 60.13 %
     - +0.24 %
   * - density of the densest 50 um bin
     - 79.77 %
     - 76.99 %
     - -2.78 %
   * - wire length
     - 1,984,383 um
     - 1,891,346 um
     - -93,037 um
   * - wire length, li1
     - 0 um
     - 0 um
     - +0 um
   * - wire length, met1
     - 455,810 um
     - 427,972 um
     - -27,838 um
   * - wire length, met2
     - 727,131 um
     - 698,860 um
     - -28,271 um
   * - wire length, met3
     - 389,232 um
     - 378,760 um
     - -10,472 um
   * - wire length, met4
     - 412,210 um
     - 385,754 um
     - -26,456 um
   * - wire length, met5
     - 0 um
     - 0 um
     - +0 um
   * - power on the workload
     - 93.828 mW
     - 83.944 mW
     - -9.884 mW
   * - SRAMs (allowance included)
     - 50.073 mW
     - 41.915 mW
     - -8.158 mW
   * - clock network
     - 9.118 mW
     - 8.379 mW
     - -0.739 mW
   * - registers
     - 14.735 mW
     - 14.764 mW
     - +0.029 mW
   * - combinational
     - 19.902 mW
     - 18.886 mW
     - -1.016 mW
   * - leakage
     - 0.093 mW
     - 0.090 mW
     - -0.003 mW
   * - setup, func, ss
     - 1.092 ns
     - 0.775 ns
     - -0.316 ns
   * - setup, func, tt
     - 3.969 ns
     - 3.812 ns
     - -0.157 ns
   * - setup, func, ff
     - 4.846 ns
     - 4.746 ns
     - -0.100 ns
   * - setup, shift, ss
     - 17.172 ns
     - 17.340 ns
     - +0.168 ns
   * - setup, shift, tt
     - 18.247 ns
     - 18.412 ns
     - +0.165 ns
   * - setup, shift, ff
     - 18.658 ns
     - 18.717 ns
     - +0.059 ns
   * - hold, func, ss
     - 0.305 ns
     - 0.423 ns
     - +0.118 ns
   * - hold, func, tt
     - 0.122 ns
     - 0.230 ns
     - +0.108 ns
   * - hold, func, ff
     - 0.054 ns
     - 0.123 ns
     - +0.068 ns
   * - hold, shift, ss
     - 0.305 ns
     - 0.423 ns
     - +0.118 ns
   * - hold, shift, tt
     - 0.122 ns
     - 0.230 ns
     - +0.108 ns
   * - hold, shift, ff
     - 0.054 ns
     - 0.123 ns
     - +0.068 ns
   * - clk_det insertion, ss
     - 3.286 ns
     - 3.200 ns
     - -0.085 ns
   * - clk_det insertion, tt
     - 1.823 ns
     - 1.773 ns
     - -0.051 ns
   * - clk_det insertion, ff
     - 1.215 ns
     - 1.179 ns
     - -0.036 ns
   * - clk_sys insertion, ss
     - 2.566 ns
     - 3.182 ns
     - +0.616 ns
   * - clk_sys insertion, tt
     - 1.446 ns
     - 1.773 ns
     - +0.327 ns
   * - clk_sys insertion, ff
     - 0.970 ns
     - 1.189 ns
     - +0.220 ns
   * - clk_det arrival spread at register clock pins, func, ss
     - 0.403 ns
     - 0.434 ns
     - +0.031 ns
   * - clk_det arrival spread at register clock pins, func, tt
     - 0.215 ns
     - 0.246 ns
     - +0.031 ns
   * - clk_det arrival spread at register clock pins, func, ff
     - 0.143 ns
     - 0.164 ns
     - +0.022 ns
   * - clk_sys arrival spread at register clock pins, func, ss
     - 0.511 ns
     - 0.440 ns
     - -0.071 ns
   * - clk_sys arrival spread at register clock pins, func, tt
     - 0.302 ns
     - 0.271 ns
     - -0.031 ns
   * - clk_sys arrival spread at register clock pins, func, ff
     - 0.194 ns
     - 0.192 ns
     - -0.002 ns
   * - static IR drop, worst rail
     - 0.31 %
     - 0.26 %
     - -0.05 %
   * - placed cells
     - 34,273
     - 33,393
     - -880
   * - router violations
     - 0
     - 0
     - +0

``gimlet_vd`` (``signoff_14``) against ``gimlet_vd_m`` (``signoff_m_2``):

.. Generated by scripts/signoff_compare.py

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_14``
     - ``signoff_m_2``
     - Change
   * - die area
     - 4,666,225 um2
     - 4,214,693 um2
     - -451,532 um2
   * - core area
     - 4,562,703 um2
     - 4,119,745 um2
     - -442,959 um2
   * - starting utilization (floorplan)
     - 46.29 %
     - 46.33 %
     - +0.03 %
   * - routed utilization
     - 47.80 %
     - 47.96 %
     - +0.16 %
   * - density in fence_bm_acs
     - 59.89 %
     - 60.13 %
     - +0.24 %
   * - density of the densest 50 um bin
     - 79.77 %
     - 76.99 %
     - -2.78 %
   * - wire length
     - 1,983,089 um
     - 1,891,346 um
     - -91,744 um
   * - wire length, li1
     - 0 um
     - 0 um
     - +0 um
   * - wire length, met1
     - 455,534 um
     - 427,972 um
     - -27,562 um
   * - wire length, met2
     - 726,910 um
     - 698,860 um
     - -28,050 um
   * - wire length, met3
     - 388,428 um
     - 378,760 um
     - -9,669 um
   * - wire length, met4
     - 412,217 um
     - 385,754 um
     - -26,463 um
   * - wire length, met5
     - 0 um
     - 0 um
     - +0 um
   * - power on the workload
     - 93.825 mW
     - 83.944 mW
     - -9.881 mW
   * - SRAMs (allowance included)
     - 50.073 mW
     - 41.915 mW
     - -8.158 mW
   * - clock network
     - 9.117 mW
     - 8.379 mW
     - -0.738 mW
   * - registers
     - 14.735 mW
     - 14.764 mW
     - +0.029 mW
   * - combinational
     - 19.900 mW
     - 18.886 mW
     - -1.014 mW
   * - leakage
     - 0.093 mW
     - 0.090 mW
     - -0.003 mW
   * - setup, func, ss
     - 1.094 ns
     - 0.775 ns
     - -0.319 ns
   * - setup, func, tt
     - 3.970 ns
     - 3.812 ns
     - -0.157 ns
   * - setup, func, ff
     - 4.846 ns
     - 4.746 ns
     - -0.100 ns
   * - setup, shift, ss
     - 17.172 ns
     - 17.340 ns
     - +0.168 ns
   * - setup, shift, tt
     - 18.247 ns
     - 18.412 ns
     - +0.165 ns
   * - setup, shift, ff
     - 18.658 ns
     - 18.717 ns
     - +0.059 ns
   * - hold, func, ss
     - 0.305 ns
     - 0.423 ns
     - +0.118 ns
   * - hold, func, tt
     - 0.122 ns
     - 0.230 ns
     - +0.108 ns
   * - hold, func, ff
     - 0.054 ns
     - 0.123 ns
     - +0.068 ns
   * - hold, shift, ss
     - 0.305 ns
     - 0.423 ns
     - +0.118 ns
   * - hold, shift, tt
     - 0.122 ns
     - 0.230 ns
     - +0.108 ns
   * - hold, shift, ff
     - 0.054 ns
     - 0.123 ns
     - +0.068 ns
   * - clk_det insertion, ss
     - 3.285 ns
     - 3.200 ns
     - -0.085 ns
   * - clk_det insertion, tt
     - 1.823 ns
     - 1.773 ns
     - -0.050 ns
   * - clk_det insertion, ff
     - 1.215 ns
     - 1.179 ns
     - -0.036 ns
   * - clk_sys insertion, ss
     - 2.566 ns
     - 3.182 ns
     - +0.616 ns
   * - clk_sys insertion, tt
     - 1.446 ns
     - 1.773 ns
     - +0.327 ns
   * - clk_sys insertion, ff
     - 0.970 ns
     - 1.189 ns
     - +0.220 ns
   * - clk_det arrival spread at register clock pins, func, ss
     - 0.403 ns
     - 0.434 ns
     - +0.032 ns
   * - clk_det arrival spread at register clock pins, func, tt
     - 0.215 ns
     - 0.246 ns
     - +0.031 ns
   * - clk_det arrival spread at register clock pins, func, ff
     - 0.143 ns
     - 0.164 ns
     - +0.022 ns
   * - clk_sys arrival spread at register clock pins, func, ss
     - 0.511 ns
     - 0.440 ns
     - -0.071 ns
   * - clk_sys arrival spread at register clock pins, func, tt
     - 0.302 ns
     - 0.271 ns
     - -0.031 ns
   * - clk_sys arrival spread at register clock pins, func, ff
     - 0.194 ns
     - 0.192 ns
     - -0.002 ns
   * - static IR drop, worst rail
     - 0.31 %
     - 0.26 %
     - -0.05 %
   * - placed cells
     - 34,273
     - 33,393
     - -880
   * - router violations
     - 0
     - 0
     - +0

The derivative gives up 9.7 % of the die and 10.5 % of the power
(9.88 mW). Of the power, 8.16 mW is in the SRAMs, where two fewer macros
drop 10 mW of allowance and the survivor ports add 1.84 mW. The clock
network takes 0.74 mW and the combinational cells 1.02 mW less. The wire
is 4.7 % shorter. The routed density of the fence stays near 60 %, and the
three densest 50 um bins, 75.7 to 77.0 %, hold the output reversal west of
the survivor column and stage 2 in the south-east corner. The worst setup at
ss, the adaptation sum in both levels, lost 0.316 ns, and the ACS recursion
0.286 ns, with the same units in a wider logic column. The worst hold at ff
gained 0.068 ns. The clk_sys tree is 0.62 ns longer at ss with 0.07 ns less
spread, and the clk_det tree is 0.09 ns shorter. Of the 880 fewer placed
cells, 170 are spare cells (95 groups against 105). ``signoff_14`` and ``signoff_eco1_2`` differ
by at most 0.003 mW and 0.003 ns on any row and by 1,294 um of wire, since
ECO 1 changed only metal.

Not checked
-----------

- Every SRAM path, the power and the static drop rest on the kit's
  typical-only SRAM views, with each SRAM taken at its Liberty power plus
  5 mW, so these figures are estimates. A write and a read of different
  rows of one 32 x 512 macro in one cycle rests on the kit's model, whose
  Liberty holds no constraint between the two port clocks, and the
  crossing check does not see inside that master.
- DRC and LVS take both SRAM masters as black boxes, and DRC did not check
  density. The router's checker skips some LEF58_ENCLOSURE rules.
- The activity for power comes from a run without cell delays, so glitch
  power is left out.
- Equivalence of the netlists was proven with ``scan_en`` low, without the
  scan outputs. The scan path is covered by the scan shift check.
- The mutant draw left five survivors (4, 20, 93, 94 and 104), as in
  ``runs/mutants.rst``.
- ``make power-breakdown`` failed on all three run folders
  (``signoff_m_2``, ``signoff_eco1_2`` and ``signoff_14``). Its register
  gating table stops with an ``IndexError`` at the first spare flop
  (``spare_000_flop``), whose outputs are left unconnected, so no table of
  SRAM power by port was written. The survivor figures above come from the power check's
  table of instances instead.
- ``signoff run --release`` was not run on this level here.

The layout picture is ``doc/layout_m.png`` and the placed one
``runs/placed_m.png``, drawn by ``flow/picture.tcl`` in this run.
