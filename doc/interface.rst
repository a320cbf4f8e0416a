=====================
Oatmeal-STB interface
=====================

.. sectnum::
   :suffix: .

Conventions
===========

This interface is that of release 1.1, which adds the flush (section
`Flush`_) to release 1.0. Release 1.0, the frozen base of release 1.1, has no
flush and ignores mask bit 2 of a configuration packet. Release 2.0 has the
interface of release 1.1 with ``clk_core`` at 833 ps, and release 2.1
differs from release 2.0 only in the value of T after a core reset (section
`Configuration packets`_). Release 2.2 is this interface as written: it
differs from release 2.1 in the lines sent again after an L2 reset and in the
flush completion (sections `Reset behaviour at the ports`_ and
`Completion`_), which releases up to 2.1 do not meet. The ports are the same
in all of them.

The function holds with ``clk_core`` at its rated period (900 ps, or 833 ps
from release 2.0 on) or slower and ``clk_l2`` at 1250 ps or slower, in any
ratio and phase, because the crossing depends on no clock ratio. Times given
in ns assume the rated periods.

Cycle *n* of a clock lies between its rising edges E(*n*) and E(*n* + 1). A pin
value in cycle *n* is sampled at E(*n* + 1). A handshake in cycle *n* means
that valid and ready are both high in cycle *n*.

A commit, load or L1 address is a 16-byte chunk address, and bits [3:0] of the
commit and load addresses are ignored. Mask bit *b* selects byte *b* of the
chunk, which is data bits [8\ *b* + 7 : 8\ *b*]. Lane 0 is bytes 0 to 7 and
lane 1 bytes 8 to 15. A 64-byte line holds chunks 0 to 3, selected by address
bits [5:4].

The block has two parameters.

===================  =======  =========================================
Parameter            Default  Meaning
===================  =======  =========================================
``SQ_DEPTH``         64       Store queue entries per thread (32 or 64)
``L2_LINE_CREDITS``  4        L2 line credits held after an L2 reset
===================  =======  =========================================

Ports
=====

Every input goes straight into a flip-flop and every output comes straight from
one. The external driver is BUFx2_ASAP7_75t_R and the external load is 5 fF.
Budgets are external delays in ``func``. In ``scan_shift`` all ports have 3.0
ns of the 10 ns period.

Clocks, resets and scan
-----------------------

The clock, reset and scan ports are listed below.

=================  ===  ======  ========  ==========  ===============================
Port               Dir  Width   Clock     Budget      Function
=================  ===  ======  ========  ==========  ===============================
``clk_core``       in   1                             Core clock, 900 ps
``rst_core_n``     in   1       async     360 ps in   Core reset, active low
``clk_l2``         in   1                             L2 clock, 1250 ps, asynchronous
``rst_l2_n``       in   1       async     360 ps in   L2 reset, active low
``scan_en``        in   1       static    360 ps in   Scan enable, low in ``func``
``scan_core_in``   in   [15:0]  clk_core  360 ps in   Core chain inputs
``scan_core_out``  out  [15:0]  clk_core  405 ps out  Core chain outputs
``scan_l2_in``     in   1       clk_l2    360 ps in   L2 chain input
``scan_l2_out``    out  1       clk_l2    405 ps out  L2 chain output
=================  ===  ======  ========  ==========  ===============================

The reset pins assert asynchronously, and their budget applies to the release.
The scan outputs are low until the chains are stitched.

Commit, per thread
------------------

The commit ports of thread *t* (0 or 1) are listed below.

====================  ===  =======  ========  ==========  =======================
Port                  Dir  Width    Clock     Budget      Function
====================  ===  =======  ========  ==========  =======================
``commit{t}_valid``   in   1        clk_core  360 ps in   Store or packet offered
``commit{t}_ready``   out  1        clk_core  360 ps out  Block can accept
``commit{t}_config``  in   1        clk_core  360 ps in   Configuration packet
``commit{t}_addr``    in   [45:0]   clk_core  360 ps in   Chunk address
``commit{t}_mask``    in   [15:0]   clk_core  360 ps in   Byte mask
``commit{t}_data``    in   [127:0]  clk_core  360 ps in   Store data
====================  ===  =======  ========  ==========  =======================

Load request and forward response, per port
-------------------------------------------

The ports of load port *p* (0 or 1) are listed below.

