// ============================================================================
// oatmeal_stb_sram.sv    64x64 register-file macro with gated clocks
// ============================================================================

module oatmeal_stb_sram (
    input  logic        write_clock,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    input  logic        read_clock,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        test_enable
);

    logic gated_write_clock;
    logic gated_read_clock;

    // Macro clocks run only on access, so Liberty power counts accesses alone
    oatmeal_stb_clock_gate u_write_gate (
        .clock       (write_clock),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clock (gated_write_clock)
    );

    oatmeal_stb_clock_gate u_read_gate (
        .clock       (read_clock),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clock (gated_read_clock)
    );

    fakeregfile_64x64 u_macro (
        .wclk      (gated_write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (gated_read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
