// ============================================================================
// oatmeal_stb_l2_link.sv    Credit counter and four-beat line sender
// ============================================================================

module oatmeal_stb_l2_link #(
    parameter int L2_LINE_CREDITS = 4
) (
    input  logic         clock,
    input  logic         reset,

    // L2 pins
    output logic         l2_valid,
    output logic         l2_last,
    output logic [45:6]  l2_addr,
    output logic [15:0]  l2_mask,
    output logic [127:0] l2_data,
    input  logic         l2_credit,

    // Crossing FIFO
    input  logic [4:0]   read_pointer,
    input  logic [4:0]   write_pointer_seen,
    output logic         read_enable,
    output logic [5:0]   read_row,
    input  logic [127:0] read_data,
    output logic [3:0]   header_read_slot,
    output logic [1:0]   header_read_beat,
    input  logic [45:6]  header_read_address,
    input  logic [15:0]  header_read_mask,
    output logic         advance
);

    localparam int CREDIT_WIDTH = $clog2(L2_LINE_CREDITS + 1);

    // The core samples the L2 reset through a synchronizer, so a clear request
    // can still arrive after this side leaves reset. It is raised up to 3.6 ns
    // later (0.9 ns crossing and three clk_core cycles) and seen here 4.65 ns
    // after that (0.9 ns and three clk_l2 cycles), 8.25 ns or 6.6 cycles in
    // all, which is rounded up to 7 with 1 cycle of margin added.
    localparam int CLEAR_WINDOW_CYCLES = 8;
    localparam int HOLD_WIDTH          = $clog2(CLEAR_WINDOW_CYCLES);

    logic                    credit_q;
    logic                    reset_delay_q;
    logic                    credit_counted;
    logic [HOLD_WIDTH-1:0]   hold_count_q;
    logic                    hold_done_q;
    logic [CREDIT_WIDTH-1:0] credits_q;
    logic [1:0]              lines_ahead_q;
    logic [4:0]              next_slot;
    logic                    start;
    logic                    reading_q;
    logic [1:0]              read_beat_q;
    logic [3:0]              read_slot_q;
    logic                    fetch_valid_q;
    logic [1:0]              fetch_beat_q;
    logic [3:0]              fetch_slot_q;
    logic                    valid_q;
    logic                    last_q;
    logic [45:6]             address_q;
    logic [15:0]             mask_q;
    logic [127:0]            data_q;

    // Credit input and counter
    // The pin flop has no reset, so no gate sits in front of its D pin. A
    // credit it captured at the last reset edge is dropped by the delayed reset.
    always_ff @(posedge clock) begin
        credit_q      <= l2_credit;
        reset_delay_q <= reset;
    end

    assign credit_counted = credit_q && !reset_delay_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            credits_q <= CREDIT_WIDTH'(L2_LINE_CREDITS);
        end else begin
            credits_q <= credits_q - CREDIT_WIDTH'(start) + CREDIT_WIDTH'(credit_counted);
        end
    end

    // Start hold-off after reset
    always_ff @(posedge clock) begin
        if (reset) begin
            hold_count_q <= HOLD_WIDTH'(CLEAR_WINDOW_CYCLES - 1);
            hold_done_q  <= 1'b0;
        end else if (!hold_done_q) begin
            hold_count_q <= hold_count_q - HOLD_WIDTH'(1);
            hold_done_q  <= hold_count_q == '0;
        end
    end

    // Line start
    // Lines already started but not yet retired sit between the read pointer
    // and the next slot to read. A reset drops them, so a line in flight
    // starts again from beat 0.
    assign next_slot = read_pointer + 5'(lines_ahead_q);
    assign start     = (!reading_q || read_beat_q == 2'd3)
                    && write_pointer_seen != next_slot
                    && credits_q != '0
                    && hold_done_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            lines_ahead_q <= '0;
        end else begin
            lines_ahead_q <= lines_ahead_q + 2'(start) - 2'(advance);
        end
    end

    // Beat reads, one cycle ahead of the pins
    always_ff @(posedge clock) begin
        if (reset) begin
            reading_q   <= 1'b0;
            read_beat_q <= '0;
        end else if (start) begin
            reading_q   <= 1'b1;
            read_beat_q <= '0;
        end else if (reading_q) begin
            reading_q   <= read_beat_q != 2'd3;
            read_beat_q <= read_beat_q + 2'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (start) begin
            read_slot_q <= next_slot[3:0];
        end
    end

    assign read_enable = reading_q;
    assign read_row    = {read_slot_q, read_beat_q};

    always_ff @(posedge clock) begin
        if (reset) begin
            fetch_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= reading_q;
        end
    end

    always_ff @(posedge clock) begin
        fetch_beat_q <= read_beat_q;
        fetch_slot_q <= read_slot_q;
    end

    assign header_read_slot = fetch_slot_q;
    assign header_read_beat = fetch_beat_q;

    // Output registers
    always_ff @(posedge clock) begin
        if (reset) begin
            valid_q <= 1'b0;
            last_q  <= 1'b0;
        end else begin
            valid_q <= fetch_valid_q;
            last_q  <= fetch_valid_q && fetch_beat_q == 2'd3;
        end
    end

    always_ff @(posedge clock) begin
        if (fetch_valid_q) begin
            address_q <= header_read_address;
            mask_q    <= header_read_mask;
            data_q    <= read_data;
        end
    end

    assign l2_valid = valid_q;
    assign l2_last  = last_q;
    assign l2_addr  = address_q;
    assign l2_mask  = mask_q;
    assign l2_data  = data_q;

    // The read pointer moves once the fourth beat is on the pins
    assign advance = valid_q && last_q;

endmodule
