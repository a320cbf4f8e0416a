=============================
Oatmeal-STB integration notes
=============================

.. sectnum::
   :suffix: .

Block
=====

Oatmeal-STB is a hardened ASAP7 block of 212.112 x 132.570 um, placed once in
each core tile. It holds 16 ``fakeregfile_64x64`` register-file macros, runs
on two asynchronous clocks (``clk_core`` at 900 ps, ``clk_l2`` at 1250 ps)
and carries 16 scan chains on ``clk_core`` and one on ``clk_l2``. Every port
is registered at the block edge, as specified in the Oatmeal-STB interface,
section Ports. The notes below give what a chip team needs to place, supply,
time and test the block from its hand-off views.

Release
=======

Release 1.1 is the combine-flush ECO database. It adds one function, the
flush of every open write-combining line by configuration mask bit 2, as set
out in the Oatmeal-STB specification, section Combine flush, and the
Oatmeal-STB interface, section Flush. It is a functional ECO on the routed
database of release 1.0, with the updated kit. Outline, pins, pin order,
ports and macros are those of release 1.0, and the pin and LEF views differ
from it in nothing. The flush adds 35 registers and their logic, 250 cells in
all, and one hold buffer, 0.27% of release 1.0's 92,960 instances. Nothing
beyond the new logic is resized or moved.

Release 1.0, its base, is the ECO database of the late kit update, taken on
the frozen routed database of the run record "Run 12: the frozen database,
whole sign-off" as set out in the Oatmeal-STB specification, section Late kit
update. That ECO replaces the 1046 banned instances (INVx1 SLVT by INVx1 LVT)
and adds one hold buffer, 1.13% of the frozen database's 92,959 instances
against the 8% allowed. Release 1.0 stays buildable by ``make eco`` and keeps
its views in ``build/handoff/eco/``.

The whole sign-off of release 1.1 (run 15, configuration
``signoff/oatmeal_stb_flush.toml``) and of release 1.0 (run 13,
``signoff/oatmeal_stb_eco.toml``) pass. Every figure in these notes is of
release 1.1 unless it names another run. The main sign-off figures of the
three databases are listed below.

===================================  ==============  =================  =================
Figure                               Run 12, frozen  Run 13, rel. 1.0   Run 15, rel. 1.1
===================================  ==============  =================  =================
Setup slack, SS (ps)                 +69.6           +44.3              +39.8
Hold slack, SS (ps)                  +22.2           +31.1              +27.9
Hold slack, TT (ps)                  not read        +22.4              +22.7
Hold slack, FF (ps)                  +8.0            +10.6              +10.6
Port register offset, SS (ps)        37.5            37.3               37.2
Clock skew (ps)                      49.2            50.2               49.9
Clock-pin slew, TT (ps)              28.8            29.1               51.9
IR drop                              2.74%           2.75%              2.75%
Power (mW)                           103.7           104.1              104.2
===================================  ==============  =================  =================

Both releases are timed with the updated kit's libraries and extraction.
Their setup slack at SS is lower than the frozen database's because the kit adds 12% to the wire capacitance
of M2 to M5 and because LVT inverters replace the banned SLVT ones. Power
is that of the workload test in ``func`` at TT.

Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is the block for the frequency-optimized part, with
``clk_core`` at 833 ps (1.2 GHz) and ``clk_l2`` unchanged at 1250 ps. It has
release 1.1's function, cycle for cycle, and was laid out anew from
synthesis on the updated kit (Oatmeal-STB specification, section Release
2.0, the 1.2 GHz grade). Its outline, pins, pin order and ports equal
release 1.1's (sign-off ``frozen``, run 20), so the pin and supply sections
below hold for both grades, and the abstracts of both carry the same pins.
Everything inside the outline differs, so no view of one grade serves the
other. The port delays of the Oatmeal-STB interface are absolute and stand
for both grades, and the crossing and reset bound is one core period, 833
ps, in the grade's constraints.

