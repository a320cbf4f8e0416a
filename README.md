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

The design is **not signed off**, and the RTL is not frozen. The figures
below come from the whole sign-off run 06 (`runs/06_signoff_recorded.rst`)
on the routed layout built from commit `272d705`, unless another source is
named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup at SS, placed (ideal clocks) | WNS >= -45 ps | -14.9 ps | run 04, `make place` |
| Setup, routed, every mode and corner | >= 0 | +8.3 ps at SS | flow final report; sign-off `slack` passed |
| Hold, routed, SS and FF | >= 0 | +28.5 / +10.9 ps | flow final report; sign-off `slack` passed |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | bench `test=workload` |
| Forwarding latency | <= 6 cycles | 5 | bench `test=workload` |
| Utilization (cells, taps, macros) | <= 66% | 65.68% routed | flow final report |
| Aspect ratio | 1.6:1 | 1.6004 | floorplan check |
| SLVT share of cells | <= 25% | 2.9% | `make check-flow` |
| Port registers from the mean clock arrival | <= 30 ps | 31.0 ps at SS (clk_core) | `make check-flow`, listed in `signoff/pending` |
| Clock-pin slew at TT | <= 60 ps | 31.1 ps | `make check-flow` |
| Static IR drop | <= 3% | passed | sign-off `ir` |
| Router DRC | 0 | 0 | flow, `make check-flow` |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 15 of 20 | sign-off `mutants` |
| Placed cells | about 85,000 | 91,786 (87,549 before the tree and repair) | flow |

What is open:

- A buffer at the `rst_l2_n` port was missing in the recorded run
  (sign-off `electrical`, item `port_buffers`); it is listed in
  `signoff/pending`.
- One clk_core port register lies 31.0 ps from the mean clock arrival at the
  slow corner against 30 ps.
- The clock root of clk_core sits at the north edge, not at the centre of
  the entry array as planned.
- The outline is not frozen. The late kit update has not yet been applied to
  a trial layout, so the room that the ECO needs inside the outline is not
  measured, and the routed utilization is already 65.68%.
- The protocol models in `model/` are not yet complete.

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
on a bad input that it must reject. `make model` runs the protocol models
and `signoff run signoff/oatmeal_stb.toml` the whole sign-off (about 20
minutes, up to 36 GB).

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
