Sign-off of gimlet_vd beside the 84 MHz grade
=============================================

``signoff_7`` is the ``gimlet_vd`` half of ``make signoff
SIGNOFF_FLAGS=--record`` at commit 4f6a047, from an empty build folder. Since
release 1.0.1 the RTL is unchanged. The constraints read the detector period
from ``DET_PERIOD`` (13.157 ns here, as before), the pins are placed from the
release 1.0.1 pin list instead of regions, and the bench cases hold every
reset eleven clk_det lines and were regenerated for both periods
(``runs/bench_two_periods.rst``). The synthesized netlist and the routed DEF
are byte for byte those of release 1.0.1.

::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  gatesim      24 of 24 items passed, 116 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 207 s
    PASS  lvs          12 of 12 items passed, 448 s
    SIGNOFF PASS gimlet_vd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` does not apply in a run that writes ``runs/signoff.csv``. The run
wrote the same figures that the file held, so it did not change.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
     - Minutes
   * - sign-off
     - SIGNOFF PASS, 29 checks passed
     - 13.1
   * - floorplan and scan targets, pins against the release list
     - PASS, 353 of 353 pins
     - 0.1
   * - the same targets on the routed layout
     - PASS
     - 0.2
   * - four-state reset simulation
     - PASS
     - 0.0
   * - no-neighbor probe at 13.157 ns, 12 bench runs of the RTL
     - PASS
     - 0.1
   * - scan shift through 8 chains, routed netlist
     - PASS
     - 0.1
   * - IHP synthesized against sky130 routed netlist, 12 runs
     - PASS
     - 0.7
   * - hand-off views and stand-alone constraints, 3 corners
     - PASS
     - 2.5
   * - limiting paths, IHP timing (reports)
     - written
     - 1.5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_6``
     - ``signoff_7``
   * - verdict
     - PASS, 30 passed
     - PASS, 29 passed (record not applicable)
   * - setup slack, worst at ss (ns)
     - +0.688
     - +0.688
   * - hold slack, worst at ff (ns)
     - +0.124
     - +0.124
   * - clk_det setup at ss (ns)
     - +0.757
     - +0.757
   * - synthesized cells, placed cells
     - 24,923, 32,150
     - 24,923, 32,150
   * - utilization routed
     - 47.3 %
     - 47.3 %
   * - power on the workload (estimate)
     - 115.2 mW
     - 115.2 mW
   * - static IR drop, worst rail (estimate)
     - 0.37 %
     - 0.37 %
   * - clk_det insertion at ss, tt, ff (ns)
     - 4.40, 2.44, 1.63
     - 4.40, 2.44, 1.63
   * - clk_det skew (ns)
     - 0.476
     - 0.476
   * - coverage, lines and branches
     - 100 %, 99.6 %
     - 100 %, 99.6 %
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - RTL simulation time (s)
     - 21.4
     - 17.5

The mutant draw is that of release 1.0.1, and one more mutant survives with
the new cases (93.3 % against 96.7 % of all drawn, above the bar of 26 of 30).
``runs/mutants.rst`` lists the survivors. The bench runs are shorter because
the regenerated cases end sooner.

``make limiting-paths`` now also gives each clock's mean late clock arrival
at the register and SRAM clock pins, with the 5 % late derate, and the spread
from earliest to latest. At ss, clk_det arrives at 4.62 ns on that measure
(4.40 ns without the derate, sign-off's ``clock_latency_ns``).
