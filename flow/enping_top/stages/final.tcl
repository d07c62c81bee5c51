# Fill, the final database, DEF and netlist of the top, and its final timing on the partitions' views
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/enping_top/partitions.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
load_top_design 5_3_eco tree

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_partition_supplies
check_macros

# Nets named like an instance (the ECO has renamed them already; this catches any made since)
rename_colliding_nets

# The DEF is written before any extraction, which would drop the router's patches.
save_design 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# The final database is read back from its DEF over the partitions' present abstracts. A database keeps the masters that it
# was first made with, so the top, floorplanned on the packer's budget abstract and on the group's abstract from before its
# SLVT swap, still held those; sign-off's macro check found 10 and 2 differences. The budget abstract left the packer's
# 1.08 um side margins open on M1 to M6, where the top's route has no wire (top-route, final); its routing check then judges
# the wires against the abstracts that the partitions' GDS goes with.
exec openroad -no_init -exit -threads [ord::thread_count] << {
  source flow/lib/common.tcl
  load_views
  read_def $out_dir/6_final.def
  save_design 6_final
} >@ stdout 2>@ stderr

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_extracted 6_final
report_trunk 6_final
report_stage 6_final
report_boundary_slack 6_final
report_interface_slack 6_final
report_clocks 6_final
