# Global placement and scan stitching of the top's own logic
source flow/lib/common.tcl
source flow/enping_top/views.tcl
load_top_design 2_floorplan ideal
read_constraints func

# Synthesis buffers
# ABC's buffer chains are taken out and the trees rebuilt from placement, as in the partitions. Buffers that drive a port stay, because the scan outputs hang on them.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} continue
  lappend synthesis_buffers [$inst getName]
}
# remove_buffers strips every buffer when a name matches nothing, so the count is checked afterwards.
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]]
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}
set removed [expr {$buffers_before - [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]]}]
if {$removed != [llength $synthesis_buffers]} {
  error "$removed buffers removed instead of the [llength $synthesis_buffers] synthesis buffers"
}
puts "place: $removed synthesis buffers removed"

buffer_ports
source flow/enping_top/buses.tcl
steer_group_buses
steer_packer_scan_inputs
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

source flow/enping_top/scan.tcl
set chains [stitch_top_chains $scan_chains]
set handle [open $out_dir/scan_chains.txt w]
foreach chain $chains {
  puts $handle [join $chain \t]
}
close $handle
puts "scan: chains (index, clock, length) $chains"

save_design 3_1_gplace
