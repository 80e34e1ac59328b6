.. Written by scripts/atpg_record.py from the report of run atpg_1.

atpg_1: stuck-at patterns of gimlet_vd
======================================

Run ``atpg_1`` is ``make GRADE=76 atpg`` at commit 180a22d (from the working tree just before it, whose generator and make rules it holds unchanged), on the final
netlist ``build/flow/final.v`` (sha256 22670b01b6fc3b60), with seed
1 and 4 threads. It took 402 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 189462
     - 157834
   * - DI
     - 42702
     - 39874
   * - UU
     - 6719
     - 4898
   * - TI
     - 3375
     - 3056
   * - RE
     - 113
     - 107
   * - AU
     - 6139
     - 4504
   * - AB
     - 6
     - 6
   * - all
     - 248516
     - 210279
   * - test coverage (%)
     - 97.421
     - 97.77
   * - fault coverage (%)
     - 93.42
     - 94.022

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2108
   * - of which from random patterns
     - 358
   * - capture_det / capture_sys / capture_reset
     - 1963 / 126 / 19
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1333535
   * - test time at 40 ns
     - 53.34 ms
   * - solver targets
     - 8549
   * - STIL sha256
     - ``8a221a04e7b34622ff6e6b1630450a73d5f5557f5f620f124823456c5fc6b87e``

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
     - 2988
     - 99.53
     - 0
     - 14
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 438
     - 97.94
     - 0
     - 9
     - 0
   * - ``spare``
     - 9450
     - n/a
     - 0
     - 0
     - 0
   * - ``top``
     - 29504
     - 89.00
     - 17
     - 3235
     - 0
   * - ``u_acs_array``
     - 50650
     - 99.99
     - 0
     - 0
     - 6
   * - ``u_branch_metric``
     - 39572
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16432
     - 99.98
     - 5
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
     - 7288
     - 100.00
     - 4
     - 0
     - 0
   * - ``u_domain_crossing``
     - 560
     - 100.00
     - 5
     - 0
     - 0
   * - ``u_expected_table``
     - 30584
     - 100.00
     - 15
     - 0
     - 0
   * - ``u_input_stage``
     - 3558
     - 99.97
     - 3
     - 1
     - 0
   * - ``u_neighbor_aligner``
     - 9284
     - 97.13
     - 26
     - 266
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
     - 0
     - 196
     - 0
   * - ``u_output_reversal``
     - 16752
     - 99.96
     - 0
     - 7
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
   * - ``u_reset_det_reset_branch6998``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7000``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7002``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7004``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7006``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6957``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6959``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6961``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6963``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6965``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6967``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6969``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6971``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6973``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6975``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6977``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6979``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6981``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6983``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6985``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6987``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6989``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6991``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6993``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6995``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6997``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root7007``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_stream``
     - 32
     - 90.32
     - 0
     - 3
     - 0
   * - ``u_reset_sys``
     - 32
     - 89.66
     - 2
     - 3
     - 0
   * - ``u_sample_delay``
     - 2024
     - 91.78
     - 16
     - 165
     - 0
   * - ``u_stream_receiver``
     - 3976
     - 100.00
     - 1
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
     - 2
     - 192
     - 0
   * - ``u_target_adapt``
     - 13200
     - 100.00
     - 1
     - 0
     - 0
   * - ``u_traceback``
     - 6546
     - 83.61
     - 7
     - 1072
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
     - 862
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 862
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
     - 295
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 295
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 138
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf X
     - 138
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv A
     - 130
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv Y
     - 130
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
