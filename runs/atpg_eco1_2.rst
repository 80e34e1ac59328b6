.. Written by scripts/atpg_record.py from the report of run atpg_eco1_2.

atpg_eco1_2: stuck-at patterns of gimlet_vd_eco1
================================================

Run ``atpg_eco1_2`` is ``make GRADE=76 ECO=eco1 atpg`` at commit 8a6159d, in the release 1.6 run of the level's sign-off rule, on the final
netlist ``build/eco1/flow/final.v`` (sha256 195ddd165fec9fa2), with seed
1 and 4 threads. It took 791 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 193221
     - 159651
   * - DI
     - 43405
     - 40217
   * - UU
     - 6682
     - 4887
   * - TI
     - 3399
     - 3085
   * - RE
     - 127
     - 126
   * - AU
     - 6448
     - 4661
   * - AB
     - 12
     - 12
   * - all
     - 253294
     - 212639
   * - test coverage (%)
     - 97.343
     - 97.715
   * - fault coverage (%)
     - 93.42
     - 93.994

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2243
   * - of which from random patterns
     - 380
   * - capture_det / capture_sys / capture_reset
     - 2099 / 125 / 19
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1418855
   * - test time at 40 ns
     - 56.75 ms
   * - solver targets
     - 8535
   * - STIL sha256
     - ``ef4fc67caa8a9b8369038635f5994e03383e174a966dec224e17cde4a457b609``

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
     - 2848
     - 98.53
     - 0
     - 42
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 914
     - 95.08
     - 0
     - 45
     - 0
   * - ``spare``
     - 9450
     - 100.00
     - 1
     - 0
     - 0
   * - ``top``
     - 28896
     - 88.03
     - 0
     - 3455
     - 0
   * - ``u_acs_array``
     - 51922
     - 99.98
     - 0
     - 0
     - 9
   * - ``u_branch_metric``
     - 41152
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16480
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
     - 7432
     - 100.00
     - 4
     - 0
     - 0
   * - ``u_domain_crossing``
     - 548
     - 100.00
     - 11
     - 0
     - 0
   * - ``u_expected_table``
     - 31684
     - 99.99
     - 19
     - 0
     - 3
   * - ``u_input_stage``
     - 3494
     - 100.00
     - 5
     - 0
     - 0
   * - ``u_neighbor_aligner``
     - 9334
     - 97.09
     - 31
     - 271
     - 0
   * - ``u_neighbor_ram0``
     - 310
     - 9.17
     - 0
     - 198
     - 0
   * - ``u_neighbor_ram1``
     - 306
     - 9.22
     - 0
     - 197
     - 0
   * - ``u_output_reversal``
     - 16866
     - 99.97
     - 2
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
   * - ``u_reset_det_reset_branch7091``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7093``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7095``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7097``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7099``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7050``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7052``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7054``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7056``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7058``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7060``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7062``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7064``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7066``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7068``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7070``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7072``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7074``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7076``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7078``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7080``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7082``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7084``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7086``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7088``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7090``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root7100``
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
     - 2026
     - 91.21
     - 24
     - 176
     - 0
   * - ``u_stream_receiver``
     - 3914
     - 100.00
     - 1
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
     - 13942
     - 100.00
     - 15
     - 0
     - 0
   * - ``u_traceback``
     - 6654
     - 83.87
     - 8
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
     - 684
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 684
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
     - 273
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 273
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - clkinv A
     - 196
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - clkinv Y
     - 196
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf A
     - 172
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - buf X
     - 172
     - observed only at SRAM input pins, which the capture frame does not observe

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
   * - ``spare_021_or``
     - A
     - 0
     - DT
     - 398
   * - ``spare_021_or``
     - A
     - 1
     - DT
     - 4
   * - ``spare_021_or``
     - B
     - 0
     - DT
     - 15
   * - ``spare_021_or``
     - B
     - 1
     - DT
     - 4
   * - ``spare_021_or``
     - X
     - 0
     - DT
     - 15
   * - ``spare_021_or``
     - X
     - 1
     - DT
     - 4
   * - ``spare_025_and``
     - A
     - 0
     - DT
     - 4
   * - ``spare_025_and``
     - A
     - 1
     - DT
     - 411
   * - ``spare_025_and``
     - B
     - 0
     - DT
     - 4
   * - ``spare_025_and``
     - B
     - 1
     - DT
     - 385
   * - ``spare_025_and``
     - X
     - 0
     - DT
     - 4
   * - ``spare_025_and``
     - X
     - 1
     - DT
     - 385
   * - ``spare_025_buf``
     - A
     - 0
     - DT
     - 15
   * - ``spare_025_buf``
     - A
     - 1
     - DT
     - 4
   * - ``spare_025_buf``
     - X
     - 0
     - DT
     - 15
   * - ``spare_025_buf``
     - X
     - 1
     - DT
     - 4
   * - ``spare_025_mux``
     - A0
     - 0
     - DT
     - 15
   * - ``spare_025_mux``
     - A0
     - 1
     - DT
     - 9
   * - ``spare_025_mux``
     - A1
     - 0
     - DT
     - 49
   * - ``spare_025_mux``
     - A1
     - 1
     - DT
     - 4
   * - ``spare_025_mux``
     - S
     - 0
     - DT
     - 385
   * - ``spare_025_mux``
     - S
     - 1
     - RE
     - -
   * - ``spare_025_mux``
     - X
     - 0
     - DT
     - 15
   * - ``spare_025_mux``
     - X
     - 1
     - DT
     - 4
   * - ``spare_025_o21ai``
     - A1
     - 0
     - DT
     - 4
   * - ``spare_025_o21ai``
     - A1
     - 1
     - DT
     - 49
   * - ``spare_025_o21ai``
     - A2
     - 0
     - DT
     - 386
   * - ``spare_025_o21ai``
     - A2
     - 1
     - DT
     - 49
   * - ``spare_025_o21ai``
     - B1
     - 0
     - DT
     - 4
   * - ``spare_025_o21ai``
     - B1
     - 1
     - DT
     - 385
   * - ``spare_025_o21ai``
     - Y
     - 0
     - DT
     - 49
   * - ``spare_025_o21ai``
     - Y
     - 1
     - DT
     - 4
   * - ``spare_062_buf``
     - A
     - 0
     - DT
     - 15
   * - ``spare_062_buf``
     - A
     - 1
     - DT
     - 4
   * - ``spare_062_buf``
     - X
     - 0
     - DT
     - 15
   * - ``spare_062_buf``
     - X
     - 1
     - DT
     - 4
