.. Written by scripts/atpg_record.py from the report of run atpg_c_1.

atpg_c_1: stuck-at patterns of gimlet_vd_c
==========================================

Run ``atpg_c_1`` is ``make GRADE=c atpg`` at commit 180a22d (from the working tree just before it, whose generator and make rules it holds unchanged), on the final
netlist ``build/c/flow/final.v`` (sha256 ef8d97251b3f64b7), with seed
1 and 4 threads. It took 398 s.

Faults by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Uncollapsed
     - Collapsed
   * - DT
     - 192186
     - 159313
   * - DI
     - 43943
     - 40496
   * - UU
     - 4812
     - 3546
   * - TI
     - 2353
     - 2131
   * - RE
     - 117
     - 106
   * - AU
     - 6673
     - 4771
   * - AB
     - 8
     - 8
   * - all
     - 250092
     - 210371
   * - test coverage (%)
     - 97.248
     - 97.664
   * - fault coverage (%)
     - 94.417
     - 94.979

Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage
(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 2277
   * - of which from random patterns
     - 372
   * - capture_det / capture_sys / capture_reset
     - 2140 / 122 / 15
   * - chains, longest chain
     - 8, 629 flops
   * - vectors, chain test included
     - 1440339
   * - test time at 40 ns
     - 57.61 ms
   * - solver targets
     - 9029
   * - STIL sha256
     - ``e5ddb53cfebc8bf16297f48f00c80286a5e7078f4fbc628a00b76e0f34d397cc``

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
     - n/a
     - 0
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
     - 99.99
     - 0
     - 0
     - 7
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
