// ============================================================================
// oatmeal_stb_sync.sv    Two-flop synchronizer
// ============================================================================

module oatmeal_stb_sync #(
    parameter int          WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clock,
    input  logic             reset,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage1_q <= RESET_VALUE;
            stage2_q <= RESET_VALUE;
        end else begin
            stage1_q <= data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
