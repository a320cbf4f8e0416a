# Oatmeal-STB

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. It holds the committed stores of two
hardware threads (64 entries each), forwards their bytes to two load ports,
drains them in order into 16 write-combining lines and a 128-bit L1 write
port, and sends combined lines to the L2 over an asynchronous credit link.
It is one flat ASAP7 block with 16 register-file macros, closed at 1.11 GHz
(clk_core, 900 ps) and 800 MHz (clk_l2, 1250 ps). A 1.2 GHz grade (clk_core,
833 ps) of the same function in the same tile slot is release 2.0, signed
off at 833 ps (see Status).

![Routed layout of release 1.1](doc/figures/layout_release_1_1.png)

The picture shows the routed block of release 1.1 (212.1 x 132.6 um), drawn
by `scripts/layout_picture.tcl` from `build/flush/oatmeal_stb.def`: the
forwarding macros in the north row, the drain, combining and FIFO macros in
the south row, and the clock nets. `doc/figures/layout.png` is the frozen
database and `doc/figures/layout_release_2_0.png` the 1.2 GHz grade
(`build/grade/final/oatmeal_stb.def`, run 20), drawn the same way.

## Status

Release 2.0 is the 1.2 GHz grade (runs 19 to 23,
`runs/19_grade_trials.rst`, `runs/20_grade_signoff.rst`,
`runs/21_flush_wait_fix.rst`, `runs/22_release_2_0.rst`): release 1.1's
patched RTL synthesized at 833 ps on the updated kit and laid out anew by
`make grade` in release 1.1's outline, with its pins copied and fixed, its
macro places and power grid. No RTL was changed. Its whole sign-off
(`signoff/oatmeal_stb_1g2.toml`, `--record` at commit `302b054`, layout DEF
MD5 `645590860c977917acce358f2facaef7`, run 20) passes every layout, timing,
logic and drawn check at 833 ps: setup +36.3 ps and hold +9.5 ps,
utilization 65.21%, SLVT 3.8%, port registers 21.5 ps from the mean clock
arrival (window 41.6 ps), IR drop 2.87%, frozen outline, pins, pin order
and ports of release 1.1, and equivalence to the patched RTL. Run 20's one
failing testbench run, `test=flush_cases`, stopped on a bound of the
testbench itself (design review finding G6). The testbench patch
`eco/flush/tb.patch` now issues no new flush once a reset pulse of that
test's random rounds is over (run 21), and the grade's `--release` run
gives **SIGNOFF PASS** with nothing pending (run 22). From run 23
(`runs/23_ci_disk_and_bench_clock.rst`) the patch also runs the core clock
at exactly 833 ps (416 ps high, 417 ps low), where two rounded half
periods had made it 834 ps. The grade's `--release` run at commit
`1349c48` passed again with the same layout: 31 checks, nothing pending,
12 of 12 testbench runs, 17 of 17 faults.

Release 1.1 is the combine-flush ECO database (run 15,
`runs/15_combine_flush_eco.rst`): a functional ECO, built by `make flush-eco`
on the routed database of release 1.0, that adds the flush of every open
write-combining line by configuration mask bit 2 (`doc/specification.rst`,
section Combine flush). Release 1.0 is the kit-update ECO database (run 13,
`runs/13_kit_update_eco.rst`), built by `make eco` on the frozen database of
run 12 (`runs/12_frozen_database.rst`), and stays buildable by `make eco`.
The frozen RTL and testbench are as released; the change is the patches
`eco/flush/rtl.patch` and `eco/flush/tb.patch`, which make applies to copies
in `build/flush/`.
`make signoff` ran from a clean clone with an empty build folder (run 22,
`runs/22_release_2_0.rst`): it rebuilt the frozen database and releases
1.0, 1.1 and 2.0, ran the project's checks and the `--release` sign-off of
each, and checked the hand-off views of all four. The frozen database and
release 1.0 passed in one call at commit `664b8c7`; release 1.1's sign-off
in that call went past the machine's memory with every core, so the
sign-offs now take 6 cores and the last three parts ran by their own
targets on the same clone at commit `ab7b15e`, which changed only the
Makefile. All four databases rebuilt with the checksums below. The
testbench patch changed after it (run 23, the clock at exactly 833 ps);
the release runs of the grade and release 1.1 were then made again in the
project's own build folder, not from a clean clone.

