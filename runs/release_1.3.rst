Release 1.3
===========

Release 1.3 adds the compact derivative ``gimlet_vd_c``: release 1.2's RTL
at 76 MHz with every target of ``gimlet_vd``, on a die of 2030.44 x 1691.84
um (3,435,180 um2, 26 % smaller) with its own floorplan, pins and hand-off
views. ``gimlet_vd`` and ``gimlet_vd_84`` stay as released. Its release
commit is fff5b54.

``make signoff`` ran on a fresh clone of fff5b54 beside the locked
specification, with an empty build folder, and rebuilt and signed off the
three levels one after the other in 66.6 minutes. ``signoff_11`` is its
``gimlet_vd`` part, ``signoff_84_7`` its ``gimlet_vd_84`` part and
``signoff_c_2`` its ``gimlet_vd_c`` part::

    PASS  bench        16 of 16 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 218 s
    PASS  drc          3 of 3 items passed, 875 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 215 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 185 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gimlet_vd_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of each level passed in the same run
(``scripts/signoff_steps.tcl``): the floorplan check on the floorplan,
placed and routed layout with all 353 pins at their shapes in the level's
pin list (release 1.0.1's for the two released levels, ``flow/pins_c.csv``
for the derivative), the four-state reset simulation, the no-neighbor probe
at the level's period, the scan shift through all eight chains of the
routed netlist, the IHP synthesized netlist against the sky130 routed
netlist on all twelve runs, and the hand-off views and stand-alone
constraints at three corners. The ``record`` check found every main figure
of each level within 2 % of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_11`` (``gimlet_vd``)
     - ``signoff_84_7`` (``gimlet_vd_84``)
     - ``signoff_c_2`` (``gimlet_vd_c``)
   * - verdict
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - die
     - 4,666,225 um2
     - 4,666,225 um2
     - 3,435,180 um2, goal 3,420,000 to 3,470,000
   * - utilization, floorplan and routed (floorplan check)
     - 46.29 %, 47.70 %
     - 46.31 %, 47.69 %
     - 62.46 %, 64.71 %
   * - power on the workload (estimate), goal
     - 94.30 mW, at most 103.6 mW
     - 103.14 mW, at most 114.4 mW
     - 95.14 mW, at most 103.6 mW
   * - setup slack, worst at ss (ns)
     - +0.837
     - +0.753
     - +1.497
   * - hold slack, worst at ff (ns)
     - +0.136
     - +0.096
     - +0.132
   * - clk_det insertion at ss (ns)
     - 4.30
     - 3.33
     - 3.82
   * - placed cells
     - 32,963
     - 32,946
     - 33,986
   * - IR drop (estimate)
     - 0.31 %
     - 0.34 %
     - 0.27 %

Layouts against release 1.2
---------------------------

No change of the RTL or of the flow reached ``gimlet_vd`` and
``gimlet_vd_84`` (design review CD4). To show it, ``make GRADE=76 finish``
and ``make GRADE=84 finish`` ran in a working tree of release 1.2's commit
09239b5 on the same machine, and each stage's DEF of the release build was
compared with it (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Release 1.3 (fff5b54)
     - Release 1.2 (09239b5)
   * - ``gimlet_vd``
     - floorplan, placed, clock tree
     - c18e7cfa99d2a52a, 8989db273c7bb0b2, 3db6880c23c3421e
     - the same
   * - ``gimlet_vd``
     - routed (``final.def``)
     - c10717a3a79adaf1
     - the same
   * - ``gimlet_vd_84``
     - floorplan, placed, clock tree
     - 96deb38db387c7c4, b8f056062079f602, e041cbea79f197dc
     - the same
   * - ``gimlet_vd_84``
     - routed (``final.def``)
     - 88c80a6d77450e84
     - the same

Every file compared equal byte for byte (``cmp``), and the sign-off figures
of both levels are those of ``signoff_9`` and ``signoff_84_5``. The full
digests of the routed DEFs are
c10717a3a79adaf118eee9ffbd0986ee2ba5b2c34bffed442fc636cbd50d72b0
(``gimlet_vd``) and
88c80a6d77450e84c11f984836eef643eeeb7a950befcc8157979c45fb10a63c
(``gimlet_vd_84``). The derivative's routed DEF,
a6682d651a75539339837dfbd04d83bd19a7ff8cd12596ac33bd25497375ca62, is that of
``signoff_c_1``.

Release bars
------------

``signoff run signoff/NAME.toml --release`` then ran on that build for each
of the three configurations, one after the other, each with its own
``--out``:

::

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults       16.2 min
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults    16.4 min
    SIGNOFF PASS gimlet_vd_c: 30 passed; not applicable: frozen, rebuilt, levels, faults     11.8 min

Each report is marked release, with nothing left unrun.

CI
--

The CI script, ``.ci/run``, passed on a fresh clone of fff5b54 with an
empty home folder in 5.7 minutes. It ran ``make ci``: the function checks
of ``gimlet_vd`` and ``gimlet_vd_84``, the SRAM edge assertion test, and for
each of the three levels synthesis, floorplan and placement with the
floorplan check, early sign-off of the placed layout and equivalence of the
placed netlist. The floorplan check's failing tests ran for ``gimlet_vd``
(four faults and one moved ``bus_in`` pin) and for ``gimlet_vd_c``
(``u_survivor_ram1`` 60 um into the bus corridor, and one moved ``bus_in``
pin), and each failed as expected.
