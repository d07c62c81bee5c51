# Partition views and the top's own timing reports

# Timing views of the partitions at each corner: a partition's own once it has written them, else the budget views for ideal clocks or for a built tree
proc read_partition_views {clocks} {
  foreach name $::hard_blocks {
    set own [dict get $::partition_dirs $name]
    set kind own
    foreach corner [dict keys $::corners] {
      if {![file exists $own/${name}_$corner.lib]} {
        set kind budget
      }
    }
    foreach corner [dict keys $::corners] {
      set lib [expr {$kind eq "own" ? "$own/${name}_$corner.lib" : "$::out_dir/budget/$clocks/${name}_$corner.lib"}]
      if {![file exists $lib]} {
        error "no timing view of $name at $corner: $lib"
      }
      read_liberty -corner $corner $lib
    }
    puts "views: $name from its $kind views[expr {$kind eq "budget" ? " ($clocks clocks)" : ""}]"
  }
}

# A top stage's database with the partitions' views
# The top's long nets cross the partitions on M7 alone, so wires are estimated with M7's values, not the platform's average of M2 to M7 (32 against 12.5 ohm/um).
proc load_top_design {stage clocks} {
  load_design $stage
  read_partition_views $clocks
  set_wire_rc -signal -layer M7
}

# Worst setup slack of the top's own paths, and of the paths that start or end at a partition pin, which the partitions' views time
proc report_boundary_slack {stage} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
  }
  set worst [dict create own {} boundary {}]
  set failing [dict create own 0 boundary 0]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set kind own
    foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[lindex [split [get_full_name $end] /] 0] in $partitions} { set kind boundary }
    }
    if {$slack < 0} { dict incr failing $kind }
    set known [dict get $worst $kind]
    if {![llength $known] || $slack < [lindex $known 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set handle [open $::out_dir/$stage.timing.txt a]
  foreach {kind label} {own "the top's own logic" boundary "paths at partition pins"} {
    if {![llength [dict get $worst $kind]]} continue
    lassign [dict get $worst $kind] slack from to
    set line [format "worst setup slack of %s (ps): %.1f, %d endpoints failing, from %s to %s" $label $slack [dict get $failing $kind] $from $to]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Worst setup slack of each interface of the partitions
proc report_interface_slack {stage} {
  set classes {}
  for {set group 0} {$group < 4} {incr group} {
    lappend classes "group $group's bus into the packer" [get_pins -quiet u_packer/in${group}_*] {}
  }
  lappend classes "eg_ready into the packer" [get_pins -quiet u_packer/eg_ready] {}
  lappend classes "egress outputs" [get_ports -quiet {eg_data* eg_valid* eg_sop* eg_eop* eg_err* eg_bytes* eg_chan* eg_group*}] {}
  lappend classes "link inputs into the groups" [get_pins -quiet {u_group*/wrk_* u_group*/stb_*}] {}
  set handle [open $::out_dir/$stage.timing.txt a]
  foreach {label ends unused} $classes {
    if {![llength $ends]} continue
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 100000 -endpoint_path_count 1]
    set slacks [lmap path $paths { get_property $path slack }]
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    set line [format "worst setup slack of %s (ps): %.1f, %d endpoints failing" $label [tcl::mathfunc::min {*}$slacks] $failing]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Nets named like an instance
# Each bus repeater and each clock branch pad drives a net of its own name. A SPEF names the net's inner nodes NAME:N, which
# the reader takes for pins of the instance: on the top's routed database 1,001 such lines (the warnings' limit) went
# unread, among them the clock branch nets, so the first ECO on the packer's own views timed those nets without their
# wires. A Verilog netlist cannot hold both names either. The nets take a suffix, ahead of any extraction.
proc rename_colliding_nets {} {
  set design_block [ord::get_db_block]
  set renamed 0
  foreach net [$design_block getNets] {
    if {[$design_block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "top: $renamed nets renamed apart from the instances of the same name"
  return $renamed
}
