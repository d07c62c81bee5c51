# Plain Verilog of the top's RTL for Icarus, which cannot read the package's array parameters
# Run as yosys -c tools/rtl_verilog.tcl with OUTPUT set, and RTL_ROOT for a patched copy of the sources.
yosys -import
package require json

source flow/lib/platform.tcl
set root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]

set handle [open designs/enping_top.json]
set design [json::json2dict [read $handle]]
close $handle

# The clock-gate cell stays a black box, which tb/asap7_icg_model.v fills in
read_liberty -lib [lindex [corner_libs $main_vt SS] end]

set files [lmap name [concat [lsort [glob rtl/macros/*.sv]] [dict get $design files]] { file join $root $name }]
read_slang -D SYNTHESIS --ignore-assertions --top [dict get $design top] {*}$files

# Processes become registers and multiplexers, and only unused wires are removed afterwards, so that unknowns travel as they do in the RTL
yosys proc
memory -nomap
bwmuxmap
opt_clean
write_verilog -noattr $::env(OUTPUT)
