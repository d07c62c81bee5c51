# Final timing of the top at one corner, in a session of its own
# Run as BLOCK=enping_top VARIANT=NAME CORNER=slow|typical|fast openroad -no_init -exit flow/enping_top/corner_timing.tcl.
# With several corners loaded, a partition's view can take another corner's clock-to-output, which hides hold at the top.
source flow/lib/common.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
set corner $::env(CORNER)
set corners [dict create $corner [dict get $view_corners $corner]]
load_top_design 6_final tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef -corner $corner $out_dir/6_final.spef

# Worst slack of the paths that end at each kind of pin (ps)
proc worst_to {delay ends} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -to $ends -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return [list "none" 0]
  }
  set failing [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
  return [list [format %.1f [tcl::mathfunc::min {*}$slacks]] $failing]
}

set handle [open $out_dir/6_final.$corner.timing.txt w]
puts $handle [format "%s: worst setup %.1f ps (TNS %.1f), worst hold %.1f ps (TNS %.1f)" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
set classes {}
for {set group 0} {$group < 4} {incr group} {
  lappend classes "group $group's bus into the packer" [get_pins u_packer/in${group}_*]
}
lappend classes "eg_ready into the packer" [get_pins u_packer/eg_ready]
lappend classes "scan inputs into the packer" [get_pins u_packer/scan_in*]
lappend classes "link inputs into the groups" [get_pins {u_group*/wrk_* u_group*/stb_*}]
lappend classes "other inputs of the groups" [get_pins -filter "direction == input" {u_group*/*lane_up* u_group*/out_credit u_group*/ring_in* u_group*/scan_in*}]
lappend classes "egress outputs" [get_ports {eg_data* eg_valid* eg_sop* eg_eop* eg_err* eg_bytes* eg_chan* eg_group*}]
lappend classes "the top's own registers" [all_registers -data_pins]
foreach {label ends} $classes {
  lassign [worst_to max $ends] setup setup_failing
  lassign [worst_to min $ends] hold hold_failing
  puts $handle [format "%-36s setup %8s ps (%d failing), hold %8s ps (%d failing)" $label $setup $setup_failing $hold $hold_failing]
}

# Clock arrivals (late) at the partition pins and the top's register groups
foreach inst {u_group0 u_group1 u_group2 u_group3 u_packer} {
  puts $handle [format "clock at %s/clk %.1f ps" $inst [lindex [clock_arrivals $inst/clk] 0]]
}
lassign [register_arrivals] late
puts $handle [format "clock at the top's registers %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late]]
dict for {name pins} [register_groups] {
  puts $handle [format "clock at group %s, mean %.1f ps" $name [mean [lmap pin $pins { lindex [clock_arrivals $pin] 0 }]]]
}
close $handle
sta::redirect_file_append_begin $out_dir/6_final.$corner.timing.txt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts [exec head -28 $out_dir/6_final.$corner.timing.txt]
