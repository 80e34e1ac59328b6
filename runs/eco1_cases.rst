ECO 1 bench cases
=================

ECO 1 stops the hA training of pairs without the neighbor (specification,
Pairs without the neighbor). This record covers the rule in the model, the
released run that it changes, the two cases of the ECO 1 bench, and the runs
that show the base design failing them and the patched design passing them.
Every run was made on the working tree on top of commit cb9e126, with
``eco/eco1/01_rtl.patch`` to ``03_bench.patch`` applied by
``make eco-source ECO=eco1``.

Model and released cases
------------------------

The model's ``rule`` option defaults to the released rule, and with it the
generator still writes the released cases byte for byte::

    python3 model/generate_cases.py --out build/eco1_bench/regen_13
    python3 model/generate_cases.py --out build/eco1_bench/regen_11 --period 11.904
    diff -r build/eco1_bench/regen_13 tests/cases
    diff -r build/eco1_bench/regen_11 tests/cases

Both comparisons found no difference in the 48 files of the twelve released
runs. ``python3 -m model.selfcheck --regenerate`` ended with
``selfcheck: PASS (7 of 7 passed)``.

``python3 model/generate_cases.py --compare-rules`` runs every released case
under both rules. Eleven runs print ``the eco1 rule decides the same pairs``
at both periods, and ``extremes`` prints::

    clk_det 13.157 ns: the eco1 rule decides 310 pairs differently, the first at cycle 10616
    clk_det 11.904 ns: the eco1 rule decides 310 pairs differently, the first at cycle 10616

Its last two segments adapt with ``adapt_shift`` 7 on full-scale samples
without the neighbor, so the ECO 1 bench runs ``extremes_eco1`` in its place.

Cases
-----

``python3 model/generate_cases.py --rule eco1`` wrote both cases, and its
check that the released rule decides other pairs passed at both periods.

.. list-table::
   :header-rows: 1

   * - Case
     - clk_det cycles
     - First trained pair without the neighbor
     - First differing pair
     - Differing pairs
     - Cycles after the first trained pair
   * - ``extremes_eco1``
     - 11,085
     - sample 8,471, cycle 8,838
     - cycle 10,616
     - 310
     - 2,247
   * - ``no_neighbor_training_eco1``
     - 12,062
     - sample 3,040, cycle 5,615
     - cycle 7,764
     - 82
     - 6,447

In ``extremes_eco1`` the first difference comes 1,778 cycles after the
trained pair, before the 2,066 steps of update and decision latency, because
a pair is traced back from a state found in the next block of 256 (interface
document, Training without the neighbor). ``extremes_eco1`` has the
``info.mem``, ``det.mem`` and ``words.mem`` of ``extremes`` apart from the
header line, and the first 5,414 lines of ``det.mem``, the first 86 stream
words and the first 2,008 expected pairs of ``no_neighbor_training_eco1``
equal those of ``idle_start``. A one-off call of the self-check's latitude
functions with the ECO 1 rule, which is not kept, gave the same pairs for
both cases in all 14 variants.

Check script
------------

