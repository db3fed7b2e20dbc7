# KEEP-OUTS AND TAPS
# Rows are cut around every macro by the halo, which keeps cells off the macro
# edges. Taps every 25 um stay inside the 30 um rule.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
