// ============================================================================
// oatmeal_stb_combine_buffer.sv    Sixteen-line write-combining buffer
// ============================================================================

module oatmeal_stb_combine_buffer (
    input  logic          clock,
    input  logic          reset,
    input  logic          test_enable,

    // Timeout configuration
    input  logic          timeout_write_thread0,
    input  logic          timeout_write_thread1,
    input  logic [7:0]    timeout_value_thread0,
    input  logic [7:0]    timeout_value_thread1,

    // Grant and queue heads
    input  logic          grant_thread0,
    input  logic          grant_thread1,
    input  logic [41:0]   head_address_thread0,
    input  logic [41:0]   head_address_thread1,
    input  logic [15:0]   head_mask_thread0,
    input  logic [15:0]   head_mask_thread1,
    input  logic [41:0]   next_address_thread0,
    input  logic [41:0]   next_address_thread1,
    input  logic [39:0]   incoming_line_thread0,
    input  logic [39:0]   incoming_line_thread1,
    input  logic          head_bypass_thread0,
    input  logic          head_bypass_thread1,
    input  logic          next_bypass_thread0,
    input  logic          next_bypass_thread1,

    // Room after this cycle's grant
    output logic          room_idle_thread0,
    output logic          room_idle_thread1,
    output logic          room_own_grant_thread0,
    output logic          room_own_grant_thread1,
    output logic          room_other_grant_thread0,
    output logic          room_other_grant_thread1,
    output logic [3:0]    grant_line,

    // Data write from the drain path
    input  logic          combine_write,
    input  logic [3:0]    combine_write_line,
    input  logic [1:0]    combine_write_chunk,
    input  logic [15:0]   combine_write_mask,
    input  logic [127:0]  combine_write_data,

    // Write-out
    output logic          line_ready,
    output logic [3:0]    line_entry,
    output logic [45:6]   line_address,
    output logic [63:0]   line_mask,
    input  logic          read_enable,
    input  logic [5:0]    read_row,
    output logic [127:0]  read_data,
    input  logic          line_done
);

    localparam int LINES = 16;

    logic [LINES-1:0]         open_q;
    logic [LINES-1:0]         closing_q;
    logic [LINES-1:0][39:0]   tag_q;
    logic [LINES-1:0][63:0]   valid_bytes_q;
    logic [LINES-1:0][1:0]    pending_q;
    logic [LINES-1:0][8:0]    age_q;
    logic [LINES-1:0]         expired_q;
    logic [8:0]               timeout_q;
    logic [8:0]               timeout_next;

    logic [LINES-1:0]         free_line;
    logic [LINES-1:0]         timeout_now;
    logic [LINES-1:0]         stay_open;
    logic [LINES-1:0]         close_now;
    logic [LINES-1:0]         reserve;
    logic [LINES-1:0]         first_free;
    logic [3:0]               first_free_index;
    logic                     free_one;
    logic                     free_two;
    logic                     free_after_one;
    logic                     free_after_two;
    logic                     grant_any;

    // ------------------------------------------------------------------------
    // Timeout register
    // ------------------------------------------------------------------------

    // Thread 1 wins when both threads write in one cycle. A value of 0 selects
    // 256 cycles, so that partial lines can never hold every entry for good.
    always_comb begin
        if (timeout_write_thread1) begin
            timeout_next = {timeout_value_thread1 == 8'd0, timeout_value_thread1};
        end else if (timeout_write_thread0) begin
            timeout_next = {timeout_value_thread0 == 8'd0, timeout_value_thread0};
        end else begin
            timeout_next = timeout_q;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            timeout_q <= 9'd64;
        end else begin
            timeout_q <= timeout_next;
        end
    end

    // ------------------------------------------------------------------------
    // Line status
    // ------------------------------------------------------------------------

    assign free_line   = ~open_q & ~closing_q;

    for (genvar i = 0; i < LINES; i++) begin : g_status
        assign timeout_now[i] = open_q[i] & expired_q[i];
    end

    assign stay_open = open_q & ~timeout_now;

    always_comb begin
        first_free       = '0;
        first_free_index = '0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (free_line[i]) begin
                first_free       = '0;
                first_free[i]    = 1'b1;
                first_free_index = 4'(i);
            end
        end
    end

    assign free_one = |free_line;
    assign free_two = |(free_line & (free_line - 1'b1));

    // A line freed at this edge is free for the next cycle's test
    assign free_after_one = free_one | line_done;
    assign free_after_two = free_two | (free_one & line_done);

    // ------------------------------------------------------------------------
    // Head checks per thread
    // ------------------------------------------------------------------------

    logic [1:0]              grant;
    logic [1:0][41:0]        head_address;
    logic [1:0][15:0]        head_mask;
    logic [1:0][39:0]        head_line;
    logic [1:0][39:0]        next_line;
    logic [1:0][39:0]        incoming_line;
    logic [1:0]              head_bypass;
    logic [1:0]              next_bypass;
    logic [1:0][63:0]        head_bytes;
    logic [1:0][LINES-1:0]   head_match_q;
    logic [1:0][LINES-1:0]   merge;
    logic [1:0][63:0]        merge_bytes;
    logic [1:0][LINES-1:0]   target;
    logic [1:0][3:0]         target_index;
    logic [1:0]              merge_any;
    logic [1:0]              merge_fill;
    logic [1:0]              merge_timeout;
    logic [1:0]              granted_stays_open;
    logic [1:0]              head_view_stays;
    logic [1:0]              next_view_stays;
    logic [1:0]              head_view_same_other;
    logic [1:0]              next_view_same_own;
    logic [1:0]              free_after_grant;
    logic [1:0]              room_idle;
    logic [1:0]              room_own_grant;
    logic [1:0]              room_other_grant;

    assign grant         = {grant_thread1, grant_thread0};
    assign head_address  = {head_address_thread1, head_address_thread0};
    assign head_mask     = {head_mask_thread1, head_mask_thread0};
    assign head_bypass   = {head_bypass_thread1, head_bypass_thread0};
    assign next_bypass   = {next_bypass_thread1, next_bypass_thread0};
    assign next_line     = {next_address_thread1[41:2], next_address_thread0[41:2]};
    assign incoming_line = {incoming_line_thread1, incoming_line_thread0};

    for (genvar t = 0; t < 2; t++) begin : g_thread
        logic [LINES-1:0] next_match;
        logic [LINES-1:0] incoming_match;
        logic [LINES-1:0] head_view_match;
        logic [LINES-1:0] next_view_match;
        logic [LINES-1:0] own_allocate;
        logic [LINES-1:0] other_allocate;
        logic             head_stays;
        logic             next_stays;
        logic             incoming_stays;

        assign head_line[t]  = head_address[t][41:2];
        assign head_bytes[t] = 64'(head_mask[t]) << {head_address[t][1:0], 4'd0};

        // Tag compares of the entries behind the head
        for (genvar i = 0; i < LINES; i++) begin : g_line
            assign next_match[i]     = (tag_q[i] == next_line[t]);
            assign incoming_match[i] = (tag_q[i] == incoming_line[t]);
        end

        assign head_view_match = head_bypass[t] ? incoming_match : head_match_q[t];
        assign next_view_match = next_bypass[t] ? incoming_match : next_match;

        assign head_view_same_other[t] = head_bypass[t] ? (incoming_line[t] == head_line[1-t])
                                                        : (head_line[t] == head_line[1-t]);
        assign next_view_same_own[t]   = next_bypass[t] ? (incoming_line[t] == head_line[t])
                                                        : (next_line[t] == head_line[t]);

        // Head match for the next cycle. Only an allocation changes a tag, so
        // the line that this edge allocates takes the compare of the new head
        // with the granted line in place of its old match.
        assign own_allocate   = merge_any[t] ? '0 : first_free;
        assign other_allocate = merge_any[1-t] ? '0 : first_free;

        always_ff @(posedge clock) begin
            if (grant[t]) begin
                head_match_q[t] <= (next_view_match & ~own_allocate)
                                 | ({LINES{next_view_same_own[t]}} & own_allocate);
            end else if (grant[1-t]) begin
                head_match_q[t] <= (head_view_match & ~other_allocate)
                                 | ({LINES{head_view_same_other[t]}} & other_allocate);
            end else begin
                head_match_q[t] <= head_view_match;
            end
        end

        // Grant of the current head
        assign merge[t]     = open_q & head_match_q[t];
        assign merge_any[t] = |merge[t];

        // At most one open line holds a tag, so the fill check needs only
        // the byte-valid bits of the merge line
        always_comb begin
            merge_bytes[t] = '0;
            for (int i = 0; i < LINES; i++) begin
                merge_bytes[t] = merge_bytes[t] | ({64{merge[t][i]}} & valid_bytes_q[i]);
            end
        end

        assign merge_fill[t]         = &(merge_bytes[t] | head_bytes[t]);
        assign merge_timeout[t]      = |(merge[t] & timeout_now);
        assign granted_stays_open[t] = ~(merge_any[t] & (merge_fill[t] | merge_timeout[t]));
        assign target[t]             = merge_any[t] ? merge[t] : first_free;

        always_comb begin
            target_index[t] = first_free_index;
            for (int i = 0; i < LINES; i++) begin
                if (merge[t][i]) begin
                    target_index[t] = 4'(i);
                end
            end
        end

        // Open lines after this edge for the heads of the next cycle
        assign head_stays     = |(stay_open & head_match_q[t]);
        assign next_stays     = |(stay_open & next_match);
        assign incoming_stays = |(stay_open & incoming_match);

        assign head_view_stays[t]  = head_bypass[t] ? incoming_stays : head_stays;
        assign next_view_stays[t]  = next_bypass[t] ? incoming_stays : next_stays;
        assign free_after_grant[t] = merge_any[t] ? free_after_one : free_after_two;
    end

    for (genvar t = 0; t < 2; t++) begin : g_room
        assign room_idle[t]        = head_view_stays[t] | free_after_one;
        assign room_own_grant[t]   = (next_view_same_own[t] ? granted_stays_open[t] : next_view_stays[t])
                                   | free_after_grant[t];
        assign room_other_grant[t] = (head_view_same_other[t] ? granted_stays_open[1-t] : head_view_stays[t])
                                   | free_after_grant[1-t];
    end

    assign room_idle_thread0        = room_idle[0];
    assign room_idle_thread1        = room_idle[1];
    assign room_own_grant_thread0   = room_own_grant[0];
    assign room_own_grant_thread1   = room_own_grant[1];
    assign room_other_grant_thread0 = room_other_grant[0];
    assign room_other_grant_thread1 = room_other_grant[1];

    // ------------------------------------------------------------------------
    // Reservation
    // ------------------------------------------------------------------------

    logic [3:0]  grant_line_q;
    logic [39:0] grant_tag;
    logic [63:0] grant_bytes;
    logic        grant_merge;
    logic        grant_fill;

    assign grant_any   = grant_thread0 | grant_thread1;
    assign reserve     = ({LINES{grant_thread0}} & target[0]) | ({LINES{grant_thread1}} & target[1]);
    assign grant_tag   = grant_thread1 ? head_line[1] : head_line[0];
    assign grant_bytes = grant_thread1 ? head_bytes[1] : head_bytes[0];
    assign grant_merge = grant_thread1 ? merge_any[1] : merge_any[0];
    assign grant_fill  = (grant_thread0 & merge_fill[0]) | (grant_thread1 & merge_fill[1]);

    // A grant in the timeout cycle is merged, and the line closes at the same edge
    assign close_now = open_q & (timeout_now | (reserve & {LINES{grant_fill}}));

    always_ff @(posedge clock) begin
        if (grant_any) begin
            grant_line_q <= grant_thread1 ? target_index[1] : target_index[0];
        end
    end

    assign grant_line = grant_line_q;

    // ------------------------------------------------------------------------
    // Lines
    // ------------------------------------------------------------------------

    logic [3:0] order_head_entry;

    for (genvar i = 0; i < LINES; i++) begin : g_entry
        logic        line_clock;
        logic        write_done;
        logic [39:0] tag_entry_q;
        logic [63:0] valid_bytes_entry_q;
        logic [8:0]  age_kept;

        assign write_done = combine_write & (combine_write_line == 4'(i));
        assign age_kept   = (open_q[i] & (age_q[i] != 9'h1ff)) ? age_q[i] + 1'b1 : age_q[i];

        always_ff @(posedge clock) begin
            if (reset) begin
                open_q[i]    <= 1'b0;
                closing_q[i] <= 1'b0;
                pending_q[i] <= '0;
                age_q[i]     <= '0;
            end else begin
                if (close_now[i]) begin
                    open_q[i]    <= 1'b0;
                    closing_q[i] <= 1'b1;
                end else if (reserve[i]) begin
                    open_q[i]    <= 1'b1;
                end else if (line_done & (order_head_entry == 4'(i))) begin
                    closing_q[i] <= 1'b0;
                end

                if (reserve[i] & ~write_done) begin
                    pending_q[i] <= pending_q[i] + 1'b1;
                end else if (write_done & ~reserve[i]) begin
                    pending_q[i] <= pending_q[i] - 1'b1;
                end

                if (reserve[i] & ~open_q[i]) begin
                    age_q[i] <= 9'd1;
                end else begin
                    age_q[i] <= age_kept;
                end
            end
        end

        // The age is compared with the timeout one edge ahead to keep the
        // compare out of the grant and close decisions
        always_ff @(posedge clock) begin
            if (reset) begin
                expired_q[i] <= 1'b0;
            end else if (reserve[i] & ~open_q[i]) begin
                expired_q[i] <= (timeout_next == 9'd1);
            end else begin
                expired_q[i] <= (age_kept >= timeout_next);
            end
        end

        oatmeal_stb_clock_gate u_line_gate (
            .clock       (clock),
            .enable      (reserve[i]),
            .test_enable (test_enable),
            .gated_clock (line_clock)
        );

        always_ff @(posedge line_clock) begin
            if (grant_merge) begin
                valid_bytes_entry_q <= valid_bytes_entry_q | grant_bytes;
            end else begin
                tag_entry_q         <= grant_tag;
                valid_bytes_entry_q <= grant_bytes;
            end
        end

        assign tag_q[i]         = tag_entry_q;
        assign valid_bytes_q[i] = valid_bytes_entry_q;
    end

    // ------------------------------------------------------------------------
    // Write-out order
    // ------------------------------------------------------------------------

    // Lines enter one cycle after they close, those of one edge in
    // entry-index order; the closing state itself is not delayed
    logic [LINES-1:0]      closed_q;
    logic [LINES-1:0][3:0] order_q;
    logic [3:0]            order_head_q;
    logic [4:0]            order_count_q;
    logic [LINES-1:0][3:0] order_slot;
    logic [4:0]            close_count;

    always_comb begin
        close_count = '0;
        for (int i = 0; i < LINES; i++) begin
            order_slot[i] = order_head_q + order_count_q[3:0] + close_count[3:0];
            close_count   = close_count + 5'(closed_q[i]);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            closed_q      <= '0;
            order_head_q  <= '0;
            order_count_q <= '0;
        end else begin
            closed_q <= close_now;
            if (line_done) begin
                order_head_q <= order_head_q + 1'b1;
            end
            order_count_q <= order_count_q + close_count - 5'(line_done);
        end
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < LINES; i++) begin
            if (closed_q[i]) begin
                order_q[order_slot[i]] <= 4'(i);
            end
        end
    end

    assign order_head_entry = order_q[order_head_q];

    assign line_ready   = (order_count_q != 5'd0) & (pending_q[order_head_entry] == 2'd0);
    assign line_entry   = order_head_entry;
    assign line_address = tag_q[order_head_entry];
    assign line_mask    = valid_bytes_q[order_head_entry];

    // ------------------------------------------------------------------------
    // Data macros
    // ------------------------------------------------------------------------

    logic [5:0]  write_row;
    logic [63:0] write_mask_low;
    logic [63:0] write_mask_high;

    assign write_row = {combine_write_line, combine_write_chunk};

    for (genvar b = 0; b < 8; b++) begin : g_write_mask
        assign write_mask_low[8*b +: 8]  = {8{combine_write_mask[b]}};
        assign write_mask_high[8*b +: 8] = {8{combine_write_mask[b+8]}};
    end

    oatmeal_stb_sram u_ram_lane0 (
        .write_clock   (clock),
        .write_enable  (combine_write),
        .write_address (write_row),
        .write_data    (combine_write_data[63:0]),
        .write_mask    (write_mask_low),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_data[63:0]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_ram_lane1 (
        .write_clock   (clock),
        .write_enable  (combine_write),
        .write_address (write_row),
        .write_data    (combine_write_data[127:64]),
        .write_mask    (write_mask_high),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_data[127:64]),
        .test_enable   (test_enable)
    );

endmodule