==================  ===  =======  ========  ==========  =====================
Port                Dir  Width    Clock     Budget      Function
==================  ===  =======  ========  ==========  =====================
``load{p}_valid``   in   1        clk_core  360 ps in   Load offered
``load{p}_ready``   out  1        clk_core  360 ps out  Block can accept
``load{p}_thread``  in   1        clk_core  360 ps in   Thread of the load
``load{p}_addr``    in   [45:0]   clk_core  360 ps in   Chunk address
``load{p}_mask``    in   [15:0]   clk_core  360 ps in   Requested bytes
``fwd{p}_valid``    out  1        clk_core  405 ps out  Response
``fwd{p}_data``     out  [127:0]  clk_core  405 ps out  Forwarded bytes
``fwd{p}_hit``      out  [15:0]   clk_core  405 ps out  Byte forwarded
``fwd{p}_replay``   out  [1:0]    clk_core  405 ps out  Lane must be replayed
==================  ===  =======  ========  ==========  =====================

L1 write ports
--------------

The L1 write ports are listed below.

=============  ===  =======  ========  ==========  ============================
Port           Dir  Width    Clock     Budget      Function
=============  ===  =======  ========  ==========  ============================
``l1_valid``   out  1        clk_core  450 ps out  Store transfer
``l1_ready``   in   1        clk_core  450 ps in   Permission, two cycles ahead
``l1_thread``  out  1        clk_core  450 ps out  Thread of the store
``l1_addr``    out  [45:4]   clk_core  450 ps out  Chunk address
``l1_mask``    out  [15:0]   clk_core  450 ps out  Byte mask
``l1_data``    out  [127:0]  clk_core  450 ps out  Store data
=============  ===  =======  ========  ==========  ============================

L2 link ports
-------------

The L2 link ports are listed below.

=============  ===  =======  ======  ==========  ===========================
Port           Dir  Width    Clock   Budget      Function
=============  ===  =======  ======  ==========  ===========================
``l2_valid``   out  1        clk_l2  690 ps out  Beat
``l2_last``    out  1        clk_l2  690 ps out  Fourth beat of a line
``l2_addr``    out  [45:6]   clk_l2  690 ps out  Line address
``l2_mask``    out  [15:0]   clk_l2  690 ps out  Byte-valid bits of the beat
``l2_data``    out  [127:0]  clk_l2  690 ps out  Beat data
``l2_credit``  in   1        clk_l2  690 ps in   One line credit returned
=============  ===  =======  ======  ==========  ===========================

Registers
=========

The registers below can be seen at the ports. They are written only by
configuration packets (section `Configuration packets`_) and by reset. A flush
(section `Flush`_) writes none of them.

===========  ========  =====  =======================================
Register     Range     Reset  Use
===========  ========  =====  =======================================
W0 (weight)  1 to 4    4      Refusals of thread 0 before it must win
W1 (weight)  1 to 4    4      Refusals of thread 1 before it must win
T (timeout)  0 to 255  32     Line timeout in cycles, 0 means 256
Credits      0 to 4    4      L2 lines that may be started
===========  ========  =====  =======================================

The reset value of T is that of release 2.1. In releases up to 2.0 it is
64.

The credit count starts at ``L2_LINE_CREDITS`` after an L2 reset and never
exceeds it.

Commit
======

A commit transfer takes place in a cycle in which ``commit{t}_valid`` and
``commit{t}_ready`` are both high. With ``commit{t}_config`` low it is a store,
which is committed at the edge that ends the handshake cycle. Stores of one
thread are ordered by handshake cycle. Between threads the earlier handshake is
older, and in one cycle thread 0 is older. ``commit{t}_valid`` may fall, and
the other commit fields may change, in any cycle without a transfer.

``commit{t}_ready`` is low while the core domain is in reset, while the
thread's flush is outstanding (section `Completion`_) and whenever the
thread's queue cannot promise a free entry for a store accepted in that cycle.
It may be low with one entry still free, and the testbench must not depend on
its exact timing beyond two rules and the flush rule. It is high in the first
cycle after reset, and a single thread that commits every cycle and sends no
flush keeps one commit per cycle while the drain keeps up. In the sustained
workload of the testbench, which has no flush, the drain moves at least 990
stores per 1000 cycles (``FIGURE drain_per_kcycle``), and the
worst forwarding latency (``FIGURE fwd_latency_cycles``) is 5, against a bound
of 6.