The grade's views are in ``build/handoff/grade/`` and those of release 1.1
in ``build/handoff/flush/`` (section `Files`_). The grade's SDC files give
``clk_core`` a period of 833 ps. Its timing models were written on the extraction of run 20, and ``make check-views``
found no arc more than 0.2 ps optimistic against that run at SS and FF,
with both bad cases rejected. In the clean-clone run of ``make signoff``
(run 22) the views of all four databases were written again on their
release runs' extractions, and none was more than 0.6 ps optimistic (0.2
ps for the grade).

The grade's clocks, read from the clocks group of run 20, are listed below
in the terms of section `Clocks`_. There are 1920 port registers on
``clk_core`` and 188 on ``clk_l2``.

========  ======  ==============  ===========  ==========
Clock     Corner  Insertion (ps)  Offset (ps)  Limit (ps)
========  ======  ==============  ===========  ==========
clk_core  SS               344.1         21.5        41.6
clk_core  TT               246.7         14.9        41.6
clk_core  FF               191.0         10.9        41.6
clk_l2    SS               141.8          4.7        62.5
clk_l2    TT               100.1          3.2        62.5
clk_l2    FF                76.2          2.4        62.5
========  ======  ==============  ===========  ==========

Sign-off reads a clock skew of 35.7 ps over all registers and a largest
register clock slew of 29.2 ps at TT. The static drop of the grade is 2.87%
(20.1 mV) on ``VDD`` and 1.82% on ``VSS``, at 109.2 mW on the workload at
TT (run 20), with the worst point at the same forwarding macro as in
release 1.1. The grid is release 1.1's, M9 stripes included. Drops of
stacked levels share the 3% limit, so at 1.2 GHz the chip grid's drop up to
the M9 pins must stay within 0.13%, against 0.25% for release 1.1.

Release 2.0 is signed off at 833 ps: its release run passed with nothing
pending (run 22), after the testbench patch took up the fix of finding G6
of the Oatmeal-STB design review (run 21).

Release 2.1 and metal fixes
===========================

In release 2.1 a core reset sets the combine timeout T to 32
cycles in it, instead of 64, and that is its only change of function from
release 2.0 (Oatmeal-STB interface, section Configuration packets). A top whose
firmware writes T sees the difference only before its first write. The
release is made in two databases, both at 833 ps with release 2.0's
outline, pins, pin order, ports, macro places and power grid, so the pin
and supply sections below hold for them as well.

* The 2.1 base is release 2.0 laid out again with groups of spare cells.
  Its function is that of release 2.0.
* Release 2.1 is a metal-only ECO on the routed base, which builds the new
  reset value from spare gates.

The same way of working serves any later fix that the spares can carry. A
fix made in metal changes the masks of M1 to M5 and V1 to V4 at most, and
the base layers and the upper metal are reused.

Spare cells
-----------

The base holds 50 groups of 13 spare cells on a 10 by 5 grid over the core,
with every standard cell within 25 um (Manhattan distance) of a group's
centre. Each group has two each of INVx2, BUFx2, NAND2x1 and NOR2x1, and
one each of AOI22x1, OAI22x1, XOR2x1, SDFHx1 and TIELOx1. The
number of groups, their area and their cost are given in the Oatmeal-STB
specification, section Spare-cell groups.

The spare inputs are tied low through the group's tie cell, and the spare
gates are held against repair and removal. Each spare flop is clocked by
``clk_core`` on a leaf that no clock gate drives, and sits on the scan
chain of its region with its D input tied. The scan chains of the base
therefore count the spare flops, and a fix that uses one leaves the chains
and their order as they are. No spare flop is clocked by ``clk_l2``, so a
fix that needs a new register in the L2 domain cannot be made in metal.

Held layers
-----------

A metal fix may change only the wiring on M1 to M5 and V1 to V4. M6 to
M9 and V5 to V9 are held, V5 with them because it lies between M5 and M6,
and every cell keeps its place, master and orientation (Oatmeal-STB
specification, section Metal-only ECO). The flow draws no metal fill, so a
fix needs no fill change on the layers that it touches. The power grid and
the pins stay as in the base on every layer.

Making a metal fix
------------------

A metal fix on the 2.1 base is made in the steps below.

1. The RTL change is written as a patch of its own on the sources of the
   release that it fixes, and the patched RTL is synthesized.
