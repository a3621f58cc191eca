# taps and row ends; rows are cut around the macros with a halo, which is
# the keep-out for standard cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
