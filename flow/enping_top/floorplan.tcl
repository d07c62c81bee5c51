# Top floorplan
source flow/lib/pins.tcl

set design_block [ord::get_db_block]

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-9)}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::design_block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lmap entry [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]] { lindex $entry 1 }]
}

# Centre of a partition pin in the top's coordinates
proc pin_centre {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Partitions
# Groups are stacked from the south in index order, and the packer sits above group 3.
set groups [instances_of enping_group]
set packer [instances_of enping_packer]
if {[llength $groups] != 4 || [llength $packer] != 1} {
  error "expected four groups and one packer, found [llength $groups] and [llength $packer]"
}
set stack [concat $groups $packer]

# Pin sides of the partitions
# A partition pin on another side than the plan gives, or off the track grid, cannot face the top's pins, so the floorplan stops.
foreach inst [list [lindex $groups 0] $packer] {
  set master [$inst getMaster]
  set sides [dict get $partition_pin_sides [$master getName]]
  lassign [size_of $inst] width height
  set wrong {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set planned south
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set planned $edge }
      }
    }
    set box [$mterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set across [expr {$nearest in {west east} ? $y : $x}]
    set off_track [expr {abs(($across - 0.016) / 0.064 - round(($across - 0.016) / 0.064)) > 0.01}]
    if {$nearest ne $planned || $off_track} {
      lappend wrong [format "%s (%s at %.3f, planned %s)" $name $nearest $across $planned]
    }
  }
  if {[llength $wrong]} {
    error "[$master getName] has [llength $wrong] pins off their planned side or off the M6 and M7 tracks: [lrange $wrong 0 9]"
  }
}

# Outline
# The height is the south strip, the partitions with a channel above each and the north strip. The width then gives the aspect ratio.
# Partition origins sit on the M6 and M7 track pitch, so that the partitions' pins land on the top's tracks.
set track_pitch 0.064
set y [snap_up $south_strip $track_pitch]
set origins_y {}
foreach inst $stack {
  lappend origins_y $y
  lassign [size_of $inst] width height
  set last_top [expr {$y + $height}]
  set y [snap_up [expr {$last_top + $channel}] $track_pitch]
}
set core_height [snap_up [expr {$last_top + $north_strip - 2 * $core_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$site_width * round(($die_height / $aspect_ratio - 2 * $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]

puts [format "floorplan: die %.3f x %.3f um, height over width %.4f" $die_width $die_height [expr {$die_height / $die_width}]]

# Every partition is centred across the width, which leaves the link retiming strips on both sides.
set origins_x {}
foreach inst $stack {
  lassign [size_of $inst] width height
  set x [expr {$track_pitch * floor(($die_width - $width) / 2 / $track_pitch)}]
  set side_strip [expr {min($x, $die_width - $x - $width)}]
  if {$side_strip < $min_side_strip} {
    error [format "%s is %.3f um wide and leaves side strips of %.2f um in a die %.3f um wide, under %.2f um" \
      [$inst getName] $width $side_strip $die_width $min_side_strip]
  }
  lappend origins_x $x
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Partition placement
# The origins are on the track pitch already, and the placer's own snapping would move them off.
foreach inst $stack x $origins_x y $origins_y {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  lassign [size_of $inst] width height
  puts [format "floorplan: %s at (%.3f, %.3f), %.3f x %.3f um, side strips %.2f um" [$inst getName] $x $y $width $height \
    [expr {min($x, $die_width - $x - $width)}]]
}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set gap [ord::dbu_to_microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$gap > $max_channel} {
    error [format "channel of %.3f um between %s and %s, over %.1f um" $gap [$lower getName] [$upper getName] $max_channel]
  }
  puts [format "floorplan: channel %s to %s %.3f um" [$lower getName] [$upper getName] $gap]
}
puts [format "floorplan: south strip %.3f um, north strip %.3f um" \
  [ord::dbu_to_microns [[[lindex $stack 0] getBBox] yMin]] [expr {$die_height - [ord::dbu_to_microns [[$packer getBBox] yMax]]}]]

# Link pins
# Each link pin sits level with the group pin that its retiming register feeds.
set pin_layer $side_pin_layer
foreach bterm [$design_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(wrk|stb)(\d)_(.*)$} $name -> copy index field] || [string match lane_up* $field]} continue
  lassign [pin_centre [lindex $groups $index] ${copy}_$field] x y
  place_pin_row [list $name] [expr {$copy eq "wrk" ? "west" : "east"}] $y 0
}

# Egress pins
# Each egress pin sits above the packer pin that drives it, across the north strip.
set pin_layer $edge_pin_layer
foreach name [ports_in_order {eg_data* eg_valid* eg_sop* eg_eop* eg_err* eg_bytes* eg_chan* eg_group* eg_ready}] {
  lassign [pin_centre $packer $name] x y
  place_pin_row [list $name] north $x 0
}

# South edge
# The clock enters at the southwest corner. Ring and lane status run west from the centre and the resets and test east of it, as on the groups.
place_pin_row clk south [expr {$core_margin + 1.0}] 0
set centre [expr {$die_width / 2}]
set names [ports_in_order {wrk*_lane_up* stb*_lane_up* ring_in* ring_out* ring_clk ring_rst_n}]
place_pin_row [lreverse $names] south [expr {$centre - 2.0}] -$pin_pitch_edge
set names [ports_in_order {rst_n scan_en test_mode scan_in* scan_out*}]
place_pin_row $names south [expr {$centre + 2.0}] $pin_pitch_edge

# Every port has its pin, and no two share a place
set places {}
foreach bterm [$design_block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "port [$bterm getName] has no pin"
  }
  set box [[lindex $pins 0] getBBox]
  set place "[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] [$box xMin] [$box yMin]"
  if {[dict exists $places $place]} {
    error "ports [$bterm getName] and [dict get $places $place] share a pin place"
  }
  dict set places $place [$bterm getName]
}
