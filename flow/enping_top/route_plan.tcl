# Bus runs and clock branches against their plan, from the global route's guides

# Longest side of a guide box (dbu)
proc guide_length {box} {
  return [expr {max([$box dx], [$box dy])}]
}

# Bus runs whose M7 guides over a partition leave their track, and those that reach the side strips
# A run keeps to its track when its M7 guides over every partition lie within two router cells of one column. The jog from the
# group pin is not a run and is left out.
proc bus_runs_off_track {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $partitions { $box xMax }]]
  set cell [ord::microns_to_dbu 0.57]
  set runs 0
  set off {}
  set strips 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match bus_* [$net getName]]} continue
    set ends [lmap iterm [$net getITerms] { expr {[string match bus_* [[$iterm getInst] getName]] ? 1 : [continue]} }]
    if {![llength $ends]} continue
    incr runs
    set columns {}
    set outside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] < $left || [$box xMin] > $right} {
        set outside 1
      }
      if {[[$guide getLayer] getName] ne "M7"} continue
      foreach partition $partitions {
        if {[$box yMin] < [$partition yMax] - $cell && [$box yMax] > [$partition yMin] + $cell} {
          lappend columns [$box xMin] [$box xMax]
        }
      }
    }
    set spread [expr {[llength $columns] ? [tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns] : 0}]
    if {$spread > 2 * $cell || $outside} {
      lappend off [list [$net getName] [ord::dbu_to_microns $spread]]
      incr strips $outside
    }
  }
  puts [format "route plan: %d of %d bus runs off their M7 track, %d of them through the side strips%s" [llength $off] $runs $strips \
    [expr {[llength $off] ? " ([join [lrange [lsort -real -decreasing -index 1 $off] 0 4] {, }] ...)" : ""}]]
  return [llength $off]
}

# Clock nets between buffers with wire guides below the lowest clock layer
# Guides of one router cell are the via stacks at the pins and count for nothing.
proc clock_nets_off_layers {} {
  set block [ord::get_db_block]
  set lowest [[[ord::get_db_tech] findLayer $::min_clock_layer] getRoutingLevel]
  set cell [ord::microns_to_dbu 0.6]
  set off {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set buffered 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
        break
      }
    }
    if {!$buffered} continue
    incr checked
    set length 0
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level > 0 && $level < $lowest && [guide_length [$guide getBox]] > $cell} {
        incr length [guide_length [$guide getBox]]
      }
    }
    if {$length > 0} {
      lappend off [list [$net getName] [format %.1f [ord::dbu_to_microns $length]]]
    }
  }
  puts [format "route plan: %d of %d clock nets between buffers have wire below %s%s" [llength $off] $checked $::min_clock_layer \
    [expr {[llength $off] ? " ([join [lsort -real -decreasing -index 1 $off] {, }] um)" : ""}]]
  return [llength $off]
}

# M7 kept off the partitions' side edges
# A partition obstructs M6 up to its east and west edges, except at its side pins. A top net on M7 just inside such an edge drops
# its via onto M6 inside the partition, and the detailed router left 12 markers there on the groups' east edges (shorts and
# end-of-line spacing against the partition and the neighbouring pin's net). M7 is obstructed over a strip along each side edge,
# side_edge_keepout inside and side_edge_keepout_outside beyond it, so that vias to M6 land in the channel, clear of the edge.
proc keep_m7_off_partition_sides {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      error "M7 already has obstructions in this database"
    }
  }
  set inside [ord::microns_to_dbu $::side_edge_keepout]
  set outside [ord::microns_to_dbu $::side_edge_keepout_outside]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] sign {1 -1} {
      set x1 [expr {$sign > 0 ? $edge - $outside : $edge - $inside}]
      set x2 [expr {$sign > 0 ? $edge + $inside : $edge + $outside}]
      odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]
      incr strips
    }
  }
  puts [format "route plan: M7 obstructed along %d partition side edges (%.2f um inside, %.2f um outside)" $strips \
    $::side_edge_keepout $::side_edge_keepout_outside]
  return $strips
}