| File | MD5 |
|---|---|
| `build/final/oatmeal_stb.def` (frozen) | `b30bd988fa1466559876c5d89724a0dc` |
| `build/final/oatmeal_stb.v` (frozen) | `cea4867067b094af3f0f0f865cd63fab` |
| `build/eco/oatmeal_stb.def` (release 1.0) | `9b0e447caec3c1c9bf63d7c3ddf77c42` |
| `build/eco/oatmeal_stb.v` (release 1.0) | `3af19854f5e3dc8a874de6a4279cf804` |
| `build/flush/oatmeal_stb.def` (release 1.1) | `fe6cf52afc103f45e060648143929d65` |
| `build/flush/oatmeal_stb.v` (release 1.1) | `e4e4c41ec905f9aabc1f4a7b3a6d282d` |
| `build/grade/final/oatmeal_stb.def` (release 2.0) | `645590860c977917acce358f2facaef7` |
| `build/grade/final/oatmeal_stb.v` (release 2.0) | `46fdb1cc0ce3fce1109890e967f9ad84` |

The whole sign-off gives **SIGNOFF PASS** on the frozen database with the
installed kit (`signoff/oatmeal_stb.toml`, run 12), on release 1.0 with the
updated kit (`signoff/oatmeal_stb_eco.toml`, run 13, with the frozen outline,
pins, ports and logic) and on release 1.1 with the updated kit
(`signoff/oatmeal_stb_flush.toml`, run 15, with the outline, pins, pin order
and ports of release 1.0, and equivalence to the patched RTL), and on
release 2.0 with the updated kit at 833 ps (`signoff/oatmeal_stb_1g2.toml`,
run 20, with the outline, pins, pin order and ports of release 1.1).
Nothing is pending. The release runs of all four configurations pass
(run 22: 30, 30, 31 and 31 checks; releases 1.1 and 2.0 with the 17 faults
of release 1.1 caught, at 900 and 833 ps). After the testbench patch's
clock change, the release runs of release 1.1 and release 2.0 passed
again at commit `1349c48`, 31 checks each (run 23). In the same run, a
sign-off of release 1.1's power and IR drop passed beside seven
`make kit-update` calls and a `make handoff-flush`, and the kit's files
kept their size, time and inode, so the race of run 16 did not recur.

The outline is the frozen 212.112 x 132.570 um (28,119.7 um2), derived in
`doc/specification.rst`, section Floorplan, and locked as a sign-off goal.
The figures below come from the sign-off runs named, unless another source
is named.

