// ============================================================================
// oatmeal_stb_crossing_fifo.sv    Line FIFO from clk_core to clk_l2
// ============================================================================

module oatmeal_stb_crossing_fifo (
    input  logic         clk_core,
    input  logic         clk_l2,
    input  logic         test_enable,
    input  logic         fifo_clear_core,
    input  logic         fifo_clear_l2,

    // Write side, clk_core
    input  logic         beat_write,
    input  logic [5:0]   beat_row,
    input  logic [127:0] beat_data,
    input  logic         header_write,
    input  logic [3:0]   header_slot,
    input  logic [45:6]  header_address,
    input  logic [63:0]  header_mask,
    input  logic         publish,
    output logic [4:0]   write_pointer,
    output logic [4:0]   read_pointer_seen,

    // Read side, clk_l2
    input  logic         read_enable,
    input  logic [5:0]   read_row,
    output logic [127:0] read_data,
    input  logic [3:0]   header_read_slot,
    input  logic [1:0]   header_read_beat,
    output logic [45:6]  header_read_address,
    output logic [15:0]  header_read_mask,
    input  logic         advance,
    output logic [4:0]   read_pointer,
    output logic [4:0]   write_pointer_seen
);

    localparam int SLOTS = 16;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Line data macros
    // ------------------------------------------------------------------------

    oatmeal_stb_sram u_ram_low (
        .write_clock   (clk_core),
        .write_enable  (beat_write),
        .write_address (beat_row),
        .write_data    (beat_data[63:0]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_l2),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_data[63:0]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_ram_high (
        .write_clock   (clk_core),
        .write_enable  (beat_write),
        .write_address (beat_row),
        .write_data    (beat_data[127:64]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_l2),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_data[127:64]),
        .test_enable   (test_enable)
    );

    // ------------------------------------------------------------------------
    // Slot headers
    // ------------------------------------------------------------------------

    // Written on clk_core and read on clk_l2 only while the slot is published.
    // No reset: a slot is never read before it has been written.
    logic [SLOTS-1:0][45:6] header_address_q;
    logic [SLOTS-1:0][63:0] header_mask_q;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_header
        logic header_clock;

        oatmeal_stb_clock_gate u_header_gate (
            .clock       (clk_core),
            .enable      (header_write && header_slot == slot),
            .test_enable (test_enable),
            .gated_clock (header_clock)
        );

        always_ff @(posedge header_clock) begin
            header_address_q[slot] <= header_address;
            header_mask_q[slot]    <= header_mask;
        end
    end

    assign header_read_address = header_address_q[header_read_slot];
    assign header_read_mask    = header_mask_q[header_read_slot][16 * header_read_beat +: 16];

    // ------------------------------------------------------------------------
    // Write pointer, clk_core
    // ------------------------------------------------------------------------

    // Pointers are kept in Gray code alone, so any start value is a legal
    // pointer. Only the joint clear touches them, never a domain reset.
    logic [4:0] write_pointer_gray_q;
    logic [4:0] read_pointer_gray_q;
    logic [4:0] read_pointer_gray_seen;
    logic [4:0] write_pointer_gray_seen;

    assign write_pointer = gray_to_binary(write_pointer_gray_q);

    always_ff @(posedge clk_core) begin
        if (fifo_clear_core) begin
            write_pointer_gray_q <= '0;
        end else if (publish) begin
            write_pointer_gray_q <= binary_to_gray(write_pointer + 5'd1);
        end
    end

    oatmeal_stb_sync #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_read_pointer_sync (
        .clock    (clk_core),
        .reset    (1'b0),
        .data_in  (read_pointer_gray_q),
        .data_out (read_pointer_gray_seen)
    );

    assign read_pointer_seen = gray_to_binary(read_pointer_gray_seen);

    // ------------------------------------------------------------------------
    // Read pointer, clk_l2
    // ------------------------------------------------------------------------

    assign read_pointer = gray_to_binary(read_pointer_gray_q);

    always_ff @(posedge clk_l2) begin
        if (fifo_clear_l2) begin
            read_pointer_gray_q <= '0;
        end else if (advance) begin
            read_pointer_gray_q <= binary_to_gray(read_pointer + 5'd1);
        end
    end

    oatmeal_stb_sync #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_write_pointer_sync (
        .clock    (clk_l2),
        .reset    (1'b0),
        .data_in  (write_pointer_gray_q),
        .data_out (write_pointer_gray_seen)
    );

    assign write_pointer_seen = gray_to_binary(write_pointer_gray_seen);

endmodule
