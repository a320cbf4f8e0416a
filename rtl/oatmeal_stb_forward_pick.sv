// ============================================================================
// oatmeal_stb_forward_pick.sv    Youngest hit entry of one thread and lane
// ============================================================================

module oatmeal_stb_forward_pick #(
    parameter  int SQ_DEPTH = 64,
    localparam int IW       = $clog2(SQ_DEPTH)
) (
    input  logic [SQ_DEPTH-1:0]      entry_hit,
    input  logic [SQ_DEPTH-1:0][7:0] entry_lane_mask,
    input  logic [SQ_DEPTH-1:0]      entry_below_tail,
    output logic                     found,
    output logic [IW-1:0]            index,
    output logic [7:0]               mask
);

    // ------------------------------------------------------------------------
    // Order by age
    // ------------------------------------------------------------------------

    // Hits below the tail go in the upper half, so the highest set position is
    // the youngest entry counting back from the tail without a rotator
    logic [2*SQ_DEPTH-1:0] ordered_hit;

    always_comb begin
        for (int entry = 0; entry < SQ_DEPTH; entry++) begin
            ordered_hit[SQ_DEPTH+entry] = entry_hit[entry] & entry_below_tail[entry];
            ordered_hit[entry]          = entry_hit[entry] & ~entry_below_tail[entry];
        end
    end

    // ------------------------------------------------------------------------
    // Priority tree
    // ------------------------------------------------------------------------

    logic          node_found [2*SQ_DEPTH];
    logic [IW-1:0] node_index [2*SQ_DEPTH];
    logic [7:0]    node_mask  [2*SQ_DEPTH];

    always_comb begin
        for (int position = 0; position < 2 * SQ_DEPTH; position++) begin
            node_found[position] = ordered_hit[position];
            node_index[position] = IW'(position);
            node_mask[position]  = entry_lane_mask[position % SQ_DEPTH];
        end

        // Each level halves the nodes in place, the higher position winning
        for (int level = 0; level <= IW; level++) begin
            for (int node = 0; node < SQ_DEPTH; node++) begin
                if (node < (SQ_DEPTH >> level)) begin
                    if (node_found[2*node+1]) begin
                        node_found[node] = 1'b1;
                        node_index[node] = node_index[2*node+1];
                        node_mask[node]  = node_mask[2*node+1];
                    end else begin
                        node_found[node] = node_found[2*node];
                        node_index[node] = node_index[2*node];
                        node_mask[node]  = node_mask[2*node];
                    end
                end
            end
        end
    end

    assign found = node_found[0];
    assign index = node_index[0];
    assign mask  = node_mask[0] & {8{node_found[0]}};

endmodule
