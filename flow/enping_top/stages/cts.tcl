# Clock trunk, the trees of the top's registers and of the ring clock, and repair on the built trees
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
load_top_design 3_place tree
read_constraints func

# The trunk's long wires run on M7, which is also the estimate for the trees in the strips.
set_wire_rc -clock -layer M7

lassign [build_trunk] register_nets taps branches
set ring_registers [build_ring_spine]
clock_tree_synthesis -clk_nets [concat $register_nets $ring_registers] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
balance_trunk $taps $branches

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Repair on the tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
hold_repair cts

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_trunk 4_cts
report_stage 4_cts
report_boundary_slack 4_cts
report_clocks 4_cts
save_design 4_cts