| Target | Limit | Frozen (run 12) | Release 1.0 (run 13) | Release 1.1 (run 15) | Release 2.0, 833 ps (runs 20 to 22) | Source |
|---|---|---|---|---|---|---|
| Setup, routed, every mode and corner | >= 0 | +69.6 ps at SS | +44.3 ps at SS | +39.8 ps at SS | +36.3 ps at SS | sign-off `slack` |
| Hold, routed, SS and FF | >= 0 | +22.2 ps SS, +8.0 ps FF | +31.1 ps SS, +10.6 ps FF | +27.9 ps SS, +10.6 ps FF | +32.0 ps SS, +9.5 ps FF | sign-off `slack` |
| Setup margin on paths with over 100 um of M2 to M5 | >= 45 ps at freeze | +71.2 ps | +46.4 ps | not a target after freeze | not a target (worst class +34.9 ps) | `make path-report` on sign-off's extraction |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | 1000 | 1000 | 1000 | bench `test=workload` |
| Drain with a flush every 1,000 cycles; worst cycles from flush to ready | none | | | 1000; 42 | 1000; 44 (run 23, at exactly 833 ps) | bench `test=flush_cases` |
| Forwarding latency | <= 6 cycles | 5 | 5 | 5 | 5 | bench `test=workload` |
| Testbench runs passing | all | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 (runs 21 to 23) | sign-off `bench` |
| Die (frozen outline) | <= 28,119.7 um2, 1.6:1 | 28,119.7 um2, 1.600 | unchanged | unchanged | unchanged, with release 1.1's pins | sign-off `goals`, `frozen` |
| Utilization (cells, taps, macros) | <= 66% | 65.37% | 65.37% (one buffer more) | 65.49% | 65.21% | flow final report; floorplan check on the DEF |
| Banned cells of the updated kit | 0 | 1,046 | 0 | 0 | 0 | `make check-eco`, `make check-flush-eco`, `make check-grade` |
| Instances changed beyond the replacements (1.0) or the new logic (1.1) | <= 8%, <= 2% | | 0.00% (1 added) | 0.00% (1 added) | new layout | `make check-eco`, `make check-flush-eco`; sign-off `goals` 1.13% and 0.27% with all changes |
| Functional inputs straight into flops | all | | | 514 of 514 | 514 of 514 | port-register check |
| SLVT share of cells | <= 25% | 7.4% | 6.2% | 6.2% | 3.8% | `make check-flow`; netlist count |
| Port registers from the mean clock arrival, SS | <= 45 ps (41.6 ps at 833 ps) | 37.5 ps | 37.3 ps | 37.2 ps | 21.5 ps | sign-off `clocks` |
| Clock-pin slew at TT | <= 60 ps | 28.8 ps | 29.1 ps | 51.9 ps | 29.2 ps | sign-off `clocks` |
| Static IR drop | <= 3% | 2.74% | 2.75% | 2.75% | 2.87% | sign-off `ir` |
| Router DRC | 0 | 0 | 0 | 0 | 0 | flow; ECO route reports |
| Sampled DRC | no violation | 0 in 260 of 308 windows | 0 in 251 of 308 windows | 0 in 251 of 308 windows (16 seeds, run 17; 20 of the ECO's 210 changed windows never drawn) | 0 in 263 of 308 windows (20 seeds, run 20) | sign-off `drc`, seeded runs (runs 10, 20) |
| Coverage (lines / branches) | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% (runs 21 to 23) | sign-off `coverage` |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 16 of 20 | 29 of 30 / 16 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 (runs 21 to 23) | sign-off `mutants` |
| Review faults caught | all | 13 of 13 | | 17 of 17 (C1 to C4 and the release's) | 17 of 17 (runs 22, 23) | sign-off `faults` |
| Power at the workload | none | 103.7 mW | 104.1 mW | 104.2 mW | 109.2 mW | sign-off `power` |
| Placed cells | about 85,000 | 92,943 | 92,944 | 93,194 | 91,514 | flow; ECO netlists |

What is open:

- The sampled DRC of release 1.1 drew 251 of the 308 windows in 16 seeds
  (run 17, no violation), but 20 of the 210 windows that the flush ECO
  changed were never drawn, among them `c19r08`, which holds the new
  register `u_combine.flush_q` and eight of its gates. The deck has not run
  there. On release 2.0, 20 seeds drew 263 windows with no violation, and
  the 45 never drawn are listed in run 20, section 7.
- The grade's flow times `scan_en` for hold only; its setup is left to
  sign-off's shift mode (`constraints/oatmeal_stb_1g2_flow.sdc`).
- The grade's FF hold margin is +9.5 ps at sign-off, on the scan input
  path from `scan_l2_in` to `u_l2_link.data_q[75]`; a top that adds hold
  uncertainty at that port has little room.
- The sampled DRC deck draws 62 of the die's 308 windows a run, weighted
  by the layout's content. Seeds 1 to 23 drew 260 windows of the frozen
  database and seeds 1 to 16 drew 251 of the ECO database, with no
  violation. 48 and 57 windows, along the die's edges and mostly in the
  macro rows, were never drawn, and the deck has not run on them. Run 10
  (`runs/10_drc_whole_die.rst`) lists them.
- The register-file macros have a typical view only, so paths through them,
  their power and the IR drop are estimates. The hand-off views have not been
  read by a top level. Their timing models are written on each sign-off's own
  extraction and carry the block's derate in every arc, so that no arc is
  more than 5 ps optimistic against the block's sign-off at SS and FF (worst
  0.6 ps, `doc/integration.rst`, section Views). A top that derates cell
  delays must leave the block's instance out, or it derates these arcs twice.
  Without a sign-off run, `make check-views` times the shipped SPEF, which is
  the layout's own, and then fails by up to 18 ps against the models.
- The repair margin raised the port register offset from 18.8 to 37.5 ps,
  inside the 45 ps window of the port budgets. The tree builder balances at
  its own estimate, about 50 ps off the derated SS figure
  (`runs/07_clock_root_and_port_window.rst`).
- Five mutants survive the whole-run draw (one of 30, four of 20), within
  the bars. They were read as equivalent: the combining age never passes
  257, so the saturation constant is never compared; two head flags are
  never set together, which the arbiter's tie terms assume; a next-head
  register written without a store is reloaded before use; and a line's
  in-flight count is at most 1 when it reaches the head of the write-out
  order. No test can tell them apart at the ports, and the frozen RTL keeps
  the logic.
- Two testbench cases, `joint_clear_stale_acknowledge` and
  `write_out_after_last_merge`, have not been seen to fail on any mutant or
  fault. Taking out the in-flight count of design review finding R4 alone
  changes no output (`doc/design_review.rst`, section Planted faults). With
  the S1 fault the workload run still passes its own checks at 500 stores
  per 1,000 cycles, and the backpressure case catches it.
- Release 1.1's worst clock-pin slew at TT rose from 29.1 ps to 51.9 ps,
  under the 60 ps limit, at the clock pin of a new register. Each new
  register took the clock leaf of its nearest scan flop, and the leaf
  buffers were not resized for the added loads.
- On the patched RTL of release 1.1, four mutants survive the draw (one of
  30, three of 20), of the same kinds as release 1.0's survivors, and the
  same four survive at 833 ps (runs 21 and 22). No new test was written for
  them.
- The planted fault that the wait after a reset must catch
  (`tests/cases/flush_wait_turns.patch`) turns on from a count of core
  resets that fits `test=flush_cases` as it stands, so a change to the
  order of that run's tests can move it; `scripts/wait_fault.sh` then fails
  rather than passes, since it requires the wait's own message. It was run
  at 833 ps only, and is not part of CI.
- Release 1.1's 35 new registers joined the chain of their nearest scan
  flop: chain 11 grew from 1031 to 1060 flops, so a full load takes 29 more
  shift cycles, and the ECO's chain check allows that spread.
- The flush cases judge the outcome at the ports. The order of the lines
  that one flush closes cannot be seen there and is not checked, and the
  cycle-exact cases run with `l1_ready` held high. The interface now states
  that the last store that merges at a timeout is granted T cycles after
  the store that opened the line; the timeout case measures that gap (16 at
  T = 16) and does not assert it. The message model leaves out the
  restart of a completion by a second flush and a core reset in its flush
  run, which the testbench covers.
- The patched RTL's coverage and mutants run in its whole sign-off, not in
  CI, which runs its testbench alone to stay near 30 minutes.
- The project's clock script reads the installed kit only, so the clock
  figures of the ECO database come from sign-off alone. The scan shift of
  the ECO netlist (`make scan-shift-eco`, part of `make check-eco`) uses the
  installed kit's cell functions, which the update leaves unchanged.

## Use

The test command is

    make check

which runs the sign-off command's source, testbench, coverage and mutant
checks, the full-size flow through detailed routing (`make route`, about
two minutes, leaving the layout in `build/final/`), the project's checks of
the routed flow and layout targets (`make check-flow`), equivalence of the
final netlist to the RTL (`make equivalence`), the project's own
simulations (`make check-own`: a four-state run in which no control output
may be unknown after reset, and a shift through every scan chain of the
routed netlist), the early constraint and tap check on the placed design,
the floorplan and scan check, the kit-update ECO on the routed layout
with its checks (`make check-eco`), and release 1.1: the patched sources and
testbench under the sign-off command, the flush ECO with its checks
(`make check-flush-eco`), its equivalence to the patched RTL
(`make equivalence-flush`) and the four-state check of the patched RTL, and
release 2.0: the patched testbench at 833 ps under the sign-off command,
the grade's flow through detailed
routing with its routed checks (`make check-grade`), its equivalence to the
patched RTL (`make equivalence-grade`) and the early check of its placed
design. The patched RTL's coverage and mutants run in its whole sign-off
only. Each of
the project's checks is also run on a bad input that it must reject. The
sign-off of the sources and the early checks run as background lanes beside
the layouts (`scripts/check.sh`); their logs are printed at the end.
Alone on a fresh clone, `.ci/run` took 25 minutes (`tools/README.rst`,
run 23). The checks write about 11 GB into `build/` and stop at their start
when its disk has less than 20 GB free (`CHECK_MIN_FREE_GB`); a failing
stage prints the end of its log and the free space.

Other targets:

| Target | What it does |
|---|---|
| `make eco` | the updated kit and the ECO on the frozen database (release 1.0), into `build/eco/` |
| `make flush-eco` | the patched RTL and testbench copies, their synthesis and the combine-flush ECO on release 1.0 (release 1.1), into `build/flush/` |
| `make check-flush-eco`, `make equivalence-flush`, `make four-state-flush` | the checks of release 1.1 |
| `make grade` | release 1.1's patched RTL synthesized at 833 ps on the updated kit and laid out anew in release 1.1's outline with its pins (release 2.0), into `build/grade/`; `make grade-STAGE` runs one stage |
| `make check-grade`, `make equivalence-grade`, `make path-report-grade` | the checks, equivalence and worst paths by class of release 2.0 |
| `make flush-paths` | worst paths through the flush ECO's new logic on a sign-off run's extraction |
| `make handoff` | GDS, netlist, SPEF, SDC of each mode, abstract LEF and SS and FF Liberty models of the frozen database and the three releases, into `build/handoff/` (the grade's with its 833 ps constraints) |
| `make check-views` | reads the views together against a sign-off run (`SIGNOFF_TIMING=DIR`) |
| `make path-report` | worst setup and hold paths by class (`PATH_REPORT_SIGNOFF=DIR` for sign-off's extraction) |
| `make kit-trial` | the kit update tried on the routed layout, with the router's own extraction |
| `make model` | the protocol models |
| `make signoff` | rebuilds the frozen database, runs its checks and its release sign-off, then both ECOs and the grade, their checks and release sign-offs, and the views of all four (about three and a half hours; each sign-off on `SIGNOFF_JOBS` = 6 cores, up to 26 GB, run 22); `make signoff-frozen`, `signoff-eco`, `signoff-flush`, `signoff-grade` and `signoff-views` run one part |
| `scripts/flush_seeds.sh`, `scripts/wait_fault.sh` | the patched testbench's `flush_cases` run over seeds and periods on a sign-off-built bench, and the planted fault that its wait after a reset must catch (run 21) |

The project needs the machine's sign-off command `signoff` (its verdict,
SIGNOFF PASS, is the only sign-off), the ASAP7 platform of the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every generated file.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `oatmeal_stb` |
| `models/` | simulation models of the macro and the kit cells used in the RTL |
| `tb/` | self-checking testbench, reference model and run list |
| `model/` | protocol models (Murphi) |
| `constraints/` | timing constraints of both modes |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree and routing scripts |
| `tools/` | tool commands, tool versions and notes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `eco/` | late kit update, its trial and the ECO on the frozen database; `eco/flush/`, the RTL and testbench patches and the ECO of release 1.1 |
| `scripts/` | the project's own checks and helpers |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project's own checks |
| `tests/faults/` | patches that take the design review's RTL fixes out, planted by sign-off; `tests/faults/flush/`, those of release 1.1 |
