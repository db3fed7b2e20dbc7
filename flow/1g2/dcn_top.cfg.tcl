# REGIONS
# The stream data's port flops stay above their tiles with the data
# registers they feed. In the stream control region above the offset
# partition, 512 of them crowded the north band to 238% at global route.
set register_regions {
  {stream_control north u_offset 20.0 {u_feature_ingress.* u_weight_ingress.*} {*.fw_data* *.ww_data* *.port_data*}}
}
