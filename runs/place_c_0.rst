Floorplan of the compact derivative
===================================

``gimlet_vd_c`` puts the release 1.2 netlist on a core of 2005.60 x 1670.08
um at 62 %, 26 % less die than ``gimlet_vd``. The first run, ``place_c_0``,
placed the plan's first floorplan unchanged. Five more runs changed it
where a report showed a cause, until ``place_c_5`` routed clean and passed
the sign-off command's power, slack, clock and electrical checks. Each run
went from the floorplan through routing (``make GRADE=c finish``) and was
timed by ``signoff run signoff/gimlet_vd_c.toml --only
power,slack,clocks,electrical``. Runs ``place_c_0`` to ``place_c_4`` ran on
working copies between commits 2668e7a and e68b543, with the settings that
the table names. ``place_c_5`` is the layout of commit f1bce72, whose pins
it froze.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, ss
     - Hold
     - clk_det insertion, ss
     - Power
     - Verdict
   * - ``place_c_0``
     - the plan's first floorplan
     - +1.220
     - +0.123
     - 3.354
     - 94.11
     - clk_sys port skew 0.565 ns (0.5 allowed), clk_sys slew 0.775 ns
       (0.75 allowed)
   * - ``place_c_1``
     - stream receiver held in the clk_sys strip
     - +0.216
     - +0.127
     - 4.812
     - 95.53
     - pass, but the whole domain crossing followed the receiver into the
       strip and the clk_det tree reached over the RAMs to it
   * - ``place_c_2``
     - the crossing's clk_det registers held under the channel
     - -0.772 at global route
     - 
     - 
     - 
     - stopped: 22 gcell edges over capacity in the 40 um channel between the
       neighbor RAMs, and detailed routing did not converge
   * - ``place_c_3``
     - channel between the neighbor RAMs 60 um
     - -0.464
     - +0.138
     - 3.979
     - 96.19
     - clk_sys port skew 0.881 ns, clk_sys slew 0.780 ns, and
       ``stream_data[31]`` to ``page_reg`` late
   * - ``place_c_4``
     - the tree builder buffers clock wires every 300 um
     - -0.729 in the layout
     - 
     - 5.8 to 6.2 at the tree
     - 
     - stopped: the clk_det tree grew to 20 levels
   * - ``place_c_5``
     - ``place_c_3`` without that, and chain 0 starting nearest ``scan_in[0]``
     - +1.497
     - +0.132
     - 3.818
     - 95.14
     - pass, clk_sys port skew 0.436 ns

Slack and insertion delay are in ns and power in mW, from the sign-off
command's figures on the routed layout. ``place_c_2`` and ``place_c_4``
were stopped at the layout's own reports and not timed by sign-off.

Fence and table
---------------

The fence of the branch-metric and ACS units keeps the released size: 11,254
cells, 141,902 um2, 516 x 517 um at 54.9 % with its taps. It stands 60 um
west of the survivor banks, between delay line a and the neighbor RAMs. The
expected table, ``target_adapt`` and the input stage fill the area west of
it, at the sample pins, and their cells spread around the fence's west,
north and south sides. ``scripts/layout_density.py`` measures the fence at
54.9 % on the floorplan, 58.0 % placed and 60.1 % routed, against 54.9, 58.7
and 60.3 % for ``gimlet_vd``. The densest 50 um bins of the placed layout
reach 65.8 %, on the fence's south edge where the expected table meets the
branch metrics.

