==========================================================
Run 15: combine-flush ECO on the release 1.0 database
==========================================================

1. Set-up
=========

``make flush-eco`` applies ``eco/flush/rtl.patch`` and ``eco/flush/tb.patch``
to copies of the frozen RTL and testbench in ``build/flush/``, synthesizes the
patched RTL with the frozen synthesis script, and takes the fan-in cones of
the 35 registers that the frozen netlist lacks (``eco/flush/cones.tcl``) down
to registers that the database has. ``eco/flush/flush_eco.tcl`` then works on
the routed database of release 1.0 with the updated kit, in three saved
stages:

* edit: copies the cones onto the database, each database register that they
  read through a buffer next to it; joins the close condition of the 16 lines
  (an AND gate on each timeout flag, at its register) and the two commit
  readies (an OR4 and an AND3 at each ready register); gives each new
  register the clock leaf and scan enable of the nearest scan flop and puts
  it on that flop's chain; places each new cell at the mean of the pins it
  joins and legalizes with every other cell locked; repairs twice against
  global routes;
* route: detailed route, then repair against the extracted routes and route
  again until setup and hold meet their margins (20 ps and 10 ps), antennas
  and fill;
* final: extraction with the updated rules, report, database, DEF, netlist and
  SPEF.

The stages took 24, 22 and 10 s and the GDS 16 s at 8 threads, at commit
``c41674c``. ``signoff run signoff/oatmeal_stb_flush.toml --record -j 6`` at
the same commit judged the ECO database with the updated kit at SS, TT and
FF, the release 1.0 DEF as the start of ``[frozen]`` (outline, pins, pin order
and ports kept), and the patched RTL and testbench. It took 48 minutes, while other runs shared the machine.

2. What went wrong on the way
=============================

The layout tool's own netlist update was tried first on the release database
with the patched netlist. It brought every register to the netlist's plain
flop and took the scan chains off (16,714 flops resized, 2,203 cells
removed), so the ECO copies the new cones itself.

The first ECO rounds placed the new logic well but timed it badly:

* Setup at SS read -66.8 ps after routing, where the global routes had
  foretold a pass. The new cells loaded existing register outputs over long
  wires, and those nets kept the release's extraction in the estimate. Each
  database register that the cones read now drives them through a buffer
  of its own, placed at the register, and the gates that join existing
  logic stand at the register they join.
* The completion's pointer compare then set a path of -349 ps: the Gray
  decode of the read pointer, a 5-bit subtraction and the compare ran into
  the busy flop in one cycle, and the busy flop was pulled towards the
  commit ports. The compare was registered in the RTL patch, which returns
  the ready one cycle later.
* Setup read -42.4 ps after the first detailed route, against +20.1 ps at
  global route. The route stage now repairs again on extracted routes, and
  the second round met the margin.

3. Changes
==========

The table below is from the stage's report (``build/flush/flush_eco.rpt``).

==========================================  ==========
Figure                                      Value
==========================================  ==========
Cells of the new logic                      250
Of these, scan flops ``SDFHx1``             35
Of these, buffers at database registers     28
Instances resized beyond the new logic      0
Instances added beyond the new logic        1
Instances moved beyond the new logic        0
Instances removed                           0
Instances in the release 1.0 netlist        92,960
Changed beyond the new logic                0.00%
Banned instances                            0
Nets routed again                           427
Router violations after the last route      0
==========================================  ==========

The new logic is mostly ``AO32`` (31), inverters (58), ``AND2`` (20) and
full adders (6) besides the flops. Sign-off's ``frozen`` check found the
outline, pins, pin order and ports unchanged, and counted 251 cells added,
0 resized and 0 moved, 0.27% of the release instances with the new logic
counted (goal ``flush_changed_pct`` at most 2). ``make check-flush-eco``
passed: no banned cell, 0.00% changed beyond the new logic in both the report
and the DEFs, the outline, pins and macros unchanged, every functional input
pin straight into flops, and the shift through all 17 chains of the ECO
netlist with the traced chain table. Each of its checks rejected its bad
input. ``make equivalence-flush`` proved the ECO netlist equal to the patched
RTL in 2 minutes.

4. Timing
=========

The table below gives the worst slack of each check in ``func`` from
sign-off, in ps, for release 1.0 (run 13) and release 1.1 (this run).

