.. Written by scripts/atpg_record.py from the report of run atpg_c_3.

atpg_c_3: stuck-at patterns of gimlet_vd_c
==========================================

Run ``atpg_c_3`` is ``make GRADE=c atpg`` at commit d21a93f, in the level's sign-off rule after the release 1.6 run, on the final
netlist ``build/c/flow/final.v`` (sha256 508aad9464453460), with seed
1 and 4 threads. It took 745 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 192757
     - 159428
   * - DI
     - 43446
     - 40246
   * - UU
     - 4996
     - 3686
   * - TI
     - 2518
     - 2290
   * - RE
     - 93
     - 92
   * - AU
     - 6437
     - 4655
   * - AB
     - 13
     - 13
   * - all
     - 250260
     - 210410
   * - test coverage (%)
     - 97.342
     - 97.716
   * - fault coverage (%)
     - 94.383
     - 94.898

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
     - 334
   * - capture_det / capture_sys / capture_reset
     - 2070 / 126 / 17
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1399893
   * - test time at 40 ns
     - 56.00 ms
   * - solver targets
     - 8718
   * - STIL sha256
     - ``9c977297b81cab9025d8926a57535fabfc646324da16a9bbe3d02a09f0ad9791``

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
     - 3148
     - 98.92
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
     - 470
     - 93.40
     - 0
     - 31
     - 0
   * - ``spare``
     - 6840
     - n/a
     - 0
     - 0
     - 0
   * - ``top``
     - 29538
     - 88.21
     - 0
     - 3478
     - 0
   * - ``u_acs_array``
     - 51820
     - 99.98
     - 0
     - 0
     - 9
   * - ``u_branch_metric``
     - 41096
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16464
     - 99.98
     - 6
     - 4
     - 0
   * - ``u_delay_ram_a``
     - 152
     - 16.67
     - 0
     - 100
     - 0
   * - ``u_delay_ram_b``
     - 152
     - 16.67
     - 0
     - 100
     - 0
   * - ``u_detector_config``
     - 7428
     - 99.99
     - 3
     - 0
     - 1
   * - ``u_domain_crossing``
     - 552
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_expected_table``
     - 31016
     - 99.99
     - 19
     - 0
     - 3
   * - ``u_input_stage``
     - 3482
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_neighbor_aligner``
     - 9298
     - 97.09
     - 29
     - 270
     - 0
   * - ``u_neighbor_ram0``
     - 310
     - 9.17
     - 0
     - 198
     - 0
   * - ``u_neighbor_ram1``
     - 310
     - 9.17
     - 0
     - 198
     - 0
   * - ``u_output_reversal``
     - 16866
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
     - 36
     - 90.62
     - 0
     - 3
     - 0
   * - ``u_reset_det_reset_branch7729``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7731``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7733``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7735``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7737``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7739``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7676``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7678``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7680``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7682``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7684``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7686``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7688``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7690``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7692``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7694``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7696``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7698``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7700``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7702``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7704``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7706``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7708``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7710``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7712``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7714``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7716``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7718``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7720``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7722``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7724``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7726``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7728``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root7740``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_sys``
     - 36
     - 90.62
     - 0
     - 3
     - 0
   * - ``u_sample_delay``
     - 2030
     - 91.70
     - 6
     - 168
     - 0
   * - ``u_stream_receiver``
     - 3914
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_survivor_ram0``
     - 306
     - 9.35
     - 0
     - 194
     - 0
   * - ``u_survivor_ram1``
     - 306
     - 9.35
     - 0
     - 194
     - 0
   * - ``u_survivor_ram2``
     - 306
     - 9.35
     - 0
     - 194
     - 0
   * - ``u_survivor_ram3``
     - 306
     - 9.35
     - 0
     - 194
     - 0
   * - ``u_target_adapt``
     - 13882
     - 100.00
     - 15
     - 0
     - 0
   * - ``u_traceback``
     - 6638
     - 83.90
     - 6
     - 1068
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
     - 708
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 708
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``u_traceback``
     - sdfxtp D
     - 512
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``u_traceback``
     - sdfxtp SCE
     - 512
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 291
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 291
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - clkinv A
     - 258
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - clkinv Y
     - 258
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv A
     - 138
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv Y
     - 138
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