2. The cone that differs from the base netlist is mapped onto spare cells
   of the groups nearest to the flops that it drives. A new state bit
   takes a group's spare flop. Release 2.1's change is a new reset value,
   which ``eco/metal/reset_changes.py`` finds by evaluating every
   register's D input under the core reset in both netlists; the ECO puts
   an inverter and a NAND2 or NOR2 in front of each changed flop.
3. In the routed base, nets are connected and disconnected, and the tie
   connection of every spare input that the cone uses is released.
4. Only the new stubs are routed, on M2 to M5. Every tapped net keeps its
   old wiring, and the held nets are made special wires in the routing
   session.
5. The fixed database must have no instance added, removed, resized or
   moved and no change on the held layers, with the filler cells as
   placed.
6. Equivalence must prove the ECO netlist equal to the patched RTL, and
   the fix must pass a sign-off of its own at 833 ps with the base as the
   start of its frozen check.

A fix whose cone needs more cells than the nearby groups hold, or a
register on ``clk_l2``, cannot be made in metal and needs a new layout.

Pins
====

Pins by edge and layer
----------------------

Every signal pin lies on the die edge, and each group keeps to one edge and
one pair of layers. The table below is generated by ``scripts/pin_table.py``
from the abstract of the release views (``build/handoff/eco/oatmeal_stb.lef``).
The frozen abstract gives the same table, because the ECO moves no pin. Span
is the range of pin centres along the edge, from the die's lower left
corner, and step is the median distance between neighbouring pins on either
layer.

======================  =====  ====  ======  ==================  =========
Group                   Edge   Pins  Layers  Span (um)           Step (um)
======================  =====  ====  ======  ==================  =========
commit0\_, commit1\_    North   386  M5, M7  57.488 to 154.668       0.060
load0\_, load1\_        North   130  M5, M7  4.044 to 208.044        0.068
fwd0\_, fwd1\_          North   294  M5, M7  35.436 to 174.224       0.068
l1\_                    West    189  M4, M6  32.172 to 66.252        0.060
l2\_                    South   187  M5, M7  168.720 to 208.044      0.068
clk_core, rst_core_n    North     2  M5, M7  108.012 to 108.048      0.036
clk_l2, rst_l2_n        South     2  M5, M7  192.396 to 192.400      0.004
scan\_                  East     35  M4, M6  44.304 to 88.336        0.060
======================  =====  ====  ======  ==================  =========

The load and forward pins of port 0 lie west of the commit group and those
of port 1 east of it, so the load and forward rows, which hold both ports,
span the commit group. The abstract marks every signal pin, the clock pins
included, as ``USE SIGNAL``.

Keep-outs
---------

The abstract obstructs M1 to M9 and the threshold implant layers over the
whole outline, so the top routes and places nothing over the block and
reaches every signal pin from outside the edge. The core sits 2.16 um
inside the die on each side (Oatmeal-STB specification, section
Floorplan), and that margin is the block's own keep-out. The top adds
whatever spacing its own router needs at the pin edges.

Clocks
======

Both clocks enter at the pins of the table in section `Pins by edge and
layer`_ and are balanced inside the block. The table below is read from the
clocks group of the release sign-off (run 13), from its ``port_skew`` items
and ``clock_arrival`` figures. The insertion delay is the mean clock arrival
over the registers of the clock. The worst arrival is that of the port
register (the first and last flop of every port) farthest from the mean,
and the offset is its distance from the mean. The
limit is 5% of the period. There are 1921 port registers on ``clk_core`` and
187 on ``clk_l2``. At every corner the worst of them is
``u_commit1.data_q[105]`` on ``clk_core``, later than the mean, and
``u_l2_link.data_q[53]`` on ``clk_l2``, earlier than the mean.

========  ======  ==============  ==================  ===========  ==========
Clock     Corner  Insertion (ps)  Worst arrival (ps)  Offset (ps)  Limit (ps)
========  ======  ==============  ==================  ===========  ==========
clk_core  SS               358.1               395.3         37.3        45.0
clk_core  TT               256.8               287.5         30.7        45.0
clk_core  FF               199.1               225.2         26.1        45.0
clk_l2    SS               146.8               141.3          5.5        62.5
clk_l2    TT               101.9                96.5          5.4        62.5
clk_l2    FF                76.7                71.6          5.2        62.5
========  ======  ==============  ==================  ===========  ==========

