# REGIONS
# The stream data's port flops stay above their tiles with the data
# registers they feed. In the stream control region above the offset
# partition, 512 of them crowded the north band to 238% at global route.
set register_regions {
  {stream_control north u_offset 20.0 {u_feature_ingress.* u_weight_ingress.*} {*.fw_data* *.ww_data* *.port_data*}}
}

# POWER GRID
# In release 1.1 and 1.2 each channel's rails below the north band hung on
# the channel's one M5 strap, and the register tree's hub buffers on them set
# the top's drop (10.15 mV). An M5 pair 1.2 um inside each channel edge feeds
# them from both ends.
set pdn_channel_straps {M5 0.12 0.072 1.2}
