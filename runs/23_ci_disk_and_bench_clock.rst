=======================================================================
Run 23: CI disk space, kit writes beside a sign-off, exact 833 ps bench
=======================================================================

1. The CI run of commit e8bb371
===============================

The CI run of commit ``e8bb371`` failed with exit code 2 after 1,262 s, in
the grade's final stage (``make[2]: *** [Makefile:169:
build/grade/stamps/final.done] Error 2``). The stage writes its output to
``build/final.log`` and ``build/stream.log`` of the grade's build folder,
and the CI output held no line of either, so the cause was not read from
a log. Alone on a fresh clone (commit ``ab7b15e``), the same checks had
passed and left an 11 GB build folder. At 02:25, after the CI run, the
machine's disk, which CI shares, had 9.1 GB free, because old build
folders were still kept under ``/var/cache/oatmeal-stb``. The grade's
final database and stream are among the last and largest files that the
checks write. A full disk is therefore the likely cause, but it was not
seen directly.

Changes:

* 58 GB of old build folders were deleted: the timing clone of run 22's
  CI trial, the sign-off outputs of run 22's clean clone, and the
  sampled-DRC seed folders of runs 17 and 20. The disk then had 67 GB
  free. The records of those runs are in ``runs/``.
* ``scripts/check.sh`` stops at its start when ``build/`` has less than
  ``CHECK_MIN_FREE_GB`` (20) GB free, and also when the free space can't
  be read. With ``CHECK_MIN_FREE_GB=100000`` it stopped with exit code 1:
  ``check: build/ has 66 GB free, under the 100000 GB that the checks
  need``.
* In the Makefile, a failing stage now prints its name and exit code, the
  last 30 lines of its log and the build disk's free space. A stand-in
  stage that wrote one line and exited 3 printed all three, and make
  failed.

CI trials, each on a fresh clone with an empty build folder and an empty
HOME:

* Commit ``cf0d77d`` (both changes), from 02:31, beside section 2's
  sign-off on 2 cores with its kit-update loop and section 3's first
  bench run on 4 cores: passed in 1,649 s (27 min 29 s).
* Commit ``78a357e`` (this run's records), from 04:49, alone: passed in
  1,526 s (25 min 26 s); ``checks passed after 1523 s``.

2. Kit writes beside a sign-off
===============================

Run 18 made the kit update write only the files whose content changes, but
it ran no sign-off beside a kit-writing target. Here ``signoff run
signoff/oatmeal_stb_flush.toml --only power,ir -j 2`` ran on release 1.1
(the release build, commit ``cf0d77d``). Beside it, a loop called ``make
kit-update`` every 5 seconds or so, seven calls in all, and the third round
also ran ``make handoff-flush``. That target read the kit and wrote release
1.1's views.

Every ``make kit-update`` call exited 0, and ``make handoff-flush``
exited 0. The sign-off passed both checks:

* ``power``: 104.2 mW, in 729 s.
* ``ir``: 2.7454% on VDD, in 897 s.

The same figures as in runs 15 and 22. The kit folder ``build/kit_update``
was listed before and after with each file's size, modification time and
inode. The two lists were equal, so nothing was written while sign-off
read the kit. Run 16's failure was ``power`` and ``ir`` on a Liberty file
being rewritten beside a hand-off target. It did not recur here.

3. The testbench clock at 833 ps
================================

The testbench delays round to the picosecond (``timescale 1ns/1ps``). With
both half periods at ``core_period / 2.0``, a 0.833 ns period became two
417 ps halves: 834 ps. The testbench patch ``eco/flush/tb.patch``, which
the grade's and release 1.1's testbench runs use, now computes the high
phase as the half period cut to whole picoseconds. The low phase takes the
rest of the period: 416 ps high and 417 ps low at 0.833 ns, and 450 ps each
at 0.9 ns as before. The frozen testbench (``tb/``), which runs only at
900 ps, is unchanged. The new patch was generated the same way as the old
one, from a copy of ``tb/`` in a scratch repository (the old patch,
regenerated this way, came out byte for byte the same). Against the old
patch it differs in the new lines, their context lines, the index line and
the hunk line numbers.

Evidence (commit ``1349c48``):

* ``signoff run signoff/oatmeal_stb_1g2.toml --only lock,design,bench -j
  4``: bench 16 of 16. Then ``--only bench --record``: figures
  ``bench_drain_per_kcycle=1000 bench_fwd_latency_cycles=5
  bench_flush_drain_per_kcycle=1000 bench_flush_ready_cycles=44`` (45
  before). These were written to ``runs/signoff.csv``. Bench MD5
  ``f4fcfd52f2f8699baaa7f91cbbef0122``.
* ``scripts/flush_seeds.sh`` on that bench: 64 of 64 runs pass, seeds 1 to
  32 at 0.833 and 0.9 ns.
* ``scripts/wait_fault.sh`` (5 min 36 s): the faults check passed, and the
  faulty run ended on the wait's own message::

      faulty run: BENCH FAIL ready outputs not high 400 cycles after reset (core cycle 82358, l2 cycle 54884, time 68603848)
      PASS  the wait after a reset fails on tests/cases/flush_wait_turns.patch

  The time is 366 ps short of 82,358 x 833 ps. Run 21's faulty run,
  ``(core cycle 81946, ..., time 68342597)``, was 367 ps short of 81,946 x
  834 ps. So the bench's core period was 833 ps here and 834 ps before.

4. Release runs of the grade and release 1.1
============================================

The testbench patch is an input of the sign-offs of the grade and of
release 1.1. Both ``--release`` runs were therefore made again in the
project's build folder at commit ``1349c48``, one after the other, on 6
cores (``signoff run -j 6 --release``). The layouts did not change: the
grade's DEF MD5 is still ``645590860c977917acce358f2facaef7``.

Release 2.0 (``signoff/oatmeal_stb_1g2.toml``), 03:06 to 03:59::

    PASS  bench        16 of 16 items passed, 1375 s
    PASS  coverage     3 of 3 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  faults       17 of 17 items passed, 924 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_1g2: 31 passed; not applicable: antenna, rebuilt, levels

Its bench item ``clock/clk_core`` reads ``period_ns is 0.833; the runs
applied 0.833 ns``, and power reads the workload at 0.833 ns (109.2 mW).
Coverage is 617 of 617 lines and 229 of 229 branches. Mutants are 29 of 30
(all) and 17 of 20 (control), with the same four survivors as runs 21 and
22. The recorded slack figures equal run 20's (setup +36.3 ps, hold +9.5
ps).

Release 1.1 (``signoff/oatmeal_stb_flush.toml``), 03:59 to 04:48::

    PASS  bench        16 of 16 items passed, 1491 s
    PASS  coverage     3 of 3 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 2024 s
    PASS  faults       17 of 17 items passed, 897 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_flush: 31 passed; not applicable: antenna, rebuilt, levels

Its bench figures at 900 ps did not move (1000; worst 42 cycles from a
flush to its ready), nor did coverage (617 of 617, 229 of 229), mutants
(29 of 30, 17 of 20, the same four survivors) or the recorded slack
(setup +39.8 ps, hold +10.6 ps). The DEF MD5 is still
``fe6cf52afc103f45e060648143929d65``.

5. Not run
==========

* ``make signoff`` was not run again from a clean clone after the
  testbench change. The frozen database and release 1.0 do not read the
  patch, and their sign-offs were not repeated.
* The hand-off views were not written again. They do not read the
  testbench.
* The wait fault was run at 833 ps only, as in run 21, and is not part of
  CI.
