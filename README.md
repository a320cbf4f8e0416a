# Oatmeal-STB

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. It holds the committed stores of two
hardware threads (64 entries each), forwards their bytes to two load ports,
drains them in order into 16 write-combining lines and a 128-bit L1 write
port, and sends combined lines to the L2 over an asynchronous credit link.
It is one flat ASAP7 block with 16 register-file macros, closed at 1.11 GHz
(clk_core, 900 ps) and 800 MHz (clk_l2, 1250 ps).

![Routed layout](doc/figures/layout.png)

The picture shows the routed block (212.6 x 132.8 um): the forwarding
macros in the north row, the drain, combining and FIFO macros in the south
row, and the clock nets.

## Status

The design is **not signed off**. The RTL is not frozen yet. The figures
below come from commit `f0c3cd6` (flow) on the RTL of commit `2591cc9`,
from the flow's own reports; the sign-off command's figures are in
`runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup at SS, placed (ideal clocks) | WNS >= -45 ps | -14.9 ps | run 02 follow-up, `make place` |
| clk_core setup at SS, routed | >= 0 | +17.8 ps | flow final report |
| Hold at SS / FF, routed | >= 0 | +30.2 / +10.5 ps | flow final report |
| clk_l2 setup at SS, routed | >= 0 | met | flow final report |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | bench `test=workload` |
| Forwarding latency | <= 6 cycles | 5 | bench `test=workload` |
| Utilization (cells, taps, macros) | <= 66% | 65.24% routed | flow final report |
| Aspect ratio | 1.6:1 | 1.6004 | floorplan check |
| SLVT share of cells | <= 25% | 3.0% | flow final report |
| Static IR drop | <= 3% | 2.77% VDD, 2.82% VSS | flow's own analysis, not sign-off |
| Router DRC | 0 | 0 | flow |
| Placed cells | about 85,000 | 90,764 (87,549 before the tree and repair) | flow |

Open items are listed, with their figures, in `signoff/pending` and in the
run records under `runs/`. Mutant coverage of the testbench is below its
bars. The whole sign-off has not yet passed.

## Use

The test command is

    make check

which runs the sign-off command's source, testbench and mutant checks, the
full-size flow to placement, the early constraint and tap check on the
placed design, and the project's floorplan and scan check (also on a bad
input, which it must reject). `make route` carries the flow on to a routed,
filled and streamed layout in `build/final/`, and `make model` runs the
protocol models. `make check-own` runs the project's own simulations, a
four-state check that no control output is unknown after reset and a shift
through every scan chain of the routed netlist, each also on a bad input
that it must reject.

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
| `scripts/` | the project's own checks and helpers |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project's own checks |
