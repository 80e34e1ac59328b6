Clock tree and repair cells for power
=====================================

These runs rebuild the clock trees of both grades for power and size the
repair cells to the need (measures 2 and 3 of release 1.2 in the
specification's power recovery section). They are laid out from the netlist
whose SRAM port clocks pass through clock gates (measure 1), so each tree
has 48 clock gates, 16 of them with one SRAM clock pin each. Every run is
built from the floorplan to the routed layout at 8 threads. Power is the
sign-off figure (``signoff run ... --only power``, tt, the workload, SRAM
allowance included), and timing is sign-off's ``--only
slack,clocks,electrical`` with ``make limiting-paths`` on its parasitics.
Runs ``cts_power_0`` and ``cts_power_84_0`` are the merged netlist with the
layout settings of release 1.1. The SRAM figures rest on typical-only views
and are estimates.

Repair cells
------------

The 4,933 ``rebuffer*`` cells of release 1.1 are not placed by slew repair
(``SLEW_MARGIN``) or by the setup repairs of the tree and global-route
stages. Timing-driven global placement buffers every net anew, adding 14 %
to the cell area, and keeps the result at its last timing-driven pass, at an
overflow of 0.185 (the placement log, in the tools' log excerpts). Timed on
release 1.1's extracted layout at ss, none of them lies on a path with less
than 0.5 ns of setup slack, and 1,568 have 8 ns or more. The pass-through
bus alone has a clkbuf_4, inv_8 and inv_12 chain on each of its 136 bits
over 1.9 mm (2.1 mW). Of their 9.7 mW, about 6.6 mW charge the wire that
they drive and 2.2 mW their loads' pins. Their own internal power is 1.4 mW,
and their input pins take 1.0 mW from the cells that drive them, so resizing
or removing them can save about 2.4 mW at most.

Placement without this buffering (``cts_power_1``,
``-keep_resize_below_overflow 0``) left 1,878 of them, all from the setup
repair after the tree, but slew repair added 2,561 buffers, setup repair
sized 8,523 cells up, and power rose by 1.1 mW. ``repair_timing
-recover_power`` resized no cell after the tree and lost 0.18 ns of setup
slack by rebuilding 421 cones of logic, so it is not used. Setup repair
sizes the cells of the whole design once it runs, far past its target, but
that costs little power. Run only where a stage missed 0.30 ns
(``cts_power_9``), it ran at neither stage and saved 0.14 mW against
``cts_power_8``, which has the same tree, while the setup slack at global
route fell from +0.554 to +0.406 ns. With 0.40 ns (``cts_power_7``) the
global-route repair still ran and left +0.208 ns. Both were dropped. The
largest inverters and buffers (size 12 and 16) are now kept out of
placement alone, so placement puts no inv_12. The gain is small: 9.20 mW
against 9.23 mW of rebuffer cells on ``gimlet_vd`` and 11.20 mW against
11.37 mW on ``gimlet_vd_84``.

The merged netlist's routed layout with release 1.1's settings missed setup
in the flow's own extraction, on reset recovery:

.. code-block:: text

   final: func_ss_100C_1v60 setup WNS -1.368 TNS -26.251, hold WNS 0.451 TNS 0.000 ns
   Endpoint: u_acs_array.path_metric[38]$_DFF_PN0_ (recovery check against rising-edge clock clk_det)

Each ``repair_design`` also buffers the nets ahead of reset pins against
crosstalk, which no limit asks for, and the four calls of the
tree and global-route stages stacked these buffers in series. The deepest
reset pin sat 45 cells below ``u_reset_det`` in release 1.1 and 57 in
``cts_power_0``. The tree stage now marks every net from a reset pin back
through its buffers as untouchable, and routing releases them for its slew
repair on the extracted wires. The deepest reset pin is then 19 cells down,
and reset recovery keeps +6.3 ns at ss.

The outputs had a buffer only where placement or hold repair happened to put
one, and ``cts_power_84_10`` failed sign-off's electrical check on 21
``bus_out`` ports. The tree stage now buffers each output that a register or
gate drives directly (80 in ``gimlet_vd``, 86 in ``gimlet_vd_84``). Setup
repair aims at 0.5 ns, because ``cts_power_84_11``, repaired to +0.334 ns on
global routes, ended at +0.075 ns once extracted. Release 1.1's margins
came from repairs that sized far past their target.

Clock tree
----------

The tree builder kept its cells out of the exclusive branch-metric and ACS
fence, so the fence's 1,450 registers, 32 % of the clk_det pins and clocked
in 97 % of the workload's cycles, were clocked from cells on its edge over
long leaf wires. The 1,226 branch-metric registers took 153 leaves of about 8
registers each, and the ACS gate's 224 registers took 73 buffers. The
branch-metric and ACS gates stood 290 to 320 um from their registers. Each
gate is now moved to the mean of its sinks before the tree is built, which
puts each SRAM port gate within 19 um of its macro pin, and the fences are
lifted while the tree is built and set again after it. A leaf takes up to 24
sinks within 100 um, since within 60 um the clusters in the fence held about
8 registers.

Three variants were tried and dropped. A leaf slew aim of 0.20 ns
(``cts_power_5``) gave the same clock power and 0.2 to 0.3 ns more
insertion delay. A tree without clkbuf_16 (``cts_power_6``, judged at the tree stage) had 11
to 14 levels, 4.2 to 4.6 ns of latency and +0.21 ns of setup. Making the
fence inclusive instead of lifting it left every tree cell outside and the
skew at 1.06 ns.

The tree builder's result moves with small changes of the placement. The
86 output buffers of ``cts_power_84_12`` moved cells by a few sites, and the
builder then balanced the SRAM gates against the registers with delay
buffers (SRAM gates at 12 levels, against 8 in ``cts_power_84_10``): 97 more
tree buffers, 0.8 mW more clock power and 0.57 ns more insertion at ss. Among
the runs with the new settings, clock power spans 9.70 to 10.24 mW on
``gimlet_vd`` and 10.69 to 11.53 mW on ``gimlet_vd_84``.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - clock gate position
     - mean of its sinks
     - a gate far from its registers costs a trunk and padding levels; an
       SRAM port gate lands at its macro pin
   * - fences during the tree
     - lifted, set again after it
     - tree cells may then stand among the fence's registers
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - 24 sinks, 100 um
     - within 60 um the leaves in the fence held about 8 registers
   * - ``CTS_BUFFERS``, ``CTS_ROOT_BUFFER``
     - clkbuf_4, _8, _16; clkbuf_16
     - without clkbuf_16 the tree was three levels deeper
   * - ``CTS_MAX_SKEW``, ``CTS_MAX_SINK_SLEW``
     - 0.20 ns, 0.30 ns (unchanged)
     - port registers near the mean arrival, clock pin slew under 0.15 ns at
       tt
   * - ``PLACE_DONT_USE``
     - inverters and buffers of size 12 and 16
     - placement's buffering put them on nets with 8 ns of slack
   * - reset nets
     - untouched from the tree until extraction
     - repeated crosstalk cuts stacked buffers in series
   * - output port buffer
     - buf_4 where a register or gate drives the port
     - sign-off wants a buffer at every port that switches
   * - ``SETUP_MARGIN``
     - 0.5 ns
     - extracted wires read up to 0.26 ns slower than global routes
   * - ``SLEW_MARGIN``
     - 25 % (unchanged)
     - its buffers (``load_slew``) draw 0.2 to 0.4 mW; the rebuffer cells
       are not its own

Runs
----

Power in mW. Tree buffers count both clocks by master (clkbuf_16, _8, _4),
and levels are the clk_det tree's at the tree stage. Setup is the worst at
ss and hold the worst at ff, from sign-off where it ran, else from the
flow's own extraction (marked flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power
     - Clock
     - Tree buffers
     - Levels
     - Rebuffer cells (mW)
     - Hold cells (mW)
     - Setup, hold (ns)
   * - release 1.1 (``signoff_8``)
     - 
     - 115.21
     - 12.52
     - 916 (182, 416, 318)
     - 10 to 14
     - 4,933 (9.73)
     - 801 (0.39)
     - +0.688, +0.124
   * - ``cts_power_0``
     - SRAM clocks gated, release settings
     - 99.62
     - 12.04
     - 833 (171, 332, 330)
     - 10 to 13
     - 4,978 (9.48)
     - 826 (0.38)
     - -1.368 (flow)
   * - ``cts_power_1``
     - no buffers kept from placement
     - 100.76
     - 12.44
     - 
     - 9 to 11
     - 1,878 (4.27)
     - 613 (0.46)
     - +0.608 (global route)
   * - ``cts_power_2``
     - gates at their sinks
     - 99.70
     - 12.37
     - 865 (170, 370, 325)
     - 8 to 10
     - 4,970 (9.22)
     - 766 (0.39)
     - +0.387 (global route)
   * - ``cts_power_3``
     - and the fences lifted for the tree
     - 97.39
     - 10.17
     - 895 (94, 191, 610)
     - 8 to 9
     - 4,970 (9.21)
     - 603 (0.32)
     - +0.346 (global route)
   * - ``cts_power_4``
     - and leaves within 100 um
     - 97.15
     - 9.70
     - 549 (164, 251, 134)
     - 8 to 10
     - 5,006 (9.23)
     - 586 (0.39)
     - +1.124 (flow)
   * - ``cts_power_5``
     - and a leaf slew aim of 0.20 ns
     - 97.31
     - 9.69
     - 521 (172, 233, 116)
     - 8 to 11
     - 
     - 
     - +1.335 (global route)
   * - ``cts_power_7``
     - 5, setup repair only under 0.40 ns
     - 97.41
     - 9.66
     - 
     - 8 to 11
     - 
     - 
     - +0.208 (global route)
   * - ``cts_power_8``
     - 4, largest cells out of placement
     - 97.52
     - 10.18
     - 581 (196, 281, 104)
     - 9 to 11
     - 5,026 (9.20)
     - 748 (0.33)
     - +0.049, +0.124
   * - ``cts_power_9``
     - 8, setup repair only under 0.30 ns
     - 97.38
     - 10.18
     - 581 (196, 281, 104)
     - 9 to 11
     - 5,026 (9.06)
     - 767 (0.35)
     - +0.406 (global route)
   * - ``cts_power_10``
     - 8, and reset trees held
     - 97.77
     - 10.18
     - 581 (196, 281, 104)
     - 9 to 11
     - 4,790 (9.22)
     - 772 (0.35)
     - +1.156, +0.119
   * - ``cts_power_12``
     - and outputs buffered, setup margin 0.5 ns
     - 97.60
     - 10.24
     - 603 (197, 280, 126)
     - 9 to 11
     - 5,295 (9.54)
     - 496 (0.21)
     - +0.923, +0.087
   * - release 1.1 (``signoff_84_4``)
     - 
     - 127.13
     - 13.59
     - 886 (180, 397, 309)
     - 10 to 13
     - 4,872 (10.49)
     - 808 (0.38)
     - +0.822, +0.123
   * - ``cts_power_84_0``
     - SRAM clocks gated, release settings
     - 112.37
     - 14.42
     - 912 (212, 443, 257), 2 inverters
     - 11 to 15
     - 5,241 (11.26)
     - 931 (0.39)
     - +0.042 (flow)
   * - ``cts_power_84_4``
     - as ``cts_power_4``
     - 108.72
     - 10.78
     - 621 (141, 273, 207)
     - 8 to 10
     - 5,132 (11.37)
     - 674 (0.42)
     - +0.058 (flow)
   * - ``cts_power_84_8``
     - as ``cts_power_8``
     - 108.37
     - 10.71
     - 601 (114, 344, 143)
     - 9 to 10
     - 5,226 (11.20)
     - 586 (0.24)
     - +0.433 (flow)
   * - ``cts_power_84_10``
     - as ``cts_power_10``
     - 108.25
     - 10.69
     - 601 (114, 344, 143)
     - 9 to 10
     - 5,049 (11.05)
     - 589 (0.23)
     - +0.443, +0.113, electrical fails
   * - ``cts_power_84_11``
     - and outputs buffered
     - 
     - 
     - 698 (160, 295, 243)
     - 10 to 13
     - 
     - 
     - +0.075 (flow)
   * - ``cts_power_84_12``
     - and setup margin 0.5 ns
     - 110.07
     - 11.53
     - 698 (160, 295, 243)
     - 10 to 13
     - 5,189 (11.29)
     - 741 (0.29)
     - +0.443, +0.095

``cts_power_12`` and ``cts_power_84_12`` are the layouts of the committed
settings. Against the merged netlist with release 1.1's settings, power
falls by 2.0 mW (76 MHz) and 2.3 mW (84 MHz), and the clock network by
1.8 mW and 2.9 mW. Against release 1.1, which did not gate the SRAM clocks,
the totals are 97.6 mW and 110.1 mW, under the goals of 103.6 mW and
114.4 mW.

Insertion and timing by corner
------------------------------

Insertion is sign-off's mean clock arrival at the registers, spread the
latest less the earliest late arrival from ``make limiting-paths``, and
skew sign-off's skew between related registers. Slack is in mode ``func``;
mode ``shift`` follows in the last rows. Release 1.1's spread at 84 MHz
comes from its own record.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1, 76 MHz
     - ``cts_power_12``
     - release 1.1, 84 MHz
     - ``cts_power_84_12``
   * - clk_det insertion ss / tt / ff (ns)
     - 4.40 / 2.44 / 1.63
     - 3.86 / 2.14 / 1.43
     - 3.62 / 1.99 / 1.32
     - 4.27 / 2.35 / 1.55
   * - clk_sys insertion ss / tt / ff (ns)
     - 3.69 / 2.05 / 1.38
     - 3.86 / 2.14 / 1.43
     - 2.59 / 1.46 / 0.98
     - 3.57 / 1.99 / 1.33
   * - clk_det spread ss / tt / ff (ns)
     - 1.081 / 0.564 / 0.357
     - 0.670 / 0.362 / 0.246
     - 1.065 / 0.519 / 0.327
     - 0.828 / 0.440 / 0.278
   * - skew, port register skew, clock pin slew at tt
     - 0.476 ns, 0.176 ns, 104 ps
     - 0.694 ns, 0.461 ns, 108 ps
     - 0.338 ns, 0.229 ns, 103 ps
     - 0.579 ns, 0.387 ns, 121 ps
   * - setup / hold, ss
     - +0.688 / +0.506
     - +0.923 / +0.395
     - +0.822 / +0.435
     - +0.443 / +0.453
   * - setup / hold, tt
     - +3.322 / +0.249
     - +3.471 / +0.171
     - +3.279 / +0.224
     - +2.929 / +0.199
   * - setup / hold, ff
     - +4.408 / +0.124
     - +4.517 / +0.087
     - +4.174 / +0.123
     - +3.947 / +0.095
   * - shift: setup ss / hold ff
     - +16.939 / +0.124
     - +16.504 / +0.087
     - +16.755 / +0.123
     - +16.631 / +0.095
   * - worst SRAM input hold, ff
     - 
     - +0.185 (``u_delay_ram_b`` din0[7])
     - 
     - +0.256 (``u_delay_ram_b`` din0[6])
   * - worst gate enable setup, ss
     - 
     - +2.963 (``u_target_adapt`` accumulator gate)
     - 
     - +2.350 (the same gate)
   * - worst SRAM read, ss (growth factor)
     - +4.16 (13.4)
     - +4.33 (19.1)
     - +3.79 (9.9)
     - +3.77 (15.7)

The worst setup path of ``gimlet_vd_84`` is now the ``scan_in[0]`` crossing
into clk_sys in mode ``func`` (+0.443 ns, +1.067 ns in release 1.1). Its
budget counts from the mean clk_det arrival, so it lost what the deeper
tree of this run added to the insertion delay (0.65 ns). The ACS recursion
keeps +1.721 ns and the adaptation sum +1.426 ns. The worst hold of
``gimlet_vd`` is the ``bus_in`` port into the pass-through bus at ff. The
clock checks pass in both grades (port registers within the 500 ps that
blocks with macros are given, clock pin slew at tt under 150 ps).

Not run here: the bench, gate simulation, equivalence, DRC, LVS, IR drop
and the rest of sign-off, which the next whole sign-off of each grade runs.
The merged baselines were timed by the flow's extraction only. The tree
builder's sensitivity to small placement changes was not cured, so the clock
power of a later layout may land anywhere in the spans given above.
