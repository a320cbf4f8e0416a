# Oatmeal-STB

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. It holds the committed stores of two
hardware threads (64 entries each), forwards their bytes to two load ports,
drains them in order into 16 write-combining lines and a 128-bit L1 write
port, and sends combined lines to the L2 over an asynchronous credit link.
It is one flat ASAP7 block with 16 register-file macros, closed at 1.11 GHz
(clk_core, 900 ps) and 800 MHz (clk_l2, 1250 ps).

![Routed layout](doc/figures/layout.png)

The picture shows the routed block (212.1 x 132.6 um): the forwarding
macros in the north row, the drain, combining and FIFO macros in the south
row, and the clock nets.

## Status

RTL freeze is declared, with the frozen outline of 212.112 x 132.570 um
(28,119.7 um2), derived in `doc/specification.rst`, section Floorplan. From
here on an RTL change needs a reason from a report, a review or a failing
test. The figures below come from the whole sign-off run 09
(`runs/09_signoff_frozen.rst`) on the routed layout built from commit
`dcd64c9`, unless another source is named. The layout rebuilt at later
commits is the same (identical DEF and netlist).

The whole sign-off gives **SIGNOFF PASS** on this layout (run 09, 28
checks passed, none pending). The release is not signed off: the ECO of the
late kit update, which the release is, is not built yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, routed, every mode and corner | >= 0 | +24.6 ps at SS (scan shift +338.8 ps) | sign-off `slack` |
| Hold, routed, SS and FF | >= 0 | +30.2 ps at SS, +10.2 ps at FF | sign-off `slack` |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | bench `test=workload` |
| Forwarding latency | <= 6 cycles | 5 | bench `test=workload` |
| Utilization (cells, taps, macros) | <= 66% | 65.11% routed | flow final report |
| Die (frozen outline) | 1.6:1, never grows | 212.112 x 132.570 um, 1.600 | floorplan check, sign-off `size` |
| SLVT share of cells | <= 25% | 1.9% | `make check-flow` |
| Port registers from the mean clock arrival, SS | <= 30 ps | 18.8 ps (sign-off), 20.4 ps (own check) | sign-off `clocks`; `make check-flow` |
| Clock-pin slew at TT | <= 60 ps | 29.6 ps | `make check-flow` |
| Static IR drop | <= 3% | 2.76% | sign-off `ir` |
| Router DRC | 0 | 0 | flow, `make check-flow` |
| Coverage (lines / branches) | >= 90% | 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 15 of 20 (16 of 20 with the later case) | sign-off `mutants` |
| Late kit update, trial on the layout of run 09 | no banned cell, <= 8% changed | 186 replaced, 0 left, 1 more changed (0.00%), setup +0.2 ps | `make kit-trial` |
| Placed cells | about 85,000 | 92,001 (with taps, tree and repair) | flow |

What is open:

- The ECO of the late kit update on the frozen database, with its own
  sign-off configuration, is not built. The trial of the update on the
  layout of run 09 (`make kit-trial`, the router's own extraction) replaced
  186 banned inverters, changed one more instance and left setup at +0.2 ps
  at SS. No sign-off has judged it.
- The specification asks the frozen design for 45 ps of setup margin on
  long M2 to M5 paths. The flow does not reserve it; the routed design has
  about 11 to 25 ps at SS.
- The hand-off views of `make handoff` (GDS, netlist, SPEF, SDC, abstract
  LEF and a Liberty model at SS and at FF, each corner in a session of its
  own) were written, but no top level has read them yet. Paths that touch
  the register-file macros are estimates, since the macros have a typical
  view only.
- The port register window met 30 ps only on the frozen outline (18.7 ps
  in sign-off). On the smaller trial outline it read 30.4 ps, and three
  clock-tree repairs did not mend it (`runs/07_clock_root_and_port_window.rst`),
  so a later layout may miss it again.
- Six mutants survived run 09 (one of 30 in the full draw, five of 20 in
  the control draw). A later case, `test=entry_freed_at_allocation`, kills
  one of them (`signoff run --only bench,coverage,mutants` after it: 29 of
  30 and 16 of 20, with the same draw). The other five were read as
  equivalent: the combining age never passes 257, so the saturation
  constant is never compared; two head flags are never set together, which
  the arbiter's tie terms assume; the next-head registers written without a
  store are reloaded before use; and a line's in-flight count is at most 1
  when it reaches the head of the write-out order. No test can tell them
  apart at the ports, and the frozen RTL keeps the logic.
- Two testbench cases could not be shown to fail on any mutant:
  `joint_clear_stale_acknowledge` and `write_out_after_last_merge`. Removing
  the joint-clear hold alone is caught by no test, because the L2 link's own
  8-cycle start wait covers the same window.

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
and the floorplan and scan check. Each of the project's checks is also run
on a bad input that it must reject. `make model` runs the protocol models,
`make kit-trial` applies the late kit update to the routed layout,
`make handoff` writes the hand-off views into `build/handoff/`, and
`make signoff` rebuilds the layout and runs the project's checks and the
whole sign-off (about 30 minutes, up to 36 GB).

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
| `eco/` | late kit update and its trial on the routed layout |
| `scripts/` | the project's own checks and helpers |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project's own checks |
