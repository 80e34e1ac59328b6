Sign-off on the 1.2:1 die
=========================

``signoff_5`` is ``make signoff`` on a fresh clone of commit 40e4733, with an
empty build folder. That commit holds the die of 2366.24 x 1972.00 um, the
stream receiver's change after the freeze (commit 7471a35, design review
R2.7) and the bench runs added for the second review and the mutants. The
run synthesized both kits, laid the block out to GDS, wrote the hand-off
views, ran the whole sign-off and then the project's own checks, in 25.5
minutes. The sign-off took 17.6 minutes, most of it in DRC. The routed DEF is
byte for byte the one that the working build had made from the same inputs
(run ``full5`` there, with ``--record``, which wrote ``runs/signoff.csv``).

::

    [the lock line, N/A: it names the missing folder of the locked specification]
    PASS  bench        16 of 16 items passed, 29 s
    PASS  crossings    7 of 7 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 223 s
    PASS  lvs          12 of 12 items passed, 582 s
    PASS  drc          3 of 3 items passed, 1051 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood in a folder without the locked specification beside it, so
the lock check had nothing to compare. The same commit's sign-off in the
working repository (``full5``) passed it (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - floorplan and scan targets, floorplan and placed layout (die and core
       ratio to 0.1 %, margins in whole sites and rows)
     - PASS
   * - the same targets on the routed layout
     - PASS
   * - four-state reset simulation (RTL)
     - PASS
   * - scan shift through 8 chains, routed netlist, 25 MHz
     - PASS
   * - IHP synthesized against sky130 routed netlist, 12 runs
     - PASS, identical decision, bus and ``stream_ready`` streams and the
       same latency in every run
   * - hand-off views against flat timing, and the hand-off SDC without the
       sign-off helper, both modes, 3 corners
     - PASS, largest port slack difference 0.0001 ns
   * - limiting paths and IHP timing (reports)
     - written

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2366.24 x 1972.00 um, 1.19992 to 1, 4,666,225 um2 (goal 4,640,000
       to 4,670,000)
   * - core
     - 2339.56 x 1950.24 um, 1.19963 to 1, 4,562,703 um2
   * - margins
     - 13.34 um (29 sites) left and right, 10.88 um (4 rows) top and bottom
   * - utilization
     - 46.3 % at the floorplan, 47.3 % routed

Slack
-----

Sign-off's worst slack in each mode and corner, over both clocks (ns). Two
cells were corrected at release 1.0.1 against this run's report: func ss
hold read +0.533 (the shift figure) for +0.506, and func tt setup +3.323 for
+3.322.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +0.688
     - +0.506
   * - func, tt_025C_1v80
     - +3.322
     - +0.249
   * - func, ff_n40C_1v95
     - +4.408
     - +0.124
   * - shift, ss_100C_1v60
     - +16.939
     - +0.533
   * - shift, tt_025C_1v80
     - +18.198
     - +0.249
   * - shift, ff_n40C_1v95
     - +18.580
     - +0.124

The same by capturing clock, from ``make limiting-paths`` (OpenSTA on this
run's netlist and sign-off's parasitics). Its hold column includes reset
removal, which sign-off lists apart, and its setup agrees with sign-off
within 5 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_det setup
     - clk_det hold
     - clk_sys setup
     - clk_sys hold
   * - func, ss
     - +0.757
     - +0.506
     - +0.693
     - +0.618
   * - func, tt
     - +4.377
     - +0.249
     - +3.323
     - +0.298
   * - func, ff
     - +5.158
     - +0.124
     - +4.408
     - +0.159
   * - shift, ss
     - +16.944
     - +0.533
     - +17.174
     - +0.676
   * - shift, tt
     - +18.198
     - +0.249
     - +18.241
     - +0.298
   * - shift, ff
     - +18.580
     - +0.124
     - +18.672
     - +0.159

The worst clk_sys setup path in ``func`` is the scan input ``scan_in[0]``
into the scan pin of a clk_sys register, timed against its 6.6 ns port
budget although ``scan_en`` is low in that mode. The worst clk_det path is
adaptation arithmetic into the expected-value table (+0.757 ns), and the ACS
recursion keeps +0.851 ns (``runs/limiting_paths.rst``).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 24,923
   * - placed cells (taps and fill excluded)
     - 32,150
   * - standard-cell area
     - 373,529 um2
   * - power on the workload
     - 115.2 mW, 65.2 mW of it in the SRAMs
   * - static IR drop, worst rail
     - 0.37 % (6.74 mV on VSS), limit 3 %
   * - clock latency, skew, port skew at ss
     - 4.40 ns, 0.48 ns, 0.18 ns
   * - clock slew at tt
     - 104.1 ps
   * - wire length
     - 1.97 m
   * - RTL lines and branches covered
     - 100 %, 99.6 %

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Run
   * - first (default draw)
     - 29 of 30
     - 17 of 20
     - this run
   * - second (``--seed 2``)
     - 28 of 30
     - 19 of 20
     - ``signoff run signoff/gimlet_vd.toml --only lock,design,bench,mutants
       --seed 2``, same commit's RTL and bench

``runs/mutants.rst`` gives each survivor's place and the test that kills it
or the argument that no input shows it.

Not run or estimated
--------------------

The kit's density rules were not run, since the configuration does not ask
for them and no metal fill is drawn. The SRAMs are black boxes to DRC and
LVS. Power, IR drop and every SRAM path rest on the SRAMs' typical-only
models and are estimates.
