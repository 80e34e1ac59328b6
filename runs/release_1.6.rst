Release 1.6 (release_1.6)
=========================

Release 1.6 is commit e52a8be: manufacturing test on all seven levels and
the stream and reset repairs of the RTL (``runs/stream_reset_0.rst``), with
every level laid out again. Each level was built from a fresh clone beside
the locked specification, with the build folder a link to an empty folder,
by ``make signoff SIGNOFF_FLAGS=--record`` or by that make's rule for one
level (``make GRADE=G [ECO=eco1] SIGNOFF_SLOT=scripts/signoff_slot.sh
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record signoff-level``), and then by
``signoff run --release`` on the same build. All sign-off commands shared
the three slots of ``scripts/signoff_slot.sh`` and ran on four cores each.
``signoff/pending`` does not exist.

Four levels end in SIGNOFF PASS with ``--record`` and with ``--release``:
``gimlet_vd``, ``gimlet_vd_84``, ``gimlet_vd_m`` and ``gimlet_vd_eco1``.
``gimlet_vd_c`` and ``gimlet_vd_c_eco1`` miss setup by 0.062 ns on one path,
and ``gimlet_vd_84_eco1`` fails on its ECO's wiring, so these three levels
are not signed off in release 1.6. Four clones were needed, because the
first run found faults that only layouts of the mended RTL show:

.. list-table::
   :header-rows: 1

   * - Clone, commit
     - Levels taken from it
     - What the later commits change for them
   * - ``make signoff`` at 47852f9
     - ``gimlet_vd``, ``gimlet_vd_84``, ``gimlet_vd_84_eco1``
     - the generator's worker pool (e1d5134, the same STIL on
       ``gimlet_vd``), the ECO stage's search (8a6159d, which gives
       ``gimlet_vd_84_eco1``'s routed DEF byte for byte again on that
       run's base), and the tie split and slew margin that only
       ``flow/compact.tcl`` turns on (637f776, e52a8be)
   * - the level's rule at 5af3a13
     - ``gimlet_vd_m``
     - the ECO stage and ``flow/compact.tcl``'s settings, which it does not
       run
   * - the level's rule at 8a6159d
     - ``gimlet_vd_eco1``
     - ``flow/compact.tcl``'s settings, which it does not run
   * - the level's rule at e52a8be
     - ``gimlet_vd_c``, ``gimlet_vd_c_eco1``
     - none

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off with ``--record`` (time in its slot)
     - Own checks
     - ``--release`` (time, with the wait for a slot)
   * - ``gimlet_vd``
     - ``signoff_16``
     - SIGNOFF PASS, 29 passed (31.9 min)
     - OPEN: all pass but ``atpg``, listed (97.34 %)
     - SIGNOFF PASS, 30 passed (32.6 min)
   * - ``gimlet_vd_84``
     - ``signoff_84_12``
     - SIGNOFF PASS, 29 passed (34.7 min)
     - OPEN: all pass but ``atpg``, listed (97.37 %)
     - SIGNOFF PASS, 30 passed (35.4 min)
   * - ``gimlet_vd_c``
     - ``signoff_c_8``
     - SIGNOFF FAIL, 28 passed; slack fails, setup -0.062 ns at ss (20.0 min)
     - FAIL: the sign-off step fails, ``atpg`` listed (97.28 %), the rest pass
     - SIGNOFF FAIL, 29 passed; slack fails (22.0 min)
   * - ``gimlet_vd_m``
     - ``signoff_m_5``
     - SIGNOFF PASS, 29 passed (27.3 min)
     - PASS: every step passes, ``atpg`` at 98.12 %
     - SIGNOFF PASS, 30 passed (30.1 min), on the same layout in the
       47852f9 clone (``signoff_m_4``)
   * - ``gimlet_vd_eco1``
     - ``signoff_eco1_4``
     - SIGNOFF PASS, 30 passed (27.7 min)
     - OPEN: all pass but ``atpg``, listed (97.34 %)
     - SIGNOFF PASS, 31 passed (29.1 min)
   * - ``gimlet_vd_84_eco1``
     - ``signoff_84_eco1_4``
     - SIGNOFF FAIL, 28 passed; frozen and electrical fail (28.4 min)
     - FAIL: the sign-off step and ``check-eco-layers`` fail, ``atpg``
       listed (97.37 %), the rest pass
     - SIGNOFF FAIL, 29 passed; frozen and electrical fail (33.1 min)
   * - ``gimlet_vd_c_eco1``
     - ``signoff_c_eco1_4``
     - SIGNOFF FAIL, 29 passed; slack fails, setup -0.062 ns at ss on its base's path (20.6 min)
     - FAIL: the sign-off step fails, ``atpg`` listed (97.28 %), the rest pass, ``check-eco-layers`` included
     - SIGNOFF FAIL, 30 passed; slack fails (20.7 min)

