==========
Run table
==========

The table lists every run that decided something. Setup and hold are the
worst slack at the slow corner (hold also at the fast corner where routed);
placement figures are with ideal clocks. Area is the synthesized cell area
including the macros.

===  ==========================  =========  ========  ==========  ===========  ========  =====  ===========
Run  Stage reached               WNS (ps)   TNS (ps)  Hold (ps)   GR overflow  DRC       Cells  Area (um2)
===  ==========================  =========  ========  ==========  ===========  ========  =====  ===========
01   placement                   -183.9     -11,746   not run     not run      not run   80,866 14,829
02   placement                   -74.6      -672      not run     not run      not run   80,707 14,860
03   sign-off, sources only      none       none      none        none         none      none   none
04   placement (drain loop)      -14.9      -27.8     not run     not run      not run   79,068 not read
05   detailed route, sign-off    +29.3      0         +10.2       29 edges     0         78,961 13,357
06   detailed route, sign-off    +23.7      0         +10.2       not read     0         78,922 13,473
===  ==========================  =========  ========  ==========  ===========  ========  =====  ===========

Run 05 is the first whole sign-off (figures from its report: setup_slack_ns
0.02928, hold_slack_ns 0.010214, cell_area_um2 13,357 placed). Its global
route left 29 gcell edges one track over, which the detailed router
resolved with no violation. Records: ``01_first_placement.rst``,
``02_drain_loop.rst``, ``03_first_signoff_function.rst``,
``05_first_whole_signoff.rst``, ``06_signoff_recorded.rst``.
