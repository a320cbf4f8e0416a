=========================
Oatmeal-STB design review
=========================

.. sectnum::
   :suffix: .

Scope
=====

The plan of the block was reviewed against the Oatmeal-STB requirements before
design work. Each finding below is a concrete case worked through the plan by
hand, with the fix that the specification now carries. Findings R1 to R11 come
from the first reading. S1 to S6 come from a second reading of the fixed plan,
and none of them rests on a simulation or a run. C1 to C5 come from the review
of the combine flush of release 1.1 (section `Combine flush`_). R1.1-1 to
R1.1-5 come from the review of release 1.1 after its sign-off (section
`Release 1.1`_), and G1 to G5 from the review of the plan of the 1.2 GHz grade
(section `Release 2.0, the 1.2 GHz grade`_).

The last column names the testbench run, protocol model, flow run or project
check that covers each case. Testbench runs are given as ``test=NAME``, the
protocol models are ``model/stb_messages.m`` and ``model/stb_pipeline.m``, and
flow runs are recorded in ``runs/``. A fault is a patch in ``tests/faults/``
that takes the fix out of the RTL. The sign-off configuration plants each one
and requires the testbench to fail with it (section `Planted faults`_).

Findings
========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A granted store leaves the forwarding search when its head pointer
       moves, while it waits for the L1. A load of the same thread then reads
       stale cache bytes.
     - High
     - Separate grant and release pointers. Forwarding searches from release to
       tail, and refill is counted from release.
     - ``test=forward``; fault ``r1_release_pointer``, ``test=backpressure``,
       ``model/stb_pipeline.m``
   * - R2
     - A commit in the cycle of the other thread's last grant records a store
       that has already gone. Both heads then read as younger, and the drain
       stalls or leaves age order.
     - High
     - The age record is taken after the same cycle's grant, with the same
       bypass into the prefetch registers. If neither head reads as older,
       thread 0 is granted and the testbench reports it.
     - ``test=order``; fault ``r2_order_record``, ``model/stb_pipeline.m``
   * - R3
     - With one combining entry free, two back-to-back heads to new lines both
       pass a test made a cycle early, and the second store is lost. Two stores
       to one new line open two lines.
     - High
     - The drainable test sees the same cycle's grant. A match with the line
       being granted counts as open unless that grant closes it, and a new line
       needs two free entries while a grant allocates.
     - ``test=backpressure``; fault ``r3_second_free_entry``
   * - R4
     - A store granted in its line's last cycle before timeout, or the store
       that fills a line on beat 0, is not yet written when write-out reads the
       line.
     - High
     - A grant reserves at once and wins over a timeout. Each line counts
       stores in the drain path and starts write-out only at count zero.
     - ``test=close``; fault ``r4_inflight_count``, ``model/stb_pipeline.m``
   * - R5
     - A core reset in mid-line clears the headers and the write pointer while
       beats are still being sent. A pointer jump flips two Gray bits.
     - High
     - One domain's reset leaves the pointers, synchronizers and headers alone.
       They are cleared only by both resets together.
     - ``test=reset_core``; fault ``r5_core_reset_pointer``, ``test=reset_l2``,
       ``test=reset_both``, ``model/stb_messages.m``
   * - R6
     - A load presented just after reset has no ready to refuse it. A commit in
       the cycle the pin falls is accepted into logic being reset.
     - Medium
     - ``load{p}_ready`` is added. The synchronizers assert with the pin and
       clear the ready flops asynchronously.
     - ``test=reset_pin``, ``test=reset_core``; fault ``r6_ready_clear``
   * - R7
     - The outline was sized at 66% of a 67,000-cell estimate. At the required
       85,000 cells, or with a 10% netlist swing, it reaches 72 to 79% and
       cannot grow.
     - High
     - The floorplan is drawn for 85,000 cells (195 x 122 um). The outline is
       fixed from the largest placed area over trial layouts and a reordered
       synthesis input.
     - ``runs/`` records of synthesis and placement, utilization at RTL freeze
   * - R8
     - An ICGx1 driving an entry's 66 flops gives about 276 ps of clock slew
       against 60 ps, and gated branches can land 84 ps apart.
     - Medium
     - Large gated nets get their own subtree, or a gate drives at most about
       14 flops. Gated-branch skew is budgeted in the 45 ps port window.
     - Sign-off ``clocks``
   * - R9
     - An edge register ahead of the replicated address registers makes
       forwarding take six cycles, with no spare.
     - Medium
     - The pins feed the eight replicas directly, giving five edges.
     - ``test=forward`` (asserts 5); fault ``r9_forward_edges``,
       ``test=workload``
   * - R10
     - The macro Liberty charges every clock edge, so ungated macro clocks put
       about 128 mW of SRAM power into the IR analysis instead of 32 mW.
     - Medium
     - Each macro clock is gated by its enable, and the grid is sized for
       workload activity plus 2 mW per macro.
     - Sign-off ``power`` and ``ir``
   * - R11
     - The port table assumed 60 ps of clock-to-output, so each output's slack
       was about 50 ps too high.
     - Medium
     - Recomputed with 110 ps and the 45 ps port-register window.
     - ``runs/`` placement records (placed timing at SS)
   * - S1
     - A registered ``l1_ready`` reaches the output register one cycle late, so
       a valid/ready L1 port cannot carry one store per cycle.
     - High
     - Early permission. ``l1_ready`` in cycle *n* permits a store in cycle *n*
       + 2, backed by a two-entry skid buffer.
     - ``test=workload``, ``test=backpressure``; fault ``s1_skid_budget``,
       ``test=entry_freed_at_allocation``
   * - S2
     - A line written every cycle never reaches count zero, so it keeps taking
       stores and never leaves.
     - High
     - A line becomes closing at once on fill or timeout and takes no further
       store.
     - ``test=close``; fault ``s2_close_at_once``, ``model/stb_pipeline.m``
   * - S3
     - Briefly overlapping resets can clear one crossing pointer but not the
       other, so the L2 link sends stale lines.
     - High
     - Joint-clear handshake decided in the core domain only, which clears both
       pointers or neither. The message model then found that the L2 side could
       leave reset before a late request, so a hold level from the core keeps
       it in reset until the core has seen the L2 reset end.
     - ``test=reset_both``, ``test=joint_clear_late_request``; fault
       ``s3_joint_clear``, ``test=joint_clear_slow_core``; fault
       ``s3_clear_hold``, ``model/stb_messages.m``
   * - S4
     - An asynchronously asserted reset that reaches D-pin logic near a clock
       edge can tear a Gray pointer that the reset must keep.
     - High
     - Synchronous resets and pointer gating come from a copy of the reset
       passed through two more flops.
     - ``test=reset_core``, ``test=reset_l2``, ``test=reset_pin``,
       ``test=reset_release_cycle``; fault ``s4_reset_copy``, sign-off
       ``clocks``
   * - S5
     - The refusal count restarts when the combining buffer fills, so a thread
       can be refused in 16 slots while its head is drainable.
     - Medium
     - The count rises only on grants that refuse a drainable head, holds while
       the head is not drainable and clears when the thread is granted.
     - ``test=order``; fault ``s5_refusal_count``
   * - S6
     - The fixed outline leaves no room for the cell growth of the late kit
       update.
     - High
     - The outline is sized from the largest placed area after the kit update
       and its repair are applied to the trial layouts.
     - ``make kit-trial`` on run 06 (0.5 um2 of growth), outline derivation
       in the specification, section Floorplan

