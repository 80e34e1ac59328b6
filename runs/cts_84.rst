Clock tree of the 84 MHz grade
==============================

The clk_det tree of release 1.0.1 has 4.40 ns of insertion delay at ss
(sign-off's ``clock_latency_ns``), a third of the grade's period. The late
derate of 5 % applies to the part of a launch and capture path that the two
clock paths do not share, so a deep tree costs setup slack at the shorter
period. The tree was therefore tried with settings aimed at fewer levels and
lower delay, on the placed database of ``place_84_0`` (commit 524e1a8), each
variant from the same ``place.odb`` through ``flow/cts.tcl`` with its repair.

Each variant was timed by ``flow/limiting_paths.tcl`` on its ``cts.def`` with
wires estimated from the placement, at ss in mode ``func``. Insertion is the
mean late clock arrival at the clk_det register and SRAM clock pins (4,501
pins), spread is the latest less the earliest, and WNS is the flow's worst
setup slack at ss after repair.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree settings changed from the 76 MHz block
     - Insertion (ns)
     - Spread (ns)
     - WNS (ns)
   * - release
     - none (clusters of 24 within 60 um, slew aim from the library)
     - 4.290
     - 0.622
     - +0.437
   * - A
     - clusters of 32 within 100 um, 400 um between tree cells, wide rule on
       every level
     - 4.662
     - 0.972
     - +0.199
   * - B
     - as A, built of clkbuf_8 and clkbuf_16 only
     - 5.097
     - 0.333
     - +0.073
   * - C
     - wide rule on every level
     - 4.290
     - 0.622
     - +0.437
   * - D
     - clusters of 32 within 80 um, leaf slew aim 0.20 ns
     - 5.215
     - 1.383
     - +0.045
   * - E
     - clusters of 32 within 80 um, clkbuf_8 and clkbuf_16 only
     - 5.157
     - 1.140
     - +0.111
   * - G
     - leaf slew aim 0.22 ns
     - 4.232
     - 0.751
     - +0.546
   * - H
     - clusters of 24 within 120 um
     - 4.421
     - 0.563
     - +0.288
   * - I
     - as H, sink insertion delays ignored in balancing
     - 4.417
     - 2.897
     - +0.267

Larger clusters, longer spans between tree cells and larger buffers all made
the tree deeper, not shallower. The tree builder balances every branch
against the latest one, and the latest is a gated branch at the far east
edge. It passes four levels of the top tree, a leaf buffer, the clock gate and
two or three levels under the gate (``u_traceback.dec_index[7]`` at 4.24 ns,
with the top tree alone at 2.2 ns). The wide rule did not change the
estimate (variant F, which is D with the wide rule, gave D's figures), and
variant G, the only one with lower insertion, raised the leaf
slew to 0.22 ns at ss and the spread to 0.75 ns. None was taken, and the
grade keeps the tree settings of the 76 MHz block.

Every variant and the release settings closed setup, so the derate on the
unshared part of the tree does not limit the grade. Insertion and spread of
the routed grade, per corner, are in the grade's sign-off record.
