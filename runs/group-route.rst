group-route
===========

This run took the group from the global route of ``group-grt-3`` through detailed routing, the timing
ECO, fill, GDS and views, and then through a full sign-off in both modes.

Scripts of each stage
---------------------

The stages up to detailed routing were made by the scripts of commit 128b611. Its
``detail_route.tcl`` had no hold repair on global-route parasitics before the routing gate, and its
``global_route.tcl`` repaired hold on global-route parasitics outside the incremental route. Both
differ on this branch, so a clean rebuild will redo the chain from the global route. The later stages
were run by hand on that database, with the environment that the Makefile gives a stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - scripts of
     - run time (s)
   * - synthesis to detailed route
     - 128b611
     - 5,636 for detailed routing
   * - ECO
     - b673ab7 (``eco.tcl`` as in 128b611)
     - 3,410
   * - final, GDS, views
     - 09e861e
     - about 300 together

Detailed routing
----------------

The router started from 55,863 cells at -13.2 ps setup and +4.8 ps hold on global-route parasitics,
and ended clean after four optimization rounds in 88 minutes on four threads, at a peak of 23.4 GB::

   [INFO DRT-0199]   Number of violations = 18306.
   [INFO DRT-0199]   Number of violations = 2440.
   [INFO DRT-0199]   Number of violations = 1735.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

ECO
---

Extracted in a session of its own, the routed group read -11.2 ps setup and -25.7 ps hold. Setup
repair resized seven cells and took the worst path to -2.4 ps. Hold repair at SS and FF with the
8 ps uncertainty and the 5 ps margin added 53 buffers. The 483 nets on new or moved cells were
rerouted, and the router finished clean in 50 minutes (peak 25.1 GB). No pin lost its access point,
so DRT-1231 did not come up::

   [INFO DRT-0199]   Number of violations = 857.
   [INFO DRT-0199]   Number of violations = 344.
   [INFO DRT-0199]   Number of violations = 328.
   [INFO DRT-0199]   Number of violations = 0.

