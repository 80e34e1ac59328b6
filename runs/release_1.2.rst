Release 1.2
===========

Release 1.2 cuts the power of both grades on the workload by at least 10 %,
with the same function cycle for cycle, the same clocks, port budgets, die
and pins. Its release commit is 09239b5.

``make signoff`` ran on a fresh clone of 09239b5 beside the locked
specification, with an empty build folder, and rebuilt and signed off both
levels one after the other in 53.9 minutes. ``signoff_10`` is its
``gimlet_vd`` half and ``signoff_84_6`` its ``gimlet_vd_84`` half::

    PASS  bench        16 of 16 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 244 s
    PASS  drc          3 of 3 items passed, 1079 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 233 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of both levels passed in the same run: the floorplan check
on the floorplan, placed and routed layout with all 353 pins at their
release 1.0.1 shapes, the four-state reset simulation, the no-neighbor probe
at the level's period, the scan shift through all eight chains of the routed
netlist, the IHP synthesized netlist against the sky130 routed netlist on
all twelve runs, and the hand-off views and stand-alone constraints at three
corners. The routed DEF of each level is byte for byte that of the working
build of ``signoff_9`` and ``signoff_84_5``, so the figures of those records
hold, and the ``record`` check found every main figure within 2 % of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_10`` (``gimlet_vd``)
     - ``signoff_84_6`` (``gimlet_vd_84``)
   * - verdict
     - PASS, 30 passed
     - PASS, 30 passed
   * - power on the workload (estimate), goal
     - 94.30 mW, at most 103.6 mW
     - 103.14 mW, at most 114.4 mW
   * - power of release 1.1, saving
     - 115.21 mW, 18.1 %
     - 127.13 mW, 18.9 %
   * - setup slack, worst at ss (ns)
     - +0.837
     - +0.753
   * - hold slack, worst at ff (ns)
     - +0.136
     - +0.096
   * - clk_det insertion at ss (ns), skew (ns)
     - 4.30, 0.494
     - 3.33, 0.385
   * - synthesized cells, placed cells
     - 25,378, 32,963
     - 25,907, 32,946
   * - IR drop (estimate)
     - 0.31 %
     - 0.34 %
   * - coverage, lines and branches
     - 100 %, 98.9 %
     - 100 %, 98.9 %
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

``signoff run signoff/gimlet_vd.toml --release`` and ``signoff run
signoff/gimlet_vd_84.toml --release`` then ran on that build:

::

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports are marked release, with nothing left unrun. The CI script,
``.ci/run``, passed on a fresh clone of the release commit in 6.0 minutes.
The second mutant draw (29 of 30, 20 of 20), the header-ready proof and the
SRAM wrapper proofs (``make prove-sram-edges``) ran again on the release's
RTL in the working tree (``runs/mutants.rst``, ``runs/equivalence_1.2.rst``).
