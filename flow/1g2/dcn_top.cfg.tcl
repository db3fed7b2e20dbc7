# REGIONS
# The stream data's port flops stay above their tiles with the data
# registers they feed. In the stream control region above the offset
# partition, 512 of them crowded the north band to 238% at global route.
set register_regions {
  {stream_control north u_offset 20.0 {u_feature_ingress.* u_weight_ingress.*} {*.fw_data* *.ww_data* *.port_data*}}
}

# POWER GRID
# The channel rails stay fed as in release 1.2. With an M5 strap pair inside
# each channel edge over the channel's whole height (pdn_channel_straps M5
# 0.12 0.072 1.2), the channel mouth west of the offset partition reached
# 120% at global route and the detailed route took nets of the weight ingress
# 170 um down the channel and back (-183.8 ps at SS).

# SPARES
# A spare flop takes the free-running leaf whose driver is nearest, not the
# leaf of its chain neighbour.
set spare_nearest_leaf 1

# CLOCK TREE
# The branch and register-tree delay cells change flavour on the final
# routes until the level means lie within 5 ps at SS and FF, half the
# bound, with each partition's mean taken as much earlier as sign-off reads
# it.
set balance_swap_steps 24
set balance_swap_target {slow 5.0 fast 5.0}
set balance_swap_view_offset {slow 3.0 fast 1.6}
