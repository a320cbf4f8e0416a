=================================================
Run 11: setup margin for the kit update
=================================================

1. Cause
========

The specification (section Late kit update) asks the frozen design for
45 ps of setup slack on paths with long M2 to M5 wires. The routed layout of
run 09 had +24.6 ps at SS in sign-off, and 130 functional endpoints below
45 ps. The kit trial on that layout fell from +11.6 ps to -2.2 ps with the
router's own extraction before its repair.

``make path-report`` (``flow/path_report.tcl`` and
``scripts/path_classes.py``) sorted the 100 worst setup endpoints at SS of
that layout by class, on the parasitics that sign-off extracted
(``signoff run ... --only slack,electrical,clocks``). The table below is an
excerpt of its ``summary.txt``. Delays and lengths are means over each class.
Wire delay counts the net arcs only, so the load of the wires appears in the
cell delay.

============================  ====  ==========  ==========  ==========  ==========
Class                         Ends  Worst (ps)  Cell (ps)   Wire (ps)   M2-M5 (um)
============================  ====  ==========  ==========  ==========  ==========
Forwarding compare and pick   74    +24.1       740.5       23.9        104.9
Combining and write-out       15    +27.3       776.6       7.4         66.3
Drain grant loop              6     +33.4       740.2       32.3        142.6
Port paths                    5     +29.5       314.4       42.0        84.9
============================  ====  ==========  ==========  ==========  ==========

Of these paths, 51 run over 100 um on M2 to M5: 42 in forwarding (the load
address compare from ``request_address_q`` to ``lane_hit`` and
``any_cover``, up to 174 um), all 6 of the drain grant loop
(``after_next_q`` to ``next_address_q``, up to 178 um), 2 in combining and 1
port path. The 50 worst hold endpoints at FF are scan inputs, port inputs
and synchronizers with under 1.5% of wire delay, so the update cannot harm
hold.

The worst forwarding path has 17 cells and a launch clock 56 ps later than
its capture clock, and no net on it is above 20 fF. The shortfall is spread
over logic depth and wire load alike, so repair with a setup margin was
tried first, since it works on exactly the endpoints that the update would
break.

2. Trials
=========

Both trials start from the placement of run 09 (unchanged inputs) and redo
the tree, repair, routing and fill at 4 threads. Figures are from
``signoff run signoff/oatmeal_stb.toml --only slack,electrical`` on each
layout, utilization and threshold shares from the flow's final report.

=====================================  ===========  ===========  ===========
Figure                                 Run 09       Trial A      Trial B
=====================================  ===========  ===========  ===========
Setup margin of repair (ps)            0            40           40
Hold margin of repair (ps)             10           10           16
Setup slack, SS (ps)                   +24.6        +66.7        +69.6
Endpoints below 45 ps, SS              130          0            0
Hold slack, SS (ps)                    +30.2        +22.2        +22.2
Hold slack, FF (ps)                    +10.2        +5.1         +8.0
Utilization                            65.11%       65.13%       65.37%
SLVT share of cells                    1.9%         7.3%         7.4%
Flow setup at global route, SS (ps)    +14.4        +47.6        not read
=====================================  ===========  ===========  ===========

Repair reached the margin mostly by threshold swaps, so area rose by only
0.02 to 0.26 points. The fast-corner hold fell to +5.1 ps in trial A: its
repair left +11.5 ps after global routing, and detailed routing took about
6 ps of it. Trial B raises the hold margin by that much and ends at +8.0 ps.
Trial B's settings went into ``flow/config.mk``. A rebuild at the pinned
thread count is the frozen database of run 12.

The trial layout of B also showed a fault of the project's floorplan check.
Repair had used a ``CKINVDCx16`` inverter on a scan net, which the chain
trace did not pass through, so it reported a broken chain. The check now
passes through that cell.

3. Not checked
==============

The trials ran no whole sign-off. Clock checks (port register window,
clock-pin slew) were not judged on them and are judged in run 12. More SLVT
cells raise leakage, and their effect on power and IR drop is judged there
too. The update bans SLVT inverters and buffers below x2, and trial A has
1,113 ``INVx1`` SLVT cells against 186 in run 09, so the ECO has more cells
to replace.