In that workload each thread offers a store in every cycle. Each store writes
8 bytes (mask ``16'h00ff``, then ``16'hff00``), so eight consecutive stores of
a thread fill one 64-byte line in address order, and the thread then moves on
to the next of its own 512 lines. Both load ports offer a load in every cycle,
for either thread at random, to one of that thread's 16 latest store
addresses (60%) or to a chunk of one of its eight latest lines, with a full
(40%), low-half, high-half or random (20% each) mask. ``l1_ready`` is held
high, and the L2 raises ``l2_credit`` for each line 2 to 4 ``clk_l2`` cycles
after its ``l2_last`` cycle. The drain is counted over 4000 cycles after 400
cycles of warm-up, with W0 at 4, W1 at 4, then 3, then 4, and T at 96, then
80. Both threads together fill one line per 8 core cycles (6.7 ns at 833 ps),
so the link, at 5.0 ns per line, keeps up.

A store with an all-zero mask is legal. It takes an entry, leaves on the L1
port with mask 0 and writes no combining bytes. It opens or merges into a
combining line like any other store, so a line may leave with mask 0.

The cycle table below shows thread 0 offering store A in cycle 1 and store B in
cycles 2 and 3, with the queue briefly unable to promise an entry.

=================  ===  ===  ===  ===
Cycle              1    2    3    4
=================  ===  ===  ===  ===
``commit0_valid``  1    1    1    0
``commit0_ready``  1    0    1    1
Transfer           A         B
=================  ===  ===  ===  ===

Configuration packets
=====================

A commit handshake with ``commit{t}_config`` high is a configuration packet. It
takes no queue entry. The fields below are written, or the flush is made, when
their mask bit is set. Mask bits 15 to 3 and all other bits of the packet are
ignored.

=====================  ================  =================
Mask bit               Register written  Value
=====================  ================  =================
``commit{t}_mask[0]``  W\ *t*            ``data[1:0]`` + 1
``commit{t}_mask[1]``  T (shared)        ``data[15:8]``
``commit{t}_mask[2]``  none (flush)      none
=====================  ================  =================

A packet accepted in cycle *n* governs the decisions from cycle *n* + 2 on. A
decision in cycle *n* + 1 may use the old or the new value. When both threads
write T in one cycle, the value of thread 1 is kept.

A core reset, alone or together with the L2 reset, sets W0 and W1 to 4 and
T to 32 cycles in release 2.1. In releases up to 2.0 it sets T to 64. An
L2 reset alone leaves W0, W1 and T as they are, because it does not reset
the core domain. A line that opens before any packet has written T
therefore times out 32 cycles after the grant that opened it in release
2.1, and 64 cycles after it in releases up to 2.0, unless it fills or a
flush closes it first.

A combining line is opened by the grant of the store that allocates it. When
that grant is in cycle *g*, the line is allocated at E(*g* + 1) and its age
is *a* in cycle *g* + *a*. The line times out in the first cycle in which its
age is at least T, with T read in that cycle, so a lowered T applies to open
lines at once. A store granted to the line in its timeout cycle still merges
into it. The last store that merges into a line at its timeout is therefore
granted T cycles after the store that opened the line, so with ``l1_ready``
held high it is on the L1 port T cycles after that store.

The testbench measures this gap in ``test=flush_at_line_timeout``, within the
``test=flush_cases`` run, with T set to 16. It commits a store that opens a
line and a second store to that line at offsets around T, and reports the
largest distance on the L1 port at which both stores still leave in one L2
line. It reported 16 cycles in the sign-off of release 1.1 (run 15).

Flush
=====

A configuration packet with ``commit{t}_mask[2]`` set is a flush. It closes
every open combining line at once, so that the core can push its combined
lines to the L2 before a fence on write-combining memory, or before the tile is
powered down, without waiting for the timeout T. A flush accepted in cycle *n*
acts in cycle *n* + 2, the cycle from which the other fields of its packet
govern. A weight or timeout write in the same packet applies as in a packet of
its own. The lines that a flush closes are given in the Oatmeal-STB
specification, section Combine flush, with the cycles of one flush.

Completion
----------

``commit{t}_ready`` of the flushing thread is low from cycle *n* + 2 until the L2
has received every line that closed before the flush or was closed by it, and
then follows its usual rules. A line is received when the L2 samples all four
of its beats with ``rst_l2_n`` high. A covered line that an L2 reset cuts, or
whose fourth beat is in the cycle before the reset pin falls, is sent again,
and the ready waits for that copy. A flush with no open line closes nothing,
and its ready still waits for the lines that closed before it. With no L2
credit the lines cannot leave, so the ready stays low until credits return.

