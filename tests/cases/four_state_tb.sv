// ============================================================================
// four_state_tb.sv    Unknown-value check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module oatmeal_stb_four_state_tb;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD    = 0.9;
    localparam real L2_PERIOD      = 1.25;
    localparam real DRIVE_DELAY    = 0.1;
    localparam real RESET_LENGTH   = 20.0;
    localparam int  PHASE_CYCLES   = 500;
    localparam int  REPORT_LIMIT   = 20;

    // none, core or l2: a reset alone after the joint one
    string second_reset = "none";

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    // Both reset pins fall from X at time 0, as at power-on
    logic           clk_core = 1'b0;
    logic           rst_core_n;
    logic           clk_l2   = 1'b0;
    logic           rst_l2_n;

    logic           commit0_valid  = 1'b0;
    logic           commit0_ready;
    logic           commit0_config = 1'b0;
    logic [45:0]    commit0_addr   = '0;
    logic [15:0]    commit0_mask   = '0;
    logic [127:0]   commit0_data   = '0;

    logic           commit1_valid  = 1'b0;
    logic           commit1_ready;
    logic           commit1_config = 1'b0;
    logic [45:0]    commit1_addr   = '0;
    logic [15:0]    commit1_mask   = '0;
    logic [127:0]   commit1_data   = '0;

    logic           load0_valid  = 1'b0;
    logic           load0_ready;
    logic           load0_thread = 1'b0;
    logic [45:0]    load0_addr   = '0;
    logic [15:0]    load0_mask   = '0;

    logic           load1_valid  = 1'b0;
    logic           load1_ready;
    logic           load1_thread = 1'b0;
    logic [45:0]    load1_addr   = '0;
    logic [15:0]    load1_mask   = '0;

    logic           fwd0_valid;
    logic [127:0]   fwd0_data;
    logic [15:0]    fwd0_hit;
    logic [1:0]     fwd0_replay;

    logic           fwd1_valid;
    logic [127:0]   fwd1_data;
    logic [15:0]    fwd1_hit;
    logic [1:0]     fwd1_replay;

    logic           l1_valid;
    logic           l1_ready = 1'b0;
    logic           l1_thread;
    logic [45:4]    l1_addr;
    logic [15:0]    l1_mask;
    logic [127:0]   l1_data;

    logic           l2_valid;
    logic           l2_last;
    logic [45:6]    l2_addr;
    logic [15:0]    l2_mask;
    logic [127:0]   l2_data;
    logic           l2_credit = 1'b0;

    logic           scan_en      = 1'b0;
    logic [15:0]    scan_core_in = '0;
    logic [15:0]    scan_core_out;
    logic           scan_l2_in   = 1'b0;
    logic           scan_l2_out;

    always #(CORE_PERIOD / 2) clk_core = !clk_core;
    always #(L2_PERIOD / 2)   clk_l2   = !clk_l2;

    oatmeal_stb dut (.*);

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic longint unsigned random64();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return int'(random64() % 100) < percent;
    endfunction

    // Eight lines of four chunks, so that loads hit stores and lines fill
    function automatic logic [45:0] random_address();
        return {37'h12_3456_789a, 3'(random64()), 2'(random64()), 4'h0};
    endfunction

    // ------------------------------------------------------------------------
    // Core-side traffic
    // ------------------------------------------------------------------------

    bit traffic_on = 1'b0;
    int commits    = 0;
    int loads      = 0;
    int responses  = 0;
    int forwarded  = 0;
    int l1_stores  = 0;
    int l2_lines   = 0;

    initial begin
        bit commit0_taken;
        bit commit1_taken;

        forever begin
            @(posedge clk_core);
            commit0_taken = commit0_valid && commit0_ready === 1'b1;
            commit1_taken = commit1_valid && commit1_ready === 1'b1;
            commits   += int'(commit0_taken) + int'(commit1_taken);
            loads     += int'(load0_valid && load0_ready === 1'b1) + int'(load1_valid && load1_ready === 1'b1);
            responses += int'(fwd0_valid === 1'b1) + int'(fwd1_valid === 1'b1);
            forwarded += int'(fwd0_valid === 1'b1 && fwd0_hit != '0) + int'(fwd1_valid === 1'b1 && fwd1_hit != '0);
            l1_stores += int'(l1_valid === 1'b1);
            #(DRIVE_DELAY);

            // An offered store stays until it is taken
            if (!commit0_valid || commit0_taken) begin
                commit0_valid = traffic_on && chance(60);
                commit0_addr  = random_address();
                commit0_mask  = 16'(random64());
                commit0_data  = {random64(), random64()};
            end
            if (!commit1_valid || commit1_taken) begin
                commit1_valid = traffic_on && chance(60);
                commit1_addr  = random_address();
                commit1_mask  = 16'(random64());
                commit1_data  = {random64(), random64()};
            end

            load0_valid  = traffic_on && chance(50);
            load0_thread = random64() % 2;
            load0_addr   = random_address();
            load0_mask   = 16'(random64());

            load1_valid  = traffic_on && chance(50);
            load1_thread = random64() % 2;
            load1_addr   = random_address();
            load1_mask   = 16'(random64());

            l1_ready = chance(80);
        end
    end

    // ------------------------------------------------------------------------
    // L2 side: one credit back for each line received
    // ------------------------------------------------------------------------

    int credits_owed = 0;

    initial begin
        forever begin
            @(posedge clk_l2);
            if (l2_valid === 1'b1 && l2_last === 1'b1) begin
                l2_lines++;
                credits_owed++;
            end
            #(DRIVE_DELAY);

            // The link restarts with full credits after its reset
            if (!rst_l2_n) begin
                credits_owed = 0;
                l2_credit    = 1'b0;
            end else if (credits_owed > 0 && chance(50)) begin
                credits_owed--;
                l2_credit = 1'b1;
            end else begin
                l2_credit = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    bit checking      = 1'b0;
    int samples       = 0;
    int unknown_count = 0;

    function automatic void check_known(input string name, input bit unknown);
        samples++;
        if (unknown) begin
            if (unknown_count < REPORT_LIMIT) begin
                $display("%0.3f ns: %s unknown", $realtime, name);
            end
            unknown_count++;
        end
    endfunction

    // Bytes that a response does not forward, and bytes of an L2 beat that
    // the line never wrote, are don't-care even while their valid is high.
    function automatic bit unknown_bytes(input logic [127:0] data, input logic [15:0] mask);
        for (int b = 0; b < 16; b++) begin
            if (mask[b] !== 1'b0 && $isunknown(data[8 * b +: 8])) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Outputs are read halfway through the cycle of their clock. Data outputs,
    // l1_thread among them, count only while their valid is high.
    always @(negedge clk_core) begin
        if (checking) begin
            check_known("commit0_ready", $isunknown(commit0_ready));
            check_known("commit1_ready", $isunknown(commit1_ready));
            check_known("load0_ready",   $isunknown(load0_ready));
            check_known("load1_ready",   $isunknown(load1_ready));
            check_known("fwd0_valid",    $isunknown(fwd0_valid));
            check_known("fwd0_hit",      $isunknown(fwd0_hit));
            check_known("fwd0_replay",   $isunknown(fwd0_replay));
            check_known("fwd1_valid",    $isunknown(fwd1_valid));
            check_known("fwd1_hit",      $isunknown(fwd1_hit));
            check_known("fwd1_replay",   $isunknown(fwd1_replay));
            check_known("l1_valid",      $isunknown(l1_valid));
            check_known("scan_core_out", $isunknown(scan_core_out));
            if (fwd0_valid === 1'b1) begin
                check_known("fwd0_data", unknown_bytes(fwd0_data, fwd0_hit));
            end
            if (fwd1_valid === 1'b1) begin
                check_known("fwd1_data", unknown_bytes(fwd1_data, fwd1_hit));
            end
            if (l1_valid === 1'b1) begin
                check_known("l1_thread", $isunknown(l1_thread));
                check_known("l1_addr", $isunknown(l1_addr));
                check_known("l1_mask", $isunknown(l1_mask));
                check_known("l1_data", $isunknown(l1_data));
            end
        end
    end

    always @(negedge clk_l2) begin
        if (checking) begin
            check_known("l2_valid",    $isunknown(l2_valid));
            check_known("l2_last",     $isunknown(l2_last));
            check_known("scan_l2_out", $isunknown(scan_l2_out));
            if (l2_valid === 1'b1) begin
                check_known("l2_addr", $isunknown(l2_addr));
                check_known("l2_mask", $isunknown(l2_mask));
                check_known("l2_data", unknown_bytes(l2_data, l2_mask));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int phase_commits   [$];
    int phase_responses [$];
    int phase_l2_lines  [$];

    task automatic run_phase();
        int commits_before;
        int responses_before;
        int lines_before;

        commits_before   = commits;
        responses_before = responses;
        lines_before     = l2_lines;
        repeat (PHASE_CYCLES) @(posedge clk_core);
        phase_commits.push_back(commits - commits_before);
        phase_responses.push_back(responses - responses_before);
        phase_l2_lines.push_back(l2_lines - lines_before);
    endtask

    initial begin
        bit idle_phase;

        void'($value$plusargs("second_reset=%s", second_reset));
        if (second_reset != "none" && second_reset != "core" && second_reset != "l2") begin
            $fatal(1, "unknown second reset '%s'", second_reset);
        end

        // Power-on: both resets together for the minimum length
        rst_core_n = 1'b0;
        rst_l2_n   = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rst_l2_n   = 1'b1;
        checking   = 1'b1;
        traffic_on = 1'b1;
        run_phase();

        // One reset alone, with traffic still offered
        if (second_reset == "core") begin
            rst_core_n = 1'b0;
            #(RESET_LENGTH);
            rst_core_n = 1'b1;
            run_phase();
        end else if (second_reset == "l2") begin
            rst_l2_n = 1'b0;
            #(RESET_LENGTH);
            rst_l2_n = 1'b1;
            run_phase();
        end

        // Summary
        idle_phase = 1'b0;
        foreach (phase_commits[phase]) begin
            $display("phase %0d: %0d stores committed, %0d forward responses, %0d L2 lines",
                     phase, phase_commits[phase], phase_responses[phase], phase_l2_lines[phase]);
            if (phase_commits[phase] == 0 || phase_responses[phase] == 0 || phase_l2_lines[phase] == 0) begin
                idle_phase = 1'b1;
            end
        end
        $display("%0d loads, %0d with forwarded bytes, %0d L1 stores, %0d output samples, %0d unknown", loads,
                 forwarded, l1_stores, samples, unknown_count);
        if (unknown_count > 0 || idle_phase) begin
            $error("%0d unknown output samples%s", unknown_count, idle_phase ? ", a phase without traffic" : "");
            $display("FOUR STATE FAIL");
        end else begin
            $display("FOUR STATE PASS");
        end
        $finish;
    end

endmodule
