Baseline of the 84 MHz grade
============================

``place_84_0`` built the grade ``gimlet_vd_84`` from the RTL of release 1.0.1,
unchanged, with the grade's constraints (clk_det at 11.904 ns, the crossing
bound at 11.904 ns and the scan port budget at 6.0 ns) and the layout settings
of the 76 MHz block (commit 524e1a8, ``make GRADE=84 cts``). Synthesis at
11.904 ns gave 25,441 cells (24,931 at 13.157 ns) and met the period with
0.004 ns to spare by its estimate of the layout.

The plan expected the shorter period to take 1.253 ns from every slack of
release 1.0.1, which would have left the adaptation sum, the ACS recursion
and the scan port crossing short. The table gives the worst setup path of
each kind of the plan's budget table at ss, 1.60 V, 100 C, after the clock
tree and its repair, timed by ``flow/limiting_paths.tcl`` on ``cts.def`` with
wires estimated from the placement. The expected figures are the plan's.

.. list-table::
   :header-rows: 1

   * - Path kind
     - Expected
     - Measured
     - Worst path
   * - adaptation sum into the expected table
     - -0.50
     - +0.505
     - ``accumulator_b[9]`` to ``eb[264]``
   * - ACS recursion
     - -0.40
     - +0.452
     - ``path_metric[48]`` to ``path_metric[11]``
   * - crossing under set_max_delay
     - -0.57
     - +0.377
     - ``scan_in[0]`` to ``u_stream_receiver.shadow_word1[15]`` (scan data pin)
   * - reset recovery
     - +0.14
     - +5.142
     - ``u_reset_det.stage2`` to ``u_acs_array.path_metric[117]``
   * - samples in (5.3 ns budget)
     - +0.24
     - +0.480
     - ``sample_valid`` to ``u_target_adapt.accumulator_b[29]``
   * - SRAM read, half cycle
     - +3.54
     - +3.618
     - ``u_delay_ram_b`` ``dout1[5]`` to its capture register
   * - decisions out (6.6 ns budget)
     - +2.98
     - +2.147
     - ``decision_no_neighbor``
   * - other clk_det paths
     - 
     - +0.420
     - ``u_input_stage.yb1[0]`` to ``u_branch_metric.distance_b[511]``

Every kind meets the period. The shorter period moved the work into
synthesis and repair, which sized the long paths up, so no path kind lost
the full 1.253 ns. The ACS recursion still runs through a ripple of eight
full adders (0.95 ns each at ss) in the compare, and the adaptation sum
through the three-tap sum and its saturation, but both close with about
0.45 ns in hand.

The same build was routed (``make GRADE=84 finish``) and timed by the
sign-off command's timing checks alone (``--only
slack,clocks,electrical,sdc,constrained,exceptions``). Every one passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_func_ss_100C_1v60_ns=0.3257 hold_slack_func_ff_n40C_1v95_ns=0.10942
   clock_latency_ns=3.818 clock_skew_ns=0.37529 port_skew_ns=0.27521 max_delays_ns=11.904

Since no path kind of the grade's limiting paths misses, nothing gives the
planned RTL changes (a folded carry-save adaptation sum and a carry-select
ACS compare) a cause, and the RTL stays as released. The scan port budget
follows the grade's period (half of it, rounded up to 0.1 ns), and the
crossing bound is the grade's period, as the sign-off figure
``max_delays_ns`` shows.

Not run here: the bench, gate simulation, equivalence, DRC, LVS and the
power checks, which the whole sign-off of the grade runs.
