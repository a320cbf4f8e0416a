==================================================
Run 07: clk_core root and the port register window
==================================================

1. Set-up
=========

Three routed runs of the current RTL (with the joint-clear hold), each a
full ``make route`` into a build folder of its own, 8 threads. All three
insert a buffer at each reset port after global placement and put the
clk_core root buffer at the centroid of the 8,320 entry flops (85.7,
64.7 um), fed from the north pin on a single wire.

========  ===================================================================
Run       Change against run 06
========  ===================================================================
07a       root at the entry array centre, tree skew bound 18 ps (was 25)
07b       as 07a, then the leaf buffers of late port registers upsized, and
          moved one level up their branch at the largest size
07c       as 07a, then on the clock path of each late port register the
          slowest stage's buffer upsized, six rounds
========  ===================================================================

2. Result
=========

The port register offsets below are from the project's layout-target check
on the routed netlist and its extracted parasitics.

===============================  ========  ========  ========  ========
Figure                           Run 06    Run 07a   Run 07b   Run 07c
===============================  ========  ========  ========  ========
Setup slack, SS (ps)             +8.3      +9.5      +19.7     +11.3
Hold slack, FF (ps)              +10.9     +7.3      +7.6      +11.3
Placed cells                     91,786    91,826    not read  94,535
Utilization                      65.68%    65.52%    not read  66.42%
clk_core port offset, SS (ps)    31.0      30.4      34.1      158.9
clk_core port offset, TT (ps)    not read  24.4      27.3      114.8
clk_core port offset, FF (ps)    not read  20.8      23.6      94.6
===============================  ========  ========  ========  ========

The late registers are the commit input registers of thread 1
(``u_commit1.data_q``), at the end of an ungated branch to the north edge.
Their clock path at SS (late edge, routed)::

    clkbuf_0_clk_core            BUFx10     in   3.6
    clk_core_root                BUFx16f    in  52.5
    clkbuf_3_0__f                BUFx8      in 143.1
    clkbuf_leaf_66               BUFx24     in 208.7   slew 62 ps
    clkbuf_5_7__f                BUFx24     in 285.0   slew 71 ps
    clkbuf_leaf_152              BUFx8      in 348.2
    u_commit1.data_q[103]/CLK               at 402.3
    u_queue0.g_entry[11] flop/CLK (gated)   at 352.1

3. Cause and decision
=====================

The tree builder balances the ungated branches to the port registers
against the gated entry branches at its own estimate, on which the two
agree within the 25 ps bound. At SS the branch to the north edge, with two
long M6 and M7 nets at 60 to 70 ps of slew, comes out about 50 ps later
than the gated entry flops, and the port registers then stand up to 34 ps
from the mean. The tighter bound of 07a changed nothing: the same flow with the bound at
25 ps gave identical figures, so the 0.6 ps against run 06 comes from the
root buffer. In the
routed run 07b the repair matched only registers without brackets in their
names, since the database escapes them, and upsized four leaves a round.
With that fixed, the step's own figure went from 27.8 to 24.5 ps over three
rounds of 37 to 45 upsized leaves, and moving leaves up then overshot to
61.6 ps. That run was stopped before routing. Upsizing the slowest stage
(07c) met the window on placement estimates, but the routed tree put the
forwarding response registers 159 ps late and hold repair added 2,700
buffers.

A fourth run bounded the skew that the builder may spend on data paths to
zero. It built the same tree (latency 338.4 to 358.3 ps, 20.0 ps of skew
by its own figure), because it had spent none. The builder's log gives the
cause: by its own estimate the tree has 20 ps of skew, with about 28 ps more
expected from routing, while the derated timer puts the clk_core registers
up to 74 ps apart. The log lines are quoted in the tool notes.

The flow keeps the root at the array centre and the reset port buffers,
with the bound at 25 ps and neither repair. The port register window at
SS stays listed in ``signoff/pending`` with the figure of the recorded run.
A fix needs the gated and ungated branches balanced at the slow corner,
which the tree builder does not offer.

4. Not checked
==============

Runs 07a to 07c were judged by the flow's final report and the project's
layout checks only. No sign-off ran on them.
