IHP SG13G2 reference
====================

The RTL of commit 40e4733 is synthesized for IHP SG13G2 with the IHP kit
wrappers, at the kit's slow corner (cells and SRAMs at 1.08 V, 125 C),
against the functional constraints with ``sg13g2_buf_4`` as port driver.
The netlist is not laid out. It serves as the reference of port requirement
2, which asks that it and the sky130 routed netlist give bit-identical output
streams with the same latency on the top-level testbench. This record gives
its size and timing beside the sky130 synthesized netlist, and its bench
results beside the sky130 routed netlist of the same sign-off run.

The size and timing figures come from the whole sign-off run ``signoff_5``,
in which ``make signoff`` rebuilt both netlists from a clean build folder at
commit 40e4733. Release 1.0.1's run ``signoff_6`` (commit bc2fbea) rebuilt
both netlists byte for byte the same (the sha256 sums below), and the bench
comparison at the end of this record comes from it, because release 1.0.1
changed the bench run ``reset_sys``. The logic of the RTL last changed after the freeze, at commit
7471a35, so that the stream receiver holds ``stream_ready`` low while the
link resends a configuration. Commit cede27f then added two simulation-only
flags to the delay-line assertions, which synthesis removes. The comparison
below names cede27f as the commit of its RTL because it is the last commit
that touched the RTL files.

You can repeat every figure with these commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-ihp``
     - ``build/synth_ihp/gimlet_vd.v``, its cell report and the synthesis
       timing report
   * - ``make timing-ihp``
     - OpenSTA reports at the slow and fast corners in ``build/timing_ihp``
   * - ``make check-ihp-compare SCAN_NETLIST=build/flow/final.v
       COMPARE_NETLIST=build/flow/final.v``
     - both netlists on every bench run of ``design.json``, with the figures
       in ``build/verify/ihp_compare/figures.json``
   * - ``make record-ihp-compare``
     - the comparison tables below, from those figures

The comparison takes the netlists of ``make signoff``. In a build folder that
holds the routed netlist without its layout database, add
``-o build/flow/final.v`` so that make does not rebuild the layout.

Size
----

Both netlists come from the same RTL and keep every register under its RTL
name, so both hold 5,014 registers. The IHP library has no flop without a
reset pin and no full adder. Every register is therefore an
``sg13g2_dfrbpq`` of 49 um2, and the 3,743 full adders of the sky130 netlist
are built from XOR and AND-OR gates. The IHP logic has 61 % more cells and
twice the area, while its SRAMs take 43 % less area than the sky130 macros.
Logic is every cell but the SRAMs, the 32 clock gates included.

.. list-table::
   :header-rows: 1

   * - Figure
     - IHP SG13G2
     - sky130 (synthesized)
   * - logic cells
     - 40,005
     - 24,923
   * - logic area (um2)
     - 575,920
     - 282,655
   * - registers, their area (um2)
     - 5,014, 245,661
     - 5,014, 110,340
   * - SRAM macros
     - 8
     - 8
   * - SRAM area (um2)
     - 996,674
     - 1,738,474
   * - total cells, area (um2)
     - 40,013, 1,572,595
     - 24,931, 2,021,128

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - IHP macro
     - sky130 macro
   * - survivor banks, 256 x 32
     - 4
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - neighbor banks, 512 x 32
     - 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - delay lines, 1024 x 8
     - 2
     - ``RM_IHPSG13_2P_1024x16_c2_bm_bist``, 8 of 16 bits used
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``

The kit has Liberty views of the IHP SRAMs at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m55C. The slow view matches the cells' slow
corner exactly. The fast cells are characterized at -40 C, so the fast
session below pairs them with the SRAMs' -55 C view.

Timing
------

The synthesis report gives setup on data paths at the slow corner, with
ideal clocks and its own wire estimate. It met both clocks with no negative
slack. Its log adds a rougher estimate of the layout, with a clock tree and
port buffers, which leaves 0.89 ns on clk_det. Synthesis gives no hold,
recovery or removal figures, so OpenSTA timed the same netlist against the
same constraints with the slow views of the cells and SRAMs, and again with
the fast views. That session has ideal clocks and no wires, only pin loads,
so its setup slack is higher than the synthesis estimate. Every figure here
is an estimate before layout.

