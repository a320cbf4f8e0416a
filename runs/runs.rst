==========
Run table
==========

The table lists every run that decided something. Setup and hold are the
worst slack at the slow corner (hold also at the fast corner where routed);
placement figures are with ideal clocks. Area is the synthesized cell area
including the macros.

===  ========================  ========  ========  =========  ===========  =======  ======  ==========
Run  Stage reached             WNS (ps)  TNS (ps)  Hold (ps)  GR overflow  DRC      Cells   Area (um2)
===  ========================  ========  ========  =========  ===========  =======  ======  ==========
01   placement                 -183.9    -11,746   not run    not run      not run  80,866  14,829
02   placement                 -74.6     -672      not run    not run      not run  80,707  14,860
03   sign-off, sources only    none      none      none       none         none     none    none
04   placement (drain loop)    -14.9     -27.8     not run    not run      not run  79,068  not read
05   detailed route, sign-off  +29.3     0         +10.2      29 edges     0        78,961  13,357
06   detailed route, sign-off  +23.7     0         +10.2      92 edges     0        78,922  13,473
07a  detailed route            +9.5      0         +7.3       30 edges     0        79,111  14,659
07c  detailed route (dropped)  +11.3     0         +11.3      not read     0        79,111  14,659
08   detailed route, sign-off  +24.8     0         +10.2      45 edges     0        79,111  14,659
09   detailed route, sign-off  +24.6     0         +10.2      45 edges     0        79,111  14,659
10   sampled DRC, seeds        none      none      none       none         0        79,111  14,659
11A  detailed route, timing    +66.7     0         +5.1       149 edges    0        79,111  14,659
11B  detailed route, timing    +69.6     0         +8.0       81 edges     0        79,111  14,659
12   detailed route, sign-off  +69.6     0         +8.0       81 edges     0        79,111  14,659
13   ECO, sign-off             +44.3     0         +10.6      0            0        79,111  14,659
14   release, both sign-offs   +44.3     0         +10.6      0            0        79,111  14,659
15   flush ECO, sign-off       +39.8     0         +10.6      0            0        79,386  14,702
16   release, three sign-offs  +39.8     0         +10.6      0            0        79,386  14,702
18   kit write check           none      none      none       none         none     none    none
19   grade trial 6, routed     +21.9     0         +8.2       40 edges     0        79,260  14,716
20   grade, sign-off           +36.3     0         +9.5       40 edges     0        79,244  14,716
21   grade, testbench fix      none      none      none       none         none     79,244  14,716
22   release, four sign-offs   +36.3     0         +9.5       40 edges     0        79,244  14,716
23   bench clock, 2 sign-offs  +36.3     0         +9.5       40 edges     0        79,244  14,716
24   spare base, metal ECO     +31.4     0         +9.2       not read     0        79,260  14,716
25   release 2.2, sign-off     +38.6     0         +11.1      47 edges     0        79,225  14,706
===  ========================  ========  ========  =========  ===========  =======  ======  ==========

From run 06 on, the overflow is the router's last count of gcell edges over
capacity before detailed routing, read from the global-route log of a
rebuild of the run's commit at 4 threads (commit ``f0c3cd6`` rebuilt this
way gives the 29 edges of run 05). Run 07a was rebuilt from commit
``eb8f92d`` with the outline sizing of its parent and an 18 ps skew bound,
which gives its recorded final figures again, and run 07c can't be rebuilt
because its clock buffer upsizing was never committed. Runs 13 and 14 give
the ECO's incremental global route, which reports an overflow of 76 before
its reroute passes and none after them.

