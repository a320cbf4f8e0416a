// ============================================================================
// oatmeal_stb_drain_path.sv    Drain data path and L1 write port
// ============================================================================

module oatmeal_stb_drain_path (
    input  logic          clock,
    input  logic          reset,

    // Drain reads of both queues
    input  logic          drain_read_thread0,
    input  logic          drain_read_thread1,
    input  logic [41:0]   drain_address_thread0,
    input  logic [41:0]   drain_address_thread1,
    input  logic [15:0]   drain_mask_thread0,
    input  logic [15:0]   drain_mask_thread1,
    input  logic [127:0]  drain_data_thread0,
    input  logic [127:0]  drain_data_thread1,
    input  logic [3:0]    combine_line,
    output logic          drain_space,

    // L1 write port
    output logic          l1_valid,
    input  logic          l1_ready,
    output logic          l1_thread,
    output logic [41:0]   l1_address,
    output logic [15:0]   l1_mask,
    output logic [127:0]  l1_data,
    output logic          release_thread0,
    output logic          release_thread1,

    // Combining write
    output logic          combine_write,
    output logic [3:0]    combine_write_line,
    output logic [1:0]    combine_write_chunk,
    output logic [15:0]   combine_write_mask,
    output logic [127:0]  combine_write_data
);

    // ------------------------------------------------------------------------
    // Macro data stage
    // ------------------------------------------------------------------------

    logic          stage_valid_q;
    logic          stage_thread_q;
    logic [41:0]   stage_address_q;
    logic [15:0]   stage_mask_q;
    logic [3:0]    stage_line_q;
    logic [127:0]  stage_data;
    logic          read_valid;

    assign read_valid = drain_read_thread0 | drain_read_thread1;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage_valid_q <= 1'b0;
        end else begin
            stage_valid_q <= read_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (read_valid) begin
            stage_thread_q  <= drain_read_thread1;
            stage_address_q <= drain_read_thread1 ? drain_address_thread1 : drain_address_thread0;
            stage_mask_q    <= drain_read_thread1 ? drain_mask_thread1 : drain_mask_thread0;
            stage_line_q    <= combine_line;
        end
    end

    assign stage_data = stage_thread_q ? drain_data_thread1 : drain_data_thread0;

    // ------------------------------------------------------------------------
    // Combining write
    // ------------------------------------------------------------------------

    assign combine_write       = stage_valid_q;
    assign combine_write_line  = stage_line_q;
    assign combine_write_chunk = stage_address_q[1:0];
    assign combine_write_mask  = stage_mask_q;
    assign combine_write_data  = stage_data;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic          permission_q;
    logic [1:0]    skid_count_q;
    logic          skid_read_q;
    logic          skid_write_q;
    logic          skid_thread_q  [2];
    logic [41:0]   skid_address_q [2];
    logic [15:0]   skid_mask_q    [2];
    logic [127:0]  skid_data_q    [2];
    logic          skid_empty;
    logic          present;
    logic          skid_pop;
    logic          skid_push;
    logic [2:0]    in_flight;

    // l1_ready in cycle n permits a store in cycle n+2; the pin sample has
    // no reset so that nothing sits between pin and flop
    always_ff @(posedge clock) begin
        permission_q <= l1_ready;
    end

    assign skid_empty = (skid_count_q == 2'd0);
    assign present    = permission_q & ~reset & (~skid_empty | stage_valid_q);
    assign skid_pop   = present & ~skid_empty;
    assign skid_push  = stage_valid_q & ~(present & skid_empty);

    always_ff @(posedge clock) begin
        if (reset) begin
            skid_count_q <= '0;
            skid_read_q  <= 1'b0;
            skid_write_q <= 1'b0;
        end else begin
            skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
            if (skid_pop) begin
                skid_read_q <= ~skid_read_q;
            end
            if (skid_push) begin
                skid_write_q <= ~skid_write_q;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (skid_push) begin
            skid_thread_q[skid_write_q]  <= stage_thread_q;
            skid_address_q[skid_write_q] <= stage_address_q;
            skid_mask_q[skid_write_q]    <= stage_mask_q;
            skid_data_q[skid_write_q]    <= stage_data;
        end
    end

    // Stores granted now must fit in the skid even if no permission follows
    assign in_flight   = 3'(skid_count_q) + 3'(stage_valid_q) + 3'(read_valid) - 3'(present);
    assign drain_space = (in_flight <= 3'd1);

    // ------------------------------------------------------------------------
    // L1 output
    // ------------------------------------------------------------------------

    logic          l1_valid_q;
    logic          l1_thread_q;
    logic [41:0]   l1_address_q;
    logic [15:0]   l1_mask_q;
    logic [127:0]  l1_data_q;
    logic          release0_q;
    logic          release1_q;

    always_ff @(posedge clock) begin
        if (reset) begin
            l1_valid_q <= 1'b0;
            release0_q <= 1'b0;
            release1_q <= 1'b0;
        end else begin
            l1_valid_q <= present;
            if (skid_empty) begin
                release0_q <= present & ~stage_thread_q;
                release1_q <= present & stage_thread_q;
            end else begin
                release0_q <= present & ~skid_thread_q[skid_read_q];
                release1_q <= present & skid_thread_q[skid_read_q];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (present) begin
            if (skid_empty) begin
                l1_thread_q  <= stage_thread_q;
                l1_address_q <= stage_address_q;
                l1_mask_q    <= stage_mask_q;
                l1_data_q    <= stage_data;
            end else begin
                l1_thread_q  <= skid_thread_q[skid_read_q];
                l1_address_q <= skid_address_q[skid_read_q];
                l1_mask_q    <= skid_mask_q[skid_read_q];
                l1_data_q    <= skid_data_q[skid_read_q];
            end
        end
    end

    assign l1_valid        = l1_valid_q;
    assign l1_thread       = l1_thread_q;
    assign l1_address      = l1_address_q;
    assign l1_mask         = l1_mask_q;
    assign l1_data         = l1_data_q;
    assign release_thread0 = release0_q;
    assign release_thread1 = release1_q;

endmodule
