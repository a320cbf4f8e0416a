// ============================================================================
// oatmeal_stb_forward_group.sv    Load compare against sixteen queue entries
// ============================================================================

module oatmeal_stb_forward_group #(
    parameter bit THREAD = 1'b0
) (
    input  logic              clock,
    input  logic              test_enable,

    // Load pins
    input  logic              load_thread,
    input  logic [45:4]       load_address,
    input  logic [15:0]       load_mask,

    // Request valid, enables the hit registers
    input  logic              compare_enable,

    // Queue entries of this group
    input  logic [15:0]       entry_live,
    input  logic [15:0][41:0] entry_address,
    input  logic [15:0][15:0] entry_mask,

    // Registered request
    output logic              request_thread,
    output logic [15:0]       request_mask,

    // Registered hits
    output logic [15:0][1:0]  lane_hit,
    output logic [15:0]       any_cover
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    // Kept apart from the other groups' identical copies, which synthesis
    // would otherwise merge, so that each address bit drives 16 comparators
    (* keep *) logic        request_thread_q;
    (* keep *) logic [41:0] request_address_q;
    (* keep *) logic [15:0] request_mask_q;

    always_ff @(posedge clock) begin
        request_thread_q  <= load_thread;
        request_address_q <= load_address;
        request_mask_q    <= load_mask;
    end

    assign request_thread = request_thread_q;
    assign request_mask   = request_mask_q;

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    logic              thread_match;
    logic [15:0]       entry_match;
    logic [15:0][15:0] entry_cover;
    logic [15:0][1:0]  lane_hit_next;
    logic [15:0]       any_cover_next;

    assign thread_match = (request_thread_q == THREAD);

    always_comb begin
        any_cover_next = '0;
        for (int entry = 0; entry < 16; entry++) begin
            entry_match[entry]      = entry_live[entry] & thread_match & (entry_address[entry] == request_address_q);
            entry_cover[entry]      = entry_mask[entry] & request_mask_q & {16{entry_match[entry]}};
            lane_hit_next[entry][0] = |entry_cover[entry][7:0];
            lane_hit_next[entry][1] = |entry_cover[entry][15:8];
            any_cover_next          = any_cover_next | entry_cover[entry];
        end
    end

    // ------------------------------------------------------------------------
    // Hit registers
    // ------------------------------------------------------------------------

    logic stage_clock;

    oatmeal_stb_clock_gate u_hit_gate (
        .clock       (clock),
        .enable      (compare_enable),
        .test_enable (test_enable),
        .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        lane_hit  <= lane_hit_next;
        any_cover <= any_cover_next;
    end

endmodule
