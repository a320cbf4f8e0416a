# Oatmeal-STB

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor. It holds the committed stores of two
hardware threads (64 entries each), forwards their bytes to two load ports,
drains them in order into 16 write-combining lines and a 128-bit L1 write
port, and sends combined lines to the L2 over an asynchronous credit link.
It is one flat ASAP7 block with 16 register-file macros, closed at 1.11 GHz
(clk_core, 900 ps) and 800 MHz (clk_l2, 1250 ps). A 1.2 GHz grade (clk_core,
833 ps) of the same function in the same tile slot is release 2.0. Release
2.1 lays the grade out again with spare-cell groups (the 2.1 base) and
sets the combine timeout after a core reset to 32 cycles by a metal-only
ECO on them.

![Routed layout of release 2.1](doc/figures/layout_release_2_1.png)

The routed block of release 2.1 (212.1 x 132.6 um, run 24), drawn by
`make picture-metal`, with its two macro rows, the clock nets and the 50
spare groups marked.

## Current release

Release 2.1 is a metal-only ECO on the 2.1 base. A core reset, alone or
with the L2 reset, now sets the combine timeout T to 32 cycles (64 before),
and nothing else of the function changes (Oatmeal-STB specification,
section Release 2.1). The base is release 2.0's netlist laid out again by
`make spare` with 50 spare groups. The ECO (`make metal`) puts an inverter
and a NAND2 or NOR2 of one group in front of `timeout_q[5]` and
`timeout_q[6]`, adds no cell, moves none, and changes wiring on M2 to M5
alone.

Both were recorded at 833 ps on the updated kit (run 24): the base with
`signoff/oatmeal_stb_spare.toml` (layout of commit `f5984f4`) and release
2.1 with `signoff/oatmeal_stb_metal.toml` (ECO of commit `f6f106f`), each
**SIGNOFF PASS**, 30 checks. Release 2.1's frozen check with the held
layers M6 to M9 and V5 to V9 passes: 0 cells added, removed, resized or
moved, 10 nets rerouted. From a clean clone (built at `85a6131`, run at `d687c10`), `make signoff-spare signoff-metal` gave **SIGNOFF PASS** with `--release` for both, 31 checks each, record included, their views passed `make check-views`, and `make checksums` matched every database below (run 24).

`make checksums` compares every database built with the table below.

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
| `build/spare/final/oatmeal_stb.def` (2.1 base) | `f66203eec7ec001574b8a1967cd9b35a` |
| `build/spare/final/oatmeal_stb.v` (2.1 base) | `0b29bd2c507d8aa1f0864122db9e7f9b` |
| `build/metal/oatmeal_stb.def` (release 2.1) | `c6481602857fd5f306349334ae2de831` |
| `build/metal/oatmeal_stb.v` (release 2.1) | `f483737178c73714f80a2f0d9b934d3e` |

Release 2.0 (`make grade`) stays as released, and `make signoff-grade`
signs it off. Earlier releases are in the release notes
(`doc/release_notes.rst`), and every run in the run table
(`runs/runs.rst`).

## Targets

The outline is the frozen 212.112 x 132.570 um (28,119.7 um2), derived in
the Oatmeal-STB specification, section Floorplan. Figures come from the
sign-off runs named, unless another source is named.

