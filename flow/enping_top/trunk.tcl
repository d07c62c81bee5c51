# Core clock trunk of the top, with its taps, pads and register trees

proc trunk_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  # Centred on the point, on the site grid of the row below it
  set row_height [ord::microns_to_dbu $::row_height]
  set site_width [ord::microns_to_dbu $::site_width]
  set core [$block getCoreArea]
  set column [expr {round(([ord::microns_to_dbu $x] - [$master getWidth] / 2 - [$core xMin]) / double($site_width))}]
  set row [expr {int(([ord::microns_to_dbu $y] - [$core yMin]) / $row_height)}]
  $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Moves a sink from its net to another
proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Centre of an instance pin (um)
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Builds the trunk and returns the register tree nets, the taps by partition and the branch drivers by register group
proc build_trunk {} {
  set block [ord::get_db_block]
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  lassign [pin_point_bterm $clock_port] port_x port_y

  # Sinks on the port's net: partition clock pins and the top's own registers
  set partitions {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partitions $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $partitions]} {
    error "no partition clock pin is on the net of clk"
  }
  set partitions [lsort -real -index 1 [lmap iterm $partitions { list $iterm [lindex [pin_point $iterm] 1] }]]
  set partitions [lmap entry $partitions { lindex $entry 0 }]

  # South run and spine
  lassign [pin_point [lindex $partitions 0]] spine_x first_pin_y
  set south_y [expr {$first_pin_y / 2}]
  set entry [trunk_cell $::trunk_buffer clk_trunk_entry [expr {$port_x + 2.0}] $south_y]
  move_sink [$entry findITerm A] $port_net
  set run [clock_net clk_trunk_south]
  [$entry findITerm Y] connect $run
  set stage [trunk_cell $::trunk_buffer clk_trunk_centre [expr {$spine_x - 3.0}] $south_y]
  [$stage findITerm A] connect $run
  set spine [clock_net clk_spine_0]
  [$stage findITerm Y] connect $spine

  # Each partition's tap hangs on the spine net of the channel below it, or of the south strip for the first.
  set taps {}
  set spine_nets {}
  set stages {}
  set index 0
  foreach iterm $partitions {
    set inst [$iterm getInst]
    lassign [pin_point $iterm] pin_x pin_y
    if {$index > 0} {
      set below [[lindex $partitions [expr {$index - 1}]] getInst]
      set channel_y [expr {([ord::dbu_to_microns [[$below getBBox] yMax]] + [ord::dbu_to_microns [[$inst getBBox] yMin]]) / 2}]
      set stage [trunk_cell $::trunk_buffer clk_spine_buffer_$index [expr {$spine_x - 3.0}] $channel_y]
      [$stage findITerm A] connect $spine
      set spine [clock_net clk_spine_$index]
      [$stage findITerm Y] connect $spine
    }
    lappend spine_nets $spine
    lappend stages $stage
    # The last partition is the latest and needs no pad, so the last spine buffer drives its pin itself.
    if {$index == [llength $partitions] - 1} {
      move_sink $iterm $spine
      dict set taps [$inst getName] $stage
    } else {
      set tap [trunk_cell $::tap_buffer_cell clk_tap_[$inst getName] $pin_x [expr {$pin_y - 2.0}]]
      [$tap findITerm A] connect $spine
      set tap_net [clock_net clk_tap_[$inst getName]]
      [$tap findITerm Y] connect $tap_net
      move_sink $iterm $tap_net
      dict set taps [$inst getName] $tap
    }
    incr index
  }

  # Register groups by strip and by the partition beside them
  # Registers beside partition i, or in the channel above it, hang on the spine net of that partition's tap, and those of the south strip on the first.
  set partition_bottoms [lmap iterm $partitions { ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin] }]
  set groups {}
  foreach iterm $registers {
    lassign [pin_point $iterm] x y
    set level 0
    foreach bottom [lrange $partition_bottoms 1 end] {
      if {$y >= $bottom} { incr level }
    }
    set side [expr {$x < $::register_strip ? "west" : ($x > $die_width - $::register_strip ? "east" : "centre")}]
    if {$y < [lindex $partition_bottoms 0]} {
      set side south_$side
    }
    dict lappend groups ${side}_$level $iterm
  }

  # Each group gets a branch driver beside its spine buffer and a root among its registers, from which the tree builder grows its tree.
  set register_nets {}
  set branches {}
  dict for {name sinks} $groups {
    set level [lindex [split $name _] end]
    set driver [lindex $stages $level]
    lassign [$driver getLocation] driver_x driver_y
    set branch [trunk_cell $::trunk_buffer clk_branch_$name [expr {$spine_x - 6.0}] [ord::dbu_to_microns $driver_y]]
    [$branch findITerm A] connect [lindex $spine_nets $level]
    set branch_net [clock_net clk_branch_$name]
    [$branch findITerm Y] connect $branch_net
    set points [lmap iterm $sinks { pin_point $iterm }]
    set root [trunk_cell $::trunk_buffer clk_root_$name [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
    [$root findITerm A] connect $branch_net
    set register_net [clock_net clk_registers_$name]
    [$root findITerm Y] connect $register_net
    foreach iterm $sinks {
      move_sink $iterm $register_net
    }
    lappend register_nets [$register_net getName]
    dict set branches $name $branch
  }
  puts [format "trunk: %d partitions, %d registers in %d groups (%s), spine at x %.3f um" [llength $partitions] [llength $registers] \
    [dict size $groups] [join [lmap {name sinks} $groups { string cat $name " " [llength $sinks] }] ", "] $spine_x]
  return [list $register_nets $taps $branches]
}

proc pin_point_bterm {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Puts one pad buffer ahead of a buffer, beside it
proc pad_ahead {inst} {
  global pad_count
  incr pad_count
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set pad [trunk_cell $::pad_buffer_cell clk_pad_$pad_count [expr {[ord::dbu_to_microns $x] - 1.0}] [ord::dbu_to_microns $y]]
  [$pad findITerm A] connect $net
  set pad_net [clock_net clk_pad_net_$pad_count]
  [$pad findITerm Y] connect $pad_net
  move_sink $input $pad_net
  return $pad
}

# Slow-corner late and fast-corner early arrival at a pin (ps)
proc clock_arrivals {pin} {
  return [list [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
}

proc register_arrivals {} {
  set slow {}
  set fast {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lassign [clock_arrivals [get_full_name $pin]] late early
    lappend slow $late
    lappend fast $early
  }
  return [list $slow $fast]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pads each tap until its partition pin is within half a pad of the latest partition, then pads each register group's branch until the
# group's mean arrival reaches the partitions' pins plus the planned partition tree. The targets are taken before any pad goes in, and a
# pad goes in only while a whole pad fits, so padding never moves a target.
proc balance_trunk {taps branches} {
  global pad_count
  set pad_count 0
  estimate_parasitics -placement
  set arrivals {}
  dict for {name tap} $taps {
    dict set arrivals $name [lindex [clock_arrivals $name/clk] 0]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set step 20.0
  for {set round 0} {$round < 40} {incr round} {
    set padded {}
    dict for {name arrival} $arrivals {
      if {$latest - $arrival > $step / 2} {
        pad_ahead [dict get $taps $name]
        lappend padded $name
      }
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    set gains {}
    foreach name $padded {
      set arrival [lindex [clock_arrivals $name/clk] 0]
      lappend gains [expr {$arrival - [dict get $arrivals $name]}]
      dict set arrivals $name $arrival
    }
    set step [mean $gains]
  }
  set partition_mean [mean [dict values $arrivals]]
  set target [expr {$partition_mean + [dict get $::partition_tree slow]}]

  set groups [register_groups]
  set means {}
  dict for {name pins} $groups {
    dict set means $name [mean [lmap pin $pins { lindex [clock_arrivals $pin] 0 }]]
  }
  set steps [dict map {name mean} $means { expr {$step} }]
  for {set round 0} {$round < 40} {incr round} {
    set padded {}
    dict for {name mean} $means {
      if {$target - $mean > [dict get $steps $name] / 2} {
        pad_ahead [dict get $branches $name]
        lappend padded $name
      }
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    foreach name $padded {
      set arrival [mean [lmap pin [dict get $groups $name] { lindex [clock_arrivals $pin] 0 }]]
      dict set steps $name [expr {max($arrival - [dict get $means $name], 1.0)}]
      dict set means $name $arrival
    }
  }
  puts [format "trunk: %d pad buffers, partition pins at %.1f ps, register groups at %s ps against %.1f ps (SS)" $pad_count \
    $partition_mean [join [lmap {name mean} $means { format "%s %.1f" $name $mean }] ", "] $target]
}

# Clock pins of the top's registers by group, from the group's register net through the tree built on it
proc register_groups {} {
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    # Walk up the clock net through buffers to the group's root net
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![string match clk_registers_* [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "[get_full_name $pin] is not on a register group's tree"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict lappend groups [string range [$net getName] [string length clk_registers_] end] [get_full_name $pin]
  }
  return $groups
}

# Arrivals at each partition pin and over the top's registers, against the specification's split (ps)
proc report_trunk {stage} {
  set handle [open $::out_dir/$stage.trunk.txt w]
  puts $handle "# clock arrivals (ps) at SS (late) and FF (early)"
  puts $handle [format "%-24s %8s %8s" pin slow fast]
  set slow {}
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [clock_arrivals $name/clk] late early
    lappend slow $late
    lappend fast $early
    puts $handle [format "%-24s %8.1f %8.1f" $name/clk $late $early]
  }
  lassign [register_arrivals] register_slow register_fast
  foreach {label values} [list "registers, earliest" [list [tcl::mathfunc::min {*}$register_slow] [tcl::mathfunc::min {*}$register_fast]] \
      "registers, mean" [list [mean $register_slow] [mean $register_fast]] \
      "registers, latest" [list [tcl::mathfunc::max {*}$register_slow] [tcl::mathfunc::max {*}$register_fast]]] {
    puts $handle [format "%-24s %8.1f %8.1f" $label {*}$values]
  }
  dict for {name pins} [register_groups] {
    set late [lmap pin $pins { lindex [clock_arrivals $pin] 0 }]
    set early [lmap pin $pins { lindex [clock_arrivals $pin] 1 }]
    puts $handle [format "%-24s %8.1f %8.1f  (%d registers, %.1f to %.1f at SS)" "group $name, mean" [mean $late] [mean $early] \
      [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  foreach corner {slow fast} values [list $slow $fast] registers [list $register_slow $register_fast] {
    set insertion [tcl::mathfunc::max {*}$values]
    set spread [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
    set line [format "%s: trunk insertion %.1f ps (budget 300 at SS), spread between partition pins %.1f ps (budget 30), registers %.1f to %.1f ps" \
      $corner $insertion $spread [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    puts $handle $line
    puts "trunk: $line"
  }
  close $handle
}

# Ring clock spine
# The tree builder gave the five partition ring_clk pins an H-tree, whose one branch drove three group pins over 200 um of wire
# (slew over 60 ps at TT). The pins lie on the central spine like the clk pins, so they get a chain of buffers instead, one in the
# south strip and one in each channel, each driving its partition's pin. The returned nets are the registers' roots, for the tree
# builder.
proc build_ring_spine {} {
  set block [ord::get_db_block]
  set port [$block findBTerm ring_clk]
  set port_net [$port getNet]
  lassign [pin_point_bterm $port] port_x port_y

  set partitions {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partitions [list $iterm [lindex [pin_point $iterm] 1]]
    } else {
      lappend registers $iterm
    }
  }
  set partitions [lmap entry [lsort -real -index 1 $partitions] { lindex $entry 0 }]
  if {![llength $partitions] || ![llength $registers]} {
    error "ring_clk reaches [llength $partitions] partition pins and [llength $registers] registers"
  }

  # The ring registers sit in the south strip and in the first channel. With one root the tree builder's leaves took registers
  # from both, 110 um apart (135 ps of clock slew at SS), so each place gets a root of its own at the mean of its registers.
  set first_bottom [ord::dbu_to_microns [[[[lindex $partitions 0] getInst] getBBox] yMin]]
  set places {}
  foreach iterm $registers {
    dict lappend places [expr {[lindex [pin_point $iterm] 1] < $first_bottom ? "south" : "channel"}] $iterm
  }
  set register_nets {}
  dict for {place sinks} $places {
    set points [lmap iterm $sinks { pin_point $iterm }]
    set root [trunk_cell $::trunk_buffer clk_root_ring_$place [mean [lmap point $points { lindex $point 0 }]] \
      [mean [lmap point $points { lindex $point 1 }]]]
    [$root findITerm A] connect $port_net
    set register_net [clock_net ring_clk_registers_$place]
    [$root findITerm Y] connect $register_net
    foreach iterm $sinks {
      move_sink $iterm $register_net
    }
    lappend register_nets [$register_net getName]
  }

  # Each buffer sits 1.5 um above the middle of the strip or channel below its partition, clear of the clk spine's row.
  set driver_net $port_net
  set below_top 0
  set index 0
  foreach iterm $partitions {
    set inst [$iterm getInst]
    lassign [pin_point $iterm] pin_x pin_y
    set y [expr {($below_top + [ord::dbu_to_microns [[$inst getBBox] yMin]]) / 2 + 1.5}]
    set stage [trunk_cell $::trunk_buffer ring_spine_buffer_$index $pin_x $y]
    [$stage findITerm A] connect $driver_net
    set driver_net [clock_net ring_spine_$index]
    [$stage findITerm Y] connect $driver_net
    move_sink $iterm $driver_net
    set below_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    incr index
  }
  puts "trunk: ring clock spine of $index buffers, ring registers [join [lmap {place sinks} $places { string cat $place " " [llength $sinks] }] {, }]"
  return $register_nets
}

# Branch balance on extracted parasitics
# A branch runs across its channel from the spine to the strip, and the detailed router's choice of layer for that run moves the
# group by up to 40 ps against the global route's estimate. The groups are therefore matched again once the route is extracted:
# a group that is early gets pads after its root, where only the root's short output net is rerouted, and a group that is late
# loses pads from the middle of its chain ahead of the branch, so that the spine is not rerouted. Returns the number of changes.
proc rebalance_branches {} {
  global pad_count
  set block [ord::get_db_block]
  set pad_count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clk_pad_*]]
  incr pad_count 1000

  # Delay of one pad, from the pads already in the chains
  set pad_delays {}
  foreach inst [$block getInsts] {
    if {![string match clk_pad_* [$inst getName]] || [[$inst getMaster] getName] ne $::pad_buffer_cell} continue
    set input [lindex [clock_arrivals [$inst getName]/A] 0]
    set output [lindex [clock_arrivals [$inst getName]/Y] 0]
    lappend pad_delays [expr {$output - $input}]
  }
  if {![llength $pad_delays]} {
    error "no pad buffer to measure"
  }
  set step [mean $pad_delays]

  set partition_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partition_arrivals [lindex [clock_arrivals [$inst getName]/clk] 0]
    }
  }
  set target [expr {[mean $partition_arrivals] + [dict get $::partition_tree slow]}]

  set changes 0
  set report {}
  dict for {name pins} [register_groups] {
    set arrival [mean [lmap pin $pins { lindex [clock_arrivals $pin] 0 }]]
    set offset [expr {$target - $arrival}]
    set count [expr {int(abs($offset) / $step + 0.5)}]
    set done 0
    if {$offset > 0} {
      # Pads after the root, each taking over the root's output net
      set root [$block findInst clk_root_$name]
      for {} {$done < $count} {incr done} {
        set output [[$root findITerm Y] getNet]
        lassign [$root getLocation] x y
        incr pad_count
        set pad [trunk_cell $::pad_buffer_cell clk_pad_$pad_count [expr {[ord::dbu_to_microns $x] + 1.0}] [ord::dbu_to_microns $y]]
        [$root findITerm Y] disconnect
        [$pad findITerm Y] connect $output
        set pad_net [clock_net clk_pad_net_$pad_count]
        [$root findITerm Y] connect $pad_net
        [$pad findITerm A] connect $pad_net
      }
    } else {
      # Pads between two pads of the chain ahead of the branch
      set branch [$block findInst clk_branch_$name]
      for {} {$done < $count} {incr done} {
        set load $branch
        set found 0
        while 1 {
          set driver [[[$load findITerm A] getNet] getFirstOutput]
          if {$driver eq "NULL"} break
          set pad [$driver getInst]
          if {![string match clk_pad_* [$pad getName]]} break
          set above [[[$pad findITerm A] getNet] getFirstOutput]
          if {$above ne "NULL" && [string match clk_pad_* [[$above getInst] getName]]} {
            set found 1
            break
          }
          set load $pad
        }
        if {!$found} break
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        [$load findITerm A] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        [$load findITerm A] connect $input
      }
      set done [expr {-$done}]
    }
    incr changes [expr {abs($done)}]
    lappend report [format "%s %.1f ps %+d" $name $arrival $done]
  }
  puts [format "trunk: register groups against %.1f ps at SS (pad %.1f ps): %s" $target $step [join $report ", "]]
  return $changes
}
