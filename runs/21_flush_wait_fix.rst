==============================================
Run 21: the flush test's wait after a reset
==============================================

1. The change
=============

Run 20 found that the patched testbench's ``test=flush_cases`` run fails at
833 ps on a bound of the testbench itself (design review, finding G6). In
the random rounds of ``test_flush_at_reset`` the testbench waits at most 400
core cycles after each reset for all four ready outputs to be high in one
cycle, while its traffic keeps issuing flushes, and each flush holds its
thread's commit ready until its lines have left by the L2 link.

The fix is in ``eco/flush/tb.patch`` alone, at commit ``664b8c7``: once the
reset pulse of a random round is over, the traffic issues no new flush
(``flush_rate = 0``) before the wait, and the next round sets it to 10
again. Flushes still cross every reset: they are issued through the 150 to
250 cycles before the pulse and during it, and a flush that waits at the
pins is accepted after it. The wait, its 400-cycle bound, the runs, seeds,
checks, the reference model and the other tests are as they were. The
frozen testbench, ``tb/runs.txt``, the RTL and its patch did not change.
The whole diff of the patch file, ``git diff 6eda050 664b8c7 --
eco/flush/tb.patch``::

    @@ -370,7 +370,7 @@ index 79e20b7..03e8e90 100644
      
      endmodule
     diff --git a/oatmeal_stb_tb.sv b/oatmeal_stb_tb.sv
    -index 9aa04b9..bda7e1d 100644
    +index 9aa04b9..35c5e9c 100644
     --- a/oatmeal_stb_tb.sv
     +++ b/oatmeal_stb_tb.sv
     @@ -26,6 +26,11 @@ module oatmeal_stb_tb;
    @@ -463,7 +463,7 @@ index 9aa04b9..bda7e1d 100644
              if (!reference.failed) begin
                  $display("BENCH PASS");
              end
    -@@ -2759,6 +2790,1261 @@ module oatmeal_stb_tb;
    +@@ -2759,6 +2790,1265 @@ module oatmeal_stb_tb;
              wait_quiet();
          endtask
      
    @@ -1669,6 +1669,10 @@ index 9aa04b9..bda7e1d 100644
     +            step(150 + random_below(100));
     +            at_core_phase(0.2 + 0.1 * round);
     +            pulse_kind(reset_kind_t'(round % 3));
    ++
    ++            // Flushes cross the reset; none is issued once the pulse is over,
    ++            // since each holds its thread's commit ready while its lines leave
    ++            flush_rate = 0;
     +            wait_ready();
     +        end
     +        flush_rate = 0;
    @@ -1725,7 +1729,7 @@ index 9aa04b9..bda7e1d 100644
          // ------------------------------------------------------------------------
          // Run
          // ------------------------------------------------------------------------
    -@@ -2788,6 +4074,20 @@ module oatmeal_stb_tb;
    +@@ -2788,6 +4078,20 @@ module oatmeal_stb_tb;
                  "refill_at_window_edge":                test_refill_at_window_edge();
                  "l2_reset_beats_before_internal_reset": test_l2_reset_beats_before_internal_reset();
                  "entry_freed_at_allocation":            test_entry_freed_at_allocation();
    @@ -1746,7 +1750,7 @@ index 9aa04b9..bda7e1d 100644
                  default: begin
                      reference.fail($sformatf("unknown test '%s'", name));
                  end
    -@@ -2802,6 +4102,7 @@ module oatmeal_stb_tb;
    +@@ -2802,6 +4106,7 @@ module oatmeal_stb_tb;
                  "resets":            foreach (RESET_TESTS[index]) names.push_back(RESET_TESTS[index]);
                  "protocol_findings": foreach (FINDING_TESTS[index]) names.push_back(FINDING_TESTS[index]);
                  "mutant_cases":      foreach (MUTANT_TESTS[index]) names.push_back(MUTANT_TESTS[index]);

The patch was regenerated from the patched copy with the same diff format,
and a regeneration of the old patch from its copy gave the old file byte
for byte, so the four changed hunk headers and the index line are the
new lines' own shift and nothing else.

2. Why this fix
===============

Of the two fixes that finding G6 allows, stopping new flushes once the
pulse is over was chosen, and a wait that ends once each ready has been
high was not:

* The wait stays the check that every other test makes after a reset:
  all four readies high in one cycle. A block whose readies come up only by
  turns still fails it (section 4). A wait that accepts each ready high
  once is what the reference model already checks after a core reset
  (within 300 cycles), so it would add no check.
* The interface lets a flush hold its thread's commit ready until its lines
  have left, with no bound but the flush rule, so all four readies high in
  one cycle is a fair demand only while no new flush is issued.
* Flushes still meet every reset, before the pin falls and at the pins when
  it rises, which is what the round tests.

3. Old and new patch over seeds and periods
===========================================

``scripts/flush_seeds.sh`` runs the ``test=flush_cases`` run of a bench
that sign-off built, from the project's root as sign-off does, for each
core period and seed (seed 1 is the testbench's default and the one that
sign-off runs). Two benches were run:

* run 20's bench (``build/signoff/oatmeal_stb_1g2/bench/obj/bench``, the
  old patch, MD5 ``be4918e81378b7e7829e5ca544b793d3``);
