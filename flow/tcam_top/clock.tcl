# =============================================================================
# clock.tcl  Clock trees of the lookup block top
# =============================================================================

# Tree wires are priced on M5, where the tree is routed
set_wire_rc -clock -layer M5

# core_clk enters at the south edge and runs up the spine to the spine's
# registers and the four tile clock pins. The tile pins count with the
# insertion delay that the tile's timing view states, so the tiles' own
# registers are balanced against the spine's. reg_clk stays a small tree of
# the register port at the south end.
clock_tree_synthesis \
  -root_buf         $clock_root_buffer \
  -buf_list         $clock_buffers \
  -max_skew         $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_span
