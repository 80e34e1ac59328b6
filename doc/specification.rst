Gimlet-VD specification
=======================

Gimlet-VD detects two adjacent optical tracks, A and B, at once. In every step
it takes one 8-bit equalized sample per track and gives one decided bit per
track. At one step per clk_det cycle and 76.006 MHz this is 152 Mb/s. Track A
lies next to an outer neighbor track N that was detected on an earlier pass.
The decisions of N arrive as pages on the buffer stream (clk_sys), so the block
has two asynchronous clock domains. The block is implemented flat as one level,
``gimlet_vd``, on sky130_fd_sc_hd with eight sky130 SRAM macros. The same RTL is
synthesized for IHP SG13G2 as a reference. A second speed grade,
``gimlet_vd_84``, runs the same block at 84.005 MHz, 168 Mb/s (see Speed grade
gimlet_vd_84), and ``gimlet_vd_c`` puts it on a smaller outline (see Compact
derivative gimlet_vd_c). Each of these three base levels has an ECO 1 level,
made from its routed layout by a metal-only ECO (see Spare cells and
metal-only ECOs). A fourth base level, ``gimlet_vd_m``, keeps its survivor
memory in two larger SRAMs, six macros in all (see Memory derivative
gimlet_vd_m).

Ports, packets, configuration fields and reset behaviour are given in
:doc:`interface`. This document gives the function that the reference model in
``model/`` implements bit for bit, and the implementation plan.

Levels
------

An ECO 1 level has the outline, pins, clocks and limits of its base, and its
hand-off abstract is the base's. The levels differ in function only in how a
pair without its neighbor trains the taps (see Pairs without the neighbor).
``gimlet_vd_m`` is a base level that decides as ``gimlet_vd_eco1`` does,
because ECO 1's rule is written into its RTL rather than made by a metal
change.

.. list-table::
   :header-rows: 1

   * - Level
     - Base
     - clk_det
     - Die (um)
     - Pairs without the neighbor
   * - ``gimlet_vd``
     -
     - 13.157 ns (76.006 MHz)
     - 2366.24 x 1972.00
     - released rule
   * - ``gimlet_vd_84``
     -
     - 11.904 ns (84.005 MHz)
     - 2366.24 x 1972.00
     - released rule
   * - ``gimlet_vd_c``
     -
     - 13.157 ns (76.006 MHz)
     - 2030.44 x 1691.84
     - released rule
   * - ``gimlet_vd_eco1``
     - ``gimlet_vd``
     - 13.157 ns (76.006 MHz)
     - 2366.24 x 1972.00
     - ECO 1 rule
   * - ``gimlet_vd_84_eco1``
     - ``gimlet_vd_84``
     - 11.904 ns (84.005 MHz)
     - 2366.24 x 1972.00
     - ECO 1 rule
   * - ``gimlet_vd_c_eco1``
     - ``gimlet_vd_c``
     - 13.157 ns (76.006 MHz)
     - 2030.44 x 1691.84
     - ECO 1 rule
   * - ``gimlet_vd_m``
     -
     - 13.157 ns (76.006 MHz)
     - 2248.94 x 1874.08
     - ECO 1 rule (in its RTL)

Numbers and bits
----------------

Samples ``sample_a`` and ``sample_b`` are signed 8-bit two's complement values.
A decided bit has the value 1 or 0 and enters every equation as x(1) = +1 and
x(0) = -1. ``sat8``, ``sat9`` and ``sat16`` clamp a signed integer to the range
of that many bits, for example sat9 to -256..255. ``CROSS_TAPS`` (written CT
below) is the number of cross-track taps, 1 to 3. The delivered design uses
``CROSS_TAPS = 3``.

Taps
    Nine taps: hA0, hA1, hA2 (track A), hB0, hB1, hB2 (track B) and c0, c1, c2
    (cross-track). Each tap is held as a signed 16-bit accumulator, and its
    value is the accumulator's upper byte, a signed 8-bit number
    (acc[15:8]). Only c0 to c(CT-1) exist.

Reset values
    hA0 = hB0 = 48, hA1 = hB1 = 32, hA2 = hB2 = 8, all c = 0, each held as
    value x 256 in its accumulator.

Channel target
--------------

The target has three along-track taps per track and CT cross-track taps. Track
A sees its neighbor N through the cross-track taps, and track B sees track A
through the same taps::

    E_A(k) = hA0 x(a(k)) + hA1 x(a(k-1)) + hA2 x(a(k-2))
    E_B(k) = hB0 x(b(k)) + hB1 x(b(k-1)) + hB2 x(b(k-2)) + sum over j < CT of c_j x(a(k-j))
    s_N(k) = sum over j < CT of c_j x(n(k-j))

The neighbor term s_N is known, so it is subtracted from the track A sample
before the branch metrics::

    yA(k) = sat8(sample_a(k) - s_N(k))
    yB(k) = sample_b(k)

A term of s_N is zero where its neighbor bit is not available. That is the case
before the first step of the segment, at a step whose position in the segment
is at or beyond ``segment_length``, and while the segment runs without its
neighbor (see Neighbor pages).

Expected-value table
~~~~~~~~~~~~~~~~~~~~

The table holds 8 values of E_A and 8 x 2^CT values of E_B, each saturated to 9
bits, for every combination of the bits that they depend on:

* ``EA[iA]`` with iA = 4 a(k) + 2 a(k-1) + a(k-2),
* ``EB[iB]`` with iB = (4 b(k) + 2 b(k-1) + b(k-2)) x 2^CT + the CT bits
  a(k), a(k-1), ... a(k-CT+1), packed with a(k) as the most significant.

Every value is sat9 of the full sum of the tap values. The table is a set of
registers that is rebuilt from the taps in every step, so the table used in
step k+1 is computed from the taps in force in step k.

Branch metrics
~~~~~~~~~~~~~~

The branch metric is the Manhattan distance between the received pair and the
expected pair, as in "ASIC Design of a Kohonen Neural Network Microchip",
section III, which replaces the Euclidean distance by the Manhattan distance::

    dA[iA] = |yA - EA[iA]|                 (0 to 383, 9 bits unsigned)
    dB[iB] = |yB - EB[iB]|                 (0 to 383)
    BM(h)  = min(511, dA[iA(h)] + dB[iB(h)])

for each of the 64 joint hypotheses h = (a(k), a(k-1), a(k-2), b(k), b(k-1),
b(k-2)).

Trellis and add-compare-select
------------------------------

The trellis state after step k is s = (a(k), a(k-1), b(k), b(k-1)), encoded as
a 4-bit number with s[3] = a(k), s[2] = a(k-1), s[1] = b(k), s[0] = b(k-1).
Each state has four predecessors, told apart by the predecessor index
p = 2 a(k-2) + b(k-2)::

    pred(s, p) = {s[2], p[1], s[0], p[0]}
    h(s, p)    = (a(k) = s[3], a(k-1) = s[2], a(k-2) = p[1],
                  b(k) = s[1], b(k-1) = s[0], b(k-2) = p[0])

Each step, for every state s and every p, the candidate is
``cand[p] = (PM[pred(s, p)] + BM(h(s, p))) mod 4096``. The new path metric
``PM'[s]`` is the smallest candidate, and the decision ``d[s]`` is its p.
Candidates are compared modulo 4096: u is below v when bit 11 of
``(u - v) mod 4096`` is set. Where candidates tie, the lowest p wins. Written as
a scan: best = 0, then for p = 1, 2, 3 in turn, best = p if cand[p] is below
cand[best].

Path metrics are 12 bits wide and wrap. Any state is reachable from any other
in two steps, so the 16 metrics never spread by more than two branch metrics,
1022. Candidates then differ by less than 1022 + 511 = 1533, below 2^11, and
the modulo comparison is exact. Every path metric is 0 after reset, and
the recursion never restarts while the block runs.

The decision word of step k has ``word[2 s + 1 : 2 s] = d[s]`` for s = 0 to
15, 32 bits in all.

Survivors and traceback
-----------------------

