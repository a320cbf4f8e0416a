=============================================
Run 14: release 1.0 from a clean checkout
=============================================

1. Set-up
=========

``make signoff`` ran in a clean clone of commit ``4f92862`` with an empty
build folder and an empty ``HOME``. It rebuilt the frozen database, ran the
project's checks on it, ran ``signoff run signoff/oatmeal_stb.toml
--release``, built the kit-update ECO with its checks, ran ``signoff run
signoff/oatmeal_stb_eco.toml --release``, wrote the hand-off views of both
databases and checked each set against its sign-off run. The whole target
took 60 minutes. The machine also ran sampled DRC runs at the same time.

A first attempt at commit ``f674cd3`` stopped at the scan shift of the
frozen netlist: chain 14 came out inverted. Repair with a setup margin had
put a ``CKINVDCx16`` inverter on that chain, and the floorplan check that
writes the chain table passed through the cell without counting its
inversion. The check now counts it, and chain 14 is listed as inverting.

2. Databases
============

Both databases came out with the checksums of runs 12 and 13.

=================================  ==================================
File                               MD5
=================================  ==================================
``build/final/oatmeal_stb.def``    ``b30bd988fa1466559876c5d89724a0dc``
``build/final/oatmeal_stb.v``      ``cea4867067b094af3f0f0f865cd63fab``
``build/eco/oatmeal_stb.def``      ``9b0e447caec3c1c9bf63d7c3ddf77c42``
``build/eco/oatmeal_stb.v``        ``3af19854f5e3dc8a874de6a4279cf804``
=================================  ==================================

3. Results
==========

Every step passed. Selected lines of the log::

    PASSED 46 checks                      (floorplan and scan, routed)
    PASSED 11 checks, 0 listed misses     (routed flow)
    PASSED 9 checks, 0 listed misses      (layout targets)
    PASS 17 chains shift as .../chains_final.txt lists them (2 s)
    PASS  faults       13 of 13 items passed, 228 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS oatmeal_stb: 30 passed; not applicable: frozen, antenna,
        rebuilt, levels
    check_banned: PASS 92960 instances, none of the 76 banned cells
    pass  changes within 8%   0.00% in the DEFs, 0.00% in the report
    check-eco: the ECO passes, and each bad input is rejected
    PASS  frozen       5 of 5 items passed, 424 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oatmeal_stb_eco: 30 passed; not applicable: antenna,
        rebuilt, levels, faults
    PASSED  0 failed                      (views, frozen and ECO)
    pass  bad case renamed_pin rejected: pins:names:LEF

Both release runs found the main figures within 2% of those recorded in runs
12 and 13. The mutant draw caught 29 of 30 and 16 of 20 in both. The
surviving mutants are 24, 90, 95, 96 and 107, which the README lists.

After this run, ``make signoff`` also runs ``make path-report`` on the
frozen sign-off's extraction, which now checks the 45 ps setup margin of
paths with over 100 um on M2 to M5. That step was run alone on this run's
output folder (30 such paths, worst +71.2 ps, and the bad case of every
slack 50 ps lower rejected), not as part of a whole ``make signoff``.

4. Not checked or estimated
===========================

The DRC deck drew 62 of the 308 windows in each release run. The seeded runs
of run 10 cover more of the die. The register-file macros have a typical
view only, so paths through them, their power and the IR drop are
estimates. The views were judged against sign-off's timing of the same
layout, and no top level has read them.