The project's own clock script (``scripts/clock_facts.tcl``, run by
``scripts/check_layout_targets.py`` in ``make check-flow``) reads the
installed kit's Liberty and cannot be given the updated kit's, so it does
not time the release. Sign-off gives only the worst port register, not the
earliest and latest of them.

Sign-off reads a clock skew of 50.2 ps over all registers (run 13). Port
budgets are counted from a register at the mean arrival, so a top that
balances its clock to the block pin against the insertion delay above sees
the budgets of the Oatmeal-STB specification, section Port budgets. The
largest register clock slew is 29.1 ps at TT, against a limit of 60 ps
(run 13).

Resets
======

Both reset pins are active low, assert asynchronously and release through a
synchronizer in their own domain. The figures that the top must meet are
listed below, from the Oatmeal-STB specification, section Resets, and the
Oatmeal-STB interface, section Reset behaviour at the ports.

==============  =========  ==================================  ========================================
Pin             Domain     Minimum length                      Release
==============  =========  ==================================  ========================================
``rst_core_n``  clk_core   16 cycles of the slower clock       ready outputs high from cycle *r* + 5,
                           (20 ns)                             or after a joint reset from the fourth
                                                               ``clk_core`` edge after the sixth
                                                               ``clk_l2`` edge after ``rst_l2_n``
                                                               rises if that is later (within 13.25
                                                               ns of that rise)
``rst_l2_n``    clk_l2     16 cycles of the slower clock       L2 side leaves reset about 3 ``clk_l2``
                           (20 ns)                             and 4 ``clk_core`` cycles after its own
                                                               synchronizer releases
==============  =========  ==================================  ========================================

The minimum holds for either reset alone and for both together, at any clock
rate, and it is 20 ns at the functional clocks. Each pin is constrained by a
maximum delay of 900 ps to its synchronizer, with no hold check, and the
timing models carry that bound as a setup arc of the pin against its own
clock. The ready outputs may rise one cycle later (*r* + 6) when the release
falls within the synchronizer's resolution window.

The FIFO pointers have no reset, and only a joint reset clears them. At
power-up both pins must be low together for at least the minimum length, with
both clocks running, or the L2 link sends lines of random address and content.
After an L2 reset the L2 must return no credit for a line that it received
before the reset, because the link restarts with ``L2_LINE_CREDITS`` credits.

