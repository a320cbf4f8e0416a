==========================
Oatmeal-STB release notes
==========================

.. sectnum::
   :suffix: .

Releases
========

Every database of the block is built by make, each in a build folder of its
own, and each has a sign-off configuration of its own. The databases are
listed below. Release 2.2 and the frozen database are built by the current
checkout. The ECOs of releases 1.0, 1.1 and 2.1 and the layouts of release
2.0 and the 2.1 base are built by the make targets of commit ``a36bdc3``,
whose scripts and patches stay in ``eco/``.

================  ======================  =====================  ==========  ===================================  ==============
Database          Built by                Start                  Core clock  Sign-off configuration               Runs
================  ======================  =====================  ==========  ===================================  ==============
Frozen            ``make route``          frozen RTL             900 ps      ``signoff/oatmeal_stb.toml``         12
Release 1.0       ``make eco``            frozen database        900 ps      ``signoff/oatmeal_stb_eco.toml``     13, 14
Release 1.1       ``make flush-eco``      release 1.0 database   900 ps      ``signoff/oatmeal_stb_flush.toml``   15 to 17
Release 2.0       ``make grade``          release 1.1's RTL      833 ps      ``signoff/oatmeal_stb_1g2.toml``     19 to 23
2.1 base          ``make spare``          release 2.0's sources  833 ps      ``signoff/oatmeal_stb_spare.toml``   24
Release 2.1       ``make metal``          2.1 base database      833 ps      ``signoff/oatmeal_stb_metal.toml``   24
Release 2.2       ``make retire``         release 2.1's sources  833 ps      ``signoff/oatmeal_stb_retire.toml``  25
================  ======================  =====================  ==========  ===================================  ==============

The frozen RTL and testbench are as released. Every later change of
function or testbench is a patch that make applies to a copy in the build
folder (``eco/flush/``, ``eco/metal/``, ``l2_retire/``). Run 22 is the latest
rebuild of the frozen database and releases 1.0 to 2.0 from a clean clone
(section `Rebuild from a clean clone`_), and run 24 that of the 2.1 base and
release 2.1.

Faults of the earlier databases
===============================

The frozen database and releases 1.0 to 2.1 keep the two faults below,
which release 2.2 mends.

* **A line is lost at an L2 reset alone.** The L2 link retires a line in the
  cycle of its fourth beat, whatever ``rst_l2_n``. Its synchronous reset
  follows the pin two or three ``clk_l2`` edges late, so a line whose fourth
  beat is in cycles *n* to *n* + 2 of a reset that falls in cycle *n* is
  retired although the L2, which takes no beat while its reset pin is low,
  did not receive it. Its stores are lost, and a flush pending across the
  reset completes on it. Each of the seven databases has the fault.
* **``scan_en`` was timed by no sign-off check.** Their sign-off held
  ``scan_en`` constant in both modes, so no path from it was timed, setup or
  hold, and the layout flows of releases 2.0 and 2.1 declared its setup
  paths false. Their constraints stay as released.

Release 2.2
===========

Release 2.2 mends the two faults of section `Faults of the earlier
databases`_ and keeps release 2.1's function otherwise (run 25). A line is
retired, and counts for a flush, only three ``clk_l2`` edges after the L2
sampled its fourth beat and only if the L2 side's reset is not seen by then,
so every line that the L2 may not have taken is sent again whole. Sign-off
times ``scan_en`` in scan shift against both clocks, setup and hold, and the
flow holds its setup paths to 6.0 ns. The change is ``l2_retire/rtl.patch``
and ``l2_retire/tb.patch`` on release 2.1's sources (Oatmeal-STB
specification, section Release 2.2).

Since the L2 domain has no spare flop, the mend is laid out anew by ``make
retire`` at the grade's targets, with release 2.1's 50 spare groups and in
release 2.0's outline, pins, pin order, ports, macro places and power grid,
which ``flow/release_2_0_floorplan.def`` holds. Release 2.1's flush
completion figure moves by three ``clk_l2`` cycles (Oatmeal-STB interface,
section Completion).

