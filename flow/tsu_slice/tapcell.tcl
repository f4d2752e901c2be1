# Taps and end caps
# Row pieces under 4 um, left in the 2 um gaps beside the SRAMs, are dropped
# so that no cell lands in a sliver that the channels cannot reach.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.0 \
    -halo_width_y 1.0 \
    -row_min_width 4.0
