=========================
Oatmeal-STB specification
=========================

.. sectnum::
   :suffix: .

Overview
========

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. One instance is placed in each core tile.
It holds the committed stores of two hardware threads, forwards their bytes to
two load ports and drains each thread's stores in order to an L1 write port.
Drained stores are merged into 16 write-combining lines of 64 bytes, which
cross to the L2 clock and leave on a credit link.

The block is one flat level on ASAP7. The main figures are listed below.

======================  ===========================================
Figure                  Value
======================  ===========================================
Core clock              1.11 GHz (900 ps)
L2 clock                800 MHz (1250 ps), asynchronous
Placed cells            92,943 in the frozen database
SRAM macros             16 ``fakeregfile_64x64``
Store queue             ``SQ_DEPTH`` entries per thread, set to 64
Commit rate             one store per thread per cycle
Drain rate              one store per cycle for both threads
Forwarding latency      5 cycles (bound 6)
Combining lines         16 of 64 bytes
Crossing FIFO           16 lines of 4 beats
L2 credits after reset  ``L2_LINE_CREDITS`` (default 4)
======================  ===========================================

This specification describes release 1.1. Release 1.0 is the frozen design
taken onto the updated kit by ECO (section `Late kit update`_), and it has no
flush. Release 1.1 adds the combine flush (section `Combine flush`_) to the
release 1.0 database by a functional ECO, and keeps its pins, outline and
macros. The RTL was frozen after the first full layout, together with the
outline (section `Floorplan`_), and the flush is a patch to a copy of the
frozen RTL. Release 2.0, the 1.2 GHz grade of release 1.1, is set out in
section `Release 2.0, the 1.2 GHz grade`_, and release 2.1, a metal-only
change of the combine timeout after a core reset on a new layout of the
grade with spare cells, in section `Release 2.1`_. The ports, their
handshakes and the outcome of requests that meet on one address or resource
are specified in the Oatmeal-STB interface, and cycles and edges are
counted as in its section Conventions.

Clocks and modes
================

The two clocks are asynchronous to each other, and paths between them exist
only at the crossings of section `Crossing and credits`_. The function holds
with either clock at its period below (833 ps for ``clk_core`` from release
2.0 on) or slower, in any ratio and phase, because no crossing depends on the
clock ratio.

========  =======  =====  ==========  =========  ===================
Clock     Period   Scan   Setup unc.  Hold unc.  Contents
========  =======  =====  ==========  =========  ===================
clk_core  900 ps   10 ns  27 ps       8 ps       all but the L2 link
clk_l2    1250 ps  10 ns  38 ps       8 ps       L2 link, FIFO read
========  =======  =====  ==========  =========  ===================

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run at
100 MHz and ``scan_en`` is high. Setup is checked at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% on-chip variation. The macros have a Liberty view of
the typical corner only, which is used with a 10% derate, and figures that
depend on it are marked as estimates.

Ports
=====

Every port is registered at the block edge. No logic sits between a pin and its
first or last flip-flop, except the asynchronous clear of the ready flops
(section `Resets`_). The port groups are placed on the edges below, and the
full port list is in the Oatmeal-STB interface, section Ports.

====================  =====  ====  ======  ========
Group                 Edge   Pins  Layers  Clock
====================  =====  ====  ======  ========
commit0\_, commit1\_  North  386   M5, M7  clk_core
load0\_, load1\_      North  130   M5, M7  clk_core
fwd0\_, fwd1\_        North  294   M5, M7  clk_core
l1\_                  West   189   M4, M6  clk_core
l2\_                  South  187   M5, M7  clk_l2
clk_core, rst_core_n  North  2     M5, M7
clk_l2, rst_l2_n      South  2     M5, M7
scan\_                East   35    M4, M6  both
====================  =====  ====  ======  ========

The 812 north pins average 0.24 um apart over the 195 um edge, which is 0.48 um
on each of the two layers. The L1 pins use the lower half of the west edge (61
um, 0.32 um apart) and the L2 pins the east half of the south edge (97 um, 0.52
um apart).

Units
=====

The block contains the units below. Each is one module in a file of the same
name. SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table:: 
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Instances
     - Function
   * - Commit port
     - ``u_commit0``, ``u_commit1``
     - Registers the commit pins, drives ``commit{t}_ready`` and decodes
       configuration packets.
   * - Store queue
     - ``u_queue0``, ``u_queue1``
     - Holds one thread's circular partition. Address, mask, order record and
       state are flops, written through one clock gate per entry. Keeps the
       tail, grant, release and free pointers, the prefetch registers of the
       next heads and the two drain macros.
   * - Forwarding port
     - ``u_forward0``, ``u_forward1``
     - Compares a load against all 128 entries, picks the youngest covering
       entry per lane, reads its data from the port's four macros and returns
       data, hit bits and replay.
   * - Drain arbiter
     - ``u_arbiter``
     - Grants one drainable head per cycle and keeps the refusal counts.
   * - Drain path
     - ``u_drain``
     - Reads the granted store's data, drives the L1 port through a two-entry
       skid buffer and writes the combining macros.
   * - Write-combining buffer
     - ``u_combine``
     - Holds 16 line tags, byte-valid masks, in-flight counts and ages in
       flops, with the line data in two macros. Keeps the closing order.
   * - Write-out
     - ``u_write_out``
     - Reads a closing line's four beats into a FIFO slot, writes its header
       and publishes it.
   * - Crossing FIFO
     - ``u_fifo``
     - Holds 16 slots in two macros, with slot headers in flops and Gray write
       and read pointers.
   * - L2 link
     - ``u_l2_link``
     - Keeps the credit count and sends each line in four beats on ``clk_l2``.
   * - Reset control
     - ``u_core_reset``, ``u_l2_reset``, ``u_reset_control``
     - Synchronizes each reset pin and runs the joint clear of the FIFO
       pointers.

Pipelines
=========

Forwarding
----------

A load accepted in cycle *m* is answered in cycle *m* + 5 through the five
registers below, one cycle inside the bound of six.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Time
     - Register loaded
   * - 1
     - E(*m* + 1)
     - Request, taken straight from the pins into eight replicated port
       registers, each placed beside a group of 16 entries.
   * - 2
     - E(*m* + 2)
     - Lane hits: 42-bit address compare against all 128 entries, byte overlap
       per lane and thread select, plus the per-byte vector of bytes covered by
       any seen entry.
   * - 3
     - E(*m* + 3)
     - Picked entry per lane (the youngest hit, searched circularly from the
       tail) and its mask. The register is placed beside the forwarding macros.
   * - 4
     - E(*m* + 4)
     - Address latch of the forwarding macro of that thread, port and lane. The
       data is out 218 ps later.
   * - 5
     - E(*m* + 5)
     - Response. Bytes of the picked entry are forwarded, other bytes are left
       to the cache, and a lane is replayed when a requested byte missing from
       the picked entry is covered by another seen entry.

The compare of edge 2 uses the entry state of cycle *m* + 1. A store whose
handshake is in cycle *n* is written into its entry at E(*n* + 2), and an entry
is released at E(*k* + 1) for an L1 transfer in cycle *k*, so the load sees the
stores with *n* < *m* < *k*. The latest load that sees a released entry reads
its macro row at E(*k* + 3). The entry is therefore not written again before
E(*k* + 5), which also keeps a read and a write of one macro row off the same
edge.

Drain
-----

The arbiter decides in cycle *g*, and the granted store passes the three
registers below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Time
     - Register loaded
   * - 1
     - E(*g* + 1)
     - Grant. The head pointer advances, the granted index and read request are
       registered, and the combining line is reserved and its in-flight count
       raised.
   * - 2
     - E(*g* + 2)
     - Address latch of the thread's two drain macros. The data is out 218 ps
       later.
   * - 3
     - E(*g* + 3)
     - L1 output register, or the skid buffer when no permission is held. The
       combining macros are written with the byte mask at the same edge and the
       line's count falls.

The L1 port uses early permission. ``l1_ready`` high in cycle *n* is sampled
into a flop and allows one store on the pins in cycle *n* + 2, which the L1
must take. The block can therefore present one store per cycle while
``l1_ready`` stays high, with no path from ``l1_ready`` to ``l1_valid`` inside
one cycle. A grant in cycle *g* knows the permissions up to cycle *g* - 1 only.
Up to two granted stores can therefore lack a permission. The two-entry skid
buffer holds them, and the arbiter treats the L1 path as able to take a store
only when the granted stores not yet transferred would all fit in the skid
buffer if no further permission came. A store's L1 transfer cycle is its
release.

Write-out
---------

Write-out takes the oldest closing line once its in-flight count is zero, when
the FIFO has a free slot. It registers the line at E(*a* + 1) and writes the
slot header (line address and byte mask) at the next edge. It reads one
combining row per edge from E(*a* + 2) to E(*a* + 5) and writes each beat into
the FIFO slot two edges after its read. The Gray write pointer advances at the
edge after the fourth beat is written, and the L2 side cannot see a slot before
its data and header. A new line can start every five core cycles (4.5 ns). The
link needs 5.0 ns per line and sets the line rate.

L2 sender
---------

The sender starts a line in cycle *s* when the synchronized write pointer shows
an unsent slot and a credit is held. The credit is taken at E(*s* + 1). The
four beats are read from the FIFO macros at E(*s* + 2) to E(*s* + 5) and
registered on the pins one edge later, so ``l2_valid`` is high in cycles *s* +
3 to *s* + 6 with ``l2_last`` in the last. The next line can start in the cycle
of the fourth read, which sends lines back to back. The L2 samples the fourth
beat at E(*s* + 7). The line is retired, and the Gray read pointer advances,
three edges later at E(*s* + 10), unless the L2 side's synchronous reset is
seen by then (section `Each reset alone`_). Up to three started lines are
then ahead of the read pointer. An ``l2_credit`` cycle is sampled into a flop
and counted one edge later.

