Clock tree of gimlet_vd_c after release 1.6
===========================================

Run ``cts_c_0``: the compact derivative's clock tree with a skew limit of
0.25 ns in place of 0.20 ns, and its cause. The layouts were made in a
working copy of 6271715 with the change of ``flow/compact.tcl`` and
``flow/cts.tcl`` that the commit of this record carries; the trials were run
on the placed database of ``signoff_c_8`` (release 1.6, e52a8be).

Cause of the setup miss of signoff_c_8
--------------------------------------

Sign-off failed ``gimlet_vd_c`` at release 1.6 on one endpoint, setup
-0.062 ns at ss from ``u_neighbor_aligner.need_segment[0]`` to
``u_neighbor_aligner.g_bank[1].rd_addr_reg[3]`` (the flow's own extraction
gave -0.246 ns). The path was read in the flow's final timing at ss: it ends
in seven hold cells (``hold12933`` to ``hold12935``, clkbuf_1, and
``hold14593`` to ``hold14596``, dlygate4sd3 and dlygate4sd1), 4.70 ns of
its 12.20 ns.

Those cells hold the path from ``u_stream_receiver.g_tag[1].offset_reg[8]``
(clk_sys) into the same D pin in shift mode, where both clock ports carry
the tester's clock and the paths between them are timed as paths of one
clock. At ff its launch clock arrives at 0.848 ns and its capture clock at
1.968 ns; with the cells the hold slack is +0.810 ns.

The clk_det tree was the cause of that gap. The tree builder's log for the
layout (``cts.log``):

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 393 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 200 ps. A limit of about 476 ps leaves room.
   [INFO CTS-0102]  Path depth 13 - 16
   [INFO CTS-0901]  Latency 4968.5 - 5186.6 ps, skew 218.1 ps, largest slew at a register 170.8 ps, wire 107246 um
   (clk_sys)
   [INFO CTS-0102]  Path depth 7 - 8
   [INFO CTS-0901]  Latency 2394.1 - 2556.9 ps, skew 162.8 ps, largest slew at a register 161.0 ps, wire 12910 um

The layout of ``signoff_c_7`` (47852f9, the same tree settings, a placement
that differs by the split ties) had 9 to 12 levels and 3.40 to 3.68 ns. A
walk of both trees from the clk_det port (a script in the working copy,
not kept) showed where the levels went: in ``signoff_c_8`` the gate of
``u_branch_metric`` (1,226 registers) sits behind 10 tree cells in place of
5, and the top of the tree has 13 levels, with cells in series at one place
(four within 11 um at x 1,409 um, y 367 to 378 um, ahead of
``u_survivor_ram1``'s write gate), which pads every branch to the latest.
The final DEF of ``signoff_c_8`` holds 1,477 hold cells, that of
``signoff_c_7`` 929.

Trials of the tree alone
------------------------

Each trial built the trees alone (``clock_tree_synthesis`` and its report,
no repair) from the same ``place.odb``, with one option changed.

.. list-table::
   :header-rows: 1

   * - Tree setting
     - clk_det levels
     - clk_det latency at ss (ns)
     - clk_det skew (ps)
     - clk_sys latency at ss (ns)
     - Tree cells (clk_det, clk_sys)
   * - ``-max_skew 0.20`` (release 1.6)
     - 13 to 16
     - 4.969 to 5.187
     - 218.1
     - 2.394 to 2.557
     - 783, 70
   * - ``-max_skew 0.15``
     - 13 to 16
     - 4.969 to 5.187
     - 218.1
     - 2.394 to 2.557
     - 783, 70
   * - ``-max_skew 0.25``
     - 8 to 10
     - 3.389 to 3.956
     - 567.6
     - 2.901 to 2.963
     - 677, 110
   * - ``-max_skew 0.30``
     - the same as 0.25
     - the same
     - the same
     - the same
     - the same
   * - ``-max_skew 0.40``
     - the same as 0.25
     - the same
     - the same
     - the same
     - the same
   * - 0.20 and ``-no_insertion_delay``
     - 9 to 15
     - 3.377 to 5.360
     - 1,982.9
     - 3.014 to 4.017
     - 670, 99
   * - 0.20 and ``-distance_between_buffers 300``
     - 17 to 19
     - 5.600 to 5.847
     - 246.9
     - 4.431 to 4.530
     - 960, 103

At 0.25 ns and above the builder keeps 290 ps back (CTS-0911, which names
the limit of 250 ps) and builds another tree: 1.6 ns earlier, with a
spread of 0.57 ns, and 0.43 to 1.06 ns behind clk_sys. Ignoring the gated
branches' delay left a spread of 2 ns, and shorter spans between tree cells
made the tree deeper. 0.25 ns, the smallest limit tried that gives the
shallow tree, was taken for ``gimlet_vd_c`` alone (``flow/compact.tcl``);
the other levels keep 0.20 ns, under which their clk_det trees are 8 to 12
levels deep (``signoff_16``, ``signoff_84_12``, ``signoff_m_5``).

Layout with the limit of 0.25 ns
--------------------------------

``make GRADE=c finish`` in the working copy redid every stage, since the
settings file changed; the placed DEF is byte for byte that of
``signoff_c_8``. Flow figures from its final timing (the flow's own
extraction):

- clk_det tree 8 to 10 levels, 3.389 to 3.956 ns at ss; clk_sys 2.901 to
  2.963 ns;
- setup +1.388 ns (func, ss), hold +0.148 ns (func, ff) and +0.117 ns
  (shift, ff);
- 683 hold cells; global route with no edge short of tracks; no router DRC
  or antenna violation; no electrical violation in the flow's report;
- design area 2,169,685 um2.

``signoff run signoff/gimlet_vd_c.toml -j 4 --only slack,electrical``
(2 min 14 s): PASS on both, setup slack +1.5508 ns, hold slack
+0.12029 ns. This is not a sign-off; the level's whole sign-off follows in
its own record.

``make GRADE=c ECO=eco1 finish`` on that base: the ECO stage took spare group
053 at (1,164.0, 986.0) um for the no-neighbor gate and its mux, spare
or2_2 ``spare_020_or`` for the error bit, and a relay ``spare_024_buf`` for
``rev_valid`` (140.0 um from the mux). ``signoff run
signoff/gimlet_vd_c_eco1.toml -j 4 --only slack,electrical,frozen``: PASS on
all three, setup slack +1.5503 ns, hold slack +0.12036 ns.

The other levels
----------------

``flow/cts.tcl`` keeps 0.20 ns where a level's settings set none. With the
changed scripts ``make GRADE=76 finish`` gave a final DEF byte for byte
that of ``signoff_16`` (release 1.6), and a GDS that differs from it only in
the dates of its library and structure records (compared with those dates
zeroed). gimlet_vd_84 and gimlet_vd_m were not laid out again.