Run 05 is the first whole sign-off (figures from its report: setup_slack_ns
0.02928, hold_slack_ns 0.010214, cell_area_um2 13,357 placed). Its global
route left 29 gcell edges one track over, which the detailed router
resolved with no violation. Records: ``01_first_placement.rst``,
``02_drain_loop.rst``, ``03_first_signoff_function.rst``,
``05_first_whole_signoff.rst``, ``06_signoff_recorded.rst``,
``07_clock_root_and_port_window.rst``, ``08_frozen_outline_signoff.rst``,
``09_signoff_frozen.rst``. Runs 07a and 07c are read from the flow's final
report, runs 08 and 09 from sign-off. From run 07 on, area is the synthesized
area of the RTL with the joint-clear hold. Run 09 is the first that passes the
whole sign-off. The area of runs 05 and 06 is sign-off's placed cell area
without macros, not the synthesized area. Runs 11A and 11B are trials of the repair
margins, read from ``signoff run --only slack,electrical``. Run 12 is the
frozen database, and run 13 the kit-update ECO on it, judged with the
updated kit. Run 14 is ``make signoff`` from a clean checkout, whose
release runs of both configurations pass (figures of the ECO database).
Hold is the worst of SS and FF. Records from run 10 on:
``10_drc_whole_die.rst``, ``11_setup_margin.rst``,
``12_frozen_database.rst``, ``13_kit_update_eco.rst``,
``14_release.rst``. Run 15 is the combine-flush ECO on the release 1.0
database (release 1.1), judged with the updated kit and the patched RTL. Its
cells and area are those of the patched RTL's synthesis, and its overflow
that of the ECO's incremental global route after its reroute passes. Run 16
is ``make signoff``'s steps from a clean clone: the release runs of all three
configurations pass (figures of release 1.1). Records:
``15_combine_flush_eco.rst``, ``16_release_1_1.rst``.

Run 18 checks that the updated kit is written only when it changes. Runs 19
and 20 are the 1.2 GHz grade (release 2.0), laid out anew at 833 ps on the
updated kit: run 19's figures are the flow's final report of trial 6 (the
trials are in its record), and run 20 is the whole sign-off of that layout,
whose only failing checks come from the locked testbench's
``test=flush_cases`` run at 833 ps. Cells and area are synthesis's count of
the grade's netlist (run 20 takes the sign-off's count). Records:
``18_kit_update_writes.rst``, ``19_grade_trials.rst``,
``20_grade_signoff.rst``.

Run 21 is the fix of the testbench's wait after a reset in the flush cases
(design review finding G6): the testbench runs, coverage and mutants of the
grade, with no layout run. Run 22 is ``make signoff`` from a clean clone,
whose release runs of all four configurations pass (figures of release
2.0, the layout of run 20). Records: ``21_flush_wait_fix.rst``,
``22_release_2_0.rst``.

Run 23 finds the likely cause of a failed CI run (a disk with 9.1 GB free
against the checks' 11 GB), runs a sign-off beside repeated kit writes,
and makes the testbench patch's core clock exactly 833 ps; the release runs
of the grade and release 1.1 pass again on unchanged layouts (figures of
release 2.0). Record: ``23_ci_disk_and_bench_clock.rst``.

Run 24 builds release 2.1: the 2.1 base, the grade laid out again with 50
spare groups (worst distance 23.14 um, 0.279% of the core, utilization
65.70%), and the metal-only ECO on it that sets the combine timeout to 32
after a core reset from two spare inverters, a NAND2 and a NOR2, with no
cell added or moved and nothing changed on M6 to M9 or V5 to V9; both are
recorded with SIGNOFF PASS. The wait fault is armed by port activity at a
reset and runs at 833 and 900 ps. Record: ``24_release_2_1.rst``.

Run 25 builds release 2.2: the L2 link retires a line three ``clk_l2``
edges after the L2 samples its fourth beat and only with the L2 side's reset
not seen, so that an L2 reset alone loses no line, and sign-off times
``scan_en`` in scan shift. The testbench's L2 takes no beat sampled in
reset, and its new case fails on release 2.1 and passes on release 2.2. The
layout is new, from synthesis, in release 2.0's committed floorplan with 50
spare groups, and its record run gives SIGNOFF PASS with 30 checks. CI
builds only the frozen database and release 2.2. Record:
``25_release_2_2.rst``.
