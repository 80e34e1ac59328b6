.. Written by scripts/atpg_record.py from the report of run atpg_84_eco1_1.

atpg_84_eco1_1: stuck-at patterns of gimlet_vd_84_eco1
======================================================

Run ``atpg_84_eco1_1`` is ``make GRADE=84 ECO=eco1 atpg`` at commit 180a22d, on the final
netlist ``build/84/eco1/flow/final.v`` (sha256 0c8e7cb34f7b46e3), with seed
1 and 4 threads. It took 456 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 192414
     - 159930
   * - DI
     - 43290
     - 40167
   * - UU
     - 6790
     - 4969
   * - TI
     - 3434
     - 3116
   * - RE
     - 102
     - 100
   * - AU
     - 6437
     - 4661
   * - AB
     - 5
     - 5
   * - all
     - 252472
     - 212948
   * - test coverage (%)
     - 97.34
     - 97.721
   * - fault coverage (%)
     - 93.358
     - 93.965

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2137
   * - of which from random patterns
     - 364
   * - capture_det / capture_sys / capture_reset
     - 1995 / 124 / 18
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1351862
   * - test time at 40 ns
     - 54.07 ms
   * - solver targets
     - 8635
   * - STIL sha256
     - ``1f02396c7be1c6999895b583e0c46d012eafc5cc661927d66b43ea2d418f596c``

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
     - 3160
     - 98.04
     - 0
     - 62
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 446
     - 93.05
     - 0
     - 31
     - 0
   * - ``spare``
     - 9540
     - 100.00
     - 1
     - 0
     - 0
   * - ``top``
     - 29794
     - 88.38
     - 4
     - 3454
     - 0
   * - ``u_acs_array``
     - 51334
     - 99.99
     - 0
     - 0
     - 3
   * - ``u_branch_metric``
     - 41006
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16422
     - 99.97
     - 6
     - 5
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
     - 7372
     - 100.00
     - 5
     - 0
     - 0
   * - ``u_domain_crossing``
     - 560
     - 100.00
     - 5
     - 0
     - 0
   * - ``u_expected_table``
     - 31356
     - 99.99
     - 10
     - 0
     - 2
   * - ``u_input_stage``
     - 3524
     - 100.00
     - 1
     - 0
     - 0
   * - ``u_neighbor_aligner``
     - 9492
     - 97.23
     - 39
     - 262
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
     - 16946
     - 99.96
     - 2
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
   * - ``u_reset_det_reset_branch6591``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6593``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6595``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch6597``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6556``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6558``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6560``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6562``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6564``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6566``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6568``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6570``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6572``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6574``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6576``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6578``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6580``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6582``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6584``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6586``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6588``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf6590``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root6598``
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
     - 90.32
     - 0
     - 3
     - 0
   * - ``u_sample_delay``
     - 2048
     - 91.20
     - 14
     - 179
     - 0
   * - ``u_stream_receiver``
     - 4006
     - 100.00
     - 5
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
     - 302
     - 9.39
     - 0
     - 193
     - 0
   * - ``u_survivor_ram3``
     - 306
     - 9.35
     - 0
     - 194
     - 0
   * - ``u_target_adapt``
     - 13218
     - 100.00
     - 2
     - 0
     - 0
   * - ``u_traceback``
     - 6494
     - 83.72
     - 8
     - 1056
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
     - 930
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 930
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
     - 254
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 254
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv A
     - 219
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv Y
     - 219
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 136
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf X
     - 136
     - observed only at SRAM input pins, which the capture frame does not observe

Spares that the ECO connected
-----------------------------

The ECO took 4 spare cells. Their faults and classes:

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
     - 396
   * - ``spare_023_or``
     - A
     - 1
     - DT
     - 0
   * - ``spare_023_or``
     - B
     - 0
     - DT
     - 4
   * - ``spare_023_or``
     - B
     - 1
     - DT
     - 0
   * - ``spare_023_or``
     - X
     - 0
     - DT
     - 4
   * - ``spare_023_or``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_buf``
     - A
     - 0
     - DT
     - 4
   * - ``spare_025_buf``
     - A
     - 1
     - DT
     - 0
   * - ``spare_025_buf``
     - X
     - 0
     - DT
     - 4
   * - ``spare_025_buf``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_mux``
     - A0
     - 0
     - DT
     - 6
   * - ``spare_025_mux``
     - A0
     - 1
     - DT
     - 16
   * - ``spare_025_mux``
     - A1
     - 0
     - DT
     - 4
   * - ``spare_025_mux``
     - A1
     - 1
     - DT
     - 0
   * - ``spare_025_mux``
     - S
     - 0
     - DT
     - 365
   * - ``spare_025_mux``
     - S
     - 1
     - RE
     - -
   * - ``spare_025_mux``
     - X
     - 0
     - DT
     - 4
   * - ``spare_025_mux``
     - X
     - 1
     - DT
     - 0
   * - ``spare_025_o21ai``
     - A1
     - 0
     - DT
     - 0
   * - ``spare_025_o21ai``
     - A1
     - 1
     - DT
     - 4
   * - ``spare_025_o21ai``
     - A2
     - 0
     - DT
     - 373
   * - ``spare_025_o21ai``
     - A2
     - 1
     - DT
     - 4
   * - ``spare_025_o21ai``
     - B1
     - 0
     - DT
     - 0
   * - ``spare_025_o21ai``
     - B1
     - 1
     - DT
     - 365
   * - ``spare_025_o21ai``
     - Y
     - 0
     - DT
     - 4
   * - ``spare_025_o21ai``
     - Y
     - 1
     - DT
     - 0