Decision words are written into four survivor banks of 256 words. Word k (the
word of sample k, k counted from 0 since reset) goes to bank (k div 256) mod 4
at address k mod 256. Block n is the set of words 256 n to 256 n + 255.

While block n is written, two tracebacks read one word each per step, both at
address 255 - (k mod 256):

* the merge reads bank n-1, newest word first, starting from state 0 at its
  newest word. Reading word j in state s moves to state pred(s, d), with d the
  two bits of word j for s. After the last word of the bank it holds the state
  at the newest step of block n-2. That state is kept for the decode.
* the decode reads bank n-3, starting from the state that the merge of
  block n-1 found, which is the state at the newest step of block n-3. For each
  word, in state s, it outputs the pair (a = s[3], b = s[1]) of that word's
  step, then moves to pred(s, d).

Bank n-2 is idle in block n. No bank is read and written in the same step.
The decode gives the 256 pairs of block n-3 in reverse order, from step
256 (n-3) + 255 down to 256 (n-3). ``gimlet_vd_m`` keeps these banks and
this schedule, with two banks in each of its two survivor macros (see
Memory derivative gimlet_vd_m).

The output reversal is a 256-entry, 2-bit register buffer. In block n the
decoded pair of read index i (i = 0 for the newest step) is written into entry
i when n is even and 255 - i when n is odd, and in the same step the old content
of that entry is read out. The read-out order is then the time order of block
n-4. Each final pair leaves 1032 steps after its sample was registered (see
Pipeline).

Adaptation
----------

The taps adapt by sign-sign LMS on final decisions, in time order, from the
reversal output. For the pair of sample m, with its samples yA(m) (after the
s_N subtraction) and yB(m) from the delay lines::

    eA = yA(m) - EA[iA(m)]          eB = yB(m) - EB[iB(m)]
    acc(hA_j) = sat16(acc(hA_j) + sgn(eA) x(a(m-j)) 2^adapt_shift)
    acc(hB_j) = sat16(acc(hB_j) + sgn(eB) x(b(m-j)) 2^adapt_shift)
    acc(c_j)  = sat16(acc(c_j)  + sgn(eB) x(a(m-j)) 2^adapt_shift)

with sgn(0) = 0 and the indices iA(m), iB(m) formed from the final bits of
pairs m, m-1 and m-2. The table entries are those in force in step m + 1032,
the step in which the pair of sample m is held at the reversal output. The cross-track taps adapt from
track B's error alone, because track A's sample has already had s_N removed.

A pair trains the taps only when all of the following hold:

* ``adapt_enable`` is set,
* pairs m-1 and m-2 exist since reset (m >= 2),
* the position of sample m in its segment is below ``segment_length``, so
  padding samples after the data never train,
* every configuration that has loaded taps has reached its own first pair.
  When taps are loaded at a ``sample_start``, adaptation stops until the pair
  of that ``sample_start`` leaves the reversal buffer. Pairs of the old
  channel are therefore never applied to the new taps.

``adapt_enable`` and ``adapt_shift`` are those of the segment of sample m.

The update of pair m is applied at the edge that ends step m + 1034. A
configuration that loads taps replaces the accumulators at its edge, and
any adaptation update due at the same edge is discarded.

Pairs without the neighbor
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair whose step ran without its neighbor (``decision_no_neighbor`` set on
the pair) trains by one of two rules, according to the level:

.. list-table::
   :header-rows: 1

   * - Rule
     - Levels
     - Taps that such a pair trains
   * - released
     - ``gimlet_vd``, ``gimlet_vd_84``, ``gimlet_vd_c``
     - all taps, as any other pair
   * - ECO 1
     - ``gimlet_vd_eco1``, ``gimlet_vd_84_eco1``, ``gimlet_vd_c_eco1``,
       ``gimlet_vd_m``
     - hB0 to hB2 and c0 to c(CT-1), but no hA tap

Under the ECO 1 rule, sgn(eA) is taken as 0 for such a pair in the equations
above, and the conditions for training still apply to hB and c. The reason is
that eA carries no target error there. While a segment runs without its
neighbor, s_N is zero, so yA(m) still holds the neighbor's term, sum over
j < CT of c_j x(n(m-j)), and sgn(eA) follows that interference. Every hA
update of such a pair is tap noise, and it stays in the taps after later
segments get their neighbor back. eB holds no neighbor term, so hB and the
cross-track taps keep training.

In the RTL, ``decision_output`` forms the pair's no-neighbor bit
(``pair_no_neighbor``, which it also loads into ``decision_no_neighbor``) from
the head of its event queue in the same step in which ``target_adapt`` forms
``train`` from ``train_ok``. In the ECO 1 levels and ``gimlet_vd_m`` this
bit reaches ``target_adapt`` on a port beside ``train_ok`` and is ORed into
the input of ``sign_zero_a``, the zero flag of eA. That flag is loaded at the
same step edge as the training bit and already stops ``update_a`` and nothing
else, so the hA accumulators hold while the same pair's hB and c updates go
ahead at the usual edge. No register is added, removed or renamed.

Pipeline
--------

A step is a clk_det cycle in which the input registers hold an accepted
sample. Everything after the input registers advances only at the edge that
ends a step, through clock gates. Gaps leave it unchanged. Latency is therefore
fixed in steps. ``decision_valid`` and ``decision_start`` are the exception:
they are clocked every cycle. ``decision_valid`` falls in the cycle after a
gap, so that each pair is presented for exactly one cycle.

Step j is the step in which the input registers hold sample j. The table gives
the edge at which each stage of sample k is registered.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at the end of step
     - Content
   * - S0
     - (every cycle)
     - ``sample_valid``, ``sample_start``, samples
   * - S1
     - k
     - yA(k), yB(k); s_N uses the taps in force in step k
   * - S2
     - k+1
     - dA, dB
   * - S3
     - k+2
     - 64 branch metrics
   * - S4
     - k+3
     - path metrics, decision word k
   * - S5
     - k+4
     - decision word k written into its bank; merge and decode reads issued
   * - capture
     - (cycle after k+4)
     - read data, into one of two registers chosen by step parity
   * - traceback
     - k+6
     - merge and decode states; decoded pair
   * - reversal
     - k+7
     - final pair of sample k-1024
   * - output
     - k+8
     - ``decision_*`` of sample k-1024

Thus the pair of sample m is on the decision port in the cycle after the edge
that ends step m + 1032. With one sample per cycle this is 1034 cycles after
the cycle in which sample m was on ``sample_a`` and ``sample_b``.

SRAM reads
~~~~~~~~~~

The sky130 macros give read data after the falling edge. Each read is therefore
captured by a register at the macro's read pins at the rising edge after the
read, in every case, step or gap. A read issued in step j is used by logic
that is registered at the end of step j + 2. Two capture registers per
traceback bank and delay line, written alternately by the parity of the step
that issued the read, keep each word until its step has used it. One capture
register would be overwritten when two reads in consecutive steps are followed
by a gap. The neighbor reads are at most one per 32 steps per bank and need one
capture register.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each port clock of each macro passes through a clock gate of the kit in
``sram_2p``, so that a port draws clock power only where it is used. The
gate is enabled in every cycle with an access on its port and in the cycle
after it: its enable is the port enable OR that enable registered on the
ungated port clock. The macro latches its chip select at the clock edge and
keeps the selected row open while the clock is low, so the deselected edge
after every access closes the row, as it did when the ports were clocked in
every cycle. Without it the row of the last read would stay open while the
gated clock rests low, and a write of the same row on the other port could
disturb it. Read data is still captured at the rising edge after the read,
which the gate passes, and no register samples a macro output in a cycle in
which its port clock was gated.

The same gating is in the IHP wrapper, so the RTL above the wrappers is the
same for both kits. The gated SRAM clock pins are sinks of the same clock
trees as the registers, balanced through their gates. Two assertions check
the rule in every simulation of the RTL: at each macro, an edge in every
cycle with an access and in the cycle after it and in no other cycle, and
at each capture register, an edge exactly in the cycle after a read of its
bank, unless a reset or a lost neighbor window drops that read. Like every
assertion of the RTL, they judge only while ``scan_en`` and ``scan_mode`` are
low, from the end of the first reset after test mode on.

