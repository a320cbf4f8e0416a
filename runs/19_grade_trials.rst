====================================================
Run 19: the 1.2 GHz grade, from synthesis to a route
====================================================

1. Set-up
=========

``make grade`` lays out release 1.1's function (the patched RTL of ``make
flush-sources``) anew at 833 ps on the updated kit, by the stages of the
frozen database, in ``build/grade``. Synthesis at 833 ps with the kit's
banned cells left out gives 79,260 cells (16,789 registers, 14,716 um2),
against 79,402 at 900 ps. The outline, macro places and power grid are the
released ones. Each trial was judged at the clock tree and global route from
the flow's summaries (slow corner setup, fast corner hold, utilization of
cells, taps and macros over the 26,649 um2 core); trials 4 to 6 were routed.
A trial takes about 5 minutes to GDS at 8 threads, and the same settings gave
the same summaries at 4 threads.

2. Trials
=========

The table gives each trial's change and its global-route figures. Trial 1
has the settings of the 1.11 GHz flow.

=====  ====================================  =========  ========  ===========  ========  ======  ========
Trial  Change                                Setup SS   Hold FF   Utilization  Buffers   SLVT    Overflow
=====  ====================================  =========  ========  ===========  ========  ======  ========
1      margins 40 ps setup, 16 ps hold       +20.4 ps   +16.0 ps  66.30%       12,080    8.6%    20 edges
2      margins 20 and 14 ps                  +11.9 ps   +14.1 ps  66.04%       11,291    6.6%    50 edges
2b     as 2, power recovery at global route  stopped    stopped   stopped      stopped   none    none
3      margin 10 ps; scan_en setup excepted  +23.0 ps   +14.1 ps  65.81%       11,538    3.3%    15 edges
       from the tree on
3b     as 3 with a 12 ps hold margin         +21.9 ps   +13.0 ps  65.69%       11,310    5.6%    not read
4      as 3, excepted from the floorplan on  +23.8 ps   +14.0 ps  65.71%       10,813    5.9%    65 edges
5      as 4, pins copied, only placed        +20.0 ps   +14.0 ps  65.65%       10,991    5.1%    67 edges
6      as 5 with the copied pins fixed       +23.2 ps   +14.1 ps  65.21%       9,932     3.8%    40 edges
=====  ====================================  =========  ========  ===========  ========  ======  ========

Every overflow left free tracks on each edge (``GRT-9010``), and trials 4
and 5 routed with no router violation. Trial 2b's power recovery stopped the
stock global-route script with ``STA-0103`` (several timing scenes, none
named), so it was dropped.

3. Cause and fixes
==================

Trial 1 ends over the 66% of the outline. At the clock tree its repair found
9,950 endpoints under the 40 ps setup margin, inserted 5,087 buffers and took
out 1,449, and its worst endpoints at the end were the scan-enable pins of
the entry clock gates::

    final |  1449 | 52300 |  5087 | 0 | 22 | +1.5% | 20.476 | 0.0 | 0 | u_queue0.g_entry\[52\].u_entry_gate.u_cell/SE

The layout flow leaves ``scan_en`` free, so at 833 ps its paths to the
16,749 scan flops and the clock gates were repaired as if they were
functional. Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in
scan shift, so no sign-off check times its paths (the release notes, section
Faults of the earlier databases; release 2.2 times them). The grade's flow
reads
``constraints/oatmeal_stb_1g2_flow.sdc``, which adds a setup false path from
``scan_en`` to the shared constraints (hold stays timed). With it, trial 3's
tree repair found 698 endpoints, inserted 1,281 buffers, took out 1,504 and
ended 0.1% smaller in area. The lower setup margin of trials 2 and 3 (20,
then 10 ps) rests on the frozen database, whose sign-off read 12.6 ps more
setup slack than the flow's last report (+69.6 against +57.0 ps). The hold
margin stays at 14 ps, since the frozen database's fast-corner hold was 8.0
ps at sign-off against 7.3 ps in the flow, and trial 3b's 12 ps saved only
0.12 points of utilization.

Hold repair adds most of the area that remains: 3,580 buffers at the tree
and 1,494 after global routing in trial 5, mostly on scan shift paths.

Trial 4's pin placer gave 1,022 of the 1,225 signal pins other places than
release 1.1 (sign-off ``frozen``, checked with ``--only`` on trial 4)::

    fail pins: 1022 changes: clk_l2 (was M7 192.384 0.0 192.416 0.069, is M5 192.384 0.0 192.408 0.084), ...

From trial 5 on, ``flow/pin_copy.tcl`` copies every signal pin of release
1.1's DEF (layer and rectangle) in the floorplan. In trial 5 the copied pins
were only placed, and the pin placer of the placement stage, which still
runs, moved them all (the whole sign-off started on trial 5 failed
``frozen`` with 1,201 pins changed and was stopped). From trial 6 on the
copied pins are fixed, the placer finds no pin to place, and all 1,225
signal pins of the routed DEF equal release 1.1's. With the pins at their
released places the tree and global-route repair needed fewer buffers
(2,909 and 1,243 hold buffers, against 3,580 and 1,494 in trial 5).

4. Routed trials
================

The table gives the flow's final report of the two routed trials.

=====  =========  ========  ===========  ==========  ==========
Trial  Setup SS   Hold FF   Utilization  SLVT        Router DRC
=====  =========  ========  ===========  ==========  ==========
4      +22.8 ps   +7.5 ps   65.71%       5.9%        0
5      +17.3 ps   +10.2 ps  65.65%       5.1%        0
6      +21.9 ps   +8.2 ps   65.21%       3.8%        0
=====  =========  ========  ===========  ==========  ==========

On trial 4 the grade's routed checks (``make check-grade``) passed: no
unmatched constraint, 16 macros, no unrouted net, no router marker in a fresh
check, port registers within 35.3 ps of the mean clock arrival at SS (window
41.6 ps), clock-pin slew up to 28.2 ps at TT, SLVT 5.9%, all 514 functional
inputs straight into flops, scan shift through all 17 chains, and each bad
case rejected. The chains are balanced at 1,033 to 1,034 flops on
``clk_core`` and 218 on ``clk_l2``. Sign-off on trial 4 with ``--only`` for
the logic, layout and timing groups passed ``size``, ``structure``,
``equiv``, ``rtl``, ``crossings``, ``macros``, ``placement``, ``grid``,
``routing``, ``electrical``, ``parasitics``, ``corners``, ``slack``,
``power`` and ``ir``, and failed ``frozen`` on the pins above.

5. Not run
==========

The trials ran no whole sign-off to its end; the grade's sign-off runs, on
trial 6, are run 20.
