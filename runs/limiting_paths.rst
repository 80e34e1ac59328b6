Limiting paths
==============

These are the paths that limit the routed layout of run ``signoff_5``,
timed by ``make limiting-paths`` (``flow/limiting_paths.tcl``) in OpenSTA on
that run's netlist and on the parasitics that the sign-off command extracted
for it, in mode ``func``. Slack is in ns, with 5 % OCV, the clock
uncertainty and the 10 % derate of the SRAMs' typical views, as in sign-off.
The worst setup slack of ``func`` at ss is +0.688 ns in sign-off's report,
on a scan input port path into clk_sys (below); the worst clk_det path
inside the block has +0.757 ns.

clk_det setup at ss
-------------------

The ten worst clk_det endpoints at ss, 1.60 V, 100 C all lie on one path
kind: an adaptation accumulator of ``target_adapt`` through the sum of three
taps and its 9-bit saturation into a register of the expected-value table
(``expected_table``), which is rebuilt from the taps in every step.

.. list-table::
   :header-rows: 1

   * - Slack
     - Start (``target_adapt``)
     - End (``expected_table``)
   * - +0.757
     - ``accumulator_b[24]``
     - ``eb[441]``
   * - +0.759
     - ``accumulator_b[24]``
     - ``eb[447]``
   * - +0.760
     - ``accumulator_b[24]``
     - ``eb[445]``
   * - +0.761
     - ``accumulator_c[8]`` (cross tap 1)
     - ``eb[100]``
   * - +0.767
     - ``accumulator_b[24]``
     - ``eb[448]``
   * - +0.786
     - ``accumulator_c[8]`` (cross tap 1)
     - ``eb[128]``
   * - +0.788
     - ``accumulator_c[8]`` (cross tap 1)
     - ``eb[127]``
   * - +0.789
     - ``accumulator_c[8]`` (cross tap 1)
     - ``eb[129]``
   * - +0.792
     - ``accumulator_b[24]``
     - ``eb[446]``
   * - +0.802
     - ``accumulator_b[25]``
     - ``eb[456]``

The worst path of each other kind into clk_det:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slack
     - Start
     - End
   * - ACS recursion
     - +0.851
     - ``acs_array`` ``path_metric[1]``
     - ``acs_array`` ``path_metric[130]``
   * - port
     - +1.496
     - ``sample_valid`` (5.3 ns budget)
     - ``target_adapt`` ``accumulator_b[45]``
   * - SRAM read (half cycle)
     - +4.164
     - ``u_delay_ram_a`` ``dout1[4]``
     - ``sample_delay`` capture register
   * - SRAM input
     - +5.549
     - ``input_stage`` ``seg_start``
     - ``u_survivor_ram1`` ``csb1``
   * - reset recovery
     - +1.393
     - ``u_reset_det`` ``stage2``
     - ``target_adapt`` ``accumulator_b[43]`` (SET_B)

The ACS recursion, the statement of work's first known risk, keeps
+0.851 ns at ss: a path metric through the branch-metric add, the radix-4
compare and select and the modulo-4096 normalization back into the metric
register in one clk_det cycle.

SRAM read paths
---------------

Every SRAM is read on its clk_det port, and the kit's model launches the
read data on the falling edge of the clock, so each read path has half a
cycle to its capture register. The table gives each instance's worst read
path at ss. The delay is the clock-to-output delay as timed, which is the
typical view's value with the 10 % late derate. The factor is how far the
typical view's delay could grow, with every other delay unchanged, before
that slack reaches zero: (delay + slack) / (delay / 1.10).

.. list-table::
   :header-rows: 1

   * - Instance
     - Slack
     - Delay as timed
     - Factor
   * - ``u_delay_ram_a``
     - +4.164
     - 0.213
     - 22.6
   * - ``u_delay_ram_b``
     - +4.301
     - 0.383
     - 13.4
   * - ``u_neighbor_ram0``
     - +4.785
     - 0.422
     - 13.6
   * - ``u_neighbor_ram1``
     - +4.946
     - 0.368
     - 15.9
   * - ``u_survivor_ram0``
     - +4.848
     - 0.339
     - 16.9
   * - ``u_survivor_ram1``
     - +4.894
     - 0.365
     - 15.9
   * - ``u_survivor_ram2``
     - +4.935
     - 0.366
     - 16.0
   * - ``u_survivor_ram3``
     - +4.819
     - 0.362
     - 15.7

The kit gives the SRAMs a typical view only, which every corner reuses, so
these figures are estimates. The smallest factor is 13.4: the typical read
delay of ``u_delay_ram_b`` could be 13.4 times its modelled value before the
read path fails at ss. The factor says nothing about the SRAMs' setup and
hold times, which also come from the typical view.

clk_sys, hold and ports
-----------------------

The worst clk_sys setup path in ``func`` at ss is a port path:
``scan_in[0]`` with its 6.6 ns budget against clk_det into the scan input
of ``stream_receiver.nram_wr_data[29]``, +0.693 ns (sign-off reads +0.688).
The worst clk_sys register-to-register path has +6.251 ns, from
``passthrough_bus.bus_out_ctrl[5]`` into the lockup latch ``scan_lockup_0``,
which opens half a cycle later.

The worst hold paths are at ff, -40 C, 1.95 V: +0.124 ns in clk_det
(``traceback.dec_valid`` into the scan input of a capture register) and
+0.159 ns in clk_sys (the acknowledge synchronizer's first stage into its
second).

Each interface's worst port path, against its budget (setup at ss, hold at
ff):

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup slack, ss
     - Hold slack, ff
   * - samples in
     - 5.3 ns
     - +1.496 (``sample_valid``)
     - +0.166 (``sample_a[0]``)
   * - decisions out
     - 6.6 ns
     - +4.237 (``decision_no_neighbor``)
     - +0.419 (``decision_valid``)
   * - stream in
     - 7.2 ns
     - +2.802 (``stream_data[30]``)
     - +0.191 (``stream_data[1]``)
   * - ``stream_ready`` out
     - 7.2 ns
     - +6.803
     - +0.410
   * - bus in
     - 8.8 ns
     - +4.647 (``bus_in_data[83]``)
     - +0.262 (``bus_in_data[79]``)
   * - bus out
     - 8.8 ns
     - +5.218 (``bus_out_data[30]``)
     - +0.290 (``bus_out_data[31]``)
   * - scan in (func)
     - 6.6 ns
     - +0.693 (``scan_in[0]``)
     - +0.152 (``scan_in[1]``)
   * - scan out (func)
     - 6.6 ns
     - +3.962 (``scan_out[3]``)
     - +0.300 (``scan_out[1]``)

A faster clock
--------------

The first change would be to take the expected-value table one step behind
the taps: a register stage between the accumulators' tap bits and the
three-tap sums removes the ten worst paths, which are pure adaptation
arithmetic and tolerate a step of delay, but it changes the bit-exact
schedule of the specification and the reference model. The ACS recursion
would then limit the clock at about 12.3 ns at ss; it cannot be pipelined,
so the next gain would come from a carry-select add and compare in
``acs_cell`` and from a tighter fence around ``branch_metric`` and
``acs_array``. The SRAM reads leave more than 4 ns and the port budgets
more than 1.4 ns, and would not limit a clock some 0.7 ns faster.