Its whole sign-off (``signoff/oatmeal_stb_retire.toml``, ``--record``, layout
of commit ``1bc6238``, run 25) gave **SIGNOFF PASS**, 30 checks: setup +38.6
ps at SS, hold +23.8 ps at SS and +11.1 ps at FF, ``scan_en`` timed in scan
shift (setup +4,675.8 ps, hold +48.8 ps), utilization 65.39%, port registers
21.2 ps from the mean clock arrival, IR drop 2.86%, 12 of 12 testbench runs,
coverage 100% of lines and branches, mutants 29 of 30 and 17 of 20, and 19 of
19 faults, the old retirement among them. The frozen check against release
2.0's floorplan keeps the outline, pins, pin order, ports and the 16 macro
places.

From a clean clone of commit ``ad4b198``, ``make signoff-retire`` rebuilt
the layout with the checksums below, passed ``make check-retire``,
equivalence and the four-state check, and gave **SIGNOFF PASS** with
``--release``, 31 checks with the record (run 25). The path report that the
target runs last then stopped on a path from a spare flop, which
``scripts/path_classes.py`` now classes as a scan path. The hand-off views
pass ``make check-views`` against the record run, worst optimism 0.4 ps.

=========================================  ====================================
File                                       MD5
=========================================  ====================================
``build/retire/final/oatmeal_stb.def``     ``ec112e25b9372a9c215c1c054f82b6c0``
``build/retire/final/oatmeal_stb.v``       ``4c531d66262598f4febf005b209a4e13``
=========================================  ====================================

Release 2.1
===========

Release 2.1 is built in two steps (run 24). The 2.1 base is release 2.0's
netlist laid out again by ``make spare`` with 50 spare groups, and release
2.1 is a metal-only ECO on the routed base (``make metal``) which makes
the combine timeout T 32 cycles after a core reset, where it was 64. Both
keep the grade's targets at 833 ps and release 2.0's outline, pins, pin
order, ports, macro places and power grid. The change, the spare cells and
the rules of the ECO are set out in the Oatmeal-STB specification, section
Release 2.1.

The base's whole sign-off (``signoff/oatmeal_stb_spare.toml``, layout of
commit ``f5984f4``) was recorded with **SIGNOFF PASS**, 30 checks: setup
+31.4 ps at SS, hold +24.9 ps at SS and +9.2 ps at FF, utilization 65.70%,
port registers 22.2 ps from the mean clock arrival, IR drop 2.87%, and the
frozen outline, pins, pin order and ports of release 2.0. Release 2.1's
(``signoff/oatmeal_stb_metal.toml``, ECO of commit ``f6f106f``) was
recorded with **SIGNOFF PASS**, 30 checks, with the same slack, and its
frozen check against the base, with base layers, ports, pins, pin order,
outline and the held layers M6 to M9 and V5 to V9, passes: 0 cells added,
removed, resized or moved, and 10 nets rerouted. Faults: 18 of 18, the old
timeout value among them.

=====================================  ====================================
File                                   MD5
=====================================  ====================================
``build/spare/final/oatmeal_stb.def``  ``f66203eec7ec001574b8a1967cd9b35a``
``build/spare/final/oatmeal_stb.v``    ``0b29bd2c507d8aa1f0864122db9e7f9b``
``build/metal/oatmeal_stb.def``        ``c6481602857fd5f306349334ae2de831``
``build/metal/oatmeal_stb.v``          ``f483737178c73714f80a2f0d9b934d3e``
=====================================  ====================================

A clean clone, built at commit ``85a6131`` by the CI trial and brought to ``d687c10`` (documents and make targets only), ran ``make signoff-spare signoff-metal``, the views of both and ``make checksums``: **SIGNOFF PASS** with ``--release`` for the base and for release 2.1, 31 checks each with the record, both views within the 5 ps bar, and every database with the README's checksum (run 24).

