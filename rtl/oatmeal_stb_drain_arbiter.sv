// ============================================================================
// oatmeal_stb_drain_arbiter.sv    Grant between the two store queue heads
// ============================================================================

module oatmeal_stb_drain_arbiter (
    input  logic       clock,
    input  logic       reset,

    input  logic [2:0] weight_thread0,
    input  logic [2:0] weight_thread1,

    input  logic       head_flag_thread0,
    input  logic       head_flag_thread1,
    input  logic       head_view_valid_thread0,
    input  logic       head_view_valid_thread1,
    input  logic       next_view_valid_thread0,
    input  logic       next_view_valid_thread1,

    input  logic       room_idle_thread0,
    input  logic       room_idle_thread1,
    input  logic       room_own_grant_thread0,
    input  logic       room_own_grant_thread1,
    input  logic       room_other_grant_thread0,
    input  logic       room_other_grant_thread1,
    input  logic       drain_space,

    output logic       grant_thread0,
    output logic       grant_thread1,
    output logic       drainable_thread0,
    output logic       drainable_thread1
);

    logic       candidate0_q;
    logic       candidate1_q;
    logic [2:0] refusal0_q;
    logic [2:0] refusal1_q;
    logic       drainable0;
    logic       drainable1;
    logic       reached0;
    logic       reached1;
    logic       prefer1;
    logic       grant0;
    logic       grant1;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    assign drainable0 = candidate0_q & drain_space;
    assign drainable1 = candidate1_q & drain_space;

    assign reached0 = refusal0_q >= weight_thread0;
    assign reached1 = refusal1_q >= weight_thread1;

    // Thread 0 also takes the grant when neither head reads as older
    always_comb begin
        if (reached0) begin
            prefer1 = 1'b0;
        end else if (reached1) begin
            prefer1 = 1'b1;
        end else begin
            prefer1 = head_flag_thread0 & ~head_flag_thread1;
        end
    end

    assign grant1 = drainable1 & (~drainable0 | prefer1);
    assign grant0 = drainable0 & ~grant1;

    assign grant_thread0     = grant0;
    assign grant_thread1     = grant1;
    assign drainable_thread0 = drainable0;
    assign drainable_thread1 = drainable1;

    // ------------------------------------------------------------------------
    // Refusal counts
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            refusal0_q <= '0;
            refusal1_q <= '0;
        end else begin
            if (grant0) begin
                refusal0_q <= '0;
            end else if (drainable0 & grant1 & (refusal0_q != 3'd7)) begin
                refusal0_q <= refusal0_q + 1'b1;
            end
            if (grant1) begin
                refusal1_q <= '0;
            end else if (drainable1 & grant0 & (refusal1_q != 3'd7)) begin
                refusal1_q <= refusal1_q + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidates for the next cycle
    // ------------------------------------------------------------------------

    // Valid head with combining room as it stands after this cycle's grant;
    // only the final select waits for the grant
    always_ff @(posedge clock) begin
        if (reset) begin
            candidate0_q <= 1'b0;
            candidate1_q <= 1'b0;
        end else begin
            if (grant0) begin
                candidate0_q <= next_view_valid_thread0 & room_own_grant_thread0;
            end else if (grant1) begin
                candidate0_q <= head_view_valid_thread0 & room_other_grant_thread0;
            end else begin
                candidate0_q <= head_view_valid_thread0 & room_idle_thread0;
            end

            if (grant1) begin
                candidate1_q <= next_view_valid_thread1 & room_own_grant_thread1;
            end else if (grant0) begin
                candidate1_q <= head_view_valid_thread1 & room_other_grant_thread1;
            end else begin
                candidate1_q <= head_view_valid_thread1 & room_idle_thread1;
            end
        end
    end

endmodule
