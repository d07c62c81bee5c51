# Limits written into a partition's Liberty view

# Every input pin or bus of the Liberty file lib_file that is not a clock gets max_transition limit (in the file's time unit),
# right after its direction. Returns how many got it; a file with no such input stops the caller, since a view with no data
# input is not a partition's.
proc limit_input_transition {lib_file limit} {
  set handle [open $lib_file]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set limited 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]
        && ![regexp {^\s*clock\s*:\s*true\s*;} [lindex $lines [expr {$i + 1}]]]} {
      lappend out "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if {!$limited} {
    error "limit_input_transition: $lib_file has no data input to limit"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $limited
}