The L2 must take no beat that it samples while ``rst_l2_n`` is low. If the pin
falls in ``clk_l2`` cycle *n*, beats can still be on the pins in cycles *n* to
*n* + 2 (*n* + 3 within the synchronizer's resolution window), and the block
sends every line whose fourth beat is in cycle *n* - 1 or later again whole
once the L2 side has left reset, before any later line. The line whose fourth
beat is in cycle *n* - 1 therefore reaches the L2 twice, as identical copies.
The databases before release 2.2 retire a line in the cycle of its fourth
beat, so they lose each line whose fourth beat is in cycles *n* to *n* + 2
(release notes, section Open items).

Scan
====

Scan is mux-D, with every chain in one clock domain. The chains of release
2.2 are listed below, with lengths traced through its routed layout by
``scripts/check_floorplan.py`` (``make check-spares``), which writes the
chain table ``build/check_spares/chains_final.txt``. The 50 spare flops sit
on the core chains, and the stitch balances them to 1036 or 1037 flops.

==============  ================  =================  ========  =====  =============
Chain           Input             Output             Clock     Flops  Polarity
==============  ================  =================  ========  =====  =============
1 to 3, 8, 9    ``scan_core_in``  ``scan_core_out``  clk_core  1037   inverting
all others      ``scan_core_in``  ``scan_core_out``  clk_core  1036   non-inverting
L2 chain        ``scan_l2_in``    ``scan_l2_out``    clk_l2    221    inverting
==============  ================  =================  ========  =====  =============

The shift mode is ``scan_shift``, in which ``scan_en`` is high and both
clocks run at 10 ns. Every port then has an external delay of 3.0 ns. A full
load takes 1037 shift cycles (10.37 us). In ``func`` the constraints hold
``scan_en`` at 0, and the reset synchronizers and the two-flop
synchronizers stay off the chains.

``scan_en`` reaches every scan flop and clock-gate test enable of both
domains. Release 2.2's sign-off times it in ``scan_shift`` against both
clocks with the 3.0 ns budget, setup and hold. The tester must change
``scan_en`` no earlier than the rising edges of both clocks and leave at
least 2.4 ns before the next rising edge of either. That is the shift
period less the port budget and the worst setup slack of its paths, 10.0 -
3.0 - 4.68 = 2.33 ns at SS, rounded up (run 25, ``make
scan-enable-report``). The worst hold slack is +48.8 ps at FF, to
``clk_core``. The databases before release 2.2 were not
signed off with ``scan_en`` timed.

Supply
======

Supply pins
-----------

The block has one supply, ``VDD``, and one ground, ``VSS``, both as
vertical stripes on M9. The table below is generated by
``scripts/pin_table.py`` from the abstract of the release views. Each stripe
runs from 2.151 um above the bottom edge to 2.151 um below the top edge.

====  ======  =======  ==========  ==========  ===============  ===============
Pin   Use     Layer    Stripes     Width (um)  Pitch (um)       First at x (um)
====  ======  =======  ==========  ==========  ===============  ===============
VDD   POWER   M9               10         1.6             21.6            8.760
VSS   GROUND  M9               10         1.6             21.6            6.160
====  ======  =======  ==========  ==========  ===============  ===============

Grid at M8 and M9
-----------------

Inside the block the mesh has M7 straps at a 10.8 um pitch, M8 horizontal
straps and M9 vertical straps, both 1.6 um wide with 1.0 um spacing at a
21.6 um pitch and an offset of 4.0 um, as set in the power grid script
(``flow/pdn.tcl``). The M9 straps are the block pins, and the block's own M8
straps tie them down to M7. The chip's grid therefore meets the block on M9
alone. Its M9 straps must lie on the pin stripes, at the x positions of the
table above (each net every 21.6 um from its first stripe), at least 1.6 um
wide. The chip's M8 straps stop at the block edge, because the abstract
obstructs M8 over the whole outline.

IR drop
-------

Sign-off read a static drop of 2.75% of the supply (19.2 mV) on ``VDD``
and 1.74% on ``VSS`` inside the block, against the 3% budget (run 13,
sign-off ``ir`` group). Both worst points lie at the macro
``u_forward1.u_ram_thread1_lane1.u_macro``. The figure counts the macros at
their Liberty power with 2 mW added each (Oatmeal-STB specification, section
Power grid and IR drop). Drops of stacked levels add and share one limit, so
the chip grid's drop up to the M9 pins must stay within the 0.25% that is
left.

Views
=====

Files
-----

``make handoff`` writes the views of each database into a folder of its
own under ``build/handoff/``. The folders are listed below. The views of the
2.1 base and of release 2.1 are not written yet.

================  ==========  ===========================  ========================
Database          Core clock  Views                        Sign-off
================  ==========  ===========================  ========================
Frozen database   900 ps      ``build/handoff/frozen/``    run 12
Release 1.0       900 ps      ``build/handoff/eco/``       run 13
Release 1.1       900 ps      ``build/handoff/flush/``     run 15
Release 2.0       833 ps      ``build/handoff/grade/``     run 22 (run 20 recorded)
2.1 base          833 ps      ``build/handoff/spare/``     run 24
Release 2.1       833 ps      ``build/handoff/metal/``     run 24
================  ==========  ===========================  ========================

The chip team takes the views of release 1.1 for the 1.11 GHz part and
those of release 2.0 for the 1.2 GHz part. Release 2.1 has no views yet,
and only its own views will serve it once it is signed off, because its
layout differs from release 2.0's inside the outline. The views of the
2.1 base describe the database that a metal fix starts from. The files of
each folder are listed below.

==============================  =================================================
File                            Contents
==============================  =================================================
``oatmeal_stb.gds``             Routed layout, with the macros as empty cells
``oatmeal_stb.v``               Routed netlist, flat
``oatmeal_stb.spef``            Extracted parasitics of the routed layout
``oatmeal_stb_func.sdc``        Constraints of the functional mode
``oatmeal_stb_scan_shift.sdc``  Constraints of the shift mode
``oatmeal_stb.lef``             Abstract with pins, supplies and obstructions
``oatmeal_stb_slow.lib``        Timing model at SS (0.63 V, 100 C)
``oatmeal_stb_fast.lib``        Timing model at FF (0.77 V, 0 C)
==============================  =================================================

The release views are written with the updated kit's Liberty and layer RC.
The timing models are written on the release sign-off's own extraction, and
the parasitics file is the ECO stage's own. Both SDC files are the sign-off
constraints of their mode written out in full, with every object named and
with the port driver (BUFx2_ASAP7_75t_R) and the 5 fF load. They name the
reference register of the port budgets, chosen at the mean clock arrival at
SS.

Caveats
-------

The following limits apply to the views:

* The register-file macros have a typical view only, so every path through
  them is an estimate at SS and FF, derated by 10%.
* Each timing model was written in a session of its own for one corner,
  because with several corners loaded the fast model took the slow
  clock-to-output.
* The models were written from the constraints without the port driver,
  since a model would otherwise count the driver's delay into every arc.
  The top adds its own driver.
* The models leave out path exceptions given with ``-through`` or ``-to``.
  The frozen database's models therefore keep arcs from ``scan_en`` to
  ``clk_l2``, which its flow does not time, and which are pessimistic.
  Release 2.2 times those paths in the flow and at sign-off.
* Every arc of the models carries the block's own on-chip variation (5%
  early and late, as in the sign-off constraints). A top that derates cell
  delays must set the derate of the block's instance to 1.0, or the
  clock-to-output arcs are derated twice, which is pessimistic by 5% of
  each delay.
