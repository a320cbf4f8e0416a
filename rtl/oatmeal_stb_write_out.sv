// ============================================================================
// oatmeal_stb_write_out.sv    Closed combining lines into the crossing FIFO
// ============================================================================

module oatmeal_stb_write_out (
    input  logic         clock,
    input  logic         reset,

    // Combining buffer
    input  logic         line_ready,
    input  logic [3:0]   line_entry,
    input  logic [45:6]  line_address,
    input  logic [63:0]  line_mask,
    output logic         read_enable,
    output logic [5:0]   read_row,
    input  logic [127:0] read_data,
    output logic         line_done,

    // Crossing FIFO
    input  logic [4:0]   write_pointer,
    input  logic [4:0]   read_pointer_seen,
    output logic         beat_write,
    output logic [5:0]   beat_row,
    output logic [127:0] beat_data,
    output logic         header_write,
    output logic [3:0]   header_slot,
    output logic [45:6]  header_address,
    output logic [63:0]  header_mask,
    output logic         publish
);

    logic               accept;
    logic               room_q;
    logic [4:0]         next_pointer_q;
    logic               reading_q;
    logic [1:0]         read_beat_q;
    logic [3:0]         read_entry_q;
    logic [3:0]         read_slot_q;
    logic               header_write_q;
    logic [45:6]        line_address_q;
    logic [63:0]        line_mask_q;
    logic               fetch_valid_q;
    logic [5:0]         fetch_row_q;
    logic               beat_write_q;
    logic [5:0]         beat_row_q;
    logic [127:0]       beat_data_q;
    logic               publish_q;

    // Line start
    // The next pointer runs ahead of the write pointer by the lines not yet
    // published, because a second line is read while the first one's last
    // beats are still being written. It reloads from the write pointer in
    // reset, so a line cut short leaves no gap.
    always_ff @(posedge clock) begin
        if (reset) begin
            next_pointer_q <= write_pointer;
        end else if (accept) begin
            next_pointer_q <= next_pointer_q + 5'd1;
        end
    end

    // The room test is registered, so it sees a slot freed by the L2 side one
    // cycle late, which is safe. It also lags an accept by a cycle, which is
    // covered by the four read cycles before the next accept.
    always_ff @(posedge clock) begin
        room_q <= next_pointer_q - read_pointer_seen < 5'd16;
    end

    assign accept = line_ready && !reading_q && room_q;

    always_ff @(posedge clock) begin
        if (accept) begin
            read_entry_q   <= line_entry;
            read_slot_q    <= next_pointer_q[3:0];
            line_address_q <= line_address;
            line_mask_q    <= line_mask;
        end
    end

    // Row reads, one per cycle
    always_ff @(posedge clock) begin
        if (reset) begin
            reading_q      <= 1'b0;
            read_beat_q    <= '0;
            header_write_q <= 1'b0;
        end else begin
            header_write_q <= accept;
            if (accept) begin
                reading_q   <= 1'b1;
                read_beat_q <= '0;
            end else if (reading_q) begin
                reading_q   <= read_beat_q != 2'd3;
                read_beat_q <= read_beat_q + 2'd1;
            end
        end
    end

    assign read_enable = reading_q;
    assign read_row    = {read_entry_q, read_beat_q};
    assign line_done   = reading_q && read_beat_q == 2'd3;

    // Beat write, the cycle after the row data appears
    always_ff @(posedge clock) begin
        if (reset) begin
            fetch_valid_q <= 1'b0;
            beat_write_q  <= 1'b0;
            publish_q     <= 1'b0;
        end else begin
            fetch_valid_q <= reading_q;
            beat_write_q  <= fetch_valid_q;
            publish_q     <= beat_write_q && beat_row_q[1:0] == 2'd3;
        end
    end

    always_ff @(posedge clock) begin
        fetch_row_q <= {read_slot_q, read_beat_q};
        if (fetch_valid_q) begin
            beat_row_q  <= fetch_row_q;
            beat_data_q <= read_data;
        end
    end

    assign beat_write     = beat_write_q;
    assign beat_row       = beat_row_q;
    assign beat_data      = beat_data_q;
    assign header_write   = header_write_q;
    assign header_slot    = read_slot_q;
    assign header_address = line_address_q;
    assign header_mask    = line_mask_q;

    // A line not yet published when the reset arrives is dropped
    assign publish        = publish_q && !reset;

endmodule
