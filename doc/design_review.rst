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
     - ``reset_sys``, ``reset_renumber``
   * - DR8
     - Pass-through beats and the first ``sample_start`` after reset are lost.
     - major
     - The bus stages have no reset; the interface document states the first
       accepted cycle of each port.
     - ``reset_renumber``; the bus check in every run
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
       with ``set_segment``; pages are freed until then. A configuration
       keeps its ``set_segment`` only when the link stays up in clk_sys from
       its header to its send, so the configuration sent again after a reset
       of clk_det sets no number.
     - ``reset_sys``, ``reset_renumber`` (decisions against the transmitted
       bits after a reset of clk_det)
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

84 MHz grade
------------

The plan of the grade ``gimlet_vd_84`` was reviewed once, by reading it
against the released project. Each finding below changed the plan before the
grade was built.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - The generated cases hold each reset ten clk_det lines, 131.6 ns at
       76 MHz but 119.0 ns at 84 MHz, below the 128 ns minimum, so the reset
       runs at 84 MHz test resets out of specification and never the real
       minimum.
     - major
     - Every generated reset lasts eleven lines (130.9 ns at 84 MHz,
       144.7 ns at 76 MHz). The interface gives the minimum in clk_det
       cycles for each grade, and the generator fails on a reset shorter
       than 128 ns at the period that it is run for.
     - ``reset_det``, ``reset_sys``, ``reset_order`` and ``reset_cross`` at
       both periods on the RTL and the netlists (``signoff_8``,
       ``signoff_84_4``); the generator's short-reset test
   * - SG2
     - The plan's fix for the ACS recursion at 84 MHz, a carry-save compare,
       was already in ``acs_cell``, so the grade had no fix for its main
       known risk (about -0.40 ns expected).
     - major
     - A carry-select add and compare was planned, to be made only if the
       grade's limiting paths show the recursion short, and then proven
       equal to release 1.0.1's RTL.
     - ``place_84_0`` and ``signoff_84_4``: the recursion meets 84 MHz with
       the released RTL, so the RTL is unchanged and no proof is needed
   * - SG3
     - The crossings are bounded by one clk_det period of 13.157 ns. The
       worst ``func`` setup path of release 1.0.1, ``scan_in[0]`` into
       clk_sys at +0.688 ns, lies under that bound; scaled to 11.904 ns it
       drops to about -0.57 ns, and with the bound left at 13.157 ns
       crossing words could settle after their flag.
     - major
     - The bound is the grade's period, read from ``DET_PERIOD`` by the
       constraints, and the scan ports' ``func`` budget is half the period
       rounded up to 0.1 ns (6.0 ns at 84 MHz). The grade's configuration
       bounds the longest set_max_delay at 11.904 ns.
     - sign-off figure ``max_delays_ns`` = 11.904 and ``func`` setup at ss
       in ``signoff_84_4``; ``place_84_0``
   * - SG4
     - Pins were placed in regions derived from the macro boxes, so a moved
       macro or a changed netlist moves pins, and a grade with moved pins
       still passes sign-off but no longer fits the SoC.
     - major
     - Every pin of both grades is placed from ``flow/release_pins.csv``,
       generated from release 1.0.1's final DEF, and the floorplan check
       compares each pin with it.
     - ``make check-floorplan`` and ``make check-final-layout`` on both
       grades; ``make test-floorplan-check`` (one ``bus_in`` pin moved by a
       track fails)
   * - SG5
     - The pending row ``*`` of the bench lets a change for the grade that
       breaks the 76 MHz level land as SIGNOFF OPEN.
     - minor
     - Kept, because a failing run must stay in as a listed miss. Release
       1.1 needs SIGNOFF PASS on both levels under ``--release``.
     - ``signoff run ... --release`` on both configurations at release 1.1
       (``release_1.1``, both SIGNOFF PASS)

Power recovery, release 1.2
---------------------------

