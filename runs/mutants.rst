Mutant survivors
================

The mutant check of sign-off flips, sticks or unresets one bit of the RTL at a
time and counts the mutants that make a bench run fail. It draws 30 mutants
over all modules and 20 more in control logic, and the bars are 26 of 30 and
14 of 20. This record covers the survivors of the first draw and of the second
draw (``--seed 2``), the tests that now kill some of them, and the reasons
why the others cannot be seen at the ports. No survivor was answered by a
change of the RTL.

Results
-------

You repeat the draws with::

    signoff run signoff/gimlet_vd.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut1
    signoff run signoff/gimlet_vd.toml -j 4 --only lock,design,bench,mutants --seed 2 --out build/signoff/mut2

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the new tests (all, control)
     - After them
     - After the change of the return cycle
     - With the flowing-drop cases
     - Release 1.2, SRAM gates
     - Release 1.2, with the register groups
     - Survivors now
   * - first
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 4, 20, 93, 94
   * - second (``--seed 2``)
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (one set aside)
     - 29 of 30, 20 of 20 (one set aside)
     - 8

In the second draw the new tests leave the control figure at 20 of 20
because the mutant that they catch is drawn over all modules. The RTL change
that holds ``stream_ready`` low in the cycle in which the link returns
(design review R2.7) leaves the first draw as it was and brings mutant 110
into the control part of the second. No input shows mutant 110 at the ports
(see below), so the control figure is now 19 of 20, against a bar of 14. The
proof of sign-off replaces one control mutant of the second draw (number
100, ``sys_echo`` stuck at 0 in ``sys_alive``) as equivalent. The column after it
comes from both draws run again on the RTL and bench of commit b46016d. The
last figures come from both draws run again after ``reset_sys`` gained the
cases in which samples flow through each clk_sys reset (design review
R2.10), on the RTL and bench of commit 074144c: the same mutants are drawn,
since the RTL is unchanged, and the same ones survive, so no survivor is new
and none called for a better test. Coverage in that run: 100 % of lines
(698 of 698) and 99.6 % of branches (267 of 268; the one left is the
``else`` at ``rtl/input_stage.sv:160``, the segment count at saturation).

Release 1.2
-----------

Release 1.2 gates the SRAM port clocks in ``sram_2p`` and adds the
simulation-only ``edge_check`` in the wrappers and at the capture registers
(``runs/edge_assertions.rst``). Both draws ran again on the RTL and bench of
commit a6b767b, each with ``-j 3`` in its own folder, the first with
``coverage`` added to ``--only``. They took 4.0 and 3.5 minutes. The same
mutants survive, with the same changes, so no survivor is new and none
called for a better test.

Two mutants fall in the new wrapper logic. In the first draw, ``rd_en``
inverted in the read gate enable of ``u_neighbor_ram0`` (6) is caught by
``idle_start``. In the second, mutant 10 was set aside by sign-off's rule
for changes that touch only a RAM's pins while idle, and another was drawn
in its place::

    note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutant 10 inverts ``wr_en_last`` of ``u_survivor_ram1``, so the gate passes
the access edge but drops the deselected edge after it, the fault of design
review PR2. The mutant check simulates the RTL without assertions, and the
kit's SRAM model does not show the row left open, so no bench run can fail
on it there. The bench with its assertions catches it. A copy of the RTL
with ``wr_en_last`` inverted in every wrapper, run once on ``idle_start``
in the simulator, ended in BENCH PASS with ``u_wr_edges`` failing in all
eight wrappers (32,132 extra edges in idle cycles and 65 lost deselected
edges). ``make test-sram-gate-check`` keeps that kind of fault under test,
on a copy whose gates drop every deselected edge.

No mutant can be drawn inside ``edge_check``. Its logic loads only its
assertion, and the mutant check reads the RTL without assertions, so its
netlist holds no part of the checker. Coverage on the same run: 100 % of lines
(720 of 720) and 99.6 % of branches (270 of 271). The branch left is still
the ``else`` at ``rtl/input_stage.sv:160``.

