Stream and reset repairs (stream_reset_0)
=========================================

Three defects of the released RTL were mended together on all seven
levels (design review RS1 to RS3). Each has a test that fails on the RTL of
release 1.5 and passes on the mended RTL. The mended RTL is in commit
47852f9, from which release 1.6 was built.

Numbering after a reset of clk_det
----------------------------------

After a reset of clk_det alone, clk_sys sent its last configuration again
with its ``set_segment``, so clk_det restored the number that this
configuration had given its first segment, a number the segment count had
already passed. ``stream_receiver`` now keeps ``shadow_numbered``, which
every clk_sys edge with the link down clears and a configuration header
taken with the link up sets, and sends ``set_segment`` ANDed with it. The
number stays unknown until the host sends a configuration with
``set_segment``.

The bench run ``reset_renumber`` holds the former ``reset_det`` sequence
and then the case of the defect: segments 2608 to 2621 of length 330,
650 steps apart, page 0 of each sent ahead, ``rst_det_n`` low alone for 11
lines 250 steps into 2610, the buffer manager numbering on, and the host's
configuration with ``set_segment`` numbering 2620. The channel is noise-free
and equal to the loaded taps, with cross-track taps 30, 16 and 4, since with
the usual 12, 6 and 2 a wrong page changed no decision. The generator stops
unless every pair with ``decision_no_neighbor`` low equals the pair sent and
every pair from the reset to 2620 is flagged; it refuses three bad variants
of the case (``renumber_behind``, ``renumber_early``, ``det_reset_at_edge``).
The bench allows twelve runs and all twelve were in use, so
``reset_renumber`` runs in place of ``reset_det``.

.. list-table::
   :header-rows: 1

   * - Bench, ``gimlet_vd``
     - Release 1.5 RTL
     - Mended RTL
   * - ``reset_renumber``
     - FAIL, 5,183 pairs, first at cycle 3,313
     - pass
   * - ``reset_cross``
     - FAIL, 2,302 pairs, first at cycle 8,018
     - pass
   * - ``reset_order``
     - FAIL, 1,212 pairs, first at cycle 3,301
     - pass
   * - other nine runs
     - pass
     - pass

On the release 1.5 RTL the buffer manager's segment 2616 was numbered 2612
and took the page sent for 2612. From cycle 13,527 on, 2,600 pairs had the
flag low before 2620, and 195 of them differed from the transmitted bits,
the first at cycle 13,532, 28 to 36 in each of the segments 2616 to 2621.
On the mended RTL, 5,850 pairs are flagged from the reset to 2620, the
first pair of 2620 (cycle 16,127) has its neighbor, and the 1,504 pairs with
the flag low all equal the pairs sent. The bench passes 16 of 16 items on
``gimlet_vd``, ``gimlet_vd_84``, ``gimlet_vd_c``, ``gimlet_vd_m`` and the
patched ``gimlet_vd_eco1``. ``reset_cross`` and ``reset_order`` differ from
their former expected pairs only in the flag: segments after a reset of
clk_det no longer get a neighbor from a restored number.

stream_ready and rst_det_n
--------------------------

``rst_det_n`` and ``rst_sys_n`` were ANDed into ``u_reset_stream``, a clk_sys
reset synchronizer that cleared ``stream_ready`` asynchronously, while the
registers that a transfer loads are reset by ``rst_sys_n`` alone. The
synchronizer is removed, ``stream_ready`` is cleared by the clk_sys reset
alone, and a reset of clk_det reaches it through the link handshake's
synchronizer. In the RTL a word is taken at the first three clk_sys edges
after ``rst_det_n`` falls and never at the fourth, at all 16 offsets from
0.5 to 15.5 ns before an edge; the locked testbench allows four.

``make check-reset-domains`` traces every register's asynchronous pins on the
synthesized netlist through combinational cells and synchronizer stages to
the ports.

.. list-table::
   :header-rows: 1

   * - ``check-reset-domains``
     - Release 1.5 RTL
     - Mended RTL
   * - ``gimlet_vd``, ``gimlet_vd_m``
     - FAIL: ``u_reset_stream.stage1``, ``u_reset_stream.stage2`` and
       ``u_stream_receiver.stream_ready``, all on clk_sys, reached by
       ``rst_det_n``
     - PASS; on ``gimlet_vd`` 5,037 registers, 1,877 with an asynchronous
       pin (1,828 on clk_det, 49 on clk_sys)
   * - other five levels
     - not run
     - PASS

``make test-reset-domains-check`` crosses ``stream_ready`` to ``rst_det_n``
and ``decision_valid`` to ``rst_sys_n`` in a copy of the netlist and must see
both named, and must refuse a copy with an unknown cell and one with a
register's clock pin tied low.

Assertions in scan test
-----------------------

``edge_rule``, ``write_order``, ``read_age``, both ``queue_room`` assertions
and the SRAM wrappers' ``no_same_address`` now judge only while ``scan_en``
and ``scan_mode`` are low, and after test mode only from the end of the next
reset with both low. The sky130 netlist of ``gimlet_vd`` is byte for byte
the one before this change (sha256 beginning 4a325f97); the IHP netlist has
the same cells, with two clock gates' SCE pins on other, equivalent
``scan_en`` buffers.

``make check-scan-assertions`` runs 1,700 clk_det cycles of the ``pages``
case, then 1,463 tester vectors (34 ``load_unload``, 15 ``capture_det``, 15
``capture_sys``, 3 ``capture_reset``), a functional reset and the same 1,700
cycles again. The delay-line age property fails only when a read looks back
over more than 1,023 shift pulses after a capture, so the run is longer than
the issue's 700 cycles.

.. list-table::
   :header-rows: 1

   * - ``check-scan-assertions``
     - Release 1.5 RTL
     - Mended RTL
   * - ``gimlet_vd``
     - FAIL at 14 places, 14,627 failures, all in test mode: ``edge_rule``
       at the 8 capture checkers of ``traceback``, 2 of ``sample_delay`` and
       2 of ``neighbor_aligner`` from the first shift pulse (22,446 ns),
       ``write_order`` 16 times and ``read_age`` 59 times
     - PASS
   * - other six levels
     - not run
     - PASS

``make test-scan-assertions-check`` must see the check fail at those 14
places on a copy without the test-mode terms, and on two functionally broken
copies must see ``read_age`` and a ``traceback`` ``edge_rule`` fire as often
after test mode as before it and never inside it (203 and 512 times).

Layout
------

Function sign-off of ``gimlet_vd`` on the mended RTL (lock, design, bench,
mutants, coverage) passed every item. A layout of ``gimlet_vd`` and
``gimlet_vd_m`` from the mended RTL in the
working build (``make finish``, then sign-off's timing, crossings, sdc,
constrained, exceptions, clocks and electrical checks) passed every item:
worst setup at ss +1.351 and +0.775 ns, hold at ff +0.122 and +0.064 ns.
Release 1.6 then rebuilt all seven levels (``runs/release_1.6.rst``).

Not covered
-----------

- ``reset_cross`` now flags every pair after each reset of clk_det, so it
  no longer runs a neighbor page after such a reset, and ``reset_order`` can
  no longer show the order of a page against the configuration sent
  again, since that page is freed either way. No run was added for them.
- The former ``reset_det`` run is no longer a bench run of its own; its
  sequence is the first part of ``reset_renumber``.
