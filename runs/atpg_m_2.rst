.. Written by scripts/atpg_record.py from the report of run atpg_m_2.

atpg_m_2: stuck-at patterns of gimlet_vd_m
==========================================

Run ``atpg_m_2`` is ``make GRADE=m atpg`` at commit 5af3a13, in the release 1.6 run of the level's sign-off rule, on the final
netlist ``build/m/flow/final.v`` (sha256 aa45ce28ab8312f4), with seed
1 and 4 threads. It took 749 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 188045
     - 157145
   * - DI
     - 41845
     - 39017
   * - UU
     - 6069
     - 4404
   * - TI
     - 3095
     - 2800
   * - RE
     - 108
     - 107
   * - AU
     - 4403
     - 3174
   * - AB
     - 11
     - 9
   * - all
     - 243576
     - 206656
   * - test coverage (%)
     - 98.116
     - 98.403
   * - fault coverage (%)
     - 94.381
     - 94.922

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2335
   * - of which from random patterns
     - 405
   * - capture_det / capture_sys / capture_reset
     - 2193 / 126 / 16
   * - chains, longest chain
     - 8, 612 flops
   * - vectors, chain test included
     - 1437267
   * - test time at 40 ns
     - 57.49 ms
   * - solver targets
     - 8917
   * - STIL sha256
     - ``166821fea1b11228717942ca01e928653e08a96fc3940db72982703226e78e18``

Coverage by unit
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Faults
     - Test coverage (%)
     - RE
     - AU
     - AB
   * - ``clock_tree``
     - 3420
     - 99.01
     - 0
     - 34
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 462
     - 95.02
     - 0
     - 23
     - 0
   * - ``spare``
     - 8730
     - n/a
     - 0
     - 0
     - 0
   * - ``top``
     - 24986
     - 90.44
     - 5
     - 2383
     - 0
   * - ``u_acs_array``
     - 50944
     - 99.99
     - 0
     - 0
     - 5
   * - ``u_branch_metric``
     - 40572
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16470
     - 99.97
     - 12
     - 5
     - 0
   * - ``u_delay_ram_a``
     - 144
     - 16.95
     - 2
     - 98
     - 0
   * - ``u_delay_ram_b``
     - 144
     - 16.95
     - 1
     - 98
     - 0
   * - ``u_detector_config``
     - 7362
     - 100.00
     - 2
     - 0
     - 0
   * - ``u_domain_crossing``
     - 544
     - 100.00
     - 7
     - 0
     - 0
   * - ``u_expected_table``
     - 31160
     - 99.98
     - 11
     - 0
     - 5
   * - ``u_input_stage``
     - 3680
     - 99.95
     - 4
     - 1
     - 1
   * - ``u_neighbor_aligner``
     - 9212
     - 97.06
     - 31
     - 270
     - 0
   * - ``u_neighbor_ram0``
     - 302
     - 9.26
     - 1
     - 196
     - 0
   * - ``u_neighbor_ram1``
     - 302
     - 9.26
     - 1
     - 196
     - 0
   * - ``u_output_reversal``
     - 16670
     - 99.96
     - 2
     - 6
     - 0
   * - ``u_passthrough_bus``
     - 2720
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det``
     - 32
     - 89.66
     - 2
     - 3
     - 0
   * - ``u_reset_det_reset_branch5774``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch5776``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch5778``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch5780``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch5782``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5733``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5735``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5737``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5739``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5741``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5743``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5745``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5747``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5749``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5751``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5753``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5755``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5757``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5759``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5761``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5763``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5765``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5767``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5769``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5771``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5773``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root5783``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_sys``
     - 32
     - 90.32
     - 0
     - 3
     - 0
   * - ``u_sample_delay``
     - 2014
     - 92.91
     - 12
     - 142
     - 0
   * - ``u_stream_receiver``
     - 3984
     - 100.00
     - 4
     - 0
     - 0
   * - ``u_survivor_ram0``
     - 302
     - 9.26
     - 2
     - 196
     - 0
   * - ``u_survivor_ram1``
     - 302
     - 9.26
     - 1
     - 196
     - 0
   * - ``u_target_adapt``
     - 13336
     - 100.00
     - 6
     - 0
     - 0
   * - ``u_traceback``
     - 4940
     - 88.82
     - 2
     - 552
     - 0

Largest groups of undetected faults
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Unit
     - Cells and pin
     - Faults
     - Cause
   * - AU
     - ``top``
     - inv A
     - 726
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 726
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``u_traceback``
     - sdfxtp D
     - 256
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``u_traceback``
     - sdfxtp SCE
     - 256
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 128
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 128
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``u_neighbor_aligner``
     - sdfxtp D
     - 128
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``u_neighbor_aligner``
     - sdfxtp SCE
     - 128
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 120
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf X
     - 120
     - observed only at SRAM input pins, which the capture frame does not observe
