// ============================================================================
// oatmeal_stb_tb.sv    Self-checking top-level testbench of the store buffer
// ============================================================================

`timescale 1ns/1ps

// Clock periods come from plusargs, so delays are not constants
// verilator lint_off ZERODLY

module oatmeal_stb_tb;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam real L2_PERIOD     = 1.25;
    localparam real DRIVE_DELAY   = 0.1;
    localparam real STEP_DELAY    = 0.05;
    localparam real RESET_MINIMUM = 20.0;
    localparam real SCAN_PERIOD   = 10.0;

    localparam string RESET_TESTS [6] = '{"reset_core", "reset_l2", "reset_both", "reset_pin", "reset_release_cycle",
                                          "joint_clear_slow_core"};
    localparam string FINDING_TESTS [7] = '{
        "joint_clear_late_request", "joint_clear_stale_acknowledge", "drain_prefetch_line_closing",
        "core_reset_store_in_skid", "write_out_after_last_merge", "refill_at_window_edge",
        "l2_reset_beats_before_internal_reset"};
    localparam string MUTANT_TESTS [1] = '{"entry_freed_at_allocation"};

    real        core_period = 0.9;
    real        l2_phase    = 0.0;
    real        watchdog_ns = 40000.0;
    string      test_name   = "";
    int         seed        = 1;
    bit         running     = 1'b1;
    bit         workload_figures = 1'b0;
    int         drain_per_kcycle = 0;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic           clk_core   = 1'b0;
    logic           rst_core_n = 1'b1;
    logic           clk_l2     = 1'b0;
    logic           rst_l2_n   = 1'b1;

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

    // ------------------------------------------------------------------------
    // Design and reference model
    // ------------------------------------------------------------------------

    oatmeal_stb dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_l2         (clk_l2),
        .rst_l2_n       (rst_l2_n),
        .commit0_valid  (commit0_valid),
        .commit0_ready  (commit0_ready),
        .commit0_config (commit0_config),
        .commit0_addr   (commit0_addr),
        .commit0_mask   (commit0_mask),
        .commit0_data   (commit0_data),
        .commit1_valid  (commit1_valid),
        .commit1_ready  (commit1_ready),
        .commit1_config (commit1_config),
        .commit1_addr   (commit1_addr),
        .commit1_mask   (commit1_mask),
        .commit1_data   (commit1_data),
        .load0_valid    (load0_valid),
        .load0_ready    (load0_ready),
        .load0_thread   (load0_thread),
        .load0_addr     (load0_addr),
        .load0_mask     (load0_mask),
        .load1_valid    (load1_valid),
        .load1_ready    (load1_ready),
        .load1_thread   (load1_thread),
        .load1_addr     (load1_addr),
        .load1_mask     (load1_mask),
        .fwd0_valid     (fwd0_valid),
        .fwd0_data      (fwd0_data),
        .fwd0_hit       (fwd0_hit),
        .fwd0_replay    (fwd0_replay),
        .fwd1_valid     (fwd1_valid),
        .fwd1_data      (fwd1_data),
        .fwd1_hit       (fwd1_hit),
        .fwd1_replay    (fwd1_replay),
        .l1_valid       (l1_valid),
        .l1_ready       (l1_ready),
        .l1_thread      (l1_thread),
        .l1_addr        (l1_addr),
        .l1_mask        (l1_mask),
        .l1_data        (l1_data),
        .l2_valid       (l2_valid),
        .l2_last        (l2_last),
        .l2_addr        (l2_addr),
        .l2_mask        (l2_mask),
        .l2_data        (l2_data),
        .l2_credit      (l2_credit),
        .scan_en        (scan_en),
        .scan_core_in   (scan_core_in),
        .scan_core_out  (scan_core_out),
        .scan_l2_in     (scan_l2_in),
        .scan_l2_out    (scan_l2_out)
    );

    oatmeal_stb_reference reference (.*);

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

    // The L2 driver draws from its own sequence, so coinciding clock edges
    // cannot reorder the draws of the two drivers
    longint unsigned credit_random_state = 64'h6a09_e667_f3bc_c909;

    function automatic longint unsigned random64();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random64() % 64'(limit));
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    function automatic logic [127:0] random_data();
        return {random64(), random64()};
    endfunction

    function automatic logic [15:0] random_mask();
        int first;
        case (random_below(12))
            0, 1:    return 16'hffff;
            2:       return 16'h00ff;
            3:       return 16'hff00;
            4:       return 16'h0001 << random_below(16);
            5: begin
                first = random_below(15);
                return 16'h0003 << first;
            end
            6:       return 16'h000f << (4 * random_below(4));
            7:       return chance(20) ? 16'h0000 : 16'h00f0;
            default: return 16'(random64());
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state        = random_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
        credit_random_state = credit_random_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
        repeat (4) begin
            void'(random64());
        end
        l2_phase = real'(random_below(1250)) / 1000.0;

        fork
            while (running) begin
                #(core_period / 2.0);
                clk_core = 1'b1;
                #(core_period / 2.0);
                clk_core = 1'b0;
            end
            begin
                #(l2_phase);
                while (running) begin
                    clk_l2 = 1'b1;
                    #(L2_PERIOD / 2.0);
                    clk_l2 = 1'b0;
                    #(L2_PERIOD / 2.0);
                end
            end
        join_none
    end

    initial begin
        #1.0;
        while (running) begin
            #100.0;
            if (running && $realtime > watchdog_ns) begin
                reference.fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus plans and traffic settings
    // ------------------------------------------------------------------------

    typedef struct {
        int           at_cycle;
        bit           configure;
        logic [45:0]  address;
        logic [15:0]  mask;
        logic [127:0] data;
    } commit_item_t;

    typedef struct {
        int           at_cycle;
        bit           thread;
        logic [45:0]  address;
        logic [15:0]  mask;
    } load_item_t;

    typedef enum int {
        TRAFFIC_OFF,
        TRAFFIC_RANDOM,
        TRAFFIC_WORKLOAD,
        TRAFFIC_FULL_LINES,
        TRAFFIC_REFILL
    } traffic_t;

    commit_item_t   commit_plan [2][$];
    load_item_t     load_plan [2][$];
    commit_item_t   commit_current [2];
    load_item_t     load_current [2];
    bit             commit_presenting [2] = '{default: 0};
    bit             load_presenting [2] = '{default: 0};
    bit             commit_taken [2] = '{default: 0};
    bit             load_taken [2] = '{default: 0};

    traffic_t       traffic [2] = '{default: TRAFFIC_OFF};
    int             commit_rate [2] = '{default: 0};
    int             config_rate = 0;
    bit             allow_zero_timeout = 1'b0;
    int             load_rate [2] = '{default: 0};
    traffic_t       load_traffic = TRAFFIC_OFF;
    bit             refill_threads [2] = '{default: 0};
    logic [45:0]    pool_base = 46'h0000_0300_0000;
    int             pool_lines = 4;

    int             l1_ready_rate = 100;
    bit             l1_bursty = 1'b0;
    int             l1_low_from = 0;
    int             l1_low_until = 0;

    int             credit_delay_min = 1;
    int             credit_delay_max = 3;
    bit             credit_hold = 1'b0;

    // Workload line streams
    localparam int  WORKLOAD_LINES = 512;
    logic [45:0]    workload_base [2] = '{46'h0000_1000_0000, 46'h0000_2000_0000};
    int             workload_line [2] = '{default: 0};
    int             workload_slot [2] = '{default: 0};
    logic [45:0]    recent_address [2][16];
    int             recent_next [2] = '{default: 0};

    // Full-line streams
    logic [45:0]    stream_base [2] = '{46'h0000_4000_0000, 46'h0000_5000_0000};
    int             stream_line [2] = '{default: 0};
    int             stream_slot [2] = '{default: 0};

    int             fresh_count = 0;

    initial begin
        for (int t = 0; t < 2; t++) begin
            commit_current[t] = '{at_cycle: 0, configure: 1'b0, address: '0, mask: '0, data: '0};
            load_current[t]   = '{at_cycle: 0, thread: 1'b0, address: '0, mask: '0};
            for (int i = 0; i < 16; i++) begin
                recent_address[t][i] = workload_base[t];
            end
        end
    end

    function automatic int now();
        return reference.cycle;
    endfunction

    function automatic logic [45:0] bytes_offset(input int count);
        return {14'h0, count};
    endfunction

    function automatic logic [45:0] fresh_line();
        fresh_count++;
        return 46'h0000_6000_0000 + bytes_offset(fresh_count * 64);
    endfunction

    function automatic void remember(input int thread, input logic [45:0] address);
        recent_address[thread][recent_next[thread]] = address;
        recent_next[thread] = (recent_next[thread] + 1) % 16;
    endfunction

    function automatic commit_item_t configuration_item(input int weight_value, input int timeout_value);
        commit_item_t item;
        item.configure = 1'b1;
        item.address   = 46'(random64());
        item.mask      = 16'(random64());
        item.data      = random_data();
        item.mask[1:0] = 2'b00;
        if (weight_value > 0) begin
            item.mask[0]   = 1'b1;
            item.data[1:0] = 2'(weight_value - 1);
        end
        if (timeout_value >= 0) begin
            item.mask[1]    = 1'b1;
            item.data[15:8] = 8'(timeout_value);
        end
        return item;
    endfunction

    function automatic commit_item_t generate_commit(input int thread);
        commit_item_t item;
        int           timeout_value;

        item.configure = 1'b0;
        item.data      = random_data();
        case (traffic[thread])
            TRAFFIC_WORKLOAD: begin
                item.address = workload_base[thread] + bytes_offset(workload_line[thread] * 64 + (workload_slot[thread] / 2) * 16);
                item.mask    = workload_slot[thread][0] ? 16'hff00 : 16'h00ff;
                workload_slot[thread]++;
                if (workload_slot[thread] == 8) begin
                    workload_slot[thread] = 0;
                    workload_line[thread] = (workload_line[thread] + 1) % WORKLOAD_LINES;
                end
            end
            TRAFFIC_FULL_LINES: begin
                item.address = stream_base[thread] + bytes_offset(stream_line[thread] * 64 + stream_slot[thread] * 16);
                item.mask    = 16'hffff;
                stream_slot[thread]++;
                if (stream_slot[thread] == 4) begin
                    stream_slot[thread] = 0;
                    stream_line[thread] = (stream_line[thread] + 1) % 4096;
                end
            end
            default: begin
                if (random_below(1000) < config_rate) begin
                    case (random_below(6))
                        0:       timeout_value = allow_zero_timeout ? 0 : 12;
                        1:       timeout_value = 4;
                        2:       timeout_value = 16;
                        3:       timeout_value = 40;
                        4:       timeout_value = 100;
                        default: timeout_value = 64;
                    endcase
                    return configuration_item(chance(60) ? 1 + random_below(4) : 0,
                                              chance(50) ? timeout_value : -1);
                end
                item.address = pool_base + bytes_offset(random_below(pool_lines) * 64 + random_below(4) * 16 + random_below(16));
                item.mask    = random_mask();
            end
        endcase
        remember(thread, item.address);
        return item;
    endfunction

    // Chunk of the thread's most recent L1 transfer, whose entry is refilled next
    function automatic logic [45:0] last_released(input int thread);
        for (int i = reference.l1_log.size() - 1; i >= 0 && i >= reference.l1_log.size() - 8; i--) begin
            if (reference.l1_log[i].thread == thread[0]) begin
                return {reference.l1_log[i].chunk, 4'h0};
            end
        end
        return pool_base;
    endfunction

    function automatic load_item_t generate_load(input int port);
        load_item_t item;
        int         thread;

        thread      = random_below(2);
        item.thread = thread[0];

        // Port 0 loads the oldest pending store of a thread, port 1 the
        // store just released, so both sides of each release are loaded
        if (load_traffic == TRAFFIC_REFILL) begin
            if (!refill_threads[thread]) begin
                thread = 1 - thread;
            end
            item.thread = thread[0];
            item.mask   = 16'hffff;
            if (port == 0 && reference.pending_count(thread) > 0) begin
                item.address = {reference.pending[thread][0].chunk, 4'h0};
            end else begin
                item.address = last_released(thread);
            end
            return item;
        end

        case (random_below(10))
            0, 1, 2, 3:    item.mask = 16'hffff;
            4, 5:          item.mask = 16'h00ff;
            6, 7:          item.mask = 16'hff00;
            default:       item.mask = 16'(random64());
        endcase
        if (chance(60)) begin
            item.address = recent_address[thread][random_below(16)];
        end else if (load_traffic == TRAFFIC_WORKLOAD) begin
            item.address = workload_base[thread]
                         + bytes_offset(((workload_line[thread] + WORKLOAD_LINES - random_below(8)) % WORKLOAD_LINES) * 64 + random_below(4) * 16);
        end else begin
            item.address = pool_base + bytes_offset(random_below(pool_lines) * 64 + random_below(4) * 16);
        end
        return item;
    endfunction

    // ------------------------------------------------------------------------
    // Core-side drivers: sample at the edge, drive just after it
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        commit_taken[0] = commit0_valid && commit0_ready;
        commit_taken[1] = commit1_valid && commit1_ready;
        load_taken[0]   = load0_valid && load0_ready;
        load_taken[1]   = load1_valid && load1_ready;
    end

    initial begin
        while (running) begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
            drive_core();
        end
    end

    function automatic void drive_core();
        for (int t = 0; t < 2; t++) begin
            if (commit_taken[t]) begin
                commit_presenting[t] = 1'b0;
            end
            if (!commit_presenting[t]) begin
                if (commit_plan[t].size() > 0 && commit_plan[t][0].at_cycle <= now()) begin
                    commit_current[t]    = commit_plan[t].pop_front();
                    commit_presenting[t] = 1'b1;
                end else if (traffic[t] != TRAFFIC_OFF && chance(commit_rate[t])) begin
                    commit_current[t]    = generate_commit(t);
                    commit_presenting[t] = 1'b1;
                end
            end

            if (load_taken[t]) begin
                load_presenting[t] = 1'b0;
            end
            if (!load_presenting[t]) begin
                if (load_plan[t].size() > 0 && load_plan[t][0].at_cycle <= now()) begin
                    load_current[t]    = load_plan[t].pop_front();
                    load_presenting[t] = 1'b1;
                end else if (load_traffic != TRAFFIC_OFF && chance(load_rate[t])) begin
                    load_current[t]    = generate_load(t);
                    load_presenting[t] = 1'b1;
                end
            end
        end

        commit0_valid  = commit_presenting[0];
        commit0_config = commit_current[0].configure;
        commit0_addr   = commit_current[0].address;
        commit0_mask   = commit_current[0].mask;
        commit0_data   = commit_current[0].data;

        commit1_valid  = commit_presenting[1];
        commit1_config = commit_current[1].configure;
        commit1_addr   = commit_current[1].address;
        commit1_mask   = commit_current[1].mask;
        commit1_data   = commit_current[1].data;

        load0_valid    = load_presenting[0];
        load0_thread   = load_current[0].thread;
        load0_addr     = load_current[0].address;
        load0_mask     = load_current[0].mask;

        load1_valid    = load_presenting[1];
        load1_thread   = load_current[1].thread;
        load1_addr     = load_current[1].address;
        load1_mask     = load_current[1].mask;

        // L1 permission
        if (now() >= l1_low_from && now() < l1_low_until) begin
            l1_ready = 1'b0;
        end else if (l1_bursty && chance(2)) begin
            l1_low_from  = now();
            l1_low_until = now() + 10 + random_below(150);
            l1_ready     = 1'b0;
        end else begin
            l1_ready = chance(l1_ready_rate);
        end
    endfunction

    // ------------------------------------------------------------------------
    // L2-side driver: one credit back per line received
    // ------------------------------------------------------------------------

    function automatic int credit_delay();
        int span;
        span = credit_delay_max - credit_delay_min + 1;
        credit_random_state ^= credit_random_state << 13;
        credit_random_state ^= credit_random_state >> 7;
        credit_random_state ^= credit_random_state << 17;
        return credit_delay_min + int'(credit_random_state % 64'(span));
    endfunction

    bit line_end_seen = 1'b0;
    int credit_due [$];

    always @(posedge clk_l2) begin
        line_end_seen = l2_valid && l2_last && rst_l2_n && reference.judging_l2;
    end

    initial begin
        while (running) begin
            @(posedge clk_l2);
            #(DRIVE_DELAY);
            drive_l2();
        end
    end

    function automatic void drive_l2();
        int due;

        // The link restarts with full credits after its reset
        if (!rst_l2_n) begin
            credit_due.delete();
            l2_credit = 1'b0;
            return;
        end
        if (line_end_seen) begin
            due = reference.l2_cycle + credit_delay();
            if (credit_due.size() > 0 && due <= credit_due[credit_due.size() - 1]) begin
                due = credit_due[credit_due.size() - 1] + 1;
            end
            credit_due.push_back(due);
        end
        l2_credit = 1'b0;
        if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= reference.l2_cycle) begin
            void'(credit_due.pop_front());
            l2_credit = 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------

    task automatic step(input int count = 1);
        repeat (count) begin
            @(posedge clk_core);
            #(STEP_DELAY);
        end
    endtask

    task automatic commit_store(input int thread, input logic [45:0] address, input logic [15:0] mask,
                                input logic [127:0] data, input int at_cycle);
        commit_item_t item;
        item.at_cycle  = at_cycle;
        item.configure = 1'b0;
        item.address   = address;
        item.mask      = mask;
        item.data      = data;
        commit_plan[thread].push_back(item);
        remember(thread, address);
    endtask

    task automatic configure(input int thread, input int weight_value, input int timeout_value, input int at_cycle);
        commit_item_t item;
        item          = configuration_item(weight_value, timeout_value);
        item.at_cycle = at_cycle;
        commit_plan[thread].push_back(item);
    endtask

    task automatic load_request(input int port, input int thread, input logic [45:0] address,
                                input logic [15:0] mask, input int at_cycle);
        load_item_t item;
        item.at_cycle = at_cycle;
        item.thread   = thread[0];
        item.address  = address;
        item.mask     = mask;
        load_plan[port].push_back(item);
    endtask

    function automatic bit plans_idle();
        for (int t = 0; t < 2; t++) begin
            if (commit_plan[t].size() > 0 || commit_presenting[t] || load_plan[t].size() > 0 || load_presenting[t]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_plans(input int limit);
        int start;
        start = now();
        while (!plans_idle()) begin
            if (now() - start > limit) begin
                reference.fail($sformatf("stimulus not accepted within %0d cycles", limit));
            end
            step();
        end
    endtask

    task automatic wait_drained(input int limit);
        int start;
        wait_plans(limit);
        start = now();
        while (reference.pending_count(0) + reference.pending_count(1) + reference.outstanding_loads() > 0) begin
            if (now() - start > limit) begin
                reference.fail($sformatf("stores still pending after %0d cycles (%0d, %0d)", limit,
                                         reference.pending_count(0), reference.pending_count(1)));
            end
            step();
        end
    endtask

    task automatic traffic_off();
        traffic[0]   = TRAFFIC_OFF;
        traffic[1]   = TRAFFIC_OFF;
        load_traffic = TRAFFIC_OFF;
    endtask

    task automatic ports_friendly();
        l1_ready_rate    = 100;
        l1_bursty        = 1'b0;
        l1_low_from      = 0;
        l1_low_until     = 0;
        credit_hold      = 1'b0;
        credit_delay_min = 1;
        credit_delay_max = 3;
    endtask

    // Lines close by timeout and leave the FIFO, until the L2 holds every byte
    // that the L1 port has seen
    task automatic wait_quiet();
        int start;
        traffic_off();
        ports_friendly();
        wait_drained(20000);
        step(reference.current_timeout() + 20);
        start = now();
        while (!reference.all_delivered()) begin
            if (now() - start > 3000) begin
                reference.final_check();
                reference.fail("lines still arriving 3000 cycles after the drain ended");
            end
            step(8);
        end
        step(20);
    endtask

    // Both readies come up once the reset, joint clear included, is over
    task automatic wait_ready();
        int start;
        start = now();
        while (!(commit0_ready && commit1_ready && load0_ready && load1_ready)) begin
            if (now() - start > 400) begin
                reference.fail("ready outputs not high 400 cycles after reset");
            end
            step();
        end
    endtask

    task automatic pulse_core_reset(input real length);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_l2_reset(input real length);
        rst_l2_n = 1'b0;
        #(length);
        rst_l2_n = 1'b1;
    endtask

    task automatic pulse_both_resets(input real length);
        rst_core_n = 1'b0;
        rst_l2_n   = 1'b0;
        #(length);
        rst_core_n = 1'b1;
        rst_l2_n   = 1'b1;
    endtask

    task automatic power_on();
        #0.2;
        pulse_both_resets(25.0);
        wait_ready();
        step(2);
    endtask

    // Cycle in which a store to chunk left on the L1 port, searching from a log position
    task automatic wait_l1(input logic [45:0] address, input int from_index, output int l1_cycle);
        int start;
        start = now();
        forever begin
            for (int i = from_index; i < reference.l1_log.size(); i++) begin
                if (reference.l1_log[i].chunk == address[45:4]) begin
                    l1_cycle = reference.l1_log[i].l1_cycle;
                    return;
                end
            end
            if (now() - start > 3000) begin
                reference.fail($sformatf("store to %h never left on the L1 port", address));
            end
            step();
        end
    endtask

    function automatic int l2_lines_of(input logic [45:0] address);
        int count;
        count = 0;
        foreach (reference.l2_log[i]) begin
            if (reference.l2_log[i].address == address[45:6]) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int first_l2_arrival(input logic [45:0] address, input int after);
        foreach (reference.l2_log[i]) begin
            if (reference.l2_log[i].address == address[45:6] && reference.l2_log[i].arrival_cycle > after) begin
                return reference.l2_log[i].arrival_cycle;
            end
        end
        return -1;
    endfunction

    // Beat presented in the current L2 cycle, and whether the last beat came just before
    int l2_beat_presented = -1;
    bit l2_after_last     = 1'b0;
    bit l2_last_presented = 1'b0;

    always @(posedge clk_l2) begin
        #(STEP_DELAY);
        if (l2_valid) begin
            l2_beat_presented = (l2_beat_presented >= 0 && l2_beat_presented < 3) ? l2_beat_presented + 1 : 0;
        end else begin
            l2_beat_presented = -1;
        end
        l2_after_last     = l2_last_presented;
        l2_last_presented = l2_valid && l2_last;
    end

    task automatic wait_l2_beat(input int wanted);
        int start;
        start = now();
        forever begin
            @(posedge clk_l2);
            #(2 * STEP_DELAY);
            if ((wanted == 4) ? l2_after_last : (l2_beat_presented == wanted)) begin
                return;
            end
            if (now() - start > 3000) begin
                reference.fail($sformatf("no L2 beat %0d seen within 3000 cycles", wanted));
            end
        end
    endtask

    task automatic pass_run();
        reference.final_check();
        if (workload_figures) begin
            $display("FIGURE drain_per_kcycle %0d", drain_per_kcycle);
            $display("FIGURE fwd_latency_cycles %0d", reference.worst_latency);
        end
        if (!reference.failed) begin
            $display("BENCH PASS");
        end
        running = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int start_count;

        power_on();
        configure(0, 4, 96, now());
        configure(1, 4, -1, now());
        wait_plans(100);

        traffic[0]       = TRAFFIC_WORKLOAD;
        traffic[1]       = TRAFFIC_WORKLOAD;
        commit_rate[0]   = 100;
        commit_rate[1]   = 100;
        load_traffic     = TRAFFIC_WORKLOAD;
        load_rate[0]     = 100;
        load_rate[1]     = 100;
        credit_delay_min = 1;
        credit_delay_max = 3;
        step(400);

        // Measured window
        start_count = reference.l1_count;
        step(1500);
        configure(1, 3, -1, now());
        step(1000);
        configure(0, -1, 80, now());
        configure(1, 4, -1, now());
        step(1500);
        drain_per_kcycle = (reference.l1_count - start_count) * 1000 / 4000;
        workload_figures = 1'b1;

        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    task automatic random_phase(input int cycles);
        int level;
        for (int t = 0; t < 2; t++) begin
            traffic[t] = TRAFFIC_RANDOM;
            level = random_below(3);
            commit_rate[t] = (level == 0) ? 20 : (level == 1) ? 60 : 100;
            load_rate[t]   = chance(50) ? 100 : 30;
        end
        load_traffic       = TRAFFIC_RANDOM;
        pool_lines         = 1 << random_below(4);
        config_rate        = random_below(25);
        allow_zero_timeout = 1'b1;
        l1_ready_rate      = chance(40) ? 100 : 40 + random_below(60);
        l1_bursty          = chance(30);
        case (random_below(3))
            0: begin
                credit_delay_min = 1;
                credit_delay_max = 3;
            end
            1: begin
                credit_delay_min = 5;
                credit_delay_max = 20;
            end
            default: begin
                credit_delay_min = 20;
                credit_delay_max = 60;
            end
        endcase
        step(cycles);
    endtask

    task automatic finish_traffic();
        traffic_off();
        wait_plans(20000);
        configure(0, -1, 32, now());
        wait_quiet();
    endtask

    task automatic test_random();
        power_on();
        for (int phase = 0; phase < 10; phase++) begin
            random_phase(300);
        end
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Forwarding cases
    // ------------------------------------------------------------------------

    // Loads that pick every queue position of both threads, on both sides of
    // the tail, with addresses that vary every bit. The stores are held by
    // l1_ready low, and some reuse a recent chunk so that an older entry covers too.
    task automatic deep_picks();
        logic [45:0] chunks [2][$];
        logic [45:0] address;
        logic [15:0] mask;
        int          count;
        int          c;

        configure(0, -1, 6, now());
        wait_plans(50);
        for (int phase = 0; phase < 16; phase++) begin
            count = 37 + 2 * (phase % 5);
            c     = now() + 2;
            l1_low_from  = 0;
            l1_low_until = c + 3 * count + 10;
            chunks[0].delete();
            chunks[1].delete();

            // Each store loaded in the next cycle, by the ports in turn
            for (int i = 0; i < count; i++) begin
                for (int t = 0; t < 2; t++) begin
                    address = 46'(random64());
                    if (i >= 8 && chance(25)) begin
                        address = chunks[t][i - 1 - random_below(8)];
                    end
                    mask = chance(70) ? 16'(random64()) : 16'hffff;
                    if (chance(50)) begin
                        mask &= 16'h7f7f;
                    end
                    chunks[t].push_back(address);
                    commit_store(t, address, mask, random_data(), c + i);
                end
                load_request(0, i % 2, chunks[i % 2][i], 16'hffff, c + i + 1);
                load_request(1, 1 - i % 2, chunks[1 - i % 2][i], 16'hffff, c + i + 1);
            end

            // Every store again from each port, for each thread
            for (int i = 0; i < 2 * count; i++) begin
                load_request(0, i % 2, chunks[i % 2][i / 2], chance(70) ? 16'hffff : 16'(random64()), c + count + 2 + i);
                load_request(1, 1 - i % 2, chunks[1 - i % 2][i / 2], chance(70) ? 16'hffff : 16'(random64()), c + count + 2 + i);
            end
            wait_plans(3 * count + 100);
            l1_low_until = 0;
            wait_drained(3000);
        end
        configure(0, -1, 64, now());
        wait_plans(50);
    endtask

    task automatic test_forward();
        logic [45:0] line;
        logic [45:0] chunk_a;
        logic [45:0] chunk_b;
        logic [45:0] chunk_c;
        logic [45:0] chunk_d;
        logic [45:0] chunk_e;
        int          c;

        power_on();
        line    = fresh_line();
        chunk_a = line;
        chunk_b = line + 16;
        chunk_c = line + 32;
        chunk_d = line + 48;
        chunk_e = fresh_line();

        // Stores held in the queue
        l1_low_from  = 0;
        l1_low_until = now() + 400;
        c = now() + 2;

        // Youngest of several
        commit_store(0, chunk_a, 16'hffff, random_data(), c);
        commit_store(0, chunk_a, 16'hffff, random_data(), c + 1);
        commit_store(0, chunk_a, 16'hffff, random_data(), c + 2);
        load_request(0, 0, chunk_a, 16'hffff, c + 5);
        load_request(1, 1, chunk_a, 16'hffff, c + 5);
        load_request(0, 0, chunk_a, 16'h0f0f, c + 6);

        // Partial cover
        commit_store(0, chunk_b, 16'h00ff, random_data(), c + 3);
        commit_store(0, chunk_b, 16'h000f, random_data(), c + 4);
        load_request(0, 0, chunk_b, 16'h00ff, c + 8);
        load_request(1, 0, chunk_b, 16'h000f, c + 8);
        load_request(0, 0, chunk_b, 16'hff00, c + 9);
        load_request(1, 0, chunk_b, 16'hffff, c + 9);

        // Bytes only in an older entry
        commit_store(0, chunk_c, 16'h00f0, random_data(), c + 5);
        commit_store(0, chunk_c, 16'h0f00, random_data(), c + 6);
        commit_store(0, chunk_d, 16'h0001, random_data(), c + 7);
        commit_store(0, chunk_d, 16'h0004, random_data(), c + 8);
        load_request(0, 0, chunk_c, 16'h0ff0, c + 12);
        load_request(1, 0, chunk_c, 16'hffff, c + 12);
        load_request(0, 0, chunk_d, 16'h0005, c + 13);
        load_request(1, 0, chunk_d, 16'h0004, c + 13);
        load_request(0, 0, chunk_d, 16'h0001, c + 14);

        // Both ports on one address in one cycle
        load_request(0, 0, chunk_a, 16'hffff, c + 16);
        load_request(1, 0, chunk_a, 16'hffff, c + 16);
        load_request(0, 0, chunk_b, 16'hffff, c + 17);
        load_request(1, 1, chunk_b, 16'hffff, c + 17);

        // Commit and load to one chunk in one cycle
        commit_store(0, chunk_e, 16'hffff, random_data(), c + 20);
        load_request(0, 0, chunk_e, 16'hffff, c + 20);
        load_request(1, 0, chunk_e, 16'hffff, c + 21);
        commit_store(1, chunk_e, 16'h0ff0, random_data(), c + 22);
        load_request(0, 1, chunk_e, 16'hffff, c + 22);
        load_request(1, 1, chunk_e, 16'hffff, c + 22);
        load_request(0, 1, chunk_e, 16'hffff, c + 23);

        // Thread 1 on the same chunks
        commit_store(1, chunk_a, 16'h00ff, random_data(), c + 24);
        commit_store(1, chunk_a, 16'h0f00, random_data(), c + 25);
        commit_store(1, chunk_a, 16'h0300, random_data(), c + 26);
        load_request(0, 1, chunk_a, 16'hffff, c + 29);
        load_request(1, 0, chunk_a, 16'hffff, c + 29);
        load_request(0, 1, chunk_a, 16'h0c00, c + 30);
        wait_plans(600);
        step(20);

        // Held by l1_ready low: granted stores still forward
        for (int i = 0; i < 60; i++) begin
            load_request(0, i % 2, (i % 3 == 0) ? chunk_a : (i % 3 == 1) ? chunk_e : chunk_b, 16'hffff, now() + i);
            load_request(1, 0, (i % 2 == 0) ? chunk_c : chunk_d, 16'hffff, now() + i);
        end
        wait_plans(200);

        // Release: loads in every cycle around each L1 transfer
        l1_low_until = 0;
        for (int i = 0; i < 60; i++) begin
            load_request(0, 0, (i % 2 == 0) ? chunk_a : chunk_b, 16'hffff, now() + i);
            load_request(1, i % 2, (i % 3 == 0) ? chunk_e : (i % 3 == 1) ? chunk_c : chunk_a, 16'hffff, now() + i);
        end
        wait_drained(500);

        // Single stores, loaded in every cycle from before the commit to after the transfer
        for (int gap = 0; gap < 4; gap++) begin
            c = now() + 2;
            commit_store(gap % 2, chunk_d, 16'hffff, random_data(), c);
            commit_store(gap % 2, chunk_d, 16'h00f0, random_data(), c + gap);
            for (int i = -1; i < 12; i++) begin
                load_request(0, gap % 2, chunk_d, 16'hffff, c + i);
                load_request(1, gap % 2, chunk_d, 16'h00ff, c + i);
            end
            wait_drained(200);
        end

        // Granted stores stuck in the skid buffer (design review R1)
        l1_low_from  = now() + 3;
        l1_low_until = now() + 80;
        c = now() + 1;
        for (int i = 0; i < 6; i++) begin
            commit_store(i % 2, chunk_a + bytes_offset(16 * (i % 3)), 16'hffff, random_data(), c + i);
        end
        for (int i = 0; i < 90; i++) begin
            load_request(0, 0, chunk_a + bytes_offset(16 * (i % 3)), 16'hffff, c + i);
            load_request(1, 1, chunk_a + bytes_offset(16 * ((i + 1) % 3)), 16'hffff, c + i);
        end
        wait_drained(500);
        l1_low_from  = 0;
        l1_low_until = 0;

        deep_picks();

        // Dense random collisions
        pool_base = line;
        for (int phase = 0; phase < 4; phase++) begin
            traffic[0]       = TRAFFIC_RANDOM;
            traffic[1]       = TRAFFIC_RANDOM;
            commit_rate[0]   = 70;
            commit_rate[1]   = 70;
            config_rate      = 0;
            load_traffic     = TRAFFIC_RANDOM;
            load_rate[0]     = 100;
            load_rate[1]     = 100;
            pool_lines       = 1 + phase % 2;
            l1_ready_rate    = 30 + 20 * phase;
            l1_bursty        = (phase % 2 == 1);
            step(250);
        end
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // Cycles from L1 transfer to L2 arrival beyond the timeout, per probe
    int probe_offsets [$];

    // One store to a fresh line: it leaves on the L1 port in cycle k and reaches
    // the L2 once its line times out (timeout 0 selects 256 cycles)
    task automatic probe_timeout(input int timeout_setting, output logic [45:0] address);
        int log_start;
        int l1_cycle;
        int arrival;
        int timeout_value;

        timeout_value = (timeout_setting == 0) ? 256 : timeout_setting;
        address       = fresh_line();
        log_start     = reference.l1_log.size();
        commit_store(0, address, 16'h00ff, random_data(), now());
        wait_l1(address, log_start, l1_cycle);
        while (l2_lines_of(address) == 0) begin
            if (now() > l1_cycle + timeout_value + 60) begin
                reference.fail($sformatf("line %h (store on L1 in cycle %0d) not on the L2 by cycle %0d with timeout %0d",
                                         address, l1_cycle, now(), timeout_value));
            end
            step();
        end
        arrival = first_l2_arrival(address, -1);
        probe_offsets.push_back(arrival - l1_cycle - timeout_value);
        if (arrival < l1_cycle + timeout_value - 8) begin
            reference.fail($sformatf("line %h reached the L2 in cycle %0d, store on L1 in cycle %0d, timeout %0d",
                                     address, arrival, l1_cycle, timeout_value));
        end
    endtask

    // Thread `waiting` commits after `busy` while l1_ready is low, with both heads
    // drainable from the release on. The busy thread's older stores then win in
    // runs of exactly the waiting thread's weight, after those already granted
    // into the skid buffer before the waiting thread committed.
    task automatic fairness_window(input int busy, input int waiting, input int busy_count,
                                   input int waiting_count, input int weight_value);
        logic [45:0] busy_line;
        logic [45:0] waiting_line;
        int          c;
        int          log_start;
        int          run;
        int          served;
        bit          busy_left;

        busy_line    = fresh_line();
        waiting_line = fresh_line();
        log_start    = reference.l1_log.size();
        l1_low_from  = 0;
        l1_low_until = now() + 200;
        c = now() + 1;
        for (int i = 0; i < busy_count; i++) begin
            commit_store(busy, busy_line + bytes_offset(16 * (i % 2)), 16'h00ff << (8 * (i % 2)), random_data(), c + i);
        end
        for (int i = 0; i < waiting_count; i++) begin
            commit_store(waiting, waiting_line + bytes_offset(16 * (i % 2)), 16'h00ff, random_data(), c + busy_count + i);
        end
        wait_plans(300);
        step(20);
        reference.set_symmetric(1'b1);
        l1_low_until = 0;
        wait_drained(500);
        reference.set_symmetric(1'b0);

        run    = 0;
        served = 0;
        for (int i = log_start; i < reference.l1_log.size(); i++) begin
            if (reference.l1_log[i].thread == busy[0]) begin
                run++;
                continue;
            end
            busy_left = 1'b0;
            for (int j = i + 1; j < reference.l1_log.size(); j++) begin
                busy_left = busy_left || (reference.l1_log[j].thread == busy[0]);
            end
            if ((served == 0 && (run < weight_value || run > weight_value + 5))
                    || (served > 0 && busy_left && run != weight_value)
                    || (served > 0 && !busy_left && run > weight_value)) begin
                reference.fail($sformatf("thread %0d store %0d of %0d left after a run of %0d thread %0d stores, weight %0d",
                                         waiting, served + 1, waiting_count, run, busy, weight_value));
            end
            served++;
            run = 0;
        end
    endtask

    task automatic test_config();
        logic [45:0] address;
        int          c;
        int          arrival;
        int          bit_timeouts [8] = '{2, 3, 9, 17, 33, 65, 129, 48};

        power_on();
        ports_friendly();

        // Reset value, then each thread alone
        probe_timeout(64, address);
        configure(0, -1, 20, now());
        wait_plans(50);
        probe_timeout(20, address);
        configure(1, -1, 36, now());
        wait_plans(50);
        probe_timeout(36, address);

        // Both threads in one cycle: thread 1 wins
        c = now() + 2;
        configure(0, -1, 0, c);
        configure(1, -1, 24, c);
        wait_plans(50);
        probe_timeout(24, address);
        c = now() + 2;
        configure(0, -1, 30, c);
        configure(1, -1, 0, c);
        wait_plans(50);
        probe_timeout(0, address);

        // A lowered timeout applies to an open line at once
        address = fresh_line();
        commit_store(1, address, 16'hff00, random_data(), now());
        wait_plans(50);
        step(80);
        c = now() + 1;
        configure(0, -1, 16, c);
        wait_plans(50);
        while (l2_lines_of(address) == 0) begin
            if (now() > c + 60) begin
                reference.fail($sformatf("line %h open for 80 cycles not on the L2 after the timeout was lowered to 16", address));
            end
            step();
        end
        arrival = first_l2_arrival(address, -1);
        if (arrival <= c) begin
            reference.fail($sformatf("line %h reached the L2 in cycle %0d, before the timeout was lowered in cycle %0d", address, arrival, c));
        end
        probe_timeout(16, address);

        // Packet without weight or timeout bits changes nothing
        configure(1, 0, -1, now());
        wait_plans(50);
        probe_timeout(16, address);
        configure(0, -1, 255, now());
        wait_plans(50);
        probe_timeout(255, address);
        configure(1, -1, 1, now());
        wait_plans(50);
        probe_timeout(1, address);

        // Timeouts of one or two set bits, each written by the threads in turn
        foreach (bit_timeouts[i]) begin
            configure(i % 2, -1, bit_timeouts[i], now());
            wait_plans(50);
            probe_timeout(bit_timeouts[i], address);
        end

        // The write-out and crossing latency is the same for every probe, so
        // the timeout must add exactly; the spread allows for the clock phase
        probe_offsets.sort();
        if (probe_offsets[probe_offsets.size() - 1] - probe_offsets[0] > 4) begin
            reference.fail($sformatf("line timeouts not proportional to T: L2 arrival minus L1 transfer minus T ranges from %0d to %0d",
                                     probe_offsets[0], probe_offsets[probe_offsets.size() - 1]));
        end

        // Weights, with a timeout long enough that no head waits for a free line
        configure(0, -1, 64, now());
        wait_plans(50);
        for (int w = 1; w <= 4; w++) begin
            c = now() + 1;
            configure(1, w, -1, c);
            configure(0, 5 - w, -1, c);
            wait_plans(50);
            step(4);
            fairness_window(0, 1, 12, 5, w);
            fairness_window(1, 0, 12, 5, 5 - w);
        end

        // Timeout 0 under traffic, then weights and timeouts changed mid-traffic
        configure(0, -1, 0, now());
        wait_plans(50);
        pool_base = fresh_line();
        fresh_count += 8;
        traffic[0]         = TRAFFIC_RANDOM;
        traffic[1]         = TRAFFIC_RANDOM;
        commit_rate[0]     = 50;
        commit_rate[1]     = 50;
        load_traffic       = TRAFFIC_RANDOM;
        load_rate[0]       = 50;
        load_rate[1]       = 50;
        pool_lines         = 4;
        config_rate        = 0;
        step(300);
        config_rate        = 60;
        allow_zero_timeout = 1'b1;
        step(600);
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Backpressure
    // ------------------------------------------------------------------------

    // Fill the combining buffer with open lines, then new-line stores back to back
    task automatic combine_full_case(input int open_lines, input int variant, output logic [45:0] first, output logic [45:0] second);
        int c;
        int log_start;
        int record;
        log_start = reference.l1_log.size();
        c = now() + 1;
        for (int i = 0; i < open_lines; i++) begin
            commit_store(0, fresh_line(), 16'h00ff, random_data(), c + i);
        end
        first  = fresh_line();
        second = (variant == 1) ? first + 16 : fresh_line();
        commit_store(0, first, 16'h0ff0, random_data(), c + open_lines);
        if (variant == 2) begin
            commit_store(1, second, 16'hf00f, random_data(), c + open_lines);
            commit_store(1, fresh_line(), 16'h00ff, random_data(), c + open_lines + 1);
        end else begin
            commit_store(0, second, 16'hf00f, random_data(), c + open_lines + 1);
            commit_store(0, fresh_line(), 16'h00ff, random_data(), c + open_lines + 2);
        end
        wait_quiet();

        // The older new-line head finds a free entry, and with two free so does the next
        record = l1_record_of(first, log_start, 0);
        if (reference.l1_log[record].l1_cycle - reference.l1_log[record].commit_cycle > 24) begin
            reference.fail($sformatf("store to new line %h with %0d lines open committed in cycle %0d left on the L1 port in cycle %0d",
                                     first, open_lines, reference.l1_log[record].commit_cycle, reference.l1_log[record].l1_cycle));
        end
        if (open_lines == 14 || variant == 1) begin
            record = l1_record_of(second, log_start, 0);
            if (reference.l1_log[record].l1_cycle - reference.l1_log[record].commit_cycle > 24) begin
                reference.fail($sformatf("second store to %h with %0d lines open committed in cycle %0d left on the L1 port in cycle %0d",
                                         second, open_lines, reference.l1_log[record].commit_cycle, reference.l1_log[record].l1_cycle));
            end
        end
    endtask

    task automatic test_backpressure();
        logic [45:0] first [4];
        logic [45:0] second [4];

        power_on();

        // Random l1_ready with long low stretches
        pool_base = fresh_line();
        fresh_count += 8;
        for (int phase = 0; phase < 3; phase++) begin
            random_phase(250);
            l1_ready_rate = 30;
            l1_bursty     = 1'b1;
            step(100);
        end

        // Credits slow, then exhausted: FIFO, combining buffer and queues fill
        traffic[0]       = TRAFFIC_FULL_LINES;
        traffic[1]       = TRAFFIC_FULL_LINES;
        commit_rate[0]   = 100;
        commit_rate[1]   = 100;
        load_traffic     = TRAFFIC_RANDOM;
        l1_ready_rate    = 100;
        l1_bursty        = 1'b0;
        credit_delay_min = 20;
        credit_delay_max = 60;
        step(300);
        credit_hold      = 1'b1;
        step(500);
        credit_hold      = 1'b0;
        step(300);
        traffic_off();
        wait_quiet();

        // One free combining entry (design review R3)
        configure(0, -1, 250, now());
        wait_plans(50);
        combine_full_case(15, 0, first[0], second[0]);
        combine_full_case(15, 1, first[1], second[1]);
        combine_full_case(15, 2, first[2], second[2]);
        combine_full_case(14, 0, first[3], second[3]);
        configure(0, -1, 64, now());
        wait_quiet();

        if (l2_lines_of(first[1]) != 1) begin
            reference.fail($sformatf("two stores to new line %h opened %0d lines", first[1], l2_lines_of(first[1])));
        end
        for (int i = 0; i < 4; i++) begin
            if (i != 1 && (l2_lines_of(first[i]) != 1 || l2_lines_of(second[i]) != 1)) begin
                reference.fail($sformatf("new lines %h and %h reached the L2 %0d and %0d times",
                                         first[i], second[i], l2_lines_of(first[i]), l2_lines_of(second[i])));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Drain order
    // ------------------------------------------------------------------------

    task automatic test_order();
        logic [45:0] line_x;
        logic [45:0] line_y;
        logic [45:0] shared;
        logic [45:0] busy_lines [26];
        logic [45:0] waiting_line;
        int          c;
        int          ahead;
        int          log_start;

        power_on();
        ports_friendly();
        line_x = fresh_line();
        line_y = fresh_line();

        // Interleaved ages
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
            l1_low_until = now() + 100;
            c = now() + 1;
            for (int i = 0; i < 12; i++) begin
                commit_store(i % 2, (i % 2 == 1) ? line_y : line_x, 16'h0001 << i, random_data(), c + i * (repeat_index + 1));
            end
            wait_plans(100);
            step(20);
            reference.set_symmetric(1'b1);
            l1_low_until = 0;
            wait_drained(300);
            reference.set_symmetric(1'b0);
        end

        // Refusal bound of thread 0
        for (int w = 1; w <= 4; w++) begin
            configure(0, w, -1, now());
            wait_plans(50);
            fairness_window(1, 0, 12, 5, w);
        end

        // Commit in the cycle of the other thread's last grant (design review R2). A
        // store ahead of the last one and l1_ready low fill the skid buffer, so
        // that the late commit and the next store of the first thread meet as
        // heads. No thread is refused more than twice here, so with weight 4 the
        // stores of each case must leave in age order.
        c = now() + 1;
        configure(0, 4, -1, c);
        configure(1, 4, -1, c);
        wait_plans(50);
        step(4);
        reference.set_symmetric(1'b1);
        for (int first_thread = 0; first_thread < 2; first_thread++) begin
            for (int d = 0; d < 8; d++) begin
                for (int f = -2; f <= 4; f += 2) begin
                    log_start = reference.l1_log.size();
                    c = now() + 4;
                    commit_store(first_thread, line_x + 32, 16'h00ff, random_data(), c - 1);
                    commit_store(first_thread, line_x, 16'h00ff, random_data(), c);
                    commit_store(1 - first_thread, line_y, 16'h00ff, random_data(), c + d);
                    commit_store(first_thread, line_x + 16, 16'h00ff, random_data(), c + d + 1);
                    commit_store(1 - first_thread, line_y + 16, 16'h00ff, random_data(), c + d + 2);
                    l1_low_from  = c + f;
                    l1_low_until = c + f + 30;
                    wait_drained(300);
                    step(4);
                    for (int i = log_start + 1; i < reference.l1_log.size(); i++) begin
                        if (reference.l1_log[i].commit_cycle < reference.l1_log[i - 1].commit_cycle
                                || (reference.l1_log[i].commit_cycle == reference.l1_log[i - 1].commit_cycle
                                    && reference.l1_log[i].thread == 1'b0)) begin
                            reference.fail($sformatf("thread %0d store of cycle %0d left before the older thread %0d store of cycle %0d (commit offset %0d, l1_ready low from offset %0d)",
                                                     reference.l1_log[i - 1].thread, reference.l1_log[i - 1].commit_cycle,
                                                     reference.l1_log[i].thread, reference.l1_log[i].commit_cycle, d, f));
                        end
                    end
                end
            end
        end
        reference.set_symmetric(1'b0);
        l1_low_from  = 0;
        l1_low_until = 0;

        // The deep thread's store B waits for the other thread's store A, which
        // is granted while B is still the third store of its queue. The other
        // thread's younger head C then meets B. Five stores per round put B at
        // every queue position, and no head is refused more than three times.
        for (int deep = 0; deep < 2; deep++) begin
            for (int round = 0; round < 64; round++) begin
                log_start    = reference.l1_log.size();
                c            = now() + 4;
                l1_low_from  = 0;
                l1_low_until = c + 16;
                commit_store(deep, line_y, 16'h00ff, random_data(), c);
                commit_store(deep, line_y + 16, 16'h00ff, random_data(), c + 1);
                commit_store(1 - deep, line_x, 16'h0f0f, random_data(), c + 3);
                commit_store(deep, line_y + 32, 16'h00ff, random_data(), c + 4);
                commit_store(deep, line_y + 48, 16'h00ff, random_data(), c + 5);
                commit_store(deep, line_y, 16'hff00, random_data(), c + 6);
                commit_store(1 - deep, line_x + 16, 16'h0f0f, random_data(), c + 7);
                wait_drained(300);
                step(2);
                if (reference.l1_log.size() - log_start != 7) begin
                    reference.fail($sformatf("deep order round %0d: %0d stores left, expected 7", round, reference.l1_log.size() - log_start));
                end
                for (int i = log_start + 1; i < reference.l1_log.size(); i++) begin
                    if (reference.l1_log[i].commit_cycle <= reference.l1_log[i - 1].commit_cycle) begin
                        reference.fail($sformatf("deep order round %0d: thread %0d store of cycle %0d left before the older thread %0d store of cycle %0d",
                                                 round, reference.l1_log[i - 1].thread, reference.l1_log[i - 1].commit_cycle,
                                                 reference.l1_log[i].thread, reference.l1_log[i].commit_cycle));
                    end
                end
            end
        end
        l1_low_from  = 0;
        l1_low_until = 0;

        // Full combining buffer: thread 0 holds older stores to new lines (design review S5)
        for (int w = 4; w >= 1; w -= 3) begin
            wait_quiet();
            configure(1, w, -1, now());
            configure(0, -1, 160, now() + 1);
            wait_plans(50);
            step(4);
            for (int i = 0; i < 26; i++) begin
                busy_lines[i] = fresh_line();
            end
            waiting_line = fresh_line();
            log_start    = reference.l1_log.size();
            reference.set_symmetric(1'b1);
            c = now() + 1;
            for (int i = 0; i < 26; i++) begin
                commit_store(0, busy_lines[i], 16'h0ff0, random_data(), c + i);
            end
            commit_store(1, waiting_line, 16'h0ff0, random_data(), c + 40);
            wait_drained(2000);
            reference.set_symmetric(1'b0);

            // Thread 0 stores drained after the waiting store was committed and before it left
            ahead = 0;
            for (int i = log_start; i < reference.l1_log.size(); i++) begin
                if (reference.l1_log[i].thread == 1'b1) begin
                    break;
                end
                if (reference.l1_log[i].l1_cycle > c + 60) begin
                    ahead++;
                end
            end
            if (ahead > w) begin
                reference.fail($sformatf("thread 1 waited behind %0d new-line stores of thread 0 with weight %0d", ahead, w));
            end
            configure(0, -1, 64, now());
            wait_plans(50);
        end

        // Both threads on one chunk
        shared = fresh_line();
        for (int i = 0; i < 40; i++) begin
            commit_store(i % 2, shared, (i % 3 == 0) ? 16'hffff : 16'h0ff0, random_data(), now() + i / 2);
            load_request(i % 2, (i / 2) % 2, shared, 16'hffff, now() + i / 2);
        end
        wait_drained(500);
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Line closing
    // ------------------------------------------------------------------------

    typedef struct {
        logic [39:0] address;
        logic [63:0] mask;
        int          close_cycle;
    } line_expectation_t;

    // Log position of the n-th store to a chunk after a log position
    function automatic int l1_record_of(input logic [45:0] address, input int from_index, input int occurrence);
        int seen;
        seen = 0;
        for (int i = from_index; i < reference.l1_log.size(); i++) begin
            if (reference.l1_log[i].chunk == address[45:4]) begin
                if (seen == occurrence) begin
                    return i;
                end
                seen++;
            end
        end
        reference.fail($sformatf("store %0d to %h not found on the L1 port", occurrence, address));
        return 0;
    endfunction

    function automatic int record_at(input logic [45:0] line, input int chunk, input int from_index, input int occurrence);
        return l1_record_of(line + bytes_offset(16 * chunk), from_index, occurrence);
    endfunction

    // All sixteen combining entries in use. With a long timeout, odd lines are
    // filled by stores in flight and then opened again, and even lines time
    // out after a late merge. With l1_ready high the grant is a fixed number of
    // cycles before the L1 transfer, so the exact close cycles fix the L2 order.
    // Thread 1 fills from chunk 3 down, so that the last store written is beat 0.
    task automatic sixteen_lines(input int filler, input int timeout_value);
        logic [45:0]       lines [16];
        line_expectation_t expected [$];
        line_expectation_t item;
        int                first_chunk;
        int                fill_chunk;
        int                log_start;
        int                l2_start;
        int                record;
        int                c;
        int                k;
        int                seen;
        bit                long_case;

        first_chunk = (filler == 0) ? 0 : 3;
        fill_chunk  = (filler == 0) ? 3 : 0;
        long_case   = timeout_value >= 80;
        wait_quiet();
        configure(0, -1, timeout_value, now());
        wait_plans(50);
        step(4);
        log_start = reference.l1_log.size();
        l2_start  = reference.l2_log.size();
        c = now() + 2;

        // One new line per entry
        for (int i = 0; i < 16; i++) begin
            lines[i] = fresh_line();
            commit_store(filler, lines[i] + bytes_offset(16 * first_chunk), 16'hffff, random_data(), c + i);
        end

        if (long_case) begin
            // Odd lines filled, then opened again. The gaps leave write-out idle
            // when each line fills, so that it may start on the line at once.
            k = c + 20;
            for (int i = 1; i < 16; i += 2) begin
                for (int step_index = 1; step_index < 4; step_index++) begin
                    commit_store(filler, lines[i] + bytes_offset(16 * ((filler == 0) ? step_index : 3 - step_index)),
                                 16'hffff, random_data(), k);
                    k++;
                end
                k += 8;
            end
            for (int i = 1; i < 16; i += 2) begin
                commit_store(filler, lines[i], 16'h00f0, random_data(), k);
                k++;
            end

            // Even lines merged after the odd lines opened again
            k += 6;
            for (int i = 0; i < 16; i += 2) begin
                commit_store(1 - filler, lines[i] + 16, 16'h0ff0, random_data(), k);
                k++;
            end
        end
        wait_quiet();

        // A head with a free entry drains at once
        for (int i = 0; i < 16; i++) begin
            record = l1_record_of(lines[i] + bytes_offset(16 * first_chunk), log_start, 0);
            if (reference.l1_log[record].l1_cycle - reference.l1_log[record].commit_cycle > 24) begin
                reference.fail($sformatf("store opening line %0d of 16 (%h) committed in cycle %0d left on the L1 port in cycle %0d",
                                         i, lines[i], reference.l1_log[record].commit_cycle, reference.l1_log[record].l1_cycle));
            end
        end

        // Expected lines in close order
        for (int i = 0; i < 16; i++) begin
            item.address = lines[i][45:6];
            if (!long_case || i % 2 == 0) begin
                item.mask        = 64'hffff << (16 * first_chunk);
                item.close_cycle = reference.l1_log[record_at(lines[i], first_chunk, log_start, 0)].l1_cycle + timeout_value;
                if (long_case) begin
                    item.mask |= 64'h0ff0 << 16;
                end
                expected.push_back(item);
            end else begin
                item.mask        = '1;
                item.close_cycle = reference.l1_log[record_at(lines[i], fill_chunk, log_start, 0)].l1_cycle;
                expected.push_back(item);
                item.mask        = 64'h0000_0000_0000_00f0;
                item.close_cycle = reference.l1_log[record_at(lines[i], 0, log_start, 1)].l1_cycle + timeout_value;
                expected.push_back(item);
            end
        end
        expected.sort(x) with (x.close_cycle);

        seen = 0;
        for (int i = l2_start; i < reference.l2_log.size(); i++) begin
            if (seen >= expected.size()) begin
                reference.fail($sformatf("sixteen lines: extra L2 line %h mask %h", {reference.l2_log[i].address, 6'h0}, reference.l2_log[i].valid));
                break;
            end
            if (reference.l2_log[i].address != expected[seen].address || reference.l2_log[i].valid != expected[seen].mask) begin
                reference.fail($sformatf("sixteen lines, timeout %0d: L2 line %0d is %h mask %h, expected %h mask %h closing in cycle %0d",
                                         timeout_value, seen, {reference.l2_log[i].address, 6'h0}, reference.l2_log[i].valid,
                                         {expected[seen].address, 6'h0}, expected[seen].mask, expected[seen].close_cycle));
            end
            seen++;
        end
        if (seen != expected.size()) begin
            reference.fail($sformatf("sixteen lines: %0d lines on the L2, expected %0d", seen, expected.size()));
        end
    endtask

    task automatic test_close();
        logic [45:0] line_x;
        logic [45:0] line_y;
        logic [45:0] line_z;
        int          first_l1;
        int          previous;
        int          arrival;
        int          c;
        int          count;

        power_on();
        ports_friendly();
        configure(0, -1, 32, now());
        wait_plans(50);

        // A line written in every cycle still times out (design review S2)
        line_x = fresh_line();
        line_y = fresh_line();
        c = now() + 1;
        for (int i = 0; i < 300; i++) begin
            commit_store(0, line_x, 16'h00ff, random_data(), c + i);
            commit_store(1, line_y + 16, (i % 2 == 1) ? 16'hff00 : 16'h0ff0, random_data(), c + i);
            load_request(0, 0, line_x, 16'hffff, c + i);
            load_request(1, 1, line_y + 16, 16'hffff, c + i);
        end
        wait_l1(line_x, 0, first_l1);
        wait_drained(2000);
        step(120);
        count    = 0;
        previous = first_l1;
        foreach (reference.l2_log[i]) begin
            if (reference.l2_log[i].address == line_x[45:6]) begin
                arrival = reference.l2_log[i].arrival_cycle;
                if (arrival - previous > 32 + 60) begin
                    reference.fail($sformatf("line %h written continuously: L2 arrivals in cycles %0d and %0d", line_x, previous, arrival));
                end
                previous = arrival;
                count++;
            end
        end
        if (count < 4) begin
            reference.fail($sformatf("line %h written for 300 cycles reached the L2 only %0d times", line_x, count));
        end

        // Grant in the timeout cycle (design review R4)
        configure(0, -1, 16, now());
        wait_plans(50);
        for (int d = -6; d <= 6; d++) begin
            line_z = fresh_line();
            c = now() + 2;
            commit_store(0, line_z + 16, 16'hffff, random_data(), c);
            commit_store(0, line_z, 16'h00ff, random_data(), c + 16 + d);
            load_request(0, 0, line_z, 16'hffff, c + 16 + d + 1);
            wait_drained(200);
            step(30);
        end

        // The store that fills a line is to beat 0, alone or in the timeout cycle
        for (int gap = 0; gap < 4; gap++) begin
            line_z = fresh_line();
            c = now() + 2;
            commit_store(gap % 2, line_z + 16, 16'hffff, random_data(), c);
            commit_store(gap % 2, line_z + 32, 16'hffff, random_data(), c + 1);
            commit_store(gap % 2, line_z + 48, 16'hffff, random_data(), c + 2);
            commit_store(1 - gap % 2, line_z, 16'hffff, random_data(), c + 3 + gap);
            wait_drained(200);
            step(20);
        end
        for (int d = -4; d <= 4; d++) begin
            line_z = fresh_line();
            c = now() + 2;
            commit_store(0, line_z + 16, 16'hffff, random_data(), c);
            commit_store(0, line_z + 32, 16'hffff, random_data(), c + 1);
            commit_store(0, line_z + 48, 16'hffff, random_data(), c + 2);
            commit_store(0, line_z, 16'hffff, random_data(), c + 16 + d);
            wait_drained(200);
            step(30);
        end

        sixteen_lines(0, 200);
        sixteen_lines(1, 180);
        sixteen_lines(0, 33);
        sixteen_lines(1, 40);

        // Timeout 0 selects 256 cycles: a partial line stays open, then a fill closes it
        configure(1, -1, 0, now());
        wait_plans(50);
        line_z = fresh_line();
        c = now() + 1;
        for (int i = 0; i < 60; i++) begin
            commit_store(0, line_z, 16'h0f0f, random_data(), c + i);
        end
        wait_drained(500);
        step(100);
        if (l2_lines_of(line_z) != 0) begin
            reference.fail($sformatf("partial line %h reached the L2 within 256 cycles with timeout 0", line_z));
        end
        c = now() + 1;
        commit_store(1, line_z, 16'hf0f0, random_data(), c);
        commit_store(1, line_z + 16, 16'hffff, random_data(), c + 1);
        commit_store(1, line_z + 32, 16'hffff, random_data(), c + 2);
        commit_store(1, line_z + 48, 16'hffff, random_data(), c + 3);
        wait_drained(200);
        step(80);
        if (l2_lines_of(line_z) != 1) begin
            reference.fail($sformatf("line %h filled after 200 cycles reached the L2 %0d times with timeout 0", line_z, l2_lines_of(line_z)));
        end
        configure(1, -1, 32, now());
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic mixed_traffic(input int rate);
        traffic[0]       = TRAFFIC_RANDOM;
        traffic[1]       = TRAFFIC_RANDOM;
        commit_rate[0]   = rate;
        commit_rate[1]   = rate;
        load_traffic     = TRAFFIC_RANDOM;
        load_rate[0]     = 100;
        load_rate[1]     = 100;
        pool_lines       = 8;
        config_rate      = 10;
        allow_zero_timeout = 1'b0;
    endtask

    task automatic line_traffic(input int rate);
        traffic[0]       = TRAFFIC_FULL_LINES;
        traffic[1]       = TRAFFIC_RANDOM;
        commit_rate[0]   = rate;
        commit_rate[1]   = rate;
        load_traffic     = TRAFFIC_RANDOM;
        load_rate[0]     = 100;
        load_rate[1]     = 100;
        pool_lines       = 8;
        config_rate      = 0;
    endtask

    // Reset pins fall part-way through a core cycle
    task automatic at_core_phase(input real fraction);
        @(posedge clk_core);
        #(core_period * fraction);
    endtask

    task automatic test_reset_core();
        logic [45:0] line;
        int          l1_cycle;
        int          log_start;

        power_on();
        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(80);
        l1_ready_rate = 80;
        step(300);

        // Mid-traffic, valid held high through reset
        for (int i = 0; i < 3; i++) begin
            at_core_phase(0.2 + 0.2 * i);
            pulse_core_reset(RESET_MINIMUM);
            wait_ready();
            step(150 + random_below(100));
        end
        traffic_off();
        wait_plans(500);
        l1_ready_rate = 100;

        // Reset in each cycle of a line's write-out
        for (int offset = 0; offset < 8; offset++) begin
            line      = fresh_line();
            log_start = reference.l1_log.size();
            for (int i = 0; i < 4; i++) begin
                commit_store(offset % 2, line + bytes_offset(16 * i), 16'hffff, random_data(), now() + 1 + i);
            end
            wait_l1(line + 48, log_start, l1_cycle);
            while (now() < l1_cycle + offset) begin
                step();
            end
            #(core_period * 0.3);
            commit_store(0, line, 16'h0ff0, random_data(), now());
            load_request(0, 0, line, 16'hffff, now());
            pulse_core_reset(RESET_MINIMUM);
            wait_ready();
            load_request(1, 0, line, 16'hffff, now());
            wait_drained(300);
            step(20);
        end

        // Lines in the FIFO survive a core reset
        wait_quiet();
        credit_hold = 1'b1;
        line = fresh_line();
        for (int i = 0; i < 32; i++) begin
            commit_store(0, line + bytes_offset(16 * i), 16'hffff, random_data(), now() + 1 + i);
        end
        wait_drained(500);
        step(200);
        reference.mark_flushed();
        at_core_phase(0.5);
        pulse_core_reset(RESET_MINIMUM);
        wait_ready();
        step(50);
        credit_hold = 1'b0;
        wait_quiet();
    endtask

    task automatic test_reset_l2();
        power_on();
        pool_base = fresh_line();
        fresh_count += 8;
        line_traffic(60);

        // L2 reset in each cycle of a line transfer, at the minimum length
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            for (int wanted = 0; wanted <= 4; wanted++) begin
                step(60 + random_below(40));
                wait_l2_beat(wanted);
                pulse_l2_reset(RESET_MINIMUM + 10.0 * repeat_index);
                step(40);
            end
        end

        // Mid-traffic with credits outstanding, and with credits held
        credit_delay_min = 10;
        credit_delay_max = 30;
        step(200);
        at_core_phase(0.4);
        pulse_l2_reset(RESET_MINIMUM);
        step(200);
        credit_hold = 1'b1;
        step(200);
        at_core_phase(0.7);
        pulse_l2_reset(RESET_MINIMUM);
        step(50);
        credit_hold = 1'b0;
        step(200);
        finish_traffic();
    endtask

    // Arbitrary start: no reset, random pins
    task automatic arbitrary_start();
        for (int i = 0; i < 40 + random_below(40); i++) begin
            @(posedge clk_core);
            #(DRIVE_DELAY + 0.05);
            commit0_valid = chance(50);
            commit1_valid = chance(50);
            commit0_addr  = 46'(random64());
            commit1_addr  = 46'(random64());
            commit0_data  = random_data();
            commit1_data  = random_data();
            load0_valid   = chance(50);
            load1_valid   = chance(50);
            load0_addr    = 46'(random64());
            l1_ready      = chance(50);
        end
    endtask

    task automatic test_reset_both();
        arbitrary_start();
        at_core_phase(0.37);
        pulse_both_resets(RESET_MINIMUM);
        wait_ready();

        pool_base = fresh_line();
        fresh_count += 8;
        line_traffic(60);
        step(200);

        // Together at the minimum length, in each cycle of a line transfer
        for (int wanted = 0; wanted <= 4; wanted++) begin
            wait_l2_beat(wanted);
            pulse_both_resets(RESET_MINIMUM);
            wait_ready();
            step(80 + random_below(40));
        end

        // Overlapping by about 1 ns, with lines waiting in the FIFO (design review S3)
        for (int order = 0; order < 4; order++) begin
            credit_hold = 1'b1;
            step(250);
            at_core_phase(0.1 + 0.2 * order);
            if (order % 2 == 0) begin
                fork
                    pulse_core_reset(RESET_MINIMUM);
                    begin
                        #(RESET_MINIMUM - 1.0);
                        pulse_l2_reset(RESET_MINIMUM);
                    end
                join
            end else begin
                fork
                    pulse_l2_reset(RESET_MINIMUM);
                    begin
                        #(RESET_MINIMUM - 1.0);
                        pulse_core_reset(RESET_MINIMUM);
                    end
                join
            end
            wait_ready();
            step(20);
            credit_hold = 1'b0;
            step(150);
        end

        // Different lengths, core released first
        fork
            pulse_core_reset(RESET_MINIMUM + 5.0);
            begin
                #3.0;
                pulse_l2_reset(RESET_MINIMUM + 15.0);
            end
        join
        wait_ready();
        step(200);
        finish_traffic();
    endtask

    task automatic test_reset_pin();
        power_on();
        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(100);
        step(100);

        // Pin falls with commit and load valid in that cycle (design review R6)
        for (int i = 0; i < 6; i++) begin
            at_core_phase(0.15 + 0.14 * i);
            pulse_core_reset(RESET_MINIMUM);
            wait_ready();
            step(60 + random_below(30));
        end

        // L2 pin at several phases of its own clock
        for (int i = 0; i < 4; i++) begin
            @(posedge clk_l2);
            #(L2_PERIOD * (0.1 + 0.25 * i));
            pulse_l2_reset(RESET_MINIMUM);
            step(60);
        end
        finish_traffic();
    endtask

    // rst_core_n alone rises at eight phases of clk_core, with traffic
    // waiting at the pins. The ready outputs must be low up to cycle r + 4
    // and all high from cycle r + 5, or r + 6 past a resolution window, where
    // r is the cycle in which the pin rose.
    task automatic test_reset_release_cycle();
        int rise_cycle;
        int first_high;

        power_on();
        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(100);
        for (int phase = 0; phase < 8; phase++) begin
            step(40);
            at_core_phase(0.05 + 0.12 * phase);
            pulse_core_reset(RESET_MINIMUM);
            rise_cycle = now();
            first_high = -1;
            while (first_high < 0) begin
                step();
                if (commit0_ready || commit1_ready || load0_ready || load1_ready) begin
                    if (!(commit0_ready && commit1_ready && load0_ready && load1_ready)) begin
                        reference.fail($sformatf("ready outputs %b%b%b%b not raised together after a core reset",
                                                 commit0_ready, commit1_ready, load0_ready, load1_ready));
                    end
                    first_high = now();
                end else if (now() - rise_cycle > 6) begin
                    reference.fail($sformatf("ready outputs still low in cycle r + %0d after rst_core_n rose", now() - rise_cycle));
                end
            end
            if (first_high - rise_cycle < 5) begin
                reference.fail($sformatf("ready outputs high in cycle r + %0d after rst_core_n rose, before the reset copy released",
                                         first_high - rise_cycle));
            end
        end
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Protocol-model findings
    // ------------------------------------------------------------------------

    localparam int LINK_CREDITS = 4;

    // Four full-mask stores, one per chunk, so the line closes at the last grant
    task automatic full_line(input int thread, input logic [45:0] line, input int at_cycle);
        for (int i = 0; i < 4; i++) begin
            commit_store(thread, line + bytes_offset(16 * i), 16'hffff, random_data(), at_cycle + i);
        end
    endtask

    // Published lines held unsent in the crossing FIFO. The testbench returns
    // no credits, so the link's own credits carry the first lines only.
    task automatic hold_lines(input int held_count, output logic [45:0] held [$]);
        logic [45:0] sent [$];
        logic [45:0] line;
        int          c;

        credit_hold = 1'b1;
        held.delete();
        c = now() + 1;
        for (int i = 0; i < LINK_CREDITS + held_count; i++) begin
            line = fresh_line();
            full_line(i % 2, line, c + 4 * i);
            if (i < LINK_CREDITS) begin
                sent.push_back(line);
            end else begin
                held.push_back(line);
            end
        end
        wait_drained(500);
        step(60);
        foreach (sent[i]) begin
            if (l2_lines_of(sent[i]) != 1) begin
                reference.fail($sformatf("line %h sent on the link's own credits reached the L2 %0d times", sent[i], l2_lines_of(sent[i])));
            end
        end
        foreach (held[i]) begin
            if (l2_lines_of(held[i]) != 0) begin
                reference.fail($sformatf("line %h reached the L2 with every credit spent", held[i]));
            end
        end
    endtask

    // Lines held in the FIFO at a joint reset all arrive or none do, because
    // both pointers are cleared or neither
    function automatic int held_arrivals(input logic [45:0] held [$], input string context_text);
        int arrived;
        arrived = 0;
        foreach (held[i]) begin
            if (l2_lines_of(held[i]) > 1) begin
                reference.fail($sformatf("%s: held line %h reached the L2 %0d times", context_text, held[i], l2_lines_of(held[i])));
            end
            arrived += l2_lines_of(held[i]);
        end
        if (arrived != 0 && arrived != held.size()) begin
            reference.fail($sformatf("%s: %0d of %0d lines held in the FIFO reached the L2", context_text, arrived, held.size()));
        end
        return arrived;
    endfunction

    // rst_core_n falls near the end of an L2 reset (order 0), or rst_l2_n near
    // the end of a core reset (order 1), with lines held in the FIFO. The
    // offset runs in whole core cycles, and in quarters where a late clear
    // request can meet a line already on the link. The bounds follow from
    // the synchronizer timing of the specification: the core sees the L2
    // reset state from 0.9 to 2.7 ns after the L2 reset copy changes, which
    // releases 3.75 to 6.25 ns after its pin rises, and the core reset copy
    // asserts 0.9 to 2.7 ns after its pin falls.
    task automatic test_joint_clear_late_request();
        logic [45:0] held [$];
        int          arrived;
        int          first_quarter;
        int          last_quarter;
        real         offset;
        bit          cleared_required;
        bit          kept_required;
        string       outcomes [2];
        string       context_text;

        power_on();
        ports_friendly();
        for (int order = 0; order < 2; order++) begin
            first_quarter   = (order == 0) ? -24 : -32;
            last_quarter    = (order == 0) ? 48 : 24;
            outcomes[order] = "";
            for (int quarter = first_quarter; quarter <= last_quarter; quarter++) begin
                if (quarter % 4 != 0 && (order == 1 || quarter < 4 || quarter >= 24)) begin
                    continue;
                end
                offset = quarter / 4.0;
                wait_quiet();
                hold_lines(3, held);

                at_core_phase(0.3);
                if (order == 0) begin
                    fork
                        pulse_l2_reset(RESET_MINIMUM);
                        begin
                            #(RESET_MINIMUM + offset * core_period);
                            pulse_core_reset(RESET_MINIMUM);
                        end
                    join
                end else begin
                    fork
                        pulse_core_reset(RESET_MINIMUM);
                        begin
                            #(RESET_MINIMUM + offset * core_period);
                            pulse_l2_reset(RESET_MINIMUM);
                        end
                    join
                end
                wait_ready();
                credit_hold = 1'b0;
                step(150);

                context_text     = $sformatf("late reset, order %0d, offset %0.2f cycles", order, offset);
                arrived          = held_arrivals(held, context_text);
                cleared_required = (order == 0) ? (offset <= 0) : (offset <= -6);
                kept_required    = (order == 0) ? (offset >= 10) : (offset >= 4);
                if (cleared_required && arrived != 0) begin
                    reference.fail($sformatf("%s: both domains in reset together, but the held lines reached the L2", context_text));
                end
                if (kept_required && arrived == 0) begin
                    reference.fail($sformatf("%s: the resets never overlapped, but the held lines were discarded", context_text));
                end
                outcomes[order] = {outcomes[order], (arrived == 0) ? "c" : "k"};
            end
        end
        $display("NOTE held lines cleared (c) or kept (k) per offset: order 0 from -6: %s, order 1 from -8: %s",
                 outcomes[0], outcomes[1]);

        // Normal operation afterwards
        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(60);
        step(400);
        finish_traffic();
    endtask

    // The acknowledge of a finished clear is still high, and the request low,
    // when the core again sees the L2 reset while in reset: rst_l2_n falls a
    // second time at each offset after its first release, with rst_core_n
    // held low throughout. No port can set that state at power-on, and the
    // testbench does not reach inside the design, so the state is made by the
    // pins; the random starts of the gate-level runs cover the power-on case.
    task automatic test_joint_clear_stale_acknowledge();
        logic [45:0] held [$];
        real         offset;
        string       context_text;

        arbitrary_start();
        at_core_phase(0.37);
        pulse_both_resets(RESET_MINIMUM);
        wait_ready();
        ports_friendly();

        for (int step_index = 0; step_index <= 40; step_index++) begin
            offset = 0.5 * step_index;
            wait_quiet();
            hold_lines(3, held);

            at_core_phase(0.15);
            fork
                pulse_core_reset(2.0 * RESET_MINIMUM + offset + 1.0);
                begin
                    pulse_l2_reset(RESET_MINIMUM);
                    #(offset);
                    pulse_l2_reset(RESET_MINIMUM);
                end
            join
            wait_ready();
            credit_hold = 1'b0;
            step(150);

            context_text = $sformatf("second L2 reset %0.1f ns after the first", offset);
            if (held_arrivals(held, context_text) != 0) begin
                reference.fail($sformatf("%s: lines held in the FIFO reached the L2 after a joint reset", context_text));
            end
        end

        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(60);
        step(400);
        finish_traffic();
    endtask

    // rst_core_n falls near the end of an L2 reset while clk_core runs at the
    // scan rate, with lines held in the FIFO. The core then sees the L2 reset
    // end up to two of its cycles (20 ns) late, longer than the L2 link's own
    // start wait, so only the hold keeps the L2 side in reset until the core
    // has decided on a clear. Both pulses last 16 cycles of the slower clock.
    // The offsets run from a core fall 20 ns before the L2 pin rises to 8 ns
    // after it, across the last cycle in which the core can raise a request.
    task automatic test_joint_clear_slow_core();
        logic [45:0] held [$];
        real         functional_period;
        real         length;
        string       outcomes;
        string       context_text;

        watchdog_ns = $realtime + 80000.0;
        functional_period = core_period;
        length            = 16.0 * SCAN_PERIOD;
        outcomes          = "";
        power_on();
        ports_friendly();
        for (int offset = -20; offset <= 8; offset++) begin
            wait_quiet();
            hold_lines(3, held);

            // A phase of 0.33 keeps both pins off the clk_core edges at every whole offset
            core_period = SCAN_PERIOD;
            at_core_phase(0.33);
            fork
                pulse_l2_reset(length);
                begin
                    #(length + offset);
                    pulse_core_reset(length);
                end
            join
            wait_ready();
            core_period = functional_period;
            credit_hold = 1'b0;
            step(150);

            context_text = $sformatf("core at the scan rate, core reset %0d ns after the L2 reset", offset);
            outcomes     = {outcomes, (held_arrivals(held, context_text) == 0) ? "c" : "k"};
        end
        if (outcomes[0] != "c" || outcomes[outcomes.len() - 1] != "k") begin
            reference.fail($sformatf("core at the scan rate: the offsets did not reach both sides of the clear decision (%s)", outcomes));
        end
        $display("NOTE held lines cleared (c) or kept (k) with the core at the scan rate, from -20 ns: %s", outcomes);

        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(60);
        step(400);
        finish_traffic();
    endtask

    // Crossing FIFO full and the combining buffer full of closed lines that
    // cannot leave, but for `free_entries` entries. Needs a short timeout.
    task automatic stall_crossing(input int free_entries);
        int count;

        credit_hold = 1'b1;
        count       = LINK_CREDITS + 16 + 16 - free_entries;
        for (int i = 0; i < count; i++) begin
            commit_store(i % 2, fresh_line(), 16'h00ff, random_data(), now() + 1 + i);
        end
        wait_drained(500);

        // Write-out moves a line every five cycles until the FIFO is full
        step(reference.current_timeout() + 5 * (LINK_CREDITS + 16) + 60);
    endtask

    typedef enum int {
        CLOSE_BY_FILL,
        CLOSE_BY_TIMEOUT,
        CLOSE_WHILE_OTHER_GRANTED
    } closing_case_t;

    // One closing line with no free entry behind it. `first` opens line X and
    // sends the store H that closes it at its grant; the next store of
    // `first` and a store of the other thread, `lag` cycles after H, also
    // go to X and must wait for an entry. In the third case X times out
    // while `first` is granted a store to another open line Y, and the other
    // thread's store to X is committed right behind it.
    task automatic closing_case(input closing_case_t kind, input int first, input int offset, input int lag);
        logic [45:0] line_x;
        logic [45:0] line_y;
        int          other;
        int          c;

        other = 1 - first;
        wait_quiet();
        stall_crossing((kind == CLOSE_WHILE_OTHER_GRANTED) ? 2 : 1);
        line_x = fresh_line();
        line_y = fresh_line();
        c      = now() + 2;

        case (kind)
            CLOSE_BY_FILL: begin
                commit_store(first, line_x + 16, 16'hffff, random_data(), c);
                commit_store(first, line_x + 32, 16'hffff, random_data(), c + 1);
                commit_store(first, line_x + 48, 16'hffff, random_data(), c + 2);
                commit_store(first, line_x, 16'hffff, random_data(), c + 3 + offset);
                commit_store(first, line_x, 16'h000f, random_data(), c + 4 + offset);
                commit_store(other, line_x, 16'h00f0, random_data(), c + 3 + offset + lag);
            end
            CLOSE_BY_TIMEOUT: begin
                commit_store(first, line_x + 16, 16'hffff, random_data(), c);
                commit_store(first, line_x, 16'h00ff, random_data(), c + offset);
                commit_store(first, line_x, 16'h0f00, random_data(), c + offset + 1);
                commit_store(other, line_x + 32, 16'h00ff, random_data(), c + offset + lag);
            end
            default: begin
                commit_store(first, line_x + 16, 16'hffff, random_data(), c);
                commit_store(first, line_y, 16'hffff, random_data(), c + 1);
                commit_store(first, line_y + 16, 16'hffff, random_data(), c + offset);
                commit_store(other, line_x + 32, 16'h00ff, random_data(), c + offset + lag);
            end
        endcase
        wait_plans(200);
        step(40);
        credit_hold = 1'b0;
    endtask

    task automatic test_drain_prefetch_line_closing();
        watchdog_ns = 150000.0;
        power_on();
        ports_friendly();
        configure(0, -1, 6, now());
        wait_plans(50);

        // Offsets span the timeout of 6 cycles
        for (int first = 0; first < 2; first++) begin
            for (int lag = 0; lag <= 2; lag++) begin
                for (int offset = 0; offset <= 5; offset++) begin
                    closing_case(CLOSE_BY_FILL, first, offset, lag);
                end
                for (int offset = 4; offset <= 8; offset++) begin
                    closing_case(CLOSE_BY_TIMEOUT, first, offset, lag);
                end
                for (int offset = 4; offset <= 7; offset++) begin
                    closing_case(CLOSE_WHILE_OTHER_GRANTED, first, offset, lag);
                end
            end
        end
        wait_quiet();
    endtask

    function automatic int dropped_bytes_at_l2(input logic [45:0] line);
        logic [45:0] key;
        int          count;
        count = 0;
        for (int b = 0; b < 64; b++) begin
            key = {line[45:6], 6'(b)};
            if (reference.history.exists(key) && reference.history[key].l2_dropped_after >= 0) begin
                count++;
            end
        end
        return count;
    endfunction

    // Stores merged into a line wait in the skid buffer with l1_ready low
    // while the line times out and is published, then rst_core_n falls. Bytes
    // that reached the L1 port must reach the L2 exactly; those of the
    // discarded stores may or may not.
    task automatic test_core_reset_store_in_skid();
        logic [45:0] line;
        int          first;
        int          c;
        int          log_start;
        int          start;
        int          carried;

        power_on();
        ports_friendly();
        carried = 0;
        for (int variant = 0; variant < 8; variant++) begin
            first = variant % 2;
            configure(0, -1, 8, now());
            wait_plans(50);

            // Stores that reach the L1 port
            line = fresh_line();
            c    = now() + 2;
            commit_store(first, line, 16'hffff, random_data(), c);
            commit_store(1 - first, line + 16, 16'h0ff0, random_data(), c + 1);
            wait_drained(100);

            // Stores granted after the last permission, merged, then held
            l1_low_from  = now() + 1;
            l1_low_until = now() + 100000;
            step(4);
            log_start = reference.l1_log.size();
            c = now() + 1;
            commit_store(first, line, (variant < 4) ? 16'h0ff0 : 16'hff00, random_data(), c);
            if (variant >= 2) begin
                commit_store(1 - first, line + 32, 16'hffff, random_data(), c + ((variant < 6) ? 0 : 1));
            end
            wait_plans(50);
            step(reference.current_timeout() + 40);
            reference.mark_flushed();

            at_core_phase(0.4);
            pulse_core_reset(RESET_MINIMUM);
            wait_ready();
            step(10);
            l1_low_until = 0;
            step(40);
            if (reference.l1_log.size() != log_start) begin
                reference.fail($sformatf("store held in the skid buffer at a core reset left on the L1 port (line %h)", line));
            end
            if (l2_lines_of(line) == 0) begin
                reference.fail($sformatf("line %h published before the core reset never reached the L2", line));
            end
            start = now();
            while (!reference.all_delivered()) begin
                if (now() - start > 500) begin
                    reference.final_check();
                    reference.fail($sformatf("bytes transferred before the core reset missing at the L2 (line %h)", line));
                end
                step(8);
            end
            if (dropped_bytes_at_l2(line) > 0) begin
                carried++;
            end
        end
        $display("NOTE lines carrying bytes of a discarded skid store: %0d of 8", carried);

        pool_base = fresh_line();
        fresh_count += 8;
        mixed_traffic(60);
        l1_ready_rate = 70;
        step(400);
        finish_traffic();
    endtask

    // A store to beat 0 granted around the timeout cycle of its line. Merged,
    // it leaves in the one line with the opening store; otherwise it opens a
    // second line. Both outcomes must occur for each pair of threads.
    task automatic test_write_out_after_last_merge();
        logic [45:0] line;
        logic [63:0] opening_bytes;
        logic [63:0] last_bytes;
        logic [15:0] last_mask;
        int          opening_thread;
        int          last_thread;
        int          l2_start;
        int          found [$];
        int          c;
        bit          merged_seen;
        bit          split_seen;

        power_on();
        ports_friendly();
        configure(0, -1, 16, now());
        wait_plans(50);

        for (int variant = 0; variant < 6; variant++) begin
            opening_thread = variant % 2;
            last_thread    = (variant / 2 == 1) ? 1 - opening_thread : opening_thread;
            merged_seen    = 1'b0;
            split_seen     = 1'b0;
            for (int offset = -6; offset <= 6; offset++) begin
                line      = fresh_line();
                last_mask = (variant < 4) ? 16'h0ff0 : 16'hffff;
                l2_start  = reference.l2_log.size();
                c         = now() + 2;
                commit_store(opening_thread, line + bytes_offset(16 * (1 + variant % 3)), 16'hffff, random_data(), c);
                commit_store(last_thread, line, last_mask, random_data(), c + 16 + offset);

                // With l1_ready low the last store waits in the skid buffer,
                // which must not delay the combining write
                if (variant >= 4) begin
                    l1_low_from  = c + 16 + offset + 2;
                    l1_low_until = c + 16 + offset + 12;
                end
                wait_drained(200);
                step(40);

                opening_bytes = 64'hffff << (16 * (1 + variant % 3));
                last_bytes    = 64'(last_mask);
                found.delete();
                for (int i = l2_start; i < reference.l2_log.size(); i++) begin
                    if (reference.l2_log[i].address == line[45:6]) begin
                        found.push_back(i);
                    end
                end
                if (found.size() == 1 && reference.l2_log[found[0]].valid == (opening_bytes | last_bytes)) begin
                    merged_seen = 1'b1;
                end else if (found.size() == 2 && reference.l2_log[found[0]].valid == opening_bytes
                             && reference.l2_log[found[1]].valid == last_bytes) begin
                    split_seen = 1'b1;
                end else begin
                    reference.fail($sformatf("line %h, beat 0 store at offset %0d from the timeout: %0d L2 lines, first mask %h",
                                             line, offset, found.size(),
                                             (found.size() > 0) ? reference.l2_log[found[0]].valid : 64'h0));
                end
            end
            if (!merged_seen || !split_seen) begin
                reference.fail($sformatf("threads %0d and %0d: the offsets did not reach both sides of the timeout cycle",
                                         opening_thread, last_thread));
            end
        end
        wait_quiet();
    endtask

    // Each queue is filled with l1_ready low, then refilled in every cycle
    // while lines of full stores leave at the pace of the L2 link. Store j+64
    // goes to the chunk of store j, in the same entry, and the loads follow
    // the oldest store and the one just released.
    task automatic test_refill_at_window_edge();
        logic [45:0] base [2];
        int          c;

        power_on();
        ports_friendly();
        for (int mode = 0; mode < 3; mode++) begin
            refill_threads[0] = (mode != 1);
            refill_threads[1] = (mode != 0);
            for (int t = 0; t < 2; t++) begin
                base[t] = fresh_line();
                fresh_count += 16;
            end
            l1_low_from  = 0;
            l1_low_until = now() + 100;
            c = now() + 1;
            for (int i = 0; i < 256; i++) begin
                for (int t = 0; t < 2; t++) begin
                    if (refill_threads[t]) begin
                        commit_store(t, base[t] + bytes_offset(16 * (i % 64)), 16'hffff, random_data(), c);
                    end
                end
            end
            load_traffic = TRAFFIC_REFILL;
            load_rate[0] = 100;
            load_rate[1] = 100;
            while (commit_plan[0].size() + commit_plan[1].size() > 0 || commit_presenting[0] || commit_presenting[1]) begin
                if (now() - c > 3000) begin
                    reference.fail("refill stores not accepted within 3000 cycles");
                end
                step();
            end
            load_traffic = TRAFFIC_OFF;
            wait_drained(500);
        end
        $display("NOTE refill checks %0d", reference.refill_checks);
        wait_quiet();
    endtask

    // rst_l2_n falls with beat `wanted` of a line on the pins, at four phases
    // of clk_l2. Beats may go on for up to three cycles, and a line that did
    // not finish is sent again whole, before any later line.
    int beats_in_reset = 0;

    always @(posedge clk_l2) begin
        if (!rst_l2_n && l2_valid) begin
            beats_in_reset++;
        end
    end

    task automatic test_l2_reset_beats_before_internal_reset();
        logic [39:0] in_flight;
        int          l2_start;
        int          first_new;
        int          released;
        int          resent_whole;
        int          c;

        power_on();
        resent_whole = 0;
        ports_friendly();
        for (int wanted = 0; wanted < 4; wanted++) begin
            for (int phase = 0; phase < 4; phase++) begin
                wait_quiet();
                c = now() + 1;
                for (int i = 0; i < 3; i++) begin
                    full_line(i % 2, fresh_line(), c + 4 * i);
                end
                wait_l2_beat(wanted);
                #(L2_PERIOD * (0.1 + 0.2 * phase));
                in_flight = l2_addr;
                l2_start  = reference.l2_log.size();
                pulse_l2_reset(RESET_MINIMUM);
                released = now();
                step(120);

                first_new = -1;
                for (int i = l2_start; i < reference.l2_log.size(); i++) begin
                    if (reference.l2_log[i].address == in_flight) begin
                        if (first_new >= 0) begin
                            reference.fail($sformatf("line %h reached the L2 twice after an L2 reset at beat %0d", {in_flight, 6'h0}, wanted));
                        end
                        first_new = i;
                    end
                end
                if (first_new < 0 && l2_lines_of({in_flight, 6'h0}) == 0) begin
                    reference.fail($sformatf("line %h on the link at an L2 reset (beat %0d) never arrived whole", {in_flight, 6'h0}, wanted));
                end
                if (first_new > l2_start) begin
                    reference.fail($sformatf("line %h on the link at an L2 reset (beat %0d) arrived after %0d later lines",
                                             {in_flight, 6'h0}, wanted, first_new - l2_start));
                end
                if (first_new >= 0 && reference.l2_log[first_new].valid != '1) begin
                    reference.fail($sformatf("line %h sent again after an L2 reset with mask %h", {in_flight, 6'h0}, reference.l2_log[first_new].valid));
                end
                if (first_new >= 0 && reference.l2_log[first_new].arrival_cycle > released) begin
                    resent_whole++;
                end
            end
        end
        $display("NOTE beats after rst_l2_n fell %0d, cut lines sent again whole %0d of 16, finished lines sent again %0d",
                 beats_in_reset, resent_whole, reference.resend_count);
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Combining entry freed at an allocating grant
    // ------------------------------------------------------------------------

    // Fourteen open lines and one filled line leave one free entry. Store A
    // takes it, and store B to another new line must wait for the filled line
    // to be freed. The filled line's last store leaves on the L1 port in cycle
    // k, so the line's count is zero in cycle k, write-out registers it at
    // E(k + 1) and frees it with its fourth read at E(k + 5). B is then
    // drainable in cycle k + 5 and leaves by cycle k + 8, or in the cycle
    // after A. The offsets must reach the case in which A takes the last
    // entry at E(k + 5), as B's test in that cycle has to count the entry freed
    // at the same edge.
    task automatic test_entry_freed_at_allocation();
        logic [45:0] filled;
        logic [45:0] first;
        logic [45:0] second;
        int          opener_thread;
        int          second_thread;
        int          second_lag;
        int          c;
        int          log_start;
        int          fill_l1;
        int          first_l1;
        int          second_l1;
        int          bound;
        bit          edge_seen;

        power_on();
        ports_friendly();
        configure(0, -1, 40, now());
        wait_plans(50);

        for (int variant = 0; variant < 4; variant++) begin
            opener_thread = variant % 2;
            second_thread = (variant < 2) ? opener_thread : 1 - opener_thread;
            second_lag    = (variant == 2) ? 0 : 1;
            edge_seen     = 1'b0;
            for (int offset = 3; offset <= 8; offset++) begin
                wait_quiet();
                log_start = reference.l1_log.size();
                c = now() + 2;
                for (int i = 0; i < 14; i++) begin
                    commit_store(opener_thread, fresh_line(), 16'h00ff, random_data(), c + i);
                end
                filled = fresh_line();
                full_line(opener_thread, filled, c + 14);
                first  = fresh_line();
                second = fresh_line();
                commit_store(opener_thread, first, 16'h0ff0, random_data(), c + 18 + offset);
                commit_store(second_thread, second, 16'h0ff0, random_data(), c + 18 + offset + second_lag);
                wait_drained(300);

                fill_l1   = reference.l1_log[record_at(filled, 3, log_start, 0)].l1_cycle;
                first_l1  = reference.l1_log[l1_record_of(first, log_start, 0)].l1_cycle;
                second_l1 = reference.l1_log[l1_record_of(second, log_start, 0)].l1_cycle;
                bound     = (first_l1 + 1 > fill_l1 + 8) ? first_l1 + 1 : fill_l1 + 8;
                if (second_l1 > bound) begin
                    reference.fail($sformatf("thread %0d store to new line %h left on the L1 port in cycle %0d, after cycle %0d (filled line out in cycle %0d, thread %0d store to the last free entry in cycle %0d)",
                                             second_thread, second, second_l1, bound, fill_l1, opener_thread, first_l1));
                end
                edge_seen = edge_seen || (first_l1 == fill_l1 + 7);
            end
            if (!edge_seen) begin
                reference.fail($sformatf("entry freed at allocation, threads %0d and %0d: no offset took the last free entry as the filled line was freed",
                                         opener_thread, second_thread));
            end
        end
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Groups run their tests one after another in one run, since sign-off
    // takes at most twelve runs
    task automatic run_test(string name);
        case (name)
            "workload":                             test_workload();
            "random":                               test_random();
            "forward":                              test_forward();
            "config":                               test_config();
            "backpressure":                         test_backpressure();
            "order":                                test_order();
            "close":                                test_close();
            "reset_core":                           test_reset_core();
            "reset_l2":                             test_reset_l2();
            "reset_both":                           test_reset_both();
            "reset_pin":                            test_reset_pin();
            "reset_release_cycle":                  test_reset_release_cycle();
            "joint_clear_late_request":             test_joint_clear_late_request();
            "joint_clear_stale_acknowledge":        test_joint_clear_stale_acknowledge();
            "joint_clear_slow_core":                test_joint_clear_slow_core();
            "drain_prefetch_line_closing":          test_drain_prefetch_line_closing();
            "core_reset_store_in_skid":             test_core_reset_store_in_skid();
            "write_out_after_last_merge":           test_write_out_after_last_merge();
            "refill_at_window_edge":                test_refill_at_window_edge();
            "l2_reset_beats_before_internal_reset": test_l2_reset_beats_before_internal_reset();
            "entry_freed_at_allocation":            test_entry_freed_at_allocation();
            default: begin
                reference.fail($sformatf("unknown test '%s'", name));
            end
        endcase
    endtask

    initial begin
        string names [$];

        #0.01;
        case (test_name)
            "resets":            foreach (RESET_TESTS[index]) names.push_back(RESET_TESTS[index]);
            "protocol_findings": foreach (FINDING_TESTS[index]) names.push_back(FINDING_TESTS[index]);
            "mutant_cases":      foreach (MUTANT_TESTS[index]) names.push_back(MUTANT_TESTS[index]);
            default:             names.push_back(test_name);
        endcase

        // One call site, so that the simulator builds every test once
        foreach (names[index]) begin
            $display("NOTE test %s", names[index]);
            run_test(names[index]);
        end
        pass_run();
    end

endmodule
