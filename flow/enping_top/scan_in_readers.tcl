# Scan inputs in functional mode: with scan enable and test mode held low, nothing of the chip reads a scan input
# The top's functional constraints make the scan inputs a false path on this ground. The chip's final netlists are read
# together (the top's first, then each partition's), every kit cell with its Liberty function, and flattened. The clock gates
# and the SRAMs stay black boxes, so that a scan input reaching one of them counts as read. Scan enable and test mode are then
# tied low, the constants are propagated and unread logic removed; a scan input that still reaches a cell, a black box, a
# register or an output (through a buffer cell put on every plain connection) is read in functional mode, and the check fails.
# Constant folding and ABC's minimization keep the logic's function, so a scan input that they leave unread is unread.
# Run with NETLISTS set to the netlists, the top's first.
yosys -import
source flow/lib/platform.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(NETLISTS)] || ![llength $::env(NETLISTS)]} {
  fail "no netlists given (NETLISTS)"
}
foreach path $::env(NETLISTS) {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
set top_netlist [lindex $::env(NETLISTS) 0]

# Kit cells with their functions, clock gates and SRAMs as black boxes
foreach vt [dict keys $vt_names] {
  foreach lib [corner_libs $vt SS] {
    if {![file isfile $lib]} {
      fail "$lib does not exist"
    }
    read_liberty -ignore_miss_func $lib
  }
}
foreach name $macro_names {
  read_liberty -lib [macro_lib $name]
}
# The kit's clock gates have no Liberty function that Yosys reads; their ports come from the bench's model, as black boxes.
read_verilog -lib tb/asap7_icg_model.v
foreach path $::env(NETLISTS) {
  read_verilog $path
}
delete t:TAPCELL* t:FILLER* t:DECAP*

# The top module is the first netlist's first module.
set handle [open $top_netlist]
regexp -line {^module\s+(\S+)\s*\(} [read $handle] -> top
close $handle
hierarchy -check -top $top
flatten
opt_clean

# Objects of a selection, listed through a scratch file, since a failed assertion would end the run without a verdict line
proc selected {selection} {
  set file [file join [pwd] build/scan_in_readers.list]
  file mkdir [file dirname $file]
  tee -q -o $file select -list {*}$selection
  set handle [open $file]
  set objects [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
  close $handle
  return $objects
}

foreach port {scan_in scan_en test_mode} {
  if {![llength [selected $top/w:$port]]} {
    fail "$top has no port $port"
  }
}
# Before the tie the scan inputs reach the chains, so a check that finds nothing afterwards has looked at the right wires.
set readers_before [llength [selected "$top/w:scan_in %co1 $top/c:* %i"]]
set registers [llength [selected "$top/t:\$_*DFF* $top/t:\$_*DLATCH*"]]
if {!$readers_before || !$registers} {
  fail "$readers_before cells read the scan inputs and $registers registers are modelled before the tie, so the netlists were not read whole"
}

yosys cd $top
delete -port w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
yosys cd ..
opt -full -purge
# The kit writes a scan flop's next state as a sum of products with a consensus term, (!D * !SE) + (!D * !SI) + (SE * !SI),
# which constant folding with SE low leaves at !D + (!D * !SI): it still reads SI, though it equals !D. The logic a few
# levels after the scan inputs is therefore minimized by ABC, which keeps its function, and unread logic removed again.
select -set cone $top/w:scan_in %co6
techmap @cone
select -set cone $top/w:scan_in %co6
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX @cone
opt -full -purge
insbuf
set readers [selected "$top/w:scan_in %co1 $top/c:* %i"]
puts "scan inputs: [llength [selected $top/w:scan_in]] port wire, $readers_before cells read it before scan enable and test mode are tied low, [llength $readers] after, $registers registers modelled"
if {[llength $readers]} {
  fail "[llength $readers] cells read a scan input with scan enable and test mode low: [lrange $readers 0 4]"
}
puts "PASS no cell, register or output reads a scan input with scan enable and test mode low"
