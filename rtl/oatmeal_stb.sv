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

    localparam int IW = $clog2(SQ_DEPTH);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_async;
    logic core_reset_sync;
    logic l2_reset_async;
    logic l2_reset_sync;
    logic core_reset;
    logic l2_reset;
    logic fifo_clear_core;
    logic fifo_clear_l2;

    oatmeal_stb_reset_sync u_core_reset (
        .clock       (clk_core),
        .reset_pin_n (rst_core_n),
        .reset_async (core_reset_async),
        .reset_sync  (core_reset_sync)
    );

    oatmeal_stb_reset_sync u_l2_reset (
        .clock       (clk_l2),
        .reset_pin_n (rst_l2_n),
        .reset_async (l2_reset_async),
        .reset_sync  (l2_reset_sync)
    );

    oatmeal_stb_reset_control u_reset_control (
        .clk_core        (clk_core),
        .clk_l2          (clk_l2),
        .core_reset_sync (core_reset_sync),
        .l2_reset_sync   (l2_reset_sync),
        .core_reset      (core_reset),
        .l2_reset        (l2_reset),
        .fifo_clear_core (fifo_clear_core),
        .fifo_clear_l2   (fifo_clear_l2)
    );

    // ------------------------------------------------------------------------
    // Commit ports and store queues
    // ------------------------------------------------------------------------

    logic [IW:0] free_count_thread0;
    logic store_valid_thread0;
    logic [41:0] store_address_thread0;
    logic [15:0] store_mask_thread0;
    logic [127:0] store_data_thread0;
    logic [2:0] weight_thread0;
    logic timeout_write_thread0;
    logic [7:0] timeout_value_thread0;
    logic grant_thread0;
    logic [IW-1:0] grant_index_thread0;
    logic [IW:0] ungranted_count_thread0;
    logic head_flag_thread0;
    logic head_view_valid_thread0;
    logic next_view_valid_thread0;
    logic [41:0] head_address_thread0;
    logic [15:0] head_mask_thread0;
    logic [41:0] next_address_thread0;
    logic [39:0] store_line_thread0;
    logic [39:0] incoming_line_thread0;
    logic [IW-1:0] last_index_thread0;
    logic head_bypass_thread0;
    logic next_bypass_thread0;
    logic drain_read_thread0;
    logic [41:0] drain_address_thread0;
    logic [15:0] drain_mask_thread0;
    logic [127:0] drain_data_thread0;
    logic release_store_thread0;
    logic [SQ_DEPTH-1:0] entry_live_thread0;
    logic [SQ_DEPTH-1:0][41:0] entry_address_thread0;
    logic [SQ_DEPTH-1:0][15:0] entry_mask_thread0;
    logic [IW-1:0] tail_index_thread0;
    logic store_write_thread0;
    logic [IW-1:0] store_write_index_thread0;
    logic [127:0] store_write_data_thread0;
    logic room_idle_thread0;
    logic room_own_grant_thread0;
    logic room_other_grant_thread0;
    logic drainable_thread0;

    logic [IW:0] free_count_thread1;
    logic store_valid_thread1;
    logic [41:0] store_address_thread1;
    logic [15:0] store_mask_thread1;
    logic [127:0] store_data_thread1;
    logic [2:0] weight_thread1;
    logic timeout_write_thread1;
    logic [7:0] timeout_value_thread1;
    logic grant_thread1;
    logic [IW-1:0] grant_index_thread1;
    logic [IW:0] ungranted_count_thread1;
    logic head_flag_thread1;
    logic head_view_valid_thread1;
    logic next_view_valid_thread1;
    logic [41:0] head_address_thread1;
    logic [15:0] head_mask_thread1;
    logic [41:0] next_address_thread1;
    logic [39:0] store_line_thread1;
    logic [39:0] incoming_line_thread1;
    logic [IW-1:0] last_index_thread1;
    logic head_bypass_thread1;
    logic next_bypass_thread1;
    logic drain_read_thread1;
    logic [41:0] drain_address_thread1;
    logic [15:0] drain_mask_thread1;
    logic [127:0] drain_data_thread1;
    logic release_store_thread1;
    logic [SQ_DEPTH-1:0] entry_live_thread1;
    logic [SQ_DEPTH-1:0][41:0] entry_address_thread1;
    logic [SQ_DEPTH-1:0][15:0] entry_mask_thread1;
    logic [IW-1:0] tail_index_thread1;
    logic store_write_thread1;
    logic [IW-1:0] store_write_index_thread1;
    logic [127:0] store_write_data_thread1;
    logic room_idle_thread1;
    logic room_own_grant_thread1;
    logic room_other_grant_thread1;
    logic drainable_thread1;

    oatmeal_stb_commit_port #(.SQ_DEPTH(SQ_DEPTH)) u_commit0 (
        .clock            (clk_core),
        .reset            (core_reset),
        .reset_async      (core_reset_async),
        .commit_valid     (commit0_valid),
        .commit_ready     (commit0_ready),
        .commit_config    (commit0_config),
        .commit_address   (commit0_addr),
        .commit_mask      (commit0_mask),
        .commit_data      (commit0_data),
        .queue_free_count (free_count_thread0),
        .store_valid      (store_valid_thread0),
        .store_address    (store_address_thread0),
        .store_mask       (store_mask_thread0),
        .store_data       (store_data_thread0),
        .store_line       (store_line_thread0),
        .weight           (weight_thread0),
        .timeout_write    (timeout_write_thread0),
        .timeout_value    (timeout_value_thread0)
    );

    oatmeal_stb_commit_port #(.SQ_DEPTH(SQ_DEPTH)) u_commit1 (
        .clock            (clk_core),
        .reset            (core_reset),
        .reset_async      (core_reset_async),
        .commit_valid     (commit1_valid),
        .commit_ready     (commit1_ready),
        .commit_config    (commit1_config),
        .commit_address   (commit1_addr),
        .commit_mask      (commit1_mask),
        .commit_data      (commit1_data),
        .queue_free_count (free_count_thread1),
        .store_valid      (store_valid_thread1),
        .store_address    (store_address_thread1),
        .store_mask       (store_mask_thread1),
        .store_data       (store_data_thread1),
        .store_line       (store_line_thread1),
        .weight           (weight_thread1),
        .timeout_write    (timeout_write_thread1),
        .timeout_value    (timeout_value_thread1)
    );

    oatmeal_stb_store_queue #(.SQ_DEPTH(SQ_DEPTH), .THREAD(0)) u_queue0 (
        .clock                 (clk_core),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .store_valid           (store_valid_thread0),
        .store_address         (store_address_thread0),
        .store_mask            (store_mask_thread0),
        .store_data            (store_data_thread0),
        .store_line            (store_line_thread0),
        .free_count            (free_count_thread0),
        .grant                 (grant_thread0),
        .grant_index           (grant_index_thread0),
        .ungranted_count       (ungranted_count_thread0),
        .head_flag             (head_flag_thread0),
        .head_view_valid       (head_view_valid_thread0),
        .next_view_valid       (next_view_valid_thread0),
        .other_grant           (grant_thread1),
        .other_grant_index     (grant_index_thread1),
        .other_store_write     (store_write_thread1),
        .other_tail_index      (tail_index_thread1),
        .other_last_index      (last_index_thread1),
        .other_ungranted_count (ungranted_count_thread1),
        .head_address          (head_address_thread0),
        .head_mask             (head_mask_thread0),
        .next_address          (next_address_thread0),
        .incoming_line         (incoming_line_thread0),
        .head_bypass           (head_bypass_thread0),
        .next_bypass           (next_bypass_thread0),
        .drain_read            (drain_read_thread0),
        .drain_address         (drain_address_thread0),
        .drain_mask            (drain_mask_thread0),
        .drain_data            (drain_data_thread0),
        .release_store         (release_store_thread0),
        .entry_live            (entry_live_thread0),
        .entry_address         (entry_address_thread0),
        .entry_mask            (entry_mask_thread0),
        .tail_index            (tail_index_thread0),
        .last_index            (last_index_thread0),
        .store_write           (store_write_thread0),
        .store_write_index     (store_write_index_thread0),
        .store_write_data      (store_write_data_thread0)
    );

    oatmeal_stb_store_queue #(.SQ_DEPTH(SQ_DEPTH), .THREAD(1)) u_queue1 (
        .clock                 (clk_core),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .store_valid           (store_valid_thread1),
        .store_address         (store_address_thread1),
        .store_mask            (store_mask_thread1),
        .store_data            (store_data_thread1),
        .store_line            (store_line_thread1),
        .free_count            (free_count_thread1),
        .grant                 (grant_thread1),
        .grant_index           (grant_index_thread1),
        .ungranted_count       (ungranted_count_thread1),
        .head_flag             (head_flag_thread1),
        .head_view_valid       (head_view_valid_thread1),
        .next_view_valid       (next_view_valid_thread1),
        .other_grant           (grant_thread0),
        .other_grant_index     (grant_index_thread0),
        .other_store_write     (store_write_thread0),
        .other_tail_index      (tail_index_thread0),
        .other_last_index      (last_index_thread0),
        .other_ungranted_count (ungranted_count_thread0),
        .head_address          (head_address_thread1),
        .head_mask             (head_mask_thread1),
        .next_address          (next_address_thread1),
        .incoming_line         (incoming_line_thread1),
        .head_bypass           (head_bypass_thread1),
        .next_bypass           (next_bypass_thread1),
        .drain_read            (drain_read_thread1),
        .drain_address         (drain_address_thread1),
        .drain_mask            (drain_mask_thread1),
        .drain_data            (drain_data_thread1),
        .release_store         (release_store_thread1),
        .entry_live            (entry_live_thread1),
        .entry_address         (entry_address_thread1),
        .entry_mask            (entry_mask_thread1),
        .tail_index            (tail_index_thread1),
        .last_index            (last_index_thread1),
        .store_write           (store_write_thread1),
        .store_write_index     (store_write_index_thread1),
        .store_write_data      (store_write_data_thread1)
    );

    // ------------------------------------------------------------------------
    // Forwarding ports
    // ------------------------------------------------------------------------

    oatmeal_stb_forward_port #(.SQ_DEPTH(SQ_DEPTH)) u_forward0 (
        .clock                     (clk_core),
        .reset                     (core_reset),
        .reset_async               (core_reset_async),
        .test_enable               (scan_en),
        .load_valid                (load0_valid),
        .load_ready                (load0_ready),
        .load_thread               (load0_thread),
        .load_address              (load0_addr),
        .load_mask                 (load0_mask),
        .entry_live_thread0        (entry_live_thread0),
        .entry_address_thread0     (entry_address_thread0),
        .entry_mask_thread0        (entry_mask_thread0),
        .tail_index_thread0        (tail_index_thread0),
        .store_write_thread0       (store_write_thread0),
        .store_write_index_thread0 (store_write_index_thread0),
        .store_write_data_thread0  (store_write_data_thread0),
        .entry_live_thread1        (entry_live_thread1),
        .entry_address_thread1     (entry_address_thread1),
        .entry_mask_thread1        (entry_mask_thread1),
        .tail_index_thread1        (tail_index_thread1),
        .store_write_thread1       (store_write_thread1),
        .store_write_index_thread1 (store_write_index_thread1),
        .store_write_data_thread1  (store_write_data_thread1),
        .response_valid            (fwd0_valid),
        .response_data             (fwd0_data),
        .response_hit              (fwd0_hit),
        .response_replay           (fwd0_replay)
    );

    oatmeal_stb_forward_port #(.SQ_DEPTH(SQ_DEPTH)) u_forward1 (
        .clock                     (clk_core),
        .reset                     (core_reset),
        .reset_async               (core_reset_async),
        .test_enable               (scan_en),
        .load_valid                (load1_valid),
        .load_ready                (load1_ready),
        .load_thread               (load1_thread),
        .load_address              (load1_addr),
        .load_mask                 (load1_mask),
        .entry_live_thread0        (entry_live_thread0),
        .entry_address_thread0     (entry_address_thread0),
        .entry_mask_thread0        (entry_mask_thread0),
        .tail_index_thread0        (tail_index_thread0),
        .store_write_thread0       (store_write_thread0),
        .store_write_index_thread0 (store_write_index_thread0),
        .store_write_data_thread0  (store_write_data_thread0),
        .entry_live_thread1        (entry_live_thread1),
        .entry_address_thread1     (entry_address_thread1),
        .entry_mask_thread1        (entry_mask_thread1),
        .tail_index_thread1        (tail_index_thread1),
        .store_write_thread1       (store_write_thread1),
        .store_write_index_thread1 (store_write_index_thread1),
        .store_write_data_thread1  (store_write_data_thread1),
        .response_valid            (fwd1_valid),
        .response_data             (fwd1_data),
        .response_hit              (fwd1_hit),
        .response_replay           (fwd1_replay)
    );

    // ------------------------------------------------------------------------
    // Drain arbiter, drain path and write combining
    // ------------------------------------------------------------------------

    logic          drain_space;
    logic [3:0]    grant_line;
    logic          combine_write;
    logic [3:0]    combine_write_line;
    logic [1:0]    combine_write_chunk;
    logic [15:0]   combine_write_mask;
    logic [127:0]  combine_write_data;
    logic          line_ready;
    logic [3:0]    line_entry;
    logic [45:6]   line_address;
    logic [63:0]   line_mask;
    logic          combine_read_enable;
    logic [5:0]    combine_read_row;
    logic [127:0]  combine_read_data;
    logic          line_done;

    oatmeal_stb_drain_arbiter u_arbiter (
        .clock                    (clk_core),
        .reset                    (core_reset),
        .weight_thread0           (weight_thread0),
        .weight_thread1           (weight_thread1),
        .head_flag_thread0        (head_flag_thread0),
        .head_flag_thread1        (head_flag_thread1),
        .head_view_valid_thread0  (head_view_valid_thread0),
        .head_view_valid_thread1  (head_view_valid_thread1),
        .next_view_valid_thread0  (next_view_valid_thread0),
        .next_view_valid_thread1  (next_view_valid_thread1),
        .room_idle_thread0        (room_idle_thread0),
        .room_idle_thread1        (room_idle_thread1),
        .room_own_grant_thread0   (room_own_grant_thread0),
        .room_own_grant_thread1   (room_own_grant_thread1),
        .room_other_grant_thread0 (room_other_grant_thread0),
        .room_other_grant_thread1 (room_other_grant_thread1),
        .drain_space              (drain_space),
        .grant_thread0            (grant_thread0),
        .grant_thread1            (grant_thread1),
        .drainable_thread0        (drainable_thread0),
        .drainable_thread1        (drainable_thread1)
    );

    oatmeal_stb_drain_path u_drain (
        .clock                 (clk_core),
        .reset                 (core_reset),
        .drain_read_thread0    (drain_read_thread0),
        .drain_read_thread1    (drain_read_thread1),
        .drain_address_thread0 (drain_address_thread0),
        .drain_address_thread1 (drain_address_thread1),
        .drain_mask_thread0    (drain_mask_thread0),
        .drain_mask_thread1    (drain_mask_thread1),
        .drain_data_thread0    (drain_data_thread0),
        .drain_data_thread1    (drain_data_thread1),
        .combine_line          (grant_line),
        .drain_space           (drain_space),
        .l1_valid              (l1_valid),
        .l1_ready              (l1_ready),
        .l1_thread             (l1_thread),
        .l1_address            (l1_addr),
        .l1_mask               (l1_mask),
        .l1_data               (l1_data),
        .release_thread0       (release_store_thread0),
        .release_thread1       (release_store_thread1),
        .combine_write         (combine_write),
        .combine_write_line    (combine_write_line),
        .combine_write_chunk   (combine_write_chunk),
        .combine_write_mask    (combine_write_mask),
        .combine_write_data    (combine_write_data)
    );

    oatmeal_stb_combine_buffer u_combine (
        .clock                    (clk_core),
        .reset                    (core_reset),
        .test_enable              (scan_en),
        .timeout_write_thread0    (timeout_write_thread0),
        .timeout_write_thread1    (timeout_write_thread1),
        .timeout_value_thread0    (timeout_value_thread0),
        .timeout_value_thread1    (timeout_value_thread1),
        .grant_thread0            (grant_thread0),
        .grant_thread1            (grant_thread1),
        .head_address_thread0     (head_address_thread0),
        .head_address_thread1     (head_address_thread1),
        .head_mask_thread0        (head_mask_thread0),
        .head_mask_thread1        (head_mask_thread1),
        .next_address_thread0     (next_address_thread0),
        .next_address_thread1     (next_address_thread1),
        .incoming_line_thread0    (incoming_line_thread0),
        .incoming_line_thread1    (incoming_line_thread1),
        .head_bypass_thread0      (head_bypass_thread0),
        .head_bypass_thread1      (head_bypass_thread1),
        .next_bypass_thread0      (next_bypass_thread0),
        .next_bypass_thread1      (next_bypass_thread1),
        .room_idle_thread0        (room_idle_thread0),
        .room_idle_thread1        (room_idle_thread1),
        .room_own_grant_thread0   (room_own_grant_thread0),
        .room_own_grant_thread1   (room_own_grant_thread1),
        .room_other_grant_thread0 (room_other_grant_thread0),
        .room_other_grant_thread1 (room_other_grant_thread1),
        .grant_line               (grant_line),
        .combine_write            (combine_write),
        .combine_write_line       (combine_write_line),
        .combine_write_chunk      (combine_write_chunk),
        .combine_write_mask       (combine_write_mask),
        .combine_write_data       (combine_write_data),
        .line_ready               (line_ready),
        .line_entry               (line_entry),
        .line_address             (line_address),
        .line_mask                (line_mask),
        .read_enable              (combine_read_enable),
        .read_row                 (combine_read_row),
        .read_data                (combine_read_data),
        .line_done                (line_done)
    );

    // ------------------------------------------------------------------------
    // Write-out, crossing FIFO and L2 link
    // ------------------------------------------------------------------------

    logic          beat_write;
    logic [5:0]    beat_row;
    logic [127:0]  beat_data;
    logic          header_write;
    logic [3:0]    header_slot;
    logic [45:6]   header_address;
    logic [63:0]   header_mask;
    logic          publish;
    logic [4:0]    write_pointer;
    logic [4:0]    read_pointer_seen;
    logic          fifo_read_enable;
    logic [5:0]    fifo_read_row;
    logic [127:0]  fifo_read_data;
    logic [3:0]    header_read_slot;
    logic [1:0]    header_read_beat;
    logic [45:6]   header_read_address;
    logic [15:0]   header_read_mask;
    logic          advance;
    logic [4:0]    read_pointer;
    logic [4:0]    write_pointer_seen;

    oatmeal_stb_write_out u_write_out (
        .clock             (clk_core),
        .reset             (core_reset),
        .line_ready        (line_ready),
        .line_entry        (line_entry),
        .line_address      (line_address),
        .line_mask         (line_mask),
        .read_enable       (combine_read_enable),
        .read_row          (combine_read_row),
        .read_data         (combine_read_data),
        .line_done         (line_done),
        .write_pointer     (write_pointer),
        .read_pointer_seen (read_pointer_seen),
        .beat_write        (beat_write),
        .beat_row          (beat_row),
        .beat_data         (beat_data),
        .header_write      (header_write),
        .header_slot       (header_slot),
        .header_address    (header_address),
        .header_mask       (header_mask),
        .publish           (publish)
    );

    oatmeal_stb_crossing_fifo u_fifo (
        .clk_core            (clk_core),
        .clk_l2              (clk_l2),
        .test_enable         (scan_en),
        .fifo_clear_core     (fifo_clear_core),
        .fifo_clear_l2       (fifo_clear_l2),
        .beat_write          (beat_write),
        .beat_row            (beat_row),
        .beat_data           (beat_data),
        .header_write        (header_write),
        .header_slot         (header_slot),
        .header_address      (header_address),
        .header_mask         (header_mask),
        .publish             (publish),
        .write_pointer       (write_pointer),
        .read_pointer_seen   (read_pointer_seen),
        .read_enable         (fifo_read_enable),
        .read_row            (fifo_read_row),
        .header_read_slot    (header_read_slot),
        .header_read_beat    (header_read_beat),
        .advance             (advance),
        .read_data           (fifo_read_data),
        .header_read_address (header_read_address),
        .header_read_mask    (header_read_mask),
        .read_pointer        (read_pointer),
        .write_pointer_seen  (write_pointer_seen)
    );

    oatmeal_stb_l2_link #(.L2_LINE_CREDITS(L2_LINE_CREDITS)) u_l2_link (
        .clock               (clk_l2),
        .reset               (l2_reset),
        .l2_valid            (l2_valid),
        .l2_last             (l2_last),
        .l2_addr             (l2_addr),
        .l2_mask             (l2_mask),
        .l2_data             (l2_data),
        .l2_credit           (l2_credit),
        .read_pointer        (read_pointer),
        .write_pointer_seen  (write_pointer_seen),
        .read_data           (fifo_read_data),
        .header_read_address (header_read_address),
        .header_read_mask    (header_read_mask),
        .read_enable         (fifo_read_enable),
        .read_row            (fifo_read_row),
        .header_read_slot    (header_read_slot),
        .header_read_beat    (header_read_beat),
        .advance             (advance)
    );

    // ------------------------------------------------------------------------
    // Scan outputs, driven once the chains are stitched
    // ------------------------------------------------------------------------

    assign scan_core_out = '0;
    assign scan_l2_out   = 1'b0;

endmodule