Delay lines
~~~~~~~~~~~

yA(k) and yB(k) are carried in registers from S1 and written into their delay
lines in step k + 7, at address k mod 1024. They are read in step k + 1030 and
used in step k + 1032, when the pair of sample k leaves the reversal buffer.
The read is 1023 steps after the write, so the word is the most recent write
to that address. A write stage of k + 6 or less would give an age of 1024 and
read the next sample's word. The testbench asserts the age bound at the
wrapper.

Validity after reset
~~~~~~~~~~~~~~~~~~~~

Samples are counted from 0 at the first step after reset. Nothing uses memory
that has not been written since that reset. The pair of sample m is valid for
every m >= 0, so ``decision_valid`` first rises after step 1032. Decoded pairs
from banks not yet written, delay-line reads before their first write and
history bits before pair 0 are invalid. They reach no output and no tap.

Segments
--------

A segment begins with a sample that has ``sample_start`` set. Its steps are
numbered by their position k_rel, 0 at the ``sample_start``. A
``sample_start`` less than 256 steps after the previous accepted one is
ignored and its sample is an ordinary step. ``segment_length`` is the number
of data samples in a segment, and steps at or beyond it are padding.

Each segment has a 12-bit segment number. A segment gets the number of the
configuration that takes effect at its ``sample_start`` when that
configuration has ``set_segment``, and otherwise the previous segment's number
plus one. After either reset the number is unknown until a configuration with
``set_segment`` takes effect. While it is unknown, every neighbor page is freed
unread, and segments run without their neighbor. A configuration keeps its
``set_segment`` only when the link is up in clk_sys from the edge that takes
its header to the edge that sends it to clk_det. The configuration that clk_sys
sends again after a reset of clk_det therefore sets no number
(:doc:`interface`, Configuration sent again).

Decisions for a segment start with the pair whose ``decision_start`` is set.
``decision_no_neighbor`` is set on each pair whose step ran without neighbor
data.

A link drop takes the neighbor from the segment at a fixed step. clk_det sees
a reset of clk_sys as a link drop in the cycle that ends at the third clk_det
edge after ``rst_sys_n`` falls (see Configuration), the drop cycle. The first
step that runs without neighbor data is the step in the drop cycle when that
cycle is a step, and otherwise the first step after it. It is therefore the
step of the first sample taken from the port at the second clk_det edge after
``rst_sys_n`` falls or later. That step's s_N is zero, every later step of
the segment runs without its neighbor, and the steps before it keep theirs.
The pair of that step, sample j, is the first pair with
``decision_no_neighbor`` set; it shows in the cycle after the edge that ends
step j + 1032 (see Pipeline). A ``rst_sys_n`` that falls closer to a clk_det
edge than the synchronizer's setup time may be seen one edge later, and the
drop cycle and the first step move with it.

Neighbor pages
~~~~~~~~~~~~~~

A page holds up to 512 words, 16,384 neighbor bits. Page bit b is bit b mod 32
of word b div 32. Page 0 of a segment carries a bit offset o (0 to 1023) in its
header. Step k_rel of the segment uses the neighbor bit at position
P = k_rel + o, which is bit P mod 16384 of page P div 16384. The neighbor bits
n(k-1) and n(k-2) come from the aligner's own history, so only n(k) is read.

The block needs page p of segment S only when its first position lies inside
the data, 16384 p <= segment_length - 1 + o. A segment with its neighbor must
have segment_length + o <= 1,048,576 (pages 0 to 63). A segment of length 0
needs no page. Its page 0 is freed unread and its pairs have
``decision_no_neighbor`` set. The page that the aligner needs next is:

* page p+1 of the current segment S when it is needed and the segment still
  has its neighbor;
* otherwise page 0 of the next segment, numbered by the pending configuration
  when it sets the segment number, else S+1;
* while the segment number is unknown, page 0 of a pending configuration's
  segment, else none.

When a bank is handed over from clk_sys, its tag (segment, page) is compared
with the page needed next, with segment numbers compared modulo 4096. A page 1
to 2047 segments ahead is newer, and one 2048 or more ahead is older. An older
page is freed unread. The needed page is taken, and a newer page waits in its
bank until it is needed or becomes older. Every held page, taken or waiting,
is compared again whenever the page needed next changes. A taken bank
prefetches the three words from the page's first position on (for page 0,
words o div 32 to o div 32 + 2) in any clk_det cycle, step or gap. The page is
ready when all three are captured.

A page is used at its first step only if it has been ready for at least 32
clk_det cycles in the cycle of that step. For page 0 that step is the
``sample_start``, and for page p > 0 it is the step that uses the last
position of page p-1. Otherwise the segment runs without its neighbor from
that step to its end: s_N is zero and ``decision_no_neighbor`` is set. The
page in use is freed when the next page takes over, when the next segment
starts, or when the segment loses its neighbor at a page boundary. Two banks
suffice because a segment uses one page at a time and the next page fills the
other bank.

Configuration
~~~~~~~~~~~~~

A configuration packet is moved into clk_det as pending. It takes effect at
the first accepted ``sample_start`` at which it has been pending for at least
32 clk_det cycles. The configuration is committed at the clk_det edge that
takes that ``sample_start`` from the port. Its taps, if ``load_taps`` is set,
are used from that sample on: s_N of that sample and the table used by its
branch metrics already use the new taps. Its other fields apply to that
segment.

A reset of clk_sys drops a pending configuration, so that a transfer cut by
that reset never loads a mixture of old and cleared bits. clk_det sees the
reset as a link drop in the cycle that ends at the third clk_det edge after
``rst_sys_n`` falls. The configuration is dropped if that cycle ends at the
commit edge or earlier. If the drop is first seen in the cycle after the
commit edge, the configuration stays in effect, and the segment number
becomes unknown and the segment loses its neighbor, as after any later drop.
The 32-cycle lead time is longer than the three cycles in which clk_det sees
the reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - clk_det
     - 13.157 ns (76.006 MHz); 11.904 ns (84.005 MHz) in ``gimlet_vd_84``
       and ``gimlet_vd_84_eco1``
     - 0.4 / 0.05 ns
     - port ``clk_det``, read channel
   * - clk_sys
     - 16.0 ns (62.5 MHz)
     - 0.5 / 0.05 ns
     - port ``clk_sys``, buffer manager

The slow corner is ss, 1.60 V, 100 C, and the fast corner ff, 1.95 V, -40 C.
In mode ``func`` the clocks are asynchronous. clk_sys may stop low in
functional use while clk_det runs. Stream transfers and bank returns then wait
for it, and detection goes on. Every crossing is bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold, and no clock groups are used.
In mode ``shift`` both clock ports are driven from one test clock at 40 ns
with the same waveform, and are timed together.

The outputs must not depend on the cycle in which a crossing resolves, because
the IHP and sky130 netlists resolve it differently. The configuration and page
lead times make this so. Comparisons of netlists respect them and run the
clocks at a fixed ratio and phase with their edges at least 1 ns apart.

Each reset port is active low, asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. The effects of a reset of one
domain alone, the minimum reset length and the first cycle in which each port
accepts a transfer are given in :doc:`interface`.

Scan
~~~~

Full scan uses eight chains, balanced within 10 %. A chain that changes clock
domain gets a lockup latch (sky130_fd_sc_hd__dlxtn). Clock gates are
sky130_fd_sc_hd__sdlclkp behind the wrapper ``clock_gate``, held transparent by
``scan_en``. In ``scan_mode`` the reset synchronizers pass the reset port
through. No chain ends on a synchronizer's first stage. The scan ports stand in
the RTL with ``scan_out`` tied low, and the chains are stitched after
placement. The spare flops stay outside the chains (see Spare cells and
metal-only ECOs).

RTL freeze
----------

The RTL is frozen at commit 735f4cd. The first whole sign-off run called for
no change of the RTL. The last change deepened the decision event queue from
16 to 32 entries, after a count of the worst case showed that 17 entries can
be in flight. The outline was fixed from the frozen netlist.
A later change of the RTL needs a reason from a sign-off report, a review or
a failing test, and is recorded in ``runs/``.

