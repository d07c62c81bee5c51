# Top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Working and standby links and lane status, from the Interlaken cores
set link_inputs [get_ports {wrk* stb*}]
set_input_delay {*}$core -max 355 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# Egress to the traffic manager
set egress_outputs [get_ports {eg_data* eg_valid* eg_sop* eg_eop* eg_err* eg_bytes* eg_chan* eg_group*}]
set_output_delay {*}$core -max 445 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 445 [get_ports eg_ready]
set_input_delay {*}$core -min 0 [get_ports eg_ready]

# Scan ports
# The last chain of the top's own logic, of each group and of the packer holds ring-domain flops, so their ports are timed against the ring clock.
set ring_chains {3 11 19 27 35 51}
set core_chains {}
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain ni $ring_chains} { lappend core_chains $chain }
}
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in \[ $chain \] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out \[ $chain \] }]]
set ring_scan_in [get_ports [lmap chain $ring_chains { string cat scan_in \[ $chain \] }]]
set ring_scan_out [get_ports [lmap chain $ring_chains { string cat scan_out \[ $chain \] }]]
set_input_delay {*}$core -max 355 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 445 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
# Functional mode holds scan enable low, so every scan flop takes its data input and no register or output reads a scan
# input. The partitions' timing views cannot say so, since their scan-input arcs carry no condition on scan enable, and timed
# them as data paths (25.2 ps short at SS into the packer, top-route-3). The proof is `make check-scan-in`: with scan enable
# and test mode tied low, no cell of the chip's final netlists reads a scan input. Setup alone is taken off, so that the
# ports keep their hold check.
set_false_path -setup -from [concat $core_scan_in $ring_scan_in]
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
# The tester reads the scan outputs in shift mode alone, and the packer's chains end 500 um from their pins on the south edge, so in this mode their paths get a second cycle.
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold -to [get_ports scan_out*]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Asynchronous resets
# Both resets are sampled by two-flop synchronizers in every partition, so only a bound of one core period is kept.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring handshake
# Requests and acknowledges between the head node and the core pass through enping_sync, so the crossing keeps a bound of one core period instead of a timed path.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
