diff --git a/oatmeal_stb_reference.sv b/oatmeal_stb_reference.sv
--- a/oatmeal_stb_reference.sv
+++ b/oatmeal_stb_reference.sv
@@ -68,7 +68,7 @@
     localparam int  LOAD_LATENCY   = 5;
     localparam int  LINE_CREDITS   = 4;
     localparam int  WEIGHT_RESET   = 4;
-    localparam int  TIMEOUT_RESET  = 64;
+    localparam int  TIMEOUT_RESET  = 32;
 
     // Cycles after a reset pin falls in which outputs may still carry old work,
     // and after a core reset alone, the cycles until the readies are high
diff --git a/oatmeal_stb_tb.sv b/oatmeal_stb_tb.sv
--- a/oatmeal_stb_tb.sv
+++ b/oatmeal_stb_tb.sv
@@ -31,6 +31,9 @@
         "flush_next_head_open_line", "flush_next_head_last_entry", "flush_both_threads", "flush_while_streaming",
         "flush_completion_full", "flush_completion_empty", "flush_with_config", "flush_without_credit",
         "flush_at_reset"};
+    localparam string TIMEOUT_TESTS [6] = '{
+        "timeout_core_reset", "timeout_joint_reset", "timeout_l2_reset", "timeout_first_cycle_line",
+        "timeout_first_cycle_write", "timeout_mid_traffic"};
 
     real        core_period = 0.9;
     real        core_high;
@@ -1240,7 +1243,7 @@
         ports_friendly();
 
         // Reset value, then each thread alone
-        probe_timeout(64, address);
+        probe_timeout(32, address);
         configure(0, -1, 20, now());
         wait_plans(50);
         probe_timeout(20, address);