==================  ======  ===========  ===========
Check               Corner  Release 1.0  Release 1.1
==================  ======  ===========  ===========
setup               SS            +44.3        +39.8
setup               TT           +213.3       +213.2
setup               FF           +275.6       +275.9
hold                SS            +31.1        +27.9
hold                TT            +22.4        +22.7
hold                FF            +10.6        +10.6
output setup        SS            +93.1        +96.5
output hold         FF            +53.7        +53.7
recovery            SS           +553.8       +553.8
removal             FF            +25.6        +25.7
==================  ======  ===========  ===========

The worst setup path at SS is now ``u_commit1.valid_q`` to
``u_queue1.next_mask_q[7]`` (+39.8 ps). It is release logic, but the flush's
request decode and the buffer of its cone load the output of ``valid_q``,
which took 4.5 ps from it. The worst hold paths are unchanged. The ECO's own
timer read +20.1 ps of setup at SS and +12.1 ps of hold at FF after the last
route (``flush_eco.rpt``), against +27.0 and +12.1 ps for release 1.0 on the
same timer.

The paths that start, end or pass in the new logic were read by
``make flush-paths`` on this run's extraction. The worst are listed below.

======  ======  =====  ================================================  ================================================
Check   Corner  Slack  From                                              To
======  ======  =====  ================================================  ================================================
setup   SS      +55.8  ``u_commit1.mask_q[2]``                           ``u_write_out.g_flush[1].busy_q``
setup   SS      +57.1  ``u_queue0.tail_q[2]``                            ``u_commit0.ready_q``
setup   SS      +59.1  ``u_combine.flush_q``                             ``u_arbiter.candidate1_q``
setup   SS      +62.5  ``u_fifo.u_read_pointer_sync.stage2_q[4]``        ``u_write_out.g_flush[1].passed_q``
hold    FF      +15.0  ``u_write_out.line_mask_q[40]``                   ``u_write_out.g_flush[0].target_q[0]`` (SI)
hold    FF      +20.2  ``u_write_out.g_flush[0].start_q[1]``             ``u_write_out.g_flush[0].start_q[2]``
======  ======  =====  ================================================  ================================================

The request decode from the commit port's registers to the busy flops in
the write-out unit crosses the die from north to south and is the worst of
the new paths. The flush flag reaches the arbiter's drain test with 59.1 ps
to spare, and the registered pointer compare with 62.5 ps.

5. Sign-off
===========

The run gave **SIGNOFF PASS** with 30 checks, and its figures were written
to ``runs/signoff.csv``. Lines of its report:

::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       17 of 17 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS oatmeal_stb_flush: 30 passed; not applicable: antenna, rebuilt, levels, record

Coverage of the patched RTL is 617 of 617 lines and 229 of 229 branches.
The mutant draw caught 29 of 30 (all) and 17 of 20 (control). The survivors
are the saturation constant of a line's age, a stuck ``store_valid`` in the
queue's bypass term, a stuck clear of a head flag, and bit 1 of a line's
in-flight count: the same kinds that release 1.0 reads as equivalent
(``doc/design_review.rst``, section Planted faults). The 17 faults, C1 to C4
and the release's findings moved onto the patched RTL, each made the bench
fail. IR drop is 2.75% (VDD), clock-pin slew at TT 51.9 ps, the port register
offset at SS 37.2 ps and the workload power 104.2 mW. The sampled deck drew
62 of the die's 308 windows with no violation.

6. Not checked
==============

* The worst clock-pin slew at TT rose from 29.1 ps to 51.9 ps, at the clock
  pin of ``u_write_out.g_flush[1].target_q[3]``, under the 60 ps limit. Each
  new register took the clock leaf of its nearest scan flop, and the leaf
  buffers were not resized for their new loads.

* The new registers joined the chain of their nearest scan flop, so chain 11
  grew from 1031 to 1060 flops and the chains are no longer within one flop
  of each other. The ECO's chain check allows the spread of the new
  registers' count.
* The patched bench judges the flush at the ports. The order of the lines
  that one flush closes is not seen there, and the cycle-exact flush cases
  run with ``l1_ready`` held high.
* The patched RTL's coverage and mutants run in this sign-off, not in CI,
  which runs its bench alone.
