===================================================================
Run 25: release 2.2, line retirement and the scan enable, laid out
===================================================================

1. Lines lost at an L2 reset alone
==================================

In releases up to 2.1 the L2 link moved the FIFO read pointer in the cycle
of a line's fourth beat (``advance = valid_q && last_q``). Its synchronous
reset follows ``rst_l2_n`` through two plain flops of the reset
synchronizer, so it acts at the third ``clk_l2`` edge after the fall, and
the beats go on meanwhile. The L2 takes no beat that it samples with its
reset pin low, so a line whose fourth beat was in cycles *n* to *n* + 2 of
a fall in cycle *n* was retired and never sent again. Its stores were lost,
and a flush pending across the reset completed on it. The testbench's L2
counted beats in a window after the fall as received, so its case
``l2_reset_beats_before_internal_reset`` passed on the faulty design.

The RTL patch ``l2_retire/rtl.patch`` passes the line end through three
flops that the link's synchronous reset clears, and moves the read pointer
and the count of started lines from the third with the reset low. A line
whose fourth beat is in cycle *m* retires at E(*m* + 4). The retirement is
cancelled when the pin fell before E(*m* + 2), which covers a pin that was
low at the sampling edge E(*m* + 1) even when the synchronizer takes one
edge more. A line whose fourth beat is in cycle *n* - 1 is then sent twice,
as identical copies. A design that waited two edges, as first considered,
would lose a line whose sampling edge falls in the synchronizer's
resolution window.

The testbench patch ``l2_retire/tb.patch`` makes the reference's L2 take no
beat sampled with ``rst_l2_n`` low and allows one identical copy of the line
received in the cycle before the fall only. Its new case
``l2_reset_each_beat`` (group ``test=protocol_findings``) drops the L2 reset
in each of a flushed line's four beat cycles and the three cycles after its
fourth beat, at four phases and lengths of 20 to 60 ns (28 positions). The
case and its group were run on release 2.1's RTL with the patched testbench,
built beside the sign-off in Verilator:

::

    metal l2_reset_each_beat 0.833  BENCH FAIL byte 000060000d80 of the store committed in cycle 366,
        on the L1 port in cycle 404, not on the L2 when commit1_ready returned in cycle 530 after the
        flush of cycle 411
    metal l2_reset_each_beat 0.9    BENCH FAIL byte 000060000d80 of the store committed in cycle 351, ...
    metal protocol_findings  0.833  BENCH FAIL line 000060041100 on the link at an L2 reset (beat 1)
        never arrived whole

On release 2.2 the group passes (sign-off ``bench``, this run):

::

    NOTE l2 reset at each beat: positions run 28, cut lines resent 16, finished lines resent 4,
        flush waits checked 28, lines cut 64

With the corrected L2 receiver, the older case
``l2_reset_beats_before_internal_reset`` fails on release 2.1 too, as the
last line above shows, and on release 2.2 it sees 16 of 16 cut lines sent
again (4 before). A copy of release 2.2's link that retires one edge early
passed every older check and failed only the new case, at both periods
(``position 4 ... not sent again within 400 cycles``). The reference accepts
the line whose fourth beat is in the cycle before the fall with or without
its copy; only the new case requires the copy. The flush workload's worst time from a flush to
its ready rose from 44 to 48 core cycles, the three ``clk_l2`` cycles of the
later retirement.

2. ``scan_en`` timed
====================

Sign-off held ``scan_en`` at 0 in ``func`` and at 1 in ``scan_shift`` by
case analysis, so no check timed a path from it, and the grade's flow
declared its setup paths false. With ``SCAN_ENABLE_TIMED`` set, the
constraints leave it free in ``scan_shift`` with the 3.0 ns port budget
against both clocks, and the grade's flow holds its setup paths to 6.0 ns by
a maximum delay in place of the false path. The reset pins then needed a
``[[crossing]]`` entry for ``scan_shift`` too, which the first crossings run
asked for (4 unlisted crossings, from ``rst_core_n`` and ``rst_l2_n`` into
their own synchronizers).

``make scan-enable-report`` on this run's extraction:

::

    clock    check  corner   slack (ps)
    clk_core setup  slow         4675.8
    clk_core hold   fast           48.8
    clk_l2   setup  slow         5562.8
    clk_l2   hold   fast          292.7
    settle time before the next edge 2324.2 ps

The worst setup path runs from ``scan_en`` through the hold buffers that
the flow put on it for ``func`` into the scan enable of
``u_commit1.data_q[86]``, and arrives 2.16 ns after the port. The tester
must leave 2.4 ns between a change of ``scan_en`` and the next edge
(Oatmeal-STB integration notes, section Scan).

3. Layout
=========

