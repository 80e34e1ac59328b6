Release 1.5 (release_1.5)
=========================

Release 1.5 is commit 488a9e6: the memory derivative ``gimlet_vd_m`` beside
the six levels of release 1.4. It was cloned to a fresh folder beside the
locked specification, with the build folder a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran there in 98.1 min (the last
``--release`` run ended 9 min later), the four
grades side by side, each ECO level after its base, with at most three
sign-off commands at once (``scripts/signoff_slot.sh``). As each level's
own sign-off ended, ``signoff run --release`` ran on its configuration of
the same build, in the same three slots. ``.ci/run`` ran beside the first
minutes of the make run. The recording run wrote the figures of all seven
levels to ``runs/signoff.csv``; they equal the committed rows, so the file
was left unchanged.
``signoff/pending`` does not exist in this commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off (time, with the wait for a slot)
     - Own checks
     - ``--release`` (time)
   * - ``gimlet_vd``
     - ``signoff_15``
     - SIGNOFF PASS, 29 passed (21.9 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (21.4 min)
   * - ``gimlet_vd_84``
     - ``signoff_84_11``
     - SIGNOFF PASS, 29 passed (37.1 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (21.8 min)
   * - ``gimlet_vd_c``
     - ``signoff_c_6``
     - SIGNOFF PASS, 29 passed (16.1 min)
     - all 10 pass
     - SIGNOFF PASS, 30 passed (15.8 min)
   * - ``gimlet_vd_m``
     - ``signoff_m_3``
     - SIGNOFF PASS, 29 passed (20.2 min)
     - all 12 pass
     - SIGNOFF PASS, 30 passed (19.8 min)
   * - ``gimlet_vd_eco1``
     - ``signoff_eco1_3``
     - SIGNOFF PASS, 30 passed (40.8 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (19.9 min)
   * - ``gimlet_vd_84_eco1``
     - ``signoff_84_eco1_3``
     - SIGNOFF PASS, 30 passed (31.9 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (20.1 min)
   * - ``gimlet_vd_c_eco1``
     - ``signoff_c_eco1_3``
     - SIGNOFF PASS, 30 passed (24.1 min)
     - all 10 pass
     - SIGNOFF PASS, 31 passed (15.5 min)

A recording run does not judge ``record``, so a base passes 29 checks in it
and 30 in a ``--release`` run; an ECO level also judges ``frozen``.
``gimlet_vd_m`` has two own checks more than the other bases: its streams
against ``gimlet_vd_eco1``'s on its RTL and on its routed netlist
(``check-m-streams``, ``check-m-streams-netlist``). No run was killed or
timed out. The machine's memory in use peaked at 39.3 GB.

Released levels unchanged
-------------------------

The derivative's map entered ``rtl/`` under a define that only its design
file sets. Before its first layout, at commit 86c2535, the twelve
synthesized netlists of the six released levels were compared with those
of the release 1.4 build, and the release run gave the same twelve again
(sha256)::

    0fc2b4373e28962e  synth/gimlet_vd.v              (gimlet_vd, gimlet_vd_c)
    943c758fdef063f8  84/synth/gimlet_vd.v           (gimlet_vd_84)
    35b83923d8816231  eco1/synth/gimlet_vd.v         (gimlet_vd_eco1, gimlet_vd_c_eco1)
    dd97fcc3806b2ce5  84/eco1/synth/gimlet_vd.v      (gimlet_vd_84_eco1)
    c24b6bd8ef43728b  synth_ihp/gimlet_vd.v          (gimlet_vd, gimlet_vd_c)
    16f60db516e0e3b6  84/synth_ihp/gimlet_vd.v       (gimlet_vd_84)
    10a129e02980e2af  eco1/synth_ihp/gimlet_vd.v     (gimlet_vd_eco1, gimlet_vd_c_eco1)
    4f915c232f1c8915  84/eco1/synth_ihp/gimlet_vd.v  (gimlet_vd_84_eco1)

``gimlet_vd_c`` shares ``gimlet_vd``'s netlists and ``gimlet_vd_c_eco1``
``gimlet_vd_eco1``'s, so the twelve files hold eight distinct netlists.
The final DEFs of the release run are byte for byte those of release 1.4
and of the derivative's working run:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, sha256
     - Equal to
   * - ``gimlet_vd``
     - d8ec3cd397235f7f...
     - ``signoff_14``
   * - ``gimlet_vd_84``
     - 114b08271c18738d...
     - ``signoff_84_10``
   * - ``gimlet_vd_c``
     - 859f9e74f6318587...
     - ``signoff_c_5``
   * - ``gimlet_vd_eco1``
     - 8edf49c15571cd12...
     - ``signoff_eco1_2``
   * - ``gimlet_vd_84_eco1``
     - e62bcfb7c43f98d6...
     - ``signoff_84_eco1_2``
   * - ``gimlet_vd_c_eco1``
     - 5cc4acde396972c6...
     - ``signoff_c_eco1_2``
   * - ``gimlet_vd_m``
     - 7eec19f3f3faf73e...
     - ``signoff_m_2`` and ``place_m_2``

The ``make limiting-paths`` tables of all seven levels in this run are
byte for byte those of release 1.4's build and of ``signoff_m_2``; the
README's targets table is read from them.

Memory derivative
-----------------

``signoff_m_3`` repeats ``signoff_m_2`` (``runs/signoff_m_2.rst``) on the
same layout: 83.94 mW on the workload, setup +0.775 ns at ss, hold
+0.123 ns at ff, clk_sys port skew 0.307 ns, static drop 0.26 %, die
4,214,693 um2, 33,393 placed cells with 95 spare groups. Its synthesized
netlist is that of the working run (sha256 beginning 18c5eff9c5763266).

CI
--

``.ci/run`` passed on a fresh clone of 488a9e6 with an empty home folder
in 812 s (13.5 min), beside the first minutes of the make run: ``ci: all
landing checks passed``. Release 1.4's took 459 s; the derivative adds its
function, its layout through placement, the survivor map proof with its
failing test and the stream comparison with its failing test.

Report lines
------------

From ``build/signoff/grade_m.log`` of the clone::

    PASS  lvs          11 of 11 items passed, 765 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gimlet_vd_m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      pass   20.2 min  scripts/signoff_slot.sh signoff run signoff/gimlet_vd_m.toml --out build/signoff/gimlet_vd_m --record
      pass    0.5 min  make GRADE=m check-m-streams
      pass    0.7 min  make GRADE=m check-m-streams-netlist SCAN_NETLIST=build/m/flow/final.v COMPARE_NETLIST=build/m/flow/final.v
      pass  SIGNOFF PASS
    signoff_steps: PASS

From the other grade logs and the ``--release`` logs::

    SIGNOFF PASS gimlet_vd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_84_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_c_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    compare_gds_layers: PASS 8 layers changed (mcon.drawing, met1.drawing, via.drawing, met2.drawing,
      via2.drawing, met3.drawing, via3.drawing, met4.drawing), all of them mcon to met4 (each ECO level)
    check-eco-layers: the abstract equals the base's (each ECO level)

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_m: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_c_eco1: 31 passed; not applicable: rebuilt, levels, faults