* The models are timed on the sign-off run's own extraction of the layout.
  The parasitics among the views are the layout's own, which time the port
  paths up to 2.5% slower, so flat timing with them reads the port paths up
  to 18.3 ps slower at SS than the models do (run 13).
* The hold constraints take no relief for a slow data edge at the pin,
  because the model's lumped pin load would otherwise let the edge reach the
  first gate inside unshielded by the block's wire. They ask up to 21.9 ps
  more hold than the block needs at SS (``load1_valid``, run 13) and 7.3 ps
  at FF. The setup constraints keep the model writer's own slope and ask up
  to 15.8 ps more at SS (``commit1_addr[32]``).

Timing models against the block
-------------------------------

``scripts/check_views.py`` (``make check-views``) reads the views together.
The abstract's pins, the netlist's ports and each model's pins agree in
name, direction and bus width (1225 pins, 24 buses). Each model's setup and
hold constraints and clock-to-output delays are then compared, port by
port, with the constraints that the block's own sign-off timing implies in
``func`` at the same corner.

The block's figures are taken from the sign-off slacks. Sign-off counts a
port delay from the reference register's early clock arrival in a hold
check and from its late arrival in a setup check, and reports only their
mean, so both arrivals are timed again in the layout tool on the sign-off
run's own extraction, where they agree with sign-off within 0.3 ps. The
model is read as a top with the sign-off constraints reads it, with the
port driver's load delay and slew added and derated, and with the block's
instance exempt from the cell derate.

Pessimism is the difference, model against block, in the direction that
asks more of the top. It must lie between -5 ps and +45 ps at every port of
every group, at SS and at FF. The table below gives its least and largest
value in each port group of the release views against the release sign-off
(run 13). The frozen views against the sign-off of run 12 lie within 1.3 ps
of these figures.

