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