Release 2.0
===========

Release 2.0 is the 1.2 GHz grade (runs 19 to 23). Release 1.1's patched RTL
was synthesized at 833 ps on the updated kit and laid out anew by ``make
grade`` in release 1.1's outline, with its pins copied and fixed, its macro
places and power grid. No RTL was changed.

Its whole sign-off (``signoff/oatmeal_stb_1g2.toml``, ``--record`` at
commit ``302b054``, layout DEF MD5 ``645590860c977917acce358f2facaef7``,
run 20) passes every layout, timing, logic and drawn check at 833 ps: setup
+36.3 ps and hold +9.5 ps, utilization 65.21%, SLVT 3.8%, port registers
21.5 ps from the mean clock arrival (window 41.6 ps), IR drop 2.87%, frozen
outline, pins, pin order and ports of release 1.1, and equivalence to the
patched RTL.

Run 20's one failing testbench run, ``test=flush_cases``, stopped on a bound
of the testbench itself (design review finding G6). The testbench patch
``eco/flush/tb.patch`` now issues no new flush once a reset pulse of that
test's random rounds is over (run 21), and the grade's ``--release`` run
gives **SIGNOFF PASS** with nothing pending (run 22). From run 23 the patch
also runs the core clock at exactly 833 ps (416 ps high, 417 ps low), where
two rounded half periods had made it 834 ps. The grade's ``--release`` run
at commit ``1349c48`` passed again with the same layout: 31 checks, nothing
pending, 12 of 12 testbench runs, 17 of 17 faults.

The checksums of release 2.0 are listed below.

=====================================  ====================================
File                                   MD5
=====================================  ====================================
``build/grade/final/oatmeal_stb.def``  ``645590860c977917acce358f2facaef7``
``build/grade/final/oatmeal_stb.v``    ``46fdb1cc0ce3fce1109890e967f9ad84``
=====================================  ====================================

The picture ``doc/figures/layout_release_2_0.png`` shows the grade
(``build/grade/final/oatmeal_stb.def``, run 20), drawn by
``scripts/layout_picture.tcl``. Run records: "Run 19: the 1.2 GHz grade,
from synthesis to a route", "Run 20: sign-off of the 1.2 GHz grade", "Run
21: the flush test's wait after a reset", "Run 22: make signoff from a clean
checkout, releases 1.1 and 2.0" and "Run 23: CI disk space, kit writes
beside a sign-off, exact 833 ps bench".

Release 1.1
===========

Release 1.1 is the combine-flush ECO database (run 15): a functional ECO,
built by ``make flush-eco`` on the routed database of release 1.0, that
adds the flush of every open write-combining line by configuration mask bit
2 (Oatmeal-STB specification, section Combine flush). The change is the
patches ``eco/flush/rtl.patch`` and ``eco/flush/tb.patch``, which make
applies to copies in ``build/flush/``.

The whole sign-off gives **SIGNOFF PASS** on release 1.1 with the updated
kit (``signoff/oatmeal_stb_flush.toml``, run 15), with the outline, pins,
pin order and ports of release 1.0, and equivalence to the patched RTL. Its
release run passed in run 22 with 31 checks and the 17 faults of release 1.1
caught at 900 ps, in the part of ``make signoff`` that ran at commit
``ab7b15e``. After the testbench patch's clock change it passed again at
commit ``1349c48``, 31 checks (run 23). In the same run, a sign-off of
release 1.1's power and IR drop passed beside seven ``make kit-update``
calls and a ``make handoff-flush``, and the kit's files kept their size,
time and inode, so the race of run 16 did not recur.

The checksums of release 1.1 are listed below.

===============================  ====================================
File                             MD5
===============================  ====================================
``build/flush/oatmeal_stb.def``  ``fe6cf52afc103f45e060648143929d65``
``build/flush/oatmeal_stb.v``    ``e4e4c41ec905f9aabc1f4a7b3a6d282d``
===============================  ====================================