The ready is high again in cycle *n* + 8 at the earliest. If the last covered
line leaves later, with ``l2_last`` in ``clk_l2`` cycle *m*, the ready is high
again from the fifth or sixth ``clk_core`` edge after E(*m* + 4), the third
``clk_l2`` edge after the one that ends its ``l2_last`` cycle, unless its
usual rules hold it low.

The lines of both threads are covered, so a flush is a store fence for the
combined lines. Once the flushing thread's ready returns, every line that the
flush covers has been received by the L2. The ready of the other thread is not
held.

The ready can still be high in cycle *n* + 1, so a store or a second flush of
the thread can be accepted then. Such a store is committed after the flush,
and a second flush restarts the thread's completion, which then waits for the
lines of the second flush as well.

Outcome at the ports
--------------------

The lines that a flush closes are set by grant cycles and entry indices, which
cannot be seen at the ports, so the outcome is stated at the ports. For a
flush accepted in cycle *n*, the stores of both threads obey the rules below:

* a store whose commit handshake is after cycle *n* is never in a line that
  the flush closed,
* a store whose L1 transfer is in cycle *n* + 4 or earlier is in a line that
  the flush closed or in one that closed earlier, so the L2 has received it
  when the flushing thread's ready returns,
* any other store may be in either kind of line,
* the lines that one flush closes leave in any order among themselves, and
  all of them after every line that closed before the flush.

A line still leaves after any earlier line of the same address, because only
one line of an address is open at a time. The flush acts on lines, not on the
store queues. A store committed before the flush can still drain after it into
a new line, which closes by fill or timeout as before. A core that wants every
earlier store pushed out sends the flush after their L1 transfers, which it
sees on the L1 port.

Throughput
----------

A flush costs drain throughput. While the flushed lines wait for write-out,
stores to their addresses open new lines, so frequent flushes fill the
combining buffer and the FIFO with partly filled lines. The flushing thread
cannot flush again until its lines have left, because its ready stays low. The
other thread keeps its commits and its refusal bound. The drain rate of
section `Commit`_ holds with no flush. A second workload run of the testbench,
with a flush every 1,000 cycles, reports its drain rate and the worst number
of cycles from a flush's acceptance to its ready, and neither figure has a
bound.

Load and forward
================

A load transfer takes place in a cycle *m* in which ``load{p}_valid`` and
``load{p}_ready`` are both high. ``load{p}_ready`` is low in reset and high
otherwise, because the pipeline never stalls. The response is given in cycle
*m* + 5 with ``fwd{p}_valid`` high, once for each accepted load. Responses on a
port keep the order of its loads, and the two ports are independent.
``load{p}_valid`` may fall, and the other load fields may change, in any cycle
without a transfer.

