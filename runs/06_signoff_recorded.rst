========================================
Run 06: whole sign-off, figures recorded
========================================

1. Set-up
=========

``signoff run signoff/oatmeal_stb.toml --record`` on the routed layout of
``make route`` at commit ``272d705`` (sharpened testbench, reset control with
the acknowledge held low during the L2 reset). Both modes, three corners.

2. Result
=========

Every check passed but one::

    FAIL  electrical   12 of 13 items passed, 282 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_l2_n
    PASS  mutants      2 of 2 items passed, 578 s
    PASS  slack        48 of 48 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 1065 s
    figures: setup_slack_ns=0.023715 hold_slack_ns=0.010198 power_mw=103.99
             cell_area_um2=13473 synth_cells=78922 wire_length_um=8.5456e+05

The figures were written to ``runs/signoff.csv``. The table below compares the
main figures with run 05.

=====================  ========  ========
Figure                 Run 05    Run 06
=====================  ========  ========
Setup slack (ps)       +29.3     +23.7
Hold slack (ps)        +10.2     +10.2
Power (mW)             102.81    103.99
Cell area (um2)        13,357    13,473
Synthesized cells      79,052    78,922
Mutants (all/control)  24/13     29/15
=====================  ========  ========

3. Cause and follow-up
======================

In run 05 the flow's repair had put a buffer on the ``rst_l2_n`` input; in
this run it did not, and the pin drives the two reset-synchronizer flops
directly. The flow must insert a buffer at each reset port itself rather
than rely on repair. The item is listed in ``signoff/pending`` until then.
The project's own port-register check measured one clk_core port register
31.0 ps from the mean clock arrival at the slow corner (limit 30 ps), also
listed.