The last column comes from both draws on the RTL and bench of commit
80c1dba, in which the pair buffer of ``output_reversal`` and the
event queue of ``decision_output`` are clocked in groups by their own load
conditions (runs ``mut1_rg2`` and ``mut2_rg2``, ``-j 3``, 4.6 and 3.2
minutes). The changed lines change the draws, and the numbers of the same
mutants shift by one. The first draw's 4, 93 and 94 are the earlier 3, 92
and 93, with the same changes and the same answers below. Mutant 108 of
``traceback`` is no longer drawn. The new survivor 20 takes away the reset
of ``g_pair_group[9].group_pairs``. Its entries are read with
``rev_valid`` set only from the second decoded block after a reset, and
every entry is written once in the first block, so no reset value of the
buffer reaches a port, as for any pair entry of release 1.1. The second
draw's 8 is the earlier 6. Its 2 and 110 are no longer drawn, and mutant
10 is set aside by the rule quoted above (``wr_en_last`` of a wrapper
inverted). Coverage in the first run: 100 % of lines and 98.9 % of
branches. A first version of the groups (commit 7487ee4, writing slices of one
vector) drew a survivor in the second draw that the final RTL does not
draw: ``write_pointer[4:2] == group`` stuck at 1 in the enable of the
queue's gate of group 0, which clocks group 0 at every push. By reading
the queue, a bench run can show it only when an event is pushed into
another group while an entry of group 0 still waits for its pair, and the
cases were not shown to do that. It is listed as a weakness of the cases,
not answered by a test.

The sign-off report lists each survivor like this::

    note: survivor 16 (all): rtl/reset_sync.sv:24: u_reset_det.rst_async_n stuck at 1 in
          'scan_mode ? rst_async_n : stage2', in the logic of u_domain_crossing.g_bank_sync[0].u_full_sync.rst_n
    note: survivor 18 (all): rtl/reset_sync.sv:13: u_reset_sys.stage1 is never reset

Both are caught now, by ``test=reset_det,directed`` and ``test=reset_sys``.

New tests
---------

Sign-off allows twelve bench runs and the bench had twelve, so the new
stimulus runs after the ``reset_det`` case in the same run, which design.json
now lists as ``+test=reset_det +directed``. The directed sequence needs no
reference model. Its samples are the noiseless target of random bits at the
reset taps (48, 32, 8, with every cross-track tap at 0 and adaptation off),
for which every decided pair equals the pair that was sent, so the bench
checks each decided bit and flag of it.

.. list-table::
   :header-rows: 1

   * - Part
     - What the bench expects at the ports
   * - both resets, then a start at the second and at the third edge after
       the release
     - the first start is dropped and the second starts detection
   * - eleven segments without a segment number, then a configuration that
       sets it and page 0 of that segment, sent in the eleventh
     - ``decision_no_neighbor`` set on the first eleven segments and clear on
       the twelfth
   * - ``rst_sys_n`` alone at four phases of the clocks, during a segment
       without its page
     - detection goes on, and ``stream_ready`` rises at exactly the earliest
       edge that the link handshake allows
   * - ``scan_mode`` set, then ``rst_det_n`` pulsed while pairs leave
     - the pairs stop in the cycle in which the port falls
   * - a start in the cycle in which ``rst_det_n`` rises, still in
       ``scan_mode``
     - the start is taken, and the pairs follow 1032 steps later
   * - ``rst_sys_n`` pulsed in ``scan_mode``
     - ``stream_ready`` rises at exactly the earliest edge, counted without
       the two edges of the reset synchronizer

The earliest rise of ``stream_ready`` after ``rst_sys_n`` is counted from the
clock edges that the bench sees. It takes two clk_sys edges in the reset
synchronizer (none in ``scan_mode``), one to raise the alive flag, two clk_det
edges to carry it over, two clk_sys edges to echo it back, one to complete the
handshake and one for the ``stream_ready`` register. Every run fails when
``stream_ready`` rises sooner. Only the directed pulses, with clk_det up and
nothing in flight, must rise at exactly that edge. All checks are made at the
ports, so they run unchanged on the synthesized and the routed netlists.