The load sees exactly the stores of thread ``load{p}_thread`` whose commit
handshake was in a cycle before *m* and whose L1 transfer is in a cycle after
*m*. A store transferred to the L1 in cycle *m* or earlier is not seen, because
the L1 holds it from the cycle after its transfer. The response is formed per
lane from the requested bytes R (the load's mask in that lane) as follows:

1. The covering entries are the seen stores whose chunk address [45:4] equals
   the load's and whose mask overlaps R.
2. With no covering entry, the lane's hit bits and replay bit are 0, and all
   bytes come from the cache.
3. Otherwise E is the youngest covering entry. The replay bit of the lane is 1
   when a requested byte is missing from E's mask but present in the mask of
   another seen store of the chunk. The lane's hit bits are then 0.
4. Otherwise each hit bit is R[*b*] and E.mask[*b*], and each byte with hit bit
   1 carries E's byte.

Data bytes with hit bit 0 are don't-care, and ``fwd{p}_data``, ``_hit`` and
``_replay`` are don't-care while ``fwd{p}_valid`` is low. ``fwd{p}_valid`` is
never unknown after reset.

The cycle table below shows a store of thread 0 committed in cycle 2 and
transferred to the L1 in cycle 9, with loads of thread 0 to its bytes.

==============  ====  ========
Load cycle *m*  Sees  Response
==============  ====  ========
2               no    cycle 7
3               yes   cycle 8
8               yes   cycle 13
9               no    cycle 14
==============  ====  ========

L1 write
========

The L1 port uses early permission. ``l1_ready`` high in cycle *n* permits the
block to present one store in cycle *n* + 2. The block raises ``l1_valid`` in
cycle *k* only if ``l1_ready`` was high in cycle *k* - 2, and a cycle with
``l1_valid`` high is a transfer that the L1 must take. A permission that is not
used lapses, and the L1 must not depend on cycles with ``l1_valid`` low. With
``l1_ready`` held high the block can present one store per cycle. The cycle
table below shows the rule.

====================  ===  ===  ===  ===  ===  ===
Cycle                 1    2    3    4    5    6
====================  ===  ===  ===  ===  ===  ===
``l1_ready``          1    0    1    1    0    0
``l1_valid`` allowed            yes  no   yes  yes
====================  ===  ===  ===  ===  ===  ===

Whether cycles 1 and 2 are allowed depends on ``l1_ready`` before cycle 1.
``l1_thread``, ``l1_addr``, ``l1_mask`` and ``l1_data`` carry the store in the
transfer cycle. Bytes of ``l1_data`` whose ``l1_mask`` bit is 0 are
don't-care. The stores of one thread leave in commit order. Between threads
the order is the grant order, which is age order except where the refusal bound
makes the younger head win. The transfer cycle is the store's release, which
ends its visibility to loads.

A store committed in cycle *n* is granted in cycle *n* + 2 at the earliest. A
store granted in cycle *g* is presented in the first permitted cycle from
*g* + 3 on that no earlier-granted store takes, which is cycle *g* + 3 while
``l1_ready`` is held high.

L2 link
=======

A line leaves in four beats on four consecutive ``clk_l2`` cycles. ``l2_valid``
is high on all four and ``l2_last`` on the fourth. ``l2_addr`` holds the line
address [45:6] on all four beats. Beat *i* carries chunk *i* of the line, with
``l2_data`` as bytes 16\ *i* to 16\ *i* + 15 and ``l2_mask`` as their
byte-valid bits. Bytes of ``l2_data`` whose ``l2_mask`` bit is 0 are
don't-care. A line with no valid byte is sent with mask 0.

A line is started only while a credit is held. Each ``clk_l2`` cycle with
``l2_credit`` high returns one credit, and the L2 must never return more
credits than lines received. After an L2 reset the L2 returns no credit for a
line that it received before the reset, because the count restarts at
``L2_LINE_CREDITS``. Lines can follow back to back, with beat 0 of the
next line in the cycle after ``l2_last``, and a gap between lines is allowed.
The cycle table below shows two lines back to back.

============  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle         1    2    3    4    5    6    7    8    9
============  ===  ===  ===  ===  ===  ===  ===  ===  ===
``l2_valid``  1    1    1    1    1    1    1    1    0
``l2_last``   0    0    0    1    0    0    0    1    0
Beat          A0   A1   A2   A3   B0   B1   B2   B3
============  ===  ===  ===  ===  ===  ===  ===  ===  ===

Lines leave in the order in which they closed, and a line always leaves after
any earlier line of the same address. The order among the lines that one flush
closes is free (section `Outcome at the ports`_).

Reset behaviour at the ports
============================

Each reset pin asserts asynchronously and is active low. The minimum length of
either reset, alone or with the other, is 16 cycles of the slower clock at any
clock rate, which is 16 cycles of ``clk_l2`` (20 ns) at the functional clocks,
as derived in the Oatmeal-STB specification, section Resets. If the pin of a
domain falls in cycle *n* of its clock and rises in cycle *r*, the ports behave
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``commit{t}_ready``, ``load{p}_ready``
     - Low from the fall of ``rst_core_n`` (asynchronous clear), so no transfer
       takes place in cycle *n*. High again from cycle *r* + 5, or *r* + 6 when
       the rise falls within the synchronizer's resolution window. After a
       joint clear they are high only from the fourth ``clk_core`` edge after
       the sixth ``clk_l2`` edge after ``rst_l2_n`` rises, if that is later,
       with one edge more on either count when its synchronizer resolves
       late. That is about 10 ns, and at most 13.25 ns, after ``rst_l2_n``
       rises.
   * - ``fwd{p}_valid``, ``l1_valid``
     - May be high in cycles *n* to *n* + 2 (to *n* + 3 when the fall is within
       the resolution window) with complete, correct transfers. Low from then
       until the reset ends.
   * - ``l1_ready``
     - The permission rule holds through the reset. ``l1_valid`` in cycle *k*
       still needs ``l1_ready`` in cycle *k* - 2.
   * - ``l2_valid``, ``l2_last``
     - May continue a line in cycles *n* to *n* + 2 of ``clk_l2`` (to *n* + 3
       as above), then low until the L2 side leaves reset and for at least 8
       more ``clk_l2`` cycles. The L2 side leaves reset only after the core
       domain has seen the L2 reset end, about 3 ``clk_l2`` and 4
       ``clk_core`` cycles after its own synchronizer releases. The L2 takes
       no beat that it samples while ``rst_l2_n`` is low. Every line whose
       fourth beat is in ``clk_l2`` cycle *n* - 1 or later is sent again
       whole, from beat 0, once the L2 side has left reset, before any later
       line. The line whose fourth beat is in cycle *n* - 1 was received
       before the fall, so the L2 receives it twice, the second copy
       identical.
   * - ``l2_credit``
     - Ignored in each cycle in which the L2 link is in reset. The credit count
       restarts at ``L2_LINE_CREDITS``.
   * - Data outputs
     - Don't-care while their valid is low.

A core reset alone discards the stores not yet transferred to the L1, the loads
without a response, the combining lines and a line whose write-out had not
finished. Lines already published in the FIFO are still sent. A store that
is merged into a line but still waits for its L1 transfer when the core reset
falls is discarded at the L1 port, and its bytes can still reach the L2 in
that line. An L2 reset alone
keeps all core-side stores and lines. A joint reset also empties the FIFO, so
its unsent lines are discarded. The first cycle after a reset ends is the first
cycle in which the ready outputs are high, and a transfer in it is accepted
normally.

The core decides a joint clear from the L2 reset state that it sees through
two flops. The L2 synchronizer releases within 5 ``clk_l2`` cycles after
``rst_l2_n`` rises, and the decision still sees the L2 reset up to the third
``clk_core`` edge after that release. It sees a core reset from the third
``clk_core`` edge after the core pin falls. A core reset whose pin falls
within 5 x 1.25 + 0.9 = 7.15 ns after ``rst_l2_n`` rises (7.1 ns at 833 ps)
may therefore act as a joint reset and empty the FIFO, though the pins do not
overlap. Both pointers are still cleared together.

The FIFO pointers have no reset, and only a joint reset clears them. At
power-up both pins must be low together for at least the minimum length, with
both clocks running. After one pin alone, or the two pulsed one after the
other, the pointers can keep random values, and the L2 link then sends lines
of random address and content.

A flush that is pending when ``rst_core_n`` falls is dropped with the
combining lines, and ``commit{t}_ready`` follows the reset rule above. An L2
reset alone leaves a pending flush acting. Its lines wait in the FIFO while
the link is in reset, and the ready returns once the L2 has received them
after the link restarts.

Requests that meet on one address or resource
=============================================

The outcome of the requests that can meet on one address or resource is listed
below. Where the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Commit and load of one thread to one chunk, both in cycle *m*
     - The load does not see the store. A load in cycle *m* + 1 sees it.
   * - Load of one thread and commit of the other to one chunk
     - Never seen, because a load sees only the stores of its thread.
   * - Load in the grant cycle of the entry it matches
     - Seen. A grant does not end visibility.
   * - Load one cycle before the release (L1 transfer) cycle *k*
     - Seen, and forwarded from the entry's data.
   * - Load in the release cycle *k*
     - Not seen. The bytes come from the cache.
   * - Load one cycle after the release cycle
     - Not seen.
   * - Commit into an entry released in cycle *k*
     - The entry is not written again before E(*k* + 5), so a load that saw the
       old store gets the old store's data.
   * - Both load ports on one address in one cycle
     - Each is answered on its port in cycle *m* + 5 by the same rules, and the
       two responses agree when thread and mask agree.
   * - Both threads commit in one cycle
     - Both are accepted if both readies are high. The store of thread 0 is
       older.
   * - Both threads configure in one cycle
     - Each weight is written for the thread that sends it. When both write T,
       the value of thread 1 is kept.
   * - Configuration packet and a store of the other thread in one cycle
     - Independent. The store is committed and the packet applies from cycle
       *n* + 2.
   * - Both heads drainable in one cycle
     - The older head is granted, unless the other thread's refusal count has
       reached its weight. No thread is refused in more than W cycles in which
       its head is drainable.
   * - Store granted to line X in X's timeout cycle
     - Merged into X. X closes after the grant and leaves with the store's
       bytes.
   * - Store that fills line X
     - Merged into X, which closes at once and takes no further store.
   * - Store to line X in the cycle after X closed (filled or timed out)
     - Allocates a new line of the same address, which leaves after X.
   * - Store granted to open line X in the cycle in which a flush acts
     - Merged into X, which the flush closes with the store's bytes. A store
       to X granted in the next cycle allocates a new line, which leaves
       after X.
   * - Flush acting in the cycle in which line X fills or times out
     - X closes once and keeps one place in the closing order.
   * - Flush acting in the cycle in which a grant takes the last free line
     - A head to a flushed line needs a free line and waits for one, as with
       a full combining buffer. No store is lost.
   * - Both threads flush in one cycle
     - One flush. The ready of each thread returns when the same lines have
       left.
   * - Flush of one thread while the other commits
     - The other thread's ready is not held. Its stores committed after the
       flush go into new lines.
   * - Stores to one address in every cycle
     - The line still closes when full or timed out, and later stores open a
       new line.
   * - Two consecutive heads to one new line
     - The second merges into the line that the first allocated.
   * - Write-out and drain on one line
     - Never at once. Write-out reads a line only after it has closed and all
       stores granted to it have been written, so the L2 line holds all bytes
       drained into it.
   * - Combining buffer full (no free line)
     - A head that needs a new line is not drainable, and a head that merges
       into an open line still drains. The drain waits until a line closes and
       leaves. Every open line times out within 256 cycles, so the wait is
       bounded.
   * - Crossing FIFO full (16 lines unread)
     - Write-out waits, closed lines stay in the buffer, and the drain then
       behaves as with a full combining buffer.
   * - Credits exhausted
     - No line is started and ``l2_valid`` stays low. The FIFO fills, then the
       combining buffer.
   * - Flush with the FIFO full and no credit
     - The flushing thread's ready stays low until credits return and the
       covered lines have left.
   * - ``l2_credit`` in the cycle a line is started
     - Both count, so the credit count is unchanged.
   * - ``l1_ready`` low for a long time
     - ``l1_valid`` stays low from two cycles after ``l1_ready`` falls. At most
       two granted stores wait in the skid buffer, grants stop, and
       ``commit{t}_ready`` falls when the queues fill. Loads still see all
       stores that has not been transferred, including those waiting.
   * - Core reset alone
     - As in section `Reset behaviour at the ports`_. The L2 link goes on
       sending the published lines. A core reset whose pin falls within 7.15
       ns after ``rst_l2_n`` rises may act as a joint reset and empty the
       FIFO.
   * - L2 reset alone
     - ``l2_valid`` falls, the credits restart, and every line that the L2 may
       not have taken (fourth beat in cycle *n* - 1 or later) is sent again
       from beat 0. The core side keeps running, and write-out waits once the
       FIFO is full. An L2 reset whose pin falls within 3 ``clk_core`` cycles
       less 1 ``clk_l2`` cycle after ``rst_core_n`` rises (1.45 ns at 900 ps,
       1.25 ns at 833 ps) may act as a joint reset and empty the FIFO, because
       the core's reset copy is still high when it sees the L2 reset.
   * - Flush pending at a reset
     - As in section `Reset behaviour at the ports`_. A core reset drops it,
       and an L2 reset alone leaves it acting.
   * - Both pins low together for at least the minimum length
     - Both FIFO pointers are cleared and the FIFO is empty after the reset.
       Each domain leaves reset only after the clear handshake ends.
   * - Both resets overlapping briefly
     - Both FIFO pointers are cleared, or neither. Neither pointer is ever
       cleared alone. The same holds for a core reset whose pin falls within
       7.15 ns after ``rst_l2_n`` rises with no overlap, which may clear both.
   * - First cycle after each reset ends
     - The ready outputs are high, and a commit or load in that cycle is
       accepted normally. A load then sees no store from before the reset.
   * - Commit or load in the cycle the reset pin falls
     - Not transferred, because the ready output is low at the sampling edge.
   * - Load accepted within five cycles before a core reset
     - Answered only if its response cycle comes before ``fwd{p}_valid`` is
       forced low. An answer that is given is correct.