.. list-table::
   :header-rows: 1

   * - Check, slow corner
     - Worst slack (ns)
     - Failing endpoints
     - Startpoint
     - Endpoint
   * - setup clk_det (synthesis)
     - +2.561
     - 0
     - ``u_target_adapt/g_cross[1].g_used.accumulator_c[9]``
     - ``u_expected_table/eb[261]``
   * - setup clk_sys (synthesis)
     - +4.507
     - 0
     - ``stream_valid``
     - ``u_stream_receiver/g_tag[0].page_reg[5]``
   * - setup clk_det (OpenSTA)
     - +4.700
     - 0
     - ``sample_start``
     - ``u_target_adapt.g_cross[1].g_used.accumulator_c[13]``
   * - setup clk_sys (OpenSTA)
     - +6.103
     - 0
     - ``stream_valid``
     - ``u_stream_receiver.g_tag[0].page_reg[5]``
   * - crossings, max delay (OpenSTA)
     - +8.924
     - 0
     - ``u_stream_receiver.g_tag[1].segment_reg[1]``
     - ``u_neighbor_aligner.g_bank[1].age_reg[2]``
   * - hold clk_det (OpenSTA)
     - -0.615
     - 234
     - ``u_acs_array.dec_word[0]``
     - ``u_survivor_ram0.g_256x32.u_macro/A_DIN[0]``
   * - hold clk_sys (OpenSTA)
     - -0.734
     - 86
     - ``u_stream_receiver.nram_wr_data[0]``
     - ``u_neighbor_ram0.g_512x32.u_macro/A_DIN[0]``
   * - reset recovery (OpenSTA)
     - -7.058
     - 1,263
     - ``u_reset_det.stage2``
     - ``u_branch_metric.s2_valid/RESET_B``
   * - reset removal (OpenSTA)
     - +0.496
     - 0
     - ``u_reset_stream.stage2``
     - ``u_stream_receiver.stream_ready/RESET_B``

.. list-table::
   :header-rows: 1

   * - Check, fast corner (OpenSTA)
     - Worst slack (ns)
     - Failing endpoints
     - Startpoint
     - Endpoint
   * - setup clk_det
     - +6.028
     - 0
     - ``u_decision_output.decision_b``
     - ``decision_b``
   * - setup clk_sys
     - +6.578
     - 0
     - ``u_passthrough_bus.bus_out_ctrl[0]``
     - ``bus_out_ctrl[0]``
   * - crossings, max delay
     - +11.387
     - 0
     - ``u_stream_receiver.g_tag[0].segment_reg[0]``
     - ``u_neighbor_aligner.g_bank[0].age_reg[2]``
   * - hold clk_det
     - -0.254
     - 277
     - ``u_acs_array.dec_word[0]``
     - ``u_survivor_ram0.g_256x32.u_macro/A_DIN[0]``
   * - hold clk_sys
     - -0.300
     - 346
     - ``u_stream_receiver.nram_wr_data[0]``
     - ``u_neighbor_ram0.g_512x32.u_macro/A_DIN[0]``
   * - reset recovery
     - +3.803
     - 0
     - ``u_reset_det.stage2``
     - ``u_branch_metric.s2_valid/RESET_B``
   * - reset removal
     - +0.171
     - 0
     - ``u_reset_stream.stage2``
     - ``u_stream_receiver.stream_ready/RESET_B``

