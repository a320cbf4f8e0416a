=========================================================
Run 12: the frozen database, whole sign-off
=========================================================

1. Set-up
=========

A clean clone of commit ``9b0d2de`` (the flow with the repair margins of
run 11) was built with ``make route`` at the flow's pinned 8 threads, from an
empty build folder and an empty ``HOME``. Then
``signoff run signoff/oatmeal_stb.toml --record -j 6`` ran on it, with the
outline locked as a goal (``die_area_um2`` at most 28,119.7). The run took
34 minutes.

2. Frozen database
==================

This routed database is frozen, and the kit-update ECO starts from it.
``make route`` rebuilds it identically. The same checksums came out of a
build at 4 threads (trial B of run 11) and of a build at commit ``047ce3e``.

==========================================  ==================================
File                                        MD5
==========================================  ==================================
``build/final/oatmeal_stb.def``             ``b30bd988fa1466559876c5d89724a0dc``
``build/final/oatmeal_stb.v``               ``cea4867067b094af3f0f0f865cd63fab``
==========================================  ==================================

3. Result
=========

The verdict is ``SIGNOFF PASS``. Selected lines of the report::

    PASS  bench        15 of 15 items passed, 690 s
    PASS  slack        48 of 48 items passed, 773 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1568 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 48152 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1801 s
    PASS  clocks       16 of 16 items passed, 2016 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS oatmeal_stb: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The table below compares the main figures with run 09.

===============================  ============  ============
Figure                           Run 09        Run 12
===============================  ============  ============
Setup slack, SS (ps)             +24.6         +69.6
Hold slack, SS (ps)              +30.2         +22.2
Hold slack, FF (ps)              +10.2         +8.0
Port register offset, SS (ps)    18.8          37.5
Clock skew (ps)                  29.3          49.2
Clock-pin slew, TT (ps)          29.6          28.8
IR drop                          2.76%         2.74%
Power (mW)                       103.5         103.7
Placed cell area (um2)           13,463        13,531
Mutants, all                     29 of 30      29 of 30
Mutants, control                 15 of 20      15 of 20
Coverage, lines and branches     100%          100%
===============================  ============  ============

The worst setup path at SS runs from a forwarding lane hit to
``u_forward0.picked_mask_q[2]``. The worst hold path at FF runs from
``u_commit0.data_q[55]`` into the write data of a drain register file. The
port register offset rose to 37.5 ps because setup repair with a margin also
moves clock arrivals a little. It stays inside the 45 ps window that the port
budgets of the specification reserve, and the ``clocks`` check holds it to
45 ps as well.

4. Worst paths by class
=======================

``make path-report PATH_REPORT_SIGNOFF=...`` read this run's extraction. The
table below is an excerpt of its summary, with means over each class.

============================  ====  ==========  ==========  ==========  ==========
Setup class, SS (100 ends)    Ends  Worst (ps)  Cell (ps)   Wire (ps)   M2-M5 (um)
============================  ====  ==========  ==========  ==========  ==========
Combining and write-out       48    +64.2       757.5       4.9         48.4
Forwarding compare and pick   41    +69.5       701.5       24.3        112.5
Drain grant loop              5     +77.5       681.3       29.3        123.9
Port paths                    6     +72.9       260.0       54.4        81.1
============================  ====  ==========  ==========  ==========  ==========

The five worst setup paths of the report all start at
``u_combine.closed_q[3]`` and end at the write-out order registers, with
under 50 um of wire on M2 to M5 each, as listed below.

========  =============================  ===========  ==========  ============
Slack     Endpoint                       Delay (ps)   Wire (ps)   M2-M5 (um)
========  =============================  ===========  ==========  ============
+64.2     ``u_combine.order_q[45]``      770.9        5.7         44.1
+64.3     ``u_combine.order_q[51]``      780.9        4.5         39.6
+65.4     ``u_combine.order_q[4]``       781.9        4.9         36.1
+66.5     ``u_combine.order_q[42]``      780.9        4.9         37.3
+68.2     ``u_combine.order_q[43]``      767.9        2.8         46.1
========  =============================  ===========  ==========  ============

Every setup path with over 100 um on M2 to M5 keeps at least +71.2 ps
(26 forwarding paths up to 164 um, 3 drain paths, 1 port path), so the 45 ps
margin of the specification holds with 26 ps to spare. The 50 worst hold
ends at FF are scan inputs (35, worst +14.3 ps), register-file write data
(10, worst +8.0 ps), synchronizers (3) and port inputs (2). The path report's
own timer reads the worst setup 5 ps below sign-off on the same parasitics.

5. Not checked or estimated
===========================

The register-file macros have a typical view only, so paths that touch them,
their power and the IR drop are estimates. The kit has no antenna rules and
no LVS deck. This run's DRC deck drew 62 of 308 windows. Run 10 lists the
seeded runs on this database and on the layout of run 09. The configuration held no
``[[fault]]`` yet, so the faults check was not applicable here. The release
run of run 14 planted them.
