Design review
=============

The plan was reviewed against the statement of work before the RTL was
written, and again by a second reading of the plan. Each finding below gives
the failing case, its severity, the change that the specification made, and
the bench run or flow step that covers it. Bench runs are named by their
``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A crossing resolves one cycle apart in the IHP and sky130 netlists, so a
       configuration or a page near a segment start changes up to a whole
       segment of decisions.
     - critical
     - Configurations and pages take effect only after a 32-cycle lead time;
       the interface document gives both outcomes inside a 4-cycle window.
     - ``lead_sweep``; the netlist comparison script (IHP synthesized against
       sky130 routed)
   * - DR2
     - A late page of segment S is taken by segment S+1, and every later
       segment pairs with the wrong neighbor bits without a flag.
     - major
     - Pages are tagged with segment and page number; older pages are freed
       unread and newer ones wait.
     - ``pages``
   * - DR3
     - A segment longer than one bank wraps and reuses its first neighbor
       bits.
     - major
     - Pages alternate between the banks within a segment; a page missing at
       its first step gives s_N = 0 and the flag for the rest of the segment.
     - ``long_segment``
   * - DR4
     - The first neighbor word is read after it is needed; some offsets need
       two words.
     - major
     - A page is ready only when the three words from its first position are
       prefetched and captured.
     - ``pages`` (offsets 0, 1, 2, 31, 32)
   * - DR5
     - In a sample gap the output registers hold a pair with
       ``decision_valid`` high, and it is taken twice.
     - major
     - ``decision_valid`` and ``decision_start`` are registered every cycle.
     - ``gaps`` (the bench rejects duplicate and missing pairs)
   * - DR6
     - After reset the traceback and delay lines read unwritten memory and
       corrupt the taps.
     - major
     - Pairs, delay reads and history count as valid only once written; taps
       adapt only on valid pairs.
     - gate simulation from random and all-ones memory (sign-off); the
       four-state reset simulation
   * - DR7
     - A clk_sys reset frees a bank that clk_det still reads.
     - major
     - A link handshake drops both banks in clk_det before clk_sys writes
       again.
     - ``reset_sys``, ``reset_det``
   * - DR8
     - Pass-through beats and the first ``sample_start`` after reset are lost.
     - major
     - The bus stages have no reset; the interface document states the first
       accepted cycle of each port.
     - ``reset_det``; the bus check in every run
   * - DR9
     - In shift mode the two clocks were asynchronous, so a lockup latch
       between domains was not timed.
     - major
     - Both clock ports come from one test clock in ``shift``.
     - shift-mode timing; the scan shift simulation
   * - DR10
     - The branch-metric and ACS fence started too dense to route on met1 to
       met4.
     - major
     - The fence is sized from the trial synthesis to start at 55 % or less.
     - placement run and congestion map in ``runs/``
   * - DR11
     - The outline formula left out the taps.
     - minor
     - Taps are counted as 1.6 % of the free row area.
     - the floorplan check in CI
   * - DR12
     - The delay-line write stage was not derived.
     - minor
     - Samples are written in step k + 7 and read in step k + 1030, 1023
       steps later.
     - assertion in ``sample_delay``
   * - R2.1
     - Padding samples after a burst, and pairs of the previous channel, train
       newly loaded taps.
     - major
     - ``segment_length`` marks padding, which never trains; loaded taps
       suspend adaptation until the pair of their own ``sample_start``.
     - ``config``
   * - R2.2
     - Two reads in consecutive steps followed by a gap overwrite the first
       captured word before it is used.
     - major
     - Two capture registers per traceback bank and delay line, chosen by the
       parity of the reading step.
     - ``gaps``
   * - R2.3
     - After a reset of one domain the segment numbers of the two sides no
       longer match, and wrong neighbor data is used without a flag.
     - major
     - The segment number is unknown after either reset until a configuration
       with ``set_segment``; pages are freed until then.
     - ``reset_sys``, ``reset_det``
   * - R2.4
     - A clk_sys reset during a configuration transfer loads a mixture of old
       and cleared bits.
     - major
     - The configuration is pending in clk_det for 32 cycles and is dropped
       when clk_det sees the link drop, within 3 cycles.
     - ``reset_cross``
   * - R2.5
     - Page prefetch and reset handshakes wait for samples, so a page handed
       over in a gap, or configuration loaded before samples, never completes.
     - major
     - Handover, prefetch, configuration capture and handshakes run in every
       clk_det cycle; lead times are counted in cycles.
     - ``idle_start``
   * - R2.6
     - clk_det sees a clk_sys reset one cycle after the start that commits a
       pending configuration. "Seen before it takes effect" allows either
       outcome, and the model and the RTL could differ by that cycle.
     - minor
     - The specification names the commit edge, the edge that takes the
       start from the port, and the cycle in which clk_det sees the reset. A
       drop seen in the cycle after that edge leaves the configuration in
       effect.
     - ``reset_sys`` (drop seen one cycle before, in and after that cycle)
   * - R2.7
     - After a reset of clk_det, clk_sys takes a configuration header in the
       cycle in which it sends its last configuration again. The new word 1
       overwrites the held word before clk_det captures it, and when the new
       packet pauses, a start loads the new hA with the old other fields.
     - major
     - ``stream_ready`` is now held low in the cycle in which the link
       returns (``stream_receiver``), so no header is taken before the
       configuration sent again is acknowledged. The interface gives this
       order as fixed, and the model follows it.
     - ``reset_order``
   * - R2.8
     - The die of the first full pass was 2359.80 x 1972.00 um, 1.197 to 1,
       because its x and y margins differed (10.12 and 10.88 um), while the
       hand-off abstract is the die and the outline is asked for at 1.2 to 1.
     - minor
     - The margins are whole rows above and below and whole sites beside the
       unchanged core, chosen for 1.2 to 1: 10.88 and 13.34 um, a die of
       2366.24 x 1972.00 um (1.19992 to 1).
     - floorplan check (die and core ratio to 0.1 %)
   * - R2.9
     - The delay-line age assertion fires in an RTL simulation that starts
       from all ones before the first reset.
     - minor
     - The assertion is enabled from the end of the first reset on and never
       disabled after it. No change of the specification.
     - every bench run; ``make test-delay-age-check``
   * - R2.10
     - Samples keep flowing through a clk_sys reset in mid-segment. The RTL
       sets ``decision_no_neighbor`` from the step held in the cycle in which
       clk_det sees the link drop, and its s_N is zero from that same step;
       the reference model dropped the neighbor one sample later, so it
       expected the flag one pair late. The specification named no step,
       and every bench case paused the samples around the reset, so no run
       checked the flag there (listed as a weakness of release 1.0).
     - major
     - The specification names the step (Segments): the step in the drop
       cycle, or the first step after it, so the first flagged pair is the
       one of the first sample taken at the second clk_det edge after
       ``rst_sys_n`` falls or later; the interface repeats it. The model
       follows the rule, and the generator no longer pauses the samples.
       The RTL already set the flag on exactly the steps whose s_N it
       zeroed; it is unchanged.
     - ``reset_sys`` (the drop on ten consecutive cycles without and with
       gaps, and at the first step of page 1); ``make check-no-neighbor``;
       ``make test-no-neighbor-check``
