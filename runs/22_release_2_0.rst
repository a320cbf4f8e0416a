=====================================================================
Run 22: make signoff from a clean checkout, releases 1.1 and 2.0
=====================================================================

1. Set-up
=========

A fresh clone of commit ``664b8c7`` (the testbench fix of run 21, with
the grade's recorded bench figures and no pending row) was given an empty
build folder, and ``make signoff`` ran in it from 21:14:39. It rebuilt the
frozen database from the RTL, ran its checks and its ``--release``
sign-off, then the kit-update ECO (release 1.0) with its checks and its
``--release`` sign-off, and the flush ECO (release 1.1) with its checks.

The flush ECO's ``--release`` run was then stopped by the kernel at
22:54:53, out of memory: the Makefile gave ``signoff run`` no core count,
so it took all 15 cores, and one of its processes held 8.6 GB when the
machine's 47 GB ran out. Nothing else ran beside it. The Makefile now runs
each whole sign-off with ``SIGNOFF_JOBS`` cores (6), and its parts are
targets of their own (commit ``ab7b15e``, which changes the Makefile
alone). The same clone was brought to that commit, and the remaining parts
ran from 23:09:44 as::

    make signoff-flush signoff-grade signoff-views

A memory sample every 20 seconds read at most 26.1 GB in use during
these runs (at 23:54, in release 1.1's sign-off). The second call took
128 minutes; the five parts that passed took 3 hours 16 minutes in all. The frozen
database's and release 1.0's sign-offs of the first call ran on all 15
cores.

2. Verdicts
===========

=======================  =========================================  ========  ======
Part                     Verdict                                    Finished  Time
=======================  =========================================  ========  ======
Frozen database          SIGNOFF PASS oatmeal_stb: 30 passed        21:51:59  37 min
Release 1.0              SIGNOFF PASS oatmeal_stb_eco: 30 passed    22:22:49  31 min
Release 1.1, first call  stopped out of memory in its release run   22:54:53  32 min
Release 1.1              SIGNOFF PASS oatmeal_stb_flush: 31 passed  00:07:56  58 min
Release 2.0              SIGNOFF PASS oatmeal_stb_1g2: 31 passed    01:13:02  65 min
Views of all four        make check-views passed, four times        01:18:11  5 min
=======================  =========================================  ========  ======

Every sign-off ran with ``--release``, so no item could stay pending. Each
time includes the part's build and project checks. Not applicable were
``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``levels`` (no
such view or macro), ``frozen`` on the frozen database and ``faults`` on
release 1.0, which lists none. ``record`` passed in each: 17, 18, 20 and
19 figures within 2% of ``runs/signoff.csv``.

The project's checks in the same run passed, each with its bad cases
rejected: ``make check-flow``, ``make equivalence`` (EQUIVALENT),
``make check-own`` (four-state reset check and scan shift through 17
chains), ``make path-report`` on the frozen sign-off's extraction,
``make check-eco``, ``make check-flush-eco``, ``make equivalence-flush``,
``make four-state-flush``, ``make check-grade`` and ``make
equivalence-grade``.

Release 1.1 with the fixed testbench patch: bench 16 of 16, coverage 100%
of lines and branches, mutants 29 of 30 and 17 of 20, faults 17 of 17,
gatesim 24 of 24 and the flush figures of run 15 (worst 42 cycles from a
flush to its ready). Setup +39.8 ps, hold +10.6 ps, port registers 37.2
ps, clock slew 51.9 ps, IR drop 2.75%, 104.2 mW, ECO changes 0.27%, as
recorded in run 15.

Release 2.0 at 833 ps, with nothing pending: bench 16 of 16 (all 12 runs,
``test=flush_cases`` included), coverage 100% of lines and branches,
mutants 29 of 30 and 17 of 20 (the four survivors of run 21), faults 17 of
17 (C1 to C4 included), gatesim 24 of 24 on the synthesized and routed
netlists, frozen outline, pins, pin order and ports of release 1.1, and
the figures of run 20: setup +36.3 ps, hold +9.5 ps (FF), port registers
21.5 ps from the mean (window 41.6 ps), clock skew 35.7 ps, clock slew 29.2
ps, IR drop 2.87%, 109.2 mW, utilization 65.21%, no DRC violation in the
62 windows drawn. The flush figures are run 21's: 1000 drained stores per
1,000 cycles with a flush every 1,000 cycles, worst 45 cycles from a flush
to its ready. The sign-off's lines::

    PASS  bench        16 of 16 items passed, 1532 s
    PASS  gatesim      24 of 24 items passed, 2007 s
    PASS  mutants      2 of 2 items passed, 2273 s
    PASS  faults       17 of 17 items passed, 1134 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_1g2: 31 passed; not applicable: antenna, rebuilt, levels

3. Checksums
============

The eight files against the README's table:

===================================================  ====================================  =====
File                                                 MD5                                   Match
===================================================  ====================================  =====
``build/final/oatmeal_stb.def`` (frozen)             ``b30bd988fa1466559876c5d89724a0dc``  yes
``build/final/oatmeal_stb.v`` (frozen)               ``cea4867067b094af3f0f0f865cd63fab``  yes
``build/eco/oatmeal_stb.def`` (release 1.0)          ``9b0e447caec3c1c9bf63d7c3ddf77c42``  yes
``build/eco/oatmeal_stb.v`` (release 1.0)            ``3af19854f5e3dc8a874de6a4279cf804``  yes
``build/flush/oatmeal_stb.def`` (release 1.1)        ``fe6cf52afc103f45e060648143929d65``  yes
``build/flush/oatmeal_stb.v`` (release 1.1)          ``e4e4c41ec905f9aabc1f4a7b3a6d282d``  yes
``build/grade/final/oatmeal_stb.def`` (release 2.0)  ``645590860c977917acce358f2facaef7``  yes
``build/grade/final/oatmeal_stb.v`` (release 2.0)    ``46fdb1cc0ce3fce1109890e967f9ad84``  yes
===================================================  ====================================  =====

Release 1.1's DEF and netlist are those released, so the testbench patch
did not enter its build, as intended.

4. Views
========

``make signoff-views`` wrote the hand-off views of all four databases
(``make handoff``, one session a corner, on each release run's extraction)
and ``make check-views`` read each set against its release run: pins,
buses, supplies and both modes' constraints agree, and the timing models
are at most 0.6 ps optimistic (frozen, releases 1.0 and 1.1) and 0.2 ps
(release 2.0, ``fwd1_hit[14]`` at SS) against sign-off, within the 5 ps
bound. Both bad cases (a renamed pin, a shifted arc) were rejected in each.
This closes finding R1.1-3 of the design review: the views of release 1.1
were checked in the clean clone against its release run.

The first call's ``make path-report`` ran on the frozen sign-off's
extraction inside ``make signoff``, as the Makefile gives it.

5. Not run
==========

* The run was not one ``make signoff`` call from start to end: the first
  call stopped out of memory in release 1.1's sign-off, and the last three
  parts ran by their own targets on the same clone at a commit that
  changed only the Makefile.
* Sampled DRC ran with each sign-off's own draw of 62 windows; the
  windows never drawn on releases 1.1 and 2.0 (runs 17 and 20) were not
  drawn here either.
