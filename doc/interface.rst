Gimlet-VD interface
===================

This document gives what is seen at the ports of ``gimlet_vd`` and in its
configuration, fully enough to verify the block from it. The function behind
the ports is in :doc:`specification`. Every level of the block
(:doc:`specification`, Levels) has these ports and this behaviour, except for
its clk_det frequency and, in the ECO 1 levels and ``gimlet_vd_m``, the
training of pairs without their neighbor (see Training without the
neighbor).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_det``
     - in
     - 1
     -
     - west
     - detector clock, 76.006 MHz, or 84.005 MHz in ``gimlet_vd_84`` and
       ``gimlet_vd_84_eco1``
   * - ``rst_det_n``
     - in
     - 1
     - async
     - west
     - detector reset, active low
   * - ``clk_sys``
     - in
     - 1
     -
     - north
     - system clock, 62.5 MHz
   * - ``rst_sys_n``
     - in
     - 1
     - async
     - north
     - system reset, active low
   * - ``sample_valid``
     - in
     - 1
     - clk_det
     - west
     - a sample pair is present
   * - ``sample_start``
     - in
     - 1
     - clk_det
     - west
     - the pair is the first of a segment (with ``sample_valid``)
   * - ``sample_a``, ``sample_b``
     - in
     - 8 each
     - clk_det
     - west
     - equalized samples, signed
   * - ``decision_valid``
     - out
     - 1
     - clk_det
     - east
     - a decided pair is present, for exactly one cycle
   * - ``decision_start``
     - out
     - 1
     - clk_det
     - east
     - the pair is the first of a segment
   * - ``decision_a``, ``decision_b``
     - out
     - 1 each
     - clk_det
     - east
     - decided bits of tracks A and B
   * - ``decision_no_neighbor``
     - out
     - 1
     - clk_det
     - east
     - the pair was detected without neighbor data
   * - ``stream_valid``
     - in
     - 1
     - clk_sys
     - north
     - a stream word is offered
   * - ``stream_data``
     - in
     - 32
     - clk_sys
     - north
     - stream word
   * - ``stream_ready``
     - out
     - 1
     - clk_sys
     - north
     - the block takes the word offered in this cycle
   * - ``bus_in_data``, ``bus_in_ctrl``
     - in
     - 128, 8
     - clk_sys
     - north
     - pass-through bus from the buffer manager
   * - ``bus_out_data``, ``bus_out_ctrl``
     - out
     - 128, 8
     - clk_sys
     - south
     - pass-through bus, two cycles later
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test
     - south
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - test
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - south
     - scan chain outputs, tied low in the RTL

Every output comes straight from a register. In functional use ``scan_en``
and ``scan_mode`` are held low.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (func)
   * - ``sample_*``
     - input delay 5.3 ns
   * - ``decision_*``
     - output delay 6.6 ns
   * - ``stream_*``
     - input and output delay 7.2 ns
   * - ``bus_in_*``
     - input delay 8.8 ns
   * - ``bus_out_*``
     - output delay 8.8 ns

Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs carry 10 fF. Delays
count from the mean arrival of the clock at the block's registers. Every
level has these budgets.

Samples and decisions
---------------------

A sample pair is taken at each rising edge of ``clk_det`` at which
``sample_valid`` is high, once detection runs. After reset, detection starts
at the first pair with both ``sample_valid`` and ``sample_start`` high; every
pair before it is dropped. A gap (``sample_valid`` low) may last any number of
cycles. A ``sample_start`` is taken only with ``sample_valid``, and only 256
or more pairs after the previous one taken. A closer one is ignored.

The decided pair of sample m appears in the cycle after the edge that ends
step m + 1032 (:doc:`specification`, Pipeline), with ``decision_valid`` high
for that one cycle. The front end therefore sends 1032 padding pairs after the
last data of a burst to see all of its decisions. ``decision_start`` is high
on the pair of a sample that was taken with ``sample_start``.
``decision_no_neighbor`` is high on each pair whose step ran without neighbor
data. Padding pairs of a segment that has its neighbor have
``decision_no_neighbor`` low. After a reset of clk_sys in mid-segment, the
first such pair is the one of the first sample taken from ``sample_a`` and
``sample_b`` at the second rising edge of ``clk_det`` after ``rst_sys_n``
falls, or at a later edge (:doc:`specification`, Segments); the pairs before
it keep their neighbor. ``decision_a``, ``decision_b``, ``decision_start`` and
``decision_no_neighbor`` hold their values while ``decision_valid`` is low.

