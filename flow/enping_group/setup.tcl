# Group partition

# Synthesis
# Memories are widened, as Yosys does by default. Without it the stamp table's guard_epoch keeps its register names, but that netlist placed so that the register tree came out with 109 ps of skew at SS instead of 54.7 ps and global-route setup at -47.9 ps instead of -13.2 ps, so the group keeps widening until its tree holds on either netlist.
set memory_nowiden 0
set hard_blocks {}
set synth_period_ps 889

# Scan
set scan_exclude {*_sync.stage1* *_reset.stage1*}
set scan_chains {clk 7 ring_clk 1}

# Floorplan
set core_margin 1.08
set core_width 373.734
set core_utilization 0.50
set ram_margin_y 8.35
set pin_channel 7.0
set ingress_width 20.0
set macro_keepout 1.0
set pin_layer M6
set pin_depth 0.4
set pin_pitch_side 0.32
set pin_pitch_north 0.256

# Power grid
set grid_style partition
set grid_pitch 5.4
# Rows that end at a macro's keep-out get a strap pair of their own unless a regular pair lies within this distance of the end (um). The regular pair beside a channel often falls on the keep-out, which left the channel's row ends 4 to 5 um from their first via stack.
set grid_edge_reach 1.35
# A register file draws 9.2 mW through its M4 bars, which meet only one pair of the regular straps, so each gets six pairs of its own.
set grid_macro_straps {fakeregfile_128x64 1.39}

# Placement
# The stamp loop runs from the delivered stamp, its valid bit and the packet's stamp (header bits 15:0) held in each copy's prefetch slots, through the compares that the slots register a cycle ahead against the entry and against the stamp about to be committed, and from the registered commit and the channel match that select between them at the head, through the copy select and the decision, to the selector's packet registers and to the commit that is forwarded into both copies' prefetch slots and written into the table.
set watched_paths [list {stamp loop} \
  [concat {*}[lmap fetch {u_fetch_wrk u_fetch_stb} {
       concat $fetch.slot_delivered* $fetch.slot_entry_valid* $fetch.held_* $fetch.hit_* $fetch.forward_* $fetch.chan_match_q* $fetch.head_copy* $fetch.head_slot* \
         [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat $fetch.slot_header\[0\]\[ $bit \]* }] \
         [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat $fetch.slot_header\[1\]\[ $bit \]* }] }] \
     commit_valid* commit_chan* commit_stamp* guard_start* cur_chan* cur_stamp*] \
  {u_fetch_wrk.slot_* u_fetch_wrk.held_* u_fetch_wrk.hit_* u_fetch_wrk.forward_* u_fetch_wrk.chan_match_q* u_fetch_wrk.guard_* u_fetch_wrk.head_* u_fetch_stb.slot_* u_fetch_stb.held_* u_fetch_stb.hit_* u_fetch_stb.forward_* u_fetch_stb.chan_match_q* u_fetch_stb.guard_* u_fetch_stb.head_* u_selector.cur_* u_selector.state_q* u_selector.s1_keep* u_stamp_table.*}]
set constant_ports {scan_en test_mode}
set place_density 0.62
set setup_margin 10
set max_utilization 70