Ordering between threads
========================

Each thread drains in program order. Between threads the older head drains
first, and age is kept by a record in each entry. At commit the entry stores
the index of the other thread's youngest ungranted store and a flag that such a
store exists. The flag clears when the other thread is granted that index. A
head whose flag is clear is the older head.

The record is taken from the other queue as it stands after the grant of the
same cycle. A store granted in the commit cycle is therefore not recorded, and
the same bypass feeds the prefetch registers. When both threads commit in one
cycle, the store of thread 0 is older. If neither head reads as older, which
must never happen, thread 0 is granted and the testbench reports an error.

Drain arbitration
=================

One head is granted per cycle among the drainable heads. A head is drainable
when all of the following hold:

* the head is valid,
* the L1 path can take a store (section `Drain`_),
* the combining buffer has an open line of the head's 64-byte address, or a
  free entry.

The grant loop holds the head pointers, the arbitration and the pointer
increment in one cycle. To keep it short, the next entry's order flag, line
address and validity sit in prefetch registers, and drainability is worked out
in the cycle before the head can be granted. That test must see the grant being
made in the same cycle. A next head whose line equals the line being granted
counts as having an open line, unless that grant fills the line or the line
times out in that cycle. While the grant allocates a new entry, a next head to
another new line needs two free entries. In the cycle in which a flush acts,
no line that is open in that cycle counts as open (section `Flush cycle`_).

The older head wins, unless the other thread's refusal count has reached its
drain weight W (1 to 4, reset value 4), in which case the other thread wins.
The refusal count follows three rules:

* it rises by one for each grant to the other thread in a cycle in which this
  thread's head was drainable,
* it holds while this thread's head is not drainable,
* it clears when this thread is granted.

A thread is therefore refused in at most W cycles in which its head was
drainable, and it is granted in the next such cycle. With W at most 4, no
thread waits more than four drain slots while its head is drainable. The two
counts never reach their weights together, because the grant that raises one
count clears the other.

Write combining
===============

The buffer has 16 entries (lines) of 64 bytes. A granted store merges into the
open line of its address, or else allocates a free entry. The grant reserves
the line or entry at the grant edge. Each line counts its granted stores whose
data is not yet written into the combining macros.

A line enters the closing state at once when all 64 bytes are valid, counting
the masks of reserved stores, or in its timeout cycle, T cycles after the
grant that allocated it (T is the combine timeout, and T = 0 selects 256
cycles, so that partial lines can never hold every entry for good). A grant
to the line in its timeout cycle is merged, and the line is closing from the
next cycle, so the last store that merges is granted T cycles after the one
that opened the line. A flush
closes every open line in the same way (section `Combine flush`_). A closing
line takes no further store, so a later store to that address allocates a new
entry. A line that is written every cycle therefore still closes. A closing
line keeps its place in the closing order, in which lines that close in one
cycle are ordered by entry index, and starts write-out only when its count is
zero.

Lines leave in the order in which they closed. A line thus always leaves after
any earlier line of the same address. A line is freed when write-out has read
its four beats. Store order is kept at the L1 port, which is the point of
visibility, and the L2 receives combined lines only.

Crossing and credits
====================

Closed lines cross from ``clk_core`` to ``clk_l2`` through a FIFO of 16 slots.
The slot data sits in two macros (bits 63:0 and 127:64, row = {slot, beat}),
written on ``clk_core`` and read on ``clk_l2``. The slot headers are flops
written on ``clk_core`` and read on ``clk_l2``. The 5-bit Gray pointers cross
through two-flop synchronizers, and the FIFO is full when 16 slots are unread.
The crossings of the block are listed below.

==========================  ==========  =======
Signal                      Direction   Stages
==========================  ==========  =======
Write pointer (Gray)        core to L2  2 flops
Read pointer (Gray)         L2 to core  2 flops
Slot headers and FIFO data  core to L2  none
L2 reset state              L2 to core  2 flops
Clear request               core to L2  2 flops
Clear acknowledge           L2 to core  2 flops
==========================  ==========  =======

The headers and the FIFO data need no synchronizer, because a slot is published
only after both are written and is never written again until the read pointer
has passed it. Paths between the domains are held to one core period (900 ps)
of delay. A sampled Gray pointer is then always its old or its new value.

Credits stay in the ``clk_l2`` domain. The sender holds ``L2_LINE_CREDITS``
after its reset, takes one to start a line and gets one back for each cycle
with ``l2_credit`` high.

Configuration packets
=====================

A commit handshake with ``commit{t}_config`` high is a configuration packet. It
takes no queue entry, and its fields are decoded as below.

=====================  ==========================  =================  ===============================
Mask bit               Field written               Value              Reset
=====================  ==========================  =================  ===============================
``commit{t}_mask[0]``  Drain weight W of thread t  ``data[1:0]`` + 1  4
``commit{t}_mask[1]``  Combine timeout T (shared)  ``data[15:8]``     32 (64 up to release 2.0)
``commit{t}_mask[2]``  Flush, no field             none               none
=====================  ==========================  =================  ===============================

The reset values are set by a core reset, alone or with the L2 reset. An L2
reset alone leaves them as they are, because it does not reset the core
domain. Mask bits 15 to 3 and all other bits of the packet are ignored.
Release 1.0 ignores mask bit 2 as well. A packet accepted in cycle *n* governs the
decisions from cycle *n* + 2 on, and a decision in cycle *n* + 1 may use either
value.
When both threads write T in one cycle, the value of thread 1 is kept.

Combine flush
=============

A configuration packet with ``commit{t}_mask[2]`` set is a flush. It closes
every open combining line at once, so that the combined lines can be pushed to
the L2 without waiting for the timeout. It takes no queue entry, and a weight
or timeout write in the same packet applies as before. The flush is new in
release 1.1. Its outcome at the ports and its cost in drain throughput are
specified in the Oatmeal-STB interface, section Flush, because grant cycles
and entry indices cannot be seen at the ports.

Flush cycle
-----------

A flush accepted in cycle *n* acts in cycle *f* = *n* + 2, the cycle from which
a weight or timeout of the same packet governs. The commit port decodes it in
cycle *n* + 1 from its registered fields (valid, the sampled ready, config and
mask bit 2), as it decodes the other fields, so no logic is added between a
pin and its first flop. The combining buffer has one flush flag for both
threads, set at E(*n* + 2) from the decode of either thread. Both threads
flushing in one cycle therefore make one flush.

In cycle *f* the close condition of each open line takes the flag as it takes
the line's timeout. Every line that is open in cycle *f* closes at E(*f* + 1),
exactly as a line whose timeout falls in cycle *f*:

* a grant in cycle *f* to an open line is merged, and the line closes with the
  store's bytes,
* a line allocated at E(*f*) is open in cycle *f* and is flushed, while a line
  allocated by a grant in cycle *f* or later is not,
* lines that close at one edge enter the closing order in entry-index order,
  behind every line that closed earlier, and lines already closing keep their
  place.

A flush with no open line closes nothing, but still completes as below.

The drainability test made in cycle *f* for the grant of cycle *f* + 1 sees the
flag too. No line that is open in cycle *f* counts as open, so a next head to a
flushed line needs a free entry, as after a grant that fills its line or a
timeout. The line that the grant of cycle *f* allocates is open from cycle
*f* + 1 and still counts. If the test missed the flag, a next head to a flushed
line would be granted in cycle *f* + 1 as a merge into a closing line, and its
store would be lost or merged into a line already in write-out. The drain keeps
one grant per cycle and takes no bubble after a flush.

Completion
----------

``commit{t}_ready`` of the flushing thread is low from cycle *n* + 2 until every
line that is closing in cycle *f* + 1 has been retired by the L2 link, which
is three ``clk_l2`` edges after the L2 took its fourth beat with ``rst_l2_n``
high (section `L2 sender`_). These are the
flushed lines and every line that closed earlier and has not yet left. Up to
16 closing lines and 16 unread FIFO slots can be ahead of the flush, 32 lines
in all, which a compare of the 5-bit pointers would alias. The lines are
therefore counted out of the combining buffer first, and the pointers are
compared only once every counted line is in the FIFO.

Each thread has its own completion in the write-out unit, which runs as
follows:

1. The decode in cycle *n* + 1 sets the thread's busy flop at E(*n* + 2), and
   ``commit{t}_ready`` is low from cycle *n* + 2. The ready can still be high
   in cycle *n* + 1, so a second flush of the thread can be accepted then. It
   restarts the thread's completion.
2. In cycle *f* + 2 the completion takes the number of lines waiting for
   write-out. The lines that closed at E(*f* + 1) have entered the write-out
   order at E(*f* + 2), so the number covers every line closing in cycle
   *f* + 1 that has not yet been read out.
3. Each line whose last row write-out reads into the FIFO takes one off the
   count.
4. When the count reaches zero, or is zero at the start, the completion takes
   as its target the FIFO write pointer that the last counted line publishes.
5. The target is compared with the synchronized FIFO read pointer, and the
   compare is registered. At most 16 lines then remain ahead, so the read side
   has reached the target when the target less the read pointer, modulo 32, is
   0 or above 16.
6. Busy clears two cycles after the read pointer is seen to reach the target.
   ``commit{t}_ready`` returns one cycle later, by its usual rule.