Survivors of the first draw
---------------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Answer
   * - 16
     - ``rtl/reset_sync.sv:24``, ``rst_async_n`` of ``u_reset_det`` stuck at 1 in
       ``scan_mode ? rst_async_n : stage2``
     - killed by the directed sequence: pairs go on while ``rst_det_n`` is
       low in ``scan_mode``
   * - 24
     - ``rtl/neighbor_aligner.sv:102``, ``~need_valid`` stuck at 0 in
       ``tag_stale``
     - killed by ``reset_cross`` again, see below
   * - 93
     - ``rtl/input_stage.sv:161``, bit 5 of ``rel_next`` inverted at the hold
       input (pin B) of the saturation multiplexer
     - equivalent, see below
   * - 3
     - ``rtl/neighbor_aligner.sv:159``, ``~seg_start`` inverted in ``advance``
     - equivalent, see below
   * - 92
     - ``rtl/neighbor_aligner.sv:320``, ``g_bank[0].age_reg`` without reset
     - equivalent after the first clock edge of every reset, see below
   * - 108
     - ``rtl/traceback.sv:74``, ``step`` stuck at 1 in ``surv_wr_en``
     - equivalent at the ports, see below

Mutant 93, segment count after saturation
    Yosys builds ``rel_next`` as a multiplexer on ``rel_next[20]`` that picks
    ``rel_next + 1`` while bit 20 is clear and holds ``rel_next`` (pin B) once
    it is set. The mutant only acts after 2^20 steps of one segment, and then
    makes bit 5 toggle at every step while bit 20 stays set. ``rel_count``
    has exactly two readers, which you find in the netlist of the mutant
    check (``rtl.json``). The first is ``&rel_next[7:0]`` in ``closed_next``.
    It is 0 for both values (0x00 and 0x20 in the low byte), and
    ``start_closed`` was cleared at step 255 of the segment anyway. The
    second is ``length_reached`` in ``detector_config``, which compares
    ``rel_count + 1`` with ``{1'b0, seg_length}``. Bit 20 of the sum stays
    set, so the compare is false for both values. A start loads 1 in both
    designs and a reset loads 0. No input can show the mutant, so no 2^20-step
    run was added. That run would take about 70 s in RTL simulation alone.

Mutant 3, ``~(judge & ~seg_start)`` becomes ``~(judge & seg_start)``
    The two differ only in a step with ``nb_step`` set and ``judge`` set,
    which means the position is at the last bit of a page with more pages to
    come (``cur_more``).

    With ``seg_start`` clear, ``nb_step`` needs ``switch_ok``, so the page
    switches. The mutant sets ``advance``, but ``judge_event`` has priority
    in the position update, so ``pos_word`` and ``pos_bit`` are the same. The
    only effect is ``word_change`` on the current bank: one extra read of
    word 2 of that bank and a shift of its word window. That bank is released
    in the next step (by ``switch_pending``, or by a start), its window is
    never selected again before it is refilled, and a refill captures three
    words, which replaces the whole window before ``ready_reg`` is set.
    ``rd_addr_reg`` is not reset by the release, but the next take loads it.

    With ``seg_start`` set, ``nb_step`` needs ``start_has_nb``, which needs a
    ready next bank holding page 0 of the new segment. While ``cur_more`` is
    set, the page needed next is page ``cur_page + 1`` of the current
    segment, so a next bank holds that page or nothing, and ``match_inc`` and
    ``match_pend`` require page 0. The case cannot occur.

Mutant 92, ``age_reg`` of bank 0 without reset
    ``age_reg`` is read only through ``next_ready``, which also needs
    ``next_valid``. Every reset clears ``next_valid`` and ``det_done``, so
    ``link_up`` is low at the first clk_det edge after the release, and at
    every edge during the reset. ``lose[0]`` is then set and clears
    ``age_reg`` at that edge. ``next_valid`` can only be set by a take, which
    needs ``link_up``, so it is set later than that edge.

Mutant 108, survivor write enable in gaps
    In a gap ``write_position``, ``s4_valid`` and ``dec_word`` hold, because
    they change only in steps. The extra writes therefore put exactly the
    word and address that the next step writes, into the bank that no step
    reads while it is being written. A gap write can meet a read only at the
    first gap edge after the last step of a block, where the decode read of
    address 0 of the next bank is captured. The design without the mutant
    writes the same word to the same address at that edge whenever the step
    is followed by another step without a gap, and every run passes that
    way. A reset inside the gap leaves the word behind, but the bank is not
    read again before its block has been written after the reset.

Mutant 24, a page kept while no page is needed
    Synthesis keeps one ``~need_valid`` inverter per bank, and the mutant
    sticks the one of bank 1. That bank then keeps a page that arrives while
    the segment number is unknown and no pending configuration sets it, and
    takes the page once a configuration numbers its segment, where the
    specification frees it unread. The former ``reset_cross`` reached this
    with a page still being sent when clk_det was reset, which arrived in
    bank 1 before the configuration was sent again. Counting its reset
    positions from the line after the last word is taken (commit b4f1323)
    removed that page, and the mutant survived the first draw (28 of 30).
    ``reset_cross`` now ends with ``rst_sys_n`` and two copies of page 0 of
    the next segment, one in each bank, sent before the configuration that
    numbers it. The RTL frees both and runs the segment without its
    neighbor, while the mutant uses the copy in bank 1 and clears
    ``decision_no_neighbor`` on the segment's pairs. On commit f667e5c the
    first draw gives 29 of 30 and 17 of 20, with survivors 3, 92, 93 and
    108, line coverage 100 % (698 of 698) and branch coverage 99.6 % (267 of
    268).

Survivors of the second draw
----------------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Answer
   * - 18
     - ``rtl/reset_sync.sv:13``, ``stage1`` of ``u_reset_sys`` without reset
     - killed by the bound on ``stream_ready``, in ``reset_sys`` and in the
       directed sequence
   * - 2
     - ``rtl/decision_output.sv:68``, ``queue[177]`` inverted
     - equivalent, see below
   * - 6
     - ``rtl/kit/sky130/clock_gate.sv:10``, clk_sys inverted at the clock
       gate of shadow word 5 in ``stream_receiver``
     - equivalent under the interface's input timing, see below
   * - 110
     - ``rtl/stream_receiver.sv:64``, ``header_type != 4'd1`` stuck at 1 in
       ``packet_end``
     - equivalent, see below, with a proof of its key property

Mutant 18 releases the clk_sys logic one edge early after ``rst_sys_n``. At
one of the four directed pulses the clk_det edges absorb that edge, and at the
other three ``stream_ready`` rises one edge before the handshake allows.

Mutant 2, ``nn_rise`` of event queue entry 11 inverted
    Bit 177 is ``queue[11].nn_rise``. The mutant inverts the register's
    output, which also feeds its own hold path, so the stored bit toggles at
    every step edge at which the entry is not written. The entry is read
    only at its pop, because every reader of ``head`` is gated by
    ``head_match`` and clocked by the step clock. An event of sample m pops
    in step m + 1032, after exactly 1031 step edges, so the stored bit has
    toggled an odd number of times and the inverted read gives back the
    written value. The directed sequence fills entry 11 with the start of a
    segment that has its neighbor, and the mutant still passes it, as this
    count expects.

Mutant 6, shadow word 5 written at the falling edge
    With its clock inverted, the gate samples the enable through the high
    half of the clk_sys cycle and pulses at the falling edge, so
    ``shadow_word5`` takes ``stream_data`` half a cycle early, in the same
    cycle. The interface gives the stream inputs an input delay of 7.2 ns,
    so they are stable from 7.2 ns to the next rising edge, and the falling
    edge of the 16 ns clock is at 8 ns. Both edges take the same word. The
    shadow is read only when clk_det captures the configuration, at least
    two clk_det edges after the request toggles at the rising edge, and a
    new configuration header is taken only after the acknowledge has
    returned, so the earlier write never meets a capture.

Mutant 110, a page header counted as the end of a packet
    ``packet_end`` is read only by ``in_packet_next``, and that only by the D
    input of ``stream_ready``. With the compare stuck at 1, ``packet_end`` is
    also set in a cycle in which a page header is taken, and in no other. In
    that cycle the original loads ``link_up`` into ``stream_ready`` and the
    mutant loads ``link_up & between_ready``. Both designs take the same
    words and hold the same state up to the first edge at which these loads
    differ. The mutant is therefore invisible if ``between_ready`` is 1 in
    every cycle in which a page header is taken with ``link_up`` at 1. Below,
    cycle n runs from clk_sys edge n to edge n + 1, and n is such a cycle.

    1. ``stream_ready`` is 1 and ``state`` is ``HEADER`` in cycle n.
       ``stream_rst_n`` is low whenever ``sys_rst_n`` is, because its
       synchronizer takes ``rst_det_n & rst_sys_n`` and cannot release
       earlier (in ``scan_mode`` both follow the ports). So edge n loaded
       ``stream_ready`` from cycle n - 1, with ``link_up`` at 1 and
       ``in_packet_next | between_ready`` at 1. Had ``in_packet_next`` been
       1, the parser would have been inside a packet or would have taken a
       page or configuration header, and it leaves those only through
       ``page_end``, ``config_end`` or ``sys_rst_n``, which clear
       ``in_packet_next`` or ``stream_ready``. So ``between_ready`` was 1 in
       cycle n - 1: a bank was open, and ``config_busy``, ``config_due``,
       ``config_end`` and ``link_return`` were 0.
    2. ``link_return`` is 0 in cycle n, because ``link_was_up`` holds the
       ``link_up`` of cycle n - 1. ``config_end`` is 0, because it needs
       ``state == CONFIG``.
    3. ``config_send`` was 0 in cycle n - 1, because it needs ``config_end``
       or ``config_due``. ``config_due`` is set only by ``config_end`` or by
       ``link_return``, both 0 in cycle n - 1, so it is still 0.
    4. ``config_request`` keeps its value at edge n, since nothing was sent
       and the link was up. The request passes through ``u_request_sync`` to
       ``config_ack`` and back through ``u_ack_sync`` to ``ack_at_sys``, each
       stage copying the one before it, and a request is sent only while
       ``config_request`` equals ``ack_at_sys``. At most one toggle is
       therefore on its way, and while ``config_busy`` is 0 every stage
       agrees and ``ack_at_sys`` cannot change. A reset of clk_det clears
       ``config_ack`` together with ``det_alive``, whose synchronizer into
       clk_sys also has two stages, so ``link_up`` falls at the edge at which
       ``ack_at_sys`` first shows the reset. ``config_busy`` is therefore 0
       in cycle n while ``link_up`` is 1.
    5. The bank that was open in cycle n - 1 is still open. Its ``filling``
       bit is set only by a page header, and one taken in cycle n - 1 would
       have moved ``state`` to ``PAGE_OFFSET``. Its ``full_toggle`` changes
       only with ``fill_done``, which comes in the cycle after the bank's
       ``page_end``, while its ``filling`` bit is still set. Its
       ``free_at_sys`` changes only when clk_det releases the bank, and
       clk_det releases only a bank that it holds: every term of
       ``bank_release`` needs ``bank_held``, directly through ``idle_held``
       or through ``next_valid`` and ``cur_valid``, which are set only for a
       held bank and cleared or moved when it is released. The bank toggles
       (``full_toggle``, ``u_full_sync``, ``free_toggle``, ``u_free_sync``)
       form a ring like the one in step 4. clk_sys fills only a bank that it
       counts as free, by this same argument at every earlier header, and
       clk_det releases only a bank that it holds. At most one toggle is
       therefore on its way, and a bank that clk_sys counts as free is not
       held in clk_det. A reset of clk_det clears ``free_toggle`` together
       with ``det_alive``, as in step 4.

    So ``between_ready`` is 1 whenever a page header is taken with the link
    up, and both designs load the same value. In particular ``bank_open`` is
    never empty then, and ``open_bank`` always names a free bank. With
    ``link_up`` at 0 both designs load 0.

    The argument needs each reset to last its specified minimum. With resets
    of one clock edge the bank ring of step 5 breaks: clk_sys sees a short
    ``rst_det_n`` late and clears ``full_toggle``, while clk_det has already
    taken the old toggle again after its reset, holds the bank and releases
    it, and the only open bank closes in a cycle in which ``stream_ready`` is
    high at a header. ``make test-header-ready-proof`` shows this trace. The
    argument also takes the two synchronizers of each pair in steps 4 and 5
    to resolve at the same edge, as they do in RTL and in every netlist
    simulation. In silicon a metastable stage can resolve a cycle after its
    partner, and the mutant could then lower ``stream_ready`` one cycle
    sooner than the original, while ``rst_det_n`` is low, where the interface
    lets ``stream_ready`` fall.

    The bench reaches the case that matters. A probe bound into the stream
    receiver, in a separate Verilator build of the twelve runs that is not
    kept, counted 100 page headers taken, 34 of them with only one bank
    open and none with the link down, and ``between_ready`` was 1 at every
    one.

Proof of the header property
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make prove-header-ready`` proves steps 1 to 5 with SymbiYosys (abc pdr,
unbounded) on the stream receiver, the domain crossing, the neighbor aligner
and the three reset synchronizers, wired as in ``gimlet_vd``
(``tests/header_ready``). Both clocks are free, which covers every order of
their edges and every ratio. The run starts in both resets, and each reset is
held for at least 10 clk_det and 8 clk_sys edges. The stream inputs are free,
and so are the aligner's inputs from the detector (steps, starts, segment
numbers and lengths). The whole target took 3.0 and 3.4 minutes in two runs
with four processes, and a single task 0.5 to 3.5 minutes.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Result
   * - ``header_func``
     - whenever ``stream_ready`` is high, ``state`` is ``HEADER`` and
       ``link_up`` is high, ``between_ready`` is high (``scan_mode`` 0, with
       ``bank_release`` free but only on banks that ``bank_held`` shows)
     - proved
   * - ``header_scan``
     - the same with ``scan_mode`` 1
     - proved
   * - ``release_func``
     - ``bank_release`` only on banks that ``bank_held`` shows, with the
       aligner's position in the page and the page ages left free
       (``scan_mode`` 0)
     - proved
   * - ``release_scan``
     - the same with ``scan_mode`` 1
     - proved
   * - ``reach``
     - a page header taken with the link up, and the link's return with a
       configuration to send again, reached from reset
     - reached after 34 and 73 steps of the proof's clock model
   * - ``header_short``
     - the header property with resets of one edge
     - fails, as ``make test-header-ready-proof`` expects