Planted faults
==============

Each fault below was planted by ``signoff run signoff/oatmeal_stb.toml
--only faults``, and the testbench failed on all 13. A group run stops at its
first failing case, so the table gives the case that failed first, not every
case that would.

=========================  =======  ====================================
Fault                      Finding  First failing case
=========================  =======  ====================================
``r1_release_pointer``     R1       ``test=workload`` (wrong forwarding)
``r2_order_record``        R2       ``test=order``
``r3_second_free_entry``   R3       ``test=random +seed=1`` (stall)
``r4_inflight_count``      R4       ``test=random +seed=1`` (L2 bytes)
``r5_core_reset_pointer``  R5       ``test=reset_core``
``r6_ready_clear``         R6       ``test=reset_core``
``r9_forward_edges``       R9       ``test=workload`` (latency 6)
``s1_skid_budget``         S1       ``test=backpressure``
``s2_close_at_once``       S2       ``test=close``
``s3_joint_clear``         S3       ``test=joint_clear_slow_core``
``s3_clear_hold``          S3       ``test=joint_clear_slow_core``
``s4_reset_copy``          S4       ``test=reset_release_cycle``
``s5_refusal_count``       S5       ``test=order``
=========================  =======  ====================================

Removing the in-flight count of R4 alone changes no output, because the
cycle between a line's close and its entry into the write-out order already
keeps every read behind the line's last write. The ``r4_inflight_count``
patch therefore also lets a line enter the order at the edge it closes, as its
header says. With ``s1_skid_budget`` the workload run still passes its own
checks at 500 stores per 1,000 cycles, so the backpressure case is what
fails. The sign-off goal on the drain rate (at least 990) would fail too, but
no fault run judged it. The findings R7, R8, R10, R11 and S6 are
fixed in the floorplan, clock tree, power grid or constraints, and have no
fault.

