===============================================
Run 02: placement after the order-queue change
===============================================

1. Set-up
=========

Same flow as run 01, on the RTL with the registered close vector.

2. Result
=========

============================  ===========  ===========
Figure                        Run 01       Run 02
============================  ===========  ===========
Synthesized cells             80,866       80,707
Registers                     16,561       16,698
Placed cells (without taps)   not read     87,549
Taps                          not read     4,919
Core (um)                     208 x 129    208.3 x 128.5
Utilization after placement   not read     62.8%
clk_core WNS (ps)             -183.9       -74.6
clk_core TNS (ps)             -11,746      -672
clk_core failing endpoints    100          32
clk_l2 WNS (ps)               +286.9       +204.8
SLVT share                    10.6%        6.2%
============================  ===========  ===========

The worst paths now start at the queue head's address::

    -74.6  u_queue0.head_address_q[0]/QN -> u_arbiter.candidate1_q/D
    -48.1  u_queue0.head_address_q[0]/QN -> u_combine.closing_q[14]/D
    -11.0  u_forward1.compare_below_tail_q[79]/QN -> u_forward1.picked_mask_q[1]/D

3. Cause
========

The worst path is the drain loop. The head's line address is compared with
the 16 combining tags, then the fill check and the room test feed the
arbiter's registered drainable state, 915 ps of arrival against 841 ps
required. The 40-bit compare sits inside the loop, which the specification
cuts with prefetch registers.

4. Sizing decision
==================

At ``SQ_DEPTH`` = 64 the placed design holds 87,549 cells, the nearest that
the allowed range of 32 to 64 entries comes to the planned 85,000, so the
depth stays at 64.
