Release 1.1
===========

Release 1.1 adds the 84 MHz grade ``gimlet_vd_84`` beside ``gimlet_vd``.
Its release commit is eb67668. The RTL is that of release 1.0.1.

``make signoff`` ran on a fresh clone of eb67668 beside the locked
specification, with an empty build folder, and rebuilt and signed off both
levels one after the other in 55.2 minutes. ``signoff_8`` is its
``gimlet_vd`` half and ``signoff_84_4`` its ``gimlet_vd_84`` half::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 238 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of both levels passed in the same run: the floorplan check
on the floorplan, placed and routed layout with all 353 pins at their
release 1.0.1 shapes, the four-state reset simulation, the no-neighbor probe
at the level's period, the scan shift through all eight chains of the routed
netlist, the IHP synthesized netlist against the sky130 routed netlist on
all twelve runs, and the hand-off views and stand-alone constraints at three
corners. The routed DEF of each level is byte for byte that of the working
build of ``signoff_7`` and ``signoff_84_3``, so the figures of those records
hold, except the mutant figures, which the ``reset_cross`` case added after
them raised from 28 to 29 of 30 on both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_8`` (``gimlet_vd``)
     - ``signoff_84_4`` (``gimlet_vd_84``)
   * - verdict
     - PASS, 30 passed
     - PASS, 30 passed
   * - setup slack, worst at ss (ns)
     - +0.688
     - +0.822
   * - hold slack, worst at ff (ns)
     - +0.124
     - +0.123
   * - clk_det insertion at ss (ns), skew (ns)
     - 4.40, 0.476
     - 3.62, 0.338
   * - synthesized cells, placed cells
     - 24,923, 32,150
     - 25,433, 32,516
   * - power on the workload, IR drop (estimates)
     - 115.2 mW, 0.37 %
     - 127.1 mW, 0.42 %
   * - coverage, lines and branches
     - 100 %, 99.6 %
     - 100 %, 99.6 %
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

``signoff run signoff/gimlet_vd.toml --release`` and ``signoff run
signoff/gimlet_vd_84.toml --release`` then ran on that build:

::

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports are marked release, with nothing left unrun. The CI script,
``.ci/run``, passed on a fresh clone of the release commit in 4.7 minutes.
Not run again for this release: the second mutant draw and the header-ready
proof (``make prove-header-ready``), whose resets of ten clk_det and eight
clk_sys edges also hold at 11.904 ns.