Free inputs and free registers only add behaviour, so what is proved on this
model holds for the design. The step from the property to the mutant is made
by hand, in the first paragraph of the argument, because a direct miter of
the two designs had not finished after 12 minutes.
Scan shift is left out (``scan_en`` is held at 0), the clock gates are black
boxes, since no register in the cone of either property has a gated clock,
and no netlist was proved.

The proof was not run again for release 1.1. On release 1.2's RTL the first
run stopped at elaboration, because the neighbor aligner now holds the
capture edge assertion, which the proof did not read::

    neighbor_aligner.sv:378:5: error: unknown module 'edge_check'

The proof now reads ``edge_check`` as a black box
(``tests/header_ready/edge_check.sv``), as it does the clock gates. The
checker drives nothing, and its own assertion would fail on the free
outputs of those gates. With that change every task passed on three cores,
in 3.2 minutes for the whole target.

.. list-table::
   :header-rows: 1

   * - Task
     - Release 1.2 RTL
     - Time
   * - ``header_func``
     - proved
     - 66 s
   * - ``header_scan``
     - proved
     - 20 s
   * - ``release_func``
     - proved
     - 190 s
   * - ``release_scan``
     - proved
     - 72 s
   * - ``reach``
     - reached after 34 and 73 steps
     - 73 s
   * - ``header_short`` (``make test-header-ready-proof``)
     - fails at step 56, as expected
     - 4 s

