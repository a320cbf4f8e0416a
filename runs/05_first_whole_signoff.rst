=================================
Run 05: first whole sign-off run
=================================

1. Set-up
=========

``signoff run signoff/oatmeal_stb.toml`` on the routed layout of the flow at
the RTL with the registered head match (commit ``64887ac``), both modes
(func and scan_shift), slow, typical and fast corners.

2. Result
=========

Every check that judges the design passed. Two items did not::

    OPEN  mutants      0 of 2 items passed, 660 s
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oatmeal_stb

    figures: setup_slack_ns=0.02928 hold_slack_ns=0.010214 power_mw=102.81
             die_area_um2=27898 core_area_um2=26434 cell_area_um2=13357
             wire_length_um=8.3006e+05 synth_cells=79052

The other checks (bench, coverage, gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics,
goals) passed. The whole run took about 20 minutes.

3. Follow-up
============

The testbench was sharpened (run record 03 lists the survivors), and the
next whole run is made with ``--record`` so that ``runs/signoff.csv`` holds
its figures. A four-state simulation then showed that the clear request and
acknowledge of the reset control stayed unknown from an unknown start, so
the acknowledge is now held low during the L2 reset.