@@ -4056,6 +4059,342 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Combine timeout after resets
+    // ------------------------------------------------------------------------
+
+    localparam int RESET_TIMEOUT = 32;
+
+    typedef struct {
+        logic [45:0] line;
+        int          thread;
+        int          open_cycle;
+        int          timeout_value;
+        int          log_start;
+        int          l2_start;
+    } timeout_probe_t;
+
+    bit first_cycle_taken [2] = '{default: 0};
+
+    // The pins fall at a fixed core phase. Plans queued before end_reset are
+    // presented through the reset, so they are taken in the first cycle after it.
+    task automatic start_reset(input bit both);
+        at_core_phase(0.3);
+        rst_core_n = 1'b0;
+        if (both) begin
+            rst_l2_n = 1'b0;
+        end
+        step(2);
+    endtask
+
+    task automatic end_reset(output int first_cycle);
+        int start;
+        #(RESET_MINIMUM);
+        rst_core_n = 1'b1;
+        rst_l2_n   = 1'b1;
+        start      = now();
+        do begin
+            step();
+            if (now() - start > 400) begin
+                reference.fail("ready outputs not high 400 cycles after reset");
+            end
+        end while (!(commit0_ready && commit1_ready));
+        first_cycle          = now();
+        first_cycle_taken[0] = commit0_valid;
+        first_cycle_taken[1] = commit1_valid;
+    endtask
+
+    // Line X opens with the partial store O to chunk 1. Stores P1 to P3 of
+    // the same thread to chunk 0 follow T - 1, T and T + 1 cycles after O.
+    // With empty queues and l1_ready high they keep these distances on the
+    // L1 port, so P1 and P2 merge into X and P3 opens a new line.
+    task automatic open_probe(input int thread, input int open_cycle, input int timeout_value,
+                              output timeout_probe_t probe);
+        probe.line          = fresh_line();
+        probe.thread        = thread;
+        probe.open_cycle    = open_cycle;
+        probe.timeout_value = timeout_value;
+        probe.log_start     = reference.l1_log.size();
+        probe.l2_start      = reference.l2_log.size();
+        commit_store(thread, probe.line + 16, 16'h00ff, random_data(), open_cycle);
+    endtask
+
+    task automatic follow_probe(input timeout_probe_t probe);
+        for (int i = 0; i < 3; i++) begin
+            commit_store(probe.thread, probe.line, 16'h000f << (4 * i), random_data(),
+                         probe.open_cycle + probe.timeout_value - 1 + i);
+        end
+    endtask
+
+    task automatic judge_probe(input timeout_probe_t probe, input string context_text);
+        int record;
+        int open_l1;
+        int distance;
+
+        record = l1_record_of(probe.line + 16, probe.log_start, 0);
+        if (reference.l1_log[record].commit_cycle != probe.open_cycle) begin
+            reference.fail($sformatf("%s: store opening line %h committed in cycle %0d, planned for cycle %0d",
+                                     context_text, probe.line, reference.l1_log[record].commit_cycle, probe.open_cycle));
+        end
+        open_l1 = reference.l1_log[record].l1_cycle;
+        for (int i = 0; i < 3; i++) begin
+            distance = l1_cycle_of(probe.line, probe.log_start, i) - open_l1;
+            if (distance != probe.timeout_value - 1 + i) begin
+                reference.fail($sformatf("%s: store %0d to line %h on the L1 port %0d cycles after the opening store, planned %0d",
+                                         context_text, i + 1, probe.line, distance, probe.timeout_value - 1 + i));
+            end
+        end
+        expect_lines(probe.line, probe.l2_start, '{(64'h00ff << 16) | 64'h00ff, 64'h0f00},
+                     $sformatf("%s, line closing at age %0d", context_text, probe.timeout_value));
+        if (reference.current_timeout() != probe.timeout_value) begin
+            reference.fail($sformatf("%s: reference model holds timeout %0d, expected %0d",
+                                     context_text, reference.current_timeout(), probe.timeout_value));
+        end
+        if (!reference.failed) begin
+            $display("NOTE %s: line %h merged stores at ages %0d and %0d and closed at age %0d",
+                     context_text, probe.line, probe.timeout_value - 1, probe.timeout_value, probe.timeout_value);
+        end
+    endtask
+
+    task automatic quiet_probe(input int thread, input int timeout_value, input string context_text);
+        timeout_probe_t probe;
+        step(4);
+        open_probe(thread, now() + 2, timeout_value, probe);
+        follow_probe(probe);
+        wait_quiet();
+        judge_probe(probe, context_text);
+    endtask
+
+    task automatic write_timeout(input int thread, input int timeout_value);
+        configure(thread, -1, timeout_value, now());
+        wait_plans(50);
+    endtask
+
+    task automatic test_timeout_core_reset();
+        power_on();
+        ports_friendly();
+        quiet_probe(0, RESET_TIMEOUT, "timeout after both resets at power-on");
+
+        // Written value, then the core pin alone
+        for (int thread = 0; thread < 2; thread++) begin
+            write_timeout(thread, 100);
+            quiet_probe(thread, 100, "written timeout of 100");
+            at_core_phase(0.3 + 0.4 * thread);
+            pulse_core_reset(RESET_MINIMUM);
+            wait_ready();
+            quiet_probe(1 - thread, RESET_TIMEOUT, "timeout after a core reset");
+        end
+    endtask
+
+    task automatic test_timeout_joint_reset();
+        string context_text;
+
+        power_on();
+        ports_friendly();
+
+        // Both pins released together, then the core pin first, then the L2 pin first
+        for (int order = 0; order < 3; order++) begin
+            write_timeout(order % 2, 100);
+            at_core_phase(0.2 + 0.3 * order);
+            case (order)
+                0: begin
+                    pulse_both_resets(RESET_MINIMUM);
+                    context_text = "timeout after both resets released together";
+                end
+                1: begin
+                    fork
+                        pulse_core_reset(RESET_MINIMUM);
+                        pulse_l2_reset(RESET_MINIMUM + 10.0);
+                    join
+                    context_text = "timeout after both resets, core pin released first";
+                end
+                default: begin
+                    fork
+                        pulse_core_reset(RESET_MINIMUM + 10.0);
+                        pulse_l2_reset(RESET_MINIMUM);
+                    join
+                    context_text = "timeout after both resets, L2 pin released first";
+                end
+            endcase
+            wait_ready();
+            quiet_probe((order + 1) % 2, RESET_TIMEOUT, context_text);
+        end
+    endtask
+
+    // An L2 reset alone leaves the core domain running, so T keeps its
+    // written value, also for a line that is open across the reset
+    task automatic test_timeout_l2_reset();
+        timeout_probe_t probe;
+
+        power_on();
+        ports_friendly();
+        write_timeout(0, 100);
+        step(4);
+        at_core_phase(0.5);
+        pulse_l2_reset(RESET_MINIMUM);
+        step(40);
+        quiet_probe(1, 100, "timeout of 100 after an L2 reset alone");
+
+        write_timeout(1, 150);
+        step(4);
+        open_probe(0, now() + 2, 150, probe);
+        follow_probe(probe);
+        step(60);
+        at_core_phase(0.8);
+        pulse_l2_reset(RESET_MINIMUM + 5.0);
+        wait_quiet();
+        judge_probe(probe, "timeout of 150 with an L2 reset while the line is open");
+    endtask
+
+    // The opening store waits at the pins through the reset, so the line
+    // opens from the first cycle in which a store can be taken
+    task automatic test_timeout_first_cycle_line();
+        timeout_probe_t probe;
+        int             first_cycle;
+
+        power_on();
+        ports_friendly();
+        for (int both = 0; both < 2; both++) begin
+            write_timeout(1 - both, 100);
+            step(4);
+            start_reset(both);
+            open_probe(both, now(), RESET_TIMEOUT, probe);
+            end_reset(first_cycle);
+            probe.open_cycle = first_cycle;
+            follow_probe(probe);
+            wait_quiet();
+            judge_probe(probe, both ? "line opened in the first cycle after both resets"
+                                    : "line opened in the first cycle after a core reset");
+        end
+    endtask
+
+    // A timeout written in the first cycle after a reset acts as any written value
+    task automatic test_timeout_first_cycle_write();
+        timeout_probe_t probe;
+        int             first_cycle;
+
+        power_on();
+        ports_friendly();
+        write_timeout(0, 100);
+        step(4);
+        start_reset(0);
+        configure(1, -1, 20, now());
+        end_reset(first_cycle);
+        if (!first_cycle_taken[1]) begin
+            reference.fail("timeout write held through a core reset not taken in the first cycle after it");
+        end
+        wait_plans(50);
+        quiet_probe(0, 20, "timeout of 20 written in the first cycle after a core reset");
+
+        // Written by one thread in the cycle in which the other opens a line
+        start_reset(1);
+        configure(0, -1, 48, now());
+        open_probe(1, now(), 48, probe);
+        end_reset(first_cycle);
+        if (!first_cycle_taken[0] || !first_cycle_taken[1]) begin
+            reference.fail($sformatf("timeout write and store held through both resets not taken in the first cycle after them (%b%b)",
+                                     first_cycle_taken[1], first_cycle_taken[0]));
+        end
+        probe.open_cycle = first_cycle;
+        follow_probe(probe);
+        wait_quiet();
+        judge_probe(probe, "timeout of 48 written in the first cycle after both resets, with the opening store");
+    endtask
+
+    // Forty one-byte stores to line X from one thread in consecutive cycles,
+    // while both threads commit to other lines and loads run. A store joins
+    // the line open on the L1 port at most T cycles before it, else it opens
+    // a new line. A round counts once a line took stores at ages 31 and 32
+    // and the next store, at age 33, opened a new line.
+    task automatic stream_case(input int thread, input int other_rate, output bit reached);
+        logic [45:0] line;
+        logic [63:0] expected [$];
+        logic [63:0] mask;
+        int          log_start;
+        int          l2_start;
+        int          c;
+        int          l1;
+        int          open_l1;
+        bit          age_31;
+        bit          age_32;
+
+        traffic[0]     = TRAFFIC_RANDOM;
+        traffic[1]     = TRAFFIC_RANDOM;
+        commit_rate[thread]     = 50;
+        commit_rate[1 - thread] = other_rate;
+        load_traffic   = TRAFFIC_RANDOM;
+        load_rate[0]   = 50;
+        load_rate[1]   = 50;
+        pool_lines     = 4;
+        config_rate    = 0;
+        flush_rate     = 0;
+        step(60);
+
+        line      = fresh_line();
+        log_start = reference.l1_log.size();
+        l2_start  = reference.l2_log.size();
+        c         = now() + 1;
+        for (int i = 0; i < 40; i++) begin
+            commit_store(thread, line + bytes_offset(16 * (i / 16)), 16'h0001 << (i % 16), random_data(), c + i);
+        end
+        step(160);
+        wait_quiet();
+
+        // Byte i of the line is store i
+        reached = 1'b0;
+        open_l1 = -1;
+        mask    = '0;
+        age_31  = 1'b0;
+        age_32  = 1'b0;
+        for (int i = 0; i < 40; i++) begin
+            l1 = l1_cycle_of(line + bytes_offset(16 * (i / 16)), log_start, i % 16);
+            if (open_l1 >= 0 && l1 - open_l1 > RESET_TIMEOUT) begin
+                reached = reached || (age_31 && age_32 && l1 - open_l1 == RESET_TIMEOUT + 1);
+                expected.push_back(mask);
+                open_l1 = -1;
+            end
+            if (open_l1 < 0) begin
+                open_l1 = l1;
+                mask    = '0;
+                age_31  = 1'b0;
+                age_32  = 1'b0;
+            end
+            mask   |= 64'h1 << i;
+            age_31 |= l1 - open_l1 == RESET_TIMEOUT - 1;
+            age_32 |= l1 - open_l1 == RESET_TIMEOUT;
+        end
+        expected.push_back(mask);
+        expect_lines(line, l2_start, expected,
+                     $sformatf("thread %0d stores every cycle to one line among other traffic, timeout %0d after a core reset",
+                               thread, RESET_TIMEOUT));
+        if (reached && !reference.failed) begin
+            $display("NOTE timeout mid-traffic: line %h of thread %0d took stores at ages 31 and 32, and the store at age 33 opened a new line",
+                     line, thread);
+        end
+    endtask
+
+    task automatic test_timeout_mid_traffic();
+        bit reached;
+        bit seen;
+
+        power_on();
+        ports_friendly();
+        write_timeout(1, 100);
+        at_core_phase(0.45);
+        pulse_core_reset(RESET_MINIMUM);
+        wait_ready();
+        pool_base = fresh_line();
+        fresh_count += 8;
+        seen = 1'b0;
+        for (int round = 0; round < 12 && !seen; round++) begin
+            stream_case(round % 2, 20 + 10 * (round % 4), reached);
+            seen = reached;
+        end
+        if (!seen) begin
+            reference.fail("timeout mid-traffic: no round put stores at ages 31, 32 and 33 of one line");
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
     // Run
     // ------------------------------------------------------------------------
 
@@ -4098,6 +4437,12 @@
             "flush_with_config":                    test_flush_with_config();
             "flush_without_credit":                 test_flush_without_credit();
             "flush_at_reset":                       test_flush_at_reset();
+            "timeout_core_reset":                   test_timeout_core_reset();
+            "timeout_joint_reset":                  test_timeout_joint_reset();
+            "timeout_l2_reset":                     test_timeout_l2_reset();
+            "timeout_first_cycle_line":             test_timeout_first_cycle_line();
+            "timeout_first_cycle_write":            test_timeout_first_cycle_write();
+            "timeout_mid_traffic":                  test_timeout_mid_traffic();
             default: begin
                 reference.fail($sformatf("unknown test '%s'", name));
             end
@@ -4113,6 +4458,11 @@
             "protocol_findings": foreach (FINDING_TESTS[index]) names.push_back(FINDING_TESTS[index]);
             "mutant_cases":      foreach (MUTANT_TESTS[index]) names.push_back(MUTANT_TESTS[index]);
             "flush_cases":       foreach (FLUSH_TESTS[index]) names.push_back(FLUSH_TESTS[index]);
+            "timeout_cases":     foreach (TIMEOUT_TESTS[index]) names.push_back(TIMEOUT_TESTS[index]);
+            "reset_timeout_cases": begin
+                foreach (RESET_TESTS[index]) names.push_back(RESET_TESTS[index]);
+                foreach (TIMEOUT_TESTS[index]) names.push_back(TIMEOUT_TESTS[index]);
+            end
             default:             names.push_back(test_name);
         endcase
 
diff --git a/runs.txt b/runs.txt
--- a/runs.txt
+++ b/runs.txt
@@ -34,3 +34,9 @@
 +test=flush_with_config
 +test=flush_without_credit
 +test=flush_at_reset
++test=timeout_core_reset
++test=timeout_joint_reset
++test=timeout_l2_reset
++test=timeout_first_cycle_line
++test=timeout_first_cycle_write
++test=timeout_mid_traffic
