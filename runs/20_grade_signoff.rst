==========================================
Run 20: sign-off of the 1.2 GHz grade
==========================================

1. Set-up
=========

The layout is trial 6 of run 19, built by ``make grade`` at commit
``302b054`` (DEF MD5 ``645590860c977917acce358f2facaef7``, netlist MD5
``46fdb1cc0ce3fce1109890e967f9ad84``). The same commit rebuilt the frozen
database and releases 1.0 and 1.1 with their released checksums, after the
shared constraints were changed to take the grade's period. The whole
sign-off ran as::

    signoff run signoff/oatmeal_stb_1g2.toml --record -j 6 --out build/signoff/oatmeal_stb_1g2

at commit ``302b054`` with the pending row of the bench run, and took 60
minutes beside other runs. A first whole run on trial 5 was stopped once it
failed ``frozen`` (1,201 pins moved, run 19).

2. Result
=========

The run passed 25 checks and ended ``SIGNOFF FAIL``. Every check of the
layout, timing, logic and DRC passed. The checks that did not pass all
come from one run of the locked testbench::

    OPEN  bench        15 of 16 items passed, 1635 s
            fail run/test=flush_cases: BENCH FAIL ready outputs not high 400 cycles after reset (core cycle 81633, ...)
    ERROR coverage     1 of 2 items passed, 1927 s
            error run: run test=flush_cases of oatmeal_stb_tb does not pass: BENCH FAIL ready outputs not high ...
    ERROR mutants      0 of 1 items passed, 2138 s
    FAIL  gatesim      22 of 24 items passed, 2435 s
            fail synth/test=flush_cases: fails from seed1, seed2, seed3, ones: BENCH FAIL ready outputs not high ...
            fail final/test=flush_cases: fails from seed1, seed2, seed3, ones: BENCH FAIL ready outputs not high ...
    FAIL  faults       13 of 17 items passed, 1107 s
            fail c1_early_completion: no item of bench went from pass to fail
    SIGNOFF FAIL oatmeal_stb_1g2 (not signed off): 25 passed; failed: coverage, mutants, gatesim, faults; open: bench

The netlists fail the run at the same cycle as the RTL, from every start.
Faults C1 to C4 are caught only by that run, so none of them can turn a
passing item into a failing one at 833 ps. The other 13 faults are caught.
Coverage and the mutant draw refuse to start while a run fails on the RTL.
These checks are listed in ``signoff/pending`` from commit ``28eeee5`` on,
with the figures of release 1.1 at 900 ps on the same RTL and testbench
(run 15: coverage 100% of lines and branches, mutants 29 of 30 and 17 of
20, faults C1 to C4 caught).

The main figures of the run are listed below beside release 1.1 (run 15).

=====================================  =======================  =======================
Figure                                 Release 1.1              Run 20
=====================================  =======================  =======================
Setup slack SS / TT / FF (ps)          +39.8 / +213.2 / +275.9  +36.3 / +158.5 / +199.3
Hold slack SS / TT / FF (ps)           +27.9 / +22.7 / +10.6    +32.0 / +18.6 / +9.5
Port registers from the mean, SS (ps)  37.2 (of 45)             21.5 (of 41.6)
Clock skew, all registers (ps)         49.9                     35.7
Clock-pin slew, TT (ps)                51.9                     29.2
Static IR drop, ``VDD``                2.75%                    2.87%
Power on the workload, TT (mW)         104.2                    109.2
Placed cells                           93,194                   91,514
Utilization (cells, taps, macros)      65.49%                   65.21%
SLVT share                             6.2%                     3.8%
Router violations, DRC violations      0, 0                     0, 0
Drained stores per 1,000 cycles        1000                     1000
Forwarding latency (cycles)            5                        5
=====================================  =======================  =======================

The worst setup path at SS runs from ``u_commit0.valid_q`` to
``u_queue1.next_other_q[5]``, the commit-to-prefetch bypass, as in release
1.1. The worst hold path at every corner is ``scan_l2_in`` to the scan
input of ``u_l2_link.data_q[75]``. The pins, pin order, ports and outline
passed ``frozen`` against release 1.1's DEF, and the routed netlist was
proved equal to the synthesized one (``equiv``) and to the patched RTL
(``rtl``).

3. Worst paths by class
=======================

``make path-report-grade`` timed the routed database on the sign-off's
extraction. The worst setup slack at SS by class was::

    crossings and synchronizers           2    36.4
    port paths                            7    40.3
    forwarding compare and pick          67    38.9
    drain grant loop                     11    34.9
    combining and write-out              13    35.4

Every class of release 1.1's path map met 833 ps with synthesis at the
grade's period and repair alone. No class took SLVT beyond 3.8% of cells,
no useful skew was added and no RTL was changed.

4. The failing testbench run
============================

The run fails in the random rounds of ``test=flush_at_reset``, in round 1,
an L2 reset during mixed traffic. The testbench then waits at most 400 core
cycles for all four ready outputs to be high in one cycle (line 739 of the
patched testbench), while its traffic keeps sending flushes (``flush_rate``
10). A signal trace of the RTL, taken in a copy of the testbench with a
monitor added, gave the following:

* The reset pin was low from core cycle 81209 to 81233, and the FIFO came
  out of the reset full, 16 lines ahead of the read pointer.
* Thread 0's flush accepted in cycle 81296 was busy until 81478 (182 cycles,
  31 lines ahead), thread 1's from 81360 to 81544, and thread 0's next from
  81507 past 81633.
* ``commit0_ready`` and ``commit1_ready`` were never high together from
  81233 to 81633, though each was high within 85 cycles, and both load
  readies stayed high.
* The reference model's own checks passed throughout, its reset recovery
  check (each ready high within 300 cycles) included.

The link sends a line every four ``clk_l2`` cycles, 6.0 core cycles at 834
ps (the testbench rounds the half period to 0.417 ns) against 5.6 at 900
ps, and up to 32 lines can stand ahead of a flush. With seed 1, only 0.833
ns fails among 0.80, 0.82, 0.833, 0.84 to 0.90 and 0.95 ns, and seeds 2 to
8 pass at 0.833 and 0.9 ns. In the random rounds the wait took up to 74
cycles at 0.9 ns, 119 at 0.85 and 150 at 0.87. With the wait ended once each
ready has been high, in the copy only, the run passes at 0.833 ns. The
testbench is locked, so the run stays a listed miss (finding G6 of the
design review).

5. Project checks and views
===========================

``make check-grade`` passed on the same layout: no unmatched constraint,
16 macros, every net routed, no router marker in a fresh check, port
registers within 21.6 ps of the mean at SS by the project's script (window
41.6 ps), SLVT 3.8%, no banned cell, all 514 functional inputs straight into
flops, scan shift through all 17 chains (1,033 to 1,034 flops on
``clk_core``, 218 on ``clk_l2``), and each bad case rejected. ``make
equivalence-grade`` proved the routed netlist equal to the patched RTL
(EQUIVALENT, 26 s). ``make handoff-grade`` wrote the views on the run's
extraction, and ``make check-views VIEWS_SOURCE=grade`` passed, with no arc
more than 0.2 ps optimistic and both bad cases rejected.

6. Release run
==============

``signoff run signoff/oatmeal_stb_1g2.toml --release -j 6 --out
build/signoff/oatmeal_stb_1g2_release`` ran on the same layout at commit
``28eeee5``, with run 20's figures in ``runs/signoff.csv``, and took 52
minutes. It ended ``SIGNOFF FAIL oatmeal_stb_1g2 (not signed off): 26
passed; failed: bench, coverage, mutants, gatesim, faults``. ``record``
passed (17 of 17 figures within 2% of run 20). The five failed checks are
the ones listed in ``signoff/pending``, which a release run does not accept,
and each fails on the testbench's ``test=flush_cases`` run alone, as in
section 2.

7. Sampled DRC in seeds
=======================

The whole run's ``drc`` check draws 62 of the die's 308 windows. To reach
at least 250, the check ran alone on the same GDS with seeds 1 to 12, 101
to 106, 201 and 202, four to six at a time with two threads each::

    signoff run signoff/oatmeal_stb_1g2.toml --only drc --seed N -j 2 --out /var/cache/oatmeal-stb/drc_grade/seed_N

A run took 22 to 32 minutes beside the other runs. Seed 13 was stopped
before its end and is not counted. Every run passed with no violation, and
together they drew 263 of the 308 windows. The tables below were written by
``scripts/drc_windows.py`` from the 20 output folders; in the map ``x`` is a
window drawn by some seed and ``.`` one never drawn. The 45 windows never
drawn lie along the die's edges, mostly in the macro rows, and the deck has
not run on them.


Input ``build/grade/final/oatmeal_stb.def``: SHA-256 ``f77977ee68d6f422``.
Input ``build/grade/final/oatmeal_stb.gds``: SHA-256 ``475992c5ad0f7eba``.
Input ``design_1g2.json``: SHA-256 ``763d5c9144890da7``.

Window grid: 22 x 14 windows of 9.6415 x 9.4693 um on the die of 212.112 x 132.57 um. Union: 263 of 308 windows.

====  =====  ===  =====  ==========  =============
Seed  Drawn  New  Union  Violations  Stock markers
====  =====  ===  =====  ==========  =============
1     62     62   62     0           48239
2     62     41   103    0           47656
3     62     29   132    0           50131
4     62     29   161    0           47796
5     62     22   183    0           46541
6     62     15   198    0           46405
7     62     12   210    0           49055
8     62     8    218    0           48526
9     62     10   228    0           45444
10    62     6    234    0           49529
11    62     7    241    0           47745
12    62     4    245    0           48446
101   62     2    247    0           49923
102   62     5    252    0           47105
103   62     2    254    0           47421
104   62     5    259    0           47583
105   62     0    259    0           46478
106   62     2    261    0           48606
201   62     0    261    0           46586
202   62     2    263    0           49427
====  =====  ===  =====  ==========  =============