The plan of release 1.2 was reviewed once against release 1.1's layout and
sign-off reports, before any measure was built. Each finding below changed the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - Gating every register that keeps its value in most steps picks the
       expected table (648 flip-flops, loaded in every step by release 1.1).
       Its only useful enable is a change of a tap, which release 1.1 lacks,
       so an equivalence check with gates taken as enables cannot close.
       After reset the table is 0 while the taps reset to nonzero values, so
       a table gated on tap changes alone would stay 0 and every branch
       metric would differ.
     - major
     - A register with a load condition is gated by that condition. A
       register loaded in every step may be gated only by an enable that is
       high whenever its next value can differ (for the table: any tap
       change, a configuration load and the first step after each reset),
       proven by a sequential equivalence check from reset against release
       1.1's RTL.
     - the register-gating table of ``runs/power_0.rst``; the reset runs of
       the locked bench at both periods (``reset_det``, ``reset_sys``,
       ``reset_cross``, ``reset_order``)
   * - PR2
     - The macro latches its chip select on the port clock and keeps the row
       open while the clock is low. A gate that passes only the access edges
       leaves the last row of a read open while the gated clock rests low,
       and port 0 can then write that row (the decode reads row 0 of a
       survivor bank in the last step of a block, and port 0 writes row 0 of
       that bank in the next step). The macro's model and the same-address
       assertion do not show it.
     - major
     - Each port clock gate is enabled in the access cycle and in the cycle
       after it (the port enable OR that enable registered on the ungated
       port clock), so every access is followed by a deselected edge, as in
       release 1.1.
     - ``edge_check`` instances ``u_wr_edges`` and ``u_rd_edges`` of every
       ``sram_2p`` in every bench run of both levels; ``make
       test-sram-gate-check`` (a copy without the deselected edge fails);
       the SRAM power per port before and after in ``runs/signoff_9.rst``
       and ``runs/signoff_84_5.rst``
   * - PR3
     - The wrapper sees only clocks, enables, addresses and read data. The
       capture registers are in ``traceback``, ``sample_delay`` and
       ``neighbor_aligner``, so the rule that a read's data is captured at
       the edge after the read cannot be asserted in the wrapper.
     - minor
     - The wrapper asserts its edge rule (PR2). An ``edge_check`` at each
       capture register asserts that it is clocked exactly at the edge after
       a read of its bank, unless a reset or a lost neighbor window drops
       the read.
     - the ``u_capture_edges`` assertions in every bench run of both
       levels; ``make test-sram-gate-check`` (a copy that captures one edge
       late fails)
   * - PR4
     - A goal of 103.7 mW for ``gimlet_vd`` passes 103.69 mW, which is only
       9.99 % below release 1.1's 115.207 mW.
     - minor
     - The goal is 103.6 mW, 90 % of 115.207 mW rounded down. The grade's
       goal of 114.4 mW lies below 90 % of 127.13 mW and stays.
     - the ``power_mw`` goal in the sign-off of ``gimlet_vd``
       (``signoff_9``) and of ``gimlet_vd_84`` (``signoff_84_5``)

Compact derivative, release 1.3
-------------------------------