The ready of the other thread is not held. With no L2 credit the lines cannot
leave, so the ready stays low until credits return. Both threads flushing in
one cycle give one flag and two completions, which cover the same lines.

Cycles of one flush
-------------------

The table below follows one flush of thread *t* from its handshake to its
completion. Cycle *c* is that in which the last row of the last counted line
is read, and cycle *p* the first in which the synchronized read pointer is seen
at or past the target.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - *n*
     - Handshake of the flush packet (``commit{t}_config`` and
       ``commit{t}_mask[2]`` high).
   * - *n* + 1
     - Decode from the registered fields. ``commit{t}_ready`` can still be
       high.
   * - *n* + 2 = *f*
     - Flush flag and busy set at E(*n* + 2), and ``commit{t}_ready`` is low.
       The close condition of every open line is true, a grant to an open
       line is merged, and the drainability test for the next grant sees no
       open line.
   * - *f* + 1
     - The flushed lines are closing, in entry-index order behind the lines
       that closed earlier.
   * - *f* + 2
     - The lines closing in *f* + 1 are in the write-out order, and the count
       of lines waiting for write-out is taken.
   * - *f* + 2 to *c*
     - Line reads. Write-out reads each waiting line's four rows into a FIFO
       slot in closing order, and the last row of each line takes one off the
       count.
   * - *c*
     - The last row of the last counted line is read. The write pointer that
       this line publishes is taken as the target at E(*c* + 1).
   * - *p*
     - The synchronized read pointer is seen at or past the target
       (*p* is *c* + 1 or later). If the last counted line leaves after
       cycle *c*, with ``l2_last`` in ``clk_l2`` cycle *m*, the read pointer
       advances at E(*m* + 4) of ``clk_l2`` and is seen two or three
       ``clk_core`` edges later.
   * - *p* + 1
     - The registered compare is high.
   * - *p* + 2
     - Busy is clear.
   * - *p* + 3
     - ``commit{t}_ready`` is high again, unless the queue rule holds it low.

With no line waiting in cycle *f* + 2 and every earlier line already sent,
*c* is *f* + 2 and *p* is *f* + 3, so the ready is low in cycles *n* + 2 to
*n* + 7 and high again in cycle *n* + 8.

Flush logic
-----------

The flush adds logic to the three units listed below. The drain arbiter
itself is unchanged, because the room terms of its drainability test are
formed in the combining buffer.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Change
   * - Commit port (``u_commit0``, ``u_commit1``)
     - Decode of mask bit 2 from the registered fields in cycle *n* + 1, and
       ``commit{t}_ready`` held low while the thread's flush is outstanding.
   * - Write-combining buffer (``u_combine``)
     - Flush flag, one flop for both threads set at E(*n* + 2). Each open
       line's close condition and the room terms of the drainability test
       take the flag as they take the line's timeout. The number of lines
       waiting for write-out is passed to write-out.
   * - Write-out (``u_write_out``)
     - Completion per thread: busy, a three-stage start delay, the count of
       lines ahead of the flush, the target pointer and the registered
       compare with the synchronized read pointer.

The flag comes from a flop, so it adds one gate level to each line's close
condition and one term to the drainability test. In release 1.0 on the
updated kit the worst drain and combining paths at SS have +54.1 and +48.7 ps
of slack, and the worst path of the block, +44.3 ps, is in forwarding (run
13). The RTL adds 35 flops: the flag, and for each thread the busy flop, three
start stages, three state flags, the 5-bit count and the 5-bit target. They
are scan flops on the existing chains. The control flops are reset by the
core reset, and the count and target are loaded before they are used.

Flush and resets
----------------

A core reset clears the flag, both completions and their busy flops, so a
flush pending when the core reset asserts is dropped with the lines. An L2
reset alone leaves the flush and its completion running. The closed lines
wait in the FIFO, every line that the L2 may not have taken is sent again from
its first beat, and the ready returns once the covered lines have been
retired.

Flush ECO
---------

The flush is made by ECO on the routed release 1.0 database, not by a new
layout. The frozen RTL, testbench and scripts stay as released, and make still
rebuilds the frozen and release databases from them. The RTL and testbench
changes are patches that make applies to a copy. The ECO follows these rules:

* the new logic is placed next to the logic that it joins and uses cells of
  the updated kit only, so no banned instance appears,
* the outline, pins, pin order, ports and macros are kept,
* beyond the new logic, at most 2% of the release database's instances are
  resized, added, moved or removed,
* every new flop is a scan flop on a chain, and the scan shift runs through
  every chain of the ECO netlist with the updated chain table,
* equivalence proves the ECO netlist equal to the patched RTL.

The ECO has its own sign-off configuration, with the release limits
unchanged, the updated kit's corners and the release database as the start of
its frozen check. Sign-off runs the patched testbench on the patched RTL and
on the ECO netlist, with coverage and mutants. Its goal on the changed share
counts the new logic too, so it is the stricter of the two bounds. The
project's checks (``make check-flush-eco``) judge the banned cells, the changed
share, the port registers of the ECO netlist and the scan shift.

Memories
========

All 16 macros are ``fakeregfile_64x64`` (64 words of 64 bits, one read and one
write port, bit write mask, separate clocks, 8.36 x 28 um, pins on the left
edge on M4). Each sits in the wrapper ``oatmeal_stb_sram``, which gates each
macro clock with its enable. The kit's Verilog model has the wrong ports, so
the project writes a model with the right ports. The groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 20 20

   * - Group (instances)
     - Count
     - Row and write
     - Read
     - Clocks
   * - Forwarding copies (``u_forward{p}/u_ram_thread{t}_lane{l}``)
     - 8
     - Entry index, written at commit
     - Forwarding edge 4
     - ``clk_core``
   * - Drain copies (``u_queue{t}/u_drain_ram_lane{l}``)
     - 4
     - Entry index, written at commit
     - Drain edge 2
     - ``clk_core``
   * - Combining data (``u_combine/u_ram_lane{l}``)
     - 2
     - {entry, chunk}, drain write with byte mask
     - Write-out
     - ``clk_core``
   * - Crossing FIFO (``u_fifo/u_ram_low``, ``u_fifo/u_ram_high``)
     - 2
     - {slot, beat}, written by write-out
     - L2 sender
     - write ``clk_core``, read ``clk_l2``

A read and a write of one row are never issued at the same edge. Lane 0 holds
bytes 0 to 7 of a chunk and lane 1 bytes 8 to 15.

Floorplan
=========

The core area is derived from the cell count, the macros and the target
utilization of 66% in a 1.6:1 rectangle, as below.

=========================================  ============
Quantity                                   Value
=========================================  ============
Standard cells, 85,000 at 0.14 um2         11,900 um2
Macros, 16 x 8.36 x 28 um                  3,745 um2
Core area at 66%, 15,645 / 0.66            23,705 um2
Height, sqrt(23,705 / 1.6)                 121.7 um
Width, 1.6 x height                        194.8 um
Core chosen                                195 x 122 um
Utilization of the chosen core             65.8%
Cell density in the area the macros leave  59%
=========================================  ============

The outline is fixed at RTL freeze and never grows. It is sized from the
largest placed area (cells after scan insertion, clock trees and repair, plus
taps) seen over the trial layouts and over a synthesis of a neutrally reordered
input, because mapped area can move by double-digit percent under such changes
(Oatmeal-STB requirements, section Context). The late kit update and its repair
are applied to the trial layouts before that area is taken, so that the cell
growth of the update is inside the outline. Every later netlist then lands at
66% or below.

The placed areas below count standard cells after scan, clock trees and repair,
taps and macros, as the flow's final report gives them. The reordered input
reverses the file order and the order of the module-level ``always`` blocks and
``assign`` statements. Synthesis gave a netlist identical byte for byte to that
of the original text, so its layout is that of run 07a. The largest area seen
is that of run 07c, whose clock repair was dropped afterwards.

=============================================  ==============
Layout (run record)                            Placed area
=============================================  ==============
Run 05                                         17,245 um2
Run 06                                         17,361 um2
Run 07a                                        17,319 um2
Run 07c, clock repair later dropped            17,558 um2
Reordered input (identical netlist)            17,319 um2
Kit update and its repair on run 06            +0.5 um2
Frozen placed area, rounded up                 17,560 um2
=============================================  ==============

The frozen outline follows from that area as below. The core height is a
whole number of 0.27 um rows and the width a whole number of 0.054 um sites.

=============================================  ==============
Quantity                                       Value
=============================================  ==============
Core area, 17,560 / 0.66                       26,606 um2
Core, after rounding to rows and sites         207.792 x 128.250 um
Margin on each side                            2.16 um
Die                                            212.112 x 132.570 um
Die area                                       28,119.7 um2
Die aspect                                     1.600
=============================================  ==============

The die area of 28,119.7 um2 is the outline goal at RTL freeze, and it never
grows. The flow sizes the die from the frozen placed area alone, and records
each netlist's own estimate beside it.

The macros stand in two rows of four pairs, flush with the north and south core
edges. In a pair the left macro is mirrored (MY) and the right one is not (R0).
Both pin edges then face a shared channel of at least 14 um. A pair is
therefore 30.7 um wide, or 32.7 um with its 1 um halos, and a row of four pairs
takes 131 um of the 195 um width. Each row is 29 um deep with its halo, which
leaves a middle band 64 um high. A pair's 284 data, mask, address and enable
inputs at about five hold buffers each need 1,420 buffers (about 124 um2 at
0.087 um2 a buffer), 31% of the 392 um2 channel, and the rest holds the tap
rows.

