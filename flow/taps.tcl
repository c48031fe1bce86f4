# Taps

source flow/common.tcl
open_stage 4_pdn

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

save_stage 5_taps