The plan of the compact derivative ``gimlet_vd_c`` and its limits were
reviewed once, by reading, against the budgets, ordinary operation and the
released flow, before the first script. Each finding below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD1
     - With both delay lines in a west column, the logic column beside a 120
       um corridor is 351 um wide, so the fence of 141,902 um2 of cells at
       55 % becomes 2.2 to 1, or fills the column wall to wall under the bus.
     - major
     - ``u_delay_ram_b`` stands flush east in the north-east block, and the
       area above ``u_delay_ram_a`` takes a square fence beside the expected
       table. The fence stays at 55 % or less and 1.5 to 1 or less.
     - ``runs/place_c_0.rst`` (fence 516 x 517 um at 54.9 %, the congestion
       map read for the fence and the table, the ACS and adaptation slacks
       at ss); the fence shape and density in the floorplan check of every
       ``make signoff``
   * - CD2
     - Stage 2 and ``bus_out`` in the south-east corner sit on
       ``u_survivor_ram1``, with too few rows for 136 flip-flops, and a route
       down the logic column would be about 2.4 mm.
     - major
     - The bus runs from ``bus_in`` over the gap beside ``u_delay_ram_b``
       through a 120 um corridor between the survivor columns to
       ``bus_out`` under it, with a region for each stage at its end.
     - the floorplan check on the derivative (corridor width, stage regions
       clear of every macro and halo), ``make test-floorplan-check
       GRADE=c`` (a survivor bank in the corridor fails), the bus and port
       slacks in ``runs/signoff_c_1.rst``, and the bench's check of
       ``bus_out`` in every clk_sys cycle on the routed netlist (gatesim)
   * - CD3
     - The budget left out ``scan_in[0]`` in ``func`` into clk_sys, whose
       slack takes the whole mean clk_det insertion delay, so a slower tree
       puts it under the 0.5 ns repair aim.
     - minor
     - The path is in the budget table with its formula, and each clock
       tree of the derivative is judged by it.
     - the clock tree runs in ``runs/place_c_0.rst`` (insertion delay of each
       tree, and the path at +1.141 ns beside a mean arrival of 4.248 ns at
       the tree stage of ``place_c_5``); the limiting-paths report of
       ``signoff_c_1``
   * - CD4
     - The re-sign-off baselines were named after the clean-build halves of
       release 1.2, which have no run records.
     - minor
     - The baselines are ``signoff_9`` and ``signoff_84_5``.
     - no RTL or shared flow change reached the two levels: their routed
       DEFs rebuilt on the release 1.3 flow are byte for byte those of
       ``signoff_9`` and ``signoff_84_5`` (``runs/release_1.3.rst``)
   * - CD5
     - MY and R180 would turn a lower survivor bank's read data toward the
       south edge, and the released floorplan check holds the grade's
       targets and pin list.
     - minor
     - R0 and MX only. The derivative's floorplan check has its own targets
       (62 %, 20 um edges, the corridor between the survivor columns, the
       stage regions and its own pin list), and the other levels keep
       theirs.
     - the floorplan check of all three levels in ``make signoff``; ``make
       test-floorplan-check GRADE=c`` (a survivor bank in the corridor and
       one moved pin each fail)

Spare cells and ECO 1, release 1.4
----------------------------------

The plan of the spare groups and of ECO 1, with the three ECO levels' limits,
was reviewed once, by reading, against the RTL of ``target_adapt`` and
``decision_output``, the kit's slow Liberty and technology LEF, the released
floorplans and the project's own checks, before the first script. Each
finding below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - EC1
     - On a square grid of pitch p the farthest cell is p from a grid point
       (x plus y), so every point lost to a macro or halo leaves cells beyond
       a 250 um reach at a 250 um pitch. The delay lines' capture registers
       in the strips at their read pins, and the survivor channel, are such
       cells.
     - major
     - Groups at a 200 um pitch, then one more wherever a logic cell or an
       open row is still beyond 220 um, so that later buffers stay inside
       250 um. The count follows from the rule and is recorded.
     - the spare check on every placed and final base, with the farthest
       logic cell's distance (``runs/spares_0.rst``), and ``make
       test-spare-check`` (a copy with one group deleted, and one with a
       spare input lifted off its tie, each fail)
   * - EC2
     - A ``buf_4`` at ss reaches the 0.75 ns slew limit at about 0.17 pF,
       about 0.8 mm of met3, and 1 mm of met4 into a small input breaks the
       antenna rule with no way to break it, since met5 is frozen.
     - major
     - The net runs mainly on met1 to met3 in segments of at most 0.65 mm
       between spare ``buf_4`` cells, and met4 bridges are added on the
       detailed routes only where the antenna check asks.
     - each ECO level's sign-off (antenna, electrical) and
       ``runs/eco1_0.rst`` and ``runs/eco1_1.rst`` (route length by layer,
       buffers, worst antenna ratio, slew on every touched net)
   * - EC3
     - The OR comes after the zero test, so the existing error path gains
       the OR and a detour to the nearest group, and a metal-only ECO cannot
       resize anything on it.
     - minor
     - The ECO stage times that path on each base at ss and ff before the
       change and after it, and takes the OR nearest ``sign_zero_a``.
     - ``runs/eco1_0.rst`` and ``runs/eco1_1.rst``, both changed paths
       before and after on each level
   * - EC4
     - The floorplan check counted every spare ``dfrtp`` as a flop without
       scan and off the chains, so CI would fail.
     - minor
     - The floorplan and scan shift checks count a spare flop apart only
       when it is named for its group and clocked by its group's tie net.
     - the floorplan check and the scan shift simulation on every base;
       ``make test-floorplan-check`` (a real flop cut from its chain, and a
       spare flop clocked by a design clock, each fail) and ``make
       test-scan-shift-check``