The picture ``doc/figures/layout_release_1_1.png`` shows the routed block
of release 1.1 (212.1 x 132.6 um), drawn by ``scripts/layout_picture.tcl``
from ``build/flush/oatmeal_stb.def``: the forwarding macros in the north
row, the drain, combining and FIFO macros in the south row, and the clock
nets. Run records: "Run 15: combine-flush ECO on the release 1.0 database",
"Run 16: release sign-off of the three databases" and "Run 17: sampled
sign-off DRC seeds on release 1.1".

Release 1.0
===========

Release 1.0 is the kit-update ECO database (run 13), built by ``make eco``
on the frozen database of run 12, and it stays buildable by ``make eco``.
The whole sign-off gives **SIGNOFF PASS** on release 1.0 with the updated
kit (``signoff/oatmeal_stb_eco.toml``, run 13), with the frozen outline,
pins, ports and logic. Its release run passed in run 22 with 30 checks, in
the call of ``make signoff`` at commit ``664b8c7``.

The checksums of release 1.0 are listed below.

=============================  ====================================
File                           MD5
=============================  ====================================
``build/eco/oatmeal_stb.def``  ``9b0e447caec3c1c9bf63d7c3ddf77c42``
``build/eco/oatmeal_stb.v``    ``3af19854f5e3dc8a874de6a4279cf804``
=============================  ====================================

Run records: "Run 13: kit-update ECO on the frozen database" and "Run 14:
release 1.0 from a clean checkout".

Frozen database
===============

The frozen database is the routed layout of the frozen RTL (run 12).
The whole sign-off gives **SIGNOFF PASS** on it with the installed kit
(``signoff/oatmeal_stb.toml``, run 12). Its release run passed in run 22
with 30 checks, in the call of ``make signoff`` at commit ``664b8c7``.

The checksums of the frozen database are listed below.

===============================  ====================================
File                             MD5
===============================  ====================================
``build/final/oatmeal_stb.def``  ``b30bd988fa1466559876c5d89724a0dc``
``build/final/oatmeal_stb.v``    ``cea4867067b094af3f0f0f865cd63fab``
===============================  ====================================

The picture ``doc/figures/layout.png`` shows the frozen database, drawn the
same way. Run record: "Run 12: the frozen database, whole sign-off".

Rebuild from a clean clone
==========================

``make signoff`` ran from a clean clone with an empty build folder (run 22).
It rebuilt the frozen database and releases 1.0, 1.1 and 2.0, ran the
project's checks and the ``--release`` sign-off of each, and checked the
hand-off views of all four. The frozen database and release 1.0 passed in
one call at commit ``664b8c7``. Release 1.1's sign-off in that call went
past the machine's memory with every core, so the sign-offs now take 6
cores and the last three parts ran by their own targets on the same clone
at commit ``ab7b15e``, which changed only the Makefile. All four databases
rebuilt with the checksums of the sections above.

The release runs of all four configurations pass (run 22: 30, 30, 31 and 31
checks; releases 1.1 and 2.0 with the 17 faults of release 1.1 caught, at
900 and 833 ps). Nothing is pending. The testbench patch changed after it
(run 23, the clock at exactly 833 ps), and the release runs of the grade and
release 1.1 were then made again in the project's own build folder, not from
a clean clone.

Checks and targets
==================

Checks by release
-----------------

