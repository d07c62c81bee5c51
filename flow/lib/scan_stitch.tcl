# Scan chains stitched by location

# The clock port that reaches a register clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Serpentine order over bands of the given height, west to east in even bands and back in odd ones
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(floor(double($y) / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitches every scan flop of each clock domain into its share of the chains.
# A domain's flops are split into vertical stripes of equal count, west to east, and each stripe is walked as a serpentine.
proc stitch_chains {chains band} {
  set design_block [ord::get_db_block]
  set domains {}
  foreach inst [$design_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chains $domain]} {
      error "scan flops clocked from '$domain', which has no chains: [lrange [lmap inst [dict get $domains $domain] { $inst getName }] 0 4]"
    }
  }

  set index 0
  set report {}
  dict for {domain count} $chains {
    set flops [dict get $domains $domain]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set stripe [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
      set ordered [serpentine $stripe $band]

      set source [[$design_block findBTerm "scan_in\[$index\]"] getNet]
      set position 0
      foreach inst $ordered {
        [$inst findITerm SI] connect $source
        set source [net_of [$inst findITerm QN] "scan_chain_${index}_[incr position]"]
      }

      # The buffer that synthesis left on the tied scan output now takes the chain's last flop
      set out_net [[$design_block findBTerm "scan_out\[$index\]"] getNet]
      set driver [$out_net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a buffer"
      }
      [[$driver getInst] findITerm A] connect $source
      lappend report [list $index $domain [llength $ordered]]
      incr index
    }
  }

  # Tie cells that no longer drive anything
  foreach inst [$design_block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  return $report
}