Memory derivative, release 1.5
------------------------------

The plan of the memory derivative ``gimlet_vd_m`` and its limits were
reviewed once, by reading, against ``traceback``, both ``sram_2p``
wrappers, the specification's survivor and SRAM sections, the released
macro script, the power breakdown of release 1.1 and the kit's SRAM views.
The review worked the survivor map through every
block boundary, the start after reset and sample gaps, and found that every
read returns the word of the released design and that a write and a read of
one macro in one cycle always fall in opposite halves. Each finding below
changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MD1
     - The map proof was to fail on a copy that swaps the halves of one
       macro. Swapping the halves on both ports is another correct map, so
       a sound proof passes on that copy and shows nothing.
     - major
     - The failing copy inverts the half bit of one macro's read address
       only. The merge of block 1 then reads the bank being written.
     - ``make prove-survivor-map`` (``tests/survivor_map/``) on the
       derivative's RTL, and ``make test-survivor-map-proof``, which must
       fail on that copy
   * - MD2
     - ``gimlet_vd.sv`` and ``traceback.sv`` are read by every level. ECO
       1's rule written into ``rtl/`` breaks the ECO 1 patch, and the map
       changes the released levels' RTL with nothing to show that their
       netlists stay the same. Design files take defines, not parameters.
     - major
     - The map enters ``rtl/`` under the define ``SURVIVOR_TWO_MACROS``, with
       the released map as the default. ``designs/gimlet_vd_m.json`` is the
       only file that sets it, and the derivative is built from the ECO 1
       copy of the RTL, so ``make eco-source ECO=eco1`` still applies the
       patches of ``eco/eco1/``.
     - the twelve synthesized netlists of the six released levels (sky130
       and IHP) byte for byte equal to release 1.4's, with their digests in
       ``runs/release_1.5.rst``; the ECO levels built from the patched copy
       in ``make signoff``
   * - MD3
     - Below the 80 um north strip the neighbor RAMs end at about y 1358 in
       a 1855 um core. Delay line b, drawn at y 900, ends 12 um under them,
       against the 40 um rule and the 60 um macro channel.
     - minor
     - Delay line b is placed from the neighbor RAMs as the released macro
       script places it, at y 851.54, which leaves 354 um between the delay
       lines for the input stage.
     - ``make GRADE=m check-floorplan`` (40 um edge and macro distances) on
       the derivative's first floorplan and in every ``make signoff``, in
       ``signoff_m_2`` with delay line b 66.5 um under ``u_neighbor_ram0``;
       ``make GRADE=m test-floorplan-check`` (a survivor macro 20 um from
       delay line a, and one moved pin, each fail)
   * - MD4
     - Two macros save 128 capture flops, four port gates and half of the
       word selection, so C is nearer 310,000 um2 than 314,400 um2, and the
       die lies near the lower limit first drawn, 4.195 mm2.
     - minor
     - The outline is solved from the measured cell area, and the limits
       hold the die between 4,180,000 and 4,260,000 um2.
     - the floorplan stage's solved outline (C = 310,213 um2, die
       4,214,693 um2); sign-off's ``die_area_um2`` goal in ``signoff_m_2``
       (4.2147e+06 um2, passed)
   * - MD5
     - The single survivor channel is 683 um long against 1,019 um, for
       the same reversal, and the read address's half bit and upper bits
       sit on the macro's face away from the channel.
     - minor
     - The reversal spills west out of the channel's open end, the capture
       registers keep the channel, and the read-address nets go round the
       column as full-cycle paths.
     - the congestion maps of the channel in ``place_m_0`` and
       ``place_m_2`` (``runs/place_m_0.rst``), and the read-address and
       capture paths of ``signoff_m_2`` (``runs/signoff_m_2.rst``)
   * - MD6
     - A write and a read of different rows of one 32 x 512 macro in one
       cycle rest on the kit's typical-only model, whose Liberty holds no
       constraint between the two port clocks. The read delay and port
       energy of that master are estimates too.
     - minor
     - Listed as a risk in the specification and the README. The delay
       lines already run this mode on their master.
     - the README's list of weaknesses; the wrapper's port assertions
       (``no_same_address``, ``u_wr_edges``, ``u_rd_edges``) in every bench
       run of the derivative (the twelve runs of ``signoff_m_2`` passed)