Combine flush
=============

The change that adds the combine flush in release 1.1 was reviewed once,
against the Oatmeal-STB requirements, the plan, this review and the release
1.0 specification, apart from its writing. The review hunted failures in
ordinary operation, at limits and resets, and against the budgets.
Each finding below is a concrete case, with the fix that the change now
carries. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With no L2 credit, 16 lines wait in the FIFO when a flush closes two
       open lines behind them. No port shows when the lines have reached the
       L2, so a power-down soon after loses them, and the flush misses its
       purpose.
     - High
     - ``commit{t}_ready`` of the flushing thread stays low from *n* + 2 until
       every line closing in *f* + 1 has left on the L2 link. Up to 32 lines
       ahead alias a 5-bit compare, so the lines are counted first and the
       pointers compared only once every flushed line is in the FIFO.
     - ``test=flush_completion_full``, ``test=flush_completion_empty`` and
       ``test=flush_without_credit``; fault ``c1_early_completion``
   * - C2
     - Thread 0 flushes every cycle while thread 1 streams stores to one
       line. The lines and FIFO slots fill with lines of two stores, and
       thread 1 drains about 360 stores per 1,000 cycles, where the planned
       test expected the drain rate to hold.
     - Medium
     - The completion hold of C1 keeps a thread from flushing again before
       its lines have left. The interface states that a flush costs drain
       throughput, and the test runs past the fill.
     - ``test=flush_while_streaming`` and ``test=workload_flush``; fault
       ``c2_repeat_flush``
   * - C3
     - Two stores to one line commit in cycles 10 and 11, and a flush is
       accepted in cycle 12. With ``l1_ready`` toggling, the second store
       leaves the L1 port in cycle 19, which fits a grant in any of cycles 13
       to 16, so it may be in the flushed line or in a new one. The outcome
       was stated by grant cycle and entry index, which the ports do not
       show.
     - Medium
     - The outcome is stated at the ports. A store committed after *n* is
       never in a flushed line, and a store on the L1 port by *n* + 4 is in a
       flushed or earlier line. Either is allowed in between, and the order
       of one flush's lines is free.
     - The reference model judges every flush case by this rule; fault
       ``c3_late_flush``
   * - C4
     - A flush in cycle *f* while the grant of *f* takes the last free entry
       and the other next head is to a flushed line. Only a testbench case
       would check it, though the requirements ask for the ordering rules
       to be model-checked before the RTL, and the pipeline model found
       ``drain_prefetch_line_closing`` in this very test.
     - Medium
     - Both protocol models take the flush before the RTL patch is written:
       the message model with the close rule and the completion, the
       pipeline model with a flush input that is free in every cycle.
     - The protocol models run by ``make model``: ``model/stb_messages.m``,
       and ``model/stb_pipeline.m`` with a free flush input, whose planted
       fault gives ``flush_next_head_last_entry``, and ``test=flush_next_head_last_entry`` in the
       testbench; fault ``c4_room_test``
   * - C5
     - A flush request flop at E(*n* + 1) would need valid, config, ready,
       mask and reset logic between the pins and that flop, which the port
       rules forbid.
     - Low
     - Decode in *n* + 1 from the registered fields. The flush flag at
       E(*n* + 2) is the new flop, and the flush still acts in *n* + 2.
     - The port-register check, ``scripts/check_port_registers.py``, run by
       ``make check-flush-eco`` on the ECO netlist, with a bad case that
       gates the flush mask pin ahead of its flop

The review found the following sound: a grant in the flush cycle merged and
the next store opening a new line, the line allocated by that grant staying
open, a flush that meets a fill or a timeout, both threads flushing at once
with weight and timeout writes, flushes at each reset, the refusal bound, and
the timing of one more gate on the close and drainability terms.

