===================================================
Run 09: whole sign-off passes on the frozen outline
===================================================

1. Set-up
=========

``signoff run signoff/oatmeal_stb.toml --record`` on the routed layout of
``make route`` at commit ``dcd64c9``: the layout of run 08 with the last
slew repair after global routing, and the testbench with the protocol-model
cases (ten runs, the reset and finding cases grouped). Both modes, three
corners. The run took 24 minutes.

2. Result
=========

The verdict is ``SIGNOFF PASS``. Selected lines of the report::

    PASS  bench        14 of 14 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  slack        48 of 48 items passed, 345 s
    PASS  drc          3 of 3 items passed, 690 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 44584 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  ir           2 of 2 items passed, 926 s
    PASS  clocks       16 of 16 items passed, 1451 s
    SIGNOFF PASS oatmeal_stb: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv``. The table below compares
the main figures with run 08.

===============================  ============  ============
Figure                           Run 08        Run 09
===============================  ============  ============
Setup slack, SS (ps)             +24.8         +24.6
Hold slack, FF (ps)              +10.2         +10.2
Hold slack, SS (ps)              not read      +30.2
Port register skew (ps)          18.7          18.8
Clock skew (ps)                  29.4          29.3
IR drop                          not read      2.76%
Power (mW)                       103.5         103.5
Mutants, all                     29 of 30      29 of 30
Mutants, control                 15 of 20      15 of 20
Coverage, lines and branches     100%          100%
===============================  ============  ============

3. Not checked or estimated
===========================

The register-file macros have a typical view only, so paths that touch them,
their power and the IR drop are estimates. The kit has no antenna rules and
no LVS deck (sign-off traced the metal to the cell pins). The DRC deck ran on
62 of 308 windows. Six mutants survived (one of 30 in the full draw, five of
20 in the control draw), within the bars. They are listed in the README as
open, to be answered with better tests.
