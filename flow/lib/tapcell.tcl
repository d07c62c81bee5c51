# Well taps and end caps
source flow/lib/common.tcl
load_design 2_2_floorplan

# Rows are cut back from the macros by the keep-out, and every row segment starts and ends with a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

save_design 2_3_tapcell
