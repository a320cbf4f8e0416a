// ============================================================================
// oatmeal_stb_reset_control.sv    Internal resets and joint FIFO pointer clear
// ============================================================================

module oatmeal_stb_reset_control (
    input  logic clk_core,
    input  logic clk_l2,
    input  logic core_reset_sync,
    input  logic l2_reset_sync,
    output logic core_reset,
    output logic l2_reset,
    output logic fifo_clear_core,
    output logic fifo_clear_l2
);

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    logic l2_reset_seen;
    logic clear_ack_seen;
    logic clear_request_q;
    logic clear_request_delay_q;
    logic clear_ack_q;
    logic clear_hold_q;

    oatmeal_stb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_l2_reset_sync (
        .clock    (clk_core),
        .reset    (1'b0),
        .data_in  (l2_reset_sync),
        .data_out (l2_reset_seen)
    );

    oatmeal_stb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_clear_ack_sync (
        .clock    (clk_core),
        .reset    (1'b0),
        .data_in  (clear_ack_q),
        .data_out (clear_ack_seen)
    );

    // Request and its delay have no reset, so any start state runs out into
    // one complete handshake; the acknowledge's reset breaks an unknown loop.
    always_ff @(posedge clk_core) begin
        clear_request_q       <= !clear_ack_seen && (clear_request_q || (core_reset_sync && l2_reset_seen));
        clear_request_delay_q <= clear_request_q;
    end

    // The write pointer clears one cycle after the request rises, so the L2
    // side sees the request no later than it sees the cleared pointer.
    assign fifo_clear_core = clear_request_q && clear_request_delay_q;
    assign core_reset      = core_reset_sync || clear_request_q;

    // Hold keeps the L2 side in reset until the core has seen its reset end
    // with no clear asked for. Without it the L2 side could leave reset while
    // a core reset arriving late still raises a request and zeroes the write
    // pointer under a running reader.
    always_ff @(posedge clk_core) begin
        clear_hold_q <= l2_reset_seen || clear_request_q;
    end

    // ------------------------------------------------------------------------
    // L2 domain
    // ------------------------------------------------------------------------

    logic clear_request_seen;
    logic clear_hold_seen;
    logic clear_done_q;

    oatmeal_stb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_clear_request_sync (
        .clock    (clk_l2),
        .reset    (1'b0),
        .data_in  (clear_request_q),
        .data_out (clear_request_seen)
    );

    oatmeal_stb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_clear_hold_sync (
        .clock    (clk_l2),
        .reset    (1'b0),
        .data_in  (clear_hold_q),
        .data_out (clear_hold_seen)
    );

    // Acknowledge one cycle after the read pointer is at zero, so the core
    // sees the cleared pointer before it sees the acknowledge. The
    // acknowledge is held low while the L2 reset pin is asserted, so a joint
    // clear ends only after the L2 reset and an unknown start state resolves.
    always_ff @(posedge clk_l2) begin
        if (l2_reset_sync) begin
            clear_done_q <= 1'b0;
            clear_ack_q  <= 1'b0;
        end else begin
            clear_done_q <= clear_request_seen;
            clear_ack_q  <= clear_request_seen && clear_done_q;
        end
    end

    assign fifo_clear_l2 = clear_request_seen;
    assign l2_reset      = l2_reset_sync || clear_request_seen || clear_ack_q || clear_hold_seen;

endmodule