On the final RTL of release 1.2 (commit 80c1dba and later, with the
register groups) ``make prove-header-ready`` passed every task again, in
1.4 minutes for the whole target on the machine's free cores.

Run time
--------

Mutant 110 needed no new stimulus. In the run of the second draw again, the
twelve runs took 16.9 s of RTL simulation together.

The directed sequence adds 5,201 clk_det cycles and about 0.3 s of RTL
simulation to its run (measured when it followed the former ``reset_both``
case, which the ``reset_det`` run now holds). All twelve runs took 16.1 s together in the
bench check, against 14.0 s before. Line coverage stays at 100 % and branch
coverage is 99.6 % (267 of 268). The branch left is the saturation of
``rel_next``, which mutant 93 shows to be invisible. On the synthesized
netlist the run took about 0.3 s from each start, and all twelve runs passed
from three random starts and from all ones. The routed netlist was not simulated in this work, since
no layout was built.

Memory derivative
-----------------

``gimlet_vd_m`` reads the ECO 1 copy of the RTL with the define
``SURVIVOR_TWO_MACROS``, which puts the four logical survivor banks into two
32 x 512 macros. Its mutants were drawn once, on the RTL of commit 86c2535
and the derivative's twelve bench runs, in the run folder
``build/signoff/mfunc_mutants``::

    signoff run signoff/gimlet_vd_m.toml --only lock,design,bench,coverage,mutants --out build/signoff/mfunc_mutants