``make check-eco1-cases`` regenerates both cases, compares them with the
committed files, and runs them on the base RTL, the base level's routed
netlist and the patched RTL::

    check-eco1-cases at clk_det 13.157 ns: base_rtl, every case must fail on the released rule's pairs
      base_rtl extremes_eco1: exit code 0, 'BENCH FAIL', 310 errors
      base_rtl no_neighbor_training_eco1: exit code 0, 'BENCH FAIL', 82 errors
    check-eco1-cases at clk_det 13.157 ns: base_netlist, every case must fail on the released rule's pairs
      base_netlist extremes_eco1: exit code 0, 'BENCH FAIL', 310 errors
      base_netlist no_neighbor_training_eco1: exit code 0, 'BENCH FAIL', 82 errors
    check-eco1-cases at clk_det 13.157 ns: eco_rtl, every case must pass
      eco_rtl extremes_eco1: exit code 0, 'BENCH PASS', 0 errors
      eco_rtl no_neighbor_training_eco1: exit code 0, 'BENCH PASS', 0 errors
    check-eco1-cases at clk_det 13.157 ns: PASS (2 cases fail on the base RTL and netlist on the released rule's pairs and pass on the patched RTL)

Each failure has exactly the count and first cycle of the pairs that the
model's released rule decides differently.

.. list-table::
   :header-rows: 1

   * - Command
     - Base RTL
     - Base netlist
     - Patched RTL
   * - ``make check-eco1-cases``
     - 310 and 82 errors
     - 310 and 82 errors (``build/flow/final.v``)
     - PASS, PASS
   * - ``make GRADE=84 check-eco1-cases``
     - 310 and 82 errors
     - 310 and 82 errors (``build/84/flow/final.v``)
     - PASS, PASS
   * - ``make GRADE=c check-eco1-cases``
     - 310 and 82 errors
     - 310 and 82 errors (``build/c/flow/final.v``)
     - PASS, PASS

``make test-eco1-cases-check`` runs the base RTL where the patched one must
pass and the patched RTL where the base must fail. All four runs are misses,
as they should be, at 13.157 ns and at 11.904 ns (``GRADE=84``)::

    test-eco1-cases-check at clk_det 13.157 ns: MISS eco_rtl_as_base extremes_eco1: 'BENCH PASS', expected BENCH FAIL, see .../eco_rtl_as_base/extremes_eco1.log
    test-eco1-cases-check at clk_det 13.157 ns: MISS base_rtl_as_eco no_neighbor_training_eco1: 'BENCH FAIL', expected BENCH PASS, see .../base_rtl_as_eco/no_neighbor_training_eco1.log
    test-eco1-cases-check at clk_det 13.157 ns: PASS (all 4 runs on the swapped designs are reported as misses, as they should)

Sign-off
--------

::

    signoff run signoff/gimlet_vd_eco1.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/eco1_bench_function
    signoff run signoff/gimlet_vd_eco1.toml -j 4 --only lock,design,bench,mutants --seed 2 --out build/signoff/eco1_bench_mut2
    signoff run signoff/gimlet_vd_84_eco1.toml -j 4 --only lock,design,bench --out build/signoff/eco1_bench_84_eco1
    signoff run signoff/gimlet_vd_c_eco1.toml -j 4 --only lock,design,bench --out build/signoff/eco1_bench_c_eco1

The first printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 166 s
    SIGNOFF PARTIAL gimlet_vd_eco1 (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd_eco1``
   * - bench runs
     - 12 of 12 BENCH PASS, 20.3 s of simulation
   * - lines
     - 100 %, 720 of 720
   * - branches
     - 98.893 %, 268 of 271, the three branches that the released bench leaves
   * - mutants, first draw
     - 28 of 30, 18 of 20 in control, survivors 4, 20, 93 and 94
   * - mutants, second draw
     - 29 of 30 (one set aside), 20 of 20 in control (one proved equivalent),
       survivor 8

The survivors are those of the released design (Mutant survivors). No mutant
of either draw lies on the changed line of ``target_adapt``. Mutant 100 of
the first draw (``history_count[1]`` stuck at 0) is caught by
``extremes_eco1``, and mutant 100 of the second draw (``sign_zero_a`` stuck at
1) by ``pages``. ``gimlet_vd_84_eco1`` and ``gimlet_vd_c_eco1`` passed lock,
design and bench, 12 of 12 runs each, at 168.01 and 152.01 Mb/s.

Because no drawn mutant lies in the changed logic, copies of the patched RTL
with one edit each were run on all twelve runs of the ECO 1 bench with
``tools/simulate.tcl``. Every copy fails at least one run:

.. list-table::
   :header-rows: 1

   * - Edit of ``sign_zero_a``'s input
     - Runs that fail (errors)
   * - ``pair_no_neighbor`` taken as 0 (the released rule)
     - ``extremes_eco1`` (310), ``no_neighbor_training_eco1`` (82)
   * - ``pair_no_neighbor`` taken as 1
     - ``pages`` (111), ``extremes_eco1`` (13), ``no_neighbor_training_eco1`` (67)
   * - ``pair_no_neighbor`` inverted
     - ``pages`` (114), ``extremes_eco1`` (323), ``no_neighbor_training_eco1`` (86)
   * - the OR inverted
     - ``pages`` (118), ``extremes_eco1`` (315), ``no_neighbor_training_eco1`` (84)
   * - the zero test taken as 0
     - ``pages`` (8), ``no_neighbor_training_eco1`` (5)
   * - the zero test inverted
     - ``pages`` (144), ``extremes_eco1`` (5), ``no_neighbor_training_eco1`` (69)
   * - ``pair_no_neighbor`` ORed into ``sign_zero_b`` as well
     - ``pages`` (42), ``extremes_eco1`` (2), ``no_neighbor_training_eco1`` (229)
   * - ``decision_no_neighbor`` in place of ``pair_no_neighbor``, one pair late
     - ``no_neighbor_training_eco1`` (38)

IHP comparison
--------------

``scripts/check_ihp_compare.tcl`` now takes ``--design``, and make's
``check-ihp-compare`` passes the level's design file. On the synthesized
netlists of the patched RTL, the IHP one made with
``make ECO=eco1 SYNTH_IHP_OUT=build/eco1_bench/synth_ihp synth-ihp``, the
comparison ran all twelve runs of the ECO 1 design file, with the simulator
command that make's check targets pass in ``SIMULATE``::

    tclsh scripts/check_ihp_compare.tcl --period 13.157 --design build/eco1/src/design.json \
      build/eco1_bench/synth_ihp/gimlet_vd.v build/eco1/synth/gimlet_vd.v
    check-ihp-compare at clk_det 13.157 ns: extremes_eco1  PASS   PASS   1034 (0) / 1034 (0)      2 / 2    decision identical, ...
    check-ihp-compare at clk_det 13.157 ns: no_neighbor_training_eco1 PASS   PASS   1884 (850) / 1884 (850)  2 / 2    decision identical, ...
    check-ihp-compare at clk_det 13.157 ns: PASS (12 runs with passing benches, identical decision, bus and stream_ready streams and equal latencies)

What failed or was not run
--------------------------

* ``tests/no_neighbor/run.tcl`` reads the runs of ``design.json``, so on the
  patched RTL it runs the released ``extremes``, which fails (``BENCH FAIL``,
  ``PROBE PASS``; every other run passes both). An ECO 1 level's
  ``check-no-neighbor`` needs the level's design file, as the IHP comparison
  now takes.
* No ECO 1 netlist was built, so the cases have not run on one. The base
  netlists are the routed layouts in ``build/flow``, ``build/84/flow`` and
  ``build/c/flow``, which have no spare cells.
* The self-checks of the model, ``--latitude`` and ``--regenerate``
  included, cover the released cases only.
* ``test-ihp-compare-check`` still reads ``design.json``.
