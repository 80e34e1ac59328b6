First sign-off runs of the 84 MHz grade
=======================================

``signoff_84_1``
----------------

The first whole sign-off of ``gimlet_vd_84`` ran on the layout of the
released RTL with the grade's constraints and the pins placed from the
release 1.0.1 list (commit c57c277, ``make GRADE=84 finish``), before the
bench cases were regenerated for both periods::

    FAIL  bench        15 of 16 items passed, 27 s
            fail run/test=long_segment: BENCH FAIL, after: case long_segment: 73757 cycles
    ERROR coverage     1 of 2 items passed, 32 s
    ERROR mutants      0 of 1 items passed, 32 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 931 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gimlet_vd_84: run once with --record, and commit it
    SIGNOFF FAIL gimlet_vd_84 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

``long_segment`` failed as the model had foretold: its first page was
scheduled in clk_det lines for 76 MHz and is ready too late at 11.904 ns, so
the segment runs without its neighbor from cycle 1843 on. Coverage, mutants
and gate simulation need every run to pass, so they failed with it. The
cases were then regenerated to serve both periods
(``runs/bench_two_periods.rst``). Every layout check passed: setup +0.822 ns
at ss (``sample_valid`` into a cross-tap accumulator), hold +0.123 ns at ff,
DRC and LVS clean, 0.42 % worst static IR drop (an estimate).

``signoff_84_2``
----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 4f6a047 built and signed
both grades one after the other. ``gimlet_vd_84`` ended in SIGNOFF PASS, 29
checks passed, with every own check passing, but its floorplan log shows
that the layout read ``build/synth/gimlet_vd.v``, the netlist synthesized
for 13.157 ns::

    read build/synth/gimlet_vd.v
    outline: standard cells C = 314066 um2, macros M = 1738474 um2

The Makefile exports the layout's netlist to the layout scripts and gave it
only as a default, so the second grade's make, called from the first
grade's, kept the first grade's value. Sign-off did not see it, since the
netlist of the 76 MHz synthesis is equal to the same RTL and its layout met
the grade's constraints (setup +0.450 ns). The netlist is now set from the
grade's synthesis folder, and the grade was signed off again as
``signoff_84_3``.