One change followed the freeze, at commit 7471a35, for a failing bench run
(``reset_order``, design review R2.7): the stream receiver holds
``stream_ready`` low in the cycle in which the link returns with a
configuration to send again. The outline stayed as it was.

ECO 1 changes the RTL of its own levels only (see Pairs without the neighbor).
Its change is a patch in ``eco/eco1/`` that make applies to a copy of the
RTL, so the base levels are still built from the RTL as released.

The two-macro survivor map of ``gimlet_vd_m`` entered the RTL at commit
86c2535, for release 1.5. It is compiled only under the define
``SURVIVOR_TWO_MACROS``, and without it ``traceback`` and ``gimlet_vd`` give
the released four-macro map, so the other levels' netlists do not change
(see Memory derivative gimlet_vd_m).

Floorplan
---------

Outline
~~~~~~~

Utilization is taken as initialize_floorplan and sign-off count it: standard
cells, taps and macros over the core area. The macro area is 1,738,474 um2.
Taps (one tapvpwrvgnd_1, 0.46 um wide, every 28 um of row on alternating rows)
add about 1.6 % of the free row area. With a standard-cell area C after scan,
the core area at 46 % is::

    A = (1,738,474 x 0.984 + C) / (0.46 - 0.016)

and the core is sqrt(1.2 A) wide and sqrt(A / 1.2) high. The frozen netlist
measures C = 314,618 um2 with its scan flops, so A = 4,561,433 um2. The core
is fixed at 2339.56 x 1950.24 um (1.19963 to 1, since its sides are whole
sites of 0.46 um and whole rows of 2.72 um). The outline was fixed at RTL
freeze, and the floorplan stage still prints the outline solved from the
netlist, so that a moved netlist shows as a utilization away from 46 %.

The die adds a margin of 10 to 14 um on each side, in whole rows above and
below the core and in whole sites left and right of it, and the hand-off
abstract is the die, so the die keeps 1.2 to 1 within 0.1 %. The fewest rows
that reach 10 um are four, 10.88 um, which make the die 1972.00 um high. A
width of 1.2 x 1972.00 = 2366.40 um asks for margins of 13.42 um, and the
nearest whole number of sites is 29, 13.34 um. The die is therefore
2366.24 x 1972.00 um, 1.19992 to 1, or 4,666,225 um2, and the core's lower
left corner lies at (13.34, 10.88) um.

Placement
~~~~~~~~~

The data flows west to east. The delay lines sit on the west edge beside the
sample pins, with their write edges toward the input stage. The neighbor RAMs
sit on the north edge, flipped (MX) so that their read data faces the aligner
and their write edges the clk_sys strip under the stream pins. The survivor
RAMs form a 2 x 2 block in the south-east, the lower row R0 and the upper row
MX, so that all four read-data edges face a channel that holds the traceback
and reversal logic. The decision pins sit on the east edge at that channel.
The branch-metric and ACS units share one fenced region between the delay
lines and the survivors, sized from the trial synthesis so that it starts at
55 % or less. Macros are R0 or MX only and keep at least 40 um to any neighbor
and to the core edge.

The pass-through bus runs in a corridor at least 120 um wide along the east
edge, from ``bus_in`` on the north edge to ``bus_out`` on the south edge. Stage
1 sits within 150 um of the north pins and stage 2 within 150 um of the south
pins. The macros block met1 to met4, and signals stop at met4, so the bus
cannot cross a macro.

The macros are placed as follows (lower-left corner, um):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_delay_ram_a``
     - MX
     - 53.36
     - 51.14
   * - ``u_delay_ram_b``
     - R0
     - 53.36
     - 948.14
   * - ``u_neighbor_ram0``
     - MX
     - 53.36
     - 1461.06
   * - ``u_neighbor_ram1``
     - MX
     - 796.26
     - 1461.06
   * - ``u_survivor_ram0``
     - R0
     - 1173.46
     - 51.80
   * - ``u_survivor_ram1``
     - R0
     - 1713.04
     - 51.80
   * - ``u_survivor_ram2``
     - MX
     - 1173.46
     - 569.30
   * - ``u_survivor_ram3``
     - MX
     - 1713.04
     - 569.30

The survivor channel between the two rows is 120 um high and the bus
corridor 160 um wide. The fence of ``branch_metric`` and ``acs_array`` is
516 x 517 um and starts at 54.9 % with its taps. Each bus stage is held in a
region 120 um deep at its end of the corridor. The top edge of every SRAM
lies 0.8 um above a multiple of 6.9 um, where their pins route cleanly.

Pins
~~~~

Every pin keeps the position and layer that it has in the routed layout of
release 1.0.1, and the die keeps that release's size, so that both grades of
the block (``gimlet_vd`` at 76 MHz and ``gimlet_vd_84`` at 84 MHz) fit the
same place on the SoC floorplan. The pins are therefore not derived from the
macro positions, which may move with the fences and the clock tree of a
grade.

``flow/release_pins.csv`` lists each signal pin and each supply strap end
with its direction, layer, rectangle, location and orientation, in DEF units
exactly as the final DEF of release 1.0.1 (commit bc2fbea, built by
``make signoff`` on a fresh clone) gives them. Its generator is
``scripts/release_pins.tcl``, and you can write the list again from that DEF
with ``make release-pins RELEASE_DEF=path/to/final.def``. The floorplan stage
places every signal pin on its listed shape, and stops when a port of the
netlist is missing from the list or a listed pin is missing from the
netlist. The supply pins are made by the power grid at the ends of the met5
straps, and match the list because the die and the grid are those of the
release. The floorplan check compares every pin of the floorplan, the placed
layout and the routed layout with the list, and fails on any difference.
``gimlet_vd_eco1`` and ``gimlet_vd_84_eco1`` keep these pins, because a
metal-only ECO changes no pin.

Power grid
~~~~~~~~~~

Signals use met1 to met4. The grid has met1 rails, met4 vertical straps in the
standard-cell area and met5 horizontal straps across the whole core. The met5
straps cross each macro's met4 ring edges and join them there. The supply
enters at the west and east ends of the met5 straps, which are the block's
supply pins. The static drop limit is 3 % per rail, with each SRAM counted as
5 mW on top of its Liberty power.

Power
~~~~~

The power on the workload (bench run ``workload``, the routed netlist with
its extracted wires at tt, each SRAM counted as its Liberty power plus 5 mW,
5.6 mW in ``gimlet_vd_84``) must be at most 103.6 mW for ``gimlet_vd`` and
114.4 mW for ``gimlet_vd_84``, 10 % below release 1.1. Each ECO 1 level is
held to the figure of its base. The block gets there with the same function,
clocks, port budgets, die and pins:

.. list-table::
   :header-rows: 1

   * - Measure
     - Where
   * - each SRAM port clock gated, enabled in the access cycle and the cycle
       after it (see SRAM port clocks)
     - ``sram_2p`` of both kits
   * - the pair buffer clocked in 16 groups and the event queue in 8, each
       group only in a step that writes one of its entries
     - ``output_reversal``, ``decision_output``
   * - clock gates placed at their sinks, leaves of up to 24 sinks within
       100 um, fences lifted while the tree is built
     - layout, clock tree stage
   * - reset trees built after global placement and held until the wires
       are extracted
     - layout, placement and clock tree stages

Registers that release 1.1 loads in every step, such as the expected table,
stay clocked in every step. A gate for them needs an enable that is high
whenever the next value can differ, and that is proven only by a sequential
equivalence check from reset.

Spare cells and metal-only ECOs
-------------------------------

Once the block has gone to masks, a change of its function is made as a
metal-only ECO, so that the base masks are used again. From release 1.4 the
three base levels carry groups of spare cells for such changes, and ECO 1 is
made this way on each of them (see Levels).

Spare groups
~~~~~~~~~~~~

