===================================================================
Run 24: release 2.1, the 2.1 base with spare cells and a metal ECO
===================================================================

1. The 2.1 base
===============

``make spare`` runs the grade's stages in ``build/spare`` with
``flow/spare.mk``, whose hook after global placement sets the spare groups
and then stitches the chains. The spare stage writes the core, the rows
and the macro boxes with their halos, and ``flow/spare_grid.py`` tries
every regular grid from the least count that could cover the free rows
(17.5 groups, each covering a 25 um diamond at most), smallest count first,
moving each point that falls on a macro or halo to the nearest place where
a 5.5 um group fits in a row. Its report
(``build/spare/flow/reports/asap7/oatmeal_stb/base/spare_grid.txt``):

::

    groups    grid moved worst (um)  worst at
        49   7 x 7       0      24.50  (31.9, 38.4)
        50  10 x 5      12      24.00  (22.9, 53.4)
    chosen: 50 groups, 10 x 5, worst 24.00 um

The bar in the flow is 24 um, 1 um under the rule, for the legalizer.

The first layout left the groups as placed cells. The detailed placer's
later passes moved them far, since unconnected cells have no pull of their
own: group 05 moved 44.8 um and spread over 49.8 um, and the routed base
failed the distance check at 34.67 um (23.25 um after placement). Each
group is now set on whole sites of one row, clear of taps, and fixed.
Two faults were met on the way and fixed: rows cut by the macros share a
height, so the row is found by x and y, and the layout tool's status for
a fixed cell is FIRM.

==================================  ============  ============  ============
Figure                              Release 2.0   Base, first   2.1 base
==================================  ============  ============  ============
Worst distance, routed              none          34.67 um      23.14 um
Utilization                         65.21%        65.47%        65.70%
Flow setup SS, final                +21.9 ps      +22.7 ps      +24.9 ps
Flow hold FF, final                 +8.2 ps       +13.4 ps      +9.7 ps
==================================  ============  ============  ============

``make check-spares`` on the placed and routed base, with the spare
options of ``scripts/check_floorplan.py``:

::

    pass  spare groups                       50 groups numbered 00 to 49
    pass  spare group distance               worst 23.14 um from _125867_ to group 17, bar 25 um, 91182 cells
    pass  spare area                         74.36 um2, 0.279% of the 26649 um2 core, limit 0.4%
    pass  spare flops on scan chains         50 of 50 in one chain, scan enable from scan_en []
    pass  spare dont_touch                   600 of 600 gates and ties marked, 50 of 50 flops free
    pass  bad case drop rejected: spare group distance worst 44.01 um ...

Each of the nine bad inputs (a region's groups dropped, a group short of a
cell, a spare input on another group's tie, two outputs joined, a spare
flop on ``clk_l2``, off its chain, its scan enable cut, the groups doubled,
dont_touch swapped) was rejected by the check named after it.

2. The function change and its tests
====================================

``eco/metal/rtl.patch`` sets ``timeout_q`` to 32 under the core-domain
reset. ``eco/metal/tb.patch`` sets the reference model's ``TIMEOUT_RESET``
to 32 (the model resets T only with the core state, so an L2 reset alone
keeps it), probes 32 in ``test=config``, and adds six timeout cases, run
with the reset cases as ``test=reset_timeout_cases`` so that the bench
keeps the sign-off's twelve runs. Each case measures a close by the
interface's rule with stores T - 1, T and T + 1 cycles after the opening
store: 32 after a core reset and after both resets (either pin first), T =
100 kept over an L2 reset alone, a line opened in the first cycle after a
reset, a T written in that cycle, and a line in random traffic on both
threads that took stores at ages 31 and 32 and opened a new line at 33.

