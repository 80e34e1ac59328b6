Integration notes
=================

Gimlet-VD is delivered as a hardened sky130 block, ``gimlet_vd``, with its
own clock trees, power grid and scan chains. This note gives what you need to
place it in the SoC. Ports and protocols are in :doc:`interface`, and the
function in :doc:`specification`.

Views
-----

``make handoff`` builds every view under ``build/handoff`` from the routed
database. The corners are ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff
(1.95 V, -40 C) of sky130_fd_sc_hd. The figures in this note come from the
whole sign-off run ``signoff_16`` of release 1.6 (``runs/release_1.6.rst``)
unless a paragraph names another run.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``gimlet_vd.gds``
   * - abstract
     - ``gimlet_vd.lef``
   * - timing, per corner
     - ``gimlet_vd_ss_100C_1v60.lib``, ``gimlet_vd_tt_025C_1v80.lib``,
       ``gimlet_vd_ff_n40C_1v95.lib``
   * - netlist
     - ``gimlet_vd.v``
   * - parasitics, per corner
     - ``gimlet_vd_ss_100C_1v60.spef``, ``gimlet_vd_tt_025C_1v80.spef``,
       ``gimlet_vd_ff_n40C_1v95.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``
   * - pin order
     - ``gimlet_vd_pins.csv``

The SRAM macros have only a typical timing model, which every corner reuses.
Every figure that involves an SRAM path, the power and the IR drop are
therefore estimates, and the constraints derate the macros' delays by 10 %
to allow for it. The worst SRAM read path keeps +4.59 ns at ss, and the
typical read delay of every instance could grow by a factor of 19.6 or more
before its read path fails (``make limiting-paths`` on the layout of
``signoff_16``).
The SRAMs' setup and hold times rest on the same typical view.

Placement in the SoC
--------------------

The block is a rectangle of 2366.24 x 1972.00 um (1.2 to 1), whose core of
2339.56 x 1950.24 um starts at (13.34, 10.88) um. Place it in R0, so that
the pin sides below face their partners. Both grades (``gimlet_vd`` and
``gimlet_vd_84``) have this die and every pin of release 1.0.1 at the same
position and on the same layer, so either drops into the same place. The
pins are placed from a list of that release's pins, which the
specification's floorplan section describes. ``gimlet_vd_pins.csv``
lists every pin with its direction, use, edge, layer and position along
that edge, from the final layout:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``clk_det``, ``rst_det_n``, ``sample_*`` (20)
     - met3
   * - north
     - ``clk_sys``, ``rst_sys_n``, ``stream_*``, ``bus_in_*`` (172)
     - met2
   * - east
     - ``decision_*`` (5)
     - met3
   * - south
     - ``bus_out_*``, ``scan_*`` (154)
     - met2
   * - west and east
     - ``VDD`` and ``VSS``, 64 and 66 straps' ends
     - met5

The sample pins face the read channel's front end and the decision pins the
ECC decoder. The pass-through bus runs inside the block along its east
edge, so ``bus_in`` enters near the north-east corner and ``bus_out`` leaves
near the south-east corner. Keep the buffer manager north of the block and
the next bus client south of it.

Nothing may route over the block: the abstract obstructs met1 to met5 over
the whole die. Signals inside the block use met1 to met4, and its power
grid uses met4 and met5.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the west and east ends of the
block's horizontal met5 straps, 3.2 um wide at a pitch of 60 um, each end
10 um long. Join every strap end on both sides to the SoC grid on met5, by
abutting straps or a ring. The block has one supply, 1.8 V nominal.

On the workload (bench run ``workload``, tt) the block takes 94.1 mW, of
which 50.1 mW are in the eight SRAMs, counted as their Liberty power plus
5 mW each. Each SRAM port clock is gated inside the block and runs only in
the cycle of an access and the cycle after it, so the neighbor banks draw
little more than their allowance. The static IR drop with the supply at the
pins is 0.31 % on the worst rail, against 3 % per rail.
In the SoC the drop of the SoC grid adds to it, so set the SoC's share of
the budget so that the two together stay within the chip's limit.

Clocks and resets
-----------------

Both clocks enter as ports without a divider, and each has its own tree.
The insertion delay, the mean clock arrival at the block's registers, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - clk_det
     - 4.00 ns
     - 2.20 ns
     - 1.46 ns
   * - clk_sys
     - 3.17 ns
     - 1.77 ns
     - 1.19 ns

