.. Written by scripts/atpg_record.py from the report of run atpg_m_1.

atpg_m_1: stuck-at patterns of gimlet_vd_m
==========================================

Run ``atpg_m_1`` is ``make GRADE=m atpg`` at commit 180a22d (from the working tree just before it, whose generator and make rules it holds unchanged), on the final
netlist ``build/m/flow/final.v`` (sha256 1c285b1e35165029), with seed
1 and 4 threads. It took 410 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 188193
     - 157037
   * - DI
     - 41229
     - 38713
   * - UU
     - 5995
     - 4342
   * - TI
     - 3037
     - 2750
   * - RE
     - 104
     - 102
   * - AU
     - 4707
     - 3326
   * - AB
     - 13
     - 13
   * - all
     - 243278
     - 206283
   * - test coverage (%)
     - 97.984
     - 98.323
   * - fault coverage (%)
     - 94.304
     - 94.894

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2213
   * - of which from random patterns
     - 381
   * - capture_det / capture_sys / capture_reset
     - 2069 / 127 / 17
   * - chains, longest chain
     - 8, 612 flops
   * - vectors, chain test included
     - 1362238
   * - test time at 40 ns
     - 54.49 ms
   * - solver targets
     - 9089
   * - STIL sha256
     - ``f4ec0c5b3b4d54dd24f7a14fdafc5ede00bae7304a51fa026f22662352316a1b``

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
     - 3112
     - 99.17
     - 0
     - 26
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 890
     - 98.76
     - 0
     - 11
     - 0
   * - ``spare``
     - 8550
     - n/a
     - 0
     - 0
     - 0
   * - ``top``
     - 24736
     - 88.99
     - 2
     - 2715
     - 0
   * - ``u_acs_array``
     - 51092
     - 99.98
     - 0
     - 0
     - 10
   * - ``u_branch_metric``
     - 40216
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16550
     - 99.98
     - 11
     - 4
     - 0
   * - ``u_delay_ram_a``
     - 144
     - 16.95
     - 0
     - 98
     - 0
   * - ``u_delay_ram_b``
     - 144
     - 16.95
     - 0
     - 98
     - 0
   * - ``u_detector_config``
     - 7356
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_domain_crossing``
     - 558
     - 100.00
     - 1
     - 0
     - 0
   * - ``u_expected_table``
     - 30852
     - 100.00
     - 12
     - 0
     - 0
   * - ``u_input_stage``
     - 3618
     - 99.92
     - 5
     - 0
     - 3
   * - ``u_neighbor_aligner``
     - 9352
     - 97.06
     - 38
     - 274
     - 0
   * - ``u_neighbor_ram0``
     - 302
     - 9.26
     - 0
     - 196
     - 0
   * - ``u_neighbor_ram1``
     - 302
     - 9.26
     - 0
     - 196
     - 0
   * - ``u_output_reversal``
     - 16992
     - 99.97
     - 0
     - 5
     - 0
   * - ``u_passthrough_bus``
     - 2720
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det``
     - 32
     - 90.32
     - 0
     - 3
     - 0
   * - ``u_reset_det_reset_branch6021``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6023``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6025``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6027``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6029``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5978``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5980``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5982``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5984``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5986``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5988``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5990``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5992``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5994``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5996``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf5998``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6000``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6002``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6004``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6006``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6008``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6010``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6012``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6014``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6016``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6018``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6020``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root6030``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_stream``
     - 32
     - 89.66
     - 2
     - 3
     - 0
   * - ``u_reset_sys``
     - 32
     - 89.66
     - 2
     - 3
     - 0
   * - ``u_sample_delay``
     - 2030
     - 92.75
     - 17
     - 146
     - 0
   * - ``u_stream_receiver``
     - 3922
     - 100.00
     - 0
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
     - 13346
     - 100.00
     - 1
     - 0
     - 0
   * - ``u_traceback``
     - 4980
     - 89.22
     - 7
     - 536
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
     - 636
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 636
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
     - clkinv A
     - 156
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - clkinv Y
     - 156
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf A
     - 147
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 147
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