A recording run does not judge ``record``, so a base passes 29 checks in it
and 30 in a ``--release`` run; an ECO level also judges ``frozen``.

The ``make signoff`` run at 47852f9 took 140.9 min. Its ``gimlet_vd_m``
passed every check, but its ``atpg`` step passed while ``own_pending.tsv``
still listed it, so ``scripts/signoff_steps.tcl`` failed the level as it
must (``signoff_m_4``); 5af3a13 removed the row, and the level's rule at
that commit gave the same final DEF and STIL byte for byte (``signoff_m_5``,
60.6 min). The base of ``gimlet_vd`` rebuilt in the 8a6159d clone has the
final DEF of the 47852f9 clone byte for byte.

Faults found by the release run
-------------------------------

- The ECO stage stopped on ``gimlet_vd_eco1`` and ``gimlet_vd_c_eco1``: on the
  relaid ``gimlet_vd`` netlist, which ``gimlet_vd_c`` shares, synthesis
  merged ``rev_valid`` into the ``o2111a`` that forms the pair's no-neighbor
  bit, so no net carries it. 8a6159d finds such a gate and rebuilds it
  without that input from spares (an ``and2`` into an ``o21ai``); on
  ``gimlet_vd_eco1`` the copy is 12.8 um from the gate, the no-neighbor path
  keeps +1.739 ns and the error path +4.089 ns at ss, and the worst slew on
  a touched net is 0.510 ns.
- ``gimlet_vd_c`` failed ``electrical`` (``signoff_c_7``): ties merged by
  repair and buffered to ``u_reset_det.stage1/D`` read 0.848 ns of slew at ss
  (0.75 allowed). The flow's timer takes a tied net as a constant and gave
  that pin 0.103 ns, so neither repair nor the flow's slew rounds saw it.
  637f776 gives every tie load of ``gimlet_vd_c`` its own tie cell after
  global placement (62 ties added). Sign-off's electrical check on that
  layout then found ``u_neighbor_ram1`` ``addr0[6]`` at 0.772 ns, which the
  flow's own extraction had put under its 5 % margin, and e52a8be keeps 15 %
  in hand in the routed repair of ``gimlet_vd_c``, as on ``gimlet_vd_m``.
- ``gimlet_vd_c`` and ``gimlet_vd_c_eco1`` fail ``slack`` at e52a8be
  (``signoff_c_8``, ``signoff_c_eco1_4``): setup at ss misses by 0.062 ns
  from ``u_neighbor_aligner.need_segment[0]`` to
  ``u_neighbor_aligner.g_bank[1].rd_addr_reg[3]``, the only endpoint of
  10,493 that misses, after the 15 % slew margin added buffers. Not mended
  in this release.
