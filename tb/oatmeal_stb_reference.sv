// ============================================================================
// oatmeal_stb_reference.sv    Reference model and scoreboard of the testbench
// ============================================================================

`timescale 1ns/1ps

module oatmeal_stb_reference (
    input  logic           clk_core,
    input  logic           rst_core_n,
    input  logic           clk_l2,
    input  logic           rst_l2_n,

    input  logic           commit0_valid,
    input  logic           commit0_ready,
    input  logic           commit0_config,
    input  logic [45:0]    commit0_addr,
    input  logic [15:0]    commit0_mask,
    input  logic [127:0]   commit0_data,

    input  logic           commit1_valid,
    input  logic           commit1_ready,
    input  logic           commit1_config,
    input  logic [45:0]    commit1_addr,
    input  logic [15:0]    commit1_mask,
    input  logic [127:0]   commit1_data,

    input  logic           load0_valid,
    input  logic           load0_ready,
    input  logic           load0_thread,
    input  logic [45:0]    load0_addr,
    input  logic [15:0]    load0_mask,

    input  logic           load1_valid,
    input  logic           load1_ready,
    input  logic           load1_thread,
    input  logic [45:0]    load1_addr,
    input  logic [15:0]    load1_mask,

    input  logic           fwd0_valid,
    input  logic [127:0]   fwd0_data,
    input  logic [15:0]    fwd0_hit,
    input  logic [1:0]     fwd0_replay,

    input  logic           fwd1_valid,
    input  logic [127:0]   fwd1_data,
    input  logic [15:0]    fwd1_hit,
    input  logic [1:0]     fwd1_replay,

    input  logic           l1_valid,
    input  logic           l1_ready,
    input  logic           l1_thread,
    input  logic [45:4]    l1_addr,
    input  logic [15:0]    l1_mask,
    input  logic [127:0]   l1_data,

    input  logic           l2_valid,
    input  logic           l2_last,
    input  logic [45:6]    l2_addr,
    input  logic [15:0]    l2_mask,
    input  logic [127:0]   l2_data,
    input  logic           l2_credit
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int  LOAD_LATENCY   = 5;
    localparam int  LINE_CREDITS   = 4;
    localparam int  WEIGHT_RESET   = 4;
    localparam int  TIMEOUT_RESET  = 64;

    // Cycles after a reset pin falls in which outputs may still carry old work,
    // and after a core reset alone, the cycles until the readies are high
    localparam int  RESET_WINDOW   = 3;
    localparam int  READY_RELEASE  = 6;
    localparam int  READY_RECOVERY = 300;

    // A committed store is a valid queue head this many cycles after its handshake
    localparam int  HEAD_SETTLE    = 12;

    // Both reset pins low together this long (ns) must empty the crossing FIFO
    localparam real JOINT_OVERLAP  = 19.0;

    // The core domain sees the L2 reset state up to 9 ns after the L2 pin
    // rises, so a core reset that falls within this time (ns) may still be
    // held by a joint clear
    localparam real JOINT_REACH    = 15.0;

    // The L2 link stays quiet for this many clk_l2 cycles from the cycle in
    // which its pin rises: the synchronizer releases at the fourth edge and
    // no line starts in the next 8 cycles
    localparam int  L2_QUIET       = 11;

    // A store handshaken in cycle n is written at E(n + 2), and an entry whose
    // store left on the L1 port in cycle k is not written before E(k + 5)
    localparam int  QUEUE_DEPTH    = 64;
    localparam int  REFILL_GAP     = 3;

    localparam int  UNKNOWN_COUNT  = 1000;
    localparam int  NEVER          = 32'sh3fff_ffff;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    typedef struct {
        int unsigned  serial;
        bit           thread;
        logic [41:0]  chunk;
        logic [15:0]  mask;
        logic [127:0] data;
        int           commit_cycle;
    } store_t;

    typedef struct {
        int           accept_cycle;
        bit           thread;
        logic [41:0]  chunk;
        logic [15:0]  mask;
        logic [127:0] data;
        logic [15:0]  hit;
        logic [1:0]   replay;
    } response_t;

    typedef struct {
        logic [39:0]  address;
        logic [63:0]  valid;
        logic [511:0] data;
        int           arrival_cycle;
    } line_t;

    typedef struct {
        bit           thread;
        logic [41:0]  chunk;
        logic [15:0]  mask;
        int           commit_cycle;
        int           l1_cycle;
    } l1_record_t;

    typedef struct {
        logic [39:0]  address;
        logic [63:0]  valid;
        int           arrival_cycle;
    } l2_record_t;

    // Every value written to one byte address on the L1 port, in order
    class byte_record;
        logic [7:0] values[$];
        int         l1_cycles[$];
        int         matched = -1;
        logic [7:0] dropped[$];
        logic [7:0] l2_value;
        bit         l2_written;
        int         l2_dropped_after = -1;
    endclass

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    int             cycle = 0;
    int             l2_cycle = 0;
    bit             failed = 1'b0;

    store_t         pending [2][$];
    response_t      expected [2][$];
    int unsigned    store_serial = 0;

    byte_record     history [logic [45:0]];
    // Stores of each line that left on the L1 port or were lost to a core reset
    int             drained_to_line [logic [39:0]];
    int             l2_lines_of_line [logic [39:0]];
    line_t          l2_pending [$];
    l1_record_t     l1_log [$];
    l2_record_t     l2_log [$];

    bit             l1_ready_history [64];
    int             l1_ready_known_from = 0;

    // Configuration as the block should hold it
    int             weight [2] = '{default: 0};
    int             weight_before [2] = '{default: 0};
    int             weight_change_cycle [2] = '{default: 0};
    int             timeout = 0;

    // Drain order
    bit             symmetric = 1'b0;
    int             refused [2] = '{default: 0};
    int             refused_upper [2] = '{default: 0};

    // Core reset tracking
    bit             judging_core = 1'b0;
    bit             core_fall_seen = 1'b0;
    bit             core_fell_in_cycle = 1'b0;
    int             core_fall_cycle = 0;
    bit             core_dropped = 1'b0;
    int             core_loss_until = 0;
    bit             ready_watch = 1'b0;
    int             core_release_cycle = 0;
    bit [3:0]       ready_seen = 0;
    bit             load_ready_up [2] = '{default: 0};
    bit             core_reset_joint = 1'b0;
    realtime        both_low_since = 0;
    bit             both_low = 1'b0;
    realtime        l2_rise_time = -1000.0;

    // Entry refill: stores committed since the core reset, and the L1
    // transfer cycles of each thread's stores from store number transfer_base on
    int             stores_since_reset [2] = '{default: 0};
    int             transfer_cycles [2][$];
    int             transfer_base [2] = '{default: 0};
    int             refill_checks = 0;

    // L2 reset tracking
    bit             judging_l2 = 1'b0;
    bit             l2_fall_seen = 1'b0;
    bit             l2_fell_in_cycle = 1'b0;
    int             l2_fall_cycle = 0;
    bit             l2_dropped = 1'b0;
    int             credits = 0;
    int             l2_quiet_until = -1;

    // Line being received on the L2 link
    int             beat = 0;
    line_t          line;
    line_t          last_line;
    int             last_line_l2_cycle = 0;
    line_t          resend_candidate;
    bit             resend_armed = 1'b0;

    // Lines known to have reached the crossing FIFO
    bit             flush_valid = 1'b0;
    int             flush_marker = 0;
    int             flush_from = 0;

    // Figures and counters
    int             l1_count = 0;
    int             commit_count = 0;
    int             config_count = 0;
    int             load_count = 0;
    int             hit_count = 0;
    int             replay_count = 0;
    int             l2_line_count = 0;
    int             resend_count = 0;
    int             core_reset_count = 0;
    int             l2_reset_count = 0;
    int             worst_latency = 0;
    int             order_checks = 0;
    int             most_refused = 0;

    initial begin
        weight[0]              = WEIGHT_RESET;
        weight[1]              = WEIGHT_RESET;
        weight_before[0]       = WEIGHT_RESET;
        weight_before[1]       = WEIGHT_RESET;
        weight_change_cycle[0] = -1000;
        weight_change_cycle[1] = -1000;
        timeout                = TIMEOUT_RESET;
        refused[0]             = 0;
        refused[1]             = 0;
        refused_upper[0]       = UNKNOWN_COUNT;
        refused_upper[1]       = UNKNOWN_COUNT;
        core_loss_until        = -1;
        l1_ready_known_from    = NEVER;
        beat                   = 0;
        last_line_l2_cycle     = -1000;
        credits                = LINE_CREDITS;
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic void fail(input string reason);
        if (failed) begin
            return;
        end
        failed = 1'b1;
        $display("BENCH FAIL %s (core cycle %0d, l2 cycle %0d, time %0t)", reason, cycle, l2_cycle, $realtime);
        $finish;
    endfunction

    function automatic string bytes_text(input logic [127:0] data, input logic [15:0] mask);
        string text;
        text = "";
        for (int b = 15; b >= 0; b--) begin
            if (mask[b]) begin
                text = {text, $sformatf("%02h", data[8*b +: 8])};
            end else begin
                text = {text, "--"};
            end
        end
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Test controls
    // ------------------------------------------------------------------------

    // Both heads are drainable whenever they are valid (few open lines, or every head needs a new line)
    function automatic void set_symmetric(input bit value);
        symmetric  = value;
        refused[0] = 0;
        refused[1] = 0;
    endfunction

    // Every store transferred on the L1 port so far has reached the crossing FIFO
    function automatic void mark_flushed();
        flush_valid  = 1'b1;
        flush_marker = cycle;
        flush_from   = core_loss_until;
    endfunction

    function automatic int pending_count(input int thread);
        return pending[thread].size();
    endfunction

    function automatic int outstanding_loads();
        return expected[0].size() + expected[1].size();
    endfunction

    function automatic int unchecked_lines();
        return l2_pending.size() + ((beat != 0) ? 1 : 0);
    endfunction

    // Timeout 0 selects 256 cycles
    function automatic int current_timeout();
        return (timeout == 0) ? 256 : timeout;
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic bit l1_ready_at(input int at);
        if (at < l1_ready_known_from || at < cycle - 63) begin
            return 1'b1;
        end
        return l1_ready_history[at % 64];
    endfunction

    // Earliest cycle in which a store seen on the L1 port in cycle k can have been
    // granted: at most four granted stores wait ahead of it, so it leaves within
    // the first seven cycles that l1_ready permits after its grant
    function automatic int grant_floor(input int k);
        int permitted;
        permitted = 0;
        for (int c = k; c > k - 60; c--) begin
            if (c - 2 < l1_ready_known_from) begin
                return -NEVER;
            end
            if (l1_ready_history[(c - 2) % 64]) begin
                permitted++;
            end
            if (permitted == 7) begin
                return c - 2;
            end
        end
        return -NEVER;
    endfunction

    function automatic int weight_high(input int thread);
        if (cycle - weight_change_cycle[thread] < 24 && weight_before[thread] > weight[thread]) begin
            return weight_before[thread];
        end
        return weight[thread];
    endfunction

    function automatic int weight_low(input int thread);
        if (cycle - weight_change_cycle[thread] < 24 && weight_before[thread] < weight[thread]) begin
            return weight_before[thread];
        end
        return weight[thread];
    endfunction

    function automatic bit older(input store_t a, input store_t b);
        return (a.commit_cycle < b.commit_cycle) || (a.commit_cycle == b.commit_cycle && a.thread == 1'b0);
    endfunction

    function automatic void count_drained(input logic [41:0] chunk);
        if (!drained_to_line.exists(chunk[41:2])) begin
            drained_to_line[chunk[41:2]] = 0;
        end
        drained_to_line[chunk[41:2]]++;
    endfunction

    function automatic byte_record record_of(input logic [45:0] key);
        if (!history.exists(key)) begin
            history[key] = new();
        end
        return history[key];
    endfunction

    // ------------------------------------------------------------------------
    // Reset pins
    // ------------------------------------------------------------------------

    always @(negedge rst_core_n) begin
        core_fell_in_cycle = 1'b1;
        core_fall_seen     = 1'b1;
        core_fall_cycle    = cycle;
        core_dropped       = 1'b0;
        ready_watch        = 1'b0;
        load_ready_up[0]   = 1'b0;
        load_ready_up[1]   = 1'b0;
        core_reset_count++;
        core_reset_joint   = !rst_l2_n || $realtime - l2_rise_time < JOINT_REACH;
        if (!rst_l2_n) begin
            flush_valid    = 1'b0;
            both_low       = 1'b1;
            both_low_since = $realtime;
        end
    end

    always @(posedge rst_core_n) begin
        if (core_fall_seen) begin
            ready_watch        = 1'b1;
            ready_seen         = 4'b0;
            core_release_cycle = cycle;
            core_reset_joint   = core_reset_joint || !rst_l2_n;
        end
        end_both_low();
    end

    always @(negedge rst_l2_n) begin
        l2_fell_in_cycle = 1'b1;
        l2_fall_seen     = 1'b1;
        l2_fall_cycle    = l2_cycle;
        l2_dropped       = 1'b0;
        l2_reset_count++;
        if (!rst_core_n || ready_watch) begin
            core_reset_joint = 1'b1;
        end
        if (!rst_core_n) begin
            flush_valid    = 1'b0;
            both_low       = 1'b1;
            both_low_since = $realtime;
        end
    end

    always @(posedge rst_l2_n) begin
        l2_rise_time   = $realtime;
        l2_quiet_until = l2_cycle + L2_QUIET;
        end_both_low();
    end

    // Both resets held together for the minimum length empty the FIFO: every
    // line seen so far is checked, and no older byte may reach the L2 again
    function automatic void end_both_low();
        if (!both_low) begin
            return;
        end
        both_low = 1'b0;
        if ($realtime - both_low_since < JOINT_OVERLAP || !core_dropped || !l2_dropped) begin
            return;
        end
        while (l2_pending.size() > 0) begin
            check_line(l2_pending.pop_front());
        end
        foreach (history[key]) begin
            history[key].matched = history[key].values.size() - 1;
            history[key].dropped.delete();
        end
        resend_armed = 1'b0;
    endfunction

    // Core reset has acted: the queues, loads in flight and configuration are gone
    function automatic void drop_core_state();
        for (int t = 0; t < 2; t++) begin
            for (int i = 0; i < pending[t].size(); i++) begin
                for (int b = 0; b < 16; b++) begin
                    if (pending[t][i].mask[b]) begin
                        byte_record entry;
                        entry = record_of({pending[t][i].chunk, b[3:0]});
                        entry.dropped.push_back(pending[t][i].data[8*b +: 8]);
                    end
                end
                count_drained(pending[t][i].chunk);
            end
            pending[t].delete();
            expected[t].delete();
            transfer_cycles[t].delete();
            stores_since_reset[t]  = 0;
            transfer_base[t]       = 0;
            weight[t]              = WEIGHT_RESET;
            weight_before[t]       = WEIGHT_RESET;
            weight_change_cycle[t] = -1000;
            refused[t]             = 0;
            refused_upper[t]       = UNKNOWN_COUNT;
        end
        timeout         = TIMEOUT_RESET;
        core_loss_until = cycle;
        core_dropped    = 1'b1;
        judging_core    = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core clock: one cycle of pins, sampled at its closing edge
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        core_cycle();
        core_fell_in_cycle = 1'b0;
        cycle++;
    end

    function automatic void core_cycle();
        bit pin_low;
        bit window;

        l1_ready_history[cycle % 64] = l1_ready;
        if (l1_ready_known_from == NEVER) begin
            l1_ready_known_from = cycle;
        end

        pin_low = !rst_core_n || core_fell_in_cycle;

        // Ready is cleared with the pin. The first reset is judged only once it
        // has acted, because a random start state can hold the synchronizer
        // asserted from time 0, so the pin fall gives no clearing edge.
        if (judging_core && pin_low) begin
            if (commit0_ready !== 1'b0 || commit1_ready !== 1'b0) begin
                fail($sformatf("commit ready high in a cycle with rst_core_n low (commit0_ready %b, commit1_ready %b)", commit0_ready, commit1_ready));
            end
            if (load0_ready !== 1'b0 || load1_ready !== 1'b0) begin
                fail($sformatf("load ready high in a cycle with rst_core_n low (load0_ready %b, load1_ready %b)", load0_ready, load1_ready));
            end
        end

        if (core_fall_seen && !core_dropped && cycle > core_fall_cycle + RESET_WINDOW) begin
            drop_core_state();
        end
        if (!judging_core) begin
            return;
        end

        window = core_fall_seen && cycle <= core_fall_cycle + RESET_WINDOW;

        // Outputs stay quiet in reset
        if (!rst_core_n && core_dropped) begin
            if (l1_valid !== 1'b0) begin
                fail("l1_valid high while the core domain is in reset");
            end
            if (fwd0_valid !== 1'b0 || fwd1_valid !== 1'b0) begin
                fail("fwd valid high while the core domain is in reset");
            end
        end

        check_unknown();
        check_l1_port();
        check_responses(0, fwd0_valid, fwd0_data, fwd0_hit, fwd0_replay, window);
        check_responses(1, fwd1_valid, fwd1_data, fwd1_hit, fwd1_replay, window);
        accept_load(0, load0_valid && load0_ready, load0_thread, load0_addr, load0_mask);
        accept_load(1, load1_valid && load1_ready, load1_thread, load1_addr, load1_mask);
        accept_commit(0, commit0_valid && commit0_ready, commit0_config, commit0_addr, commit0_mask, commit0_data);
        accept_commit(1, commit1_valid && commit1_ready, commit1_config, commit1_addr, commit1_mask, commit1_data);
        check_ready(pin_low);
        check_lines();
    endfunction

    function automatic void check_unknown();
        if ($isunknown({commit0_ready, commit1_ready, load0_ready, load1_ready, l1_valid, fwd0_valid, fwd1_valid})) begin
            fail($sformatf("unknown value on a core control output after reset (commit ready %b%b, load ready %b%b, l1_valid %b, fwd valid %b%b)",
                           commit1_ready, commit0_ready, load1_ready, load0_ready, l1_valid, fwd1_valid, fwd0_valid));
        end
        if (l1_valid && $isunknown({l1_thread, l1_addr, l1_mask})) begin
            fail("unknown value on l1_thread, l1_addr or l1_mask with l1_valid high");
        end
        if (fwd0_valid && $isunknown({fwd0_hit, fwd0_replay})) begin
            fail("unknown value on fwd0_hit or fwd0_replay with fwd0_valid high");
        end
        if (fwd1_valid && $isunknown({fwd1_hit, fwd1_replay})) begin
            fail("unknown value on fwd1_hit or fwd1_replay with fwd1_valid high");
        end
    endfunction

    // ------------------------------------------------------------------------
    // L1 write port
    // ------------------------------------------------------------------------

    function automatic void check_l1_port();
        int         thread;
        store_t     store;
        l1_record_t record;

        if (!l1_valid) begin
            return;
        end
        if (!l1_ready_at(cycle - 2)) begin
            fail($sformatf("l1_valid high in cycle %0d without l1_ready in cycle %0d", cycle, cycle - 2));
        end

        thread = int'(l1_thread);
        if (pending[thread].size() == 0) begin
            fail($sformatf("L1 store of thread %0d (address %h) with no store of that thread pending", thread, {l1_addr, 4'h0}));
            return;
        end
        store = pending[thread][0];
        if (l1_addr !== store.chunk || l1_mask !== store.mask) begin
            fail($sformatf("L1 store of thread %0d: expected address %h mask %h (store %0d), seen address %h mask %h",
                           thread, {store.chunk, 4'h0}, store.mask, store.serial, {l1_addr, 4'h0}, l1_mask));
        end
        for (int b = 0; b < 16; b++) begin
            if (store.mask[b] && l1_data[8*b +: 8] !== store.data[8*b +: 8]) begin
                fail($sformatf("L1 store of thread %0d address %h: expected data %s, seen %s",
                               thread, {store.chunk, 4'h0}, bytes_text(store.data, store.mask), bytes_text(l1_data, store.mask)));
                break;
            end
        end

        check_drain_order(thread, store);
        void'(pending[thread].pop_front());

        // Byte history of the L1 stream
        for (int b = 0; b < 16; b++) begin
            if (store.mask[b]) begin
                byte_record entry;
                entry = record_of({store.chunk, b[3:0]});
                entry.values.push_back(store.data[8*b +: 8]);
                entry.l1_cycles.push_back(cycle);
            end
        end

        count_drained(store.chunk);
        transfer_cycles[thread].push_back(cycle);

        record.thread       = store.thread;
        record.chunk        = store.chunk;
        record.mask         = store.mask;
        record.commit_cycle = store.commit_cycle;
        record.l1_cycle     = cycle;
        l1_log.push_back(record);
        l1_count++;
    endfunction

    // Refusal bound and age order, in stretches where both heads are drainable once valid
    function automatic void check_drain_order(input int granted, input store_t store);
        int other;
        int floor;

        other = 1 - granted;
        floor = grant_floor(cycle);

        if (symmetric && pending[other].size() > 0 && floor > -NEVER
                && pending[other][0].commit_cycle <= floor - HEAD_SETTLE) begin
            refused[other]++;
            order_checks++;
            if (refused[other] > most_refused) begin
                most_refused = refused[other];
            end
            if (refused[other] > weight_high(other)) begin
                fail($sformatf("thread %0d refused %0d times with its head drainable, weight %0d (head address %h)",
                               other, refused[other], weight_high(other), {pending[other][0].chunk, 4'h0}));
            end
            if (older(pending[other][0], store) && refused_upper[granted] < weight_low(granted)) begin
                fail($sformatf("thread %0d store of cycle %0d drained ahead of the older head of thread %0d (cycle %0d) after %0d refusals, weight %0d",
                               granted, store.commit_cycle, other, pending[other][0].commit_cycle,
                               refused_upper[granted], weight_low(granted)));
            end
        end

        if (pending[other].size() > 0 && pending[other][0].commit_cycle <= cycle - 3 && refused_upper[other] < UNKNOWN_COUNT) begin
            refused_upper[other]++;
        end
        refused[granted]       = 0;
        refused_upper[granted] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Forwarding
    // ------------------------------------------------------------------------

    function automatic void accept_load(input int port, input bit taken, input logic thread,
                                        input logic [45:0] address, input logic [15:0] mask);
        response_t response;
        int        youngest;
        logic [7:0] requested;
        logic [7:0] covered;

        if (!taken) begin
            return;
        end
        response.accept_cycle = cycle;
        response.thread       = thread;
        response.chunk        = address[45:4];
        response.mask         = mask;
        response.data         = '0;
        response.hit          = '0;
        response.replay       = '0;

        // Pending stores of the thread are exactly the stores the load sees
        for (int lane = 0; lane < 2; lane++) begin
            requested = mask[8*lane +: 8];
            youngest  = -1;
            covered   = '0;
            for (int i = 0; i < pending[thread].size(); i++) begin
                if (pending[thread][i].chunk == address[45:4] && (pending[thread][i].mask[8*lane +: 8] & requested) != 0) begin
                    youngest = i;
                    covered |= pending[thread][i].mask[8*lane +: 8] & requested;
                end
            end
            if (youngest < 0) begin
                continue;
            end
            if ((covered & ~pending[thread][youngest].mask[8*lane +: 8]) != 0) begin
                response.replay[lane] = 1'b1;
                continue;
            end
            response.hit[8*lane +: 8] = requested & pending[thread][youngest].mask[8*lane +: 8];
            response.data[64*lane +: 64] = pending[thread][youngest].data[64*lane +: 64];
        end

        expected[port].push_back(response);
        load_count++;
    endfunction

    function automatic void check_responses(input int port, input logic valid, input logic [127:0] data,
                                            input logic [15:0] hit, input logic [1:0] replay, input bit window);
        response_t response;
        int        latency;

        if (valid) begin
            if (expected[port].size() == 0) begin
                fail($sformatf("fwd%0d_valid high with no load outstanding", port));
                return;
            end
            response = expected[port].pop_front();
            latency  = int'(cycle - response.accept_cycle);
            if (latency > worst_latency) begin
                worst_latency = latency;
            end
            if (latency != LOAD_LATENCY) begin
                fail($sformatf("port %0d load of cycle %0d answered after %0d cycles, expected %0d",
                               port, response.accept_cycle, latency, LOAD_LATENCY));
            end
            if (replay !== response.replay || hit !== response.hit) begin
                fail($sformatf("port %0d load of cycle %0d (thread %0d address %h mask %h): expected replay %b hit %h, seen replay %b hit %h",
                               port, response.accept_cycle, response.thread, {response.chunk, 4'h0}, response.mask,
                               response.replay, response.hit, replay, hit));
            end
            for (int b = 0; b < 16; b++) begin
                if (response.hit[b] && data[8*b +: 8] !== response.data[8*b +: 8]) begin
                    fail($sformatf("port %0d load of cycle %0d (thread %0d address %h): expected data %s, seen %s",
                                   port, response.accept_cycle, response.thread, {response.chunk, 4'h0},
                                   bytes_text(response.data, response.hit), bytes_text(data, response.hit)));
                    break;
                end
            end
            if (response.hit != 0) begin
                hit_count++;
            end
            if (response.replay != 0) begin
                replay_count++;
            end
        end

        while (expected[port].size() > 0 && expected[port][0].accept_cycle + LOAD_LATENCY < cycle) begin
            if (!window) begin
                fail($sformatf("port %0d load of cycle %0d has no response by cycle %0d",
                               port, expected[port][0].accept_cycle, cycle));
            end
            void'(expected[port].pop_front());
        end
    endfunction

    // ------------------------------------------------------------------------
    // Commit port and configuration
    // ------------------------------------------------------------------------

    function automatic void accept_commit(input int thread, input bit taken, input logic configure,
                                          input logic [45:0] address, input logic [15:0] mask, input logic [127:0] data);
        store_t store;

        if (!taken) begin
            return;
        end
        if (configure) begin
            if (mask[0]) begin
                weight_before[thread]       = weight[thread];
                weight[thread]              = int'(data[1:0]) + 1;
                weight_change_cycle[thread] = cycle;
            end
            if (mask[1]) begin
                timeout = int'(data[15:8]);
            end
            config_count++;
            return;
        end

        check_refill(thread);
        stores_since_reset[thread]++;

        store.serial       = store_serial++;
        store.thread       = thread[0];
        store.chunk        = address[45:4];
        store.mask         = mask;
        store.data         = data;
        store.commit_cycle = cycle;
        pending[thread].push_back(store);
        commit_count++;
    endfunction

    // The entry that a store takes held the store committed QUEUE_DEPTH
    // stores earlier, which must have left on the L1 port REFILL_GAP cycles ago
    function automatic void check_refill(input int thread);
        int previous;

        previous = stores_since_reset[thread] - QUEUE_DEPTH;
        if (previous < 0) begin
            return;
        end
        while (transfer_base[thread] < previous && transfer_cycles[thread].size() > 0) begin
            void'(transfer_cycles[thread].pop_front());
            transfer_base[thread]++;
        end
        if (transfer_base[thread] != previous || transfer_cycles[thread].size() == 0) begin
            fail($sformatf("thread %0d store %0d accepted in cycle %0d before store %0d, which held its entry, left on the L1 port",
                           thread, stores_since_reset[thread], cycle, previous));
            return;
        end
        if (transfer_cycles[thread][0] > cycle - REFILL_GAP) begin
            fail($sformatf("thread %0d store %0d accepted in cycle %0d into the entry of store %0d, which left on the L1 port in cycle %0d",
                           thread, stores_since_reset[thread], cycle, previous, transfer_cycles[thread][0]));
        end
        refill_checks++;
    endfunction

    function automatic void check_ready(input bit pin_low);
        logic [3:0] ready;

        ready = {load1_ready, load0_ready, commit1_ready, commit0_ready};
        if (ready_watch) begin
            ready_seen |= ready;
            if (&ready_seen) begin
                ready_watch = 1'b0;
            end else if (cycle - core_release_cycle > (core_reset_joint ? READY_RECOVERY : READY_RELEASE)) begin
                fail($sformatf("ready outputs %b not all high %0d cycles after rst_core_n rose",
                               ready_seen, core_reset_joint ? READY_RECOVERY : READY_RELEASE));
            end
        end

        // A load port never stalls outside reset
        if (!pin_low) begin
            if (load_ready_up[0] && !load0_ready) begin
                fail("load0_ready fell outside reset");
            end
            if (load_ready_up[1] && !load1_ready) begin
                fail("load1_ready fell outside reset");
            end
            load_ready_up[0] = load_ready_up[0] || load0_ready;
            load_ready_up[1] = load_ready_up[1] || load1_ready;
        end
    endfunction

    // ------------------------------------------------------------------------
    // L2 clock: link protocol and credits
    // ------------------------------------------------------------------------

    always @(posedge clk_l2) begin
        l2_cycle_step();
        l2_fell_in_cycle = 1'b0;
        l2_cycle++;
    end

    function automatic void l2_cycle_step();
        bit ignore_credit;
        bit window;

        if (l2_fall_seen && !l2_dropped && l2_cycle > l2_fall_cycle + RESET_WINDOW) begin
            beat             = 0;
            credits          = LINE_CREDITS;
            l2_dropped       = 1'b1;
            judging_l2       = 1'b1;
            resend_armed     = last_line_l2_cycle >= l2_fall_cycle - 1;
            resend_candidate = last_line;
        end
        if (!judging_l2) begin
            return;
        end

        window        = l2_fall_seen && l2_cycle <= l2_fall_cycle + RESET_WINDOW;
        ignore_credit = !rst_l2_n || l2_fell_in_cycle || window;

        if ($isunknown(l2_valid)) begin
            fail("unknown value on l2_valid after reset");
        end
        if (!rst_l2_n && l2_dropped && l2_valid) begin
            fail("l2_valid high while the L2 domain is in reset");
        end
        if (rst_l2_n && l2_valid && l2_cycle < l2_quiet_until) begin
            fail($sformatf("l2_valid high %0d clk_l2 cycles after rst_l2_n rose", l2_cycle - (l2_quiet_until - L2_QUIET)));
        end

        if (!l2_valid) begin
            if (beat != 0 && !window) begin
                fail($sformatf("l2_valid low after beat %0d of line %h", beat - 1, {line.address, 6'h0}));
            end
            beat = 0;
            count_credit(ignore_credit);
            return;
        end

        if ($isunknown({l2_last, l2_addr, l2_mask})) begin
            fail("unknown value on l2_last, l2_addr or l2_mask with l2_valid high");
        end

        // A line starts on a credit held before this cycle
        if (beat == 0) begin
            if (!window) begin
                if (credits == 0) begin
                    fail($sformatf("line %h started on the L2 link with no credit", {l2_addr, 6'h0}));
                end
                credits--;
            end
            line.address = l2_addr;
            line.valid   = '0;
            line.data    = '0;
        end else if (l2_addr !== line.address) begin
            fail($sformatf("l2_addr changed within a line: %h on beat 0, %h on beat %0d", {line.address, 6'h0}, {l2_addr, 6'h0}, beat));
        end
        count_credit(ignore_credit);

        line.valid[16*beat +: 16]  = l2_mask;
        line.data[128*beat +: 128] = l2_data;
        for (int b = 0; b < 16; b++) begin
            if (l2_mask[b] && $isunknown(l2_data[8*b +: 8])) begin
                fail($sformatf("unknown l2_data byte %0d on beat %0d of line %h", b, beat, {line.address, 6'h0}));
            end
        end

        if (beat < 3) begin
            if (l2_last) begin
                fail($sformatf("l2_last on beat %0d of line %h", beat, {line.address, 6'h0}));
            end
            beat++;
            return;
        end
        if (!l2_last) begin
            fail($sformatf("l2_last low on beat 3 of line %h", {line.address, 6'h0}));
        end
        beat = 0;
        complete_line();
    endfunction

    function automatic void count_credit(input bit ignored);
        if (l2_credit && !ignored) begin
            credits++;
            if (credits > LINE_CREDITS) begin
                fail("testbench returned more credits than lines received");
            end
        end
    endfunction

    function automatic void complete_line();
        l2_record_t record;

        line.arrival_cycle = cycle;
        last_line          = line;
        last_line_l2_cycle = l2_cycle;

        // A line finished as its L2 reset took effect may be sent once more
        if (resend_armed) begin
            resend_armed = 1'b0;
            if (line.address == resend_candidate.address && line.valid == resend_candidate.valid
                    && line.data == resend_candidate.data) begin
                resend_count++;
                return;
            end
        end

        record.address       = line.address;
        record.valid         = line.valid;
        record.arrival_cycle = cycle;
        l2_log.push_back(record);
        l2_pending.push_back(line);
        l2_line_count++;
    endfunction

    // ------------------------------------------------------------------------
    // L2 lines against the L1 stream
    // ------------------------------------------------------------------------

    // A line is checked once every store committed before its arrival has left on the L1 port
    function automatic void check_lines();
        while (l2_pending.size() > 0) begin
            if (pending[0].size() > 0 && pending[0][0].commit_cycle < l2_pending[0].arrival_cycle) begin
                return;
            end
            if (pending[1].size() > 0 && pending[1][0].commit_cycle < l2_pending[0].arrival_cycle) begin
                return;
            end
            check_line(l2_pending.pop_front());
        end
    endfunction

    function automatic void check_line(input line_t checked);
        logic [45:0] key;
        logic [7:0]  value;
        byte_record  entry;
        bit          found;

        // Every line holds at least one store of its own from the L1 port
        if (!drained_to_line.exists(checked.address)) begin
            fail($sformatf("L2 line %h (mask %h) arrived, but no store to that line was drained",
                           {checked.address, 6'h0}, checked.valid));
        end
        if (!l2_lines_of_line.exists(checked.address)) begin
            l2_lines_of_line[checked.address] = 0;
        end
        l2_lines_of_line[checked.address]++;
        if (drained_to_line.exists(checked.address) && l2_lines_of_line[checked.address] > drained_to_line[checked.address]) begin
            fail($sformatf("L2 line %h arrived %0d times, but only %0d stores to it were drained",
                           {checked.address, 6'h0}, l2_lines_of_line[checked.address], drained_to_line[checked.address]));
        end

        for (int b = 0; b < 64; b++) begin
            if (!checked.valid[b]) begin
                continue;
            end
            key   = {checked.address, b[5:0]};
            value = checked.data[8*b +: 8];
            if (!history.exists(key)) begin
                fail($sformatf("L2 line %h byte %0d = %02h was never written", {checked.address, 6'h0}, b, value));
                return;
            end
            entry = history[key];
            found = 1'b0;
            for (int i = entry.matched + 1; i < entry.values.size(); i++) begin
                if (entry.values[i] == value) begin
                    entry.matched          = i;
                    entry.l2_dropped_after = -1;
                    found                  = 1'b1;
                    break;
                end
            end

            // Bytes of a store discarded by a core reset may reach the L2
            if (!found) begin
                foreach (entry.dropped[i]) begin
                    if (entry.dropped[i] == value) begin
                        entry.l2_dropped_after = entry.values.size();
                        found                  = 1'b1;
                    end
                end
            end
            if (!found) begin
                fail($sformatf("L2 line %h byte %0d = %02h does not follow the L1 stream of that address (last written %02h, %0d writes, %0d matched)",
                               {checked.address, 6'h0}, b, value,
                               (entry.values.size() > 0) ? entry.values[entry.values.size() - 1] : 8'h00,
                               entry.values.size(), entry.matched + 1));
                return;
            end
            entry.l2_value   = value;
            entry.l2_written = 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    // A byte is owed to the L2 unless a core reset may have discarded its last write
    function automatic bit byte_owed(input byte_record entry);
        int last_cycle;
        if (entry.values.size() == 0) begin
            return 1'b0;
        end
        last_cycle = entry.l1_cycles[entry.values.size() - 1];
        return last_cycle > core_loss_until || (flush_valid && last_cycle > flush_from && last_cycle <= flush_marker);
    endfunction

    // A value of a discarded store that reached the L2 after the last L1 write
    // stands in for it
    function automatic bit byte_delivered(input byte_record entry);
        return entry.l2_written && (entry.l2_value === entry.values[entry.values.size() - 1]
                                    || entry.l2_dropped_after == entry.values.size());
    endfunction

    // Every owed byte holds its last L1 value at the L2
    function automatic bit all_delivered();
        if (l2_pending.size() != 0 || beat != 0) begin
            return 1'b0;
        end
        foreach (history[key]) begin
            if (byte_owed(history[key]) && !byte_delivered(history[key])) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void final_check();
        int checked_bytes;
        int skipped_bytes;

        if (pending[0].size() != 0 || pending[1].size() != 0) begin
            fail($sformatf("%0d and %0d stores never left on the L1 port", pending[0].size(), pending[1].size()));
        end
        if (expected[0].size() != 0 || expected[1].size() != 0) begin
            fail("loads without a response at the end of the run");
        end
        if (l2_pending.size() != 0 || beat != 0) begin
            fail("L2 lines still unchecked at the end of the run");
        end

        // Every byte not lost to a core reset reaches the L2 with its last value
        foreach (history[key]) begin
            byte_record entry;
            entry = history[key];
            if (!byte_owed(entry)) begin
                if (entry.values.size() > 0) begin
                    skipped_bytes++;
                end
                continue;
            end
            checked_bytes++;
            if (!byte_delivered(entry)) begin
                fail($sformatf("byte %h: last L1 value %02h (cycle %0d), L2 holds %s",
                               key, entry.values[entry.values.size() - 1], entry.l1_cycles[entry.values.size() - 1],
                               entry.l2_written ? $sformatf("%02h", entry.l2_value) : "nothing"));
                return;
            end
        end

        $display("NOTE cycles %0d commits %0d configs %0d loads %0d hits %0d replays %0d l1 %0d l2_lines %0d resent %0d resets %0d/%0d order_checks %0d most_refused %0d refill_checks %0d bytes_checked %0d bytes_lost_to_reset %0d",
                 cycle, commit_count, config_count, load_count, hit_count, replay_count, l1_count, l2_line_count,
                 resend_count, core_reset_count, l2_reset_count, order_checks, most_refused, refill_checks, checked_bytes, skipped_bytes);
    endfunction

endmodule