Release 1.1
===========

Release 1.1, its run records and its documents were reviewed after its
sign-off. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.1-1
     - The sampled DRC deck drew 62 of the die's 308 windows of release 1.1
       with one seed, so windows that the flush ECO changed may never have
       been checked.
     - Medium
     - The deck runs with further seeds until every window that the ECO
       changed has been drawn.
     - Run 17: 16 seeds drew 190 of the 210 changed windows with no
       violation. The other 20, among them ``c19r08`` with new logic, stay
       undrawn and open.
   * - R1.1-2
     - A release run read a half-written Liberty file, because ``make
       kit-update`` beside it wrote the updated kit anew on every call.
     - Medium
     - ``eco/kit_update.py`` writes a file only when its bytes differ, and
       then as a full copy renamed into place.
     - A run record in which two calls leave the kit's files untouched
   * - R1.1-3
     - The views of release 1.1 were checked against run 15 in the working
       build, not in the clean clone of the release run.
     - Medium
     - The clean-clone release run checks the views of release 1.1 as well.
     - Run 22: ``make signoff`` from a clean clone checked the views of
       all four databases, release 1.1's included, against their release
       runs; closed
   * - R1.1-4
     - The record of run 16 named the equivalence tool by its own name
       outside ``tools/``.
     - Low
     - The record now names equivalence only.
     - Fixed in the record of run 16
   * - R1.1-5
     - The interface could be read as T or T + 1 cycles from a line's
       opening store to the last store that merges into it at its timeout.
     - Medium
     - The interface states T, in its section Configuration packets, as the
       RTL's age count gives it.
     - ``test=flush_at_line_timeout`` in the ``test=flush_cases`` run, which
       reports the gap on the L1 port (16 at T = 16, run 15)

Release 2.0, the 1.2 GHz grade
==============================

The plan of the 1.2 GHz grade was reviewed against the Oatmeal-STB
requirements, the plan and change of the earlier releases, this review, and
the specification and run records of release 1.1. Each finding below is a case worked through the plan, with the
fix that the Oatmeal-STB specification now carries in its section Release
2.0, the 1.2 GHz grade. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Utilization could rise in the fixed outline, where 66% leaves only
       about 136 um2 above release 1.1 and a swap to SLVT of an inverter or
       buffer below x2 needs a larger cell.
     - High
     - The 66% stands. The 136 um2 pays for upsizing, buffering and hold
       repair, and area recovered from cells with slack pays for the rest.
     - ``scripts/check_floorplan.py`` through ``make check-final`` on every
       run of the grade, and the run record of the first trial
   * - G2
     - A 42 ps port-register window exceeds 5% of 833 ps, and release 1.1's
       offset of 37.2 ps leaves only 4.4 ps inside 41.6 ps.
     - High
     - The window is 41.6 ps. Useful skew and the clock moves of repair keep
       off the port-register branches, and the offset is read at the first
       clock-tree run.
     - Sign-off ``clocks`` on the grade, and ``scripts/check_routed.sh``
       with a 41.6 ps window at the first clock-tree run
   * - G3
     - The path map was the frozen database's, while release 1.1's commit
       bypass (+39.8 ps) and flush paths (+55.8 to +62.5 ps) all miss at
       833 ps.
     - Medium
     - The path map is release 1.1's, and the placement plan names the
       commit bypass and the flush decode and completion paths.
     - Placed and routed timing of the grade, with the worst paths by class
       in its run records
   * - G4
     - The drop scales to about 2.83 to 2.97%, and a stronger grid on M5 to
       M9 would move the M9 power pins and take signal tracks on M5 to M7.
     - Medium
     - The M9 stripes stay as released. M8 is strengthened first, and M5 to
       M7 only where the signal tracks allow. The integration notes give the
       grade's own drop.
     - Sign-off ``ir`` on the grade, and the frozen check of pins
   * - G5
     - Commit, load, forward and L1 delays scaled with the period (333, 375
       and 417 ps) move 27 to 33 ps onto the LSU and L1, whose own delays do
       not shrink.
     - Medium
     - The requirements' 360, 405 and 450 ps stand at 833 ps. The block's
       share is 410 ps at the inputs, 291 ps at the forward outputs and 246
       ps at the L1 outputs, after clock-to-output.
     - Sign-off port budgets on the grade, and the port table at 833 ps of
       the specification, section Release 2.0, the 1.2 GHz grade

