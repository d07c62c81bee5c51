# Electrical repair, legal placement and the placement checks
source flow/lib/common.tcl
load_design 3_1_gplace
read_constraints func
check_constraints

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 3_place
save_design 3_place
write_verilog $out_dir/3_place.v
