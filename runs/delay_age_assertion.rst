Delay-line age assertion
========================

``sample_delay`` asserts two properties of the delay lines: writes run through
the addresses in order (``write_order``), and each read finds its address
written exactly 1023 steps before (``read_age``). This record covers the only
RTL change since the freeze, which changes when these properties are checked
and nothing that synthesis sees.

Cause
-----

In a Verilator simulation that starts from all ones (``+verilator+rand+reset+1``)
every one of the twelve bench runs stopped at the first step clock, before
any reset::

    %Error: sample_delay.sv:139: Assertion failed in gimlet_vd_tb.dut.u_sample_delay: 'assert' failed.

From all ones ``step``, ``dl_wr_en`` and ``dl_rd_en`` are high and the
addresses hold 1023, so both properties see arbitrary history. The sign-off
runs start the RTL from zeros, and the netlists carry no assertions, so
sign-off never showed it.

Fix
---

Two simulation-only flags now enable both properties from the end of the
first reset on. ``reset_seen`` is set at a clk_det edge with ``rst_n`` low,
and ``age_checked`` at a later edge with ``rst_n`` high. Neither is ever
cleared, and both start at 0 from their declarations, so an unknown or all-ones
start does not enable them. They load only the properties, which synthesis
drops, so synthesis removes the flags too. It warns that their start values
are not held by cells, which does not matter here.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - RTL from all ones, 12 runs (Verilator)
     - 12 stop on ``read_age`` before reset
     - 12 pass
   * - RTL from random values, 12 runs (Verilator, ``+verilator+rand+reset+2``)
     - 12 pass with seed 1
     - 12 pass with seeds 1 and 3
   * - ``make synth``
     - 25,132 cells, 5,014 registers
     - the same netlist, byte for byte
   * - ``make check-reset-x`` (four states from unknown)
     - pass
     - pass
   * - ``make test-delay-age-check``
     - none
     - pass, ``read_age`` fires 710 times on the broken copy

The four-state reset check passed before the fix as well, because an unknown
antecedent does not fire a property, so it does not show the difference.

Own test
--------

``make test-delay-age-check`` copies the RTL, applies
``tests/delay_age/write_k6.patch`` and runs the bench's ``reset_det`` case on
the intact and on the broken copy in the simulator. The patch writes sample k
at address k mod 1024 in step k + 6 instead of k + 7, while the read stays in
step k + 1030, which is the case that the specification's section on delay
lines names. The test passes only when the intact RTL passes the run and
``read_age`` is reported at its own line of the broken copy. On the broken copy that run still ends in BENCH PASS, so the assertion is
the only check in it that sees the fault.