On the new extraction the worst setup path came back to -8.5 ps. These are the CRC terms behind the
working copy's first RAM, whose read data reaches five XNOR levels after the RAM's own 240 ps::

   u_buffer_wrk.rd_crc_term[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1060.25 1068.79   -8.54 (VIOLATED)
   u_buffer_wrk.rd_crc_term[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1057.70 1065.87   -8.17 (VIOLATED)
   u_selector.catchup_last_q[10]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L) 1047.91 1050.91   -3.01 (VIOLATED)

Final and views
---------------

The first final stage stopped on ``DPL-0050 No fillers found for SLVTN``, because the group's clock
tree and taps are SLVT and the fill list held only LVT fillers. The SLVT fillers are now in the list.
The GDS rule then passed without writing anything, because the flow installation's stream writer
exits cleanly when ``seal_file`` is not given. The rule now gives it and checks that the GDS exists.
The views (abstract, netlist, and Liberty and SPEF for slow, typical and fast, each corner in a
session of its own) are at the paths of the Makefile's views rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - DRC markers
     - cells
     - utilization
   * - global route (``group-grt-3``)
     - -13.2
     - -47.8
     - +4.8
     - not run
     - 55,863
     - 0.55
   * - detailed route
     - -13.2 (global-route parasitics)
     - -47.8
     - +4.8
     - 0
     - 55,863
     - 0.55
   * - ECO, extracted
     - -8.5
     - -21.7
     - -0.3
     - 0
     - 55,916
     - 0.55

The clock on the extracted ECO database, without the SRAM clock pins::

   clk registers at slow (ps): 7328 pins, min 221.1, 5% 228.8, median 246.6, 95% 269.4, max 280.5, skew 59.4
   clk registers at fast (ps): 7328 pins, min 120.3, 5% 124.9, median 139.4, 95% 161.2, max 168.2, skew 48.0

Sign-off
--------

The first full sign-off of both modes on this layout failed six checks and passed twenty. With the crossing entries and the misses listed in ``signoff/pending``, the second run ends OPEN (22 passed, record included)::

   SIGNOFF FAIL enping_group-base (not signed off): 20 passed; failed: rtl, crossings, ir, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - result
   * - slack
     - setup -8.5 ps at SS (func, 5 endpoints, -21.8 ps in all), +119.9 at TT, +153.8 at FF. Hold
       +12.7, +6.1 and -1.9 ps (func, ``scan_in[0]``), and -35.9, -32.4 and -30.0 ps in shift from
       ``rst_n`` into the core reset synchronizer, which the flow never repairs in shift
   * - electrical
     - 252 scan inputs over the 320 ps slew limit at SS (worst 471 ps) and 2 at TT
   * - ir
     - 1.03% on VDD and 1.02% on VSS, against 0.5%
   * - drc
     - 414 M6.W.3 markers in the 84 windows drawn, all on the 0.064 um side pins (an even multiple
       of the 32 nm minimum width)
   * - rtl
     - 8 of 7,561 registers differ from the RTL (``u_stamp_table.guard_epoch[1][0..2]`` and the
       fetch units' ``guard_active_q``), while ``guard_epoch[0][3..5]`` of the netlist have no
       partner. Equivalence with the synthesized netlist, the bench and gate simulation pass, so
       this points at register naming in synthesis, but it is not traced yet
   * - crossings
     - the ring node's crossings had no entries. They are now listed (synchronizers, the two
       reset synchronizers and the held data that the synchronized handshake qualifies), and the
       check alone passes 7 of 7 items
   * - passed
     - design, bench, coverage, mutants, gatesim, size, equiv, structure, placement, macros,
       grid, routing, power (144.4 mW), lvs, corners, parasitics, clocks (port registers 30.7 ps
       from the mean), sdc, constrained, exceptions

Every miss stands in ``signoff/pending`` with its figure. The register skew of 56.3 ps that
sign-off reports is also over the specification's 35 ps inside a partition, which sign-off does not
judge at this level.

.. image:: group-route.png

Second ECO round (group-route-2)
--------------------------------

The ECO is now one scripted stage (``eco.tcl``), so a clean rebuild runs the same steps once on
``5_2_route.odb``. In this session it was run by hand with the environment that the Makefile gives a
stage, on a copy of the first round's ``5_3_eco.odb`` as its input (``ECO_SOURCE=5_3_eco_first``). The
round does these steps in order:

#. narrows the 542 west and east pins to one M6 track (0.032 um) about the centre line that their
   wires already use
#. extracts the routed database in a session of its own and reports the paths before the round
#. puts an HB2 delay cell ahead of each hold endpoint under half the margin that has 60 ps of setup
   to spare (``u_ingress_wrk.port_eop`` SI from ``scan_in[0]``)
#. puts two HB4 cells ahead of each reset synchronizer's first stage. Shift times ``rst_n`` and
   ``ring_rst_n`` as inputs with no minimum delay, and only the functional constraints are read in
   the session. In the functional mode these inputs keep only the one-period bound, which the cells
   do not come near
#. runs ``repair_design`` on the extracted parasitics, which buffered the 55 flop outputs whose nets
   carry the long scan hops (65 buffers), and the usual hold repair (5 buffers)
#. reroutes the 412 nets on new or moved cells in an incremental route, checks antennas and runs
   ``check_routed``
#. extracts again and swaps LVT cells on the paths under 10 ps of setup slack for their SLVT twins.
   A twin has the same footprint and pins, so no wire changes. The 74 swaps took the CRC terms behind
   the working copy's first RAM from -8.5 to +10.1 ps

The router finished clean in 50 minutes, and the whole round took 3,505 s at a peak of 26.1 GB::

   [INFO DRT-0199]   Number of violations = 2805.
   [INFO DRT-0199]   Number of violations = 272.
   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 0.
   fast_vt_swap: 74 cells to SLVT, worst setup 10.1 ps

Two things went wrong. First, the slew repair made two paths from the buffered flops fast enough to
miss hold at FF. The hold repair that follows it still reads the old parasitics of those nets, so it
did not see them::

   u_buffer_wrk.g_sram[0].u_sram.u_macro/wd_in[24] (fakeram_256x128)  211.03  190.76  -20.28 (VIOLATED)
   u_buffer_wrk.hold_data[180]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  168.51  166.26   -2.25 (VIOLATED)

The stage now ends with a hold pass on the new extraction, which gives each endpoint under half the
margin delay cells sized by what it lacks (an HB4 for ``wd_in[24]``) and reroutes once more. That pass
was started by hand on this database (``ECO_PASS=hold``) and had to be stopped in detailed routing,
because the packer's and the top's routes took the memory it needed. It has not run to its end.

Second, the database was written again after the threshold swaps, which came after an extraction in
the same session. The extractor drops the router's patch rectangles, so the final DEF holds 6 of the
99,366 patch rectangles of the first round, and sign-off's router check finds the min-area and corner
spacing markers that the patches had closed. The stage now extracts only in a session of its own and
writes the database before any report, so the patches stay. The final database, GDS and views of this
session came from the damaged database and must be rebuilt by rerunning the round from
``5_3_eco_first.odb``.

The side pins no longer break M6.W.3, and the group's abstract from the new final database is
identical to the one that the top is being routed on.

The paths before and after the round, read by the flow on its own extraction with the 8 ps hold
uncertainty, both corners loaded (slew and capacitance pins are those over their limits at any
corner):

.. list-table::
   :header-rows: 1

   * - Database
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - shift hold, ``rst_n`` (ps)
     - slew pins
     - router markers
     - design area (um2)
   * - first round (input)
     - -8.5
     - -21.7
     - -0.3
     - -25.3 at SS, -17.8 at FF
     - 252
     - 0
     - 20,634
   * - second round
     - +10.1
     - 0.0
     - -20.3
     - met
     - 15
     - 0 (34,638 at sign-off, patches lost)
     - 20,641

Sign-off of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run of both modes (``build/signoff/enping_group-3``, record included) judged the final
database of this round::

   SIGNOFF FAIL enping_group-base (not signed off): 19 passed; failed: routing, drc, lvs, slack; open: rtl, ir, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - result
   * - slack
     - setup +10.1 ps at SS, +99.6 at TT and +144.8 at FF (func). Hold +12.4, +1.8 and -20.3 ps in
       both modes, the two paths that the slew repair sped up. The reset synchronizers meet hold in
       shift at every corner
   * - electrical
     - 15 pins over 320 ps at SS (worst 389 ps), 1 at TT and FF, against 252 before
   * - drc
     - no M6.W.3 marker on the side pins (414 before). 22,075 markers of V1.M2.EN.2, M3.S.6, M2.S.6
       and V1.S.3, and 13 M2 wires or vias of the database missing from the GDS, which the run before
       did not have and which most likely stand where the patch rectangles were lost
   * - routing
     - 34,638 markers of the router's own check (min-area on M2 and M3, corner spacing), from the
       lost patches
   * - lvs
     - the same 13 missing wires or vias
   * - ir
     - 1.03% on VDD and 1.02% on VSS, unchanged
   * - rtl
     - the same 8 registers, now traced (below)
   * - passed
     - design, bench, coverage, mutants, gatesim, size, equiv, structure, placement, macros, grid,
       power (144.4 mW), corners, parasitics, clocks (register skew 57.0 ps), sdc, constrained,
       exceptions, crossings

The abstract that views wrote from this final database is byte for byte the one at the top's
planning path (the abstract of the first round's final database after ``narrow_side_pins``).

Register names in the RTL check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight registers come from synthesis, not from the layout. ``u_stamp_table`` keeps a 3-bit
``guard_epoch`` for each of its 64 channels as an unpacked array, and Yosys takes it for a memory with
64 write ports. Its memory pass then widens it before mapping it to flops::

   Widening base width of memory guard_epoch in module enping_stamp_table by factor 32.
   Adding EN signal on $memory\guard_epoch[1]$2120 ($dff) ... (D = $1004y, Q = \guard_epoch[1] [95:93]).

The netlist therefore holds two 96-bit words, and its ``guard_epoch[w][b]`` is channel 32w + b/3, bit
b mod 3. Only channel 0 keeps its RTL name. Sign-off pairs the names, so ``guard_epoch[1][0..2]`` (in
fact channel 32) differs from the RTL's channel 1, and ``guard_epoch[0][3..5]`` (channel 1) has no
partner. ``guard_active[1]`` and the fetch units' ``guard_active_q`` read those epochs, so they go
unmatched as well. Equivalence with the synthesized netlist, the bench and gate simulation still pass.

The fix belongs in the flow's synthesis: ``proc`` and ``memory -nowiden`` ahead of ``synth`` map
every such array word by word. On the stamp table alone that gave the same 1,414 flops, now named
``guard_epoch[0..63][0..2]``, and 6,879 generic cells against 6,339 before mapping. It changes the
netlist, so it needs a rebuild of the group from synthesis through routing (about three hours on four
threads), which was not done here.

IR drop
~~~~~~~

The drop is highest in the short rows of the logic channels beside the RAMs and register files, and in
the register files themselves. The worst VDD pin is a clock buffer at (332.7, 32.7) um at the west end
of a channel row, whose nearest M2 to M5 via stack is the stripe at x = 336.3 um. The macros' M4 bars
are joined to the M5 stripes above them but not to the rows. The worst VSS pin is the standby copy's
upper register file at (255.8, 74.2) um, which draws its current through its M4 bars into the
0.12 um M5 stripes. Sign-off feeds each rail over its 19 M6 pin shapes, which leaves the drop in the
vias and lower layers. Bringing it under 0.5% needs more M5 (a stripe pair at each channel edge, or
the 5.4 um pitch halved) and M4 to M5 connections along the register files. Either one takes M5
tracks that signal wires now use, so it needs a new routing and was not carried.

First round with narrowed pins (group-route-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the second round's layout is damaged and its rerun needs two detailed routes that did not fit
beside the packer's and the top's, the group's final layout was made again from the first round's
database (``5_3_eco_first.odb``, made by the ECO stage of commit 48d79fc) with one change:
``narrow_side_pins`` of commit ac99066, in a session that loads the database, narrows the 542 side
pins and saves it as ``5_3_eco.odb``. No net is rerouted, because the wires and V5 vias that enter
the pins already run on their centre lines. Final, GDS and views then ran by hand with the commands of
the Makefile's rules and the scripts of commit 4568405. The second round's files are kept in
``build/enping_group/base/eco2_lost_patches/``.

The final DEF holds 99,360 patch rectangles, the abstract is byte for byte the one the top was
routed on in its second round, and the timing is that of the first round (-8.5 ps setup at SS,
-0.3 ps hold in the flow's own report). Sign-off run 4 on it passes routing, lvs and drc, apart from
the rows of the damaged layout that it asks to remove; the deck finds no M6.W.3 marker::

   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row enping_group:routing:rules/*: remove the row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/*: nothing fails under the pending row enping_group:drc:rule/*: remove the row
           note: 27450 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Check
     - run 2 (first round)
     - run 3 (second round, patches lost)
     - run 4 (first round, narrowed pins)
   * - setup WNS at SS (ps)
     - -8.5
     - +10.1
     - -8.5
   * - hold WNS at FF, functional / shift (ps)
     - -1.9 / -30.0
     - -20.3 / -20.3
     - -1.9 / -30.0
   * - slew pins over 320 ps at SS
     - 252
     - 15
     - 252
   * - M6.W.3 markers
     - 414
     - 0
     - 0
   * - routing, lvs, drc
     - pass, pass, 414 markers
     - fail (34,638 router-check markers, 13 wires missing from the GDS)
     - pass
   * - IR drop VDD / VSS
     - 1.03% / 1.02%
     - 1.03% / 1.02%
     - 1.03% / 1.02%

With the pending rows set to this layout, run 5 (``--record``) gives the verdict in
``runs/signoff-runs.csv``. The second round's gains (setup met, the shift-mode reset hold, the slew
repair) come back with its rerun.

Next steps
~~~~~~~~~~

The round must be rerun from ``5_3_eco_first.odb`` with the stage as it now stands, which keeps the
patches and ends with the hold pass. That takes two detailed routes (about 50 minutes each, 26 GB).
The remaining 15 slew pins come from the same repair on old parasitics and should get a second
``repair_design`` in the hold pass once the new extraction is read.

group-route-4: the rebuild
--------------------------

The build folders were lost with the machine, so the group was built again from the committed scripts, this time with
the partitions keeping M6 free within 1 um of their north and south edges but for the pins (``keep_pin_edges_open`` in
the global-route stage), so that the top can reach a pin over that band, and with the second ECO round as one scripted
stage.

Synthesis without widening
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt synthesized with ``memory -nowiden``, which keeps the stamp table's ``guard_epoch`` register names
(the rtl miss of run 5). Its netlist (52,079 cells against 52,259) placed as well as before, but the register tree did
not::

   clk registers at slow (ps): 7328 pins, min 228.3, 5% 234.3, median 256.2, 95% 304.3, max 337.6, skew 109.3

The latest registers lay within 50 um of the west and east edges, and the global route ended at -47.9 ps of setup,
from registers clocked at 330 ps into registers clocked at 223 ps. Two other tree settings did not help (clusters of
20 within 30 um: skew 96.0 ps and -56.1 ps setup; the packer's far-leaf taps: 223.4 ps). The same scripts on the
widened netlist repeat ``group-cts-3`` to the picosecond (skew 54.7 ps, -2.5 ps setup), and the placement does not
depend on the thread count (the placed database is the same byte for byte on four and six threads). So the group keeps
Yosys's widening for now (``memory_nowiden 0``), and the eight register names stay open.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

On the widened netlist the global route ended at -13.5 ps of setup and -19.6 ps of hold, against -13.2 ps and +4.8 ps
in ``group-grt-3``, with the register tree at 61.7 ps of skew at SS. The detailed- route stage added 203 hold buffers,
and the gate passed::

   route gate: worst setup slack from other starts -13.5 ps, worst hold slack 5.0 ps

The router finished clean in its seventh iteration, in 84 minutes on four threads at a peak of 23.8 GB (17,509, 2,057,
1,232, 27, 1, 1 and 0 violations). The stage ran by hand with the script of commit ab642e6, whose detailed-route and
repair scripts are those of c2e0464.

ECO and sign-off
~~~~~~~~~~~~~~~~

The scripted ECO stage (commit c2e0464) ran both rounds on the routed database, with each extraction in a session of
its own. On extracted parasitics it started from::

   eco: extracted worst setup -11.2 ps from other starts, worst hold -27.1 ps
   eco: 159 pins over their slew or capacitance limit

The first round gave the reset synchronizers' first stages two HB4 each, put delay cells on the short hold endpoints,
repaired slew and added 56 hold buffers, and rerouted 1,217 nets (3,034 violations down to 0 in five iterations). The
second round, on the new extraction, ran ``repair_design`` again with the delay cells and rerouted 286 nets (437 to
0). Threshold swaps then took 95 cells to SLVT. The stage took 93 minutes on five threads at a peak of 24.5 GB, and
its report on the final extraction reads::

   worst setup slack (ps): -40.6
   worst hold slack (ps): 4.1
   clk registers at slow (ps): 7328 pins, min 221.2, 5% 228.5, median 247.3, 95% 274.8, max 290.4, skew 69.3

No pin is over its slew or capacitance limit. The two setup misses are the scan inputs ``scan_in[0]`` and
``scan_in[6]`` into the ingress ``port_eop`` SI pins, which the functional constraints time as inputs with 564 ps of
external delay. The first hold buffer of each chain sits at the port and drives about 12 fF of wire (154 ps of slew at
SS), and the swaps leave hold cells alone::

   scan_in[0] (in)                                840.3
   hold12599/Y (HB4xp67_ASAP7_75t_SL)      133.6  973.9
   hold_mend_112537/Y (HB2xp67_ASAP7_75t_SL) 80.0 1053.9
   hold12600/Y (HB4xp67_ASAP7_75t_SL)       63.3 1117.2
   slack (VIOLATED)                               -40.6

Final, GDS and views then ran by hand with the commands of the Makefile's rules (final and GDS with commit 0ed36b6,
views with 1a2866e). Sign-off run 6 (``--record``) on this layout:

::

   SIGNOFF OPEN enping_group-base (not signed off): 24 passed; open: rtl, ir, slack
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.035 ns (at least 0), scan_in[0] to u_ingress_wrk.port_eop$_DFF_P_/SI; 2 of 16409 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.0894 % (at most 0.5), 7.63 mV at clkbuf_5_21_0_clk_regs (332.694, 32.67)
           fail drop/VSS: 1.0174 % (at most 0.5), 7.12 mV at u_queue_stb.g_rf[1].u_rf.u_macro (255.754, 74.184)
   OPEN  rtl          5 of 6 items passed
           fail registers: 8 of 7561 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Check
     - run 5 (``group-route-3``)
     - run 6 (this layout)
   * - setup WNS at SS, TT, FF (ps)
     - -8.5, +119.9, +153.8
     - -35.0, +58.0, +109.2
   * - hold WNS at SS, TT, FF, functional and shift (ps)
     - +12.7, +6.1, -1.9 / -35.9, -32.4, -30.0
     - +13.6, +8.2, +4.0 in both modes
   * - slew pins over their limit
     - 252
     - 0
   * - routing, lvs, drc
     - pass
     - pass
   * - register skew (ps)
     - 56.3
     - 65.6
   * - IR drop VDD / VSS
     - 1.03% / 1.02%
     - 1.09% / 1.02%
   * - power (mW)
     - 144.4
     - 144.4

The electrical and hold misses of run 5 are gone, and the one setup miss left is on two scan-input paths. Its fix is
to let the ECO's setup pass resize or move the first hold buffer of a chain, or to give those inputs a repeater at the
port ahead of the hold chain, with a new reroute. The IR miss waits for the rebuild on the new grid, and the register
names for a tree that holds without widening. The top's own timing and routing on these views have not run.


.. image:: group-route-4.png

The picture shows the rebuilt group's final routing, made with ``make picture-enping_group STAGE=6_final VIEW=routing``.
The M6 bands along the north and south edges hold nothing but the pins.

group-route-5: the rebuild on the new grid
------------------------------------------

The group ran again from its power grid with the grid change of ``group-ir-study`` (a strap pair at each channel row end that
the regular pattern leaves unfed, six pairs over each register file), by hand with the Makefile's commands on four threads
(``VARIANT=grid``, then moved into ``base``), with the scripts of commits f62acd6 to 18f9c1d. Placement and the clock tree came
out the same as in ``group-route-4`` (identical clock reports). Global route: -17.1 ps setup and -22.8 ps hold (-13.5 and
-19.6 before); the detailed-route stage added 123 hold buffers, passed its gate (-17.1 ps setup from other starts, +5.0 ps hold)
and routed clean in seven iterations (17,817, 2,008, 1,091, 29, 4, 4, 0) in 93 minutes. The stage then stopped on a garbled
command after saving its database, because its script had been edited while it ran; nothing after the save was lost.

The ECO (103 minutes) repaired 284 slew pins and added 44 hold buffers in its first round (1,188 nets rerouted). In its second
round the new stem trim (``hold_stem_trims``) took one hold cell off each of the two scan inputs that missed setup::

   hold stem of scan_in[0]: setup -12.5 ps, 1 of 2 hold cells out (hold12570), hold slack left 19.0 ps
   hold stem of scan_in[6]: setup -35.3 ps, 1 of 2 hold cells out (hold12569), hold slack left 33.4 ps

and the threshold swaps then moved 80 cells to SLVT: +6.6 ps setup and +4.7 ps hold in the flow's report, stamp loop +84.5 ps,
register skew 60.4 ps at SS and 50.0 ps at FF.

Sign-off run 7 (``--record``, commit 30c54b5): setup +6.6 ps at SS, hold +16.9 / +10.2 / +4.4 ps at SS / TT / FF in both modes,
static IR drop 0.31% (2.15 mV) against 0.5%, register skew 57.6 ps, power 144.4 mW, 55,926 cells, routing, DRC and LVS clean.
It ends FAIL on three checks: ``slack`` and ``ir`` only because their pending rows had no miss left under them (both rows are
now removed), and ``electrical`` on one pin, ``stb_buf_wr_data[33]`` D at 326 ps of slew against 320 ps, now listed.
``rtl`` stays open with the 8 register names that memory widening renames.

The slew pin: ``slew_vt_swap`` (ECO, commit b5d5fe3) swaps the cell that drives a pin over its slew limit to SLVT, which keeps
every wire. Run by hand on the routed ECO database (``ECO_SOURCE=5_3_eco ECO_PASS=hold``, four threads, 3 minutes), it swapped
one cell (``_54450_``) and left no slew pin, no hold endpoint under half the margin and no stem to trim, so nothing was rerouted;
final, GDS and the views per corner followed. Sign-off run 8 (``--record``, commit b5d5fe3): setup +6.6 / +123.8 / +156.6 ps and
hold +16.9 / +10.2 / +4.4 ps at SS / TT / FF, IR drop 0.31%, routing, DRC and LVS clean, power 144.4 mW, all figures as in run 7.
It ends FAIL on ``electrical`` only because its pending row had no miss left under it (the row is now removed), with ``rtl``
open on the 8 register names. ``signoff run --only electrical`` after the row's removal: see the README.