The registers at the ports lie within 0.24 ns of that mean at ss. The
Liberty views carry these latencies in their arcs, so balance the SoC's
clock against them when you time the ports.

Hold each reset low for at least 128 ns with both clocks running. The resets
may be asserted in any order and at any time. Each reset port clears only the
registers of its own clock domain. ``rst_sys_n`` clears ``stream_ready`` at
once, and a reset of clk_det reaches it through the link handshake, so the
block can still take a word at the first three or four ``clk_sys`` edges after
``rst_det_n`` falls. ``stream_ready`` stays low from then until both domains
are out of reset and the link handshake has completed. After a reset of
clk_det alone, the block runs without its neighbor until the buffer manager
sends a configuration with ``set_segment`` (:doc:`interface`, Configuration
sent again).

Constraints
-----------

``func.sdc`` and ``shift.sdc`` hold the constraints of the functional and
the scan shift mode: clocks, uncertainties, derates, case analysis, driving
cells, loads, the transition limit, port delays, and the bounds and false
paths of the resets and clock-domain crossings. ``make handoff`` generates
them from the block's own constraints and the final layout, and they read no
other file.

The port delays count from the mean clock arrival at the block's registers,
as in the block's own sign-off. The register nearest the mean differs by
corner, so the files give its early and late clock arrival as numbers for
each corner, read on the hand-off netlist and parasitics. A comment names
each of these registers by its leaf clock pin in ``gimlet_vd.v``. Set
``gimlet_vd_corner`` to the corner that you time before you read a file, and
propagate the clocks:

.. code-block:: tcl

   set gimlet_vd_corner ss_100C_1v60
   read_sdc func.sdc
   set_propagated_clock [all_clocks]

A file read without that variable, or with another corner, stops with an
error. ``make check-handoff`` times the hand-off netlist with these files and
with the block's own constraints in both modes at all three corners, and
requires the worst setup and hold slack of each group of ports to agree
within 0.05 ns.

Test
----

Drive ``scan_en`` and ``scan_mode`` low in functional use. In scan shift both
clock ports must come from one test clock at 25 MHz, with ``scan_en`` and
``scan_mode`` high and both reset ports held high. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``, about 629 flops each, with one lockup
latch where a chain passes from clk_sys flops to clk_det flops. While
``scan_mode`` is high the reset synchronizers pass ``rst_det_n`` and
``rst_sys_n`` straight to the registers, so the tester controls every reset
in the same cycle. ``make check-scan-shift`` shifts patterns through all
eight chains of the routed netlist.

Each level comes with stuck-at patterns for the SoC's scan tester. ``make
handoff`` copies them from the test generator's run (``make atpg``) into the
hand-off folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.stil``
     - the patterns in STIL (IEEE 1450): signals and groups, the 40 ns
       waveform table, the eight chains with their cells, the procedures
       ``load_unload``, ``capture_det``, ``capture_sys`` and
       ``capture_reset``, the chain test and every pattern
   * - ``LEVEL_scan_chains.csv``
     - one row per scan cell: chain, position from ``scan_in``, instance,
       clock, edge and the lockup latch in front of the cell

The protocol is given in the specification's section Manufacturing test.
The tester drives both clock ports with 40 ns periods, forces every input 5
ns into a vector, compares every output at 15 ns and raises a pulsed clock at
20 ns. Every capture pulses one clock, or pulses one or both resets with the
clocks low, so no pattern depends on how a crossing resolves. Each load takes
as many shift vectors as the level's longest chain (629 flops, 612 on
``gimlet_vd_m``). An X in a pattern marks a bit that depends on an SRAM or
lies past the end of a shorter chain, and a vector that names no compare for
an output masks it. The SRAMs themselves are not tested by these patterns,
because the block has no memory BIST, and there are no at-speed patterns.