The congestion map of the placed layout (``scripts/congestion_map.py`` on the
placement stage's global route, with the layer adjustments of routing) shows
the fence and the table cooler than in ``gimlet_vd``:

.. list-table::
   :header-rows: 1

   * - Area
     - ``gimlet_vd`` (``signoff_9``)
     - ``gimlet_vd_c`` (``place_c_5``)
   * - whole layout
     - 186 edges, worst 136.4 %
     - 546 edges, worst 153.8 %
   * - fence
     - 73 edges, worst 136.4 %
     - 7 edges, worst 116.7 %
   * - within 20 um of the fence outline
     - 117 edges, worst 136.4 %
     - 3 edges, worst 111.1 %
   * - bounding box of the expected table's cells
     - 185 edges, worst 136.4 %
     - 21 edges, worst 116.7 %

An edge counts when its usage exceeds the capacity left after the layer
adjustments. In ``place_c_5`` the hottest edges are vertical, at the foot of
stage 1's region in the bus gap (1463 to 1532 um, 1477 to 1484 um), where the
136 bus nets leave the stage registers beside the pins of ``u_neighbor_ram1``
and ``u_delay_ram_b``. Detailed routing ended there with no violation. In
``place_c_0`` the 40 um channel between the neighbor RAMs reached 157 %,
which ``place_c_2`` made the block's tightest area.

Clock trees
-----------

``place_c_0`` left the stream receiver's configuration shadow registers,
which take ``stream_data`` straight from the pins, beside the expected table
700 um west of the pins. The clk_sys tree branched there and passed a 1.5 mm
wire on to bus stage 2, and the port registers of clk_sys spread from 3.03
to 3.86 ns around a mean of 3.295 ns::

    fail port_skew/func/ss_100C_1v60/clk_sys: 0.56511 ns (at most 0.5),
      u_stream_receiver.shadow_word1[28]$_DFF_P_/CLK at 3.86, mean 3.295
    fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_2_1_0_clk_sys/A 0.7748 ns

The stream receiver was therefore held in a region of the clk_sys strip
under its pins, at 40 %. The domain crossing then followed it into the strip,
and the clk_det tree reached its registers over the neighbor RAMs 1.5 ns later
than before (``place_c_1``). Its clk_det registers now have a region of their
own under the channel, and the clk_sys ones join the receiver.

The tree builder's result still moves with small changes of the placement.
``place_c_3`` and ``place_c_5`` differ only in the order of scan chain 0,
yet the clk_sys port registers spread 0.881 ns from their mean in the first
and 0.436 ns in the second. Buffering the clock wires every 300 um
(``place_c_4``) took the clk_det tree from 11 to 20 levels, and was dropped.

Limiting paths
--------------

``flow/limiting_paths.tcl`` on the clock tree stage of ``place_c_5``
(``cts.def``, wires estimated from the placement) gives the worst path of
each kind at ss:

.. list-table::
   :header-rows: 1

   * - Path
     - ``gimlet_vd`` (``signoff_9``)
     - ``place_c_5``, clock tree stage
     - Worst path
   * - ACS recursion
     - above +1.562
     - +0.837
     - ``path_metric[180]`` to ``path_metric[166]``
   * - adaptation sum into the expected table
     - +1.562
     - +0.831
     - ``accumulator_a[24]`` to ``ea[18]``
   * - ``scan_in[0]`` in ``func`` into clk_sys
     - +0.837
     - +1.141, mean clk_det arrival 4.248 ns
     - to ``bus_out_data[5]`` of stage 2, 940 um from the pin
   * - SRAM read, half cycle
     - +4.48
     - +3.230 (delay line a), +4.003 (delay line b)
     - ``dout1`` to the capture register of ``sample_delay``
   * - worst clk_sys register path
     - whole clk_sys cycle
     - +5.819
     - stage 2 ``bus_out_data[4]`` to the scan lockup latch
   * - samples in
     - +1.975
     - +1.551
     - ``sample_valid`` to ``accumulator_c[13]``
   * - decisions out
     - +4.237 in ``signoff_5``
     - +3.992
     - ``decision_no_neighbor``
   * - stream in, bus in, bus out
     - 
     - +2.653, +4.402, +5.397
     - 

The figures at the tree stage come before routing and the last repairs.
The sign-off figures of the routed layout are in ``runs/signoff_c_1.rst``.
Before chain 0 started at stage 2, its first register was the write-port
gate register of ``u_neighbor_ram0`` at the north-west corner, 1.6 mm from
``scan_in[0]``, and the path had +0.331 ns in the layout's own report
(``place_c_3``).

The layout picture of the placed ``place_c_5`` is ``runs/placed_c.png``.
