# Global placement and scan stitching
source flow/lib/common.tcl
load_design 2_floorplan
read_constraints func

global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/lib/scan_stitch.tcl
set chains [stitch_chains $scan_chains 5.4]
set handle [open $out_dir/scan_chains.txt w]
foreach chain $chains {
  puts $handle [join $chain \t]
}
close $handle
puts "scan: chains (index, clock, length) $chains"

save_design 3_1_gplace