The planted old value (``tests/faults/metal/timeout_reset_64.patch``) is
caught in release 2.1's sign-off ``faults`` (first by ``test=config``:
"line timeouts not proportional to T"); in a trial, ``timeout_cases``
failed on it too. The protocol models hold no numeric timeout (a timeout
is a free event), and ran again unchanged: all five pass with the state
counts of the models' notes (2,981,921, 699,154, 2,497,811, 1,730,252 and
1,050,956), 13 min 23 s on two threads beside other runs.

3. The metal ECO
================

``make metal`` synthesizes the patched RTL, then ``eco/metal/
reset_changes.py`` evaluates every register's D input with
``u_core_reset.delay2_q`` at 1 and every other register unknown, in the
base's netlist and the patched one:

::

    reset_changes: u_combine.timeout_q[5]$_DFF_P_ _056667_ _118916_ A net6173 0 0 1
    reset_changes: u_combine.timeout_q[6]$_DFF_P_ _056668_ _118917_ B net6146 1 1 0
    reset_changes: 2 of 16789 registers change their reset value

A structural compare of the two netlists' cones had found 5,327
registers different, because synthesis maps the patched RTL anew, so it
was dropped. The edit puts an inverter and a NAND2 (bit 5) or NOR2 (bit 6)
in front of each D:

::

    register                           reset     group   inverter               gate                    distance
    u_combine.timeout_q[5]$_DFF_P_     0 to 1    37      spare_g37_inv0         spare_g37_nand0          10.4 um
    u_combine.timeout_q[6]$_DFF_P_     1 to 0    37      spare_g37_inv1         spare_g37_nor0            6.3 um

The tapped reset nets (``net6146`` and ``net6173``) have wires on M6 and
M7, so they keep their wiring and gain stubs of 3.5 and 2.1 um. The old D
nets, the four new nets and the group's tie net are routed again whole on
M2 to M5 (4.8 to 8.7 um each, none had wire above M3). The routing session
reads the edited DEF and holds 93,797 nets as special wires (2.34 million
shapes); it routed the 7 nets and 2 stubs with 42 marks left, each a
tapped net's kept wire on one of its own pins, which that session alone
leaves unconnected. The stage fails on any other mark.

The ECO's DEF differs from the base's only in the NETS section. Sign-off
``frozen`` with the keep list and held layers of the limits: 14 of 14,
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 10. Equivalence of the ECO netlist
with the patched RTL: EQUIVALENT; of the base's netlist with the patched
RTL: NOT-EQUIVALENT on ``timeout_q[5]`` and ``[6]``, as it must be.

New paths on release 2.1's sign-off extraction (``make metal-paths``):

::

    check  corner  slack ps  startpoint                                     endpoint
    setup  SS         300.9  u_commit0.ready_sampled_q$_DFF_P_/QN           u_combine.timeout_q[6]$_DFF_P_/D
    setup  SS         322.8  u_commit0.ready_sampled_q$_DFF_P_/QN           u_combine.timeout_q[5]$_DFF_P_/D
    hold   FF          78.6  u_core_reset.delay2_q$_DFF_P_/QN               u_combine.timeout_q[6]$_DFF_P_/D
    hold   FF          99.4  u_commit0.data_q[13]$_DFF_P_/QN                u_combine.timeout_q[5]$_DFF_P_/D

4. Sign-off
===========

Both whole sign-offs were recorded (``--record``, 6 cores), one at a time:

==========================  ============  =========  =======  =======  ======  =========
Run                         Verdict       Setup SS   Hold FF  Faults   IR      Time
==========================  ============  =========  =======  =======  ======  =========
2.1 base, layout f5984f4    SIGNOFF PASS  +31.4 ps   +9.2 ps  17 / 17  2.87%   43 min 56 s
Release 2.1, ECO f6f106f    SIGNOFF PASS  +31.4 ps   +9.2 ps  18 / 18  2.87%   47 min 36 s
==========================  ============  =========  =======  =======  ======  =========

Both had coverage 617 of 617 lines and 229 of 229 branches, mutants 29 of
30 and 17 of 20, port registers 22.2 ps from the mean arrival, clock slew
28.8 ps, power 109.5 mW, and 0 DRC violations in the 62 windows drawn.
The FF hold path is a spare flop's scan output into its chain's next flop.
A first record run of the base was stopped when the groups had to be
fixed, and wrote no record.

