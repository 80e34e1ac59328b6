Sign-off of the 84 MHz grade
============================

``signoff_84_3`` is ``make GRADE=84 signoff-level SIGNOFF_FLAGS=--record`` at
commit f1869af, from an empty grade build folder, run with the 76 MHz
netlist in the environment to show that the grade now takes its own. Its
floorplan read ``build/84/synth/gimlet_vd.v``. The RTL is that of release
1.0.1, synthesized at 11.904 ns (25,433 cells), laid out with the layout
settings of the 76 MHz block and the pins of release 1.0.1, and signed off
against the grade's locked limits. The run wrote the grade's rows of
``runs/signoff.csv``.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS gimlet_vd_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: the floorplan and scan targets with all 353 pins at
their release 1.0.1 shapes (floorplan, placed and routed layout), the
four-state reset simulation, the no-neighbor probe at 11.904 ns, the scan
shift through all eight chains of the routed netlist, the IHP synthesized
netlist against the sky130 routed netlist on all twelve runs (clk_det
11.904 ns and clk_sys 15.872 ns, 4 to 3), and the hand-off views with their
stand-alone constraints at three corners (largest port slack difference
0.0001 ns). The sign-off took 18.6 minutes and the own checks 5.9.

Slack
-----

Worst slack in ns from sign-off, and by capturing clock from ``make
limiting-paths`` on the parasitics that sign-off extracted:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - clk_det setup / hold
     - clk_sys setup / hold
   * - func, ss_100C_1v60
     - +0.822
     - +0.435
     - +0.823 / +0.538
     - +1.067 / +0.435
   * - func, tt_025C_1v80
     - +3.279
     - +0.224
     - +3.406 / +0.264
     - +3.279 / +0.224
   * - func, ff_n40C_1v95
     - +4.174
     - +0.123
     - +4.221 / +0.139
     - +4.174 / +0.123
   * - shift, ss_100C_1v60
     - +16.755
     - +0.435
     - +16.755 / +0.538
     - +17.193 / +0.435
   * - shift, tt_025C_1v80
     - +18.158
     - +0.224
     - +18.158 / +0.264
     - +18.282 / +0.224
   * - shift, ff_n40C_1v95
     - +18.653
     - +0.123
     - +18.653 / +0.139
     - +18.714 / +0.123

The worst setup path at ss is the sample port, ``sample_valid`` through its
5.3 ns budget into a cross-tap accumulator of ``target_adapt``. The worst
path of each kind of the plan's budget table at ss in ``func``:

.. list-table::
   :header-rows: 1

   * - Path kind
     - ``place_84_0`` (estimate)
     - ``signoff_84_3``
   * - samples in (5.3 ns budget)
     - +0.480
     - +0.823
   * - adaptation sum into the expected table
     - +0.505
     - +1.056
   * - crossing (``scan_in[0]`` into clk_sys)
     - +0.377
     - +1.067
   * - ACS recursion
     - +0.452
     - +1.297
   * - reset recovery
     - +5.142
     - +2.317
   * - decisions out (6.6 ns budget)
     - +2.147
     - +2.877
   * - SRAM read, half cycle
     - +3.618
     - +3.786

The longest set_max_delay is 11.904 ns (``max_delays_ns``), the grade's
period.

Clock trees
-----------

Insertion delay is sign-off's ``clock_latency_ns`` and its mean clock arrival
at the registers. The spread is from ``make limiting-paths``: the latest less
the earliest late arrival, with the 5 % derate, over the register and SRAM
clock pins (the earliest pins are the SRAMs').

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_det insertion
     - clk_det spread
     - clk_sys spread
   * - ss_100C_1v60
     - 3.62 ns (4.40 in ``signoff_7``)
     - 1.065 ns
     - 1.008 ns
   * - tt_025C_1v80
     - 1.99 ns (2.44)
     - 0.519 ns
     - 0.537 ns
   * - ff_n40C_1v95
     - 1.32 ns (1.63)
     - 0.327 ns
     - 0.346 ns

Sign-off's skew between related registers is 0.338 ns (0.476 in
``signoff_7``), its port register skew 0.229 ns, and the worst clock pin slew
at tt 103 ps against 150. The tree settings are those of the 76 MHz block
(``runs/cts_84.rst``). The lower insertion comes with the netlist
synthesized for 11.904 ns and its placement.

Size, power and SRAM reads
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd_84``
     - ``gimlet_vd`` (``signoff_7``)
   * - synthesized cells, placed cells
     - 25,433, 32,516
     - 24,923, 32,150
   * - standard cell area
     - 376,973 um2
     - 373,529 um2
   * - utilization routed (cells, taps and macros)
     - 47.3 %
     - 47.3 %
   * - power on the workload (estimate)
     - 127.1 mW, 72.3 mW in the SRAMs
     - 115.2 mW, 65.2 mW in the SRAMs
   * - static IR drop, worst rail (estimate)
     - 0.42 %
     - 0.37 %
   * - coverage, lines and branches
     - 100 %, 99.6 %
     - 100 %, 99.6 %
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The SRAMs count 5.6 mW each on top of their Liberty power, as the grade's
limits say. The SRAM read paths have half of the 11.904 ns cycle. The growth
factor is how far the typical view's clock-to-output delay could grow before
the read path fails at ss (``runs/limiting_paths.rst`` defines it):

.. list-table::
   :header-rows: 1

   * - Instance
     - Slack (ns)
     - Delay as timed (ns)
     - Factor
   * - ``u_delay_ram_a``
     - +3.786
     - 0.446
     - 10.4
   * - ``u_delay_ram_b``
     - +3.801
     - 0.473
     - 9.9
   * - ``u_neighbor_ram0``
     - +4.038
     - 0.447
     - 11.0
   * - ``u_neighbor_ram1``
     - +4.102
     - 0.497
     - 10.2
   * - ``u_survivor_ram0``
     - +4.378
     - 0.357
     - 14.6
   * - ``u_survivor_ram1``
     - +4.059
     - 0.403
     - 12.2
   * - ``u_survivor_ram2``
     - +4.424
     - 0.431
     - 12.4
   * - ``u_survivor_ram3``
     - +3.991
     - 0.413
     - 11.7

The SRAMs have typical views only, so these figures, power and IR drop are
estimates. The kit's density rules were not run, since no fill is drawn.
Mutants 3, 24, 92, 93 and 108 survive in this run, as in ``signoff_7``.
