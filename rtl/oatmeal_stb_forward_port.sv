// ============================================================================
// oatmeal_stb_forward_port.sv    Store-to-load forwarding pipeline of one port
// ============================================================================

module oatmeal_stb_forward_port #(
    parameter  int SQ_DEPTH = 64,
    localparam int IW       = $clog2(SQ_DEPTH)
) (
    input  logic                      clock,
    input  logic                      reset,
    input  logic                      reset_async,
    input  logic                      test_enable,

    // Load request
    input  logic                      load_valid,
    output logic                      load_ready,
    input  logic                      load_thread,
    input  logic [45:0]               load_address,
    input  logic [15:0]               load_mask,

    // Store queue, thread 0
    input  logic [SQ_DEPTH-1:0]       entry_live_thread0,
    input  logic [SQ_DEPTH-1:0][41:0] entry_address_thread0,
    input  logic [SQ_DEPTH-1:0][15:0] entry_mask_thread0,
    input  logic [IW-1:0]             tail_index_thread0,
    input  logic                      store_write_thread0,
    input  logic [IW-1:0]             store_write_index_thread0,
    input  logic [127:0]              store_write_data_thread0,

    // Store queue, thread 1
    input  logic [SQ_DEPTH-1:0]       entry_live_thread1,
    input  logic [SQ_DEPTH-1:0][41:0] entry_address_thread1,
    input  logic [SQ_DEPTH-1:0][15:0] entry_mask_thread1,
    input  logic [IW-1:0]             tail_index_thread1,
    input  logic                      store_write_thread1,
    input  logic [IW-1:0]             store_write_index_thread1,
    input  logic [127:0]              store_write_data_thread1,

    // Forward response
    output logic                      response_valid,
    output logic [127:0]              response_data,
    output logic [15:0]               response_hit,
    output logic [1:0]                response_replay
);

    localparam int GROUPS = SQ_DEPTH / 16;

    // ------------------------------------------------------------------------
    // Queue inputs by thread
    // ------------------------------------------------------------------------

    logic [1:0][SQ_DEPTH-1:0]       entry_live;
    logic [1:0][SQ_DEPTH-1:0][41:0] entry_address;
    logic [1:0][SQ_DEPTH-1:0][15:0] entry_mask;
    logic [1:0][IW-1:0]             tail_index;

    assign entry_live[0]    = entry_live_thread0;
    assign entry_live[1]    = entry_live_thread1;
    assign entry_address[0] = entry_address_thread0;
    assign entry_address[1] = entry_address_thread1;
    assign entry_mask[0]    = entry_mask_thread0;
    assign entry_mask[1]    = entry_mask_thread1;
    assign tail_index[0]    = tail_index_thread0;
    assign tail_index[1]    = tail_index_thread1;

    // ------------------------------------------------------------------------
    // Edge 1: handshake
    // ------------------------------------------------------------------------

    logic load_valid_q;
    logic ready_seen_q;
    logic request_valid;

    always_ff @(posedge clock or posedge reset_async) begin
        if (reset_async) begin
            load_ready <= 1'b0;
        end else begin
            load_ready <= ~reset;
        end
    end

    // The valid pin is taken raw and qualified after the register, to keep
    // the pin-to-flop path free of logic
    always_ff @(posedge clock) begin
        load_valid_q <= load_valid;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            ready_seen_q <= 1'b0;
        end else begin
            ready_seen_q <= load_ready;
        end
    end

    assign request_valid = load_valid_q & ready_seen_q;

    // ------------------------------------------------------------------------
    // Edges 1 and 2: compare groups
    // ------------------------------------------------------------------------

    logic [1:0][GROUPS-1:0]            group_request_thread;
    logic [1:0][GROUPS-1:0][15:0]      group_request_mask;
    logic [1:0][GROUPS-1:0][15:0][1:0] group_lane_hit;
    logic [1:0][GROUPS-1:0][15:0]      group_any_cover;

    for (genvar thread = 0; thread < 2; thread++) begin : g_thread
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            oatmeal_stb_forward_group #(
                .THREAD (thread[0])
            ) u_group (
                .clock          (clock),
                .test_enable    (test_enable),
                .load_thread    (load_thread),
                .load_address   (load_address[45:4]),
                .load_mask      (load_mask),
                .compare_enable (request_valid),
                .entry_live     (entry_live[thread][16*group +: 16]),
                .entry_address  (entry_address[thread][16*group +: 16]),
                .entry_mask     (entry_mask[thread][16*group +: 16]),
                .request_thread (group_request_thread[thread][group]),
                .request_mask   (group_request_mask[thread][group]),
                .lane_hit       (group_lane_hit[thread][group]),
                .any_cover      (group_any_cover[thread][group])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Edge 2: request and age split
    // ------------------------------------------------------------------------

    logic                     compare_valid_q;
    logic                     compare_thread_q;
    logic [15:0]              compare_mask_q;
    logic [1:0][SQ_DEPTH-1:0] below_tail;
    logic [1:0][SQ_DEPTH-1:0] compare_below_tail_q;
    logic                     compare_clock;

    always_ff @(posedge clock) begin
        if (reset) begin
            compare_valid_q <= 1'b0;
        end else begin
            compare_valid_q <= request_valid;
        end
    end

    oatmeal_stb_clock_gate u_compare_gate (
        .clock       (clock),
        .enable      (request_valid),
        .test_enable (test_enable),
        .gated_clock (compare_clock)
    );

    // Age split taken in the compare cycle, beside the hits it orders, which
    // also keeps the tail decode out of the pick stage
    always_comb begin
        for (int thread = 0; thread < 2; thread++) begin
            for (int entry = 0; entry < SQ_DEPTH; entry++) begin
                below_tail[thread][entry] = (entry < tail_index[thread]);
            end
        end
    end

    always_ff @(posedge compare_clock) begin
        compare_thread_q     <= group_request_thread[0][0];
        compare_mask_q       <= group_request_mask[0][0];
        compare_below_tail_q <= below_tail;
    end

    // ------------------------------------------------------------------------
    // Edge 3: youngest hit per thread and lane
    // ------------------------------------------------------------------------

    logic [1:0][1:0][SQ_DEPTH-1:0]      entry_hit;
    logic [1:0][1:0][SQ_DEPTH-1:0][7:0] entry_lane_mask;
    logic [1:0][1:0]                    pick_found;
    logic [1:0][1:0][IW-1:0]            pick_index;
    logic [1:0][1:0][7:0]               pick_mask;
    logic [15:0]                        any_cover;

    always_comb begin
        for (int thread = 0; thread < 2; thread++) begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int entry = 0; entry < SQ_DEPTH; entry++) begin
                    entry_hit[thread][lane][entry]       = group_lane_hit[thread][entry/16][entry%16][lane];
                    entry_lane_mask[thread][lane][entry] = entry_mask[thread][entry][8*lane +: 8];
                end
            end
        end
    end

    for (genvar thread = 0; thread < 2; thread++) begin : g_pick_thread
        for (genvar lane = 0; lane < 2; lane++) begin : g_pick_lane
            oatmeal_stb_forward_pick #(
                .SQ_DEPTH (SQ_DEPTH)
            ) u_pick (
                .entry_hit        (entry_hit[thread][lane]),
                .entry_lane_mask  (entry_lane_mask[thread][lane]),
                .entry_below_tail (compare_below_tail_q[thread]),
                .found            (pick_found[thread][lane]),
                .index            (pick_index[thread][lane]),
                .mask             (pick_mask[thread][lane])
            );
        end
    end

    always_comb begin
        any_cover = '0;
        for (int thread = 0; thread < 2; thread++) begin
            for (int group = 0; group < GROUPS; group++) begin
                any_cover = any_cover | group_any_cover[thread][group];
            end
        end
    end

    logic                    pick_valid_q;
    logic [1:0][1:0]         read_enable_q;
    logic [1:0][1:0][IW-1:0] read_index_q;
    logic [1:0][7:0]         picked_mask_q;
    logic [15:0]             any_cover_q;
    logic [15:0]             pick_request_mask_q;
    logic                    pick_thread_q;
    logic                    pick_clock;

    always_ff @(posedge clock) begin
        if (reset) begin
            pick_valid_q  <= 1'b0;
            read_enable_q <= '0;
        end else begin
            pick_valid_q  <= compare_valid_q;
            read_enable_q <= pick_found & {4{compare_valid_q}};
        end
    end

    oatmeal_stb_clock_gate u_pick_gate (
        .clock       (clock),
        .enable      (compare_valid_q),
        .test_enable (test_enable),
        .gated_clock (pick_clock)
    );

    // Only the load's thread has hits, so the unpicked thread's mask is zero
    always_ff @(posedge pick_clock) begin
        read_index_q        <= pick_index;
        picked_mask_q[0]    <= pick_mask[0][0] | pick_mask[1][0];
        picked_mask_q[1]    <= pick_mask[0][1] | pick_mask[1][1];
        any_cover_q         <= any_cover;
        pick_request_mask_q <= compare_mask_q;
        pick_thread_q       <= compare_thread_q;
    end

    // ------------------------------------------------------------------------
    // Edge 4: forwarding macros
    // ------------------------------------------------------------------------

    logic [1:0][1:0][63:0] read_data;

    oatmeal_stb_sram u_ram_thread0_lane0 (
        .write_clock   (clock),
        .write_enable  (store_write_thread0),
        .write_address (6'(store_write_index_thread0)),
        .write_data    (store_write_data_thread0[63:0]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (read_enable_q[0][0]),
        .read_address  (6'(read_index_q[0][0])),
        .read_data     (read_data[0][0]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_ram_thread0_lane1 (
        .write_clock   (clock),
        .write_enable  (store_write_thread0),
        .write_address (6'(store_write_index_thread0)),
        .write_data    (store_write_data_thread0[127:64]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (read_enable_q[0][1]),
        .read_address  (6'(read_index_q[0][1])),
        .read_data     (read_data[0][1]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_ram_thread1_lane0 (
        .write_clock   (clock),
        .write_enable  (store_write_thread1),
        .write_address (6'(store_write_index_thread1)),
        .write_data    (store_write_data_thread1[63:0]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (read_enable_q[1][0]),
        .read_address  (6'(read_index_q[1][0])),
        .read_data     (read_data[1][0]),
        .test_enable   (test_enable)
    );

    oatmeal_stb_sram u_ram_thread1_lane1 (
        .write_clock   (clock),
        .write_enable  (store_write_thread1),
        .write_address (6'(store_write_index_thread1)),
        .write_data    (store_write_data_thread1[127:64]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (read_enable_q[1][1]),
        .read_address  (6'(read_index_q[1][1])),
        .read_data     (read_data[1][1]),
        .test_enable   (test_enable)
    );

    // ------------------------------------------------------------------------
    // Edge 4: hits and replays
    // ------------------------------------------------------------------------

    logic [1:0]  lane_replay;
    logic [15:0] lane_hit;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            lane_replay[lane]     = |(any_cover_q[8*lane +: 8] & ~picked_mask_q[lane]);
            lane_hit[8*lane +: 8] = pick_request_mask_q[8*lane +: 8] & picked_mask_q[lane] & {8{~lane_replay[lane]}};
        end
    end

    logic        merge_valid_q;
    logic [1:0]  merge_read_q;
    logic        merge_thread_q;
    logic [15:0] merge_hit_q;
    logic [1:0]  merge_replay_q;
    logic        merge_clock;

    always_ff @(posedge clock) begin
        if (reset) begin
            merge_valid_q <= 1'b0;
            merge_read_q  <= '0;
        end else begin
            merge_valid_q <= pick_valid_q;
            merge_read_q  <= read_enable_q[0] | read_enable_q[1];
        end
    end

    oatmeal_stb_clock_gate u_merge_gate (
        .clock       (clock),
        .enable      (pick_valid_q),
        .test_enable (test_enable),
        .gated_clock (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
        merge_thread_q <= pick_thread_q;
        merge_hit_q    <= lane_hit;
        merge_replay_q <= lane_replay;
    end

    // ------------------------------------------------------------------------
    // Edge 5: response
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            response_valid  <= 1'b0;
            response_hit    <= '0;
            response_replay <= '0;
        end else begin
            response_valid  <= merge_valid_q;
            response_hit    <= merge_hit_q & {16{merge_valid_q}};
            response_replay <= merge_replay_q & {2{merge_valid_q}};
        end
    end

    // Data lanes load only after a macro read, so they never take an unread row
    for (genvar lane = 0; lane < 2; lane++) begin : g_response_lane
        logic data_clock;

        oatmeal_stb_clock_gate u_data_gate (
            .clock       (clock),
            .enable      (merge_read_q[lane]),
            .test_enable (test_enable),
            .gated_clock (data_clock)
        );

        logic [63:0] data_q;

        always_ff @(posedge data_clock) begin
            data_q <= merge_thread_q ? read_data[1][lane] : read_data[0][lane];
        end

        assign response_data[64*lane +: 64] = data_q;
    end

endmodule
