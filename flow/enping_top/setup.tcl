# Top level

# Synthesis
set memory_nowiden 1
# The group and the packer are hardened partitions, so the top synthesizes its own logic around them.
set hard_blocks {enping_group enping_packer}
set synth_period_ps 889

# Scan
set scan_exclude {*_sync.stage1* *_reset.stage1*}
set scan_chains {clk 3 ring_clk 1}

# Floorplan
set core_margin 1.08
set aspect_ratio 1.3
set south_strip 20.0
set north_strip 7.0
set channel 10.0
set max_channel 12.0
set min_side_strip 8.0
set macro_keepout 1.0
set side_pin_layer M6
set edge_pin_layer M7
set pin_layer M6
set pin_depth 0.4
set pin_pitch_side 0.32
set pin_pitch_edge 0.256

# Partitions
# The pin sides serve until a partition writes its own abstract. Ports that no side names go south.
set partition_pin_sides {
  enping_group {
    west {wrk_valid wrk_sop wrk_eop wrk_bytes* wrk_chan* wrk_crc24_err wrk_data*}
    east {stb_valid stb_sop stb_eop stb_bytes* stb_chan* stb_crc24_err stb_data*}
    north {out_* ring_out*}
  }
  enping_packer {
    north {eg_* ring_out*}
  }
}

# The top reads the packer's base views in every variant, as its sign-off configuration does.
set partition_dirs [dict create enping_group build/enping_group/$::env(VARIANT) enping_packer build/enping_packer/base]
set partition_pin_layer M6
set partition_pin_pitch_side 0.32
set partition_pin_pitch_north 0.256

# Power grid
# Cells in the strips and channels take the partitions' own grid. M7 straps cross the partitions' M6 supply pins, and M8 and M9 carry the current from the bumps, whose pads sit on the M9 straps.
set grid_pitch 5.4
set m7_strap {width 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 pitch 6.0 offset 3.0}
set m9_strap {width 2.0 pitch 6.0 offset 5.0}
set bump_size 16.0
set bump_row_pitch 25.0
set bump_column_pitch 25.0
# The partitions' pins must stay reachable from M7, so the M7 straps stop this far short of them on both sides (um).
set pin_strap_clearance 1.5
# The core grid's straps stop this far from the partitions (um), inside the placement keep-out, so that every channel row is under them.
set grid_halo 0.3
# The centre VDD strap stands this far from the centre VSS strap (um).
set centre_strap_spacing 0.3

# Placement
set place_density 0.60
set watched_paths {}
set constant_ports {scan_en test_mode}
# Starts whose paths the functional constraints take setup off, with their proof (make check-scan-in): their endpoints keep a
# hold check alone, which the flow's constraint check lists without counting.
set setup_false_path_starts {scan_in*}
set setup_margin 10
# Repair's utilization counts the partitions, which fill 83% of the core.
set max_utilization 90
# Repeaters of the groups' output buses, in the top rows of each channel they cross
set bus_repeater BUFx6f_ASAP7_75t_L
set bus_rows 3
# The runs keep this far from the M7 straps and from each other (um). The global router's cells are 0.57 um wide and count half the M7
# tracks over a partition, about four, and far fewer in a cell that a strap touches. Three tracks between runs, and a cell's width plus
# the repeater's pin spread from the straps, keep every cell the runs cross clear of straps and under four runs.
set bus_strap_margin 0.75
set bus_track_gap 0.192

# Clock tree
# The trunk and tap buffers are placed by the top's own script, and the tree builder only builds the registers' tree and the ring clock's.
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer_cell BUFx4_ASAP7_75t_L
set pad_buffer_cell BUFx4_ASAP7_75t_L
# Registers within this distance of the west or east edge form the strips' groups (um)
set register_strip 20.0
# The partitions' planned trees (ps), which the top's registers are matched to
set partition_tree {slow 250 fast 148}
set hold_margin 5

# Routing
set min_routing_layer M2
set max_routing_layer M7
# The trunk and the register trees route on M5 to M7, where the estimates take them.
set min_clock_layer M5
set routing_adjustment 0.25
set router_ceiling M8
set route_slack_limit 20
# M7 is kept off the partitions' side edges, this far inside and outside them (um), so that the top's vias to M6 land in the channel.
set side_edge_keepout 0.5
set side_edge_keepout_outside 0.2

# Detailed routing
# eg_ready drives the packer's egress clock-gate enables, which the packer's tree clocks ahead of the registers that its budget counts
# from, so the path misses setup and hold whatever the top's layout does. The scan inputs run up to 450 um to the packer's chains,
# which its budget view times as functional inputs, though in functional mode nothing reads them. The route gate and the ECO leave
# both out and report them.
set open_budget_ports {eg_ready scan_in*}
# Global-route parasitics read the long runs over the partitions 20 to 45 ps slower than extraction does, so detailed routing starts
# within 30 ps of setup, as in the packer, and the ECO takes up what is left.
set route_setup_limit 30

# Hold at each corner on its own (flow/lib/corner_hold.tcl): the link inputs count from the register nearest the mean arrival,
# which a session with both corners takes apart from sign-off's, so the top's ECO read +2.6 ps of hold where sign-off read
# -23.7 ps at FF and -10.0 ps at SS on 373 and 271 endpoints (top-route, final). Those sessions read the partitions' views.
set eco_corner_hold 1
set corner_hold_views {source flow/enping_top/views.tcl; rename_colliding_nets; read_partition_views tree}
