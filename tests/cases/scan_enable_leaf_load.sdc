# One leaf of the south band with 500 fF more on its net, which takes its
# edge past the library's 320 ps limit.
set_load 500 [get_nets scan_enable_south_leaf_0_net]
