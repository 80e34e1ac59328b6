Floorplan of the memory derivative
==================================

``gimlet_vd_m`` puts the derivative's netlist (survivors on two 32 x 512
SRAMs, six macros) on a core of 2224.10 x 1852.32 um at 46 %, solved from
its own cell area after the scan swap (C = 310,213 um2) before the first
placement. The first run, ``place_m_0``, placed the plan's first floorplan.
Two more runs changed it where a report showed a cause, until ``place_m_2``
routed clean and passed the sign-off command's power, slack, clock and
electrical checks. Each run went from the floorplan through routing
(``make GRADE=m finish``) and was timed by ``signoff run
signoff/gimlet_vd_m.toml --only power,slack,clocks,electrical``. The runs
were made on working copies between commits 86c2535 and 10956e2.
``place_m_2`` is the layout of commit 10956e2, whose pins it froze in
``flow/pins_m.csv``, and ``make signoff`` rebuilds it byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, ss
     - Hold
     - clk_det insertion, ss
     - clk_sys port skew, ss
     - Power
     - Verdict
   * - ``place_m_0``
     - the plan's first floorplan, stage regions 52 rows deep
     - +0.759
     - +0.079
     - 3.507
     - 0.139
     - 84.69
     - ``electrical`` fails: slew 0.761 ns at ``bus_out_ctrl[0]`` (0.75
       allowed)
   * - ``place_m_1``
     - the repair after detailed routing keeps 15 % of each slew limit
     - +0.759
     - +0.078
     - 3.507
     - 0.140
     - 84.69
     - pass, but the bus pins stand over the survivor column, not the
       corridor
   * - ``place_m_2``
     - bus pins centered over the corridor
     - +0.775
     - +0.123
     - 3.200
     - 0.307
     - 83.94
     - pass, pins frozen

Slack, insertion delay and port skew are in ns and power in mW, from the
sign-off command's figures on the routed layout. Every run routed with no
router violation.

Before ``place_m_0``, the stage regions were 150 um deep, and the placed
layout failed the floorplan check's reach: the stage registers sat 154.6 and
157.3 um from the ``bus_in`` and ``bus_out`` pins (150 allowed). The regions
are therefore 52 rows (141.4 um) deep and 150 um wide, clear of the survivor
column's 10 um halo, and the reach is 146.4 and 149.1 um.

Changes from the plan
---------------------

``place_m_0`` left one pin over its slew limit in sign-off::

    fail slew/func/ss_100C_1v60: 1 pins over; worst
      u_passthrough_bus.bus_out_ctrl[0]$_DFF_P_/D 0.7611 ns (at most 0.75)

The pin is the end of a 1,650 um net down the corridor from a
``clkinv_16`` that timing repair put beside stage 1. The flow's own
extraction after detailed routing gave it 0.701 ns, under the repair's
threshold of 0.7125 ns, and sign-off's 0.761 ns. The repair after detailed
routing on this level therefore keeps 15 % of each limit in hand
(``ROUTED_SLEW_MARGIN`` in ``flow/memory.tcl``), and ``place_m_1`` passed.
The other levels keep 5 %.

In ``place_m_1`` the ``bus_in`` and ``bus_out`` pins stood at x 1784 to 1846
um, over the survivor column, while their stage registers sat in the
corridor 240 to 350 um east of them. The pin groups took the column's west
edge for the corridor's. The floorplan check measured the stage reach in y
only and passed it. The groups now center both buses over the corridor
(x 2125 to 2188 um), and the check holds every bus pin over its stage
region; ``tests/floorplan_check/run.tcl`` moves one ``bus_out`` pin 400 um
west and sees the check fail. The clk_sys port skew rose from 0.140 to
0.307 ns with the move, still under 0.5 ns.

The rest of the floorplan is the plan's: the neighbor RAMs north-west
under the clk_sys strip, delay line a MX in the south-west corner, delay
line b R0 placed from the neighbor RAMs at y 851.54 um, the survivor column
at x 1393.34 to 2076.44 um with ``u_survivor_ram0`` R0 below and
``u_survivor_ram1`` MX above a 121.66 um channel, the corridor 160 um wide
along the east edge, and the fence of 516 x 517 um at 54.9 %, 1.00 to 1.