::

    row  0123456789012345678901
     13  ....xxx..xxxx..xxx.x.x
     12  .xx.xxx..xxxxx.xxxx...
     11  .xxxxxx..xxxxxxxxxxx..
     10  xx.xxxxxxxxxxxxxxxxxxx
      9  xxxxxxxxxxxxxxxxxxxxxx
      8  xxxxxxxxxxxxxxxxxxxxxx
      7  xxxxxxxxxxxxxxxxxxxxxx
      6  xxxxxxxxxxxxxxxxxxxxxx
      5  xxxxxxxxxxxxxxxxxxxxxx
      4  xxxxxxxxxxxxxxxxxxxxxx
      3  xxxxxxxxxxxxxxxxxxxxxx
      2  .xxxxx..xxxxxxxxxxx..x
      1  ..x.xxxx.xxxx.xxxxxxx.
      0  ...xxxxx..xxx...xxx.x.

======  ======  ===  ================  ================
Window  Column  Row  x (um)            y (um)
======  ======  ===  ================  ================
c00r00  0       0    0.00 to 9.64      0.00 to 9.47
c01r00  1       0    9.64 to 19.28     0.00 to 9.47
c02r00  2       0    19.28 to 28.92    0.00 to 9.47
c08r00  8       0    77.13 to 86.77    0.00 to 9.47
c09r00  9       0    86.77 to 96.41    0.00 to 9.47
c13r00  13      0    125.34 to 134.98  0.00 to 9.47
c14r00  14      0    134.98 to 144.62  0.00 to 9.47
c15r00  15      0    144.62 to 154.26  0.00 to 9.47
c19r00  19      0    183.19 to 192.83  0.00 to 9.47
c21r00  21      0    202.47 to 212.11  0.00 to 9.47
c00r01  0       1    0.00 to 9.64      9.47 to 18.94
c01r01  1       1    9.64 to 19.28     9.47 to 18.94
c03r01  3       1    28.92 to 38.57    9.47 to 18.94
c08r01  8       1    77.13 to 86.77    9.47 to 18.94
c13r01  13      1    125.34 to 134.98  9.47 to 18.94
c21r01  21      1    202.47 to 212.11  9.47 to 18.94
c00r02  0       2    0.00 to 9.64      18.94 to 28.41
c06r02  6       2    57.85 to 67.49    18.94 to 28.41
c07r02  7       2    67.49 to 77.13    18.94 to 28.41
c19r02  19      2    183.19 to 192.83  18.94 to 28.41
c20r02  20      2    192.83 to 202.47  18.94 to 28.41
c02r10  2       10   19.28 to 28.92    94.69 to 104.16
c00r11  0       11   0.00 to 9.64      104.16 to 113.63
c07r11  7       11   67.49 to 77.13    104.16 to 113.63
c08r11  8       11   77.13 to 86.77    104.16 to 113.63
c20r11  20      11   192.83 to 202.47  104.16 to 113.63
c21r11  21      11   202.47 to 212.11  104.16 to 113.63
c00r12  0       12   0.00 to 9.64      113.63 to 123.10
c03r12  3       12   28.92 to 38.57    113.63 to 123.10
c07r12  7       12   67.49 to 77.13    113.63 to 123.10
c08r12  8       12   77.13 to 86.77    113.63 to 123.10
c14r12  14      12   134.98 to 144.62  113.63 to 123.10
c19r12  19      12   183.19 to 192.83  113.63 to 123.10
c20r12  20      12   192.83 to 202.47  113.63 to 123.10
c21r12  21      12   202.47 to 212.11  113.63 to 123.10
c00r13  0       13   0.00 to 9.64      123.10 to 132.57
c01r13  1       13   9.64 to 19.28     123.10 to 132.57
c02r13  2       13   19.28 to 28.92    123.10 to 132.57
c03r13  3       13   28.92 to 38.57    123.10 to 132.57
c07r13  7       13   67.49 to 77.13    123.10 to 132.57
c08r13  8       13   77.13 to 86.77    123.10 to 132.57
c13r13  13      13   125.34 to 134.98  123.10 to 132.57
c14r13  14      13   134.98 to 144.62  123.10 to 132.57
c18r13  18      13   173.55 to 183.19  123.10 to 132.57
c20r13  20      13   192.83 to 202.47  123.10 to 132.57
======  ======  ===  ================  ================

No marker lies in a judged rule.

===============  ================
Stock rule       Distinct markers
===============  ================
GATE.ACTIVE.S.4  2
GATE.S.1         110
LIG.LISD.S.7     1296
LIG.S.4-5        16491
LIG.SDT.S.8      8
M1.S.2           16459
M4.S.3           95
M4.S.4           73
M4.S.5           11088
M5.S.5           2750
V0.S.1           535
V1.S.4           48
V2.M3.AUX.2      14012
V4.M5.AUX.2      30829
V5.M6.AUX.2      43853
V6.M7.AUX.2      22499
V7.M8.AUX.2      29248
===============  ================
