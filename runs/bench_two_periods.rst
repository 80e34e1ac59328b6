Bench cases at both clk_det periods
===================================

The bench cases serve both grades, ``gimlet_vd`` at 13.157 ns and
``gimlet_vd_84`` at 11.904 ns. This record gives what the model showed when
it was first run at 11.904 ns, the one bench run that failed on the new
cases, and the runs that passed after the fix. The RTL is unchanged.

Cases at 11.904 ns
------------------

With the clk_det period as a parameter of the model, the committed cases of
release 1.0.1 gave the committed pairs at 11.904 ns on eleven runs. In
``long_segment`` the first page is sent one word per line, faster than
clk_sys takes it, and the case waited a fixed number of lines for it. At
11.904 ns the page is ready 15 cycles short of its lead time, so the segment
runs without its neighbor and the pairs differ from cycle 1843 on. The
resets of ten lines last 119.0 ns at 11.904 ns, below the 128 ns minimum.

The generator now runs the model at both periods and stops on a reset
shorter than 128 ns, on a lead-time decision inside its margin, and on
pairs that differ between the periods. Resets last eleven lines, and
``long_segment`` waits until the page is taken at the shorter period.
``lead_sweep`` places each decision at the same distance at both periods.

First bench run
---------------

The first bench run of the new cases, at 13.157 ns on a working copy before
commit b4f1323, failed in ``reset_cross``::

    FAIL  bench        15 of 16 items passed, 17 s
    ERROR at 45939.010 ns: clk_sys cycle 2871: stream word 166 taken while a reset is held
    pairs: 14416 seen, 14416 checked against 14416 lines

The eleventh reset line moved the later parts of the case, and
``rst_sys_n`` (line 3492) then fell at 45938.67 ns, 0.34 ns before the
clk_sys edge at 45939.01 ns, while the bench offered word 166 and
``stream_ready`` was high. The bench reads ``stream_ready`` 1 ns before the
edge, so it counted the word as taken, while the block, whose
``stream_ready`` falls at once with the reset, did not take it. The pairs
all matched. The fault lay in the case, whose reset was placed inside the
bench's reading window, and not in the RTL.

Two changes of the model and the generator followed:

* the model keeps ``stream_ready`` low while ``rst_det_n`` is low, as the
  interface states and the RTL does (it took up to seven words of
  ``reset_cross`` in a clk_det reset before), and notes a reset that falls
  less than 1.5 ns before a clk_sys edge at which a word is offered with
  ``stream_ready`` high, which the generator rejects at both periods.
* ``reset_cross`` counts its eight reset positions from the line after the
  last word of the packet is taken, rather than from the line that offers
  it. A page cut by a clk_det reset, whose outcome is not specified, no
  longer occurs.

The latitude self-check runs the cases at the netlist comparison's clocks
with the same rule. With the 5 to 4 clocks at 13.157 ns the first version of
the fix still left a reset 0.645 ns before such an edge in ``reset_cross``,
so the generator now allows a clk_sys of up to 16.5 ns when it waits for a
packet to be taken.

Runs after the fix
------------------

The runs below are on commit b4f1323 and later, whose RTL is that of
release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Clocks
     - Result
   * - ``build/signoff/bench76``
     - clk_det 13.157 ns, clk_sys 16 ns
     - lock, design and bench pass (16 of 16 items), 152.01 Mb/s
   * - ``build/signoff/bench84``
     - clk_det 11.904 ns, clk_sys 16 ns
     - lock, design and bench pass (16 of 16 items), 168.01 Mb/s
   * - the bench built by those runs, at the comparison's clocks
     - 13.1568 and 16.446 ns; 11.904 and 15.872 ns
     - all twelve runs pass at both
   * - ``make check-no-neighbor``, ``make test-no-neighbor-check``
     - both periods
     - pass; 24 drops traced in ``reset_sys`` at each period
   * - ``python3 -m model.selfcheck --latitude --regenerate``
     - both periods
     - 8 of 8 checks pass

Every run holds the same number of pairs at both periods, for example
71,908 in ``long_segment`` and 14,464 in ``reset_cross``. The netlist
comparison itself was not run, because its netlists are built elsewhere.

Page freed while none is needed
-------------------------------

Counting the reset positions of ``reset_cross`` from the line after the last
word is taken also removed the page through which the run caught mutant 24 of
the first draw, a page that arrived in bank 1 while no page was needed and
whose segment the configuration sent again then named. The mutant survived
(see Mutant survivors).
The run now ends with ``rst_sys_n`` and two copies of page 0 of the next
segment, one in each bank, handed over before the configuration that numbers
that segment. The specification frees both unread, so the segment runs
without its neighbor, and the generator checks that both are freed as they
arrive at both periods. ``reset_cross`` grows to 34,793 cycles and 14,764
pairs at both periods, and the other eleven runs are unchanged.

.. list-table::
   :header-rows: 1

   * - Run on commit f667e5c
     - Result
   * - ``build/signoff/bench76``
     - lock, design and bench pass (16 of 16 items), 152.01 Mb/s
   * - ``build/signoff/bench84``
     - lock, design and bench pass (16 of 16 items), 168.01 Mb/s
   * - ``build/signoff/mut76`` (mutants and coverage)
     - 29 of 30 and 17 of 20 caught, mutant 24 by ``reset_cross``; lines
       100 %, branches 99.6 %
   * - ``make check-no-neighbor-both``
     - pass at both periods
   * - ``python3 -m model.selfcheck``, and with ``--latitude --regenerate``
     - 5 of 5 and 8 of 8 checks pass

The netlist comparison and the gate-level simulation were not run for this
change.