The coverage of each level's patterns, on its uncollapsed faults, from the
generator's run named in the table (``runs/atpg_*.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Test coverage
     - Fault coverage
     - Patterns
     - Test time
   * - ``gimlet_vd``
     - ``atpg_2``
     - 97.34 %
     - 93.41 %
     - 2,213
     - 56.0 ms
   * - ``gimlet_vd_84``
     - ``atpg_84_2``
     - 97.37 %
     - 93.34 %
     - 2,276
     - 57.6 ms
   * - ``gimlet_vd_c``
     - ``atpg_c_3``
     - 97.34 %
     - 94.38 %
     - 2,213
     - 56.0 ms
   * - ``gimlet_vd_m``
     - ``atpg_m_2``
     - 98.12 %
     - 94.38 %
     - 2,335
     - 57.5 ms
   * - ``gimlet_vd_eco1``
     - ``atpg_eco1_2``
     - 97.34 %
     - 93.42 %
     - 2,243
     - 56.8 ms
   * - ``gimlet_vd_84_eco1``
     - ``atpg_84_eco1_3``
     - 97.37 %
     - 93.35 %
     - 2,252
     - 57.0 ms
   * - ``gimlet_vd_c_eco1``
     - ``atpg_c_eco1_3``
     - 97.34 %
     - 94.40 %
     - 2,325
     - 58.8 ms

Every level but ``gimlet_vd_m`` misses the specification's target of 98.0 %
test coverage, because the patterns cannot reach the faults at the SRAMs
(see the README).

``constraints/capture.sdc`` times the capture procedures on the tester's
timing and is part of every level's sign-off. The hand-off constraints cover
the functional and the shift mode only, so time capture in the SoC from the
block's own file.

Speed grade gimlet_vd_84
------------------------

``gimlet_vd_84`` is the same block with clk_det at 84.005 MHz (11.904 ns),
168 Mb/s. Its die, pins, pin layers and the order in ``gimlet_vd_pins.csv``
are those of release 1.0.1, so it drops into the same place on the SoC
floorplan. clk_sys stays at 62.5 MHz, and the port budgets are the same in
ns.

The decisions, flags and latencies are those of ``gimlet_vd`` in clk_det
cycles. The 32-cycle lead times of configurations and pages therefore last
381 ns at this clock instead of 421 ns. Hold each reset low for at least
128 ns and 11 clk_det cycles (:doc:`interface`, Resets).

The figures earlier in this note (insertion delay, power and IR drop) are
those of ``gimlet_vd``. The grade's own are these, from its sign-off run
``signoff_84_12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - clk_det insertion delay
     - 4.00 ns
     - 2.20 ns
     - 1.46 ns
   * - clk_sys insertion delay
     - 3.29 ns
     - 1.85 ns
     - 1.24 ns

On the workload the grade takes 104.1 mW, of which 55.9 mW are in the eight
SRAMs, counted as their Liberty power plus 5.6 mW each, and its static IR
drop is 0.35 % on the worst rail. These rest on the SRAMs' typical views and
are estimates. Time and check the grade with its own views and constraints
(``make GRADE=84 handoff``, in ``build/84/handoff``), built from its own
layout.

Compact derivative gimlet_vd_c
------------------------------

``gimlet_vd_c`` is the same block as ``gimlet_vd`` at 76 MHz, 152 Mb/s, for a
SoC with a smaller slot. Its function, latencies, ports, clocks, port
budgets, supply and test are those of ``gimlet_vd``. Only the outline, the
pins' positions and the views differ. Build its views with ``make GRADE=c
handoff`` (in ``build/c/handoff``) and time it with its own views and
constraints, which carry its own insertion delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd``
     - ``gimlet_vd_84``
     - ``gimlet_vd_c``
   * - die
     - 2366.24 x 1972.00 um
     - 2366.24 x 1972.00 um
     - 2030.44 x 1691.84 um
   * - die area
     - 4,666,225 um2
     - 4,666,225 um2
     - 3,435,180 um2
   * - core origin
     - (13.34, 10.88) um
     - (13.34, 10.88) um
     - (12.42, 10.88) um
   * - pin list
     - release 1.0.1's
     - release 1.0.1's
     - its own, ``flow/pins_c.csv``
   * - clk_det insertion delay, ss / tt / ff
     - 4.00 / 2.20 / 1.46 ns
     - 4.00 / 2.20 / 1.46 ns
     - 3.93 / 2.17 / 1.44 ns
   * - clk_sys insertion delay, ss / tt / ff
     - 3.17 / 1.77 / 1.19 ns
     - 3.29 / 1.85 / 1.24 ns
     - 3.30 / 1.84 / 1.22 ns
   * - power on the workload, tt
     - 94.1 mW
     - 104.1 mW
     - 95.2 mW
   * - static IR drop, worst rail
     - 0.31 %
     - 0.35 %
     - 0.27 %