| Target | Limit | Frozen (run 12) | Release 1.0 (run 13) | Release 1.1 (run 15) | Release 2.0, 833 ps (runs 20 to 22) | 2.1 base, 833 ps (run 24) | Release 2.1, 833 ps (run 24) | Source |
|---|---|---|---|---|---|---|---|---|
| Setup, routed, every mode and corner | >= 0 | +69.6 ps at SS | +44.3 ps at SS | +39.8 ps at SS | +36.3 ps at SS | +31.4 ps at SS | +31.4 ps at SS; new paths +300.9 ps | sign-off `slack` |
| Hold, routed, SS and FF | >= 0 | +22.2 ps SS, +8.0 ps FF | +31.1 ps SS, +10.6 ps FF | +27.9 ps SS, +10.6 ps FF | +32.0 ps SS, +9.5 ps FF | +24.9 ps SS, +9.2 ps FF | +24.9 ps SS, +9.2 ps FF; new paths +78.6 ps FF | sign-off `slack` |
| Setup margin on paths with over 100 um of M2 to M5 | >= 45 ps at freeze | +71.2 ps | +46.4 ps | not a target after freeze | not a target (worst class +34.9 ps) | not a target | not a target | `make path-report` on sign-off's extraction |
| Drained stores per 1,000 core cycles | >= 990 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | bench `test=workload` |
| Drain with a flush every 1,000 cycles; worst cycles from flush to ready | none |  |  | 1000; 42 | 1000; 44 (run 23, at exactly 833 ps) | 1000; 44 | 1000; 44 | bench `test=flush_cases` |
| Forwarding latency | <= 6 cycles | 5 | 5 | 5 | 5 | 5 | 5 | bench `test=workload` |
| Testbench runs passing | all | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 (runs 21 to 23) | 12 of 12 | 12 of 12, with the timeout cases | sign-off `bench` |
| Die (frozen outline) | <= 28,119.7 um2, 1.6:1 | 28,119.7 um2, 1.600 | unchanged | unchanged | unchanged, with release 1.1's pins | unchanged, with release 2.0's pins | unchanged, and the base's layers | sign-off `goals`, `frozen` |
| Utilization (cells, taps, macros) | <= 66% | 65.37% | 65.37% (one buffer more) | 65.49% | 65.21% | 65.70%, spares 0.279% | 65.70% | flow final report; floorplan check on the DEF |
| Banned cells of the updated kit | 0 | 1,046 | 0 | 0 | 0 | 0 | 0 | `make check-eco`, `make check-flush-eco`, `make check-grade`, `make check-base`, `make check-metal` |
| Instances changed beyond the replacements (1.0) or the new logic (1.1) | <= 8%, <= 2% |  | 0.00% (1 added) | 0.00% (1 added) | new layout | new layout | 0 added, removed, resized or moved | `make check-eco`, `make check-flush-eco`; sign-off `goals` 1.13% and 0.27% with all changes |
| Functional inputs straight into flops | all |  |  | 514 of 514 | 514 of 514 | 514 of 514 | 514 of 514 | port-register check |
| SLVT share of cells | <= 25% | 7.4% | 6.2% | 6.2% | 3.8% | 4.6% | 4.6% | `make check-flow`; netlist count |
| Port registers from the mean clock arrival, SS | <= 45 ps (41.6 ps at 833 ps) | 37.5 ps | 37.3 ps | 37.2 ps | 21.5 ps | 22.2 ps | 22.2 ps | sign-off `clocks` |
| Clock-pin slew at TT | <= 60 ps | 28.8 ps | 29.1 ps | 51.9 ps | 29.2 ps | 28.8 ps | 28.8 ps | sign-off `clocks` |
| Static IR drop | <= 3% | 2.74% | 2.75% | 2.75% | 2.87% | 2.87% | 2.87% | sign-off `ir` |
| Router DRC | 0 | 0 | 0 | 0 | 0 | 0 | 0 in sign-off `routing` | flow; ECO route reports |
| Sampled DRC | no violation | 0 in 260 of 308 windows | 0 in 251 of 308 windows | 0 in 251 of 308 windows (16 seeds, run 17; 20 of the ECO's 210 changed windows never drawn) | 0 in 263 of 308 windows (20 seeds, run 20) | 0 in 62 of 308 windows | 0 in 62 of 308 windows; the 3 windows whose shapes changed drawn in 4 runs, 0 violations | sign-off `drc`, seeded runs (runs 10, 20) |
| Coverage (lines / branches) | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% (runs 21 to 23) | 100% / 100% | 100% / 100% | sign-off `coverage` |
| Mutants caught (all / control) | 85% / 70% | 29 of 30 / 16 of 20 | 29 of 30 / 16 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 (runs 21 to 23) | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | sign-off `mutants` |
| Review faults caught | all | 13 of 13 |  | 17 of 17 (C1 to C4 and the release's) | 17 of 17 (runs 22, 23) | 17 of 17 | 18 of 18 (with the old timeout) | sign-off `faults` |
| Power at the workload | none | 103.7 mW | 104.1 mW | 104.2 mW | 109.2 mW | 109.5 mW | 109.5 mW | sign-off `power` |
| Placed cells | about 85,000 | 92,943 | 92,944 | 93,194 | 91,514 | 92,740 (650 spare) | 92,740 | flow; ECO netlists |

## Open items

The full list is in the release notes, section Open items.

- `make signoff` has not run from a clean checkout with release 2.1, and
  `make signoff-flush signoff-grade` not from a clean clone since the
  testbench patch changed at `1349c48`. Of the targets of `make signoff`, the clean clone ran those of the base and release 2.1; the frozen database and release 1.0 were rebuilt there with matching checksums, but their `--release` sign-offs last ran from a clean clone at `ab7b15e`.
- Sampled DRC has not drawn every window: 45 of release 2.0's and 20 that
  release 1.1's ECO changed were never drawn. The three windows whose
  shapes release 2.1 changed were drawn, with no violation.
- FF hold is +9.2 ps on the base and release 2.1 (a spare flop's scan
  output into the next chain flop) and +9.5 ps on release 2.0.
- The macros have a typical view only, so their paths, power and IR drop
  are estimates, and no top level has read the hand-off views.
- Five mutants survive on the frozen RTL (read as equivalent) and four of
  the same kinds on the patched RTL. Two testbench cases have never failed.
- The wait fault after a reset, coverage and mutants of the patched RTL
  are not in CI, for its time.

## Build and test

The test command, which CI calls, is

    make check

It runs the sign-off command's source checks, the frozen flow through
detailed routing with its checks, both ECOs of releases 1.0 and 1.1, the
2.1 base with its spare checks and release 2.1's metal ECO, with their
checks and equivalence, and each of the project's checks on a bad input
that it must reject. Release 2.0's own layout is left to `make
signoff-grade`. Alone on a fresh clone, `.ci/run` took 30 min 39 s
(`tools/README.rst`, run 24). The checks write about 14 GB into `build/`
and stop at their start when it has less than 20 GB free
(`CHECK_MIN_FREE_GB`). `make signoff` rebuilds every database, signs off
the frozen database, release 1.0, the 2.1 base and release 2.1 with
`--release`, writes and judges their views and compares the checksums
above. The checks of each release and the other targets are listed in the
release notes.

The project needs the machine's sign-off command `signoff` (its verdict,
SIGNOFF PASS, is the only sign-off), the ASAP7 platform of the OpenROAD flow
scripts in `$FLOW_HOME`, Verilator, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every generated file.
