ECO 1 on the three bases (eco1_0)
=================================

The stage was changed after these runs, for the slew of the derivative's
cut: ``runs/eco1_1.rst`` gives the stage that release 1.4 signs off.

``make GRADE=G ECO=eco1 route`` ran ``flow/eco1.tcl`` on the routed
database of each base with spare groups (``runs/spares_0.rst``). The first
run was at commit a89fe20, and the final one at 55f0a00, after the slew fix
below. The stage writes
``reports/eco1.txt`` in the level's flow folder, from which the figures below
are taken. The sign-off of the three ECO levels is in
``runs/release_1.4.rst``.

The bit that the plan takes
---------------------------

The plan counted ECO 1 as one OR gate on an existing net, the input of the
``decision_no_neighbor`` register. That net does not exist in any of the
three netlists. Synthesis merged the register's enable, ``rev_valid``, into
the gates ahead of it, and the bit itself holds ``rev_valid`` through
``head_match``. What the netlist has is the bit with ``rev_valid`` high: the
cut of the register's input cone at which the register input reads
``rev_valid ? cut : Q``. With ``rev_valid`` low the RTL's bit is
``no_neighbor_state``. An OR on the cut alone would change ``sign_zero_a``
in cycles without a pair, which the outputs never see but which
register-by-register equivalence with the patched RTL does. The stage
therefore rebuilds the whole bit in a spare ``mux2_2`` (select
``rev_valid``, A0 ``no_neighbor_state``, A1 the cut) beside the driver, and
the net from there to the OR is the long one.

The stage finds the cut by query. It evaluates the register's input cone
with the cells' Liberty functions for each net of the cone, with that net,
``rev_valid`` and the register's own output as free inputs, and takes the
net for which the cone gives exactly ``rev_valid ? net : Q`` in all eight
cases. The sign-off equivalence (``equiv`` and ``rtl`` of the ECO levels in
``runs/release_1.4.rst``) then proves the whole change.

.. list-table::
   :header-rows: 1

   * - Level
     - ``sign_zero_a`` input net
     - Cut found
     - Its driver
   * - ``gimlet_vd_eco1``
     - ``antnet10004``
     - ``u_decision_output._0441_``
     - ``o211ai_1``
   * - ``gimlet_vd_84_eco1``
     - ``u_target_adapt._1461_``
     - ``u_decision_output._1599_``
     - ``o21ai_0``
   * - ``gimlet_vd_c_eco1``
     - ``net4886``
     - ``u_decision_output._0441_``
     - ``o211ai_1``

Spares and route
----------------

The OR is the free ``or2_2`` nearest ``sign_zero_a``, and the mux the free
``mux2_2`` nearest the cut's driver. The first run wired the cut straight
into the mux. Sign-off then found the slew of the cut over the 0.75 ns limit
at ss on two levels: 0.808 ns on the o21ai_0 of ``gimlet_vd_84`` (mux 54 um
away) and 0.950 ns on the o211ai_1 of ``gimlet_vd_c`` (mux 104 um away).
The stage now moves the driver onto a short net of its own into the free
``buf_4`` nearest it, which drives the cut's loads and the mux. The next
``buf_4`` is the free one nearest the mux that is no farther from the OR, and
each further one lies within 650 um of the last and nearer the OR. The
touched nets are the new ones, the four whose loads changed (the cut,
``rev_valid``, ``no_neighbor_state`` and the zero test) and the used groups'
tie nets. Their wires were destroyed and routed again incrementally, with
met1 to met3 given to the global router; the detailed router used a few um
of met4 on some of them. The antenna check found nothing after the detailed
route, so no met4 bridge was added.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Driver to relief buffer, mux to OR
     - New nets by layer (um)
     - Worst antenna ratio
   * - ``gimlet_vd_eco1``
     - ``spare_025_buf``, ``spare_025_mux``, ``spare_024_buf``,
       ``spare_076_or``
     - 69.4 um; 211.8 um to the buffer, then 434.5 um
     - bit 222.4 (met1 98.6, met3 110.6), long net 463.7 (met1 153.4, met2
       77.5, met3 218.5, met4 14.3), OR output 118.5
     - 1212 of 3135 (side area, with diffusion, ``antnet10004``)
   * - ``gimlet_vd_84_eco1``
     - ``spare_025_buf``, ``spare_025_mux``, ``spare_024_buf``,
       ``spare_023_or``
     - 62.8 um; 210.9 um to the buffer, then 200.3 um
     - bit 217.9 (met1 169.0, met3 40.0, met4 1.4), long net 218.8 (met1
       152.9, met3 48.5), OR output 86.9
     - 211 of 400 (side area, ``eco1_sign_zero_a_d``)
   * - ``gimlet_vd_c_eco1``
     - ``spare_056_buf``, ``spare_056_mux``, ``spare_071_buf``,
       ``spare_047_or``
     - 115.9 um; 73.8 um to the buffer, then 357.7 um
     - bit 90.2, long net 403.6 (met1 147.5, met2 173.3, met3 79.7, met4
       3.1), OR output 154.6
     - 394 of 400 (side area, ``eco1_no_neighbor_0``)