Manufacturing test, release 1.6
-------------------------------

The plan of release 1.6 (the capture mode, the test generator, the replay of
its patterns and the test hand-off) was reviewed once, by reading, against
the rest of the plan, the functional and shift constraints, the sign-off
configurations, the integration notes on test, and the sign-off command's
notes on scan, clock gates and crossings. No limit changed. Each finding
below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DT1
     - A stuck-at fault on an input pin of an SRAM, or on the functional
       side of a reset bypass mux that ``scan_mode`` blocks, has no
       observation point in the capture frame. The solver proves that no
       pattern exists and the fault was booked RE, outside the
       denominator, so the coverage read high by half a point or more. The
       RE sample, proved with the test-mode constants, would pass on these
       faults too.
     - major
     - A fault is RE only when a second proof with the protocol lifted
       (``scan_mode`` free, SRAM inputs observed, SRAM outputs free) finds
       no pattern either, otherwise it is AU and counts as not detected.
       TI covers only constants of the netlist. The equivalence proof of
       the RE sample holds only ``scan_en`` at 0 and compares the macros at
       their pins.
     - AU and RE counted apart in every ``runs/atpg_*.rst``; ``make
       prove-redundant`` (10 RE faults a level) in every ``make signoff``,
       and ``make test-redundant-proof``, which must find 3 DT faults
       different
   * - DT2
     - A scan enable stuck at 1 (SCE of a scan cell or clock gate, or a
       ``scan_en`` buffer output) shifts as the good chip does, because
       ``scan_en`` is 1 through the chain test, and the frame observed only
       the D pins. About 5,300 faults were left undetected. Booked DI by
       rule, the DI replay sample would fail in the captures, not in the
       chain test, and pass the check for the wrong reason.
     - major
     - ``scan_en`` is an input of the capture frame, held at 0, and each
       scan cell's mux and each clock gate's SCE pin are modeled, so these
       faults are targeted as DT. DI holds only faults that the chain test
       simulation fails, and the DI replay sample is judged on the chain
       test alone.
     - the DT count on SCE pins in each ``runs/atpg_*.rst``; ``make
       test-patterns-check``, whose 20 DT copies must fail in the captures
       and whose 5 DI copies must fail in the chain test
   * - DT3
     - The capture constraints bounded the crossings by one clk_det period,
       which is 40 ns in that mode, while every configuration holds the
       longest set_max_delay to 13.157 ns (11.904 ns at 84 MHz), so the
       sdc check would fail in capture on all seven levels.
     - major
     - The capture crossings are bounded by the level's functional period
       ``DET_PERIOD``, which the released layouts meet in ``func`` and
       which lies well inside the protocol's 40 ns. The setting stays.
     - the sdc and constrained checks in the capture mode of each level's
       sign-off (runs ``capture_*`` on release 1.5's layouts, and every
       ``make signoff``)
   * - DT4
     - A capture hold or removal fix with new buffers in ``gimlet_vd``
       rebuilds ``gimlet_vd_eco1`` on the changed base, and the ECO level's
       frozen table and GDS comparison still pass, although its cells no
       longer match the base masks that the metal-only ECO reuses. The same
       holds for ``gimlet_vd_84`` and ``gimlet_vd_c``.
     - major
     - A capture fix on a base with an ECO level is a change of the
       protocol and its constraints with a written reason, or a metal-only
       change with spares. The seven final DEFs are compared with release
       1.5's recorded digests.
     - capture passed on release 1.5's layouts unchanged (runs
       ``capture_*``), so no capture fix changed a layout. Release 1.6 then
       laid every level out again for the stream and reset repairs (RS1 to
       RS3), and each ECO level was made again by the metal-only ECO on its
       new base and judged against that base by the frozen check and the
       GDS comparison
   * - DT5
     - ``capture_reset`` pulsed both resets together, which hides faults in
       logic that combines the two resets, and a fixed load of 629 periods
       does not fit ``gimlet_vd_m``, whose chains are shorter.
     - minor
     - Each reset is pulsed or held by the pattern, and the load takes as
       many periods as the level's longest chain.
     - the generator's ``capture_reset`` patterns (reset 01, 10 or 00); the
       replay's protocol check, which refuses a load of any other length
       than the chain table's longest chain (612 periods on
       ``gimlet_vd_m``)

