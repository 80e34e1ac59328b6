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

    signoff run signoff/gimlet_vd.toml --only lock,design,bench,mutants --out build/signoff/mut1
    signoff run signoff/gimlet_vd.toml --only lock,design,bench,mutants --seed 2 --out build/signoff/mut2

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (all, control)
     - After (all, control)
     - Survivors after
   * - first
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 3, 92, 93, 108
   * - second (``--seed 2``)
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 2, 6

In the second draw the control figure stays at 20 of 20 because the mutant
that the new test catches is drawn over all modules. The proof of sign-off
replaced one control mutant of that draw as equivalent.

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

Run time
--------

The directed sequence adds 5,201 clk_det cycles and about 0.3 s of RTL
simulation to its run (measured when it followed the former ``reset_both``
case, which the ``reset_det`` run now holds). All twelve runs took 16.1 s together in the
bench check, against 14.0 s before. Line coverage stays at 100 % and branch
coverage is 99.6 % (267 of 268). The branch left is the saturation of
``rel_next``, which mutant 93 shows to be invisible. On the synthesized
netlist the run took about 0.3 s from each start, and all twelve runs passed
from three random starts and from all ones. The routed netlist was not simulated in this work, since
no layout was built.