- ``gimlet_vd_84_eco1`` fails. The ECO stage wires ``rev_valid`` from its
  register straight to the spare mux, and on the relaid grade that wire
  reached 0.907 ns of slew at ss in the stage's own report (0.904 ns at
  ``spare_025_mux/S`` in sign-off), which the stage prints and does not
  judge. Its detailed route also cured three antenna violations on a
  rerouted input net of the bit's driver (``net6921``) with diodes in place
  of fillers, which the frozen check and ``check-eco-layers`` refuse on a
  metal-only ECO. Not mended in this release: the route needs
  ``-bridge_antennas`` (bridges only), and ``rev_valid`` a spare buffer beside
  its register when the mux is far.
- The first attempt, at 9f5aaae (the release 1.5 RTL with the capture
  mode), lost ``gimlet_vd_84``'s sign-off command to the kernel's
  out-of-memory killer after 6.5 min, with nine timers of about 1.8 GB a
  sign-off and three sign-offs at full width. It was stopped, and 74d5e39
  gives each sign-off command four cores. Memory in use stayed under 33 GB
  after that.
- A CI run of 47852f9 hung in the generator's reproducibility test after a
  solver worker died without a message; e1d5134 runs such a batch again on
  new workers.

Layouts and patterns
--------------------

Every final DEF differs from release 1.5's, since the RTL changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, sha256
     - STIL, sha256
     - Test coverage, patterns
   * - ``gimlet_vd``
     - b9f8dbd42c501b54...
     - f2558cb8095207fa...
     - 97.34 %, 2,213 (``atpg_2``)
   * - ``gimlet_vd_84``
     - cd0c000d6efa462c...
     - c34d22c32f40577a...
     - 97.37 %, 2,276 (``atpg_84_2``)
   * - ``gimlet_vd_c``
     - 76042f2bd70f93fc...
     - 34b089efdf3c3f1a...
     - 97.28 %, 2,224 (``atpg_c_2``)
   * - ``gimlet_vd_m``
     - e06920b0fecc20b6...
     - 166821fea1b11228...
     - 98.12 %, 2,335 (``atpg_m_2``)
   * - ``gimlet_vd_eco1``
     - ad2bf67c4457182f...
     - ef4fc67caa8a9b83...
     - 97.34 %, 2,243 (``atpg_eco1_2``)
   * - ``gimlet_vd_84_eco1``
     - bbb399c4e30b1dce...
     - 53266c2e19f0d037...
     - 97.37 %, 2,258 (``atpg_84_eco1_2``)
   * - ``gimlet_vd_c_eco1``
     - d7ac9672e323d9fc...
     - a787d40458451f1f...
     - 97.28 %, 2,223 (``atpg_c_eco1_2``)

CI
--

``.ci/run`` passed on a fresh clone of e1d5134 in 2,545 s and on one of
e52a8be in 2,353 s, beside the release runs; the later commits change
records and documents only.

Report lines
------------