The router left no violation on any level. The spare flops were not used,
so the scan chains keep their coverage.

The derivative still misses the slew limit on the cut: its o211ai_1 lies
116 um from the nearest free ``buf_4``, and that stub alone takes its slew to
0.860 ns at ss (0.75 allowed). Every other candidate net of that cone, and
the ``no_neighbor_state`` input, lies as far from a free group in the
derivative. The miss stands in ``signoff/pending``.

Changed paths
-------------

Both paths were timed by the stage on wires that it extracted itself, in
``func``, before and after the change. Before the change the no-neighbor
path ends at ``no_neighbor_state`` or ``decision_no_neighbor``; after it,
the worst path through the new net ends at ``sign_zero_a``. The error path
is the reversal output, table select, subtraction and zero test into
``sign_zero_a``.

.. list-table::
   :header-rows: 1

   * - Level and path
     - Setup ss, before / after (ns)
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``gimlet_vd_eco1`` error
     - +5.821 / +5.402
     - +1.940 / +2.617
     - +10.790 / +10.624
     - +0.553 / +0.705
   * - ``gimlet_vd_eco1`` no-neighbor
     - +2.773 / +0.597
     - +1.610 / +2.256
     - +9.980 / +9.370
     - +0.455 / +0.638
   * - ``gimlet_vd_84_eco1`` error
     - +5.407 / +4.925
     - +1.931 / +2.441
     - +9.676 / +9.525
     - +0.525 / +0.662
   * - ``gimlet_vd_84_eco1`` no-neighbor
     - +2.073 / +0.365
     - +1.552 / +1.815
     - +8.686 / +8.187
     - +0.441 / +0.528
   * - ``gimlet_vd_c_eco1`` error
     - +5.614 / +4.926
     - +2.160 / +2.907
     - +10.582 / +10.386
     - +0.631 / +0.843
   * - ``gimlet_vd_c_eco1`` no-neighbor
     - +3.273 / +1.172
     - +1.565 / +2.050
     - +9.941 / +9.394
     - +0.450 / +0.598

The error path had over 5 ns to spare at ss, so the OR's group was simply
the nearest. The no-neighbor path is the tight one, against the plan's
estimate of several ns. The bit arrives late in the cycle (12.29 ns of the
13.157 ns cycle at ``gimlet_vd``'s cut, after the queue head's index
compare), and the relief buffer, the mux, the second buffer and the OR add
about 2 ns at ss. At the 84 MHz grade it keeps +0.365 ns; without the relief
buffer it kept +0.763 ns but broke the slew limit.

Frozen figures
--------------

The sign-off ``frozen`` check compared each ECO level's final DEF with its
base's: ports, clock tree, placement, base layers, pins, pin order and
outline kept, via4 and met5 unchanged, and no cell added, removed or moved
(``runs/release_1.4.rst``). The first configuration listed the layers
allowed to change under ``layers``, which the check reads as the layers
that must not change, and it failed all eight. The check also counts the
li1 pad of every new mcon via as an li1 change, so li1 is held by the
``base_layers`` keep and by the project's GDS comparison instead, which
found li1 unchanged in the masks (``make ECO=eco1 check-eco-layers``).