Survivor channel and fence
--------------------------

The congestion map of the placed layout of ``place_m_2``
(``scripts/congestion_map.py`` on the placement stage's global route, with
the layer adjustments of routing) shows the channel free and the fence
cooler than in ``gimlet_vd``:

.. list-table::
   :header-rows: 1

   * - Area
     - ``gimlet_vd`` (``signoff_9``)
     - ``place_m_0``
     - ``place_m_2``
   * - whole layout
     - 186 edges, worst 136.4 %
     - 151 edges, worst 120.0 %
     - 66 edges, worst 136.4 %
   * - fence
     - 73 edges, worst 136.4 %
     - 35 edges, worst 120.0 %
     - 31 edges, worst 136.4 %
   * - within 20 um of the fence outline
     - 117 edges, worst 136.4 %
     - 62 edges, worst 120.0 %
     - 50 edges, worst 136.4 %
   * - bounding box of the traceback's cells
     -
     - 0 edges
     - 0 edges

An edge counts when its usage exceeds the capacity left after the layer
adjustments. The hottest edges of ``place_m_2`` are vertical, on the fence's
north edge (897 to 904 um, 925 to 932 um), where the branch metrics meet
``target_adapt``. Detailed routing ended there with no violation.

The capture registers keep the channel: 510 of the traceback's 543 cells
lie in it, and the rest just west of the column's open end. The output
reversal (2,059 cells) lies wholly west of the column, at x 1114 to 1372 um
and y 740 to 1077 um, level with ``u_survivor_ram1`` rather than with the
channel.

Read-address and capture paths
------------------------------

The half bit and bit 7 of each survivor read address are on the macro's
face away from the channel, and bits 6 to 2 on the east edge at the
corridor, so those nets go round the column. They are full-cycle paths from
``write_position`` and keep ample slack. Timed at ss in ``func`` on the
routed netlist of ``place_m_2`` with the parasitics that sign-off extracted
in ``signoff_m_2``, whose layout is ``place_m_2``'s byte for byte:

.. list-table::
   :header-rows: 1

   * - Path
     - ``u_survivor_ram0``
     - ``u_survivor_ram1``
   * - ``write_position[8]`` to ``addr1[8]`` (half bit)
     - +10.640
     - +10.631
   * - ``write_position[7]`` to ``addr1[7]``
     - +10.433
     - +10.489
   * - ``write_position[6]`` to ``addr1[6]``
     - +9.914
     - +9.994
   * - read select ``csb1``
     - +6.770
     - +6.703
   * - read data to its capture register, half cycle
     - +5.093
     - +5.057
   * - read delay after the falling edge, typical view
     - 0.203 ns
     - 0.209 ns

The capture paths are ``make GRADE=m limiting-paths`` figures of
``signoff_m_2`` (``build/m/flow/limiting_paths/func_ss_100C_1v60.tsv``),
and the read-address paths come from a report of the worst setup path into
each pin, run in ``sta`` on the same netlist and parasitics with the
functional constraints. The SRAM figures
rest on the kit's typical-only view and are estimates.

Worst paths at ss
-----------------

.. list-table::
   :header-rows: 1

   * - Path
     - ``place_m_0``
     - ``place_m_2``
   * - worst setup
     - +0.759, ACS recursion, ``path_metric[168]`` to ``path_metric[94]``
     - +0.775, adaptation sum, ``accumulator_b[24]`` to ``eb[294]``
   * - worst hold (ff)
     - +0.079, ``bus_in_data[12]`` into stage 1
     - +0.123
   * - reset recovery
     - +3.585
     - +5.882

With the same units in a wider logic column, the adaptation sum and the
ACS recursion keep about 0.3 ns less than in ``gimlet_vd`` (+1.094 and
+1.158 ns in ``signoff_14``). Both still meet the clk_det cycle with its
0.4 ns uncertainty.

Nothing was swept. Three layouts were routed and timed, each for the cause
named above. The layout pictures are ``runs/placed_m.png`` (placed, with
the regions) and ``doc/layout_m.png`` (routed).
