===============================================
Run 08: whole sign-off on the frozen outline
===============================================

1. Set-up
=========

``signoff run signoff/oatmeal_stb.toml --record`` on the routed layout of
``make route`` at commit ``eb8f92d``: the frozen outline of 212.112 x
132.570 um, the clk_core root at the entry array centre and a buffer at
each reset port. Both modes, three corners. The testbench was that of the
earlier runs (twelve runs).

2. Result
=========

Every check passed but ``electrical``::

    FAIL  electrical   11 of 14 items passed, 432 s
            fail slew/func/SS: 1 pins over; worst hold21547/Y 0.3203 ns (at most 0.32)
            fail slew/scan_shift/SS: 1 pins over; worst hold21547/Y 0.3203 ns (at most 0.32)
            fail pending/port_buffers: nothing fails under the pending row
                 oatmeal_stb:electrical:port_buffers: remove the row
    PASS  slack        48 of 48 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 1676 s
    figures: setup_slack_ns=0.024795 hold_slack_ns=0.010169 power_mw=103.5
             die_area_um2=28120 core_area_um2=26649 cell_area_um2=13463

The table below compares the main figures with run 06.

=======================  ========  ========
Figure                   Run 06    Run 08
=======================  ========  ========
Setup slack (ps)         +23.7     +24.8
Hold slack (ps)          +10.2     +10.2
Port register skew (ps)  29.9      18.7
Clock skew (ps)          42.1      29.4
Die area (um2)           27,898    28,120
Cell area (um2)          13,473    13,463
Power (mW)               103.99    103.5
Mutants (all/control)    29/15     29/15
=======================  ========  ========

3. Cause and fix
================

``hold21547`` is a BUFx2 hold buffer that drives the same write-data bit of
two register-file macros. The flow's last slew repair comes before hold
repair at global routing, so no repair saw this net again, and sign-off's
extraction put it 0.3 ps over the macro pin's limit. The flow now ends the
global-route stage with a slew repair that keeps 10% of each limit in hand
(6 instances resized). The reset port buffer row was removed from the
pending list, since both ports now have buffers.

The port register window, 30.4 ps on the earlier outline (run 07a), read
20.3 ps in the project's check and 18.7 ps in sign-off on this layout. The
placement inside the larger core moved the commit registers; no clock
change was made.
