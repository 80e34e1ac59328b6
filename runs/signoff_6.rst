Sign-off of release 1.0.1
=========================

``signoff_6`` is ``make signoff`` on a fresh clone of commit bc2fbea, the
release commit of 1.0.1, beside the locked specification and with an empty
build folder. Release 1.0.1 changed the specification, the interface, the
reference model and the bench (the no-neighbor step after a clk_sys reset,
design review R2.10, ``runs/no_neighbor.rst``); the RTL, constraints and
layout scripts are those of release 1.0. The run synthesized both kits, laid
the block out to GDS, wrote the hand-off views, ran the whole sign-off and
then the project's own checks, now including ``make check-no-neighbor``, in
30.3 minutes. The routed DEF is byte for byte the one of the working build
from which ``signoff_5`` and ``runs/signoff.csv`` came.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 222 s
    PASS  lvs          12 of 12 items passed, 654 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Frozen, rebuilt, levels and faults do not apply: the configuration freezes
nothing, lists no rebuilt view, holds no hardened block and plants no
project fault.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
     - Minutes
   * - sign-off
     - SIGNOFF PASS, 30 checks passed
     - 19.0
   * - floorplan and scan targets, floorplan and placed layout
     - PASS
     - 0.1
   * - the same targets on the routed layout
     - PASS
     - 0.2
   * - four-state reset simulation
     - PASS
     - 0.0
   * - no-neighbor probe, 12 bench runs of the RTL
     - PASS, every pair's flag equals the neighbor term of its step; 24
       drops of ``reset_sys`` traced
     - 0.2
   * - scan shift through 8 chains, routed netlist
     - PASS
     - 0.1
   * - IHP synthesized against sky130 routed netlist, 12 runs
     - PASS, identical decision, bus and ``stream_ready`` streams and equal
       latencies
     - 1.0
   * - hand-off views and stand-alone constraints, 3 corners
     - PASS
     - 3.4
   * - limiting paths, IHP timing (reports)
     - written
     - 2.3

Slack
-----

Sign-off's worst slack in each mode and corner, over both clocks (ns), and
by capturing clock from ``make limiting-paths`` of the same run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - clk_det setup / hold
     - clk_sys setup / hold
   * - func, ss_100C_1v60
     - +0.688
     - +0.506
     - +0.757 / +0.506
     - +0.693 / +0.618
   * - func, tt_025C_1v80
     - +3.322
     - +0.249
     - +4.377 / +0.249
     - +3.323 / +0.298
   * - func, ff_n40C_1v95
     - +4.408
     - +0.124
     - +5.158 / +0.124
     - +4.408 / +0.159
   * - shift, ss_100C_1v60
     - +16.939
     - +0.533
     - +16.944 / +0.533
     - +17.174 / +0.676
   * - shift, tt_025C_1v80
     - +18.198
     - +0.249
     - +18.198 / +0.249
     - +18.241 / +0.298
   * - shift, ff_n40C_1v95
     - +18.580
     - +0.124
     - +18.580 / +0.124
     - +18.672 / +0.159

The limiting paths of this run give the figures of ``runs/limiting_paths.rst``
(written from ``signoff_5``): the ACS recursion +0.851 ns, the worst sample
port paths +1.496 ns setup and +0.166 ns hold, the worst SRAM read +4.164 ns.

Before and after
----------------

Every figure of the sign-off report equals that of ``signoff_5`` (and of
``release_1.0``) except the time of the RTL simulation, since ``reset_sys``
grew from 9,733 to 43,680 clk_det cycles. No figure of ``runs/signoff.csv``
moved, so it was not recorded again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_5``
     - ``signoff_6``
   * - verdict
     - PASS, 29 passed (lock N/A in that clone)
     - PASS, 30 passed
   * - setup slack, worst (ns)
     - +0.688
     - +0.688
   * - hold slack, worst (ns)
     - +0.124
     - +0.124
   * - synthesized cells, placed cells
     - 24,923, 32,150
     - 24,923, 32,150
   * - die (um2), utilization
     - 4,666,225, 47.3 %
     - 4,666,225, 47.3 %
   * - wire length (um), router violations
     - 1,973,718, 0
     - 1,973,718, 0
   * - power on the workload (mW), IR drop
     - 115.2, 0.37 %
     - 115.2, 0.37 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - throughput (Mb/s)
     - 152.01
     - 152.01
   * - coverage, lines and branches
     - 100 %, 99.6 %
     - 100 %, 99.6 %
   * - mutants, first draw (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - RTL simulation of the 12 bench runs (s)
     - 16.2
     - 21.4
   * - IHP comparison, ``reset_sys`` latency
     - 1052 cycles to the first decision, 18 of them gaps
     - 1034 cycles, no gaps

The IHP and sky130 netlists are byte for byte those of ``signoff_5``; the
comparison tables of ``runs/ihp_reference.rst`` come from this run.