Training without the neighbor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ECO 1 on, a pair with ``decision_no_neighbor`` high trains hB0 to hB2
and the cross-track taps as before, but no hA tap, so the hA taps hold their
values over every such pair. This holds in ``gimlet_vd_eco1``,
``gimlet_vd_84_eco1``, ``gimlet_vd_c_eco1`` and ``gimlet_vd_m``. The base
levels ``gimlet_vd``, ``gimlet_vd_84`` and ``gimlet_vd_c`` train every tap on
such a pair (:doc:`specification`, Pairs without the neighbor).

The timing of ``decision_valid``, ``decision_start`` and
``decision_no_neighbor`` is the same under both rules, but the decided bits
of an ECO 1 level can differ from its base's once such a pair has trained.
Let m be the first pair whose hA update the ECO 1 rule holds back, a pair
with ``decision_no_neighbor`` high that trains and has a nonzero eA. Its
update would be applied at the edge that ends step m + 1034, so the branch
metrics can differ from sample m + 1035 on. Samples are traced back in blocks
of 256, counted from reset, each from a state found in the next block
(:doc:`specification`, Survivors and traceback). ``decision_a`` and
``decision_b`` can therefore differ from the first pair of the block before
the one that holds sample m + 1035. The difference is not confined to the
segment without its neighbor, because the taps can differ from then on and
later segments are decided with them.

Buffer stream
-------------

A word is transferred at each rising edge of ``clk_sys`` at which both
``stream_valid`` and ``stream_ready`` are high. ``stream_ready`` is a register
and does not depend on ``stream_valid`` or ``stream_data`` in the same cycle.
It is high between packets only when a neighbor bank is free and no
configuration transfer is in flight, so a header is never refused once taken.
Within a packet it is high. Packets follow each other with no other framing.

Packet header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type: 1 neighbor page, 2 configuration, other values a one-word packet
       that is dropped

Neighbor page
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 1
   * - 0
     - 27:16
     - segment number, 12 bits
   * - 0
     - 15:10
     - page number, 6 bits
   * - 0
     - 8:0
     - number of payload words minus 1
   * - 1
     - 9:0
     - bit offset o of the segment's first sample (page 0 only, 0 to 1023)
   * - 2 ...
     - 31:0
     - payload word i, written to bank address i; bit 0 is the earliest
       neighbor bit

A page must hold every word that its segment reads (:doc:`specification`,
Neighbor pages). Bits past the last payload word are not defined.

Configuration
~~~~~~~~~~~~~

A configuration packet is one header and five words. Every field is written
by every packet.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset value
   * - 0
     - 31:28
     - 2
     -
   * - 1
     - 7:0, 15:8, 23:16
     - hA0, hA1, hA2 (signed)
     - 48, 32, 8
   * - 1
     - 24
     - ``load_taps``: the taps of this packet replace all accumulators
     - 0
   * - 1
     - 25
     - ``adapt_enable``
     - 0
   * - 1
     - 26
     - ``set_segment``: the segment number of word 5 applies, within the
       range that Neighbor banks gives
     - 0
   * - 1
     - 30:28
     - ``adapt_shift``, step 2^adapt_shift on the 16-bit accumulators
     - 4
   * - 2
     - 7:0, 15:8, 23:16
     - hB0, hB1, hB2 (signed)
     - 48, 32, 8
   * - 3
     - 7:0, 15:8, 23:16
     - c0, c1, c2 (signed; only c0 to c(CROSS_TAPS-1) are used)
     - 0, 0, 0
   * - 4
     - 19:0
     - ``segment_length``, data samples per segment. A segment with its
       neighbor must have ``segment_length`` + o <= 1,048,576 (pages 0 to
       63)
     - 1048575
   * - 5
     - 11:0
     - segment number
     - 0

Unused bits are ignored. A configuration takes effect at the first
``sample_start`` that is taken at least 32 clk_det cycles after it arrived in
clk_det. A second configuration that arrives before the first has taken
effect replaces it, and its 32 cycles count from its own arrival. In the cycle
of that ``sample_start`` a tap written with ``load_taps`` replaces its
accumulator, and an adaptation update of the same accumulator at that edge is
discarded.

A reset of clk_sys drops a configuration that has not yet taken effect. The
rising edge of ``clk_det`` that takes the ``sample_start`` from the port
decides: the configuration is dropped if clk_det has seen the link drop in the
cycle that this edge ends or earlier, and it takes effect if the drop is seen
later (:doc:`specification`, Configuration).

