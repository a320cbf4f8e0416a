// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

module oatmeal_stb_scan_shift_tb;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam int  CHAINS      = 17;
    localparam real HALF_PERIOD = 5.0;
    localparam int  EXTRA_BITS  = 64;

    int  length [CHAINS];
    bit  invert [CHAINS];
    int  cycles;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic               clk_core = 1'b0;
    logic               clk_l2   = 1'b0;
    logic [CHAINS-1:0]  scan_in  = '0;
    logic [CHAINS-1:0]  scan_out;

    always #(HALF_PERIOD) clk_core = !clk_core;
    always #(HALF_PERIOD) clk_l2   = !clk_l2;

    oatmeal_stb dut (
        .clk_core       (clk_core),
        .rst_core_n     (1'b1),
        .clk_l2         (clk_l2),
        .rst_l2_n       (1'b1),
        .commit0_valid  (1'b0),
        .commit0_ready  (),
        .commit0_config (1'b0),
        .commit0_addr   (46'd0),
        .commit0_mask   (16'd0),
        .commit0_data   (128'd0),
        .commit1_valid  (1'b0),
        .commit1_ready  (),
        .commit1_config (1'b0),
        .commit1_addr   (46'd0),
        .commit1_mask   (16'd0),
        .commit1_data   (128'd0),
        .load0_valid    (1'b0),
        .load0_ready    (),
        .load0_thread   (1'b0),
        .load0_addr     (46'd0),
        .load0_mask     (16'd0),
        .load1_valid    (1'b0),
        .load1_ready    (),
        .load1_thread   (1'b0),
        .load1_addr     (46'd0),
        .load1_mask     (16'd0),
        .fwd0_valid     (),
        .fwd0_data      (),
        .fwd0_hit       (),
        .fwd0_replay    (),
        .fwd1_valid     (),
        .fwd1_data      (),
        .fwd1_hit       (),
        .fwd1_replay    (),
        .l1_valid       (),
        .l1_ready       (1'b0),
        .l1_thread      (),
        .l1_addr        (),
        .l1_mask        (),
        .l1_data        (),
        .l2_valid       (),
        .l2_last        (),
        .l2_addr        (),
        .l2_mask        (),
        .l2_data        (),
        .l2_credit      (1'b0),
        .scan_en        (1'b1),
        .scan_core_in   (scan_in[15:0]),
        .scan_core_out  (scan_out[15:0]),
        .scan_l2_in     (scan_in[16]),
        .scan_l2_out    (scan_out[16])
    );

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "no length for chain %0d", chain);
            end
            if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
                $fatal(1, "no polarity for chain %0d", chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        cycles = 2 * longest + EXTRA_BITS;
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // Every chain starts with 0011 0101 and goes on with its own xorshift
    // sequence, so a chain read in place of another does not match.
    localparam logic [7:0] PREFIX = 8'b0011_0101;

    int unsigned random_state [CHAINS];

    function automatic bit next_bit(input int chain, input int index);
        if (index < 8) begin
            return PREFIX[7 - index];
        end
        random_state[chain] ^= random_state[chain] << 13;
        random_state[chain] ^= random_state[chain] >> 17;
        random_state[chain] ^= random_state[chain] << 5;
        return random_state[chain][0];
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Inputs change and outputs are read on the falling edge, halfway
    // between the shift edges, with zero-delay cell models.
    bit sent [CHAINS][$];
    int checked    [CHAINS];
    int mismatches [CHAINS];
    int failed_chains = 0;

    initial begin
        logic expected;

        #0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            random_state[chain] = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
        end

        for (int index = 0; index < cycles; index++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (index >= length[chain]) begin
                    expected = sent[chain][index - length[chain]] ^ invert[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            $display("chain %0d: bit %0d of the pattern came out as %b, expected %b",
                                     chain, index - length[chain], scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                sent[chain].push_back(next_bit(chain, index));
                scan_in[chain] = sent[chain][index];
            end
        end

        // Summary
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  length %4d  %s  %4d bits checked  %4d wrong", chain, length[chain],
                     invert[chain] ? "inverting    " : "non-inverting", checked[chain], mismatches[chain]);
            if (mismatches[chain] > 0 || checked[chain] <= length[chain]) begin
                failed_chains++;
            end
        end
        if (failed_chains > 0) begin
            $error("%0d of %0d chains failed", failed_chains, CHAINS);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
