===============================================
Run 03: first sign-off of sources and testbench
===============================================

1. Set-up
=========

``signoff run signoff/oatmeal_stb.toml --only lock,design,bench,mutants`` was
run on the RTL with the registered head match in the combining buffer.

2. Result
=========

The lock, the design description and all twelve testbench runs passed. The
workload run printed ``FIGURE drain_per_kcycle 1000`` and
``FIGURE fwd_latency_cycles 5``. The mutant check failed::

    PASS  bench        16 of 16 items passed, 33 s
    FAIL  mutants      0 of 2 items passed, 169 s
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught

The survivors are listed below, with the weakness of the testbench that each
one shows.

====  ============================================================  ==========================================
No.   Mutant                                                        Weakness
====  ============================================================  ==========================================
19    ``u_combine.merge[15]`` inverted in the byte merge            L2 byte masks of line 15 not checked exactly
20    pick tree mask bit 7 stuck at 1 (port 0, thread 1, lane 1)    hit bits of a deep pick not reached
21    ``closing_q`` set on reset path                               a line closed spuriously after reset is missed
24    age saturation constant bit 4                                 a long-open line is never timed exactly
25    ``u_queue1`` entry 7 address bit 11 stuck at 0                load addresses do not vary that bit
29    ``timeout_next`` bit 5 stuck in the expiry compare            close time of a timed-out line not checked
90    R2 bypass term stuck at 1 in ``u_queue0``                     cross-thread order not checked strictly
92    ``u_queue1.other_match[37]`` inverted                         same
95    order flag never cleared by the other thread's grant          same
96    ``pending_q[15]`` bit stuck at 0                              line 15 with two stores in flight
99    ``line_done`` stuck at 0 in the two-free test                 combining buffer near full, timing of frees
103   age restart on merge (``~open_q`` inverted)                   close time of a timed-out line not checked
107   arbiter older-head term stuck at 1                            cross-thread order not checked strictly
====  ============================================================  ==========================================

3. Follow-up
============

The mutant rows stay in the pending list until the testbench catches enough of
them. The design is not changed to remove a mutant.
