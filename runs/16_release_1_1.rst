=====================================================
Run 16: release sign-off of the three databases
=====================================================

1. Set-up
=========

The steps of ``make signoff`` ran in a clean clone with an empty build
folder, in two parts:

* at commit ``86ffed6``: ``make route``, ``make check-flow``, ``make
  equivalence``, ``make check-own``, ``signoff run signoff/oatmeal_stb.toml
  --release``, ``make path-report`` on that run, ``make check-eco`` and
  ``signoff run signoff/oatmeal_stb_eco.toml --release`` (69 minutes);
* on the same clone at commit ``c41674c``: ``make check-flush-eco``, ``make
  equivalence-flush`` and ``make four-state-flush`` (7 minutes); then at
  commit ``27f2166``: ``signoff run signoff/oatmeal_stb_flush.toml
  --release``, ``make handoff`` and ``make check-views`` for each database.

The commits between the parts change no RTL, constraint, flow or ECO script,
so the clone's stage hashes held and nothing was rebuilt. A first release
run of the flush configuration at ``c41674c`` passed 30 checks and failed
``record``, because the row that run 15 wrote to ``runs/signoff.csv`` was
committed after that commit. It was run again at ``27f2166`` and was
killed by the kernel for lack of memory during its ``faults`` check, after
every other check had passed. The third, with 6 jobs (``-j 6``) as the
recorded run 15, failed ``power`` and ``ir`` on a half-written Liberty file:
``make handoff-frozen handoff-eco``, started beside it, ran ``make
kit-update``, which writes the updated kit anew on every call. The fourth
run, at the same commit with nothing beside it, gave SIGNOFF PASS with 31 checks, the 17 faults and the
comparison with run 15's recorded figures included, and the same figures as
run 15.

2. Results
==========

The clean builds gave the checksums below, the same as the databases of
runs 12, 13 and 15.

============================================  ================================
File                                          MD5
============================================  ================================
``build/final/oatmeal_stb.def`` (frozen)      b30bd988fa1466559876c5d89724a0dc
``build/final/oatmeal_stb.v`` (frozen)        cea4867067b094af3f0f0f865cd63fab
``build/eco/oatmeal_stb.def`` (release 1.0)   9b0e447caec3c1c9bf63d7c3ddf77c42
``build/eco/oatmeal_stb.v`` (release 1.0)     3af19854f5e3dc8a874de6a4279cf804
``build/flush/oatmeal_stb.def`` (release 1.1) fe6cf52afc103f45e060648143929d65
``build/flush/oatmeal_stb.v`` (release 1.1)   e4e4c41ec905f9aabc1f4a7b3a6d282d
============================================  ================================

The verdicts of the three release runs were:

::

    SIGNOFF PASS oatmeal_stb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oatmeal_stb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS oatmeal_stb_flush: 31 passed; not applicable: antenna, rebuilt, levels

The project's checks passed in the same clone: the routed-flow checks,
equivalence of the frozen netlist, the four-state and scan-shift runs of
the frozen design and of the patched RTL and ECO netlist, ``make
check-eco``, ``make check-flush-eco`` (each check rejecting its bad input)
and ``make equivalence-flush`` (equivalence exit 0, EQUIVALENT). ``make
path-report`` on the frozen run kept every path with over 100 um of M2 to M5
above the 45 ps margin.

``make handoff`` and ``make check-views`` judged the views of each database
against its release run. The views of the frozen database and release 1.0
passed in the clean clone, with worst optimism -0.6 ps, and both bad cases
(a renamed LEF pin, and an early output arc moved 10 ps) were rejected. The
views of release 1.1 were checked against run 15 in the working build, with
the same result (worst optimism 0.6 ps at ``load1_ready``, SS).