``make check``, which CI calls, runs the checks below in one call. Each of
the project's checks is also run on a bad input that it must reject. The
sign-off of the sources, the early checks, release 2.2's equivalence and its
frozen check run as background lanes beside the layouts
(``scripts/check.sh``), and their logs are printed at the end. A failing
stage prints the end of its log and the free space.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Database
     - Checks in ``make check``
   * - Frozen
     - The sign-off command's source, testbench, coverage and mutant checks,
       the full-size flow through detailed routing (``make route``, leaving
       the layout in ``build/final/``), the project's checks of the routed
       flow and layout targets (``make check-flow``), equivalence of the
       final netlist to the RTL (``make equivalence``), the project's own
       simulations (``make check-own``: a four-state run in which no control
       output may be unknown after reset, and a shift through every scan
       chain of the routed netlist), the early constraint and tap check on
       the placed design, and the floorplan and scan check.
   * - Release 2.2
     - The patched sources and testbench at 833 ps under the sign-off
       command, the layout through detailed routing with the spare checks,
       the comparison with release 2.0's floorplan, the routed checks, the
       registered ports and the scan shift (``make check-retire``), its
       equivalence to the patched RTL (``make equivalence-retire``), the
       four-state check of the patched RTL, the early check of its placed
       design and the sign-off's frozen check against release 2.0's
       floorplan.

The patched RTL's coverage and mutants run in its whole sign-off only.

Other targets
-------------

The other make targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Action
   * - ``make retire``
     - Release 2.1's sources with the patches of ``l2_retire/``, synthesized
       at 833 ps on the updated kit and laid out with 50 spare groups in
       release 2.0's floorplan, into ``build/retire/``. ``make retire-STAGE``
       runs one stage.
   * - ``make check-retire``, ``make equivalence-retire``, ``make
       four-state-retire``, ``make path-report-retire``
     - The checks, equivalence, four-state check and worst paths by class of
       release 2.2
   * - ``make scan-enable-report``
     - Worst setup and hold paths from ``scan_en`` to each clock in scan
       shift, and the settle time that they leave the tester, on the
       sign-off run's extraction
   * - ``make picture-retire``
     - The picture of release 2.2 with the spare groups marked
   * - ``make handoff``
     - GDS, netlist, SPEF, SDC of each mode, abstract LEF and SS and FF
       Liberty models of the frozen database and release 2.2, into
       ``build/handoff/``
   * - ``make check-views``
     - Reads the views together against a sign-off run
       (``SIGNOFF_TIMING=DIR``)
   * - ``make path-report``
     - Worst setup and hold paths by class (``PATH_REPORT_SIGNOFF=DIR`` for
       sign-off's extraction)
   * - ``make model``
     - The protocol models
   * - ``make signoff``
     - Rebuilds the frozen database and release 2.2, runs their checks and
       release sign-offs, their views and the checksums of both (each
       sign-off on ``SIGNOFF_JOBS`` = 6 cores). ``make signoff-frozen``,
       ``signoff-retire``, ``signoff-views`` and ``checksums`` run one part.
   * - ``scripts/flush_seeds.sh``, ``scripts/wait_fault.sh``
     - The patched testbench's ``flush_cases`` run over seeds and periods on
       a sign-off-built bench, and the planted fault that its wait after a
       reset must catch (run 21)

The targets of the ECOs and of the layouts of release 2.0 and the 2.1 base
(``make eco``, ``kit-trial``, ``flush-eco``, ``grade``, ``spare``, ``metal``
with their checks, sign-offs and views) are those of commit ``a36bdc3``.

Project folders
---------------

The folders of the project are listed below.

=================  ==============================================================
Folder             Contents
=================  ==============================================================
``rtl/``           SystemVerilog, one module per file, top ``oatmeal_stb``
``models/``        Simulation models of the macro and the kit cells used in the RTL
``tb/``            Self-checking testbench, reference model and run list
``model/``         Protocol models (Murphi)
``constraints/``   Timing constraints of both modes
``flow/``          Floorplan, pin, power-grid, scan, clock-tree and routing
                   scripts, and release 2.0's floorplan
``tools/``         Tool commands, tool versions and notes
``signoff/``       Sign-off configuration, locked limits and pending items
``eco/``           Late kit update; the ECO scripts and patches of releases 1.0,
                   1.1 (``eco/flush/``) and 2.1 (``eco/metal/``)
``l2_retire/``     The RTL and testbench patches of release 2.2
``scripts/``       The project's own checks and utility scripts
``doc/``           Specification, interface, design review, integration notes,
                   release notes
``runs/``          Run table and run records
``tests/cases/``   Test inputs written for the project's own checks
``tests/faults/``  Patches that take the design review's RTL fixes out, planted
                   by sign-off, by release
=================  ==============================================================

Open items
==========

The items below are open on the released databases.

Release 2.2
-----------

* The testbench's twelve runs take 45 s in all, over the 40 s that the
  sign-off command asks for, so its gate simulation and mutants run slowly.
* The views of release 2.2 were judged in the project's own build against
  the record run, not in the clean clone.
* Sampled DRC drew one seed's 62 of the 308 windows of the new layout.
* A line whose fourth beat is in the cycle before ``rst_l2_n`` falls reaches
  the L2 twice, as identical copies, because the block cannot tell that
  edge from one inside the synchronizer's resolution window. The L2 must
  accept the second copy (Oatmeal-STB interface, section Reset behaviour at
  the ports).
* An L2 reset whose pin falls within 3 ``clk_core`` cycles less one
  ``clk_l2`` cycle after ``rst_core_n`` rises may act as a joint reset and
  empty the FIFO (Oatmeal-STB design review, finding L3). A core reset whose
  pin falls within 7.15 ns after ``rst_l2_n`` rises does the same. Both
  pointers are always cleared together.
* The spare grid is a plain rectangular one. A staggered grid would meet
  the 25 um rule with fewer groups, and was not tried.

Release 2.1
-----------

* Release 2.1 and every database before it keep the faults of section
  `Faults of the earlier databases`_.
* ``make signoff`` of commit ``a36bdc3`` has not run from a clean checkout
  with the 2.1 base and release 2.1 (finding R2.0-2), and ``make
  signoff-flush signoff-grade`` has not run from a clean clone since the
  testbench patch changed at ``1349c48``. The clean clone of run 24 ran the
  targets of the base and release 2.1 and rebuilt the frozen database and
  release 1.0 with matching checksums, but did not run their ``--release``
  sign-offs, which last ran from a clean clone at ``ab7b15e``.
* Release 2.1's ECO changed the shapes of three DRC windows (``c15r09``,
  ``c16r09``, ``c16r10``), and nine more hold a part of a tapped net whose
  shapes did not change. The recorded run and seeds 1 to 3 drew all three
  with no violation; ``c15r11``, ``c16r11`` and ``c15r12`` were never
  drawn.