The grade's own runs found one more case, in the patched testbench rather
than the design. It is listed below with its fix in the testbench patch.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G6
     - In the random rounds of ``test=flush_at_reset`` the testbench waits
       at most 400 core cycles for all four ready outputs to be high in one
       cycle after a reset, while its traffic keeps sending flushes. Each
       flush holds its thread's commit ready low until up to 32 lines have
       left by the L2 link, about 192 core cycles at 833 ps. With seed 1 at
       833 ps the two threads' flushes overlap through the whole window, and
       the ``test=flush_cases`` run fails there. The design keeps the flush
       rules, and the reference model's own checks pass.
     - Medium
     - None in the design. In ``eco/flush/tb.patch``, each random round
       issues no new flush once the reset pulse is over, and the wait for
       all four readies in one cycle stays as it was. This was chosen over a
       wait that ends once each ready has been high, which the reference
       model already checks, because the wait then still fails a block
       whose readies come up only by turns, flushes still meet every reset,
       and the interface gives a flush's hold of the commit ready no bound
       but the flush rule.
     - Run 21: the old patch fails at 833 ps with seeds 1 and 11, the new
       one passes seeds 1 to 32 at 833 and 900 ps, and a planted fault
       with readies by turns fails the wait (``scripts/wait_fault.sh``);
       run 22: the grade's release run

Release 2.1, spare cells and a metal-only change
================================================