A group holds 17 cells of the kit, 133.9 um2 in all:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``inv_2``
     - 2
   * - ``buf_4``
     - 1
   * - ``nand2_2``
     - 2
   * - ``nor2_2``
     - 2
   * - ``and2_2``
     - 1
   * - ``or2_2``
     - 1
   * - ``a21oi_2``
     - 1
   * - ``o21ai_2``
     - 1
   * - ``mux2_2``
     - 1
   * - ``xor2_2``
     - 1
   * - ``dfrtp_2``
     - 1
   * - ``diode_2``
     - 2
   * - ``conb_1``
     - 1

The ``conb_1`` ties every spare input of its group low, the flop's clock and
reset included. Every spare output is left unconnected. A group is complete
when all 17 cells are present and tied.

The groups are placed after global placement, from the placed logic:

* a group at every point of a grid of about 200 um pitch that falls on rows
  outside the macros and their halos, the placement blockages and the bus
  corridor,
* at least four groups inside the fence of ``branch_metric`` and
  ``acs_array``, which join its region,
* no group in a bus stage region or any other exclusive region,
* then one more group wherever a logic cell is still more than 250 um (x plus
  y) from a complete group.

Logic cells are all standard cells except taps, decaps, fill cells, antenna
diodes and unused spares. A distance is taken from the logic cell's center to
the group's center, which is the mean of its cells' centers. The 250 um rule
must hold on the final layout of every base level.

A grid of 250 um pitch cannot meet that rule by itself. On a full grid of
pitch p a cell lies at most p/2 from a row and p/2 from a column, so at most
p from a point, and at p = 250 um that leaves no margin. Where a point falls
on a macro or its halo, the cells beside it are served by the next open row,
up to a pitch further away, and lie beyond 250 um. The cells that matter most
stand next to macros: the SRAM capture registers in the strips at the delay
lines' read pins and in the survivor channel. In ``gimlet_vd`` the strip
under ``u_delay_ram_a`` spans y 11 to 41 um and the band above
``u_delay_ram_b`` y 1405 to 1451 um. Each lies between a halo and the core
edge or another halo, so a grid row must fall inside each, and the two rows
are then 1364 to 1440 um apart. No multiple of 250 um lies in that
range, so no offset of a 250 um grid serves both strips. A 200 um grid leaves
50 um of margin on the open rows, and the groups added last cover the cells
that it still leaves beyond 250 um.

The combinational spares and the tie cells are dont_touch. The spare flops
are not, because the clock tree builder stops on a register that it may not
touch. It leaves them alone all the same, because their clock pins sit on
the tie net, which carries no clock. Detailed placement in the placement
stage legalizes the spares with the other cells and then fixes them, and no
later stage sizes, moves or removes one.

The spare flops are outside the scan chains. The scan and floorplan checks
count them apart, by their group, and still report every other flop that is
not on a chain. An ECO that puts a spare flop to use must list the logic that
it adds as a loss of scan coverage.

Metal-only ECOs
~~~~~~~~~~~~~~~

An ECO works on the routed layout of its base, which make rebuilds from the
committed RTL and scripts. Its script finds the nets to change by query,
takes the nearest free spares, lifts their inputs off the tie, connects them,
removes the wires of every touched net and routes those nets again
incrementally. Only the layers from mcon to met4 may change:

.. list-table::
   :header-rows: 1

   * - Layers
     - In an ECO
   * - mcon, met1 to met4, via to via3
     - may change
   * - wells, diffusion, implants, poly, licon, li1
     - stay, with every cell, tap, decap and fill cell in its place
   * - via4, met5
     - stay

The power grid, the pins, the outline, the ports and the clock tree stay as
in the base on every layer. No cell is added or removed, fill cells included.
The sign-off configuration of each ECO level compares its final layout with
its base's and holds it to these rules and to the base's limits.

A new net is routed on met1 to met3, in segments of at most about 0.7 mm
between spare ``buf_4`` cells, with a short met4 jumper just before a cell
input where the antenna rule needs it. The segment length comes from the
slew limit. A ``buf_4`` at ss reaches the 0.75 ns limit at about 0.17 pF,
which is about 0.8 mm of met3 with no pin load. A segment is therefore kept
to about 0.7 mm, and a net of 1.5 mm needs two buffers. The layer rule comes
from the antenna limit and the frozen met5. Without diffusion, met3 and met4
allow a side-area ratio of 400 to the gate area, and 1 mm of met4 into an
``or2_2`` input (0.126 um2) gives about 12,700. A jumper to the layer above,
just before the input, keeps the long run off the gate until that layer is
made. A met4 run would need met5 for its jumper, which the ECO cannot draw,
so a long met4 run cannot be broken and met4 is kept for jumpers.

ECO 1 takes a spare ``or2_2`` for the OR at the input of ``sign_zero_a`` and
routes ``pair_no_neighbor`` to it from ``decision_output`` through spare
``buf_4`` cells where its length needs them (see Pairs without the neighbor).
A metal-only ECO cannot resize a cell of an existing path, and the OR sits
after the zero test, so the error path from the reversal output through the
table select, the 10-bit subtraction and the zero test gains the OR and the
detour to its group. You must read that path's slack on the base at ss before
the ECO and choose the OR's group against it.

Timing budgets at the slow corner
---------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - ACS loop
     - 13.157 - 0.4 ns, 5 % derate
     - compact fence, comparison from the four sums
   * - SRAM read to capture
     - half a cycle after the falling edge
     - capture register at the read pins
   * - sample input to S0
     - 13.157 - 5.3 - 0.4 = 7.46 ns
     - input registers at the west pins
   * - output register to decision port
     - 13.157 - 6.6 - 0.4 = 6.16 ns
     - output registers at the east pins
   * - stream in, ready out
     - 16 - 7.2 - 0.5 = 8.3 ns
     - clk_sys strip at the north pins
   * - bus in to stage 1, stage 2 to bus out
     - 16 - 8.8 - 0.5 = 6.7 ns
     - registers at the pins
   * - bus stage 1 to stage 2
     - 15.5 ns for about 1.9 mm
     - buffered corridor route

Speed grade gimlet_vd_84
------------------------

``gimlet_vd_84`` is the same RTL built with clk_det at 11.904 ns (84.005 MHz).
It decides two bits, one per track, in every cycle, 168 Mb/s. clk_sys, the
scan clock, the die and every pin's position and layer are those of release
1.0.1, so either grade fits the same place on the SoC floorplan.

The function is that of ``gimlet_vd`` cycle for cycle. Every lead time,
window and pipeline stage counts clk_det cycles, so the first decision
follows its sample by 1034 clk_det cycles when there are no gaps, and
``bus_out`` gives ``bus_in`` two clk_sys edges later. One set of bench cases
serves both grades. The 32-cycle lead times of configurations and pages
last 381 ns instead of 421 ns. The netlist comparison runs this grade at
four clk_det cycles to three clk_sys cycles (11.904 and 15.872 ns).

The port budgets are those of ``gimlet_vd`` in ns, because the front end,
the ECC decoder and the buffer manager keep their delays. The paths of
clk_det inside the block lose 1.253 ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - ``gimlet_vd``
     - ``gimlet_vd_84``
   * - ACS loop, 5 % derate
     - 13.157 - 0.4 = 12.76 ns
     - 11.904 - 0.4 = 11.50 ns
   * - sample input to S0
     - 13.157 - 5.3 - 0.4 = 7.46 ns
     - 11.904 - 5.3 - 0.4 = 6.20 ns
   * - output register to decision port
     - 13.157 - 6.6 - 0.4 = 6.16 ns
     - 11.904 - 6.6 - 0.4 = 4.90 ns

The stream and bus budgets on clk_sys are unchanged. The minimum reset
length stays 128 ns, which is 11 clk_det cycles at 11.904 ns
(:doc:`interface`, Resets).

Compact derivative gimlet_vd_c
------------------------------

``gimlet_vd_c`` is ``gimlet_vd`` on a smaller outline for a derivative SoC.
The RTL, the synthesized netlist, clk_det at 13.157 ns, clk_sys, the modes,
the port budgets in ns, the eight scan chains, the layers, the drop limit and
the power goal are those of ``gimlet_vd``. The outline, the floorplan, the
pins' positions and the hand-off views are its own.

Outline
~~~~~~~

