=====================================
Run 01: first synthesis and placement
=====================================

1. Set-up
=========

The first full-size netlist (``SQ_DEPTH`` = 64) was synthesized at the slow
corner, sized into a 1.6:1 outline for 66% utilization, swapped to scan flops
and placed with the real clocks. Timing was read at the slow corner with 5%
derates, the setup uncertainty and ideal clocks.

2. Result
=========

The synthesized netlist held 80,866 cells (16,561 registers). After placement
clk_core missed by 183.9 ps, and clk_l2 met with 286.9 ps to spare.

The report grouped the failing endpoints by unit::

    units                                     endpoints   worst (ps)
    u_forward0 to u_forward0                         12        -52.0
    u_forward1 to u_forward1                         16        -50.6
    u_queue0 to u_combine                            68       -183.9

    -183.9  u_queue0.head_address_q[17]/QN -> u_combine.order_q[24]/D

3. Cause and fix
================

The write-out order queue of the combining buffer was loaded in the same cycle
as the close decision, which depends on the head address, the 16 tag compares
and the fill check. The order queue is now loaded from a registered copy of
the close vector, one cycle later. The closing state itself is not delayed,
so the order in which lines leave is unchanged. The index of the youngest
store and the grant pointer plus two were also moved into registers.

The next run (run 02) measures the result.