=======  =============  =========  =========  =========  =========
Group    Check          SS, least  SS, most   FF, least  FF, most
=======  =============  =========  =========  =========  =========
commit   setup               +0.1      +15.8       +0.1       +6.7
commit   hold                +4.0      +21.8       +1.7       +6.7
commit   output, late        +0.7       +0.8       +0.2       +0.4
commit   output, early       +0.3       +0.3       +0.2       +0.3
load     setup               +0.0       +3.9       -0.0       +6.8
load     hold                +2.8      +21.9       +0.6       +7.3
load     output, late        -0.6       +0.5       -0.1       +0.3
load     output, early       +0.7       +0.9       +0.1       +0.4
l1       setup               +2.3       +2.3       +3.4       +3.4
l1       hold               +16.2      +16.2       +4.0       +4.0
l1       output, late        -0.6       +0.7       -0.1       +0.5
l1       output, early       +0.3       +1.0       +0.2       +0.5
l2       setup               +0.4       +0.4       +0.3       +0.3
l2       hold                +9.8       +9.8       +4.3       +4.3
l2       output, late        +0.0       +0.6       +0.3       +0.6
l2       output, early       -0.1       +0.4       -0.4       -0.1
fwd      output, late        -0.5       +0.7       -0.2       +0.5
fwd      output, early       +0.0       +0.9       -0.0       +0.6
scan     setup               +0.1       +1.2       +0.0       +2.8
scan     hold                +3.5      +15.4       +1.5       +5.3
scan     output, late        +0.2       +1.1       +0.2       +0.6
scan     output, early       -0.0       +0.9       -0.3       +0.5
resets   setup               +0.1       +0.2       -0.1       +0.0
=======  =============  =========  =========  =========  =========

The check must reject two bad cases, each in a run of its own: the abstract
with ``l1_ready`` renamed, and the slow model with the early
clock-to-output arc of ``l2_data[34]`` moved 10 ps later, which the check
reads as -10.0 ps of pessimism. ``scan_en`` is held constant in ``func``,
so its model arcs have no block figure, and the clock pins carry only tree
and pulse width arcs.

Without a sign-off run the check times the views' netlist and parasitics
in the layout tool, with the port delays counted from the clock edge at the
clock pin. Since the models follow the sign-off extraction, that run reads
them up to 18.3 ps optimistic in setup and 13.7 ps in the late outputs at
SS (run 13), and it fails.

Rebuilding the views
====================

Each view is rebuilt from the routed layout by the commands below, run from
the project root.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make handoff``
     - Views of the frozen database in ``build/handoff/frozen/`` and of the
       release in ``build/handoff/eco/``, after the layout of either is
       brought up to date
   * - ``make handoff HANDOFF_SOURCE=eco``
     - Release views alone
   * - ``make check-views VIEWS_SOURCE=eco SIGNOFF_TIMING=DIR``
     - Release views against the sign-off slack run in DIR, the output
       folder of the release sign-off
   * - ``make check-views VIEWS_SOURCE=eco``
     - Release views against an own timing run with the updated kit's
       libraries, and both bad cases
   * - ``make check-views``
     - The same for the frozen views, with the installed kit
   * - ``python3 scripts/pin_table.py build/handoff/eco/oatmeal_stb.lef``
     - Pin and supply tables of sections `Pins by edge and layer`_ and
       `Supply pins`_
   * - ``signoff run signoff/oatmeal_stb_eco.toml --only slack,electrical,clocks --out DIR``
     - Clock table of section `Clocks`_, from ``DIR/report.json``

``make signoff`` ends with ``make handoff`` and with ``make check-views``
for each database against its own sign-off run. ``make check-views
VIEWS_SOURCE=eco`` without a sign-off run fails on setup and the late
outputs at SS, as section `Timing models against the block`_ explains.

``make handoff`` runs four sessions of the layout tool for each database,
one for each timing model (SS, then FF, with the abstract written in the SS
session) and one for the constraints of each mode. The GDS, netlist and
parasitics are copied from the layout unchanged. The timing sessions read
the layout database, the constraints without the port driver and the
sign-off run's extraction at their corner, provided that run's report
records the layout's DEF, else the layout's own parasitics. Each writes the model of its own corner only, and
then derates its clock-to-output and clock tree arcs and flattens its hold
constraints along the data slew, as section `Caveats`_ describes.