The rows and bands are arranged along the data flow:

* North row: the eight forwarding copies, port 0 pairs (thread 0, thread 1) in
  the west half and port 1 pairs in the east half. The forward output registers
  sit at the channel mouths below the ``fwd{p}_`` pins.
* South row, west to east: the drain pairs of thread 0 and thread 1, the
  combining pair and the FIFO pair, which lies next to the L2 pins.
* Middle band: the entry flops and comparators, thread 0 west and thread 1
  east, with the commit registers along the north side. The arbiter, drain path
  and combining tags sit between the entry array and the south row, so the
  grant loop stays short.
* Corners: the L1 port logic at the south-west and the L2 link at the
  south-east.

Pins are placed by script from the port groups. Along the north edge, load0 and
fwd0 are west, commit is in the middle and load1 and fwd1 are east. Soft
blockages keep logic out of the channel mouths until pin access is routed.

Clock trees, clock gating and scan
==================================

``clk_core`` enters at the middle of the north edge, and its tree grows from a
trunk placed at the centre of the entry array. The macro clock pins are taken
off the automatic macro tree and hung on the register tree, with a small
planned early arrival that covers the macros' 50 ps input hold. ``clk_l2``
enters on the south edge next to the FIFO pair and has a separate small tree.
Trunk wires use a rule of double width and double spacing on M5 and M6.