The figures of ``gimlet_vd_c`` are from its sign-off run ``signoff_c_9``,
those of the other two levels from ``signoff_16`` and ``signoff_84_12``.
Power and IR drop rest on the SRAMs' typical views and are estimates.

Every interface keeps its edge, its layer and its order along the edge from
release 1.0.1, so only the positions move:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position on the derivative
   * - west
     - ``clk_det``, ``rst_det_n``, ``sample_*`` (20)
     - centered on the fence, about 850 um from the south-west corner
   * - north
     - ``stream_*`` and ``rst_sys_n`` (35), ``clk_sys``, ``bus_in_*`` (136)
     - the stream over the channel between the neighbor RAMs (x about 746 um),
       ``clk_sys`` at x 1459 um, ``bus_in`` one track apart over the bus gap
       (x 1469 to 1532 um)
   * - east
     - ``decision_*`` (5)
     - at the survivor read-data channel, y about 509 um
   * - south
     - ``scan_*`` (18), ``bus_out_*`` (136)
     - the scan ports between x 498 and 911 um, ``bus_out`` one track apart
       under the corridor (x 1427 to 1489 um)

``gimlet_vd_pins.csv`` in ``build/c/handoff`` gives every pin's exact
position. The pass-through bus enters the derivative near the middle of its
north edge and leaves near the middle of its south edge, so the buffer
manager and the next bus client sit north and south of the block's east
half. The power straps keep the 60 um pitch and end on met5 at the west and
east edges.

Memory derivative gimlet_vd_m
-----------------------------

``gimlet_vd_m`` is the block at 76 MHz, 152 Mb/s, with its survivor memory
in two 32 x 512 SRAMs. It places two SRAM masters and six instances:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_neighbor_ram0``, ``u_neighbor_ram1``, ``u_survivor_ram0``,
       ``u_survivor_ram1``
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``u_delay_ram_a``, ``u_delay_ram_b``

Its ports, latencies, clocks, port budgets, supply, resets and test are
those of ``gimlet_vd``. Its decisions are those of ``gimlet_vd_eco1``,
because ECO 1's training rule is in its RTL (:doc:`interface`, Training
without the neighbor). The outline, the pins' positions and the views are
its own. ``make GRADE=m handoff`` writes them to ``build/m/handoff`` under
the file names of the Views table: the GDS, the LEF abstract, Liberty and
SPEF at ss, tt and ff, the netlist, ``func.sdc`` and ``shift.sdc``, and the
pin order. Time and check the level with these views, which carry its own
insertion delays. The level has no ECO level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd``
     - ``gimlet_vd_m``
   * - die
     - 2366.24 x 1972.00 um
     - 2248.94 x 1874.08 um
   * - die area
     - 4,666,225 um2
     - 4,214,693 um2
   * - core origin
     - (13.34, 10.88) um
     - (12.42, 10.88) um
   * - SRAM masters, instances
     - three, eight
     - two, six
   * - pin list
     - release 1.0.1's
     - its own, ``flow/pins_m.csv``
   * - clk_det insertion delay, ss / tt / ff
     - 4.00 / 2.20 / 1.46 ns
     - 3.52 / 1.95 / 1.30 ns
   * - clk_sys insertion delay, ss / tt / ff
     - 3.17 / 1.77 / 1.19 ns
     - 3.33 / 1.87 / 1.26 ns
   * - port registers from their clock's mean arrival, ss
     - within 0.24 ns
     - clk_sys 0.285 ns, clk_det 0.267 ns
   * - worst setup, ss
     - +1.351 ns
     - +0.775 ns (ACS recursion)
   * - worst hold, ff
     - +0.122 ns
     - +0.064 ns (``stream_data[27]`` into the stream receiver)
   * - worst SRAM read, ss
     - +4.59 ns
     - +4.813 ns (neighbor bank 1), survivors +5.037 ns and more
   * - power on the workload, tt
     - 94.1 mW
     - 83.6 mW, of which 41.9 mW in the six SRAMs
   * - static IR drop, worst rail
     - 0.31 %
     - 0.26 %
   * - placed cells
     - 35,415, with its spare groups
     - 33,458, with its spare groups (97 groups of 1,649 cells and
       12,986 um2)
   * - scan chains
     - about 629 flops each
     - 611 or 612 flops each, 4,893 in all