It took about 2.7 minutes with the default four jobs and printed::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 112 s
            note: survivor 104 (control): .../eco1/src/rtl/traceback.sv:91: u_acs_array.step stuck at 1 in
                  'step && s4_valid', in the logic of u_traceback.surv_wr_en

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gimlet_vd_eco1`` (``eco1_bench_function``)
     - ``gimlet_vd_m`` (``mfunc_mutants``)
   * - mutants over all modules
     - 28 of 30
     - 28 of 30
   * - mutants in control logic
     - 18 of 20
     - 17 of 20
   * - survivors
     - 4, 20, 93, 94
     - 4, 20, 93, 94, 104
   * - lines
     - 100 %, 720 of 720
     - 100 %, 720 of 720
   * - branches
     - 98.893 %, 268 of 271
     - 98.893 %, 268 of 271, the same three

The draw follows the text of each expression, so the lines of the map leave
the rest of it in place. Survivors 4, 20, 93 and 94 are those of the first
draw of ``gimlet_vd`` and ``gimlet_vd_eco1``, with the same places and
changes, and the answers above still hold. Two control mutants fall in the
map. Mutant 109 sticks the macro compare of ``surv_wr_en`` at 0, so that one
macro is never written, and ``config`` catches it. Mutant 104 survives.

Mutant 104, survivor writes in gaps
    ``step`` stuck at 1 in ``surv_wr_en`` of the two-macro map writes the
    macro of the current bank in every gap cycle in which ``s4_valid`` is
    set. It is the released map's mutant 108 (Survivors of the first draw),
    and the same argument holds with a bank's half of its macro in place of
    its macro. In a gap ``write_position``, ``s4_valid`` and ``dec_word``
    hold, so each extra write puts exactly the word and address that the
    next step writes into the half that no step reads while it is being
    written. The other half of that macro is read only in steps, on port 1.
    A gap write meets a read only at the first gap edge after the last step
    of a block. It then writes index 0 of the next bank, whose index 0 the
    decode read took at the edge before, while the capture register takes
    that read's data. Without the mutant the step that follows a block's
    last step writes the same word to the same row at that edge, and every
    run passes that way. A reset inside the gap leaves the word behind, but
    no bank is read after a reset before its block has been written again.

    The bench reaches the case that matters. A probe beside the bench, in a
    separate simulation of the twelve runs that is not kept, counted 14,447
    gap cycles with ``s4_valid`` set, 7 of them at the first gap after a
    block's last step with the decode read on (5 in ``gaps`` and 2 in
    ``reset_sys``). A copy of the RTL with the mutant's change gave streams
    equal to ``gimlet_vd_eco1``'s at every port and cycle of all twelve runs
    in ``tests/m_streams/run.tcl``, with every assertion of the RTL quiet.

    No bench run can catch this mutant, because no port differs. Its only
    cost is power, one extra port 0 access in each such gap cycle. The
    survivor map proof answers it instead: its task ``gaps`` (``make
    prove-survivor-map``) runs the map proof on a copy of the derivative's
    RTL with this change (``tests/survivor_map/write_in_gaps.patch``) and
    proves by k-induction that every merge and decode word, both
    recursions and every decision still equal the released map's, and that
    no row is read and written in one cycle. The proof leaves ``dec_word``
    free in gap cycles, so it shows that any word written early is
    overwritten before it is read. Neither the RTL nor the locked bench was
    changed for this draw, so the mutant stays a survivor in the control
    figure, 17 of 20 against a bar of 14, proved equivalent at every
    survivor read and decision.

No other mutant lies in the map, so copies of the derivative's RTL with one
edit each in the map were run on all twelve runs with ``tools/simulate.tcl``
(``RTL_DEFINES=SURVIVOR_TWO_MACROS``). Every faulty copy fails every run:

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that fail
     - Errors in ``workload``
   * - write address half bit inverted
     - 12 of 12
     - 18,431
   * - read address half bit of ``u_survivor_ram1`` alone inverted
     - 12 of 12
     - 9,260
   * - merge read enabled on the other macro
     - 12 of 12
     - 1,464
   * - decode word taken from the merge bank's macro
     - 12 of 12
     - 17,974
   * - even capture slots clocked on odd reads
     - 12 of 12, with the capture assertions firing
     - 16,435
   * - read half bit taken from the decode bank instead of the merge bank
     - none, as expected, since the two banks always share a half
     - 0

``make GRADE=m test-m-streams-check`` keeps the read half bit of
``u_survivor_ram0`` alone under test. The mutant check simulates without
assertions, so the capture and port edge assertions of the two-macro map are
kept under test by ``make GRADE=m test-sram-gate-check``. No second draw
(``--seed 2``) was made on the derivative.
