# Output buses of the groups into the packer

# Partitions from south to north, groups first and the packer last
proc partition_stack {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list $inst [[$inst getBBox] yMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

# Full-width rows of each channel, from its north side down
proc channel_rows {stack} {
  set block [ord::get_db_block]
  set channels {}
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set bottom [[$lower getBBox] yMax]
    set top [[$upper getBBox] yMin]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < [[$lower getBBox] xMin] && [$box xMax] > [[$lower getBBox] xMax]} {
        lappend rows [list $row [$box yMin]]
      }
    }
    lappend channels [lmap entry [lsort -integer -decreasing -index 1 $rows] { lindex $entry 0 }]
  }
  return $channels
}

# Sites taken by placed cells, by row name
proc row_occupancy {rows} {
  set block [ord::get_db_block]
  set site_width [ord::microns_to_dbu $::site_width]
  set occupied [dict create]
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    lappend spans [list [$row getName] [$box xMin] [$box yMin] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach span $spans {
      lassign $span name origin bottom top
      if {[$box yMin] < $top && [$box yMax] > $bottom} {
        for {set site [expr {([$box xMin] - $origin) / $site_width}]} {$site * $site_width + $origin < [$box xMax]} {incr site} {
          dict set occupied $name $site 1
        }
      }
    }
  }
  return $occupied
}

