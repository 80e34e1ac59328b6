SRAM edge assertions
====================

Release 1.2 gates each SRAM port clock in ``sram_2p``. The gate is enabled
by the port enable or by that enable registered on the free port clock, so
the macro gets an edge in the access cycle and a deselected edge in the
cycle after it. ``edge_check`` asserts this rule at every port
(``u_wr_edges`` and ``u_rd_edges`` in each wrapper). It also asserts at each
SRAM capture register (``u_capture_edges`` in ``traceback``,
``sample_delay`` and ``neighbor_aligner``) that the register is clocked
exactly at the edge after a read of its bank. This record shows both
assertions failing on broken copies of the RTL, and whether the bench sees
the same faults without them.

Own test
--------

``make test-sram-gate-check`` copies the RTL twice, breaks each copy with a
patch from ``tests/sram_gate/`` and runs the bench's ``idle_start`` case in
the simulator at 13.157 ns on the intact RTL and on both copies. That run is
the shortest of the bench (5,414 clk_det cycles). It writes and reads all
eight macros, both neighbor banks included. The test passes only when the
intact RTL passes with no edge assertion, and each copy fails with the
assertion firing at the instances of its fault and at no other instance.
The whole test takes about 2 s, so ``make ci`` runs it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Instances that must fire
   * - ``access_edges_only.patch``
     - every port gate of the sky130 wrapper enabled by the port enable
       alone, so the deselected edge after an access is lost (the case of
       design review PR2)
     - ``u_wr_edges`` and ``u_rd_edges`` of all eight wrappers, 16 instances
   * - ``capture_late.patch``
     - the capture enable of ``traceback`` slot 0 (survivor bank 0, even
       addresses) registered once more, so that register is clocked one
       edge late (the case of design review PR3)
     - ``u_traceback.g_capture[0].u_capture_edges``

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Edge assertions fired
     - Bench verdict
     - Wrong pairs found by the bench
   * - intact
     - 0
     - BENCH PASS
     - 0 of 2,008
   * - ``access_edges_only``
     - 186, at all 16 port instances
     - BENCH PASS
     - 0 of 2,008
   * - ``capture_late``
     - 1,500, at slot 0 only
     - BENCH FAIL
     - 179 of 1,829 checked

The simulator reports each failure with its scope::

    ERROR: .../access_edges_only/rtl/edge_check.sv:49: edge_check: 0 gated edges where 1 was due
           Time: 82350102  Scope: gimlet_vd_tb.dut.u_neighbor_ram0.u_wr_edges.edge_rule
    ERROR: .../capture_late/rtl/edge_check.sv:49: edge_check: 1 gated edges where 0 was due
           Time: 234063030  Scope: gimlet_vd_tb.dut.u_traceback.g_capture[0].u_capture_edges.edge_rule

On the gate copy the count follows the gaps between accesses. The neighbor
banks fire most (23 and 25 writes, 32 and 65 reads) because they are
accessed in short bursts, and the survivor banks fire 3 to 7 times per port.
The delay lines are accessed in almost every step and fire only once or
twice per port. On the capture copy every read of slot 0 gives two
failures, the missing edge and the late one (750 of each).

Faults that only the assertions see
-----------------------------------

The bench passes the gate copy. The kit's Verilog model of the macro
latches its chip select at the rising edge and does nothing more while the
clock rests, so the open row that the lost deselected edge leaves in the
silicon has no effect in simulation. The wrapper assertion is therefore the
only check in the bench that sees this fault. Sign-off's bench build, with
its own options and the gate copy in place of the wrapper, stops at the
first failure of the same run, so sign-off fails such a change too::

    [82350000] %Error: edge_check.sv:49: Assertion failed in gimlet_vd_tb.dut.u_neighbor_ram0.u_wr_edges.edge_rule: edge_check: 0 gated edges where 1 was due

The mutant check of sign-off reaches the same blind spot. It simulates the
RTL without assertions, and in the second draw it drew
``u_survivor_ram1.wr_en_last`` inverted, which drops the deselected edge
after every write of that bank. It set that mutant aside by its rule for a
change that touches only a RAM's pins while idle (``runs/mutants.rst``).
``access_edges_only.patch`` is the failing copy that stands for it.

The bench fails the capture copy on its own, because the model turns the
read data unknown just after the deselected edge, and the late capture
takes that unknown or the next word. The assertion first fires 23.4 us
into the run, near clk_det cycle 1,780.
The first wrong pair leaves the block at cycle 3,401.

Not checked
-----------

The test runs at 13.157 ns on the RTL only. Both assertions also run in
every bench run of both grades through sign-off, and the bench check passed
at 13.157 ns and at 11.904 ns on the intact RTL with none firing. The
capture copy was not run in sign-off's bench build. The IHP wrapper carries
the same gates and assertions, and no failing copy of it was built. The
capture assertions of ``sample_delay`` and ``neighbor_aligner`` were not
shown failing. They share ``edge_check`` and its parameters with the slot
that was.