The plan of release 2.1 (section Release 2.1 of the specification) was
reviewed once, by reading, against the requirements and the plans before
it. Its findings, and the findings of the review of release 2.0 that this
release fixes, are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A 20 um rule needs a grid of about 77 points, of which 24 fall on
       the macro rows. Dropping those leaves a cell at the foot of the
       combining pair's channel 37.5 um from a group, and the smallest grid
       on standard-cell area that meets 20 um has 101 groups (0.56% of the
       core), with utilization at 65.77%.
     - High
     - A 25 um rule. Grid points on a macro or halo move to the nearest
       channel or gap, the count is the smallest regular grid that meets
       the rule on the placed base, and the spare area is at most 0.4%.
     - ``make check-spares`` on the placed and routed base (50 groups,
       worst 23.14 um, 74.36 um2 or 0.279%, utilization 65.70%), with a
       bad input for each check (a region's groups dropped: 44.01 um);
       run 24
   * - M2
     - The stitcher traces every scan flop's clock pin to a port, so a
       spare flop with an open clock pin stops it.
     - Medium
     - Each spare flop's clock pin is on ``clk_core`` when it is created,
       and the tree builder puts it on a leaf that no gate drives.
     - Scan stitch of the base (17 chains, 1,036 to 1,037 flops), scan
       shift through every chain of the base and of release 2.1, the
       spare check of flop clocks and chains; sign-off ``clocks`` (run 24)
   * - M3
     - An L2 reset alone does not reset the core domain, so a testbench
       that writes T = 100, pulses ``rst_l2_n`` alone and expects 32 fails
       on correct RTL.
     - Medium
     - The testbench expects 32 after a core reset and after both resets
       together, and the previous value after an L2 reset alone.
     - ``test=reset_timeout_cases`` (``timeout_core_reset``,
       ``timeout_joint_reset``, ``timeout_l2_reset``); the planted old value
       (``tests/faults/metal/timeout_reset_64.patch``) fails it in sign-off
       ``faults``
   * - M4
     - CI takes about 25 minutes alone, and another full layout with its
       ECO and equivalence brings it to 32 to 35 minutes.
     - Medium
     - The grade's own routing leaves CI, since the base runs the same flow
       there, and ``make signoff-grade`` keeps it. The equivalence runs of
       the base and release 2.1 run beside the layout.
     - CI timed alone on a clean clone, in the tools notes (run 24)
   * - M5
     - The ECO taps nets whose base wiring uses M6 or M7. Routing such a net
       again whole changes M6 and V5 and fails the held layers.
     - Medium
     - Every tapped net keeps its old wiring and gains a stub. The stubs and
       changed nets are routed on M2 to M5 in a session in which every
       other net is a special net with special wires.
     - Sign-off ``frozen`` with the specification's keep list and held
       layers: 0 cells added, removed, resized or moved, 10 nets rerouted,
       no change on M6 to M9 or V5 to V9 (run 24)
   * - M6
     - Wording: the new value does not halve the time to the L2, the reset
       value is stated in the interface's section Configuration packets,
       and release 1.1 was built on release 1.0.
     - Low
     - Corrected in the plan.
     - Specification, section Release 2.1
   * - R2.0-1
     - The README had grown to 281 lines, most of it release history and a
       long list of open items.
     - Low
     - The README keeps the design, one picture, the targets by release,
       the current release with its commit, run and checksums, the open
       items in short and the build. The history and the full open-item
       list are in the release notes.
     - ``README.md``, ``doc/release_notes.rst``
   * - R2.0-2
     - ``make signoff`` last ran from a clean clone at ``ab7b15e``. The
       testbench patch changed at ``1349c48``, after which the release runs
       of releases 1.1 and 2.0 were made in the working build only.
     - Medium
     - A clean-checkout run of ``make signoff`` with release 2.1, and
       ``make signoff-flush signoff-grade`` from the same clone.
     - Run 24: from a clean clone, ``make signoff-spare signoff-metal``, views and ``make checksums`` pass. Open: the frozen and release 1.0 sign-offs and ``make signoff-flush signoff-grade`` were not run from it
   * - R2.0-3
     - The planted wait fault acted from the 24th core reset, a count that a
       change to the order of ``test=flush_cases`` moves, and ran at 833 ps
       only, outside CI.
     - Low
     - The fault is armed by both load ports presenting at a core reset,
       which only the random rounds of ``test_flush_at_reset`` do, and
       ``scripts/wait_fault.sh`` runs it at 833 and 900 ps. It stays out of
       CI, whose aim of about 30 minutes it would pass by 9 to 10 minutes.
     - ``scripts/wait_fault.sh``: both periods fail on the wait's own
       message (282 s and 266 s at 4 cores); a wrong fault is rejected

Release 2.2, line retirement and the scan enable
================================================

Two faults of the delivered releases, found after release 2.1, are mended by
release 2.2 (Oatmeal-STB specification, section Release 2.2). They are listed
below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An L2 reset alone in mid-traffic: the link retired a line in the
       cycle of its fourth beat, whatever ``rst_l2_n``, while its
       synchronous reset acted two or three ``clk_l2`` edges after the fall.
       A line whose fourth beat was in cycles *n* to *n* + 2 was lost,
       with every store merged into it, and a pending flush completed on
       it. The testbench's L2 took beats sampled while its reset pin was
       low, so no test saw it.
     - High
     - The line is retired three edges after the L2 samples its fourth
       beat, and only if the L2 side's synchronous reset is not seen by
       then (``l2_retire/rtl.patch``). The testbench's L2 takes no beat
       sampled with ``rst_l2_n`` low, and a new case drops the L2 reset in
       each cycle of a line's beats and the three after
       (``l2_retire/tb.patch``).
     - ``l2_reset_each_beat`` in ``test=protocol_findings``: fails on
       release 2.1's RTL at 833 and 900 ps and passes on release 2.2 (28
       positions); the fault ``retire_at_fourth_beat`` is caught (run 25)
   * - L2
     - ``scan_en`` was held constant by case analysis in both sign-off
       modes, so no check timed a path from it, and the grade's flow
       declared its setup false with a reason that was untrue.
     - Medium
     - Release 2.2's constraints leave it free in ``scan_shift`` with its
       3.0 ns budget to both clocks, and its flow holds its setup paths to
       6.0 ns (``SCAN_ENABLE_TIMED``).
     - Sign-off ``slack`` in ``scan_shift`` with ``scan_en`` free: setup
       +4,675.8 ps at SS, hold +48.8 ps at FF (run 25, ``make
       scan-enable-report``)
   * - L3
     - An L2 reset whose pin falls within 3 ``clk_core`` cycles less one
       ``clk_l2`` cycle after ``rst_core_n`` rises may be taken as joint,
       because the core's reset copy is still high when the L2 reset state
       reaches it, and then empties the FIFO that an L2 reset alone keeps.
     - Low
     - No change. Both pointers are still cleared together, so no line is
       torn, and the interface states the window (row L2 reset alone).
     - Reading of ``oatmeal_stb_reset_control.sv``, and a simulation of
       the reset modules alone that saw it at 0.05 ns after the rise