* FF hold on the base and release 2.1 is +9.2 ps, from the scan output of
  the spare flop ``spare_g06_flop`` into the next flop of its chain.
* The hand-off views of release 2.1 need its sign-off run: timed on the
  ECO's own single extraction (``build/metal/oatmeal_stb.spef``), the view
  check failed by up to 24.5 ps, and on the sign-off's extraction it
  passed.
* The ECO's stage that finds the changed registers covers a change of
  reset value only. Another kind of fix needs its cone mapped anew, and
  equivalence is the guard.

Layout and drawn checks
-----------------------

* The sampled DRC of release 1.1 drew 251 of the 308 windows in 16 seeds
  (run 17, no violation), but 20 of the 210 windows that the flush ECO
  changed were never drawn, among them ``c19r08``, which holds the new
  register ``u_combine.flush_q`` and eight of its gates. The deck has not
  run there. On release 2.0, 20 seeds drew 263 windows with no violation,
  and the 45 never drawn are listed in run 20, section 7.
* The sampled DRC deck draws 62 of the die's 308 windows a run, weighted by
  the layout's content. Seeds 1 to 23 drew 260 windows of the frozen
  database and seeds 1 to 16 drew 251 of the ECO database, with no
  violation. 48 and 57 windows, along the die's edges and mostly in the
  macro rows, were never drawn, and the deck has not run on them. Run 10
  lists them.

Timing and clocks
-----------------