A configuration arrives in clk_det 2 to 3 clk_det cycles after the
``clk_sys`` edge that takes its last word. This is the delay of a two-stage
synchronizer, and it differs by a cycle between netlists. The earliest
``sample_start`` that the configuration takes effect at is therefore taken 34
or 35 clk_det cycles after that edge. Outside a window of 4 clk_det cycles on
either side of this lead the outcome is fixed. Inside it, the configuration
takes effect either at that ``sample_start`` or at the next one.

Neighbor banks
--------------

The two neighbor banks are filled on clk_sys and handed to clk_det with their
tag (segment, page, offset). clk_det frees a bank when the page is older than
the page it needs next, when the next page of the segment takes over, when the
next segment starts, when the segment loses its neighbor at a page boundary,
or on a reset of either domain. A freed bank can be written again by clk_sys
after a return trip through the synchronizers. A header that waits for a bank
is taken at the fourth ``clk_sys`` edge after the end of the clk_det cycle in
which the bank is freed, or at the fifth where the synchronizer resolves late.
A page is written only into a free bank, so clk_det never reads a word while
clk_sys writes it.

A page that is the page needed next is ready 6 to 7 clk_det cycles after the
``clk_sys`` edge that takes its last word, so the earliest step that can use
it is in the clk_det cycle that starts 38 to 39 cycles after that edge. A page
is used at its first step only if it has been ready for 32 clk_det cycles
(:doc:`specification`, Neighbor pages). Inside a window of 4 clk_det cycles on
either side of that lead time, the outcome is either that the page is used, or
that the segment runs without its neighbor from that step to its end.

.. list-table::
   :header-rows: 1

   * - Page handed over, against the page needed next
     - Outcome
   * - older segment, or older page of the same segment
     - freed unread
   * - the same
     - taken, prefetched, used if ready in time
   * - newer
     - waits in its bank; taken or freed when the page needed next reaches it
   * - any page while the segment number is unknown and no pending
       configuration sets one
     - freed unread
   * - two copies of one page
     - either may be used; a page sent again must carry the same bits

A configuration with ``set_segment`` must give a number 1 to 2047 segments
ahead (modulo 4096) of every page already sent for a segment that has not
started. Such a page is then older and is freed unread. A number behind such
a page makes the page newer than the page needed next, so it holds its bank
until its number comes up, up to 2047 segments later.

While both banks are held, ``stream_ready`` stays low at the next packet
header, configuration packets included.

Resets
------

Each reset must be held low with both clocks running for at least 128 ns and
for the number of clk_det cycles that the table gives for the level. Both
ports may be reset together or apart, at any time.

.. list-table::
   :header-rows: 1

   * - Levels
     - clk_det period
     - Minimum reset length
   * - ``gimlet_vd``, ``gimlet_vd_c``, ``gimlet_vd_eco1``,
       ``gimlet_vd_c_eco1``, ``gimlet_vd_m``
     - 13.157 ns
     - 10 clk_det cycles (131.6 ns), 8 clk_sys cycles
   * - ``gimlet_vd_84``, ``gimlet_vd_84_eco1``
     - 11.904 ns
     - 11 clk_det cycles (130.9 ns), 8 clk_sys cycles

Such a reset spans at least ten clk_det edges and eight clk_sys edges, which
the reset synchronizers and the link handshake between the domains need to
clear every bank and configuration transfer in flight. A shorter reset can
corrupt those transfers.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_det_n`` low alone
     - clk_det logic returns to its reset state: taps, path metrics, counts,
       configuration and segment number (unknown). clk_sys sees the link drop
       through the link handshake's synchronizer. ``stream_ready`` falls at
       the third ``clk_sys`` edge after ``rst_det_n`` falls, or at the fourth
       where the synchronizer resolves late, so a word can still be taken at
       the first three or four edges. clk_sys frees both banks, and after the
       link returns sends its last configuration again without its segment
       number (see Configuration sent again). A packet in progress keeps its
       framing and goes on once the link returns. A page whose packet spans
       the reset is never used: it is freed unread when it is handed over,
       because the segment number is unknown then, and a page whose last
       word is taken with the link already down in clk_sys is not handed
       over at all.
   * - ``rst_sys_n`` low alone
     - clk_sys logic returns to its reset state and ``stream_ready`` is low.
       The next word taken is a packet header, so a packet cut by the reset is
       lost. clk_det sees the link drop within 3 cycles: it drops both banks
       and any pending configuration, marks the segment number unknown and
       sets ``decision_no_neighbor`` for the rest of the segment, from the
       pair of the first sample taken at the second ``clk_det`` edge after
       ``rst_sys_n`` falls or later. Detection goes on. The pass-through bus
       is not affected.
   * - both low
     - both domains return to their reset state; the pass-through bus is not
       affected

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after its reset ends
   * - ``sample_*``
     - the reset synchronizer releases after the second rising edge of
       ``clk_det`` after ``rst_det_n`` rises. A ``sample_start`` on the port in
       the cycle that ends at the third edge is the earliest that starts
       detection; one in an earlier cycle is dropped.
   * - ``stream_*``
     - the first cycle with ``stream_ready`` high. It rises after the link
       handshake between the domains, within 16 clk_sys cycles after the later
       of the two resets ends.
   * - ``bus_in_*``
     - every cycle. The stages have no reset, and ``bus_out`` gives the
       ``bus_in`` of two ``clk_sys`` edges earlier.
   * - ``decision_*``
     - ``decision_valid`` is low from the reset until the pair of the first
       sample leaves, 1032 steps after detection starts.

