No-neighbor flag after a link drop
==================================

Release 1.0 listed a weakness: when the link drops in the middle of a segment
while samples flow, the RTL set ``decision_no_neighbor`` one pair earlier
than the reference model, the specification named no step, and every bench
case paused the samples around the reset. This record traces the step in the
RTL and in the model, gives the rule that the specification now states, and
the runs that check it. The RTL is unchanged: its flag was set on exactly the
steps whose s_N it zeroed, and the model was one sample late. Design review
R2.10 holds the finding.

Trace in the RTL
----------------

``rst_sys_n`` clears the alive flag of clk_sys at once. clk_det takes it
through a two-stage synchronizer (``domain_crossing``), so ``link_up_det`` is
low first in the cycle that ends at the third clk_det edge after
``rst_sys_n`` falls, the drop cycle.

* Step in the drop cycle. In ``neighbor_aligner`` the step's neighbor use,
  ``nb_step``, is ``link_up`` and the bank state, so it is 0 in that cycle.
  The input stage's s_N controls follow it in the same cycle:
  ``nbit_ok[0] = nb_step & data_step`` and ``hist_use = nb_step & ~seg_start``
  are both 0, so s_N of the sample in the input registers, the step of the
  drop cycle, is zero (n(k), n(k-1) and n(k-2) all drop out). In that step
  ``ev_nn_rise = step & ~seg_start & ~nb_step & ~nn_last`` queues a
  no-neighbor event under that step's sample index; ``decision_output``
  sets the flag from the pair with that index on, until the next start. A
  start in the drop cycle gets ``start_has_nb = 0`` and queues
  ``ev_start_nn`` instead.
* Gap in the drop cycle. The edge that ends it clears ``cur_valid`` (link
  low), so the next step has ``nb_step = 0`` whatever the link does by then,
  and the same event is queued there.

So the first step that runs with s_N = 0 and the first pair that carries the
flag belong to the same sample: the one that the input registers hold in the
drop cycle, or the first one after it. That sample was taken from the port at
the second clk_det edge after ``rst_sys_n`` fell, or at a later edge.

Trace in the model
------------------

The model works on the lines of a case: a line is the cycle in which a sample
is on the port, and its step is the cycle of the next line. It applied the
link of line n before it captured the sample of line n, so a drop seen in
the cycle of line n took the neighbor from the sample of line n on, one
sample after the step of the drop cycle (the sample of line n - 1). With a
gap on line n - 1 both gave the same sample, which is why cases that paused
the samples agreed. The model now looks one line ahead when it captures a
sample (``link_drop_next``): a drop seen in the next cycle takes the
neighbor from this step on, and no page is judged or switched at that step.
The configuration commit keeps the link of the start's own line, as the
specification's commit edge asks.

Rule in the specification
-------------------------

Specification, Segments: the first step that runs without neighbor data is
the step in the drop cycle when that cycle is a step, and otherwise the first
step after it; it is the step of the first sample taken from the port at the
second clk_det edge after ``rst_sys_n`` falls or later. Its s_N is zero, and
its pair, sample j, is the first with ``decision_no_neighbor`` set; it shows
in the cycle after the edge that ends step j + 1032. The interface document
repeats the relation at the decision port and in the table of resets.

Bench
-----

``reset_sys`` now keeps samples flowing through every clk_sys reset in
mid-segment, 24 drops while a segment has its neighbor: the three earlier
cases (mid-segment, mid-packet, during a configuration transfer), then ten
segments with the drop on ten consecutive clk_det cycles against the steps
with one sample per cycle, ten more with gaps of 1 to 3 cycles around the
drop, and one segment of 15,660 steps whose drop comes in the cycle of the
first step on page 1. The generator names each drop line and, by the rule
above, the step from which the segment loses its neighbor; it fails when the
model differs (``check_drops`` and the segment expectations). The bench
compares every pair's decisions and flags bit-exactly with the model.

``make check-no-neighbor`` runs the bench with a probe (``tests/no_neighbor``)
on the RTL over all twelve bench runs. At every step the probe records
whether the input stage subtracts any neighbor term, checks each pair's
``decision_no_neighbor`` against its own step and the pair's cycle against
step + 1032, and traces each drop seen while a segment has its neighbor.
Run at commit 074144c: all twelve runs BENCH PASS and PROBE PASS; the 24
drops of ``reset_sys``:

.. list-table::
   :header-rows: 1

   * - Drop cycle
     - Kind
     - First sample without neighbor
     - Its step cycle
     - Its pair's cycle
   * - 1066
     - step
     - 699
     - 1066
     - 2099
   * - 3370
     - step
     - 3003
     - 3370
     - 4403
   * - 4473
     - step
     - 4106
     - 4473
     - 5506
   * - 6908 to 14495 (8 drops)
     - step
     - 6275 to 11684
     - the drop cycle
     - 8417 to 16075
   * - 15357
     - step
     - 12277
     - 15357
     - 16919
   * - 16239
     - gap
     - 12878
     - 16240
     - 17789
   * - 17091
     - step
     - 13478
     - 17091
     - 18636
   * - 17961
     - gap
     - 14079
     - 17962
     - 19502
   * - 18809
     - step
     - 14679
     - 18809
     - 20359
   * - 19675
     - step
     - 15280
     - 19675
     - 21241
   * - 20533
     - gap
     - 15881
     - 20536
     - 22073
   * - 21415
     - gap
     - 16481
     - 21417
     - 22920
   * - 22247
     - gap
     - 17081
     - 22248
     - 24727
   * - 23095
     - step
     - 17681
     - 23095
     - 25327
   * - 40014 (page boundary)
     - step
     - 33401
     - 40014
     - 41267

In each, ``rst_sys_n`` fell three clk_det edges before the end of the drop
cycle, the step before the first one without neighbor had its neighbor term,
and the pair is the first flagged one. The full lines are in
``build/verify/no_neighbor/trace.txt``.

``make test-no-neighbor-check`` writes the flowing-drop cases alone (run
``flowing_drops`` of the generator, 21 drops, 35,146 cycles) and runs them
on the intact RTL and on two copies that are wrong on purpose. Run at commit
074144c:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Probe
   * - intact
     - BENCH PASS
     - PROBE PASS, 21 drops traced
   * - flag one pair late (``late_flag.patch``)
     - BENCH FAIL, 21 errors; the 20 that it prints differ only in
       ``decision_no_neighbor``
     - PROBE FAIL, 42 misses
   * - flag one pair early (``early_flag.patch``)
     - BENCH FAIL, 21 errors; the 20 that it prints differ only in
       ``decision_no_neighbor``
     - PROBE FAIL, 21 misses

A one-off run that is not kept, on the first version of the new cases with
the generator's rule check switched off and the model of release 1.0, showed
the original difference: 18 errors, each a pair that the RTL flagged and the
model did not, one pair before the model's first flagged pair. The other
drops of that version came in gaps or on a page that was not used.

Mutants and coverage were run again on commit 074144c: both draws give the
figures of release 1.0 with the same survivors (``runs/mutants.rst``), and
coverage is 100 % of lines and 99.6 % of branches.

What this does not cover
------------------------

* The probe reads nets inside the block, so it runs on the RTL only; the
  netlists are held to the same pairs through the bench and the IHP against
  sky130 comparison.
* A ``rst_sys_n`` that falls within the synchronizer's setup time of a
  clk_det edge may be seen one edge later. The bench drives resets 1 ns
  after a clk_det edge, so no run shows that case.
* A clk_det reset empties the pipeline and is not a link drop for the flag;
  its pairs restart after the reset as the interface document gives.
