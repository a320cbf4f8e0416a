// ============================================================================
// oatmeal_stb.sv    Store buffer and drain arbiter, top level
// ============================================================================

module oatmeal_stb #(
    parameter int SQ_DEPTH        = 64,
    parameter int L2_LINE_CREDITS = 4
) (
    // Clocks and resets
    input  logic           clk_core,
    input  logic           rst_core_n,
    input  logic           clk_l2,
    input  logic           rst_l2_n,

    // Commit, thread 0
    input  logic           commit0_valid,
    output logic           commit0_ready,
    input  logic           commit0_config,
    input  logic [45:0]    commit0_addr,
    input  logic [15:0]    commit0_mask,
    input  logic [127:0]   commit0_data,

    // Commit, thread 1
    input  logic           commit1_valid,
    output logic           commit1_ready,
    input  logic           commit1_config,
    input  logic [45:0]    commit1_addr,
    input  logic [15:0]    commit1_mask,
    input  logic [127:0]   commit1_data,

    // Load request, port 0
    input  logic           load0_valid,
    output logic           load0_ready,
    input  logic           load0_thread,
    input  logic [45:0]    load0_addr,
    input  logic [15:0]    load0_mask,

    // Load request, port 1
    input  logic           load1_valid,
    output logic           load1_ready,
    input  logic           load1_thread,
    input  logic [45:0]    load1_addr,
    input  logic [15:0]    load1_mask,

    // Forward response, port 0
    output logic           fwd0_valid,
    output logic [127:0]   fwd0_data,
    output logic [15:0]    fwd0_hit,
    output logic [1:0]     fwd0_replay,

    // Forward response, port 1
    output logic           fwd1_valid,
    output logic [127:0]   fwd1_data,
    output logic [15:0]    fwd1_hit,
    output logic [1:0]     fwd1_replay,

    // L1 write
    output logic           l1_valid,
    input  logic           l1_ready,
    output logic           l1_thread,
    output logic [45:4]    l1_addr,
    output logic [15:0]    l1_mask,
    output logic [127:0]   l1_data,

    // L2 link
    output logic           l2_valid,
    output logic           l2_last,
    output logic [45:6]    l2_addr,
    output logic [15:0]    l2_mask,
    output logic [127:0]   l2_data,
    input  logic           l2_credit,

    // Scan
    input  logic           scan_en,
    input  logic [15:0]    scan_core_in,
    output logic [15:0]    scan_core_out,
    input  logic           scan_l2_in,
    output logic           scan_l2_out
);

    // Scan outputs, driven once the chains are stitched
    assign scan_core_out = '0;
    assign scan_l2_out   = 1'b0;

endmodule