Stream and reset repairs
------------------------

These defects were found in the released RTL by simulation and by reading,
and each changed the RTL of all seven levels.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RS1
     - After a reset of clk_det alone, clk_sys sent its last configuration
       again with its ``set_segment``, which restored the number that the
       configuration had given its first segment. The segment count had
       passed it, so later segments took the pages sent for other segments
       with ``decision_no_neighbor`` low.
     - major
     - ``stream_receiver`` clears ``shadow_numbered`` at every clk_sys edge
       with the link down and sends ``set_segment`` ANDed with it. The
       number stays unknown until the host sends a configuration with
       ``set_segment``.
     - ``reset_renumber``, whose generator requires every pair with the
       flag low to equal the transmitted bits and every pair from the reset
       to the host's configuration to be flagged; ``reset_cross`` and
       ``reset_order``
   * - RS2
     - ``rst_det_n`` cleared ``stream_ready`` asynchronously through a clk_sys
       reset synchronizer, while the registers that a transfer loads run on.
       A fall just before a clk_sys edge could let some of them take the
       word and others not, or let the buffer manager count a transfer that
       the parser did not make.
     - major
     - ``stream_ready`` is cleared asynchronously by the clk_sys reset alone.
       A reset of clk_det reaches it through the link handshake's
       synchronizer, at a clk_sys edge. Every register's asynchronous clear
       comes from its own domain's reset port.
     - ``make check-reset-domains`` on each level's synthesized netlist, in
       ``make ci`` and every ``make signoff``, and ``make
       test-reset-domains-check``
   * - RS3
     - The edge, delay-line and queue assertions judged their functional
       rules in scan test, so ``edge_rule`` failed at the first shift pulse.
     - minor
     - Every assertion judges only while ``scan_en`` and ``scan_mode`` are
       low, and after test mode only from the end of the next functional
       reset. The synthesized netlists do not change.
     - ``make check-scan-assertions`` (traffic, the scan procedures, a
       functional reset and traffic again) and ``make
       test-scan-assertions-check``