The core is solved as for ``gimlet_vd`` (see Outline above), at 62 % in
place of 46 %. The release 1.2 netlist measures C = 314,106 um2 with its
scan flops, so::

    A = (1,738,474 x 0.984 + 314,106) / (0.62 - 0.016) = 3,352,259 um2

The nearest whole sites and rows give a core of 2005.60 x 1670.08 um
(1.20090 to 1), which is fixed in ``flow/compact.tcl``. Four rows of margin
(10.88 um) make the die 1691.84 um high, and 27 sites (12.42 um) left and
right make it 2030.44 um wide, 1.20014 to 1. The die is 3,435,180 um2, 26 %
less than the 4,666,225 um2 of ``gimlet_vd``. With its taps counted, the
floorplan starts at 62.46 %.

Placement
~~~~~~~~~

The macros stay R0 or MX, at least 20 um from the core edge and 40 um from
each other (lower-left corner, um):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
     - Place
   * - ``u_neighbor_ram0``
     - MX
     - 32.66
     - 1198.86
     - north-west, under the clk_sys strip
   * - ``u_neighbor_ram1``
     - MX
     - 776.02
     - 1198.86
     - 60 um east of ``u_neighbor_ram0``
   * - ``u_delay_ram_b``
     - MX
     - 1542.38
     - 1168.94
     - north-east, flush with the east edge
   * - ``u_delay_ram_a``
     - MX
     - 32.66
     - 51.14
     - south-west corner
   * - ``u_survivor_ram0``
     - R0
     - 918.16
     - 51.80
     - west survivor column, lower row
   * - ``u_survivor_ram1``
     - R0
     - 1518.00
     - 51.80
     - east survivor column, lower row
   * - ``u_survivor_ram2``
     - MX
     - 918.16
     - 569.30
     - west survivor column, upper row
   * - ``u_survivor_ram3``
     - MX
     - 1518.00
     - 569.30
     - east survivor column, upper row

The clk_sys strip above the neighbor RAMs is 60 um high. The survivor banks
and delay line a keep 40 um from the south edge, because the lower banks'
write pins and delay line a's read pins face it. The survivor channel
between the rows is 120 um high, and the bus corridor between the two
survivor columns is 120.1 um wide. The bus enters in the 83.4 um gap
between ``u_neighbor_ram1`` and ``u_delay_ram_b``, runs down the band over
the survivor banks and the corridor, and leaves under the corridor, about
1.7 mm in all. No macro stands in the corridor from the south edge to the
top of the upper survivor row.

The fence of ``branch_metric`` and ``acs_array`` is 516 x 517 um at 54.9 %,
in the area above delay line a, 60 um west of the survivor banks and 60 um
clear of delay line a and the neighbor RAMs. The expected table,
``target_adapt`` and the input stage take the area west of it, at the
sample pins. The exclusive regions are:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Holds
   * - ``fence_bm_acs``
     - 342.2 590.2 858.4 1107.0
     - branch metrics and ACS, 11,254 cells
   * - ``bus_stage_one``
     - 1469.2 1482.4 1532.3 1681.0
     - the 136 registers after ``bus_in``
   * - ``bus_stage_two``
     - 1408.1 10.9 1507.9 160.5
     - the 136 registers before ``bus_out``
   * - ``stream_receiver``
     - 558.4 1625.4 933.3 1681.0
     - the stream receiver and the clk_sys registers of the domain crossing,
       at 40 %
   * - ``crossing_det``
     - 726.3 1158.9 765.4 1188.9
     - the clk_det registers of the domain crossing, under the channel

Stage 1's region fills the gap between the halos and reaches 200 um down,
so it is 63 x 199 um, about the area of the 100 x 150 um of stage 2. Stage 1
must lie within 200 um of the ``bus_in`` pins and stage 2 within 150 um of the
``bus_out`` pins. Soft blockages keep global placement out of the channel
between the neighbor RAMs and out of the corridor beside the survivor banks.

The plan's first floorplan was changed in four places, each for a report of
the derivative's own runs (see ``runs/place_c_0.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - channel between the neighbor RAMs 60 um, not 40
     - at 40 um it was the tightest area of global routing, 22 gcell edges
       over their capacity
   * - bus gap 83.4 um and stage 1's region 63 x 199 um
     - the wider channel comes out of the gap, since every other width is
       fixed
   * - regions for the stream receiver and the crossing's detector side
     - unheld, the configuration shadow registers went 700 um west and the
       clk_sys port registers spread 0.565 ns from their mean (0.5 allowed)
   * - chain 0 starts at its clk_sys register nearest ``scan_in[0]``
     - the crossing bound of ``scan_in[0]`` left its path +0.331 ns when the
       chain started 1.6 mm away at the north edge

Pins
~~~~

Every interface keeps its edge, its layer and its order from release 1.0.1:
samples, ``clk_det`` and ``rst_det_n`` west, centered on the fence; the
decisions east at the survivor read-data channel; the stream and
``rst_sys_n`` north over the channel between the neighbor RAMs, ``clk_sys``
at the east end of ``u_neighbor_ram1`` and ``bus_in`` over the bus gap; the
scan ports south between delay line a and the survivor banks, and
``bus_out`` under the corridor. The bus pins stand one met2 track (0.46 um)
apart in bit order. ``flow/pins_c.csv`` holds every pin of the first
accepted routed layout (run ``place_c_5``), written by
``scripts/release_pins.tcl`` with ``make compact-pins``. The floorplan stage
places the pins from it, and the floorplan check compares every pin of the
floorplan, placed and routed layouts with it. ``gimlet_vd_c_eco1`` keeps
these pins.

The power grid has the structure of ``gimlet_vd``'s on the new outline:
met1 rails, met4 straps over the rows, met5 straps across the core joined
to each SRAM's ring, and the supply pins at the west and east ends of the
met5 straps.

Timing budgets
~~~~~~~~~~~~~~

The budgets are those of ``gimlet_vd``. The derivative's limiting path is
``scan_in[0]`` in ``func`` into clk_sys, a crossing under a bound of one
clk_det period whose input delay counts from the mean clk_det arrival, so
the whole clk_det insertion delay counts against it::

    slack = 13.157 - 6.6 - (mean clk_det arrival) - path - setup

Every clock tree of the derivative is judged by this path beside its
insertion delay.

Memory derivative gimlet_vd_m
-----------------------------

``gimlet_vd_m`` is ``gimlet_vd`` with its survivor memory in two 32 x 512
SRAMs instead of four 32 x 256. The survivors use the master that the
neighbor banks already use, so the block carries two SRAM masters instead of
three and places six macros instead of eight. Its clocks (clk_det at
13.157 ns and clk_sys), modes, uncertainties and derates, port budgets in
ns, eight scan chains with clock gating, layers, drop limit and power goal
of 103.6 mW are those of ``gimlet_vd``. The outline, the floorplan, the pins'
positions and the hand-off views are its own. It is a base level with its
own spare groups, and it has no ECO level.

The level is built from the ECO 1 copy of the RTL, which ``make eco-source
ECO=eco1`` writes to ``build/eco1/src`` by applying the patches in
``eco/eco1/`` to ``rtl/``. ECO 1's training rule is therefore part of its
RTL, and its decisions, flags and latencies are those of ``gimlet_vd_eco1``
cycle for cycle. The two-macro survivor map is compiled only under the
define ``SURVIVOR_TWO_MACROS``, and ``designs/gimlet_vd_m.json`` is the only
design file that sets it. Without the define the RTL gives the released
map, so the six released levels are unchanged and their synthesized
netlists are byte for byte those of release 1.4 (``runs/release_1.5.rst``
records the digests).

Survivor memory
~~~~~~~~~~~~~~~

The derivative has these SRAMs:

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Words x bits
   * - ``u_neighbor_ram0``, ``u_neighbor_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
   * - ``u_survivor_ram0``, ``u_survivor_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 512 x 32
   * - ``u_delay_ram_a``, ``u_delay_ram_b``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1024 x 8

The six macros cover 1,544,700 um2, against 1,738,474 um2 for the eight of
``gimlet_vd``.

