# ============================================================================
# grt_prepare.tcl    Routing capacity on M6
# ============================================================================

# The register files block M1 to M4, so every horizontal route across a
# macro row runs on M6, between the supply straps. The first global routes
# overflowed on M6 along both rows and at the channel mouths below the north
# row, with the grid 40% used overall. M6 keeps less in reserve than the
# platform's share, because its wires mostly pass straight over the rows.
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
