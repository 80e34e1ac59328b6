.. Written by scripts/atpg_record.py from the report of run atpg_84_eco1_3.

atpg_84_eco1_3: stuck-at patterns of gimlet_vd_84_eco1
======================================================

Run ``atpg_84_eco1_3`` is ``make GRADE=84 ECO=eco1 atpg`` at commit 520be38, in the level's sign-off rule after the release 1.6 run, on the final
netlist ``build/84/eco1/flow/final.v`` (sha256 dbdbf50b1e6fcd40), with seed
1 and 4 threads. It took 491 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 194853
     - 161460
   * - DI
     - 43924
     - 40479
   * - UU
     - 6939
     - 5058
   * - TI
     - 3486
     - 3156
   * - RE
     - 130
     - 120
   * - AU
     - 6441
     - 4646
   * - AB
     - 11
     - 11
   * - all
     - 255784
     - 214930
   * - test coverage (%)
     - 97.369
     - 97.746
   * - fault coverage (%)
     - 93.351
     - 93.956

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2252
   * - of which from random patterns
     - 408
   * - capture_det / capture_sys / capture_reset
     - 2114 / 121 / 17
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1424541
   * - test time at 40 ns
     - 56.98 ms
   * - solver targets
     - 8547
   * - STIL sha256
     - ``0c0a2606c02ff2e2c140d23a322ebfc8478a57270d50baccd0527278eed1c135``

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
     - 3184
     - 96.04
     - 0
     - 126
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 362
     - 94.20
     - 0
     - 21
     - 0
   * - ``spare``
     - 9810
     - 100.00
     - 3
     - 0
     - 0
   * - ``top``
     - 31592
     - 89.08
     - 24
     - 3437
     - 0
   * - ``u_acs_array``
     - 51316
     - 99.99
     - 0
     - 0
     - 7
   * - ``u_branch_metric``
     - 41006
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16432
     - 99.98
     - 3
     - 4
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
     - 7346
     - 99.99
     - 4
     - 0
     - 1
   * - ``u_domain_crossing``
     - 552
     - 100.00
     - 7
     - 0
     - 0
   * - ``u_expected_table``
     - 32370
     - 100.00
     - 3
     - 0
     - 1
   * - ``u_input_stage``
     - 3684
     - 99.95
     - 5
     - 0
     - 2
   * - ``u_neighbor_aligner``
     - 9438
     - 97.21
     - 18
     - 263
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
     - 16702
     - 99.97
     - 1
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
   * - ``u_reset_det_reset_branch6697``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6699``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6701``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6703``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6705``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6658``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6660``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6662``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6664``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6666``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6668``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6670``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6672``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6674``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6676``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6678``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6680``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6682``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6684``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6686``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6688``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6690``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6692``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6694``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6696``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root6706``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_sys``
     - 32
     - 89.66
     - 2
     - 3
     - 0
   * - ``u_sample_delay``
     - 2028
     - 92.30
     - 29
     - 154
     - 0
   * - ``u_stream_receiver``
     - 3910
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_survivor_ram0``
     - 298
     - 9.43
     - 2
     - 192
     - 0
   * - ``u_survivor_ram1``
     - 298
     - 9.43
     - 2
     - 192
     - 0
   * - ``u_survivor_ram2``
     - 298
     - 9.43
     - 1
     - 192
     - 0
   * - ``u_survivor_ram3``
     - 298
     - 9.43
     - 1
     - 192
     - 0
   * - ``u_target_adapt``
     - 13746
     - 100.00
     - 14
     - 0
     - 0
   * - ``u_traceback``
     - 6632
     - 83.88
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
     - 904
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 904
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
     - 271
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 271
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv A
     - 195
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv Y
     - 195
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

Spares that the ECO connected
-----------------------------

The ECO took 6 spare cells. Their faults and classes:

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Stuck at
     - Class
     - First pattern
   * - ``spare_023_or``
     - A
     - 0
     - DT
     - 431
   * - ``spare_023_or``
     - A
     - 1
     - DT
     - 0
   * - ``spare_023_or``
     - B
     - 0
     - DT
     - 3
   * - ``spare_023_or``
     - B
     - 1
     - DT
     - 0
   * - ``spare_023_or``
     - X
     - 0
     - DT
     - 3
   * - ``spare_023_or``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_and``
     - A
     - 0
     - DT
     - 15
   * - ``spare_025_and``
     - A
     - 1
     - DT
     - 418
   * - ``spare_025_and``
     - B
     - 0
     - DT
     - 15
   * - ``spare_025_and``
     - B
     - 1
     - DT
     - 419
   * - ``spare_025_and``
     - X
     - 0
     - DT
     - 15
   * - ``spare_025_and``
     - X
     - 1
     - DT
     - 417
   * - ``spare_025_buf``
     - A
     - 0
     - DT
     - 3
   * - ``spare_025_buf``
     - A
     - 1
     - DT
     - 0
   * - ``spare_025_buf``
     - X
     - 0
     - DT
     - 3
   * - ``spare_025_buf``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_mux``
     - A0
     - 0
     - DT
     - 9
   * - ``spare_025_mux``
     - A0
     - 1
     - DT
     - 0
   * - ``spare_025_mux``
     - A1
     - 0
     - DT
     - 3
   * - ``spare_025_mux``
     - A1
     - 1
     - DT
     - 15
   * - ``spare_025_mux``
     - S
     - 0
     - DT
     - 417
   * - ``spare_025_mux``
     - S
     - 1
     - RE
     - -
   * - ``spare_025_mux``
     - X
     - 0
     - DT
     - 3
   * - ``spare_025_mux``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_o21ai``
     - A1
     - 0
     - DT
     - 15
   * - ``spare_025_o21ai``
     - A1
     - 1
     - DT
     - 3
   * - ``spare_025_o21ai``
     - A2
     - 0
     - DT
     - 427
   * - ``spare_025_o21ai``
     - A2
     - 1
     - DT
     - 3
   * - ``spare_025_o21ai``
     - B1
     - 0
     - DT
     - 15
   * - ``spare_025_o21ai``
     - B1
     - 1
     - DT
     - 417
   * - ``spare_025_o21ai``
     - Y
     - 0
     - DT
     - 3
   * - ``spare_025_o21ai``
     - Y
     - 1
     - DT
     - 15
   * - ``spare_101_buf``
     - A
     - 0
     - DT
     - 417
   * - ``spare_101_buf``
     - A
     - 1
     - RE
     - -
   * - ``spare_101_buf``
     - X
     - 0
     - DT
     - 417
   * - ``spare_101_buf``
     - X
     - 1
     - RE
     - -
