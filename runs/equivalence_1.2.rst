Equivalence of release 1.2 with release 1.1
===========================================

Release 1.2 gates each SRAM port clock in ``sram_2p``. The gate is enabled
by the port enable or by that enable registered on the free port clock
(``wr_en_last``, ``rd_en_last``), and the macro clock pins ``clk0`` and
``clk1`` take the gated clocks. Nothing else that synthesis keeps has
changed: ``edge_check`` and its instances are simulation-only. The ports
must give release 1.1's values in every cycle. This record gives what the
equivalence checker proves about that on the synthesized netlist, what the
project's own proofs add on the wrapper, and what rests on an argument.

Whole design against release 1.1
--------------------------------

``make equivalence-release-whole`` runs the equivalence checker on the
synthesized netlist (``make synth``) against release 1.1's RTL (commit
eb67668), with each clock gate taken as an enable, in the same job form as
the proofs of the flow. It cannot pass::

    diagnosis: points that differ, with registers paired by name or behaviour (16): u_neighbor_ram0.g_512x32.u_macro.clk0, u_neighbor_ram0.g_512x32.u_macro.clk1, ...
    diagnosis: registers without partner (clock gates): candidate u_neighbor_ram0.u_rd_gate.u_cell, ...
    Verdict: NOT-EQUIVALENT (exit 1)

The macros are compared at their pins, value by value in each frame. A
gated clock pin is low in a frame in which the free clock is high and the
gate is closed, so all 16 SRAM clock pins differ. The enable reading of a
clock gate applies to the flip-flops behind it, and a macro behind a gate
is not read as enabled. Naming the macro clock pins as clock pins of the
boxes gave the same verdict. The list of 16 differing pins is the checker's
diagnosis with registers paired by name, not a proof that every other point
agrees. The checker stops at the first difference and leaves the others
undecided.

What is proven
--------------

The statement is therefore split at the wrapper. Each part below was run
on the synthesized netlist of ``gimlet_vd`` and, where marked, of
``gimlet_vd_84``.

.. list-table::
   :header-rows: 1

   * - Command
     - Proof
     - Claim
     - Result
   * - ``make equivalence-release``
     - equivalence checker, mode replace, clock gates as enables, macros
       at their pins, ``scan_en`` at 0
     - the netlist equals release 1.1's RTL with only ``sram_2p`` (and the
       simulation-only ``edge_check``) taken from release 1.2, so every
       register and port outside the wrappers, and every pin that drives a
       wrapper, behaves as release 1.1
     - EQUIVALENT, both grades, 11 s; 142 outputs and 414 macro pins,
       5,078 storage cells (registers and gate latches) in each design.
       On the final RTL, whose pair buffer and event queue are clocked in
       groups by their own load conditions (24 more gates, commit
       80c1dba): EQUIVALENT, both grades, 76 s and 74 s
   * - the same job without the enable reading
     - equivalence checker, clock gates as cells
     - the same claim with no gate read as an enable
     - EQUIVALENT, 9 s
   * - ``make equivalence-synth``
     - the flow's own job
     - the netlist equals release 1.2's RTL
     - EQUIVALENT, both grades
   * - ``make prove-sram-edges``, edge tasks
     - SymbiYosys, abc pdr, unbounded, on the sky130 ``sram_2p`` at all
       three sizes (256x32, 512x32, 1024x8)
     - from the second edge of each port clock on, the macro clock pin has
       a rising edge exactly at each rising edge of the port clock at which
       the port is enabled or was enabled at the edge before, and at no
       other time, for every order of both clocks and every input
     - proved, and the cover reaches an access, its deselected edge and an
       idle edge without one
   * - ``make prove-sram-edges``, pin miter
     - Yosys SAT on both wrappers, macros as black boxes
     - every macro pin but ``clk0`` and ``clk1`` is the same function of the
       wrapper's inputs in release 1.1's and release 1.2's wrapper, and
       ``rd_data`` is the macro's ``dout1`` in both
     - proved at all three sizes

``make test-sram-edges-proof`` shows both wrapper proofs failing on broken
inputs: the edge rule on the wrapper whose gates drop the deselected edge
(``tests/sram_gate/access_edges_only.patch``), and the pin miter when the
clock pins are kept in it.

What rests on an argument
-------------------------

The parts above leave one step that no tool took. It is that a macro
behind the gated clock gives the same read data and keeps the same contents
as one on the free clock. The argument follows the kit's Verilog model of
the macro, which is the only model of it that the project has.

#. At an access edge both designs clock the macro, with the same pins.
#. At the edge after every access both designs clock the macro with the
   port deselected. The model then latches the deselect, writes nothing and
   turns the read data unknown after its hold time. A capture register is
   clocked exactly at that edge (the capture logic lies in the part proven
   equal to release 1.1, and the capture assertions check it in every
   bench run), so it takes the same data in both designs.
#. At every further edge without an access, release 1.1 clocks the macro
   deselected again and release 1.2 does not. A repeated deselected edge
   latches the same deselect and inputs that the next access edge latches
   again, and it writes nothing. The read data is already unknown,
   and no register samples it until the next read, as the capture
   assertions check.

The same reasoning for the silicon macro is that of design review PR2. The
deselected edge closes the row that an access opened, and further
deselected edges find it closed. This depends on the macro's behavior, which
the kit documents only through its typical models.

Not covered
-----------

* The IHP wrapper is not part of the sky130 netlist and has no proof of its
  own. It carries the same gate logic, and the IHP comparison of both
  grades passed on the synthesized netlists (12 of 12 runs, identical
  streams and latency).
* The proof of the edge rule uses a functional model of
  ``sky130_fd_sc_hd__sdlclkp_1`` (``tests/sram_edges/gate_cell.sv``), a
  latch open while the clock is low, because the kit's model is built from
  primitives that the formal tools do not read.
* Every proof here runs with ``control_rule: off`` or ideal clocks, so
  glitches on the gated clocks are left to timing, the setup of each gate's
  enable at sign-off.
* The placed and routed netlists are proven equal to the synthesized one
  by the flow's own proof and by sign-off's equivalence check, not against
  release 1.1 directly.
* No register of release 1.2 is gated by a new enable, so no sequential
  proof from reset was needed. The groups of the pair buffer and of the
  event queue are gated by their existing load conditions, which the
  enable reading covers. ``wr_en_last`` and ``rd_en_last`` are new
  registers, and they drive only the gates.
