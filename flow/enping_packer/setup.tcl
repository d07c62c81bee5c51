# Packer partition

# Synthesis
# Memories are widened, as in the group. On the un-widened netlist the register tree came out with 184 ps of skew at SS on global-route parasitics instead of 107 ps, hold repair needed about 2,000 buffers against 78.6 ns of negative hold, and detailed routing stalled in the crossbar at 16,466 violations after six iterations.
set memory_nowiden 0
set hard_blocks {}
set synth_period_ps 889

# Scan
set scan_exclude {*_sync.stage1* *_reset.stage1*}
set scan_chains {clk 15 ring_clk 1}

# Floorplan
set core_margin 1.08
set core_width 373.734
set core_utilization 0.48
set macro_keepout 1.0
set pin_layer M6
set pin_depth 0.4

# Power grid
set grid_style partition
set grid_pitch 5.4

# Placement
set watched_paths {}
set constant_ports {scan_en test_mode}
set place_density 0.60
set setup_margin 10
set max_utilization 70

# Clock tree
# SRAM clock pins are tapped this far ahead of the registers that drive them (ps).
set macro_clock_lead 40
# The free-running registers (write counts, credits, register block) get a tree of their own, built where the register block sits. Its leaves over FIFOs 0 to 2 hung 54 to 141 um from their driver and clocked the write counts and credits up to 63 ps after the median at SS. A leaf this far from its driver (um) is tapped instead from a point of the free-running tree within the reach.
set leaf_tap_distance 50
set leaf_tap_reach 70
set clock_tree_options {}
# A FIFO entry's 271 registers span the whole FIFO (80 to 100 um), and a crossbar stage's 276 registers the same, so their
# gates and the roots of their subtrees all stood at one spot per FIFO, with branches of up to 50 um each way; on FIFO 1 the
# detailed route stalled there (packer-route-4). Each such gate is split in three by place, and an egress slice's in two.
set clock_gate_split {{u_fifo*.gen_entry*.u_gate.u_icg 3} {u_xbar.gen_stage*.u_stage_gate.u_icg 3} {u_xbar.gen_egress*.u_slice_gate.u_icg 2}}
# eg_ready enables the crossbar's and the FIFOs' read-side gates, which the tree clocks about 100 ps ahead of the registers
# that its budget counts from. Those gates take the SLVT cell (about 9 ps less enable setup at SS), their enable cells go beside
# them, the port's shared term goes to its buffer, and the stage repairs setup to 25 ps: at the tree, eg_ready went from
# -49.6 to +25.0 ps and the register skew from 66.0 to 51.3 ps at SS.
set ready_port eg_ready
set ready_gates {u_xbar.u_select_gate.u_icg* u_xbar.gen_egress*.u_slice_gate.u_icg* u_xbar.gen_stage*.u_stage_gate.u_icg* u_fifo*.u_read_gate.u_icg*}
set ready_gate_cell ICGx1_ASAP7_75t_SL
set cts_setup_margin 25
set hold_margin 5

# Routing
# The pin layer is kept free this far from the north and south edges, but for the pins (um).
set pin_edge_band 1.0
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set route_slack_limit 20
# eg_ready drives clock-gate enables, and the tree clocks the gates 150 to 200 ps ahead of the registers that the port budgets count from, so its paths miss the budget whatever the layout does (listed in signoff/pending). The in<g>_valid ports now reach registers alone and are held to the gate.
set open_budget_ports {eg_ready}
# At 0.15 the run with 0.16 um pins overflowed by 25 on M4 to M6 in the crossbar. At 0.12 the FIFOs written every cycle overflowed by 12 on M4 and M5 in slice 2 of the crossbar, and the router asked for 0.10.
set routing_adjustment 0.10
# Not set: route_relief_regions. FIFO 1's eight entry subtrees share one centre with the FIFO's read gate and the crossbar's
# second stage, and the detailed route stalled there (x 125 to 140 um, y 8 to 25 um) at 370 markers (packer-route-4), where the
# global route's guides were the most of any 5 um square on M3 to M6. Less capacity there did not lead the wires round it: at
# 0.35 on M2 to M6, 0.25 and 0.12 on M3 to M5 (with the subtree roots inside it stripped of their non-default rule), the global
# route overflowed, by 15 at 0.12, at x 135 to 140 um and mostly on M4. The spot is a cut that the horizontal traffic of the
# crossbar has to cross (M4 61% used over the block, M5 14%), so it is left to placement (packer-route-5).

# Detailed routing
# Hold repair before routing stops about 30 ps short on paths that setup also binds, and its buffers cost other paths about 23 ps of setup. The ECO on extracted parasitics takes up both.
set route_setup_limit 30
set route_hold_limit 35
# The clock nets driven over FIFO 1's crossing lose the tree's double spacing before the route (20 nets, with the gates split
# as well as without). Before the split, with it off, the router's first three iterations left 35,311, 10,487 and 8,337
# markers against 36,225, 11,256 and 9,528 (packer-route-5).
set plain_clock_regions {{120 3 145 24}}
# The router stops after its twentieth iteration. With the split clock gates it took off a third a round up to the
# twelfth and then held (95, 61, 43 and 43 markers after iterations 9 to 12, at about three minutes each on seven threads,
# packer-route-6); rounds at this count take minutes.
# For this first full pass the route goes on with what remains, for sign-off to count and list.
set route_end_iteration 20
set route_markers_allowed 1000
# Not set: route_mend_rounds. Routing the nets of the markers left once more, the rest standing, took the run with the plain
# clock nets from 129 markers to 2,235 and back down only to 306 in six iterations (packer-route-6).

# ECO
# The ECO's reroute (hold cells and the buffers for 440 pins over their slew limit, 2,553 nets) took the detailed route to
# 28,052 and then 4,980 markers, and the router stopped in its third iteration on a scan-enable pin that had lost its access
# point (DRT-1231, packer-eco-1). The packer's ECO makes threshold swaps alone, which keep every wire; what they leave of
# the hold and slew misses stands for sign-off to list.
set eco_reroute 0
# eco_corner_hold is off. Its pass reads hold at each corner in a session of its own, as sign-off reads it, and gave 557
# hold cells for the 661 endpoints that sign-off finds short at FF (654 from input ports, which a session with both corners
# reads up to 18 ps too kindly, packer-eco-2); their reroute stopped in the router's third iteration on a FIFO 3 scan pin
# with no access point (DRT-1231), as the full ECO had (packer-eco-1, packer-eco-3). On packer-route-7 the pass gave 180
# endpoints their delay cells (908 nets rerouted); with the ECO route taking out the named pin's net and routing again, the
# router stopped three times on three other untouched flop pins, once in its first iteration and twice in its third, with
# 6,634 and 7,540 markers after the first (packer-eco-4, stopped). The ECO keeps to threshold swaps.
set eco_corner_hold 0