The four logical banks of 256 words and their schedule are those of
Survivors and traceback. Only the place of each bank changes. Logical bank
L is stored in macro L[1] at address {L[0], index}, so ``u_survivor_ram0``
holds banks 0 and 1 and ``u_survivor_ram1`` holds banks 2 and 3. L[0] is the
upper address bit, a row bit of the 32 x 512 master, and selects a half of
the macro. Over the four blocks of a rotation the ports are used as follows:

.. list-table::
   :header-rows: 1

   * - Block n mod 4
     - Write (port 0)
     - Merge read (port 1)
     - Decode read (port 1)
   * - 0
     - bank 0, ``u_survivor_ram0`` lower half
     - bank 3, ``u_survivor_ram1`` upper half
     - bank 1, ``u_survivor_ram0`` upper half
   * - 1
     - bank 1, ``u_survivor_ram0`` upper half
     - bank 0, ``u_survivor_ram0`` lower half
     - bank 2, ``u_survivor_ram1`` lower half
   * - 2
     - bank 2, ``u_survivor_ram1`` lower half
     - bank 1, ``u_survivor_ram0`` upper half
     - bank 3, ``u_survivor_ram1`` upper half
   * - 3
     - bank 3, ``u_survivor_ram1`` upper half
     - bank 2, ``u_survivor_ram1`` lower half
     - bank 0, ``u_survivor_ram0`` lower half

The merge bank and the decode bank are two banks apart, so they always lie
in different macros and in the same half, ~write_bank[0], which the write
of the block does not use. Both macros therefore take the read address
{~write_bank[0], 255 - (k mod 256)}. Each macro is read at most once in a
step, always on port 1, and written on port 0 in every other block, in the
half that it does not read in that block. No row is read and written in
the same cycle.

Port 0 stays write-only and port 1 read-only, so ``sram_2p`` of both kits is
used as it is. On IHP the 512 x 32 size maps to ``RM_IHPSG13_2P_512x32``,
as for the neighbor banks. What is new for this master is a write and a
read of different rows of one macro in the same cycle, a mode that the
delay lines already use on theirs. The kit's views are typical-only and
hold no constraint between the two port clocks, so this mode rests on the
kit's model and is a known risk of the level.

At each block boundary the first write of a bank goes to the row that port
1 of the same macro read in the step before, as in the released map. The
deselected edge after every access (see SRAM port clocks) closes that row
before the write.

The map changes ``traceback`` and the survivor instances in ``gimlet_vd``
only:

.. list-table::
   :header-rows: 1

   * - Item
     - Released map
     - ``gimlet_vd_m``
   * - survivor macros
     - four 32 x 256, one bank each
     - two 32 x 512, two banks each
   * - write and read enables
     - one pair per bank
     - one pair per macro, chosen by bank[1]
   * - write and read address
     - index, 8 bits
     - {bank[0], index}, 9 bits
   * - capture registers (32 bits)
     - eight, two per bank
     - four, two per macro
   * - word for the merge and for the decode
     - one of eight captures, by bank and step parity
     - one of four, by bank[1] and step parity

The capture rule of SRAM reads holds per macro. A read in an even step is
captured in one register of its macro and a read in an odd step in the
other, each clocked only at the edge after such a read. In a given block a
macro serves either the merge or the decode, so the choice by bank[1]
replaces the 4-to-1 choice by bank with a 2-to-1 choice for each
recursion.

Outline
~~~~~~~

The core is solved as for ``gimlet_vd`` (see Outline above) at 46 %, from
the derivative's own netlist after the scan swap. The floorplan stage
measures C = 310,213 um2, so::

    A = (1,544,700 x 0.984 + 310,213) / (0.46 - 0.016) = 4,122,067 um2

The nearest whole sites and rows give a core of 2224.10 x 1852.32 um
(1.20071 to 1), which is fixed in ``flow/memory.tcl``. Four rows of margin
(10.88 um) above and below and 27 sites (12.42 um) left and right make the
die 2248.94 x 1874.08 um, 1.20002 to 1. The die is 4,214,693 um2, 9.7 %
less than the 4,666,225 um2 of ``gimlet_vd``, and must lie between
4,180,000 and 4,260,000 um2. The floorplan stage gives the frozen core
46.03 % with its taps counted, and the floorplan check measures 46.33 % on
the floorplan of sign-off run ``signoff_m_2``.

Placement
~~~~~~~~~

The 32 x 512 master is 683.10 x 416.54 um and the 8 x 1024 master
455.30 x 446.46 um. The macros stay R0 or MX, at least 40 um from the core
edge and from each other (lower-left corner, um):

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - x
     - y
     - Place
   * - ``u_neighbor_ram0``
     - 32 x 512
     - MX
     - 52.44
     - 1364.46
     - north-west, under the clk_sys strip
   * - ``u_neighbor_ram1``
     - 32 x 512
     - MX
     - 795.34
     - 1364.46
     - 59.8 um east of ``u_neighbor_ram0``
   * - ``u_delay_ram_b``
     - 8 x 1024
     - R0
     - 52.44
     - 851.54
     - west edge, under the neighbor RAMs
   * - ``u_delay_ram_a``
     - 8 x 1024
     - MX
     - 52.44
     - 51.14
     - south-west corner
   * - ``u_survivor_ram0``
     - 32 x 512
     - R0
     - 1393.34
     - 53.46
     - survivor column, lower
   * - ``u_survivor_ram1``
     - 32 x 512
     - MX
     - 1393.34
     - 591.66
     - survivor column, upper

The survivor column stands in the south-east, from x 1393.34 to 2076.44 um.
Both read-data edges face the survivor channel between the two macros, from
the top of ``u_survivor_ram0`` at y 470.00 um to the bottom of
``u_survivor_ram1`` at y 591.66 um, 121.66 um high. The channel holds the
capture registers and the traceback. It gets no soft blockage, because the
flow keeps logic in channels wider than 100 um. The channel is 683 um long,
against 1,019 um in ``gimlet_vd``, and the routed layout places the output
reversal west of the survivor column. Port 0 of ``u_survivor_ram0`` faces
the south strip, and that of ``u_survivor_ram1`` faces north into the logic.

Delay line b is placed from the neighbor RAMs as in ``gimlet_vd``, with the
60 um macro channel under them. Its top edge then moves down onto the SRAM
pin grid, so the channel is 66.46 um. This leaves 354 um between delay lines
a and b for the input stage. Soft blockages keep global placement out of the
channel between delay line b and ``u_neighbor_ram0`` and out of the channel
between the neighbor RAMs.

The bus corridor is the 160 um along the east edge of the core, east of the
survivor column. The exclusive regions are:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Holds
   * - ``fence_bm_acs``
     - 692.3 416.2 1208.4 933.0
     - branch metrics and ACS, 11,355 cells (141,949 um2), 516 x 517 um at
       54.9 % with its taps
   * - ``bus_stage_one``
     - 2086.6 1721.8 2236.5 1863.2
     - the 136 registers after ``bus_in``
   * - ``bus_stage_two``
     - 2086.6 10.9 2236.5 152.3
     - the 136 registers before ``bus_out``

The fence is centered in the 886 um column between the delay lines and the
survivor column, level with the input stage between the delay lines. Each
stage region is 150.0 x 141.4 um at its end of the corridor, clear of the
survivor column's 10 um halo.

Pins
~~~~

Every interface keeps its edge, its layer and its order along the edge from
release 1.0.1. The groups stand where the memory floorplan puts them:
samples, ``clk_det`` and ``rst_det_n`` west at the fence's height, the
decisions east at the survivor channel, the stream and ``rst_sys_n`` north
over the channel between the neighbor RAMs, ``clk_sys`` at the east end of
``u_neighbor_ram1``, and the scan ports south between delay line a and the
survivor column. ``bus_in`` and ``bus_out`` stand one met2 track apart in bit
order at x 2125.43 to 2187.53 um over the corridor, ``bus_in`` on the north
edge above ``bus_stage_one`` and ``bus_out`` on the south edge below
``bus_stage_two``. ``flow/pins_m.csv`` holds every pin of the routed layout
of run ``place_m_2``, written by ``scripts/release_pins.tcl`` with ``make
GRADE=m memory-pins``. The floorplan stage places the pins from it, and the
floorplan check compares every pin of the floorplan, placed and routed
layouts with it and holds every bus pin over its stage region.