* The flows of releases 2.0 and 2.1 time ``scan_en`` for hold only, and no
  sign-off before release 2.2 times it (section `Faults of the earlier
  databases`_).
* The grade's FF hold margin is +9.5 ps at sign-off, on the scan input path
  from ``scan_l2_in`` to ``u_l2_link.data_q[75]``. A top that adds hold
  uncertainty at that port has little room.
* The register-file macros have a typical view only, so paths through them,
  their power and the IR drop are estimates. The hand-off views have not
  been read by a top level. Their timing models are written on each
  sign-off's own extraction and carry the block's derate in every arc, so
  that no arc is more than 5 ps optimistic against the block's sign-off at
  SS and FF (worst 0.6 ps, Oatmeal-STB integration notes, section Views). A
  top that derates cell delays must leave the block's instance out, or it
  derates these arcs twice. Without a sign-off run, ``make check-views``
  times the shipped SPEF, which is the layout's own, and then fails by up
  to 18 ps against the models.
* The repair margin raised the port register offset from 18.8 to 37.5 ps,
  inside the 45 ps window of the port budgets. The tree builder balances at
  its own estimate, about 50 ps off the derated SS figure (run 07).
* Release 1.1's worst clock-pin slew at TT rose from 29.1 ps to 51.9 ps,
  under the 60 ps limit, at the clock pin of a new register. Each new
  register took the clock leaf of its nearest scan flop, and the leaf
  buffers were not resized for the added loads.
* The project's clock script reads the installed kit only, so the clock
  figures of the ECO database come from sign-off alone. The scan shift of
  the ECO netlist (``make scan-shift-eco``, part of ``make check-eco``)
  uses the installed kit's cell functions, which the update leaves
  unchanged.

Scan
----

* Release 1.1's 35 new registers joined the chain of their nearest scan
  flop. Chain 11 grew from 1031 to 1060 flops, so a full load takes 29 more
  shift cycles, and the ECO's chain check allows that spread.

Verification
------------

* Five mutants survive the whole-run draw (one of 30, four of 20), within
  the bars. They were read as equivalent: the combining age never passes
  257, so the saturation constant is never compared; two head flags are
  never set together, which the arbiter's tie terms assume; a next-head
  register written without a store is reloaded before use; and a line's
  in-flight count is at most 1 when it reaches the head of the write-out
  order. No test can tell them apart at the ports, and the frozen RTL keeps
  the logic.
* On the patched RTL of release 1.1, four mutants survive the draw (one of
  30, three of 20), of the same kinds as release 1.0's survivors, and the
  same four survive at 833 ps (runs 21 and 22). No new test was written for
  them.
* Two testbench cases, ``joint_clear_stale_acknowledge`` and
  ``write_out_after_last_merge``, have not been seen to fail on any mutant
  or fault. Taking out the in-flight count of design review finding R4
  alone changes no output (Oatmeal-STB design review, section Planted
  faults). With the S1 fault the workload run still passes its own checks
  at 500 stores per 1,000 cycles, and the backpressure case catches it.
* The planted fault that the wait after a reset must catch
  (``tests/cases/flush_wait_turns.patch``) turns on from a count of core
  resets that fits ``test=flush_cases`` as it stands, so a change to the
  order of that run's tests can move it. ``scripts/wait_fault.sh`` then
  fails rather than passes, since it requires the wait's own message. It
  was run at 833 ps only, and is not part of CI.
* The flush cases judge the outcome at the ports. The order of the lines
  that one flush closes cannot be seen there and is not checked, and the
  cycle-exact cases run with ``l1_ready`` held high. The interface states
  that the last store that merges at a timeout is granted T cycles after
  the store that opened the line. The timeout case measures that gap (16 at
  T = 16) and does not assert it. The message model leaves out the restart
  of a completion by a second flush and a core reset in its flush run,
  which the testbench covers.
* The patched RTL's coverage and mutants run in its whole sign-off, not in
  CI, which runs its testbench alone to stay near 30 minutes.
