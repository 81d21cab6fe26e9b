# Lane global routing layers

# Hold back 10% of every routing layer
# Behind its clock gates the lane has 14% less area at the same 58% utilization, while the wires of its
# FIFO read multiplexer and qualifier compares stay as they were. With the platform's reserve of about
# a quarter, its global route ended with 396 gcell edges over their adjusted capacity, all with free
# tracks.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.10
}

# Keep hold buffers and leaf clock buffers one site apart, as after the tree
set_placement_padding -masters [get_lib_cells {BUFx2_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx12f_ASAP7_75t_L}] \
  -left 1 -right 1