# Places a repeater, with its pins centred on x (dbu), on the free sites of whichever row lets it stay nearest, and fixes it there
proc place_repeater {inst rows x occupancy_name} {
  upvar $occupancy_name occupied
  set site_width [ord::microns_to_dbu $::site_width]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $site_width}]
  set input [[$master findMTerm A] getBBox]
  set output [[$master findMTerm Y] getBBox]
  set left [expr {$x - ([$input xMin] + [$input xMax] + [$output xMin] + [$output xMax]) / 4}]
  set best {}
  foreach row $rows {
    set origin [[$row getBBox] xMin]
    set wanted [expr {round(($left - $origin) / double($site_width))}]
    for {set step 0} {$step < 200} {incr step} {
      foreach site [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
        set free 1
        for {set offset 0} {$offset < $width} {incr offset} {
          if {[dict exists $occupied [$row getName] [expr {$site + $offset}]]} {
            set free 0
            break
          }
        }
        if {$free} break
      }
      if {$free} break
    }
    if {$free && (![llength $best] || $step < [lindex $best 2])} {
      set best [list $row $site $step]
    }
  }
  if {![llength $best]} {
    error "no free site within 200 sites of x [ord::dbu_to_microns $x] for [$inst getName]"
  }
  lassign $best row site
  for {set offset 0} {$offset < $width} {incr offset} {
    dict set occupied [$row getName] [expr {$site + $offset}] 1
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[[$row getBBox] xMin] + $site * $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# M7 tracks (x, dbu) that keep the given margin (um) from every M7 strap
proc free_vertical_tracks {margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set margin [ord::microns_to_dbu $margin]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend straps [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set free {}
  set next 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    while {$next < [llength $straps] && [lindex $straps $next 1] < $x} {
      incr next
    }
    set clear 1
    for {set index $next} {$index < [llength $straps] && [lindex $straps $index 0] <= $x} {incr index} {
      if {[lindex $straps $index 1] >= $x} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# Tracks (dbu) for runs that should lie at the given x, in order and each at least the gap from the last
# The free tracks are fewer than the bus's own pitch needs, so the runs fall behind their pins from west to east. A second pass
# shifts every target by the mean lag, so that the runs straddle their pins.
proc bus_runs {targets tracks gap} {
  set shift 0
  foreach pass {1 2} {
    set runs {}
    set last [expr {-$gap}]
    foreach target $targets {
      set target [expr {$target - $shift}]
      set nearest [lsearch -sorted -integer -bisect $tracks $target]
      if {$nearest + 1 < [llength $tracks] && $target - [lindex $tracks $nearest] > [lindex $tracks $nearest+1] - $target} {
        incr nearest
      }
      set next [expr {[lsearch -sorted -integer -bisect $tracks [expr {$last + $gap - 1}]] + 1}]
      set last [lindex $tracks [expr {max($nearest, $next)}]]
      if {$last eq ""} {
        error "no free track left for a bus run near x [ord::dbu_to_microns $target]"
      }
      lappend runs $last
    }
    set shift [expr {round([tcl::mathop::+ {*}[lmap run $runs target $targets { expr {$run - $target} }]] / double([llength $runs]))}]
  }
  return $runs
}

# Widest number of jogs that cross one x, from a list of spans (dbu)
proc jog_density {spans} {
  set events {}
  foreach span $spans {
    lassign $span left right
    lappend events [list $left 1] [list $right -1]
  }
  set count 0
  set most 0
  set where 0
  foreach event [lsort -integer -index 0 $events] {
    incr count [lindex $event 1]
    if {$count > $most} {
      set most $count
      set where [lindex $event 0]
    }
  }
  return [list $most $where]
}

# Each group's output bus jogs into its quarter of the packer in the channel just above the group and then runs north on M7
# in that quarter, over the groups above it. Over a partition the top has M7 alone, which is vertical, so a jog anywhere else
# would have to share the upper channels with the other groups' jogs. A repeater in the group's own channel fixes where the
# jog ends, and one at the same x in each further channel, the packer's own included, keeps the run straight. That x is the
# free M7 track nearest the packer pin, since a run under an M7 strap could only step aside in a channel. Without a repeater
# in the packer's own channel, groups 0 to 2 reached the packer's inputs at the end of 118 um runs over group 3, at up to
# 159.0 ps of slew at SS against the 80 ps that the packer's view sets on its data inputs (top-route-3); in that channel the
# last run is under 10 um long.
proc steer_group_buses {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::bus_repeater]
  if {$master eq "NULL"} {
    error "no cell $::bus_repeater"
  }
  set stack [partition_stack]
  set groups [lrange $stack 0 end-1]
  set packer [lindex $stack end]
  if {[[$packer getMaster] getName] ne "enping_packer" || [llength $groups] != 4} {
    error "expected four groups under the packer, found [lmap inst $stack { $inst getName }]"
  }
  set channels [channel_rows $stack]
  foreach rows $channels index {0 1 2 3} {
    if {[llength $rows] < $::bus_rows} {
      error "channel $index has [llength $rows] full rows, fewer than $::bus_rows"
    }
  }
  set occupied [row_occupancy [concat {*}$channels]]
  set tracks [free_vertical_tracks $::bus_strap_margin]
  set last_channel [expr {[llength $channels] - 1}]

  set inserted 0
  set jogs [dict create]
  set lags [dict create]
  foreach group $groups index {0 1 2 3} {
    set crossed {}
    for {set channel $index} {$channel <= max($index, $last_channel)} {incr channel} {
      lappend crossed $channel
    }

    # Bits in the order of the packer's pins
    set pairs {}
    foreach iterm [$group getITerms] {
      if {![string match out_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set far {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend far $other }
      }
      if {[llength $far] != 1 || [[lindex $far 0] getInst] ne $packer || [llength [$net getBTerms]]} {
        error "[$group getName]/[[$iterm getMTerm] getName] is not wired to the packer alone"
      }
      lappend pairs [list $iterm [lindex $far 0] [lindex [[lindex $far 0] getAvgXY] 1]]
    }

    # Runs on the free tracks, one per bit in the order of its packer pins. Group 3 crosses no partition and keeps the pins' x.
    set pairs [lsort -integer -index 2 $pairs]
    set runs [lmap pair $pairs { lindex $pair 2 }]
    if {$index < [llength $groups] - 1} {
      set runs [bus_runs $runs $tracks [ord::microns_to_dbu $::bus_track_gap]]
    }
    foreach pair $pairs run_x $runs {
      lassign $pair group_pin packer_pin packer_x
      set name [string map {[ _ ] {}} [[$packer_pin getMTerm] getName]]

      # From driver to load, north for the data and south for the credit
      set order $crossed
      set driver $group_pin
      set load $packer_pin
      if {[$packer_pin isOutputSignal]} {
        set order [lreverse $crossed]
        set driver $packer_pin
        set load $group_pin
      }
      set net [$driver getNet]
      $load disconnect
      foreach channel $order {
        set inst [odb::dbInst_create $block $master bus_${name}_channel$channel]
        foreach supply {VDD VSS} {
          [$inst findITerm $supply] connect [$block findNet $supply]
        }
        place_repeater $inst [lrange [lindex $channels $channel] 0 $::bus_rows-1] $run_x occupied
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block bus_${name}_channel$channel]
        [$inst findITerm Y] connect $net
        $inst setDoNotTouch 1
        incr inserted
      }
      $load connect $net

      # The jog between the group pin and its repeater is left to repair, the straight run is not.
      foreach channel $order {
        set output [[[$block findInst bus_${name}_channel$channel] findITerm Y] getNet]
        set input [[[$block findInst bus_${name}_channel$channel] findITerm A] getNet]
        foreach run [list $output $input] {
          if {[$group_pin getNet] ne $run} {
            $run setDoNotTouch 1
          }
        }
      }
      dict lappend lags $index [expr {abs($run_x - $packer_x)}]
      dict lappend jogs $index [list [expr {min([lindex [$group_pin getAvgXY] 1], $run_x)}] \
        [expr {max([lindex [$group_pin getAvgXY] 1], $run_x)}]]
    }
  }
  dict for {channel spans} $jogs {
    lassign [jog_density $spans] most where
    puts [format "buses: channel %d, %d jogs, at most %d across x %.1f um, runs up to %.2f um beside their packer pins" $channel \
      [llength $spans] $most [ord::dbu_to_microns $where] [ord::dbu_to_microns [tcl::mathfunc::max {*}[dict get $lags $channel]]]]
  }
  puts "buses: $inserted repeaters of $::bus_repeater"
}

# Scan inputs of the packer
# The packer's chains start at its south pins, up to 450 um from the top's scan ports, and repair left one buffer on the way with
# 350 um of wire behind it (819 ps of slew at SS). Each input gets a repeater in the lowest rows of every channel, at the x of its
# packer pin, so that no run is longer than a partition is tall.
proc steer_packer_scan_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::bus_repeater]
  set stack [partition_stack]
  set packer [lindex $stack end]
  set channels [channel_rows $stack]
  set occupied [row_occupancy [concat {*}$channels]]

  set inserted 0
  foreach iterm [$packer getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match scan_in* $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      error "u_packer/$name is not driven by a buffer of its own"
    }
    set x [lindex [$iterm getAvgXY] 1]
    set label [string map {[ _ ] {}} $name]
    $iterm disconnect
    foreach rows $channels index {0 1 2 3} {
      set inst [odb::dbInst_create $block $master packer_${label}_channel$index]
      foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
      }
      place_repeater $inst [lrange $rows end-2 end] $x occupied
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block packer_${label}_channel$index]
      [$inst findITerm Y] connect $net
      $inst setDoNotTouch 1
      incr inserted
    }
    $iterm connect $net
  }
  if {!$inserted} {
    error "the packer has no scan input"
  }
  puts "buses: $inserted repeaters on the packer's scan inputs"
}
