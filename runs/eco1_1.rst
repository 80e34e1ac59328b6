ECO 1, the bit's driver rebuilt in a spare group (eco1_1)
=========================================================

``make GRADE=G ECO=eco1 route`` ran ``flow/eco1.tcl`` at commit deceb1d on
the routed database of each base with spare groups (``runs/spares_0.rst``),
the same bases as in ``eco1_0``. The stage writes ``reports/eco1.txt`` in
the level's flow folder, from which the figures below are taken; the runs of
the working tree and of the release clone (``runs/release_1.4.rst``) wrote
the same report on all three levels. The bit, its cut and the OR are found
as in ``eco1_0``.

Why the stage changed
---------------------

Two attempts of ``eco1_0`` left the derivative's cut over the 0.75 ns slew
limit at ss. Its driver, an ``o211ai_1`` whose fall goes through three
n-channel transistors in series, lies 104 um from the nearest free
``mux2_2`` and 116 um from the nearest free ``buf_4``: wired to the mux it
reached 0.950 ns, and driving a relief ``buf_4`` in place of its loads
0.860 ns (``signoff_c_eco1_1``). Any spare that the cut reaches lies at
least that far, so any stub on the cut loads it the same way.

The third attempt leaves the cut alone. The stage takes the nearest spare
group that holds a free ``mux2_2`` and the gates for the driver's function,
and builds a copy of the driver there from the driver's own input nets:
``and2_2`` (B1, C1) into the B1 input of an ``o21ai_2`` (A1, A2) for an
``o211ai``, a single ``o21ai_2`` for an ``o21ai``. The copy drives only the
mux beside it; the driver keeps its loads and its wires. Each input net of
the driver takes a stub instead. On the derivative two of them are driven
by a ``buf_4`` and an ``o21bai_4``, and the other two by an ``inv_1`` and a
``buf_1``, which reach 0.410 and 0.612 ns at ss with their stubs of about
100 and 140 um. Before it
routes, the stage evaluates the copy and the cut with the cells' Liberty
functions over every code of the driver's inputs and stops if any differ;
it then compares the copy with the driver's first input alone and stops if
that comparison finds no difference, so that a comparison which cannot fail
is caught. A driver with no recipe stops the stage with an error. The
sign-off equivalence of each ECO level proves the whole change.

Spares and route
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Driver, group and distance
     - Spares taken
     - Chain
     - Worst antenna ratio
   * - ``gimlet_vd_eco1``
     - ``o211ai_1``; group 025, 60.9 um
     - ``spare_025_and``, ``spare_025_o21ai``, ``spare_025_mux``,
       ``spare_025_buf``, ``spare_076_or``
     - mux to ``buf_4`` 8.5 um, ``buf_4`` to OR 637.8 um (x plus y),
       routed 690.6 um (met1 147.2, met2 27.5, met3 432.1, met4 83.6)
     - 324 of 400 (side area, ``net4746``)
   * - ``gimlet_vd_84_eco1``
     - ``o21ai_0``; group 025, 54.3 um
     - ``spare_025_o21ai``, ``spare_025_mux``, ``spare_025_buf``,
       ``spare_023_or``
     - 8.5 um, then 397.2 um, routed 425.8 um (met1 290.1, met2 23.9, met3
       111.7)
     - 212 of 400 (side area, ``no_neighbor_state``)
   * - ``gimlet_vd_c_eco1``
     - ``o211ai_1``; group 056, 104.1 um
     - ``spare_056_and``, ``spare_056_o21ai``, ``spare_056_mux``,
       ``spare_056_buf``, ``spare_047_or``
     - 11.7 um, then 419.8 um, routed 491.2 um (met1 138.6, met2 182.5, met3
       150.4, met4 19.7)
     - 354 of 400 (side area, ``eco1_no_neighbor_0``)

Each level takes five spares (four at the 84 MHz grade) from two groups. The
touched nets are the new ones, the driver's input nets, ``rev_valid``,
``no_neighbor_state``, the zero test and the used groups' tie nets: 14, 12
and 14 nets. Their wires were destroyed and routed again incrementally with
met1 to met3 given to the global router; the detailed router used some met4,
and the antenna check found nothing after the detailed route, so no met4
bridge was added. The router left no violation. No spare flop was used.

The stage limits the distance between a buffer and the next stage to 650 um
x plus y. At ``gimlet_vd_eco1`` the one segment is 637.8 um apart and its
route is 690.6 um long, about the plan's 0.7 mm; the buffer's slew there is
0.504 ns at ss.

Slew at ss on the driver of every touched net, from the stage's own
extraction (0.75 ns allowed):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst
     - Cut's input drivers
     - Spares
   * - ``gimlet_vd_eco1``
     - 0.649 ns, ``rev_valid`` register
     - 0.266 to 0.556 ns
     - 0.091 to 0.504 ns
   * - ``gimlet_vd_84_eco1``
     - 0.620 ns, ``rebuffer4798`` (``clkbuf_1``)
     - 0.246 to 0.620 ns
     - 0.092 to 0.371 ns
   * - ``gimlet_vd_c_eco1``
     - 0.612 ns, ``rebuffer7215`` (``buf_1``)
     - 0.371 to 0.612 ns
     - 0.097 to 0.450 ns

The stage's electrical report lists no slew, capacitance or fanout
violation on any level.

Changed paths
-------------

Both paths timed by the stage on wires that it extracted itself, in
``func``, before and after the change, as in ``eco1_0``. After the change
the worst no-neighbor path ends at ``sign_zero_a``.

.. list-table::
   :header-rows: 1

   * - Level and path
     - Setup ss, before / after (ns)
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``gimlet_vd_eco1`` error
     - +5.821 / +5.401
     - +1.940 / +2.618
     - +10.790 / +10.623
     - +0.553 / +0.706
   * - ``gimlet_vd_eco1`` no-neighbor
     - +2.773 / +1.540
     - +1.610 / +2.028
     - +9.980 / +9.634
     - +0.455 / +0.573
   * - ``gimlet_vd_84_eco1`` error
     - +5.407 / +4.926
     - +1.931 / +2.443
     - +9.676 / +9.526
     - +0.525 / +0.662
   * - ``gimlet_vd_84_eco1`` no-neighbor
     - +2.073 / +0.936
     - +1.552 / +1.643
     - +8.686 / +8.370
     - +0.441 / +0.479
   * - ``gimlet_vd_c_eco1`` error
     - +5.614 / +4.925
     - +2.160 / +2.907
     - +10.582 / +10.385
     - +0.631 / +0.843
   * - ``gimlet_vd_c_eco1`` no-neighbor
     - +3.273 / +1.553
     - +1.565 / +2.000
     - +9.941 / +9.420
     - +0.450 / +0.582

The no-neighbor path gained 0.94, 0.57 and 0.38 ns at ss over ``eco1_0``:
the copy and the mux sit in one group and drive a few um of wire, where the
cut had driven a stub of 60 to 116 um through a relief buffer.