# Clock tree
# SRAM clock pins are tapped this far ahead of the registers that drive them (ps).
set macro_clock_lead 40
# Taps come from tree nets driven within 70 um of the pin. With no bound the taps took long wires off the port net and the upper levels, and the registers sat at 298 to 354 ps at SS instead of 236 to 275.
set macro_tap_reach 70
# A BUFx12f taps each pin. Behind a BUFx4 the two outermost RAMs were clocked 15 and 20 ps after their registers, and their reads into the CRC terms were the worst setup paths at global route (-34.6 ps). With the BUFx12f every lead came out between 16 and 43 ps.
set tap_buffer BUFx12f_ASAP7_75t_SL
# The tree builder's obstruction-aware mode moved the branch points that fell on the RAM banks back toward the centre, so that
# buffers at x = 219 um drove leaf buffers at the east edge over 145 um of wire, and the registers spread from 228.7 to 320.3 ps
# at SS with 2,307 hold buffers after the tree. Without it the branch buffers are legalized into the channels beside the
# banks: 217.2 to 278.2 ps, 1,295 hold buffers and setup at -25.7 ps instead of -34.7 ps.
set clock_tree_options {-no_obstruction_aware}
# The copy selects drive the catch-up count and the fetches' head selects over 14 levels of logic, which missed setup by up to
# 25.7 ps on that tree after repair, while most of them had 80 ps or more to spare on their inputs (one of them 25 ps).
# Registers like them are clocked one stage early, and setup is repaired again.
set early_clock_slack {0 20}
# The catch-up count's registers still missed setup by up to 23.3 ps on global-route parasitics, from the same start, while
# their outputs had over 100 ps to spare. Registers like them get a late leaf of their own.
set late_clock_slack {15 100}
set late_clock_buffer BUFx2_ASAP7_75t_L
# The tree is built of SLVT buffers. On the placed group an LVT tree clocked the registers 269 to 318 ps after the pin at SS, over the partition's 250 ps, and an SLVT tree 236 to 274 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set hold_margin 5

# Detailed routing
# The gate allows 30 ps of setup. With a fetch for each copy the standby buffer's reads into the CRC terms stay 22.4 ps short on
# global-route parasitics after both rounds of repair and a late leaf, and the last layout gained 26 ps from the gate to sign-off.
set route_setup_limit 30
# The router held one EOL keep-out marker between a read-data net of the working queue's first register file and the next pin
# through its last 58 iterations, also with the unused pins off their nets. The nets of the markers left, and of every pin
# within 1 um of them, lose their wires and are routed again.
set route_mend_rounds 2
set route_mend_iterations 20
set route_mend_reach 1.0

# ECO
# The ECO's route of the nets on its 34 hold cells and slew repairs at the RTL of 6fbf2cf left 1,142 markers (shorts and
# spacing on M2 to M6, 105 of them against the supply) that none of its 63 later iterations worked on, so its first round
# routes the block again whole on the global route's guides. A whole route takes about 47 minutes on eight threads, so a
# later pass routes only its touched nets and falls back to the whole block when they leave markers.
set eco_reroute_all 1

# Routing
# The pin layer is kept free this far from the north and south edges, but for the pins (um).
set pin_edge_band 1.0
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set route_slack_limit 20
# The standby buffer's outermost RAM reads into the CRC terms at the north of the centre over about 100 um, and missed setup
# by up to 39.6 ps on global-route parasitics after repair, with no cell left to size. Registers whose inputs still miss
# after the first round of repair and whose outputs have 60 ps to spare get a late leaf of their own.
set route_late_clock_slack {0 60}
set routing_adjustment 0.25
# Over the RAM banks M5 and M6 are the only free layers, so at the common 0.25 the global router took clock nets around the banks, with two to three times their wire, and the registers east of the centre came 60 to 80 ps late (latest 368 ps at SS). At 0.1 on M5 and M6 the latest was 309 ps on the same tree.
set layer_adjustments {M5 0.1 M6 0.1}
# The ECO's threshold swaps leave this much setup slack (ps), because the previous round's resizing lost 6 ps to the reroute.
set eco_setup_margin 10
# Shift times both resets as inputs with no minimum delay into the synchronizers' first stages, which sign-off found 36 ps (rst_n) and 19 ps (ring_rst_n) short of hold at SS and 30 ps at FF. Two HB4 cells give about 70 ps at FF and 110 at SS, well within the functional bound of one period.
set shift_hold_pins {u_reset_sync.stage1*/D u_ring_node.u_ring_reset.stage1*/D}
set shift_hold_cells {HB4xp67 HB4xp67}