``make retire`` runs the 2.1 base's stages and spare stage on the patched
RTL, with the pins of ``flow/release_2_0_floorplan.def``. The first layout
took 3 min 35 s on 8 threads (synthesis 10 s, placement 43 s, tree 35 s,
global route 25 s, detailed route 21 s). The floorplan file first held no
rows, and the sign-off's frozen check then read the core as the whole die
(``core (was 0.0 0.0 212.112 132.57, is 2.16 2.16 209.952 130.41)``); with
the 1,771 rows of release 2.0 in it, outline, pins, pin order, ports and
the 16 macro places pass.

=====================================  ============  ============
Figure                                 2.1 base      Release 2.2
=====================================  ============  ============
Synthesized cells                      79,260        79,225
Registers                              16,789        16,792
Placed cells                           92,740        91,592
Utilization                            65.70%        65.39%
SLVT share                             4.6%          4.7%
Worst spare distance                   23.14 um      23.17 um
Flow setup SS, final                   +24.9 ps      +26.0 ps
Flow hold FF, final                    +9.7 ps       +12.5 ps
=====================================  ============  ============

``make check-retire`` passes: the spare checks with their nine bad inputs
rejected, the floorplan comparison (outline, rows, macro places, pins and
power grid as released, and a turned macro rejected), the routed checks,
the registered ports and the scan shift through all 17 chains.

4. Sign-off
===========

The first whole run, started with ``--record`` and ``--release`` together,
stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of its own``. The record was then written in a run
of its own on 6 cores (``signoff run signoff/oatmeal_stb_retire.toml -j 6
--record``, 61 minutes):

::

    PASS  slack        48 of 48 items passed, 509 s
    PASS  bench        16 of 16 items passed, 1438 s
    PASS  coverage     3 of 3 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 2188 s
    PASS  faults       19 of 19 items passed, 1196 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oatmeal_stb_retire: 30 passed; not applicable: antenna, rebuilt, levels, record

=====================================  =====================  =====================
Figure                                 Release 2.1            Release 2.2
=====================================  =====================  =====================
Setup, SS                              +31.4 ps               +38.6 ps
Hold, SS / FF                          +24.9 / +9.2 ps        +23.8 / +11.1 ps
``scan_en`` setup SS / hold FF         not timed              +4,675.8 / +48.8 ps
Port registers, SS                     22.2 ps                21.2 ps
Clock-pin slew, TT                     28.8 ps                30.3 ps
IR drop                                2.87%                  2.86%
Power at the workload                  109.5 mW               109.4 mW
Worst cycles from flush to ready       44                     48
Mutants (all / control)                29 of 30 / 17 of 20    29 of 30 / 17 of 20
Faults                                 18 of 18               19 of 19
=====================================  =====================  =====================

The fault ``retire_at_fourth_beat`` was caught by ``test=reset_timeout_cases``
(test ``reset_l2``: ``BENCH FAIL byte 000040000ac0: last L1 value 45, L2
holds nothing``), ahead of the new case's group. Sampled DRC drew 62 of the
308 windows with no violation; the others were not drawn for release 2.2.

5. Release run from a clean clone
=================================

A clean clone of commit ``ad4b198`` ran ``make signoff-retire`` with an empty
build folder and an empty HOME, in 4,000 s. It rebuilt the layout with the
README's checksums (DEF ``ec112e25b9372a9c215c1c054f82b6c0``), passed ``make
check-retire``, ``make equivalence-retire`` (EQUIVALENT) and ``make
four-state-retire`` (4 passed), and the sign-off with ``--release``:

::

    PASS  bench        16 of 16 items passed, 1362 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  faults       19 of 19 items passed, 1218 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_retire: 31 passed; not applicable: antenna, rebuilt, levels

The target's last step, ``make path-report-retire``, then stopped:
``spare_g05_flop is in no unit of the design, so the path has no class``.
``scripts/path_classes.py`` now takes the spare groups as cells of the top,
and the report on the record run's extraction passes, worst setup +38.1 ps
(forwarding compare and pick), with its bad case rejected. ``make
signoff-views SIGNOFF_VIEWS=retire`` in the project's build passes against
the record run: worst optimism 0.4 ps, both bad cases rejected. A CI trial
on a fresh clone of ``ad4b198`` passed in 932 s beside the release run.

6. Not checked
==============

* The testbench's runs take 45 s in all, over the sign-off command's 40 s.
* The views were not judged in the clean clone.

* The sampled DRC drew one seed's 62 windows of the new layout, and no
  other seed was run.
* The new case runs at the two phases and lengths listed, with the L2
  reset falling near four points of the ``clk_l2`` cycle. A fall inside the
  synchronizer's resolution window cannot be simulated, so the third
  retirement flop rests on the derivation in the Oatmeal-STB specification,
  section Each reset alone.
* The message model was not changed. It takes an L2 reset at once, so it
  has no view of the beats between the pin's fall and the link's reset.