Link handshake
~~~~~~~~~~~~~~

Each domain holds an alive flag that its own reset clears, and echoes the
other domain's flag through a two-stage synchronizer. After its reset a domain
first waits until the other side's echo of its flag reads 0, so that the other
side has seen it go down and has dropped the shared state, then sets its flag
and waits until the echo reads 1. The link is up in a domain while its own
handshake is complete and the other side's flag, as synchronized, is 1. While
the link is down in a domain, that domain holds the bank handover, the
configuration transfer and ``stream_ready`` in their reset state.

Configuration sent again
~~~~~~~~~~~~~~~~~~~~~~~~

After a reset of clk_det alone, clk_sys sends its last configuration again in
the first clk_sys cycle after the link is up in clk_sys, or at the end of a
packet that is in progress then. Between packets, ``stream_ready`` is low in
the cycle in which the link returns and stays low until clk_sys has seen the
acknowledgement of that transfer. The order is therefore fixed: no header is
taken before the configuration sent again has reached clk_det in full.

.. list-table::
   :header-rows: 1

   * - Header offered when the link returns
     - Outcome
   * - neighbor page
     - taken after the acknowledgement, and freed unread while the segment
       number is unknown
   * - configuration
     - taken after the acknowledgement, and replaces the configuration sent
       again when it arrives in clk_det; a ``sample_start`` before that takes
       the configuration sent again if it has been pending for 32 cycles

If clk_sys has received no configuration since its own reset, nothing is sent
again and ``stream_ready`` rises as after the reset.

A configuration keeps its ``set_segment`` only when the link is up in clk_sys
from the edge that takes its header to the edge that sends it. The
configuration sent again, and one whose packet or whose wait for the send a
link drop interrupted, carry their other fields with ``set_segment`` cleared.
After a reset of clk_det alone the segment number therefore stays unknown,
every page is freed unread and every pair has ``decision_no_neighbor`` set,
until a configuration with ``set_segment`` takes effect. To get the neighbor
back, send such a configuration once ``stream_ready`` has returned, and send
page 0 of the segment that it numbers after it.

Pass-through bus
----------------

``bus_out_data`` and ``bus_out_ctrl`` are ``bus_in_data`` and ``bus_in_ctrl``
delayed by exactly two ``clk_sys`` edges, at every cycle, in reset or not.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration loading a tap at the edge of an adaptation update of
       that tap
     - the configuration's value; the update is lost
   * - configuration arriving within 4 cycles of its lead time before a
       ``sample_start``
     - takes effect at that ``sample_start`` or the next one
   * - ``rst_sys_n`` near the ``sample_start`` at which a pending
       configuration takes effect
     - dropped if clk_det sees the link drop in the cycle that the edge
       taking the ``sample_start`` ends, or earlier; otherwise in effect, with
       the segment number unknown
   * - header offered while clk_sys sends its last configuration again after
       a reset of clk_det
     - the configuration sent again first; the header waits for its
       acknowledgement (see Configuration sent again)
   * - page ready within 4 cycles of its lead time before its first step
     - used, or the segment runs without its neighbor from that step
   * - stream word offered while clk_sys is in reset, or while the link is
       down from the fifth ``clk_sys`` edge after ``rst_det_n`` falls
     - not taken (``stream_ready`` low); it waits
   * - page for an older segment, or an older page
     - freed unread
   * - page for a newer segment
     - waits in its bank
   * - survivor or delay-line word read while written
     - never happens; the bank and address schedules keep them apart. In
       ``gimlet_vd_m`` a survivor macro can be read and written in one
       cycle, always in different halves
   * - ``sample_start`` less than 256 pairs after the last taken one
     - ignored; the pair is an ordinary sample
