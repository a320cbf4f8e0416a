// ============================================================================
// oatmeal_stb_reset_sync.sv    Reset synchronizer of one clock domain
// ============================================================================

module oatmeal_stb_reset_sync (
    input  logic clock,
    input  logic reset_pin_n,
    output logic reset_async,
    output logic reset_sync
);

    logic release_qn;
    logic hold_qn;
    logic delay1_q;
    logic delay2_q;

    // Set/reset flops so that the output asserts with the pin; both stay off scan
    DFFASRHQNx1_ASAP7_75t_L u_release (
        .CLK    (clock),
        .D      (1'b0),
        .SETN   (reset_pin_n),
        .RESETN (1'b1),
        .QN     (release_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_hold (
        .CLK    (clock),
        .D      (release_qn),
        .SETN   (1'b1),
        .RESETN (reset_pin_n),
        .QN     (hold_qn)
    );

    assign reset_async = hold_qn;

    // Copy that asserts on the clock, for every synchronous reset
    always_ff @(posedge clock) begin
        delay1_q <= hold_qn;
        delay2_q <= delay1_q;
    end

    assign reset_sync = delay2_q;

endmodule