The power grid has the structure of ``gimlet_vd``'s on the new outline,
with 62 ``VDD`` and 62 ``VSS`` strap ends on met5 at the west and east
edges.

Timing budgets
~~~~~~~~~~~~~~

The budgets are those of ``gimlet_vd``. The paths that the survivor map
and the floorplan change are timed at ss in ``func`` on the routed layout
and parasitics of sign-off run ``signoff_m_2``, with ``make GRADE=m
limiting-paths`` (``build/m/flow/limiting_paths``). Figures on SRAM paths
rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - ``gimlet_vd``
     - ``gimlet_vd_m``
   * - survivor read, half cycle
     - +4.48 ns (``signoff_9``), four 32-bit read buses into the channel
     - +5.057 ns (``u_survivor_ram1``) and +5.093 ns (``u_survivor_ram0``),
       two 32-bit read buses into the channel, each captured at its pins.
       The read data leaves 0.209 and 0.203 ns after the falling edge.
   * - survivor write, full cycle
     - fence to the 2 x 2 survivor block
     - +6.703 ns or more, fence to one macro column. The worst path into
       any SRAM input ends at the port 1 select of ``u_survivor_ram1``.
   * - read data selection into the merge and decode recursions
     - full cycle in the channel, 4-to-1 by bank
     - full cycle in the channel, 2-to-1 by bank[1], +1.048 ns or more
       (no traceback path is among the ten worst clk_det endpoints)
   * - adaptation sum into the expected table
     - +1.094 ns (``signoff_14``)
     - +0.775 ns, ``accumulator_b[24]`` to ``eb[294]``, the worst setup
       path of the level
   * - ACS recursion
     - above the adaptation sum
     - +0.872 ns, ``path_metric[144]`` to ``path_metric[82]``
   * - ``scan_in[0]`` in ``func`` into clk_sys
     - +0.837 ns (``signoff_9``)
     - +1.537 ns, with a mean clk_det arrival of 3.360 ns over 4,375
       register clock pins (sign-off's insertion figure is 3.200 ns)

The ``scan_in[0]`` path is judged by the clk_det tree's mean arrival, as in
``gimlet_vd_c``. With the same units in a wider logic column, the
adaptation sum keeps 0.319 ns less slack than in ``gimlet_vd``
(``signoff_14``), and the ACS recursion 0.286 ns less (+1.158 ns in
``signoff_14``).

The worst SRAM read of the level is delay line b's, at +4.513 ns. For the
survivor write and the read data selection the report gives bounds only.
The read data selection is bounded by the worst clk_det register path
outside the named kinds, ``bm[135]`` into ``path_metric[46]``.

Manufacturing test
------------------

Every level is tested on a scan tester at 25 MHz with stuck-at patterns
from the project's own test generator (``atpg/``). A pattern loads all
eight chains, applies one capture procedure and unloads the chains, and
the unload of one pattern is the load of the next. The chains, the lockup
latches and the reset bypass are those of Scan above.

Tester timing
~~~~~~~~~~~~~

One waveform table serves every procedure. Its period is 40 ns, and the
times are given within one vector:

.. list-table::
   :header-rows: 1

   * - Signals
     - Waveform
     - Event in the vector
   * - ``clk_det``, ``clk_sys``
     - 0 or P
     - P is low to 20 ns and high from 20 ns to the end of the vector, so
       the rising edge is at 20 ns and the falling edge at the next
       vector's start
   * - every other input
     - 0 or 1
     - forced at 5 ns
   * - every output
     - L, H or X
     - compared at 15 ns (X is not compared)

Counted from a clock's rising edge, the inputs change 25 ns after it, while
both clocks are low, and the outputs are strobed 35 ns after it, 5 ns
before the next rising edge. This is the shift timing of ``constraints/``
with the clock's rising edge at 0 and its falling edge at 20 ns.

Procedures
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Procedure
     - Vectors
     - ``scan_en``
     - ``scan_mode``
     - ``rst_det_n``, ``rst_sys_n``
     - ``clk_det``
     - ``clk_sys``
   * - ``load_unload``
     - 1 + Lmax
     - 1
     - 1
     - 1
     - one pulse in each shift vector
     - the same pulse
   * - ``capture_det``
     - 2
     - 0
     - 1
     - 1
     - one pulse in vector 2
     - low
   * - ``capture_sys``
     - 2
     - 0
     - 1
     - 1
     - low
     - one pulse in vector 2
   * - ``capture_reset``
     - 3
     - 0
     - 1
     - each pulsed low in vector 2 or held high, as the pattern sets
     - low
     - low

Lmax is the level's longest chain in flops. ``load_unload`` begins with one
vector that forces ``scan_en``, ``scan_mode`` and both resets high with the
clocks low, followed by Lmax shift vectors. In each shift vector every
``scan_in`` bit is forced, every ``scan_out`` bit is compared before the
pulse, and both clocks pulse. A chain shorter than Lmax takes its first
bits as padding, which leave at ``scan_out`` before the load ends, and the
last bits of its unload are not compared.

In ``capture_det`` and ``capture_sys`` vector 1 forces ``scan_en`` low and
every functional input (samples, stream, bus in) with both clocks low.
Vector 2 compares every functional output (decisions, ``stream_ready``, bus
out) and then pulses one clock. In ``capture_reset`` vector 1 is the same,
vector 2 drives each reset port low or leaves it high, and vector 3 releases
both. Its outputs are not compared. A pattern of ``capture_reset`` pulses
one reset or both. Each reset is set by the pattern, because logic that
combines the two resets is tested only when one is pulsed without the
other.

``scan_en`` and the resets change only at 5 ns of a vector without a pulse,
so at least one period and 15 ns pass before the next rising edge. No
procedure pulses both clocks with ``scan_en`` low. A path from one clock
domain to the other is therefore launched by the last shift pulse and
captured two periods later at the earliest, and the patterns never depend
on how a crossing resolves. The functional inputs keep their last forced
value through ``load_unload``.

Each level's pattern file starts with a chain test of two loads. The first
loads 0011 repeated, and the second unloads it while it loads the first
pattern. Test time is the number of vectors times 40 ns.

Faults and coverage
~~~~~~~~~~~~~~~~~~~

The fault list holds stuck-at 0 and 1 on every pin of every logic cell of
the final netlist, spare cells included, and on every port bit. Fill, tap,
decap and antenna diode cells have no logic pins. Faults are collapsed by
equivalence within each cell, and both counts are reported. Every fault ends
in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - In test coverage
   * - DT
     - detected by a capture pattern
     - detected
   * - DI
     - detected by the chain test, shown by simulating the chain test with
       the fault
     - detected
   * - UU
     - unused: spare outputs and outputs that drive nothing
     - left out
   * - TI
     - tied in the netlist to the stuck value
     - left out
   * - RE
     - no pattern detects it, even with the protocol lifted (``scan_mode``
       free, SRAM inputs observed, SRAM outputs free)
     - left out
   * - AU
     - no pattern under the protocol, but one with the protocol lifted
     - not detected
   * - AB
     - the solver stopped at its limit
     - not detected

Test coverage is (DT + DI) / (all - UU - TI - RE), and fault coverage is
(DT + DI) / all, both counted on the uncollapsed faults. The target is a
test coverage of at least 98.0 % on each level. ``scan_en`` is an input of
the capture frame, held at 0, and every scan cell's mux and every clock
gate's test enable are modeled, so that a scan enable stuck at 1 is a
target of the captures. Every SRAM output is unknown in the capture frame,
and no SRAM input is observed.

The patterns meet the target on ``gimlet_vd_m`` (98.12 %) and miss it on the
other six levels by 0.63 to 0.66 points (runs ``atpg_2`` to
``atpg_c_eco1_3``, listed in the README). About 1.8 to 2.7 points are AU
faults at the SRAMs: the SRAM pins, the buffers whose
only path leads to an SRAM input, and the registers that capture SRAM read
data.
