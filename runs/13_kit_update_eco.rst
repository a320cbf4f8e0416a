===================================================
Run 13: kit-update ECO on the frozen database
===================================================

1. Set-up
=========

``make eco`` ran on the frozen database of run 12 at commit ``047ce3e``, in a
clean clone whose ``make route`` rebuilt that database with the same DEF and
netlist checksums. The stage builds the updated kit (``make kit-update``),
then runs ``eco/eco.tcl`` in three stages: repair, route and final. Repair
reads the updated Liberty and layer RC, bars the removed cells, extracts the
routed layout with the updated rules and reads the parasitics back, replaces
every banned instance, and repairs slew, capacitance, setup (10 ps margin) and
hold (10 ps margin) with the unchanged cells locked. Route runs the
incremental global route, detailed route and fill. Final extracts again and
writes the database, netlist, SPEF, DEF and GDS into ``build/eco/``. The stages
took 37, 11 and 10 s, and the GDS 14 s, at 4 threads.

``signoff run signoff/oatmeal_stb_eco.toml --record -j 6`` at commit
``c7bcc7f`` (the same flow, with the configuration's instance count
corrected) then judged the
ECO database with the updated kit's Liberty and extraction rules at SS, TT and
FF, and the frozen database as the start of ``[frozen]``. It took 30 minutes.

2. Changes
==========

The table below is from the stage's report (``build/eco/eco.rpt``).

==========================================  ==========
Figure                                      Value
==========================================  ==========
Banned instances before                     1,046
Banned instances after                      0
Replaced, ``INVx1`` SLVT by ``INVx1`` LVT   1,046
Resized beyond the replacements             0
Added (one hold buffer, ``BUFx2``)          1
Moved                                       0
Removed                                     0
Instances in the frozen netlist             92,959
Changed beyond the replacements             0.00%
Nets routed again                           1,937
Router violations after the last route      0
==========================================  ==========

Every banned instance was an SLVT ``INVx1``. The LVT cell has the same
footprint, so no neighbour moved. Sign-off's ``frozen`` check found the
outline, pins, pin order, ports and logic unchanged, and counted 1,046 cells
resized (the replacements), 1 added and 0 moved, which is 1.13% of the frozen
instances with the replacements counted (goal ``eco_changed_pct`` at most 8).
``make check-eco`` passed: no banned cell in the final netlist, 0.00%
changed beyond the replacements in both the report and the DEFs, and the
outline, pins and macros unchanged. Each of its checks rejected its bad
input.

3. Timing
=========

The stage's own extraction shows where the slack went, in ps at SS.

================================  ========  ========  ========  ========
Stage                             Setup SS  Hold SS   Setup FF  Hold FF
================================  ========  ========  ========  ========
Frozen, installed kit             +57.1     +23.7     +214.2    +7.3
Frozen, updated kit               +41.0     +27.5     +205.4    +8.8
Banned cells replaced             +27.8     +27.5     +205.4    +8.8
Repaired, placed                  +27.8     +27.5     +205.4    +6.4
ECO, routed and extracted         +26.5     +28.5     +205.7    +12.1
================================  ========  ========  ========  ========

The 12% more capacitance cost 16 ps and the slower replacement inverters
13 ps. Repair found nothing to do for setup and added one hold buffer. The
table below compares the sign-off figures of run 12 (installed kit) with
those of this run (updated kit).

===============================  ============  ============
Figure                           Run 12        Run 13
===============================  ============  ============
Setup slack, SS (ps)             +69.6         +44.3
Setup slack, TT (ps)             +221.1        +213.3
Setup slack, FF (ps)             +283.1        +275.6
Hold slack, SS (ps)              +22.2         +31.1
Hold slack, TT (ps)              +19.7         +22.4
Hold slack, FF (ps)              +8.0          +10.6
Port register offset, SS (ps)    37.5          37.3
Clock skew (ps)                  49.2          50.2
Clock-pin slew, TT (ps)          28.8          29.1
IR drop                          2.74%         2.75%
Power (mW)                       103.7         104.1
===============================  ============  ============

The verdict is ``SIGNOFF PASS``, with 29 checks passed. Selected lines::

    PASS  frozen       5 of 5 items passed, 336 s
    PASS  slack        48 of 48 items passed, 583 s
    PASS  corners      17 of 17 items passed, 584 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  clocks       16 of 16 items passed, 1749 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_eco: 29 passed; not applicable: antenna,
        rebuilt, levels, faults, record

4. Worst paths
==============

``make path-report`` on the ECO database with the updated Liberty and this
run's extraction puts 77 of the 100 worst setup ends at SS in forwarding
(worst +43.5 ps, the load address compare into ``any_cover``), 22 in
combining (+48.7 ps) and 1 in the drain (+54.1 ps). The 59 setup paths with
over 100 um on M2 to M5 keep at least +46.4 ps after the update. The five
worst paths all run from one ``request_address_q`` replica of
``u_forward1`` group 1, with about 100 um of wire on M2 to M5 and 100 um on
M6 and M7.

5. Not checked or estimated
===========================

This run was not a release run (``--release``); that follows in run 14. The
register-file macros have a typical view only, and the updated kit did not
change them, so paths through them, their power and the IR drop are
estimates. The DRC deck drew 62 of 308 windows.
