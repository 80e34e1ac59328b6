Release 1.4 (release_1.4)
=========================

Release 1.4 is commit deceb1d: spare groups in the three bases and ECO 1 on
each of them, with the ECO stage of ``runs/eco1_1.rst``. It was cloned to a
fresh folder beside the locked specification, with the build folder a link
to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there in
92.1 min, the three grades side by side, each with its ECO level after its
base, and nothing else on the machine. The recording run wrote the figures
of all six levels to ``runs/signoff.csv``, committed after the release from
that clone. ``signoff run --release`` then ran on each configuration of the
same build, at most three at a time. A first release run, of 63e92a8, is
kept below; it left the derivative's ECO level open.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off (time)
     - Own checks
     - ``--release`` (time)
   * - ``gimlet_vd``
     - ``signoff_14``
     - SIGNOFF PASS, 29 passed (26.9 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (27.6 min)
   * - ``gimlet_vd_84``
     - ``signoff_84_10``
     - SIGNOFF PASS, 29 passed (27.0 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (27.6 min)
   * - ``gimlet_vd_c``
     - ``signoff_c_5``
     - SIGNOFF PASS, 29 passed (21.1 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (24.8 min)
   * - ``gimlet_vd_eco1``
     - ``signoff_eco1_2``
     - SIGNOFF PASS, 30 passed (28.8 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (22.8 min)
   * - ``gimlet_vd_84_eco1``
     - ``signoff_84_eco1_2``
     - SIGNOFF PASS, 30 passed (29.0 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (23.0 min)
   * - ``gimlet_vd_c_eco1``
     - ``signoff_c_eco1_2``
     - SIGNOFF PASS, 30 passed (24.1 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (19.2 min)

A recording run does not judge ``record``, so a base passes 29 checks in it
and 30 in a ``--release`` run; an ECO level also judges ``frozen``. The
``--release`` runs of ``gimlet_vd_c`` and then of ``gimlet_vd`` and
``gimlet_vd_84`` started while the make run was still on the ECO levels,
and ``gimlet_vd_c_eco1``'s beside the last two; no run was killed or timed
out.
``signoff/pending`` does not exist in this commit.

Layouts
-------

The three bases' final DEFs are byte for byte those of the first release
run: their sha256 sums begin d8ec3cd397235f7f, 114b08271c18738d and
859f9e74f6318587. The ECO levels' final DEFs begin 8edf49c15571cd12
(``gimlet_vd_eco1``), e62bcfb7c43f98d6 (``gimlet_vd_84_eco1``) and
5cc4acde396972c6 (``gimlet_vd_c_eco1``); the ECO stage wrote the same
``reports/eco1.txt`` as in the working tree (``runs/eco1_1.rst``).

ECO levels
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd_eco1``
     - ``gimlet_vd_84_eco1``
     - ``gimlet_vd_c_eco1``
   * - power on the workload
     - 93.83 mW
     - 102.92 mW
     - 94.37 mW
   * - worst setup, ss
     - +1.092 ns (adaptation sum, the base's path)
     - +0.651 ns (``scan_in[0]``, the base's path)
     - +1.512 ns (adaptation sum)
   * - worst hold, ff
     - +0.054 ns
     - +0.119 ns
     - +0.094 ns
   * - electrical (slew, capacitance, fanout)
     - 19 of 19 items pass
     - 19 of 19
     - 19 of 19
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (sign-off's count)
     - 14
     - 12
     - 16
   * - frozen: ports, clock tree, placement, base layers, pins, pin order,
       outline, via4, met5
     - 0 changes each
     - 0 changes each
     - 0 changes each
   * - layers changed in the GDS (``check-eco-layers``)
     - mcon, met1, via, met2, via2, met3, via3, met4
     - the same eight
     - the same eight
   * - abstract against the base's
     - equal
     - equal
     - equal
   * - farthest logic cell from a complete group after the ECO
     - 249.3 um
     - 230.2 um
     - 298.5 um

The changed paths' slack and the spares used are in ``runs/eco1_1.rst``.
The spare check prints the last row and does not judge it on an ECO level.

CI
--

``.ci/run`` passed on a fresh clone of ae4452d (deceb1d with the first
records of this run, no change to what CI runs) with an empty home folder
in 467 s, after the release runs had ended: ``ci: all landing checks
passed``.

Report lines
------------

From ``build/signoff/grade_c.log`` of the clone::

    SIGNOFF PASS gimlet_vd_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       9 of 9 items passed, 278 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS gimlet_vd_c_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    compare_gds_layers: PASS 8 layers changed (mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing), all of them mcon to met4, and every placed instance matches
    check-eco-layers: the abstract equals the base's

From ``build/signoff/grade_76.log`` and ``grade_84.log``::

    SIGNOFF PASS gimlet_vd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_84_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

From the ``--release`` logs of the clone::

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_c_eco1: 31 passed; not applicable: rebuilt, levels, faults

First release run, of 63e92a8
-----------------------------

The first release run took commit 63e92a8, with the ECO stage of
``runs/eco1_0.rst``. It was cloned to a fresh folder beside the locked
specification, with the build folder a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran there. The three grades ran side
by side, each with its ECO level after its base. The recording run wrote the
figures of all six levels to ``runs/signoff.csv``, which was committed
after that run from that clone and is replaced by the figures of the run
above.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off
     - Own checks
     - ``--release``
   * - ``gimlet_vd``
     - ``signoff_13``
     - SIGNOFF PASS, 29 passed
     - all 10 pass
     - SIGNOFF PASS, 30 passed (20 min, second run)
   * - ``gimlet_vd_84``
     - ``signoff_84_9``
     - SIGNOFF PASS, 29 passed
     - all 10 pass
     - SIGNOFF PASS, 30 passed (54 min)
   * - ``gimlet_vd_c``
     - ``signoff_c_4``
     - SIGNOFF PASS, 29 passed
     - all 10 pass
     - SIGNOFF PASS, 30 passed (49 min)
   * - ``gimlet_vd_eco1``
     - ``signoff_eco1_1``
     - SIGNOFF PASS, 30 passed (run again, see below)
     - all 10 pass
     - not run
   * - ``gimlet_vd_84_eco1``
     - ``signoff_84_eco1_1``
     - SIGNOFF PASS, 30 passed (run again, see below)
     - all 10 pass
     - not run
   * - ``gimlet_vd_c_eco1``
     - ``signoff_c_eco1_1``
     - SIGNOFF OPEN, 29 passed, ``electrical`` open
     - all 10 pass
     - not run

A recording run does not judge ``record``, so 29 checks pass where a
``--release`` run passes 30.

The sign-off of ``gimlet_vd_eco1`` inside ``make signoff`` was killed by
the kernel for want of memory after 33.2 min (every check until then had
passed), while three ``--release`` runs of the bases ran beside the three
grades. The ``--release`` run of ``gimlet_vd`` was killed the same way after
41 min. The make run therefore ended in failure for that level, with the
line ``FAIL no verdict in build/signoff/gimlet_vd_eco1/report.json``. Both
were run again in the same clone on the same build, one beside the other:
the sign-off of ``gimlet_vd_eco1`` ended in SIGNOFF PASS, 30 passed, in 21 min (``signoff_eco1_1``), and ``--release`` of ``gimlet_vd`` in SIGNOFF PASS, 30 passed, in 20 min. The sign-off of ``gimlet_vd_84_eco1`` inside ``make signoff`` failed on two
bench runs that gave no verdict in 10 minutes under the same load, and on
the coverage and throughput goal that depend on them. Run again in the
clone on the same build, alone with one other run, it ended in SIGNOFF PASS,
30 passed, in 20 min (``signoff_84_eco1_1``), its bench in 36 s. The ECO
levels' ``--release`` runs were not made: the
derivative's ECO level cannot pass them with its open item, and the time for
the other two ran out.

Layouts
~~~~~~~

The three bases' final DEFs are byte for byte those of the working tree in
which ``signoff_12``, ``signoff_84_8`` and ``signoff_c_3`` ran
(``runs/spares_0.rst``); their sha256 sums begin d8ec3cd397235f7f,
114b08271c18738d and 859f9e74f6318587. The release 1.3 layouts, rebuilt at
fff5b54 on this machine for the before-and-after tables, again had the
digests of ``runs/release_1.3.rst``.

ECO levels
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd_eco1``
     - ``gimlet_vd_84_eco1``
     - ``gimlet_vd_c_eco1``
   * - power on the workload
     - 93.83 mW
     - 102.92 mW
     - 94.37 mW
   * - worst setup, ss
     - +0.839 ns (the new no-neighbor path into ``sign_zero_a``)
     - +0.620 ns
     - +1.512 ns
   * - worst hold, ff
     - +0.054 ns
     - +0.119 ns
     - +0.094 ns
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 15
     - 11
     - 14
   * - frozen: ports, clock tree, placement, base layers, pins, pin order,
       outline, via4, met5
     - 0 changes each
     - 0 changes each
     - 0 changes each
   * - layers changed in the GDS (``check-eco-layers``)
     - mcon, met1, via, met2, via2, met3, via3, met4
     - the same eight
     - the same eight
   * - abstract against the base's
     - equal
     - equal
     - equal

The changed paths' slack and the spares used are in ``runs/eco1_0.rst``.
The derivative's ECO level stays open on the slew of the no-neighbor bit's
driver at ss, 0.860 ns against 0.75 ns, listed in ``signoff/pending``.

CI
~~

``.ci/run`` passed on a fresh clone of 63e92a8 with an empty home folder in
800 s, started beside the release run at a lower priority: ``ci: all
landing checks passed``.

Report lines
~~~~~~~~~~~~

From ``build/signoff/grade_c.log`` of the clone::

    SIGNOFF PASS gimlet_vd_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN gimlet_vd_c_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed
    goal cells_added 0 (at most 0)
    goal cells_removed 0 (at most 0)
