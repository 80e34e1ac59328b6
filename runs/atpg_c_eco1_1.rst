.. Written by scripts/atpg_record.py from the report of run atpg_c_eco1_1.

atpg_c_eco1_1: stuck-at patterns of gimlet_vd_c_eco1
====================================================

Run ``atpg_c_eco1_1`` is ``make GRADE=c ECO=eco1 atpg`` at commit 180a22d, on the final
netlist ``build/c/eco1/flow/final.v`` (sha256 0396f669bf826187), with seed
1 and 4 threads. It took 457 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 192223
     - 159343
   * - DI
     - 43943
     - 40496
   * - UU
     - 4791
     - 3531
   * - TI
     - 2342
     - 2121
   * - RE
     - 118
     - 107
   * - AU
     - 6673
     - 4771
   * - AB
     - 2
     - 2
   * - all
     - 250092
     - 210371
   * - test coverage (%)
     - 97.251
     - 97.667
   * - fault coverage (%)
     - 94.432
     - 94.994

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2288
   * - of which from random patterns
     - 372
   * - capture_det / capture_sys / capture_reset
     - 2155 / 118 / 15
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1447291
   * - test time at 40 ns
     - 57.89 ms
   * - solver targets
     - 9043
   * - STIL sha256
     - ``ff19dcdac8505d4798676dac641689ebe0fb5c36c202ebc68c8b69ef20bbb0dc``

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
     - 3204
     - 99.31
     - 0
     - 22
     - 0
   * - ``port``
     - 702
     - 99.86
     - 0
     - 1
     - 0
   * - ``scan``
     - 590
     - 95.76
     - 0
     - 25
     - 0
   * - ``spare``
     - 6480
     - 100.00
     - 1
     - 0
     - 0
   * - ``top``
     - 32456
     - 88.43
     - 30
     - 3741
     - 1
   * - ``u_acs_array``
     - 51336
     - 100.00
     - 0
     - 0
     - 1
   * - ``u_branch_metric``
     - 40002
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_decision_output``
     - 16486
     - 99.98
     - 6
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
     - 2
     - 98
     - 0
   * - ``u_detector_config``
     - 7372
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_domain_crossing``
     - 550
     - 100.00
     - 4
     - 0
     - 0
   * - ``u_expected_table``
     - 30272
     - 100.00
     - 16
     - 0
     - 0
   * - ``u_input_stage``
     - 3558
     - 100.00
     - 3
     - 0
     - 0
   * - ``u_neighbor_aligner``
     - 9236
     - 97.07
     - 35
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
     - 2
     - 196
     - 0
   * - ``u_output_reversal``
     - 16772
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
   * - ``u_reset_det_reset_branch7408``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7410``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7412``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7414``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7416``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_branch7418``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7355``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7357``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7359``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7361``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7363``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7365``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7367``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7369``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7371``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7373``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7375``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7377``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7379``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7381``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7383``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7385``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7387``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7389``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7391``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7393``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7395``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7397``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7399``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7401``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7403``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7405``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_leaf7407``
     - 4
     - 100.00
     - 0
     - 0
     - 0
   * - ``u_reset_det_reset_root7419``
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
     - 2028
     - 91.06
     - 4
     - 181
     - 0
   * - ``u_stream_receiver``
     - 3914
     - 100.00
     - 1
     - 0
     - 0
   * - ``u_survivor_ram0``
     - 298
     - 9.43
     - 1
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
     - 0
     - 192
     - 0
   * - ``u_survivor_ram3``
     - 298
     - 9.43
     - 2
     - 192
     - 0
   * - ``u_target_adapt``
     - 13446
     - 99.99
     - 1
     - 1
     - 0
   * - ``u_traceback``
     - 6652
     - 84.12
     - 2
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
     - 820
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - inv Y
     - 820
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
     - inv A
     - 234
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - inv Y
     - 234
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf A
     - 196
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - buf X
     - 196
     - no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1
   * - AU
     - ``top``
     - clkinv A
     - 160
     - observed only at SRAM input pins, which the capture frame does not observe
   * - AU
     - ``top``
     - clkinv Y
     - 160
     - observed only at SRAM input pins, which the capture frame does not observe

Spares that the ECO connected
-----------------------------

The ECO took 5 spare cells. Their faults and classes:

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Stuck at
     - Class
     - First pattern
   * - ``spare_047_or``
     - A
     - 0
     - DT
     - 469
   * - ``spare_047_or``
     - A
     - 1
     - DT
     - 9
   * - ``spare_047_or``
     - B
     - 0
     - DT
     - 0
   * - ``spare_047_or``
     - B
     - 1
     - DT
     - 9
   * - ``spare_047_or``
     - X
     - 0
     - DT
     - 0
   * - ``spare_047_or``
     - X
     - 1
     - DT
     - 9
   * - ``spare_056_and``
     - A
     - 0
     - DT
     - 9
   * - ``spare_056_and``
     - A
     - 1
     - DT
     - 394
   * - ``spare_056_and``
     - B
     - 0
     - DT
     - 9
   * - ``spare_056_and``
     - B
     - 1
     - DT
     - 393
   * - ``spare_056_and``
     - X
     - 0
     - DT
     - 9
   * - ``spare_056_and``
     - X
     - 1
     - DT
     - 393
   * - ``spare_056_buf``
     - A
     - 0
     - DT
     - 0
   * - ``spare_056_buf``
     - A
     - 1
     - DT
     - 9
   * - ``spare_056_buf``
     - X
     - 0
     - DT
     - 0
   * - ``spare_056_buf``
     - X
     - 1
     - DT
     - 9
   * - ``spare_056_mux``
     - A0
     - 0
     - DT
     - 30
   * - ``spare_056_mux``
     - A0
     - 1
     - DT
     - 23
   * - ``spare_056_mux``
     - A1
     - 0
     - DT
     - 0
   * - ``spare_056_mux``
     - A1
     - 1
     - DT
     - 9
   * - ``spare_056_mux``
     - S
     - 0
     - DT
     - 382
   * - ``spare_056_mux``
     - S
     - 1
     - RE
     - -
   * - ``spare_056_mux``
     - X
     - 0
     - DT
     - 0
   * - ``spare_056_mux``
     - X
     - 1
     - DT
     - 9
   * - ``spare_056_o21ai``
     - A1
     - 0
     - DT
     - 9
   * - ``spare_056_o21ai``
     - A1
     - 1
     - DT
     - 0
   * - ``spare_056_o21ai``
     - A2
     - 0
     - DT
     - 382
   * - ``spare_056_o21ai``
     - A2
     - 1
     - DT
     - 0
   * - ``spare_056_o21ai``
     - B1
     - 0
     - DT
     - 9
   * - ``spare_056_o21ai``
     - B1
     - 1
     - DT
     - 393
   * - ``spare_056_o21ai``
     - Y
     - 0
     - DT
     - 0
   * - ``spare_056_o21ai``
     - Y
     - 1
     - DT
     - 9
