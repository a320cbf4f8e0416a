// ============================================================================
// oatmeal_stb_store_queue.sv    Store queue of one thread with drain macros
// ============================================================================

module oatmeal_stb_store_queue #(
    parameter int SQ_DEPTH = 64,
    parameter int THREAD   = 0,
    localparam int IW      = $clog2(SQ_DEPTH)
) (
    input  logic                        clock,
    input  logic                        reset,
    input  logic                        test_enable,

    // Commit register
    input  logic                        store_valid,
    input  logic [41:0]                 store_address,
    input  logic [15:0]                 store_mask,
    input  logic [127:0]                store_data,
    input  logic [39:0]                 store_line,
    output logic [IW:0]                 free_count,

    // Grant loop
    input  logic                        grant,
    output logic [IW-1:0]               grant_index,
    output logic [IW:0]                 ungranted_count,
    output logic                        head_flag,
    output logic                        head_view_valid,
    output logic                        next_view_valid,

    // Other queue
    input  logic                        other_grant,
    input  logic [IW-1:0]               other_grant_index,
    input  logic                        other_store_write,
    input  logic [IW-1:0]               other_tail_index,
    input  logic [IW-1:0]               other_last_index,
    input  logic [IW:0]                 other_ungranted_count,

    // Heads for the combining check
    output logic [41:0]                 head_address,
    output logic [15:0]                 head_mask,
    output logic [41:0]                 next_address,
    output logic [39:0]                 incoming_line,
    output logic                        head_bypass,
    output logic                        next_bypass,

    // Drain read
    output logic                        drain_read,
    output logic [41:0]                 drain_address,
    output logic [15:0]                 drain_mask,
    output logic [127:0]                drain_data,
    input  logic                        release_store,

    // Forwarding view
    output logic [SQ_DEPTH-1:0]         entry_live,
    output logic [SQ_DEPTH-1:0][41:0]   entry_address,
    output logic [SQ_DEPTH-1:0][15:0]   entry_mask,
    output logic [IW-1:0]               tail_index,
    output logic [IW-1:0]               last_index,
    output logic                        store_write,
    output logic [IW-1:0]               store_write_index,
    output logic [127:0]                store_write_data
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic [IW:0]   tail_q;
    logic [IW:0]   grant_q;
    logic [IW:0]   release_q;
    logic [IW:0]   free_q;
    logic [IW:0]   ungranted_q;
    logic [IW-1:0] last_q;
    logic [IW-1:0] after_next_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            tail_q      <= '0;
            grant_q     <= '0;
            release_q   <= '0;
            free_q      <= '0;
            ungranted_q <= '0;
        end else begin
            if (store_valid) begin
                tail_q <= tail_q + 1'b1;
            end
            if (grant) begin
                grant_q <= grant_q + 1'b1;
            end
            if (release_store) begin
                release_q <= release_q + 1'b1;
            end
            free_q      <= release_q;
            ungranted_q <= ungranted_q + (IW+1)'(store_valid) - (IW+1)'(grant);
        end
    end

    // Copies of tail-1 and grant+2 keep the adders out of the grant loop
    always_ff @(posedge clock) begin
        if (reset) begin
            last_q       <= '1;
            after_next_q <= IW'(2);
        end else begin
            if (store_valid) begin
                last_q <= tail_q[IW-1:0];
            end
            if (grant) begin
                after_next_q <= after_next_q + 1'b1;
            end
        end
    end

    assign free_count             = (IW+1)'(SQ_DEPTH) - (tail_q - free_q);
    assign grant_index            = grant_q[IW-1:0];
    assign ungranted_count        = ungranted_q;
    assign tail_index             = tail_q[IW-1:0];
    assign last_index             = last_q;

    // ------------------------------------------------------------------------
    // Order record at commit
    // ------------------------------------------------------------------------

    // Taken from the other queue after this cycle's grant; thread 1 also
    // counts thread 0's store written at the same edge as older
    logic          other_has_ungranted;
    logic          record_flag;
    logic [IW-1:0] record_index;

    assign other_has_ungranted = (other_ungranted_count > (IW+1)'(1))
                               | ((other_ungranted_count == (IW+1)'(1)) & ~other_grant);

    if (THREAD == 1) begin : g_record_younger
        assign record_flag  = other_store_write | other_has_ungranted;
        assign record_index = other_store_write ? other_tail_index : other_last_index;
    end else begin : g_record_older
        assign record_flag  = other_has_ungranted;
        assign record_index = other_last_index;
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [SQ_DEPTH-1:0]         live_q;
    logic [SQ_DEPTH-1:0]         flag_q;
    logic [SQ_DEPTH-1:0][41:0]   address_q;
    logic [SQ_DEPTH-1:0][15:0]   mask_q;
    logic [SQ_DEPTH-1:0][IW-1:0] other_index_q;
    logic [SQ_DEPTH-1:0]         entry_write;
    logic [SQ_DEPTH-1:0]         other_match;
    logic [SQ_DEPTH-1:0]         entry_clock;

    for (genvar e = 0; e < SQ_DEPTH; e++) begin : g_entry
        logic [41:0]   address_entry_q;
        logic [15:0]   mask_entry_q;
        logic [IW-1:0] other_index_entry_q;

        assign entry_write[e] = store_valid & (tail_q[IW-1:0] == IW'(e));
        assign other_match[e] = (other_index_q[e] == other_grant_index);

        always_ff @(posedge clock) begin
            if (reset) begin
                live_q[e] <= 1'b0;
                flag_q[e] <= 1'b0;
            end else begin
                if (entry_write[e]) begin
                    live_q[e] <= 1'b1;
                end else if (release_store & (release_q[IW-1:0] == IW'(e))) begin
                    live_q[e] <= 1'b0;
                end
                if (entry_write[e]) begin
                    flag_q[e] <= record_flag;
                end else if (other_grant & other_match[e]) begin
                    flag_q[e] <= 1'b0;
                end
            end
        end

        oatmeal_stb_clock_gate u_entry_gate (
            .clock       (clock),
            .enable      (entry_write[e]),
            .test_enable (test_enable),
            .gated_clock (entry_clock[e])
        );

        always_ff @(posedge entry_clock[e]) begin
            address_entry_q     <= store_address;
            mask_entry_q        <= store_mask;
            other_index_entry_q <= record_index;
        end

        assign address_q[e]     = address_entry_q;
        assign mask_q[e]        = mask_entry_q;
        assign other_index_q[e] = other_index_entry_q;
    end

    assign entry_live        = live_q;
    assign entry_address     = address_q;
    assign entry_mask        = mask_q;
    assign store_write       = store_valid;
    assign store_write_index = tail_q[IW-1:0];
    assign store_write_data  = store_data;

    // ------------------------------------------------------------------------
    // Head and next prefetch
    // ------------------------------------------------------------------------

    logic          head_flag_q;
    logic [IW-1:0] head_other_q;
    logic [41:0]   head_address_q;
    logic [15:0]   head_mask_q;
    logic          next_flag_q;
    logic [IW-1:0] next_other_q;
    logic [41:0]   next_address_q;
    logic [15:0]   next_mask_q;

    logic          head_view_flag;
    logic [IW-1:0] head_view_other;
    logic [41:0]   head_view_address;
    logic [15:0]   head_view_mask;
    logic          next_view_flag;
    logic [IW-1:0] next_view_other;
    logic [41:0]   next_view_address;
    logic [15:0]   next_view_mask;
    logic          after_view_flag;
    logic [IW-1:0] after_view_other;
    logic [41:0]   after_view_address;
    logic [15:0]   after_view_mask;
    logic          after_bypass;

    // A store written at the coming edge replaces a stale prefetch
    assign head_bypass  = store_valid & (ungranted_q == (IW+1)'(0));
    assign next_bypass  = store_valid & (ungranted_q == (IW+1)'(1));
    assign after_bypass = store_valid & (ungranted_q == (IW+1)'(2));

    assign head_view_valid = (ungranted_q != (IW+1)'(0)) | store_valid;
    assign next_view_valid = (ungranted_q > (IW+1)'(1)) | next_bypass;

    // Views after this edge, with this cycle's order flag clear
    always_comb begin
        if (head_bypass) begin
            head_view_flag    = record_flag;
            head_view_other   = record_index;
            head_view_address = store_address;
            head_view_mask    = store_mask;
        end else begin
            head_view_flag    = head_flag_q & ~(other_grant & (head_other_q == other_grant_index));
            head_view_other   = head_other_q;
            head_view_address = head_address_q;
            head_view_mask    = head_mask_q;
        end

        if (next_bypass) begin
            next_view_flag    = record_flag;
            next_view_other   = record_index;
            next_view_address = store_address;
            next_view_mask    = store_mask;
        end else begin
            next_view_flag    = next_flag_q & ~(other_grant & (next_other_q == other_grant_index));
            next_view_other   = next_other_q;
            next_view_address = next_address_q;
            next_view_mask    = next_mask_q;
        end

        if (after_bypass) begin
            after_view_flag    = record_flag;
            after_view_other   = record_index;
            after_view_address = store_address;
            after_view_mask    = store_mask;
        end else begin
            after_view_flag    = flag_q[after_next_q] & ~(other_grant & other_match[after_next_q]);
            after_view_other   = other_index_q[after_next_q];
            after_view_address = address_q[after_next_q];
            after_view_mask    = mask_q[after_next_q];
        end
    end

    // The grant selects between two prepared heads
    always_ff @(posedge clock) begin
        if (reset) begin
            head_flag_q <= 1'b0;
            next_flag_q <= 1'b0;
        end else if (grant) begin
            head_flag_q <= next_view_flag;
            next_flag_q <= after_view_flag;
        end else begin
            head_flag_q <= head_view_flag;
            next_flag_q <= next_view_flag;
        end
    end

    always_ff @(posedge clock) begin
        if (grant) begin
            head_other_q   <= next_view_other;
            head_address_q <= next_view_address;
            head_mask_q    <= next_view_mask;
            next_other_q   <= after_view_other;
            next_address_q <= after_view_address;
            next_mask_q    <= after_view_mask;
        end else begin
            head_other_q   <= head_view_other;
            head_address_q <= head_view_address;
            head_mask_q    <= head_view_mask;
            next_other_q   <= next_view_other;
            next_address_q <= next_view_address;
            next_mask_q    <= next_view_mask;
        end
    end

    assign head_flag        = head_flag_q;
    assign head_address     = head_address_q;
    assign head_mask        = head_mask_q;
    assign next_address     = next_address_q;
    assign incoming_line    = store_line;

    // ------------------------------------------------------------------------
    // Drain read
    // ------------------------------------------------------------------------

    logic          drain_read_q;
    logic [IW-1:0] drain_index_q;
    logic [41:0]   drain_address_q;
    logic [15:0]   drain_mask_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            drain_read_q <= 1'b0;
        end else begin
            drain_read_q <= grant;
        end
    end

    always_ff @(posedge clock) begin
        if (grant) begin
            drain_index_q   <= grant_q[IW-1:0];
            drain_address_q <= head_address_q;
            drain_mask_q    <= head_mask_q;
        end
    end

    assign drain_read    = drain_read_q;
    assign drain_address = drain_address_q;
    assign drain_mask    = drain_mask_q;

    oatmeal_stb_sram u_drain_ram_lane0 (
        .write_clock   (clock),
        .write_enable  (store_valid),
        .write_address (6'(tail_q[IW-1:0])),
        .write_data    (store_data[63:0]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (drain_read_q),
        .read_address  (6'(drain_index_q)),
        .read_data     (drain_data[63:0]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_drain_ram_lane1 (
        .write_clock   (clock),
        .write_enable  (store_valid),
        .write_address (6'(tail_q[IW-1:0])),
        .write_data    (store_data[127:64]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (drain_read_q),
        .read_address  (6'(drain_index_q)),
        .read_data     (drain_data[127:64]),
        .test_enable   (test_enable)
    );

endmodule
