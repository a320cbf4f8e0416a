// ============================================================================
// oatmeal_stb_commit_port.sv    Commit input register and configuration
// ============================================================================

module oatmeal_stb_commit_port #(
    parameter int SQ_DEPTH = 64,
    localparam int IW      = $clog2(SQ_DEPTH)
) (
    input  logic          clock,
    input  logic          reset,
    input  logic          reset_async,

    input  logic          commit_valid,
    output logic          commit_ready,
    input  logic          commit_config,
    input  logic [45:0]   commit_address,
    input  logic [15:0]   commit_mask,
    input  logic [127:0]  commit_data,

    input  logic [IW:0]   queue_free_count,

    output logic          store_valid,
    output logic [41:0]   store_address,
    output logic [15:0]   store_mask,
    output logic [127:0]  store_data,
    output logic [39:0]   store_line,

    output logic [2:0]    weight,
    output logic          timeout_write,
    output logic [7:0]    timeout_value
);

    logic          valid_q;
    logic          config_q;
    logic [41:0]   address_q;
    logic [39:0]   line_q;
    logic [15:0]   mask_q;
    logic [127:0]  data_q;
    logic          ready_q;
    logic          ready_sampled_q;
    logic          accepted;
    logic          config_accepted;
    logic [IW+1:0] entries_needed;
    logic [2:0]    weight_q;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // Pin samples carry no reset so that nothing sits between pin and flop;
    // ready_sampled_q qualifies them instead
    always_ff @(posedge clock) begin
        valid_q   <= commit_valid;
        config_q  <= commit_config;
        address_q <= commit_address[45:4];
        line_q    <= commit_address[45:6];
        mask_q    <= commit_mask;
        data_q    <= commit_data;
    end

    // Second copy of the line address for the combining check, away from
    // the entry fan-out
    assign store_line = line_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            ready_sampled_q <= 1'b0;
        end else begin
            ready_sampled_q <= ready_q;
        end
    end

    assign accepted        = valid_q & ready_sampled_q;
    assign config_accepted = accepted & config_q;

    assign store_valid   = accepted & ~config_q;
    assign store_address = address_q;
    assign store_mask    = mask_q;
    assign store_data    = data_q;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Room for the store in the input register, a possible handshake in
    // this cycle and one more in the next
    assign entries_needed = (IW+2)'(store_valid) + (IW+2)'(ready_q) + (IW+2)'(1);

    always_ff @(posedge clock or posedge reset_async) begin
        if (reset_async) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~reset & ({1'b0, queue_free_count} >= entries_needed);
        end
    end

    assign commit_ready = ready_q;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            weight_q <= 3'd4;
        end else if (config_accepted & mask_q[0]) begin
            weight_q <= {1'b0, data_q[1:0]} + 3'd1;
        end
    end

    assign weight        = weight_q;
    assign timeout_write = config_accepted & mask_q[1];
    assign timeout_value = data_q[15:8];

endmodule
