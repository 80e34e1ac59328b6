Integration notes
=================

Gimlet-VD is delivered as a hardened sky130 block, ``gimlet_vd``, with its
own clock trees, power grid and scan chains. This note gives what you need to
place it in the SoC. Ports and protocols are in :doc:`interface`, and the
function in :doc:`specification`.

Views
-----

``make handoff`` builds every view under ``build/handoff`` from the routed
database.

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
     - ``gimlet_vd_<corner>.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``
   * - pin order
     - ``gimlet_vd_pins.csv``

The SRAM macros have only a typical timing model. Every figure that involves
an SRAM path is an estimate, and the constraints derate the macros by 10 %
to allow for it.

Placement in the SoC
--------------------

The sample pins are on the west edge and face the read channel's front end.
The decision pins are on the east edge and face the ECC decoder. The buffer
stream and ``bus_in`` are on the north edge, and ``bus_out`` and the scan
ports on the south edge. The pass-through bus runs inside the block along its
east edge, so ``bus_in`` enters at the north-east corner and ``bus_out`` leaves
at the south-east corner. Keep the buffer manager north of the block and the
next bus client south of it.

Signals inside the block use met1 to met4. The block's supply straps are on
met5, horizontal, and its supply pins are the west and east ends of those
straps. Join them from the SoC grid on met5 at both ends. No SoC signal may
cross the block below met5.

Clocks and resets
-----------------

Both clocks enter as ports without a divider. The block's trees have about
3.7 ns of insertion delay at the slow corner for clk_det and 2.6 ns for
clk_sys. The Liberty views carry these latencies in their arcs, so balance
the SoC's clock against them when you time the ports.

Hold each reset low for at least 128 ns with both clocks running. The resets
may be asserted in any order and at any time. ``stream_ready`` stays low until
both domains are out of reset and the link handshake has completed.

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
clock ports must come from one test clock at 25 MHz. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``, about 595 flops each, with one lockup
latch where a chain passes from clk_sys flops to clk_det flops.

Power
-----

The block's static IR drop is judged against 3 % of the supply with its own
pins as the only sources. In the SoC the drop of the SoC grid adds to it, so
the SoC's share of the budget must be set so that the two together stay
within the chip's limit.
