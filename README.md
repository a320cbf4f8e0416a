# Oatmeal-STB

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. It holds the committed stores of two
hardware threads (64 entries each), forwards their bytes to two load ports,
drains them in order into 16 write-combining lines and a 128-bit L1 write
port, and sends combined lines to the L2 over an asynchronous credit link.
It is one flat ASAP7 block with 16 register-file macros, closed at 1.11 GHz
(clk_core, 900 ps) and 800 MHz (clk_l2, 1250 ps). The current release, 2.2,
is the 1.2 GHz grade (clk_core, 833 ps) in the same tile slot, laid out anew
with 50 spare-cell groups.

![Routed layout of release 2.2](doc/figures/layout_release_2_2.png)

The routed block of release 2.2 (212.1 x 132.6 um, run 25), drawn by
`make picture-retire`, with its two macro rows, the clock nets and the 50
spare groups marked.

## Current release

Release 2.2 mends two faults of every earlier database. An L2 reset alone
could lose a line whose fourth beat was on the pins after `rst_l2_n` fell,
because the link retired it in that cycle, and no sign-off check timed
`scan_en`. A line is now retired three `clk_l2` edges after the L2 sampled
its fourth beat, and only if the L2 side's reset is not seen by then, so
every line that the L2 may not have taken is sent again whole
(`l2_retire/rtl.patch`, Oatmeal-STB specification, section Release 2.2).
Sign-off times `scan_en` in scan shift against both clocks, and the layout
flow holds its setup paths to 6.0 ns. The function is otherwise release
2.1's, T of 32 after a core reset included. `make retire` lays it out from
synthesis at 833 ps in release 2.0's outline, pins, pin order, ports, macro
places and power grid (`flow/release_2_0_floorplan.def`).

Release 2.2 was recorded at 833 ps on the updated kit with
`signoff/oatmeal_stb_retire.toml` (run 25, layout of commit `1bc6238`):
**SIGNOFF PASS**, 30 checks, with setup +38.6 ps and hold +11.1 ps at FF,
every `scan_en` path timed in scan shift, 19 of 19 faults caught, and the
frozen outline, pins, pin order, ports and macro places of release 2.0.
From a clean clone of commit `ad4b198`, `make signoff-retire` rebuilt the layout with the checksums below, passed `make check-retire`, equivalence and the four-state check, and gave **SIGNOFF PASS** with `--release`, 31 checks, record included (run 25). Its last step, the path report, then stopped on a spare flop's path, which the next commit classes. The views pass `make check-views` against the record run (worst optimism 0.4 ps).

`make checksums` compares the databases that the current checkout builds
with the table below. The databases of releases 1.0 to 2.1 are built at
commit `a36bdc3`, whose ECO scripts and patches stay in `eco/` outside the
build and CI, and their checksums are in the release notes.

| File | MD5 |
|---|---|
| `build/final/oatmeal_stb.def` (frozen) | `b30bd988fa1466559876c5d89724a0dc` |
| `build/final/oatmeal_stb.v` (frozen) | `cea4867067b094af3f0f0f865cd63fab` |
| `build/retire/final/oatmeal_stb.def` (release 2.2) | `ec112e25b9372a9c215c1c054f82b6c0` |
| `build/retire/final/oatmeal_stb.v` (release 2.2) | `4c531d66262598f4febf005b209a4e13` |

## Targets

The outline is the frozen 212.112 x 132.570 um (28,119.7 um2), derived in
the Oatmeal-STB specification, section Floorplan. Figures come from the
sign-off runs named, unless another source is named.

