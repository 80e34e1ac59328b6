Release 1.0
===========

``release_1.0`` is the release run of Gimlet-VD on commit 36520b2, the
release commit. A fresh clone of that commit, beside the locked
specification and with an empty build folder, ran ``make signoff`` and then
``signoff run signoff/gimlet_vd.toml --release`` on the same build. Both
passed.

``make signoff`` synthesized both kits, laid the block out to GDS, wrote the
hand-off views, ran the whole sign-off and the project's own checks, in 29.4
minutes. The routed DEF is byte for byte the one of ``signoff_5``, and every
figure of the sign-off report equals that run's, so the README's table, which
names ``signoff_5``, holds for the release commit.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 226 s
    PASS  lvs          12 of 12 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
   * - scan shift through 8 chains, routed netlist
     - PASS
     - 0.1
   * - IHP against sky130 routed netlist, 12 runs
     - PASS
     - 0.9
   * - hand-off views and stand-alone constraints
     - PASS
     - 3.6
   * - limiting paths, IHP timing (reports)
     - written
     - 1.7

The release bars
----------------

``signoff run signoff/gimlet_vd.toml --release --out build/signoff/release``
then judged the same build against the release bars, in which nothing may be
pending and only the bench's own runs count (the project has no extra
bench). It took 21.2 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report is marked as a release run and leaves no check unrun.
``signoff/pending`` does not exist. Frozen, rebuilt, levels and faults do not
apply: the configuration freezes nothing, lists no rebuilt view, holds no
hardened block and plants no project fault.

The main figures of both runs: setup slack +0.688 ns and hold slack
+0.124 ns (worst over modes and corners), 24,923 synthesized and 32,150
placed cells, die 4,666,225 um2, 115.2 mW on the workload, IR drop 0.37 %,
coverage 100 % and 99.6 %, mutants 29 of 30 and 17 of 20.