* the bench of ``signoff run signoff/oatmeal_stb_1g2.toml --only bench
  --record`` at commit ``664b8c7`` (the new patch, MD5
  ``1f2c9712f24d2a25f283d6c12d2acf39``).

=========================================  ===================  ===================
Runs                                       Old patch            New patch
=========================================  ===================  ===================
Seeds 1 to 32 at 0.833 ns                  30 of 32 pass        32 of 32 pass
Seeds 1 to 32 at 0.9 ns                    32 of 32 pass        32 of 32 pass
Seed 1 at 0.80, 0.82, 0.84 to 0.89, 0.95   (run 20: all pass)   9 of 9 pass
=========================================  ===================  ===================

The old patch fails at 0.833 ns with seed 1 at core cycle 81633, as in run
20, and with seed 11 at core cycle 82149, both with ``BENCH FAIL ready
outputs not high 400 cycles after reset``. Seeds 1 to 8 are the seeds that
run 20 tried. The script itself failed on the old bench (exit 1, 62 of 64)
and on a missing bench.

4. The wait fails on a planted fault
====================================

``tests/cases/flush_wait_turns.patch`` is a copy of the patched RTL's top
in which, from the 24th rise of ``rst_core_n`` on, the two commit readies
take turns for 512 core cycles after each core reset, and a port takes no
store while its ready is held low. Each ready is high every other cycle, so
the reference model's check of each ready after a reset passes, but the
four are never high in one cycle. ``test=flush_cases`` has 13 power-on
resets and 9 core-pin rises in ``test_flush_at_reset`` before its random
rounds, so the fault acts from those rounds on. ``scripts/wait_fault.sh``
runs sign-off's ``faults`` check on a copy of the grade's configuration
with this fault alone, and requires the faulty run to end on the wait's
message::

    PASS  faults       1 of 1 items passed, 366 s
    faulty run: BENCH FAIL ready outputs not high 400 cycles after reset (core cycle 81946, l2 cycle 54675, time 68342597)
    PASS  the wait after a reset fails on tests/cases/flush_wait_turns.patch

The faulty run's last reset fell at 67,792.6 ns, after the directed part
and before the last random round (68,211 ns in the clean run). A first
version of the fault, which held the readies low but let the ports take
stores, failed on the L1 store order instead, and the script rejected it.

5. Sign-off of the benches
==========================

With the new patch, at commit ``664b8c7`` and before it:

* ``signoff run signoff/oatmeal_stb_flush.toml --only bench``: 16 of 16
  items, figures unchanged from run 15 (1000 drained stores per 1,000
  cycles, forwarding 5 cycles, 1000 with a flush every 1,000 cycles, worst
  42 cycles from a flush to its ready). The release 1.1 record needs no new
  row.
* ``signoff run signoff/oatmeal_stb_1g2.toml --only bench``: every run
  passed, ``test=flush_cases`` included, and the run failed only because
  the pending row of that run had nothing left under it. The grade's nine
  pending rows were removed.
* ``signoff run signoff/oatmeal_stb_1g2.toml --only bench --record``:
  16 of 16, and the grade's flush figures entered ``runs/signoff.csv``
  (1000 with a flush every 1,000 cycles, worst 45 cycles from a flush to
  its ready).
* ``signoff run signoff/oatmeal_stb_1g2.toml --only coverage,mutants``:
  100% of lines and branches; mutants 29 of 30 (all) and 17 of 20
  (control), as release 1.1 at 900 ps (run 15). The four survivors are
  the same kinds as release 1.1's: the saturation constant of a line's age
  (``age_q[i] != 9'h1ff``, bit 4), ``store_valid`` stuck at 1 in the
  queue's bypass term, the head flag's clear on the other thread's grant
  stuck at 0, and ``pending_q[15]`` bit 1 stuck at 0 (a line's in-flight
  count). They are the kinds that the README lists, with the reason each is
  read as equivalent, under the open items of releases 1.0 and 1.1; no new
  test was written for them.

The 17 faults of release 1.1 at 833 ps and at 900 ps, gatesim on both
netlists and the release runs of both configurations are in run 22.

6. Not run
==========

* The old patch was not run at 0.80 to 0.95 ns with seeds other than 1.
* The planted fault was run at 833 ps only.