| Target | Limit | Frozen (run 12) | Release 2.1, 833 ps (run 24) | Release 2.2, 833 ps (run 25) | Source |
|---|---|---|---|---|---|
| Setup, routed, every mode and corner | >= 0 | +69.6 ps at SS | +31.4 ps at SS; new paths +300.9 ps | +38.6 ps at SS | sign-off `slack` |
| Hold, routed, SS and FF | >= 0 | +22.2 ps SS, +8.0 ps FF | +24.9 ps SS, +9.2 ps FF; new paths +78.6 ps FF | +23.8 ps SS, +11.1 ps FF | sign-off `slack` |
| Paths from `scan_en` in scan shift, setup and hold | >= 0 | not timed | not timed | +4675.8 ps setup SS, +48.8 ps hold FF | sign-off `slack`; `make scan-enable-report` |
| Setup margin on paths with over 100 um of M2 to M5 | >= 45 ps at freeze | +71.2 ps | not a target | not a target | `make path-report` on sign-off's extraction |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | 1000 | 1000 | bench `test=workload` |
| Drain with a flush every 1,000 cycles; worst cycles from flush to ready | none |  | 1000; 44 | 1000; 48 | bench `test=flush_cases` |
| Forwarding latency | <= 6 cycles | 5 | 5 | 5 | bench `test=workload` |
| Testbench runs passing | all | 11 of 11 | 12 of 12, with the timeout cases | 12 of 12, with the L2 reset at each beat | sign-off `bench` |
| Die (frozen outline) | <= 28,119.7 um2, 1.6:1 | 28,119.7 um2, 1.600 | unchanged, and the base's layers | unchanged, with release 2.0's rows, macros and pins | sign-off `goals`, `frozen` |
| Utilization (cells, taps, macros) | <= 66% | 65.37% | 65.70% | 65.39%, spares 0.279% | flow final report; floorplan check on the DEF |
| Banned cells of the updated kit | 0 | 1,046 | 0 | 0 | `make check-retire`; release 2.1 by `make check-metal` at `a36bdc3` |
| Instances changed beyond the replacements (1.0) or the new logic (1.1) | <= 8%, <= 2% |  | 0 added, removed, resized or moved | new layout | release 2.1: sign-off `frozen` |
| Functional inputs straight into flops | all |  | 514 of 514 | 514 of 514 | port-register check |
| SLVT share of cells | <= 25% | 7.4% | 4.6% | 4.7% | `make check-flow`; netlist count |
| Port registers from the mean clock arrival, SS | <= 45 ps (41.6 ps at 833 ps) | 37.5 ps | 22.2 ps | 21.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | <= 60 ps | 28.8 ps | 28.8 ps | 30.3 ps | sign-off `clocks` |
| Static IR drop | <= 3% | 2.74% | 2.87% | 2.86% | sign-off `ir` |
| Router DRC | 0 | 0 | 0 in sign-off `routing` | 0 | flow; ECO route reports |
| Sampled DRC | no violation | 0 in 260 of 308 windows | 0 in 62 of 308 windows; the 3 windows whose shapes changed drawn in 4 runs, 0 violations | 0 in 62 of 308 windows | sign-off `drc` |
| Coverage (lines / branches) | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 16 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | sign-off `mutants` |
| Review faults caught | all | 13 of 13 | 18 of 18 (with the old timeout) | 19 of 19 (with the old retirement) | sign-off `faults` |
| Power at the workload | none | 103.7 mW | 109.5 mW | 109.4 mW | sign-off `power` |
| Placed cells | about 85,000 | 92,943 | 92,740 | 91,592 (650 spare) | flow; ECO netlists |

## Open items

The full list is in the release notes, section Open items.

- The testbench's twelve runs take 45 s in all, over the 40 s that the
  sign-off command asks for, which slows its gate simulation and mutants.
- The views of release 2.2 were judged in the working build, not in the
  clean clone.
- The frozen database's `--release` sign-off last ran from a clean clone at
  `ab7b15e`. Its constraints file has since gained the `SCAN_ENABLE_TIMED`
  branch, which it leaves unset, and it rebuilds with the checksums below.
- Sampled DRC draws 62 of the 308 windows a run. Release 2.2's record run
  drew one seed with no violation, and the other 246 windows of the new
  layout were not drawn.
- The macros have a typical view only, so their paths, power and IR drop
  are estimates, and no top level has read the hand-off views.
- Five mutants survive on the frozen RTL (read as equivalent), and one of
  30 and three of 20 on release 2.2's RTL. Two testbench cases have never
  failed.
- The wait fault after a reset, coverage and mutants of the patched RTL are
  not in CI, for its time.

## Build and test

The test command, which CI calls, is

    make check

It runs the sign-off command's source checks, the frozen flow through
detailed routing with its checks, release 2.2 through detailed routing
with its spare, floorplan and routed checks, equivalence and early and
frozen sign-off checks, and each of the project's checks on a bad input
that it must reject. Alone on a fresh clone, `.ci/run` took 17 min
(`tools/README.rst`, run 25). The checks stop at their start when `build/`
has less than 20 GB free (`CHECK_MIN_FREE_GB`). `make signoff` rebuilds the
frozen database and release 2.2, signs both off with `--release`, writes and
judges their views and compares the checksums above. The ECO targets of
releases 1.0, 1.1 and 2.1 and the layouts of release 2.0 and the 2.1 base
run at commit `a36bdc3`. The checks and the other targets are listed in the
release notes.

The project needs the machine's sign-off command `signoff` (its verdict,
SIGNOFF PASS, is the only sign-off), the ASAP7 platform of the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every generated file.