The views of both (``make handoff-spare``, ``handoff-metal``) pass ``make
check-views`` against their sign-off runs, with both bad cases rejected.
The first view run of release 2.1 started before its sign-off had written
its report, so its models were timed on the ECO's own single extraction,
and the check failed by up to 24.5 ps (``l1_addr[10]``). Run again after
the sign-off, it passed.

The CI trial's clone (commit ``85a6131``, brought to ``d687c10``, whose changes are documents and make targets) then ran ``make signoff-spare``, ``make signoff-metal``, ``make signoff-views SIGNOFF_VIEWS="spare metal"`` and ``make checksums`` one after the other. Each rebuilt nothing that the trial had built but release 2.0, which the base's frozen check starts from.

==============================  ============  ==========  =============
Target                          Verdict       Checks      Time
==============================  ============  ==========  =============
``make signoff-spare``          SIGNOFF PASS  31, record  4,006 s
``make signoff-metal``          SIGNOFF PASS  31, record  4,217 s
==============================  ============  ==========  =============

The views of both passed ``make check-views`` with both bad cases rejected, and ``make checksums`` matched the 12 DEFs and netlists of the README and rejected a copy with one digit changed.

DRC seeds 1 to 3 on release 2.1 (``--only drc --seed N -j 2``) passed with no violation (1,341, 1,409 and 1,404 s); seed 4 was stopped to give the release run its cores. With the recorded run they drew all three windows whose shapes changed (``c15r09`` and ``c16r10`` in the recorded run, ``c15r09`` and ``c16r09`` in the seeds), as ``scripts/eco_windows.py`` counts them; ``c15r11``, ``c16r11`` and ``c15r12``, which hold only unchanged parts of the tapped nets, were never drawn.

5. CI
=====

``scripts/check.sh`` now builds the 2.1 base (``make check-base``, with
the spare checks and their bad inputs) and release 2.1 (``make
check-metal``) where it built the grade, and runs the equivalence of both
and release 2.1's sign-off ``frozen`` as background lanes. The grade's own
layout stays in ``make signoff-grade``. Alone on a fresh clone of commit
``85a6131``, with an empty build folder and an empty HOME, ``.ci/run``
passed in 1,839 s (30 min 39 s), against 1,526 s in run 23:

::

    layout lane done after 1632 s
    ---- lane metal_equivalence, exit 0, done by 1673 s
    ---- lane metal_frozen, exit 0, done by 1837 s
    checks passed after 1837 s

The frozen check starts only after ``make check-metal`` and ends the run,
205 s later. The build folder held 14 GB. Every DEF and netlist that the
trial built, from the frozen database to release 2.1, had the MD5 that the
README gives.

6. The wait fault
=================

``tests/cases/flush_wait_turns.patch`` is now armed at each fall of
``rst_core_n`` when both load ports present a request, which in
``test=flush_cases`` only the random rounds of ``test_flush_at_reset`` do
(a probe bench read the ports at every fall: falls 1 to 22 with both idle,
23 to 26 with both presenting, at 0.833 and 0.9 ns). ``scripts/wait_fault.sh``
runs it on the grade's configuration (833 ps) and release 1.1's (900 ps):
both faulty runs end on "ready outputs not high 400 cycles after reset"
(282 s and 266 s at 4 cores). A wrong fault (C1) failed the script at
both periods. It stays out of CI, which it would lengthen by 9 to 10
minutes.

7. Not run
==========

* The ``--release`` sign-offs of the frozen database and release 1.0 from
  a clean clone (last at ``ab7b15e``; their inputs have not changed since),
  and ``make signoff-flush signoff-grade`` from a clean clone.
* DRC seed 4 on release 2.1, stopped to give the release run its cores.
* A staggered spare grid.