The figures of ``gimlet_vd_m`` are from its sign-off run ``signoff_m_5``
(``make GRADE=m signoff-level SIGNOFF_FLAGS=--record``) and the level's own
checks in that run, those of ``gimlet_vd`` from ``signoff_16``. As there,
the SRAMs are counted as their Liberty power plus 5 mW each, and power, IR
drop and every SRAM path rest on the SRAMs' typical views and are
estimates. The run gave SIGNOFF PASS with every own check passing
(``runs/release_1.6.rst``). The SRAM read slacks come from
``make GRADE=m limiting-paths`` on that run's layout, and by the same report
the typical read delay of every SRAM instance could grow by a factor of 21
or more before its read path fails.

Every interface keeps its edge, its layer and its order along the edge from
release 1.0.1, so only the positions move:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position on the derivative
   * - west
     - ``clk_det``, ``rst_det_n``, ``sample_*`` (20)
     - y 649 to 701 um, at the height of the branch-metric and ACS fence
   * - north
     - ``stream_*`` and ``rst_sys_n`` (35), ``clk_sys``, ``bus_in_*`` (136)
     - the stream between x 721 and 811 um, over the channel between the
       neighbor RAMs, ``clk_sys`` at x 1479 um, ``bus_in`` one met2 track
       apart between x 2125.43 and 2187.53 um, over the corridor
   * - east
     - ``decision_*`` (5)
     - at the survivor channel, y 528 to 533 um
   * - south
     - ``scan_*`` (18), ``bus_out_*`` (136)
     - the scan ports between x 518 and 1383 um, ``bus_out`` one met2 track
       apart between x 2125.43 and 2187.53 um, over the corridor
   * - west and east
     - ``VDD`` and ``VSS``, 62 straps' ends each
     - met5, at the 60 um pitch

``gimlet_vd_pins.csv`` in ``build/m/handoff`` gives every pin's exact
position. The pass-through bus enters and leaves the derivative 61 to
124 um from its east edge, in bit order with the eight control bits
nearest the edge, so the buffer manager and the next bus client sit north
and south of the block's east corners. The pins are frozen from the routed
layout of run ``place_m_2``.

ECO 1 levels
------------

``gimlet_vd_eco1``, ``gimlet_vd_84_eco1`` and ``gimlet_vd_c_eco1`` are
their bases after ECO 1, a metal-only change of the training rule (see
:doc:`specification`, section "Pairs without the neighbor"). Each keeps its
base's outline, pins, pin order, ports, clocks, power grid and clock tree,
and every cell of the base in its place. Only mcon, met1 to met4 and the
vias between them were drawn again. You swap the views as follows:

.. list-table::
   :header-rows: 1

   * - View
     - For ECO 1
   * - LEF abstract
     - unchanged: ``make ECO=eco1 check-eco-layers`` requires it to equal
       the base's byte for byte, so the floorplan and the SoC routing stay
   * - GDS
     - replace it with the ECO level's ``gimlet_vd.gds``. Its
       ``gimlet_vd_masks.txt`` lists the layers that differ from the base's
       (mcon, met1 to met4, via to via3) and the area of each change, so
       that only those masks are cut again
   * - netlist and Liberty
     - replace them: five spare cells (four at the 84 MHz grade) now drive
       logic, and the arcs of the changed paths moved
   * - SPEF and constraints
     - replace them: the constraints carry the clock arrival read on the ECO
       layout, which equals the base's within a few ps
   * - pin list
     - unchanged

Build the ECO level with ``make ECO=eco1 handoff`` (``GRADE=84`` or
``GRADE=c`` for the others). It starts from the base's routed layout, which
``make`` builds first if it is missing, and writes the views to
``build/eco1/handoff``, ``build/84/eco1/handoff`` or ``build/c/eco1/handoff``.
The spare groups that are still free stay in the base for later ECOs; the
list of those that ECO 1 used is ``spares_used.txt`` in the ECO level's flow
folder.