Clock gates (ICG cells with the test enable on ``scan_en``) serve each entry,
combining line and FIFO header slot, the valid of each pipeline stage and each
macro clock pin. The clock-pin slew limit is 60 ps at TT, which an ICGx1 meets
up to about 7 fF. A flop clock pin with its share of wire is about 0.48 fF (an
entry's 66 flops load 31.5 fF). A gate therefore drives at most about 14 flops
directly, and a larger gated net gets a buffered subtree from the tree builder.
The skew between gated branches is budgeted in the 45 ps window of the port
registers (section `Port budgets`_).

Scan is mux-D with SDFHx1 flops, swapped in after the floorplan and stitched by
location after the first global placement. There are 16 chains on ``clk_core``
and one on ``clk_l2``. No chain crosses a domain, no chain ends on a
synchronizer's first stage, and the reset synchronizers stay off the chains.
With about 15,000 flops the core chains hold about 940 flops each, a load of
9.4 us at 100 MHz. The L2 domain holds a few hundred flops in its single,
shorter chain. Both figures are estimates before synthesis.

Power grid and IR drop
======================

The grid has rails on M1 and M2, straps on M5 and M6 with an M5 grid over each
macro's M4 supply stripes, and the main mesh on M7, M8 and M9. The block power
pins are on M9. Signals use M1 to M7 only.

Static IR drop is limited to 3% of the supply on each rail. Drops of stacked
levels add, and the limit is shared between the levels of a hierarchy. This
block is a single level with nothing beneath it and is given the whole 3%. The
analysis takes the Liberty power of each macro at the workload's activity and
adds 2 mW per macro (32 mW in total). The macro clock gates keep the Liberty
power to real accesses, since the Liberty view charges each edge of an ungated
macro clock.

Port budgets
============

The time left for wire and buffering at each port is derived below. An input
leaves the period less the external delay, the uncertainty and about 36 ps of
setup and derate. An output leaves the period less the external delay, the
uncertainty and 110 ps of SDFHx1 clock-to-output at SS with the 5% derate. A
port register may be placed up to 45 ps (5% of the core period) from the mean
clock arrival of its domain, and that window comes off the same time.

==================  ======  =====  ====  ====  ============
Port                Period  Delay  Unc.  Left  Left - 45 ps
==================  ======  =====  ====  ====  ============
commit, load in     900     360    27    477   432
commit, load ready  900     360    27    403   358
fwd out             900     405    27    358   313
l1 out              900     450    27    313   268
l1_ready in         900     450    27    387   342
l2 out              1250    690    38    412   367
l2_credit in        1250    690    38    486   441
other in (func)     900     360    27    477   432
other out (func)    900     405    27    358   313
==================  ======  =====  ====  ====  ============

All figures are in ps. The Oatmeal-STB requirements (section Targets) give no
budget for the ready outputs or ``l1_ready``, and each takes its interface's
figure. In ``scan_shift`` all ports have 3.0 ns of the 10 ns period. The
external driver is BUFx2_ASAP7_75t_R and the external load is 5 fF.

Resets
======

Synchronizers
-------------

Each domain has a reset synchronizer. Two set/reset flops (the kit's
DFFASRHQNx1, kept off the scan chains) give ``reset_async``, which asserts with
the pin and releases at the second clock edge after the pin rises.
``reset_async`` clears the domain's ready flops asynchronously, so no port
accepts a transfer once the pin has fallen. Two further plain flops give
``reset_sync``, a copy that asserts and releases on the clock. It drives all
synchronous resets and all pointer gating, because an asynchronous edge that
reached D-pin logic could tear a Gray pointer that the reset must keep. Because
ASAP7 scan flops have no asynchronous reset, all other flops are reset
synchronously.

Each reset alone
----------------

A core reset clears the queues, the forwarding pipeline (loads still in flight
when the internal reset asserts get no response), the drain path, the L1
output, the combining buffer, write-out and the configuration. It leaves the
FIFO write pointer, the pointer synchronizers and the slot headers alone. Lines
already published in the FIFO are still sent, and a line whose write-out had
not finished is dropped.

An L2 reset clears the L2 link. The credits restart at ``L2_LINE_CREDITS``, and
every line that the L2 may not have taken is sent again from its first beat.
The core domain keeps its state.

The L2 takes no beat that it samples while ``rst_l2_n`` is low. The link's
synchronous reset follows the pin through two flops, so if the pin falls in
``clk_l2`` cycle *n* the beats go on in cycles *n* to *n* + 2 (to *n* + 3
within the synchronizer's resolution window), and the L2 takes none of them. A
line whose fourth beat is on the pins in cycle *m* is sampled at E(*m* + 1)
and retired at E(*m* + 4), and its retirement is cancelled whenever the
synchronous reset is seen in cycle *m* + 2 or *m* + 3. That happens whenever
the pin fell before E(*m* + 2), and so always when it was low at E(*m* + 1),
even if the synchronizer resolves one edge late. Every line whose fourth beat
is in cycle *n* - 1 or later is therefore sent again whole after the L2 side
leaves reset, before any later line. The line whose fourth beat is in cycle
*n* - 1 was taken by the L2 with the pin high, so the L2 receives it twice,
the second copy identical. Lines whose fourth beat is in cycle *n* - 2 or
earlier are retired and are not sent again.

Both together
-------------

The FIFO pointers are cleared only when both domains are in reset, and then
both are cleared. The decision is made in the core domain alone, so a brief
overlap clears both pointers or neither. The handshake runs as follows:

1. The core domain, while in reset, sees the L2 reset state through a two-flop
   synchronizer and, while it reads the acknowledge low, raises a clear
   request. While the request is high the core stays in reset and, from the
   next cycle, holds its write pointer at 0.
2. The L2 side sees the request through two flops, holds itself in reset and
   sets its read pointer to 0. One cycle later, and not before the L2 reset
   pin has been released, it raises an acknowledge.
3. The core sees the acknowledge through two flops and drops the request.
4. The L2 side sees the request low and drops the acknowledge.

A third level, the hold, runs from the core domain to the L2 side through two
flops. It is a flop that is high while the core sees the L2 reset state or its
own request. The L2 side stays in reset until its own synchronizer, the request
and the hold all read low. Without the hold, the L2 side could leave reset while
a core reset that falls near the end of the L2 reset still raises a request, and
the write pointer would then jump to 0 under a running reader. Because the
request is raised only while the core sees the L2 reset state, the hold never
falls between the two. An L2 reset alone is therefore stretched by the round
trip through the core domain, about 3 ``clk_l2`` and 4 ``clk_core`` cycles
after the L2 side's own release.

The L2 link also waits 8 ``clk_l2`` cycles after its reset before it starts a
line. At the functional clocks that wait spans the same
window as the hold, so a missing hold shows only when ``clk_core`` is slower
than about 5.6 ns, as in the scan shift mode. The testbench case
``joint_clear_slow_core`` runs the core at that rate to test the hold alone.

The request flop has no reset. From a random start state it settles into one
complete clear of both pointers. The acknowledge is held low while the L2 reset
pin is asserted, so a joint clear ends only after the L2 reset does, and an
unknown start state in a four-state simulation resolves once the L2 reset has
acted. Each domain stays in reset until its part of the clear is done.

Minimum length
--------------

The terms that a reset must cover are listed below, counted from the pin's
fall. A two-flop stage delivers a level within three destination cycles (one to
the first sampling edge, one more if that sample resolves to the old value, one
for the second flop), and a synchronous reset clears its flops one edge after
it asserts.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Term
     - Count
     - Time
   * - Synchronizer, core
     - 3 cycles to ``reset_sync``, 1 edge to clear
     - 4 x 0.9 = 3.6 ns
   * - Synchronizer, L2
     - 3 cycles to ``reset_sync``, 1 edge to clear
     - 4 x 1.25 = 5.0 ns
   * - Forwarding pipeline
     - 4 core cycles, then 5 stages
     - 9 x 0.9 = 8.1 ns
   * - Drain path and L1 permission
     - 4 core cycles, then 3 stages and 2 permission cycles
     - 9 x 0.9 = 8.1 ns
   * - Line in flight
     - 4 L2 cycles, then 4 beats
     - 8 x 1.25 = 10.0 ns
   * - L2 credit input
     - 4 L2 cycles, then 1 input flop
     - 5 x 1.25 = 6.25 ns
   * - Joint clear, until both domains are held by it
     - L2 reset copy (3 L2), into core (3 core), request (1 core), into L2 (3
       L2)
     - 7.5 + 3.6 = 11.1 ns

The longest term is the joint clear at 11.1 ns. The minimum length of either
reset, alone or together, is therefore set at 16 cycles of ``clk_l2`` (20 ns,
about 22 core cycles), which covers it with 8.9 ns to spare. Once the L2 side
has seen the request, both domains are held by the clear itself and the pins
may rise. The acknowledge is held low while the L2 synchronizer is asserted,
so the rest of the handshake runs only after ``rst_l2_n`` rises, and the core
leaves reset about 6 ``clk_l2`` and 4 ``clk_core`` cycles after that rise
(section `Release`_).

Counted in cycles, no term exceeds 10 cycles of the slower clock. The largest
is the joint clear, 6 L2 and 4 core cycles. At any clock rate the minimum
length is therefore 16 cycles of the slower clock, which is 20 ns at the
functional clocks, 96 ns with ``clk_core`` at 6 ns and 160 ns at the scan rate.

Release
-------

After the pin rises, ``reset_async`` releases at the second edge and
``reset_sync`` at the fourth, or one edge later if the first edge falls within
the synchronizer's resolution window. The ready flops are set at the next edge.
A joint clear in progress delays the release until its handshake ends. The
L2 side also waits for the hold to fall, as described in section `Both
together`_.

After a joint clear the core leaves reset when the request falls. The
acknowledge rises two ``clk_l2`` edges after the L2 synchronizer releases,
which is the sixth edge after ``rst_l2_n`` rises, or the seventh within the
resolution window. The core sees it within three ``clk_core`` cycles, drops
the request at the next edge and sets the ready flops at the edge after. The
ready outputs are therefore high from the fourth ``clk_core`` edge after the
acknowledge, or the fifth within the resolution window, or from the core's
own release if that is later. The bound is derived below.

=============================================  ==================================
Case                                           Ready after ``rst_l2_n`` rises
=============================================  ==================================
Usual, 6 x 1.25 + 4 x 0.9                      at most 11.1 ns
Both windows, 7 x 1.25 + 5 x 0.9               at most 13.25 ns
Both windows at 833 ps, 8.75 + 5 x 0.833       at most 12.9 ns
=============================================  ==================================

Two 20 ns resets that fall together therefore release about 30 ns after the
fall, and a short core reset inside a long L2 reset keeps the core ready
outputs low until about 10 ns after ``rst_l2_n`` rises.

Sizing
======

``SQ_DEPTH`` is the number of entries per thread. It is a power of two within
32 to 64, so 32 or 64, and it is set to 64. The cell counts measured at 64
entries are listed below, each from the run named.

============================================  ======  ==========================
Count                                         Cells   Run
============================================  ======  ==========================
First synthesis (16,561 registers)            80,866  Run 01
Frozen synthesis                              79,111  Run 12, as every run
                                                      from 07a on
Placed with clock trees and repair, no taps   92,943  Run 12, the frozen
                                                      database
============================================  ======  ==========================

The placed count is 9% above the 85,000 cells of the Oatmeal-STB requirements.
Their remark (section Function) that 32 entries take over a third off the
size puts 32 entries below about 62,000 placed cells, more than 23,000 below
85,000, while 64 entries land 7,943 above it. Of the two powers of two in
the range of 32 to 64 entries, 64 is therefore the nearer, and ``SQ_DEPTH``
stays at 64. No logic is added or
removed to reach the figure. The floorplan was drawn for 85,000 cells before
any count was measured, and the frozen outline covers the largest placed area
(section `Floorplan`_).

RTL freeze is declared with the outline above. From then on, an RTL change
needs a reason from a report, a review or a failing test, and is recorded with
it.

Placed timing at SS, with scan flops, clock gates, derates and uncertainty,
must be within 5% of the period at the end of the trial netlist. Otherwise the
RTL is repipelined while that is cheap, and the spare forwarding cycle is kept
for that.

Late kit update
===============

The late kit update is taken by ECO on the frozen routed database, under the
same limits and with a separate sign-off configuration. A script in the project
builds the updated kit in the build area from the installed one. The update has
three parts:

* all AOI and OAI cells of drive xp33 are removed from the usable cells
  (functions that exist only at that drive, such as AOI222 and OAI33, are
  rebuilt from other cells),
* all SLVT buffers and inverters below x2 are removed,
* the unit capacitance of M2 to M5 rises by 12%, in the layer RC and in the
  extraction rules.

The ECO follows these rules:

* no banned instance is left,
* the outline, pins and macros are unchanged,
* beyond the replacement of banned cells, at most 8% of instances are resized,
  added or moved,
* the frozen RTL and scripts stay as they are, and any RTL or test change is a
  patch applied to a copy.

The frozen design keeps at least 45 ps (5% of the period) of setup slack on
paths with long M2 to M5 wires. A 12% rise in wire capacitance adds about 34 ps
to an 850 ps path of which wire load sets a third.

The update and one round of repair were applied to the routed layout of run 06
before the outline was frozen. The results are listed below.

=============================================  ==============
Figure                                         Value
=============================================  ==============
Banned instances (all INVx1 SLVT)              443, then 0
Replaced by INVx1 LVT / INVx2 SLVT             412 / 31
Setup slack at SS, installed kit               +8.5 ps
Setup slack at SS, updated kit                 -9.6 ps, 11 endpoints
Setup slack at SS after one repair round       +0.5 ps
Instances changed beyond the replacements      19 (0.02%)
Standard cell area growth                      0.5 um2 (0.00%)
=============================================  ==============

The xp33 cells were already barred in synthesis and in the flow, so the
update removed none of them. The routed trial kept 8.5 ps, not the 45 ps
asked for above, on its worst path.

The flow now reserves the margin. Timing repair after the clock tree and after
global routing aims at 40 ps of setup slack, which the router's own
extraction reads about 13 ps below sign-off, and at 16 ps of hold slack,
because detailed routing takes about 6 ps of fast-corner hold. The long
paths are the load address compare of the forwarding units (up to 174 um on
M2 to M5) and the next-head read of the drain (up to 178 um), and repair
reaches the margin on them mostly by threshold swaps. The figures of the
frozen database are given in the README.

The ECO is a script on the frozen routed database, in three stages that each
save a database. The first reads the updated Liberty and layer RC, extracts
the routed layout with the updated rules, replaces every banned instance by
the smallest allowed cell of the same function that leaves its output slack
at zero or above (an ``INVx1`` of another threshold keeps the footprint), and
repairs slew, capacitance, setup and hold with 10 ps margins
while unchanged cells stay locked. The second routes the changed nets
incrementally and fills. The third extracts again and writes the views. The
ECO has its own sign-off configuration, with the updated kit's Liberty and
extraction rules at every corner and the frozen database as the start of
its frozen check (outline, pins, pin order, ports and logic).

Sign-off has no check for banned cells, and its frozen figures count a
replacement as a resized cell. Two project checks (``make check-eco``)
therefore judge that no banned instance is left and that at most 8% of
instances change beyond the replacements, the outline, pins and macros
included. The sign-off goal on the changed share counts the replacements
too, so it is the stricter of the two.

Verification
============

The testbench is self-checking against a reference model and is written from
this specification and the Oatmeal-STB interface. Its sustained workload run
reports the drain rate and the forwarding latency, which are held to the
figures of the Oatmeal-STB interface, section Commit.

The ordering, forwarding and crossing protocols are checked in two Murphi
models at the smallest sizes at which requests collide. The message model
covers the queues, the combining buffer, the crossing and the resets. The
pipeline model covers the forwarding and drain pipelines cycle by cycle. Each
counterexample becomes a testbench case, named after its finding. Both
models pass with the rules of release 1.0. Their findings, and the points
that they fixed, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Rule in this specification
   * - ``joint_clear_late_request``
     - The hold keeps the L2 side in reset until the core has seen the L2
       reset end with no request (section `Both together`_).
   * - ``joint_clear_stale_acknowledge``
     - The request is raised only while the core reads the acknowledge low,
       so every clear is a complete four-phase handshake.
   * - ``drain_prefetch_line_closing``
     - A line that closes at the grant edge, by its timeout or because that
       grant fills it, counts as not open in the prefetched test (section
       `Drain arbitration`_).
   * - ``core_reset_store_in_skid``
     - A store whose data is merged into a line can wait in the skid buffer
       while the line closes and is published. A core reset then discards the
       store before its L1 transfer, but the line still reaches the L2. This
       is accepted, because a core reset already discards committed stores,
       so no program can rely on which of them reach memory. The interface
       states that such bytes can reach the L2. Extending a line's
       in-flight count to the L1 transfer would stall write-out behind
       ``l1_ready`` for no gain in normal operation.
   * - ``write_out_after_last_merge``
     - Write-out starts from a count that was zero before the edge, so a row
       is never read at the edge of its last data write.
   * - ``refill_at_window_edge``
     - ``commit{t}_ready`` is high in cycle *n* only if the entry that a store
       accepted in cycle *n* takes was released at E(*n* - 1) or earlier. The
       rule has one edge of slack.
   * - ``l2_reset_beats_before_internal_reset``
     - ``l2_valid`` has a synchronous reset, so beats may go out for up to
       two ``clk_l2`` edges after ``rst_l2_n`` falls, as the interface
       allows. The L2 takes none of them, so the lines that they end are
       not retired and are sent again whole (section `Each reset alone`_).

The models leave out configuration packets other than the flush, more than
one reset of each domain after power-on, and sizes beyond the smallest
colliding case. The pipeline model has no resets and one load port. The
message model takes an L2 reset at once, so that the last beat of a line
that it sends is both received and retired. The beats that go on between
the pin's fall and the link's reset, and the lines that they end, are left
to the testbench.

For release 1.1 both models take the flush at their smallest colliding sizes,
two entries, two FIFO slots and four pointer values. The message model has the
close rule and the completion, and the pipeline model a flush input that is
free in every cycle. ``make model`` runs both, and both pass with the rules of
this specification. ``make -C model faults`` plants four faults, each of which
a model reports. Their counterexamples and the rules that they support are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Rule in this specification
   * - ``flush_next_head_last_entry``
     - The drainability test made in cycle *f* counts no line open in *f* as
       open. With a test that misses the flag, a next head to a flushed line
       is granted in *f* + 1 while the grant of *f* has taken the last free
       entry, and its store is lost (section `Flush cycle`_).
   * - ``flush_completion_lines_ahead``
     - The completion counts the closing lines before it compares pointers. A
       compare made at the flush fails as soon as the unread and closing
       lines exceed 16, not only at 32, because a distance of 17 to 31 reads
       as passed (section `Completion`_).
   * - ``flush_completion_pointer_passed``
     - The completion ends when the distance is 0 or above 16. A compare for
       equality alone never ends where the read pointer is seen to step past
       the target. At the block's clocks a line takes at least 5 ns on the
       link against a 0.9 ns core cycle, so every pointer value is seen and
       the second term is a margin.
   * - ``flush_store_in_drain_path``
     - Every line open in cycle *f* closes, the line of a store granted but
       not yet merged included, so no store granted before *f* stays in an
       open line after the completion.

A flush is a configuration packet, so it is accepted only while
``commit{t}_ready`` is high, and that ready follows the queue's room rule. A
thread whose queue is full cannot flush until an entry frees. The models let
a flush through regardless of queue room, which covers every case that the
port allows. The message model leaves out the restart of a completion by a
second flush in cycle *n* + 1, a core reset in its flush run, and flushes that
carry a weight or timeout write. These are left to the testbench.

The patched testbench and its reference model add flush cases, each judged at
the ports by the outcome rule of the Oatmeal-STB interface, section Flush. The
cases cover the following:

* a flush with open lines in mid-traffic, the lines leaving in entry-index
  order behind earlier closing lines,
* a grant to a line in its flush cycle (merged), and a store to the same line
  in the next cycle (new line),
* a flush in the cycle in which a line fills, and in its timeout cycle,
* a next head to an open line in the flush cycle, with one free entry and
  with none,
* a next head to a flushed line while the grant of cycle *f* takes the last
  free entry,
* both threads flushing in one cycle, and flushes from one thread while the
  other streams stores to one line, run past the point where the lines and
  FIFO slots fill,
* completion with 16 lines closing and 16 FIFO slots unread, and with no open
  line,
* a flush with a weight and a timeout write in the same packet,
* a flush with the FIFO full and no L2 credit,
* a flush in the cycle before each reset asserts and in the first cycle after
  each reset ends.

The sustained workload keeps its figures with no flush, and a second workload
run adds a flush every 1,000 cycles (Oatmeal-STB interface, section
Throughput).

Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is a speed grade of release 1.1 with ``clk_core`` at 1.2 GHz
(833 ps). It has the function of release 1.1 cycle for cycle, from the same
sources (the frozen RTL and testbench with the combine-flush patches), and
the forwarding pipeline keeps its five stages. Unlike release 1.1 it is not
an ECO. The patched RTL is synthesized at 833 ps with the updated kit and
laid out anew in the tile slot of release 1.1. The outline, pins, pin order
and ports stay as released, and every cell may move. The grade has its own
sign-off configuration and build folder, and the frozen database and
releases 1.0 and 1.1 keep building from the same checkout. The Oatmeal-STB
requirements hold in full, except where this section gives the grade's own
figure.

Targets
-------

The targets of the grade are listed below beside those of release 1.1. The
measured figures of release 1.1 are those of run 15.

====================================  ============================  ==========================
Target                                Release 1.1                   Release 2.0
====================================  ============================  ==========================
Core clock ``clk_core``               1.11 GHz (900 ps)             1.2 GHz (833 ps)
L2 clock ``clk_l2``                   800 MHz (1250 ps)             800 MHz (1250 ps)
Scan shift, both clocks               100 MHz (10 ns)               100 MHz (10 ns)
Setup uncertainty, core and L2        27 ps and 38 ps               27 ps and 38 ps
Hold uncertainty                      8 ps                          8 ps
Commit and load delay                 360 ps                        360 ps
Forward output delay                  405 ps                        405 ps
L1 write delay                        450 ps                        450 ps
L2 link delay, each way               690 ps                        690 ps
Crossing and reset bound              900 ps                        833 ps
Port-register window                  45.0 ps                       41.6 ps
Kit                                   updated, taken by ECO         updated, from synthesis on
Outline, pins, pin order, ports       212.112 x 132.570 um, frozen  as release 1.1
Utilization (cells, taps, macros)     65.49%                        at most 66%
Static IR drop per rail               2.75%                         at most 3%
SLVT share of cells                   6.2%                          at most 25%
Forwarding latency                    5 cycles, bound 6             5 cycles, bound 6
Drained stores per 1,000 core cycles  1000, bar 990                 bar 990, at 833 ps
====================================  ============================  ==========================

The external delays are the absolute figures of the requirements and do not
scale with the period. The LSU, the L1 and the L2 keep their own
clock-to-output and wire, so the block alone gives up the 67 ps of the
shorter period. The port-register window is 5% of the core period, 41.65
ps, which is taken as 41.6 ps. The testbench takes the core period as
``+period_ns``. The grade's testbench runs at 0.833, so the drain rate is
measured at the grade's ratio of core to L2 clock, and the forwarding
latency is asserted as in release 1.1.

Port budgets at 833 ps
----------------------

The budgets of section `Port budgets`_ are recomputed at 833 ps below, with
the same terms. An input leaves the period less its external delay, the
uncertainty and about 36 ps of setup and derate. An output leaves the
period less its external delay, the uncertainty and 110 ps of SDFHx1
clock-to-output at SS with the 5% derate. The column Flop gives that setup
or clock-to-output term, and the last column takes off the 41.6 ps window.

==================  =====  ====  ====  ===========  ===========  ==============
Port                Delay  Unc.  Flop  Left at 900  Left at 833  Left - 41.6 ps
==================  =====  ====  ====  ===========  ===========  ==============
commit, load in     360    27    36    477          410          368.4
commit, load ready  360    27    110   403          336          294.4
fwd out             405    27    110   358          291          249.4
l1 out              450    27    110   313          246          204.4
l1_ready in         450    27    36    387          320          278.4
other in (func)     360    27    36    477          410          368.4
other out (func)    405    27    110   358          291          249.4
==================  =====  ====  ====  ===========  ===========  ==============

All figures are in ps. Every ``clk_core`` row loses exactly 67 ps. The
block's share is therefore 410 ps at the commit and load inputs, 291 ps at
the forward outputs and 246 ps at the L1 write outputs, after the
clock-to-output. The ``clk_l2`` ports keep their 1250 ps period and their
budgets, and in ``scan_shift`` all ports keep 3.0 ns of the 10 ns period.

Crossings and resets
--------------------

The paths between the domains and from the reset pins are held by
``set_max_delay`` to one functional core period, 833 ps, in ``func`` and in
``scan_shift`` alike. A sampled Gray pointer is then still its old or its
new value. The terms of the reset's minimum length (section `Minimum
length`_) only shorten with the core period. The longest, the joint clear,
becomes 7.5 + 4 x 0.833 = 10.8 ns, so the minimum of 16 ``clk_l2`` cycles
(20 ns) stands.

Area in the outline
-------------------

The outline is the tile's slot and cannot grow, and the 66% utilization of
the requirements holds for the grade. The room that it leaves follows from
the core of section `Floorplan`_, as below.

===========================================  ==========
Quantity                                     Value
===========================================  ==========
Core, 207.792 x 128.250 um                   26,649 um2
Cells, taps and macros at 66%                17,588 um2
Release 1.1 at 65.49% (run 15)               17,453 um2
Room left for the grade                      136 um2
===========================================  ==========

The 136 um2, about half a point of utilization, pays for upsizing,
buffering and hold repair at the shorter period. A threshold swap keeps the
footprint only for cells of x2 and up, because the updated kit bans SLVT
inverters and buffers below x2, so a smaller one reaches SLVT only by
growing. Area recovered from cells with slack, by downsizing and by removing
buffers that timing does not need, pays for the rest. The budget is judged
on the first placed and hold-repaired trial, and every layout of the grade
is held to 66% by the project's floorplan check.

Power and IR drop
-----------------

Dynamic power scales with the core clock, so the grade raises the dynamic
part of release 1.1's 104.2 mW (run 15, workload at TT) by about 8%. The
static drop of release 1.1 was 2.75% on ``VDD`` (run 15). Scaled with the
power, it becomes 2.83 to 2.97% at 833 ps, the upper figure for a drop that
follows the dynamic power alone. This is an estimate, against the 3% limit.

The M9 stripes are the block's power pins at their released positions and
stay as they are. If the grid must be strengthened, M8 is strengthened
first, and M5 to M7 only where the signal tracks allow, because the grade
moves long signal nets up to M6 and M7. The integration notes give the
grade's own drop, from which the chip grid's share follows.

Path map
--------

The uncertainty is unchanged, so every path of release 1.1 loses the full
67 ps at 833 ps. The classes of release 1.1's worst setup paths at SS are
listed below with the slack that the same delay would leave at 833 ps
(estimate), and the plan for each. Every class misses at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 10 30

   * - Class
     - Worst path
     - Slack at 900 ps (run)
     - At 833 ps
     - Plan
   * - Commit-to-prefetch bypass
     - ``u_commit1.valid_q`` to ``u_queue1.next_mask_q[7]``
     - +39.8 (run 15)
     - -27.2
     - SLVT on the cone. The queue's prefetch registers stay near the
       commit ports, because drawing them south to the arbiter lengthens
       this path.
   * - Flush decode
     - ``u_commit1.mask_q[2]`` to ``u_write_out.g_flush[1].busy_q``
     - +55.8 (run 15)
     - -11.2
     - The path crosses the die from the north edge to the south. The
       decode and completion registers are placed along it, with registers
       that the RTL already has.
   * - Commit ready
     - ``u_queue0.tail_q[2]`` to ``u_commit0.ready_q``
     - +57.1 (run 15)
     - -9.9
     - Synthesis at 833 ps and SLVT on the cone.
   * - Flush flag
     - ``u_combine.flush_q`` to ``u_arbiter.candidate1_q``
     - +59.1 (run 15)
     - -7.9
     - The flag must be loaded at E(*n* + 2) (section `Flush cycle`_), so
       the path cannot be retimed. SLVT, and the combining tags placed with
       the arbiter.
   * - Flush completion
     - ``u_fifo.u_read_pointer_sync.stage2_q[4]`` to
       ``u_write_out.g_flush[1].passed_q``
     - +62.5 (run 15)
     - -4.5
     - The completion registers are placed along the path, and SLVT.
   * - Combining order update
     - ``u_combine.closed_q`` to the write-out order registers
       (``u_combine.order_q``)
     - +64.2 (run 12), class +48.7 (run 13)
     - -18.3
     - Useful skew on the closed-flag and order registers, and SLVT. Under
       6 ps of each path is wire (run 12), so placement gains little.
   * - Long forwarding wires
     - ``request_address_q`` replicas to ``lane_hit`` and ``any_cover``,
       over 100 um of M2 to M5
     - +46.4 (run 13)
     - -20.6
     - The replicas and comparators are placed along the load path to the
       forwarding macros, and the long nets are promoted to M6 and M7.
   * - Drain grant loop
     - Both head pointers, the arbitration and the pointer increment
     - +54.1 (run 13)
     - -12.9
     - The drain heads, the arbiter and the combining tags are placed
       together, and SLVT.

The figures of run 15 are from its sign-off and its flush path report, and
those of runs 12 and 13 from the path report on their extraction. Outside
the flush logic, release 1.1 resized and moved no cell (run 15), so the
figures of run 13 stand for the classes that its flush path report did not
read.

The means are tried in the order below:

1. Synthesis at 833 ps with the updated kit's banned cells excluded.
2. Threshold assignment. SLVT was 6.2% of cells in run 15, and the cones of
   the classes above may take SLVT up to the 25% limit.
3. Placement, as in the table.
4. Clock. Useful skew is used on the closed-flag and order registers only.
   The port registers read 37.2 ps from the mean clock arrival in run 15,
   4.4 ps inside the grade's window, so useful skew and the clock moves of
   repair keep off the port-register branches. The offset is read at the
   first clock-tree run.
5. RTL. A change needs a reason from a placed or routed timing report, is a
   patch of its own on the release 1.1 sources and keeps every port's
   behaviour cycle for cycle. A change within one stage is proved equal to
   the release 1.1 sources by equivalence. A change that moves registers is
   judged by the testbench and both protocol models, and this section then
   says what moved and why.

Hold at FF was +10.6 ps in run 15 and shrinks as cells get faster. In the
trials of run 11, threshold swaps that gained 42 ps of setup took 5 ps of
hold at FF. Clock-gate enables also lose time with the period. Both are read
from the first placement on.

Scan enable in the layout flow
------------------------------

The layout flow of the grade reads its own constraints file,
``constraints/oatmeal_stb_1g2_flow.sdc``. It sources the constraints that
both grades share and adds one exception on the ``scan_en`` port. Sign-off
reads the shared constraints alone.

``scan_en`` changes only in scan shift, where both clocks run at 10 ns and
the port has an external delay of 3.0 ns, so its paths have 7.0 ns inside
the block. In ``func`` sign-off holds it at 0 by case analysis. The flow
runs at 833 ps, where timing ``scan_en`` would have repair build a fast
enable tree to all 16,800 scan flops and clock gates, for which the outline
has no room. In the first trial of the grade, 9,950 endpoints failed the
setup margin of repair, and repair added 5,087 buffers.

From release 2.2 on, sign-off leaves ``scan_en`` free in ``scan_shift`` and
times its paths to both clocks there, setup and hold, and the flow holds its
setup paths to 6.0 ns by a maximum delay, 1.0 ns inside the sign-off budget
for the difference in parasitics. Its hold paths are timed in the flow at
both clocks. Releases 2.0 and 2.1 declared its setup paths false in the flow
and held it at 1 in ``scan_shift`` at sign-off, so no check of theirs timed a
path from ``scan_en``, setup or hold. The sign-off of the earlier databases
held it constant in both modes as well. Their flow timed it to ``clk_core``
alone, at the functional period.

Implementation
--------------

The grade is built by ``make grade`` from the patched RTL of release 1.1,
with no RTL change of its own, since the routed timing met 833 ps without
one. Synthesis at 833 ps on the updated kit, with its banned cells left out,
gives 79,260 cells (16,789 registers, 14,716 um2). The layout takes the
frozen database's stages, outline, macro places and power grid, with the
M9 stripes as released. Every signal pin is copied from release 1.1's DEF
and fixed, so the pins, their order and the ports equal release 1.1's.
Repair aims at 10 ps of setup slack and 14 ps of hold slack by the flow's
estimate, where the 1.11 GHz flow kept 40 ps of setup for its kit update.
The trials that led to these settings are recorded in the run record "Run
19: the 1.2 GHz grade, from synthesis to a route".

Figures of the grade
--------------------

The figures of the grade's sign-off run (run 20) are listed
below beside those of release 1.1 (run 15).

===================================  ============  ==================================
Figure                               Release 1.1   Release 2.0
===================================  ============  ==================================
Setup slack, SS (ps)                 +39.8         +36.3
Setup slack, TT (ps)                 +213.2        +158.5
Setup slack, FF (ps)                 +275.9        +199.3
Hold slack, SS (ps)                  +27.9         +32.0
Hold slack, TT (ps)                  +22.7         +18.6
Hold slack, FF (ps)                  +10.6         +9.5
Utilization (cells, taps, macros)    65.49%        65.21%
SLVT share of cells                  6.2%          3.8%
Port-register offset, SS (ps)        37.2          21.5
Static IR drop, ``VDD``              2.75%         2.87%
Power at the workload, TT (mW)       104.2         109.2
Drained stores per 1,000 cycles      1000          1000
Forwarding latency (cycles)          5             5
Drain with a flush per 1,000 cycles  1000          1000
Worst cycles from flush to ready     42            44
Testbench runs passing               12 of 12      12 of 12
Coverage, lines and branches         100%, 100%    100%, 100%
Mutants caught, all and control      29/30, 17/20  29/30, 17/20
Faults of release 1.1 caught         17 of 17      17 of 17
===================================  ============  ==================================

The slack, clock, drop and power figures are from the sign-off run, the
utilization from the floorplan check on the routed DEF and the SLVT share
from the routed-design check. The testbench figures at 833 ps are those of
the testbench patch with the fix of finding G6 of the Oatmeal-STB design review
(run 21), whose core clock is exactly 833 ps from run 23 (416 ps high, 417
ps low; before, two rounded halves gave 834 ps): the flush figures from its
recorded bench run, and the runs, coverage, mutants and faults from the
release run of the grade (run 23). Run 20's testbench patch failed its
``test=flush_cases`` run at 833 ps on a bound of the testbench itself, and
these figures were then not measured.

Release 2.1
===========

Release 2.1 changes the combine timeout that a core reset sets, from 64 to
32 cycles, by a metal-only ECO. It is built in two steps. The 2.1 base is
the grade of release 2.0 laid out again with groups of spare cells spread
over the core, with release 2.0's function. Release 2.1 is then the ECO on
the routed base, which builds the new reset value from spare gates and
changes wiring alone. Both databases keep the grade's targets at 833 ps
(section `Targets`_) and release 2.0's outline, pins, pin order, ports,
macro places and power grid.

The change is an RTL patch of its own, applied with the testbench patch of
the release to copies of the patched sources of release 1.1, which was
built on release 1.0. The frozen sources and both flush patches stay as
released.

Timeout after a core reset
--------------------------

A core reset, alone or together with the L2 reset, sets T to 32 cycles. In
releases up to 2.0 it set T to 64. An L2 reset alone leaves T as it was,
because it does not reset the core domain. The configuration registers are
reset by the core domain's internal reset, which is the synchronized core
reset or the joint clear request, and that request is raised only during a
core reset (section `Both together`_). A configuration packet still writes
T from ``data[15:8]``, with 0 selecting 256, and a core reset still sets W0
and W1 to 4. The reset values are stated in the Oatmeal-STB interface,
section Configuration packets.

The change shortens the default wait for partial lines from tiles whose
firmware never writes T. Such a line now closes 32 cycles after the grant
that opened it, unless it fills or a flush closes it first, where it closed
after 64. It therefore reaches write-out and leaves for the L2 about 32 core
cycles (26.7 ns at 833 ps) sooner. Write-out and the crossing take as long
as before, so the time from the opening store to the L2 falls by those 32
cycles and is not halved. A tile whose firmware writes T sees no change
after its first write.

The timeout register (``u_combine.timeout_q``, 9 bits) is reset
synchronously, so its reset value is logic in front of its flops. For 64
the reset sets bit 6 and clears bit 5, and for 32 it sets bit 5 and clears
bit 6. The ECO exchanges that logic on the two bits and builds it from
spare gates. The other seven bits are cleared by the reset in both
releases.

Spare-cell groups
-----------------

The spare cells stand in groups of 13, each group set on one row.
Every group holds the cells below, with the use that each is kept for.

==================  =====  =================================================
Cell                Count  Use
==================  =====  =================================================
INVx2               2      Polarity, small buffering
BUFx2               2      Hold or slew fix on a rewired net
NAND2x1             2      General logic
NOR2x1              2      General logic
AOI22x1             1      Two-level logic in one cell
OAI22x1             1      Two-level logic in one cell
XOR2x1              1      Compare and parity fixes
SDFHx1              1      A new state bit, the scan swap's flop
TIELOx1             1      Low level for the group's unused inputs
==================  =====  =================================================

The groups are placed on a regular grid over the core. A grid point that
falls on a macro or its halo moves to the nearest channel or gap between
macros. Every standard cell must lie within 25 um (Manhattan distance) of
a group's centre, and the count is the smallest that meets this rule. A
script measures the distance over every cell of the placed base.

On a core without macros, an *m* by *n* grid leaves a worst distance of
half its column pitch plus half its row pitch. The smallest grid that
meets the rule is set out below. The macro rows move grid points into the
channels, so the base takes more groups than this bound.

=============================================  ==================
Quantity                                       Value
=============================================  ==================
Core, 207.792 x 128.250 um                     26,649 um2
Grid, 9 columns by 5 rows                      23.09 x 25.65 um
Worst distance, 11.54 + 12.83 um               24.37 um
Groups, 9 x 5                                  45
Spare area, 45 x 1.487 um2                     66.9 um2 (0.25%)
=============================================  ==================

The spare area may take at most 0.4% of the core area, about 107 um2 or
some 70 groups. Release 2.0 used 65.21% of the core, which leaves 0.79%
under the 66% bar, and the grade's repair trials reached 66.30% (run 19).
The spares therefore take about half of the room, and the rest is kept for
the repair of the new layout.

The spare stage runs after global placement and chooses the grid on the
free rows, where a cell could stand, with 1 um kept for the legalizer, so
its bar is 24 um. The smallest grid that meets it is 10 by 5 (worst 24.0 um
on the rows), and the 7 by 7 grid of 49 groups misses it at 24.5 um. Each
group is set on whole sites of one row, clear of taps, and fixed there,
because an unconnected cell has no pull of its own and the detailed
placer's later passes moved unfixed groups by up to 45 um in a trial. The
routed base (run 24) holds the figures below.

=============================================  ==================
Quantity                                       Value
=============================================  ==================
Groups, 10 x 5                                 50
Spare area, 50 x 1.487 um2                     74.36 um2 (0.279%)
Worst distance, 91,182 standard cells          23.14 um
Utilization (cells, taps, macros)              65.70%
Spare flops on the clk_core chains             50, chains of 1,036 to 1,037
=============================================  ==================

Every input of a spare gate is tied low through the tie cell of its group.
The spare gates are marked ``dont_touch``, so that repair neither resizes
nor removes them. The spare flops are not, because the clock-tree builder
must take them. Each spare flop has its clock pin on ``clk_core`` from its
creation and sits on a leaf that no clock gate drives. It joins the scan
chain of its region with its D input tied, so a spare flop that a fix uses
is already scanned. SDFHx1 has only the QN output, so a fix that needs the
true value takes a spare inverter as well.

A spare flop on ``clk_l2`` is out of reach. A fix that needs a new state
bit in the L2 domain cannot be made in metal, and needs a new layout.

Cost of the spares
------------------

The cost of one group is estimated below from the updated kit's TT Liberty
of the LVT cells, the flow's first threshold flavour. The leakage is the
Liberty's state-independent figure, summed over the 13 cells. The totals
are given for the base's 50 groups.

=====================================  ===============  ==============
Quantity                               One group        50 groups
=====================================  ===============  ==============
Cell area                              1.487 um2        74.4 um2
Row length at a 0.27 um row height     5.5 um           275 um
Leakage at TT                          16.2 nW          0.81 uW
Spare flop clock pin                   0.49 fF          24.6 fF
Flops added to the scan chains         1                50
=====================================  ===============  ==============

The leakage is far below the 109.2 mW of the grade's workload. The clock
pins of the spare flops are the only part of the spares that switches in
normal operation. A full scan load grows only as much as the longest chain
does.

Metal-only ECO
--------------

Release 2.1 changes no cell of the base. Every cell keeps its place, master
and orientation, and only the wiring on M1 to M5 and V1 to V4 changes. A
fix therefore costs at most the masks of those layers. The layers are held
as below.

==========  ==========  =============================================
Layers      ECO         Note
==========  ==========  =============================================
M1 to M5    may change  New signal stubs are routed on M2 to M5
V1 to V4    may change  Vias of the new stubs
V5          held        Lies between M5 and M6
M6 to M9    held
V6 to V9    held
==========  ==========  =============================================

The power grid, the pins and the wiring of every net that the ECO does not
tap stay as in the base on every layer. The flow has no metal fill, so no
fill shape needs to be redrawn on the changed layers.

The ECO is a scripted stage on the routed base (``make metal``), in the
order below:

1. The patched RTL is synthesized.
2. Each register's D input is evaluated with the core-domain reset
   asserted and every other register unknown, in the base's netlist and in
   the patched one. The registers whose value differs are the changed
   cone: ``timeout_q[5]`` (0 to 1) and ``timeout_q[6]`` (1 to 0), and no
   other.
3. In the routed base, the two-input gate in front of each such D holds it
   at the old value through one reset input. The new D is the old D
   forced to the new value by that input, which takes an inverter and a
   NAND2 (bit 5) or a NOR2 (bit 6) of the nearest spare group with both
   free.
4. The nets are connected and disconnected in the routed database, and the
   tie connection of every spare input used is released. The old D nets,
   the new nets and the group's tie net are routed again whole, and each
   must have had no wire on a held layer. The reset nets that are tapped
   keep their wiring, which reaches M6 and M7, and gain a stub to the
   nearest of their old pins.
5. In a routing session of its own, read from the edited DEF, every other
   net is made special with its wires as special wires, so that the router
   cannot move them, and the changed nets and stubs are routed on M2 to M5
   alone. Their routes are spliced into the edited DEF.
6. No instance is added, removed, resized or moved, and the filler cells
   are not placed again.

Equivalence proves the ECO netlist equal to the patched RTL. Release 2.1
has its own sign-off configuration, whose frozen check starts from the
base.

Release 2.2
===========

Release 2.2 mends two faults of release 2.1 and of every database before it.
An L2 reset alone could lose a line that the L2 never received (section
`Each reset alone`_), and no sign-off check timed ``scan_en`` (section `Scan
enable in the layout flow`_). It has release 2.1's function otherwise, T of
32 after a core reset included. Since the L2 domain has no spare flop, the
mend is laid out anew, at the grade's targets (section `Targets`_) and in
release 2.0's outline, pins, pin order, ports, macro places and power grid,
with the 50 spare groups of release 2.1.

The change is a patch pair of its own, ``l2_retire/rtl.patch`` and
``l2_retire/tb.patch``, applied to copies of release 2.1's sources. The
frozen sources and the patches of releases 1.1 and 2.1 stay as released.

Line retirement
---------------

The link passes the line end (``l2_valid`` and ``l2_last`` on the pins)
through three flops that its synchronous reset clears, and moves the read
pointer and its count of started lines from the third, with the reset low.
The three flops add to the 16,789 registers of release 2.1. The cost is three
``clk_l2`` cycles (3.75 ns) of every flush completion that waits for a line,
and one more line ahead of the read pointer, which the 16 slots hold. The
credit counter still counts starts, so the line rate is unchanged.

Layout
------

``make retire`` synthesizes the patched RTL at 833 ps on the updated kit
and lays it out with the stages and settings of the 2.1 base, the spare
stage included (``flow/retire.mk``). The flow reads
``constraints/oatmeal_stb_1g2_flow.sdc`` with ``SCAN_ENABLE_TIMED`` set. The
pins are copied from ``flow/release_2_0_floorplan.def``, which
``scripts/floorplan_def.py`` wrote from release 2.0's routed DEF with its
rows and macro places and the checksum of its power grid, so the layout no
longer needs the ECO of release 1.1. ``make check-retire`` compares the
routed DEF with that file: the outline, 1,771 rows, 16 macro places, 1,227
pins and the power grid are as released.

Synthesis gives 79,225 cells (16,792 registers, 14,706 um2). The routed
block has 91,592 placed cells, 650 of them spare, at 65.39% utilization and
4.7% SLVT. The worst cell lies 23.17 um from its nearest group's centre,
and the groups take 74.36 um2 (0.279% of the core). The scan chains hold
1,036 or 1,037 flops on ``clk_core`` and 221 on ``clk_l2``.