At both corners the worst hold path of each clock ends at an SRAM data
input, because the IHP macros ask for 0.87 to 0.94 ns of hold at the slow
corner (0.33 to 0.36 ns at the fast one) and a register drives them
directly::

   0.302    0.302 ^ u_acs_array.dec_word[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)
   0.000    0.302 ^ u_survivor_ram0.g_256x32.u_macro/A_DIN[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.868    0.918   library hold time
           -0.615   slack (VIOLATED)

The reports keep only the worst path of each clock. They do not show how
the 320 failing endpoints of the slow corner and the 623 of the fast corner
divide between SRAM inputs and registers. Registers that the sample, stream
and bus ports drive directly are candidates at the fast corner, since the
0 ns minimum input delay has no clock latency to cover it.

The recovery failures come from the clk_det reset net, which synthesis
leaves unbuffered. Two inverters drive it, one with 1,263 reset pins and one
with 563. The 1,263 failing endpoints match the fan-out of the larger, whose
output slew is 20.8 ns at the slow corner::

   1263    6.709   20.819   15.301   15.787 ^ _2444_/Y (sg13g2_inv_2)
                            -4.028    8.729   library recovery time
                                     -7.058   slack (VIOLATED)

At both corners the same nets and the 45 pins of the clk_sys reset put
1,874 pins over the 0.75 ns slew limit, 2 over the load limit and 3 over the
fan-out limit. On sky130 the layout builds the reset trees and repairs hold.
The IHP reference has no layout, so these failures stay open. The
simulations below run without delays and cannot show them.

Comparison with the sky130 routed netlist
-----------------------------------------

Each bench run of ``design.json`` is run on both netlists with a trace of the
decision port, the pass-through bus and ``stream_ready``, and the traces are
compared line by line. As the specification asks under Clocks, resets and
modes, the clocks run at a fixed ratio of 5 to 4 (clk_det 13.1568 ns, clk_sys
16.446 ns from 4.934 ns), with rising edges at least 1.64 ns apart. The IHP
cells run without delays and the sky130 cells with 0.1 ns unit delays.

The decision latency is counted in clk_det cycles from the cycle in which the
``sample_start`` that starts detection is on the inputs to the first cycle
with ``decision_valid`` high. It starts again after each clk_det reset. The
gaps are the cycles without ``sample_valid`` up to the last sample that the
first decision waits for, so that latency less gaps is the pipeline's fixed
latency, 1034 cycles in the specification. The bus latency is the clk_sys
delay from ``bus_in`` to ``bus_out`` that matched in every cycle of the run.
A figure that is not found fails the run.

.. Generated by scripts/ihp_compare_record.tcl from the figures of make check-ihp-compare.

The comparison ran at commit bc2fbea, with the RTL of commit cede27f, on
``build/synth_ihp/gimlet_vd.v`` (sha256 32b5af41aa52) and
``build/flow/final.v`` (sha256 e1c9ff5a89e1). Its verdict over the 12 runs is
PASS.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench, IHP
     - Bench, sky130
     - Decisions
     - Pass-through bus
     - stream_ready
   * - ``workload``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``gaps``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``pages``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``long_segment``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``config``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``lead_sweep``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``reset_sys``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``reset_det``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``reset_cross``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``reset_order``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``extremes``
     - PASS
     - PASS
     - identical
     - identical
     - identical
   * - ``idle_start``
     - PASS
     - PASS
     - identical
     - identical
     - identical

.. list-table::
   :header-rows: 1

   * - Run
     - Decisions, IHP
     - Decisions, sky130
     - Gaps among them
     - Bus, IHP
     - Bus, sky130
   * - ``workload``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``gaps``
     - 1763
     - 1763
     - 729
     - 2
     - 2
   * - ``pages``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``long_segment``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``config``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``lead_sweep``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``reset_sys``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``reset_det``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``reset_cross``
     - 1364
     - 1364
     - 330
     - 2
     - 2
   * - ``reset_order``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``extremes``
     - 1034
     - 1034
     - 0
     - 2
     - 2
   * - ``idle_start``
     - 1884
     - 1884
     - 850
     - 2
     - 2

Decision latency less gaps is 1034 clk_det cycles in every run on both
netlists.

.. End of the generated tables.

Release 1.2 on synthesized netlists
-----------------------------------

Release 1.2 gates the SRAM port clocks in both kits' wrappers. Before any
layout of it, ``make check-ihp-compare`` and ``make GRADE=84
check-ihp-compare`` compared the IHP netlist with the sky130 synthesized
netlist (the default of ``COMPARE_NETLIST``), both synthesized from the RTL
of commit a6b767b. Both passed::

    check-ihp-compare at clk_det 13.157 ns: PASS (12 runs with passing benches, identical decision, bus and stream_ready streams and equal latencies)
    check-ihp-compare at clk_det 11.904 ns: PASS (12 runs with passing benches, identical decision, bus and stream_ready streams and equal latencies)

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs passing on both netlists
     - Streams
     - Decision latency, gaps included (clk_det cycles)
     - Bus latency (clk_sys cycles)
   * - ``gimlet_vd``, 13.157 ns
     - 12 of 12
     - decision, bus and ``stream_ready`` identical
     - 1034 in nine runs, 1763 in ``gaps``, 1380 in ``reset_cross``, 1884 in
       ``idle_start``, equal on both netlists
     - 2 in every run
   * - ``gimlet_vd_84``, 11.904 ns
     - 12 of 12
     - decision, bus and ``stream_ready`` identical
     - the same as at 13.157 ns
     - 2 in every run

The tables above are those of release 1.0.1's routed netlist and were not
written again, because the comparison of port requirement 2 takes the
routed sky130 netlist, which release 1.2 does not have yet.

What was not checked
--------------------

* No simulation with delays of either netlist, and no equivalence proof of
  the IHP netlist against the RTL or the sky130 netlist. The comparison rests
  on the bench runs alone.
* No IHP layout, so no reset trees, hold repair, clock trees or parasitics
  for IHP. The hold and recovery failures above are left to such a layout.
* Which of the failing hold endpoints are SRAM inputs and which are
  registers. The OpenSTA reports give only the worst path of each clock.
* Timing at the IHP typical corner, and setup with wires in OpenSTA.