From the grade logs (``--record``), then the ``--release`` logs::

    SIGNOFF PASS gimlet_vd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL gimlet_vd_84_eco1 (not signed off): 28 passed; failed: frozen, electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL gimlet_vd_c (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL gimlet_vd_c_eco1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

    SIGNOFF PASS gimlet_vd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_84: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_m: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL gimlet_vd_84_eco1 (not signed off): 29 passed; failed: frozen, electrical; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL gimlet_vd_c (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL gimlet_vd_c_eco1 (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The failing items::

    slack  setup/func/ss_100C_1v60: -0.061647 ns (at least 0),
           u_neighbor_aligner.need_segment[0]$_DFF_PN0_/Q to
           u_neighbor_aligner.g_bank[1].rd_addr_reg[3]$_DFFE_PN0P_/D; 1 of 10493 endpoints miss
           (gimlet_vd_c; the same path on gimlet_vd_c_eco1)
    electrical  slew/func/ss_100C_1v60 on gimlet_vd_84_eco1: worst spare_025_mux/S 0.904 ns (at most 0.75)
    frozen  base_layers on gimlet_vd_84_eco1: three sky130_fd_sc_hd__diode_2 (ANTENNA_42, 43, 46) where the base has fillers

After the release run
---------------------

520be38 mends the ECO stage for ``gimlet_vd_84_eco1``: its detailed route
runs with ``-bridge_antennas``, so antennas are cured with metal alone, and a
mux more than 50 um from the ``rev_valid`` register takes ``rev_valid``
through the spare ``buf_4`` nearest that register. ``gimlet_vd_84_eco1`` was
then built by ``make GRADE=84 ECO=eco1 SIGNOFF_SLOT=scripts/signoff_slot.sh
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record signoff-level`` on a fresh clone of
520be38 (``signoff_84_eco1_5``), with its base rebuilt there byte for byte
as ``signoff_84_12``:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off with ``--record``
     - Own checks
     - ``--release``
   * - ``signoff_84_eco1_5``
     - SIGNOFF PASS, 30 passed (19.6 min)
     - OPEN: all pass but ``atpg``, listed (97.37 %, 2,252 patterns,
       ``atpg_84_eco1_3``), ``check-eco-layers`` included (mcon to met4
       changed, the abstract equal to the base's)
     - SIGNOFF PASS, 31 passed (20.5 min)

The stage took ``spare_101_buf`` 91.4 um from the register as the relay;
``rev_valid``'s slew is 0.614 ns at ss in its report, the no-neighbor path
keeps +1.033 ns and the error path +3.030 ns, and no cell was added. Final
DEF e2a0549d9cd77b21..., STIL 0c0a2606c02ff2e2.... With the mended stage,
``gimlet_vd_eco1``'s routed DEF is byte for byte that of
``signoff_eco1_4`` (scratch build from that run's base); ``gimlet_vd_c_eco1``'s
mux lies 133 um from the register, so its next layout will take a relay.

d21a93f mends ``gimlet_vd_c``: its clock trees are built under a skew limit
of 0.25 ns in place of 0.20 ns, since under 0.20 ns the relaid derivative's
clk_det tree had 13 to 16 levels, and the shift-mode hold cells that its
lateness put on the clk_sys to clk_det paths made the setup miss
(``runs/cts_c_0.rst``). Both levels were then built by ``make GRADE=c
SIGNOFF_SLOT=scripts/signoff_slot.sh SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record signoff-level`` and the same with ``ECO=eco1`` on a
fresh clone of d21a93f, after ``make eco-source ECO=eco1``, the ECO level
started once its base had finished:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off with ``--record``
     - Own checks
     - ``--release``
   * - ``signoff_c_9``
     - SIGNOFF PASS, 29 passed (18.5 min)
     - OPEN: all pass but ``atpg``, listed (97.34 %, 2,213 patterns,
       ``atpg_c_3``)
     - SIGNOFF PASS, 30 passed (21.3 min)
   * - ``signoff_c_eco1_5``
     - SIGNOFF PASS, 30 passed (18.8 min)
     - OPEN: all pass but ``atpg``, listed (97.34 %, 2,325 patterns,
       ``atpg_c_eco1_3``), ``check-eco-layers`` included (mcon to met4
       changed, the abstract equal to the base's)
     - SIGNOFF PASS, 31 passed (19.7 min)

The placed DEF is byte for byte that of ``signoff_c_8``, and the final DEF
that of ``cts_c_0``. Setup at ss is +1.551 ns and hold +0.120 ns on both;
capture setup +2.631 ns; clk_det insertion 3.93 ns at ss. The ECO stage
took ``spare_024_buf`` 124.7 um from the ``rev_valid`` register as the
relay (``rev_valid`` 0.640 ns at ss in its report), and added no cell. Final
DEF 0125878ee003bba6... (``gimlet_vd_c``) and 65a627b5b8b55fd2...
(``gimlet_vd_c_eco1``), STIL 9c977297b81cab90... and 2ea869ab73c98375....
``.ci/run`` passed on a fresh clone of d21a93f in 1,776 s, beside these
runs.

::

    SIGNOFF PASS gimlet_vd_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_c_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gimlet_vd_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gimlet_vd_c_eco1: 31 passed; not applicable: rebuilt, levels, faults
