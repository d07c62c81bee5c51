packer-place-3 to packer-route-1
================================

These runs took the packer from synthesis towards GDS at the new outline (373.734 um wide, 48%
utilization) on the RTL of commit 9c97d80, as far as detailed routing. At 48% of
the 5,757 um\ :sup:`2` that the floorplan counts, the core is 32.13 um tall (119 rows), not the
35.64 um that the specification derives from the first synthesis (6,358 um\ :sup:`2`)::

   floorplan: cells 5757 um2, core 373.734 x 32.130 um

Clock tree
----------

Placement closed setup with ideal clocks (+9.8 ps). After the tree, setup is short only on paths from
``eg_ready`` and the ``in<g>_valid`` ports into clock-gate enables, and hold repair at SS and FF
(8 ps uncertainty, 5 ps margin) added 5,723 cells for 13,269 failing endpoints. Almost all of them
are the group data inputs, whose minimum input delay of 0 ps meets FIFO registers clocked at the
mean arrival. The few left are scan paths into the late registers named below::

   0     | 0 |    0 | 0 | +0.0% | -83.137 | -186063.500 | u_fifo0.write_count[3]$_SDFFE_PN0P_/SI
   final | 0 | 2111 | 0 | +8.8% | -30.949 |    -201.409 | u_fifo0.write_count[3]$_SDFFE_PN0P_/SI

The stage report now gives the register skew apart from the clock gates, because
``report_clock_skew`` counted the gates' own clock pins, which the tree clocks early on purpose. The
registers spread 40 ps between the 5th and 95th percentiles at SS, but the ungated branch (write
counts, credits, the register block) runs to 370 ps, 73 ps after the median::

   clk registers at slow (ps): 11373 pins, min 271.4, 5% 277.4, median 297.6, 95% 317.4, max 370.0, skew 98.6
   clk registers at fast (ps): 11373 pins, min 135.6, 5% 142.9, median 152.7, 95% 161.9, max 209.7, skew 74.1
   clk gates at slow (ps): 49 pins, min 145.2, 5% 149.3, median 166.9, 95% 229.6, max 235.8, skew 90.6

That branch's registers are few and spread over the whole width, so its last buffers drive wires of
up to 200 um. At FF the cells speed up and the wires don't, which makes those registers later still
against the rest, and they carry the worst hold paths. We tried the tree builder's options on the
placed packer and measured before repair. None moved the late registers, so the tree is unchanged:

.. list-table::
   :header-rows: 1

   * - Tree
     - setup WNS (ps)
     - hold WNS (ps)
     - latest register at SS / FF (ps)
   * - as before (sink clustering)
     - -140.3
     - -81.5
     - 373.0 / 211.5
   * - ICGx3 for every gate
     - -129.5
     - -85.2
     - not read
   * - clustering diameter 30 um
     - -136.5
     - -149.6
     - 423.4 / 245.8
   * - diameter 20 um, 10 sinks
     - -157.2
     - -101.7
     - 392.1 / 223.8
   * - buffers every 50 um
     - -153.4
     - -96.2
     - 374.0 / 212.5
   * - buffers every 100 um
     - -136.9
     - -72.1
     - 367.9 / 211.4
   * - balanced levels
     - -140.3
     - -81.5
     - 373.0 / 211.5

Ports into clock-gate enables
-----------------------------

Every setup path that fails after the tree starts at ``eg_ready`` or an ``in<g>_valid`` port. No
path between registers fails. The tree clocks each gate early by the latency of its own subtree,
which for 140 to 270 registers spread across a slice is 110 to 200 ps, while the port budgets count
from the mean register arrival. For an entry gate of group 2 at global route that leaves 48 ps for
the input buffer, the write-pointer decode and the wire::

   564.0  898.7 ^ input external delay           (reference register at 334.7 ps)
          1026.0 ^ u_fifo2.gen_entry[3].u_gate.u_icg/CLK   (889 + 137.0)
   -25.0  1001.0   clock uncertainty
   -54.5   946.5   library setup time
                   -86.2   slack (VIOLATED)

Of the 300 ps that the specification leaves inside the packer for ``in<g>_valid``, the early gate
clock takes about 200 ps and the gate's setup 55 ps. Of the 399 ps for ``eg_ready``, about 160 ps
and 46 ps. A stronger gate (ICGx3) shortened the subtrees by too little to matter (table above). The
detailed-route gate and the ECO stage therefore judge setup on every other start point and report
these ports apart (``open_budget_ports`` in the packer's setup). Their slack before detailed
routing is given below.

Global route
------------

The packer routes globally without overflow at the 0.15 adjustment::

   M4              382032        223379           58.47%             0 /  0 /  0
   M5              361770         50460           13.95%             0 /  0 /  0
   M6              240272        121216           50.45%             0 /  0 /  0
   Total          1790290        758189           42.35%             0 /  0 /  0

The first run repaired setup and then hold once, and ended at -129.6 ps on the ``eg_ready`` slice
gates. The OR3 beside the west slice gate was fed by an eight-load net whose far end switched in 235
to 370 ps, because the reroute after hold repair had moved it. A setup repair on the final routes
took that back to -44 ps. The same repair made the ``in1_valid`` net faster, and that net also feeds
the write counts, whose registers sit on the late branch: hold went from -4.5 to -35.3 ps and the
routing gate stopped the run. Both repairs now run in two rounds, and the second hold repair
delays the write-count branch again::

   u_fifo1.write_count[1]$_SDFFE_PN0P_/D   292.64  296.79   4.15 (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
     - utilization
   * - placement
     - +9.8
     - 0
     - not timed
     - not run
     - 28,319
     - 0.514
   * - clock tree
     - -64.8
     - -933
     - -28.9
     - not run
     - 36,978
     - 0.604
   * - global route, one round
     - -86.2
     - not read
     - -35.3
     - 0
     - not counted
     - 0.62
   * - global route, two rounds
     - -86.2
     - -2,199
     - +2.0
     - 0
     - 38,598
     - 0.619

Of the 38,598 cells after global routing, 7,078 are hold buffers (HB cells).

Detailed routing
----------------

The first detailed route started from that database and was stopped in its third iteration. It kept
about 5,900 M6 rect-only markers from the first iteration on, while the other kinds fell::

   [INFO DRT-0199]   Number of violations = 12586.
   Rect Only            0      0      0      0      0      0      0      0      0   5859

M6 runs east-west and allows rectangles only. The north and south pins were 0.064 um stubs on the
M7 tracks, and the router reaches them from M5, whose tracks meet only one M7 track in three. For
the other two the M6 pad of the M5 via overhangs the pin, which makes an L. The north and south pins
of both partitions are now 0.16 um wide, a width that M6 lists, so that a via from the nearest M5
track lands inside the pin, and the packer's central south band went from a 0.128 to a 0.256 um
pitch to make room.

With the wider pins the packer overflowed by 25 at the 0.15 adjustment, in the crossbar, and the
router asked for 0.12, which routes without overflow at 42% use. At 0.12, hold repair on
global-route parasitics found 4,384 endpoints and was still running after 45 minutes, because each hold buffer
rerouted its nets at once. Hold is now repaired on placement estimates inside an incremental route,
as after the tree, and the new nets are routed together at its end.

That left hold at -46.1 ps on global-route parasitics (TNS -43,204 ps), mostly scan and data inputs of
``u_fifo1``'s entries, whose subtrees are slower on the routed clock wires than on the M5 estimate.
The detailed-route stage now repairs hold on global-route parasitics first, in its own session,
where a hold buffer doesn't reroute its nets at once. That took 85 s and added 2,695 cells, and it
stops where hold and setup bind the same paths::

   [INFO RSZ-0046] Found 4339 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route gate: worst setup slack from other starts -22.7 ps, worst hold slack -31.5 ps

The packer's gate takes 30 ps of setup and 35 ps of hold (its own settings under Detailed routing),
since the ECO stage repairs on extracted parasitics. The ports into the gate enables stood at:

.. list-table::
   :header-rows: 1

   * - Port
     - budget inside the packer (ps)
     - setup slack before detailed routing (ps)
   * - ``eg_ready``
     - 399
     - -11.1
   * - ``in0_valid``
     - 300
     - -45.6
   * - ``in1_valid``
     - 300
     - -48.6
   * - ``in2_valid``
     - 300
     - -89.1
   * - ``in3_valid``
     - 300
     - -62.2

The second detailed route started with 8,732 hold cells, over a fifth of the packer's cells. Its first
iteration ended with 2,311 rect-only markers on M6 instead of 6,562, but with more of the others
(39,778 in all against 34,892), and took 23 minutes on six threads. The rect-only markers then fell with the rest::

   [INFO DRT-0199]   Number of violations = 39778.
   Rect Only            0      0      0      0      0      0      0      0      0   2311
   Short                0   4672    283   1493     38   1631     41    163     30    479
   eolKeepOut           0   6090      0   2172      0   3144      0    495      0    171

.. list-table::
   :header-rows: 1

   * - Router iteration
     - violations
     - of them M6 rect-only
     - time on six threads (min)
   * - 0
     - 39,778
     - 2,311
     - 23.5
   * - 1
     - 12,355
     - 993
     - 28.5
   * - 2
     - 10,349
     - 684
     - 25.4
   * - 3
     - 3,090
     - 55
     - 20.1
   * - 4
     - 2,146
     - 33
     - 10.8

Where this stands
-----------------

When this record was written the router was in its fifth iteration and still converging, so the
ECO, fill, GDS, views and the full sign-off of the packer have not run yet, and ``runs/signoff.csv``
has no row from a routed layout. Nothing after global routing has been judged by sign-off: routing
and DRC markers, the extracted timing at each corner, power, IR drop, LVS and the netlist checks
are all still open. The known misses to expect are the port paths into the clock-gate enables
above, and hold on the paths that setup also binds.

The figures that the next run should improve are the hold cells (8,732 before detailed routing) and
the late ungated clock branch behind them. Every ``in<g>_data`` bit has a minimum input delay of 0
into eight entry registers, and the write counts, credits and the register block sit on a branch
whose leaves arrive 70 to 140 ps after the median at SS and later still at FF. A tree that clocks
that branch with the rest would cut both the hold cells and the crowding they bring to detailed
routing.


packer-cts-5 and packer-grt-4
=============================

These runs took the packer with the FIFO entries written from registers alone (the entry under the
write count takes the input word whenever the FIFO is not full) from synthesis to global routing.
Placement closed setup at +18.5 ps with ideal clocks on 29,471 cells (6,180 um\ :sup:`2`, 51%).

The late free-running branch
----------------------------

The tree builder puts the free-running registers (write counts, credits, register block, ring node)
on a tree of their own (``clk_regs``), delayed to meet the gated branches. Its upper buffers sit
between x = 190 and 250 um, where most of those 386 registers are, and its leaves over FIFOs 0 to 2
hung 54 to 141 um from their driver. The write counts and credits on those leaves were the latest
registers of the packer::

   clkbuf_2_0__f_clk_regs (227,24) -> clkbuf_leaf_39_clk_regs(137,16) clkbuf_leaf_1_clk_regs(176,21) clkbuf_leaf_0_clk_regs(89,27) ...
   414.1  u_fifo0.write_count[0]   on clknet_leaf_0_clk_regs   (placement estimate at SS, ps)
   401.5  u_fifo1.write_count[0]   on clknet_leaf_39_clk_regs
   370.0  u_fifo2.write_count[0]   on clknet_leaf_1_clk_regs

The clock-tree stage now taps a leaf of the free-running tree that lies more than 50 um from its
driver from a point of the free-running tree within 70 um of it, through a buffer beside the leaf, at
the arrival of its near siblings. This is the SRAM tap of the group, with a different target. The
three leaves came in within 0.3, 0.0 and 25.9 ps of their target::

   clkbuf_leaf_39_clk_regs/A   siblings  272.7 ps, pin  272.5 ps, lead   0.3 ps, from delaynet_11_clk
   clkbuf_leaf_1_clk_regs/A    siblings  272.7 ps, pin  272.7 ps, lead  -0.0 ps, from delaynet_11_clk
   clkbuf_leaf_0_clk_regs/A    siblings  272.7 ps, pin  246.8 ps, lead  25.9 ps, from delaynet_15_clk

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - before the taps
     - with the taps
   * - registers at SS: median / max / skew (ps)
     - 303.6 / 366.1 / 96.1
     - 303.6 / 333.8 / 63.7
   * - registers at FF: median / max / skew (ps)
     - 156.2 / 204.4 / 67.0
     - 156.1 / 172.4 / 34.9
   * - setup WNS / TNS (ps)
     - -43.9 / -145.9
     - -43.4 / -113.5
   * - hold WNS / TNS (ps)
     - -27.9 / -174.5
     - -17.6 / -18.6
   * - hold buffers
     - 5,857
     - 5,841

The hold buffers hardly change. Almost all of them sit on the group data inputs, whose minimum input
delay of 0 ps from the mean arrival meets FIFO registers clocked later than the mean, and the taps do
not move those registers.

Global route
------------

At the 0.12 adjustment the router ran out its 50 extra rounds with an overflow of 12, on M4 and M5 at
x = 136 um in crossbar slice 2, and asked for 0.10. The run before the taps met the same congestion,
so it does not come from them::

   M4              382130        234289           61.31%             1 /  0 /  8
   M5              363188         54594           15.03%             0 /  1 /  4
   [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 10%

At 0.10 it routes without overflow at 40.6% use (670 s). Its two repair rounds added 167 hold
buffers. On global-route parasitics the clock comes out about 60 ps later than the estimate that
the tree was built with, and the spread grows again::

   clk registers at slow (ps): 11373 pins, min 302.5, 5% 320.9, median 362.2, 95% 392.0, max 408.8, skew 106.3
   clk registers at fast (ps): 11373 pins, min 157.4, 5% 169.8, median 188.6, 95% 224.6, max 235.3, skew 77.9

Routing gate
------------

The detailed-route stage repaired hold on global-route parasitics (1,930 buffers for 3,457
endpoints) and then stopped at its gate::

   from eg_ready, setup -94.8 ps (open budget)
   Error: detail_route.tcl, 29 slack -57.3 ps setup and -7.1 ps hold is more than 30 and 35 ps short, so detailed routing is not started

With the valid ports off the clock gates, ``in<g>_valid`` is no longer an open budget and is held to
the gate. Three of the four meet it (``in0_valid`` +24.8, ``in1_valid`` +10.5, ``in2_valid``
+20.0 ps). ``in3_valid`` misses by 57.3 ps into FIFO 3's write count, for two reasons that the path
shows. The earlier hold repairs put 137 ps of buffers on the port, and the write count is clocked
86 ps before the mean arrival that the budget counts from (it is among the earliest registers, at
the 302 ps minimum before the early derate)::

                      372.6  372.6   clock network delay (propagated)
                      564.0  936.6 v input external delay
     1    1.2   34.1   83.1 1022.3 v hold15600/Y (HB4xp67_ASAP7_75t_L)
     1    2.4   14.1   30.3 1052.6 v hold15461/Y (BUFx3_ASAP7_75t_L)
     3    4.3   13.2   23.2 1075.8 v hold10568/Y (BUFx6f_ASAP7_75t_L)
   ...
                      286.6 1175.6   clock network delay (propagated)
                             -57.3   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - instances with taps
     - utilization
   * - placement
     - +18.5
     - 0
     - not timed
     - not run
     - 29,471
     - 0.51
   * - clock tree (taps)
     - -43.4
     - -113.5
     - -17.6
     - not run
     - 38,254
     - 0.61
   * - global route (0.10)
     - -94.8 (``eg_ready``), -57.3 from other starts
     - -2,436
     - -51.8
     - 0
     - 38,529
     - 0.61

Where this stands
-----------------

The packer is not routed in detail, so its ECO, fill, GDS, views and full sign-off have not run, and
the top has no views of it from this run. The next step is the clock on global-route parasitics, where
the registers spread over 106 ps at SS against 64 ps on the estimate that the tree was built with.
Why the routed clock nets come out later, and which branches, has not been traced yet. FIFO 3's
write count needs to arrive near the mean for ``in3_valid`` to meet its budget. The hold buffers
(about 7,900 with those of the detailed-route stage) are still mostly on the group data inputs. The ``eg_ready`` paths into the crossbar's gate enables stay short by
about 95 ps, as before.

.. image:: packer-grt-4.png


packer-route-2
==============

This run took the packer from its global route (``packer-grt-4``, made by the scripts of commits
b673ab7 and a961804) through detailed routing, the ECO, fill, GDS and views, with the scripts of
the commits named in each stage below. ``flow/lib/pins.tcl`` changed after the global route (the
side pins, which the packer does not use), so make would have redone the packer from its
floorplan. The stages from detailed routing on were therefore run by hand with the environment of
the Makefile's ``run_stage``.

Routing gate
------------

The gate stopped the previous attempt on ``in3_valid`` into FIFO 3's write count. Tracing the
port's net on the global-route database shows a chain of three buffers in front of every load, and
that none of the loads needs it::

   in3_valid -> hold15600 (HB4xp67) -> hold15461 (BUFx3) -> hold10568 (BUFx6f) -> _33983_, _33990_, rebuffer15588
   hold slack at the four loads at FF (ps): 63.9, 71.6, 67.3, 78.1
   delay of the chain at SS / FF (ps): 136.6 / 60.7

The chain was built up by the hold repairs of the clock-tree and global-route stages, which run on
placement estimates. There the write counts are clocked 35 ps (FF) to 55 ps (SS) later against the mean than on
global-route parasitics, so the stem looked short of hold, and setup repair in between had resized
the first hold buffer and removed the port buffer. On global-route parasitics the write count is
clocked 86 ps before the mean at SS and 8 ps after it at FF, so the same stem costs 137 ps of setup
at SS and buys 61 ps of hold at FF that nothing needs.

The detailed-route stage now releases such stems before its hold repair (``release_input_stems`` in
``flow/lib/repair.tcl``). For every input whose setup is short and whose net runs through a chain of
single-load buffers with a hold buffer among them, the chain goes back to one plain port buffer
(BUFx4) and all loads move behind it. The hold repair that follows then buffers only the loads that
still miss hold, because it splits a net's loads by their own hold slack. On this database it
released 40 ports (``in3_valid``, ``scan_in[8]`` and 38 of group 2's data, byte and channel
inputs) and 275 loads. After the repair every released load met hold at SS and FF with the 8 ps
uncertainty (worst +16.6 ps) and setup at SS (worst +9.6 ps, the write count)::

   input stem of in3_valid: 3 buffers (hold15600 hold15461 hold10568) to one BUFx4_ASAP7_75t_L, setup -57.3 ps
   released load: _33983_/A slow setup 9.6 slow hold 85.2 fast setup 140.4 fast hold 40.2 ps
   released load: _33990_/A1 slow setup 89.5 slow hold 62.6 fast setup 181.1 fast hold 28.4 ps

With ``in3_valid`` out of the way the gate met the next paths, from ``in0_eop`` (-43.5 ps) and
``scan_in[4]`` (-33.8 ps). Both carried HB4xp67 buffers that this stage's own hold repair had just
inserted, one of them 131 ps on a long wire. The repair takes a buffer back only when the design's
worst setup slack falls below its margin, and that worst slack is ``eg_ready``'s open budget
(-94.8 ps), so any other path could be taken down to it. ``hold_repair`` now sets the setup paths
from the open-budget ports aside (a false path that it removes again) while it runs. The setup from
other starts then stays at -1.1 ps, and hold is left at -21.0 ps on group 0's entry words, where
setup and hold bind the same data paths. The ECO on extracted parasitics takes that up.

.. list-table:: Worst slack from each group of inputs on global-route parasitics, after the stage's hold repair (ps)
   :header-rows: 1

   * - Start
     - setup before
     - hold before
     - setup after
     - hold after
   * - ``in0_valid``
     - +24.8
     - +13.2
     - +24.8
     - +13.2
   * - ``in1_valid``
     - +14.2
     - +11.3
     - +14.2
     - +11.3
   * - ``in2_valid``
     - +23.2
     - +16.9
     - +23.2
     - +16.9
   * - ``in3_valid``
     - -57.3
     - +63.9
     - +9.6
     - +28.4
   * - ``eg_ready`` (open budget)
     - -94.8
     - +14.5
     - -94.8
     - +14.5
   * - ``in*_data``
     - -39.7
     - -7.1
     - -1.1
     - -21.0
   * - ``in*_bytes``
     - -14.6
     - +5.7
     - +13.7
     - +5.7
   * - ``in*_chan``
     - -9.7
     - -2.2
     - +10.8
     - -2.6
   * - ``in*_sop``
     - -5.7
     - -3.1
     - +58.6
     - -3.1
   * - ``in*_eop``
     - -43.5
     - +7.0
     - +23.8
     - +5.4
   * - ``scan_in``
     - -33.8
     - +9.3
     - +5.4
     - +2.6
   * - hold buffers added by the stage
     - 1,930
     -
     - 1,651
     -

The gate now passes::

   from eg_ready, setup -94.8 ps (open budget)
   route gate: worst setup slack from other starts -1.1 ps, worst hold slack -21.0 ps

Detailed routing
----------------

The stage ran with the scripts of commit 0c7f7ee. It started at 17:55 UTC, after waiting 26 minutes
for 20 GB of free memory beside the group's ECO and the top's detailed route. The gate passed on
39,016 cells (taps included), and the router began from 34,797 violations, 5,000 fewer than the
previous attempt, with about the same share of M6 rect-only markers::

   [INFO DRT-0199]   Number of violations = 34797.
   Rect Only            0      0      0      0      0      0      0      0      0   2478
   [INFO DRT-0267] cpu time = 02:00:42, elapsed time = 00:20:39, memory = 14259.05 (MB), peak = 15807.03 (MB)

.. list-table::
   :header-rows: 1

   * - Router iteration
     - violations
     - of them M6 rect-only
     - time on six threads (min)
     - peak memory (GB)
   * - 0
     - 34,797
     - 2,478
     - 20.7
     - 15.8
   * - 1
     - 10,355
     - 1,164
     - 27.6
     - 17.0
   * - 2
     - 8,327
     - 729
     - 22.7
     - 17.0
   * - 3
     - 2,037
     - 57
     - 15.3
     - 17.0
   * - 4
     - 1,265
     - not read
     - 7.9
     - 17.0
   * - 5
     - 947
     - not read
     - 7.2
     - 17.0
   * - 6
     - 699
     - not read
     - about 7
     - 17.0

Where this stands
-----------------

When this record was written the router was in its eighth iteration and still converging, faster
than in ``packer-route-1`` (2,037 violations after the fourth iteration against 3,090, and 699
after the seventh). The
antenna repair, ``check_routed``, the ECO, fill, GDS, views and the full sign-off of the packer have
not run, so the figures of the routed packer (extracted timing, DRC, power, IR drop, LVS) are still
open, and the top has no views of it. Hold on global-route parasitics stands at -21.0 ps on group
0's entry words, for the ECO to repair on extracted parasitics, and ``eg_ready`` stays 94.8 ps short
of its budget.

packer-route-3: the rebuild
---------------------------

The build folders were lost with the machine, so the packer was built again from the committed
scripts, this time with ``memory -nowiden`` in synthesis (25,596 cells against 25,601). The run
used the scripts of commits 23948ac to c2e0464 on eight threads, and ended unrouted.

Routing gate
~~~~~~~~~~~~

The detailed-route stage first stopped at its gate on hold: repair added 1,999 buffers and then gave
up (RSZ-0064), with 2,641 endpoints short and FIFO 0's entry words 45.6 ps short at FF behind
shared input buffers, although their setup slack was 105 to 169 ps::

   Error: detail_route.tcl, 31 slack -6.8 ps setup and -45.6 ps hold is more than 30 and 35 ps short

The stage now gives the worst endpoints (under half the gate's hold limit, at most 200) delay cells
of their own at the D pin (``mend_hold_pins``, moved from the ECO stage to ``repair.tcl``). Its first
version chose the cells from the hold shortfall alone and added two HB4 wherever setup had 60 ps,
which took FIFO 1's ``entry_word[790]`` from 97 ps of setup slack to -94.4 ps, since an HB4 adds about
34 ps at FF but 85 to 107 ps at SS. Each endpoint now gets the smallest choice that covers its
shortfall, or the largest that its setup slack allows at 2.6 times the FF delay, and the gate passed::

   route gate: worst setup slack from other starts -7.8 ps, worst hold slack -21.4 ps

Detailed routing
~~~~~~~~~~~~~~~~

The router did not converge. It began from 49,926 violations, against 34,797 in ``packer-route-2``,
and after six iterations still had 16,466, most of them shorts and end-of-line spacing on M2 to M4::

   [INFO DRT-0199]   Number of violations = 18383.
   Short                0   3731    167    850     24   1636     17     78      9    106
   eolKeepOut           0   2967      0   1367      0   2323      0    294      0    120

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations, this run
     - 49,926
     - 26,335
     - 24,580
     - 18,383
     - 16,942
     - 16,466
   * - violations, ``packer-route-2``
     - 34,797
     - 10,355
     - 8,327
     - 2,037
     - 1,265
     - 947

Nine in ten of the markers of the fifth iteration lie in one area of the crossbar, between x = 125 and
225 um and y = 15 and 30 um. The run was stopped there, after 2 hours 20 minutes at a peak of 19.6 GB.

Cause
~~~~~

The un-widened netlist placed differently, and its register tree came out much worse. On global-route
parasitics the two netlists compare as follows (the widened one run again from synthesis with the
same scripts, on three threads):

.. list-table::
   :header-rows: 1

   * - Global route
     - without widening
     - with widening
   * - cells at synthesis
     - 25,596
     - 25,617
   * - clk registers at SS (ps)
     - 308.4 to 492.4, skew 184.0
     - 286.7 to 394.0, skew 107.3
   * - worst setup slack (ps)
     - -90.2
     - -94.1
   * - worst hold slack, total negative hold slack (ps)
     - -58.4, -78,601
     - -42.8, -6,056
   * - wire length (um), use
     - 516,949, 40.2%
     - 527,424, 41.0%

With 184 ps of register skew, hold repair needs thirteen times the negative slack, and its buffers
crowd the crossbar that the router could already barely finish. The group showed the same effect
(``group-route-4``), so both partitions keep Yosys's memory widening for now (``memory_nowiden 0``
in their ``setup.tcl``). The widened netlist's global route comes close to ``packer-grt-4`` (-94.8 ps
setup and -51.8 ps hold then), and its routing gate has not run yet.

Where this stands
~~~~~~~~~~~~~~~~~

The widened packer has its global route again. Its detailed route could not start beside the group's
ECO and the top's route, which together held about 40 of the machine's 47 GB, and was started only
at the end, on eight threads with the scripts of commit 01c2c97. Its gate passed with 1,459 hold
buffers, fewer than on either earlier netlist::

   route gate: worst setup slack from other starts -3.7 ps, worst hold slack -10.0 ps

The route itself had not finished when this record was written, so the packer still has no routed
layout, no views and no sign-off run.

packer-route-4: the widened netlist's detailed route, stopped
-------------------------------------------------------------

The detailed route of the widened netlist ran again from the same global route (``packer-route-3``), by hand with the
Makefile's command and the scripts of commit 57e58ec on eight threads. It did not converge, and was stopped after its
sixteenth iteration, 4 hours 24 minutes after the start, at 370 markers:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - violations
     - 36,225
     - 11,256
     - 9,528
     - 2,715
     - 1,604
     - 1,331
     - 1,182
     - 1,102
     - 1,003
     - 849
     - 626
     - 513
     - 465
     - 396
     - 374
     - 373
     - 370

The first iterations followed ``packer-route-2`` (34,797, 10,355, 8,327, 2,037), but from the fourth on the router took
off about a tenth a round, and from the thirteenth almost nothing, at about ten minutes a round and 15 to 18 GB.

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

Of the 1,331 markers of the fifth iteration (``5_2_route.drc.rpt-5.rpt``), 1,068 lie in one spot of 10 x 18 um, at x = 128
to 138 um and y = 10 to 28 um; most are end-of-line keep-out, shorts and spacing on M2 to M4, and 849 of the 1,068 are between
two signal nets. Cell utilization there is no higher than elsewhere in the packer (0.64 to 0.70 in 20 x 10 um bins along the
whole south half), but the spot holds FIFO 1's eight entry clock gates, within 2 um of each other at (128.8 to 131.0, 11.9 to
14.6), the top of their subtrees (16 BUFx12f, 4 BUFx24, 17 BUFx8 and a BUFx16f, on M4 and above with the clock's double
spacing) and FIFO 1's read multiplexer (99 OAI22x1, 16 OA222x2, 134 scan flops in the same 10 x 18 um). The gates sit at the
centre of their entries' registers, and all eight entries spread over the same columns, so the tree builder started eight
subtrees from one place.

Next step under way
~~~~~~~~~~~~~~~~~~~

The clock-tree stage can now pad the clock gates and the tree's buffers when it legalizes them (``clock_cell_padding`` in a
block's ``setup.tcl``, in sites on each side). A variant of the packer with 8 sites (``VARIANT=pad``, 1,819 clock cells
padded) ran from the same placement through the tree, global route and the routing gate::

   cts: 1819 clock cells padded by 8 sites on each side
   route gate: worst setup slack from other starts -0.4 ps, worst hold slack -7.2 ps

Its detailed route ran no better than the unpadded one, and was stopped after its fifth iteration:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - unpadded (packer-route-4)
     - 36,225
     - 11,256
     - 9,528
     - 2,715
     - 1,604
   * - clock cells padded by 8 sites
     - 35,634
     - 11,535
     - 9,088
     - 2,771
     - 1,850

So padding the clock cells does not clear the spot. The hook stays in the clock-tree stage, and the packer's setup no longer sets it.
Spreading FIFO 1's entry gates apart, or giving the read multiplexer more room, is the next idea to judge.

packer-route-5: less global-route capacity over the spot
--------------------------------------------------------

Run by hand from the clock tree of ``packer-route-4`` (its ``4_cts.odb``, ``VARIANT=relief``, eight threads), with commit b5d5fe3's
``route_relief_regions``: a box over the spot, x 120 to 145 um and y 3 to 24 um, whose capacity the global route lowers by
the adjustment given, on top of the block's 0.10.

What the spot holds (read from ``packer-route-4``'s global route): counted per 5 um square, the route guides at x 125 to 140 um
and y 5 to 15 um are the most of the block on M3, M4, M5 and M6 (M4 383 and M3 593 at x 135 um, against about 300 and 520 at
the next busiest squares elsewhere), while its cells and pins are not (cell area 58% of the spot, and none of its squares among
the fifteen with the most pins). FIFO 1's eight entry trees each span the whole FIFO (x 81 to 178 um), so their tops all stand
at the FIFO's centroid (127.8, 10.5), with the FIFO's read gate 5 um away and the crossbar's second-stage gate above; the
scan enable's BUFx24 repeaters stand there too. Over the block, M4 is 61% used and M5 14%: the traffic is horizontal.

.. list-table::
   :header-rows: 1

   * - setting
     - global route
   * - 0.35 on M2 to M6
     - overflow through 50 rounds; the M6 straps' gcells underflowed (GRT-0113) and got the most capacity; stopped
   * - 0.25 on M3 to M5
     - overflow through 50 rounds, then the router took the non-default rule off one subtree root of FIFO 1 and began again; stopped
   * - 0.12 on M3 to M5, the rule taken off the 20 clock nets driven inside the box
     - failed after 50 rounds with 15 overflow (10 on M4), all at x 135 to 140 um

The spot is a cut that the crossbar's horizontal wires have to cross, so the global route cannot lead them round it, and the
setting is not used. Its fix is in placement: fewer wires across that cut, or more room for them.

A probe (``VARIANT=plain``, six threads, not reproduced by the Makefile) routes ``packer-route-4``'s global route again in
detail with only the non-default rule taken off those 20 clock nets:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
   * - packer-route-4
     - 36,225
   * - rule taken off the spot's clock nets
     - 35,311

It was still running when this record was written; the README gives what it reached.

The probe's run was cut short by the end of its session, in its fourth iteration. It ran again in ``packer-route-6``.

packer-route-6: split clock gates, and the first routed layout
--------------------------------------------------------------

Two runs by hand with the scripts of commit 842e67d, on seven threads each, side by side. The packer's setup of that commit
stopped the router after iteration 12 (``route_end_iteration``; the router counts from 0, so that is 13 iterations), routed
the nets of the markers left once more (``route_mend_rounds`` 1, ``route_mend_iterations`` 6) and let the stage go on with
at most 1,000 markers (``route_markers_allowed``), so that the packer reaches GDS and a full sign-off in this first pass.

- ``plain``: the probe of ``packer-route-5`` again, ``packer-route-4``'s global route with the tree's non-default rule taken
  off the 20 clock nets driven from inside x 120 to 145 um, y 3 to 24 um (``plain_clock_regions``).
- ``split``: the clock-tree stage from ``packer-route-4``'s placement, with each clock gate whose registers span a FIFO or a
  crossbar stage split by place (``clock_gate_split``): the 32 FIFO entry gates and the 4 crossbar stage gates in three,
  the 8 egress slice gates in two, each copy driving the registers of one stretch of x from their centre. Then the global
  route, and the detailed-route stage with the same plain clock nets (20 again).

Why split the gates
~~~~~~~~~~~~~~~~~~~

Read from the placed packer, each FIFO entry gate drives 271 registers that span the whole FIFO (FIFO 1: x 81 to 178 um),
so all eight of a FIFO's entry gates stood within 2 um of each other, and the tree builder started eight subtrees from
there, with branches of up to 50 um east and west. FIFO 1's entry gates (x 134.8 to 136.2 um), its read gate (138.0), the
second crossbar stage's gate (139.3, 276 registers over x 81.8 to 175.4 um) and the third egress slice's gate (140.5) all
stood on the spot where ``packer-route-4`` stalled::

   u_fifo1.gen_entry\[0\].u_gate.u_icg ICGx1_ASAP7_75t_L at 136.0 loads 271 x 81.5-177.3
   u_xbar.gen_stage\[1\].u_stage_gate.u_icg ICGx1_ASAP7_75t_L at 139.3 loads 276 x 81.8-175.4

Split, the tree is no later and its gates' spread is smaller, and the global route is shorter and needs far less hold
repair:

.. list-table::
   :header-rows: 1

   * - figure
     - packer-route-4 (45 gates)
     - split (129 gate pins)
   * - clock tree: registers at SS, median / skew (ps)
     - 303.6 / 63.7
     - 312.9 / 66.0
   * - clock tree: gates at SS, median / skew (ps)
     - 174.2 / 120.7
     - 217.6 / 88.6
   * - clock tree: setup WNS / TNS, hold WNS (ps)
     - -46.1 / -114.4, -15.5
     - -49.6 / -198.4, -15.6
   * - hold buffers after the tree
     - 5,547
     - 4,611
   * - global route: wire length (um), overflow
     - 527,424, 0
     - 519,964, 0
   * - global route: registers at SS, skew (ps)
     - 107.3
     - 90.9
   * - global route: setup WNS (``eg_ready``), hold WNS / TNS (ps)
     - -94.1, -42.8 / -6,056
     - -82.2, -19.6 / -765
   * - routing gate: setup from other starts, hold (ps)
     - -3.7, -10.0
     - -25.6, +5.0
   * - hold buffers of the detailed-route stage
     - 1,459
     - 719

The earlier cloning of ``packer-cts-1`` (copies of at most 16 or 40 registers beside each gate) cost setup on the enables.
Three copies per gate, each at its stretch's centre, cost none on ``eg_ready`` (-82.2 ps against -94.8 ps at global route).

Detailed route
~~~~~~~~~~~~~~

.. list-table:: Markers after each router iteration
   :header-rows: 1

   * - iteration
     - packer-route-4
     - plain
     - split
   * - 0
     - 36,225
     - 35,064
     - 34,225
   * - 1
     - 11,256
     - 10,239
     - 9,957
   * - 2
     - 9,528
     - 8,898
     - 7,818
   * - 3
     - 2,715
     - 2,179
     - 1,390
   * - 4
     - 1,604
     - 1,115
     - 543
   * - 5
     - 1,331
     - 819
     - 350
   * - 6
     - 1,182
     - 662
     - 224
   * - 7
     - 1,102
     - 575
     - 203
   * - 8
     - 1,003
     - 514
     - 186
   * - 9
     - 849
     - 399
     - 95
   * - 10
     - 626
     - 272
     - 61
   * - 11
     - 513
     - 143
     - 43
   * - 12
     - 465
     - 129
     - 43
   * - router time to iteration 12, peak memory
     - about 3.5 h on eight threads
     - 1 h 51 min, 17.9 GB
     - 2 h 39 min, 17.7 GB

Both runs took the rounds after iteration 4 in about three minutes each, where ``packer-route-4`` took ten or more, since
their markers were fewer. The mend round then made both worse. Taking the wires off the nets of the markers left and routing
them again with the rest standing put them back across the same spot:

.. list-table::
   :header-rows: 1

   * - run
     - markers before
     - nets rerouted
     - after its iterations 0 to 6
   * - plain
     - 129
     - 87
     - 2,235, 771, 638, 426, 365, 333, 306
   * - split
     - 43
     - 37
     - 909, 266, 253, 171, 162, 145, 138

So the packer's setup no longer sets the mend, and lets the router go on to iteration 20 instead. Antenna repair found
nothing. The split run saved its routed database with 138 markers, and the stage went on within its limit of 1,000::

   route: 138 markers left, at most 1000 allowed, for sign-off to count

125 of the 138 lie in one 10 x 10 um square at x 130 to 140 um, y 20 to 30 um (40 M2 shorts, 21 M2 end-of-line keep-out,
12 M3 spacing, 11 M3 shorts), still over FIFO 1's crossing, but north of where ``packer-route-4`` stalled; 12 more are M6
rect-only markers at the north pins. On global-route parasitics the routed split packer stands at -82.2 ps setup on
``eg_ready`` (open budget) and +5.0 ps hold.

.. image:: packer-route-6.png

Where this stands
~~~~~~~~~~~~~~~~~

The split run is the packer's first routed layout. It is not clean (138 markers), and it was made by hand from
``packer-route-4``'s placement with commit 842e67d's setup, which differs from the packer's present setup in the router's
end iteration and the mend round, so ``make`` builds the packer again from its clock tree and routes it differently. Its ECO
(extracted parasitics, repair, reroute) started right after, and the plain run's ECO an hour before it. On the plain run,
the first extraction read -54.2 ps of setup from other starts and -10.2 ps of hold, 474 pins over their slew or capacitance
limit and 457 hold endpoints; repair_design and hold repair touched 4,175 nets, and the router began their reroute at 49,552
markers (11,895 after its second iteration). Fill, GDS, views and the full sign-off follow the ECO; the README gives how far
they got.

packer-eco-1 and packer-eco-2: the ECO, fill, GDS, views and the first full sign-off
-------------------------------------------------------------------------------------

Both start from ``packer-route-6``'s split layout (138 router markers).

packer-eco-1, the ECO with its reroute (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first extraction read -69.0 ps of setup from other starts than ``eg_ready``, -1.8 ps of hold and 440 pins over their
slew or capacitance limit. Hold cells and repair_design's buffers touched 2,553 nets, and the router began their reroute at
28,052 markers (4,980 after its second iteration). In the third iteration it stopped::

   [ERROR DRT-1231] Pin u_fifo3.entry_word\[1070\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 144 DRT-1231

The flop did not move (the ECO locks every cell that keeps its master); its scan-enable net was one of those rerouted. The
run took about an hour and wrote no database.

packer-eco-2, threshold swaps only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now takes ``eco_reroute``. The packer sets it to 0, so its ECO makes only the threshold swaps, which keep every
wire, and the hold and slew that need new cells stay open::

   eco: no reroute (eco_reroute 0), threshold swaps only
   slew_vt_swap: 113 cells to SLVT (...), 197 slew violations left
   fast_vt_swap: 69 cells to SLVT, worst setup -106.8 ps

The -106.8 ps is ``eg_ready`` to the crossbar's select gate (open budget). Fill, the final database, GDS and the views (LEF,
and Liberty for each corner, each in a session of its own) followed, 10 minutes in all on eight threads. The views replaced
the packer's budget views in ``build/enping_packer/base``, which the top reads; the routing abstract differs from the budget
abstract only in its SLVT implant obstructions (same size, same 2,297 pins). The scan shift on the final netlist passes
(``make scan-shift-final-enping_packer``: every chain shifts).

The first full sign-off (``signoff run signoff/enping_packer.toml``, 21 minutes) failed structure and crossings on
configuration: ``eg_sop[7]`` is zero by construction (a word's first half, which alone carries SOP, lands on slice 6 at the
latest), and the packer's ring node has the same five crossings as the group's. Both are now in the packer's configuration,
and a run of those two checks passes them (structure 7 of 7, crossings 7 of 7). The other misses, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing, lvs, drc
     - 95 markers (41 shorts), 15 LVS shorts, 4 bent M4 wires
     - the route's markers: all but 6 in x 130 to 138 um, y 20 to 28 um; 6 M6 rect-only at two north pins
   * - slack, setup at SS
     - -75.6 ps, 5 endpoints
     - ``eg_ready`` to clock-gate enables (open budget); every other setup path at SS meets
   * - slack, output setup at SS
     - -28.2 ps at ``scan_out[5]``, -15.3 ps at ``scan_out[1]``
     - the chains' last flops, in functional mode against the 564 ps budget
   * - slack, hold
     - -17.1 ps at FF (661 endpoints), -14.6 ps at SS (28) in func; -47.6 ps at SS in shift (``rst_n`` to the core
       reset synchronizer)
     - no reroute, so no hold cells; see below
   * - clocks, port skew at SS
     - 51.6 ps against 44.45 ps
     - the tree's skew
   * - electrical
     - 185 pins over 320 ps at SS; ``scan_in[0]`` and ``scan_in[1]`` with no port buffer
     - no reroute, so no buffers; the chains are stitched after the port buffers are placed
   * - ir
     - 0.512% (VDD), 0.526% (VSS) against 0.5%
     - the grid drawn at the packer's first placement

Why sign-off reads 18 ps less hold than the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

654 of the 661 hold misses at FF run from an input port (``in0_data``, ``in1_data``, ``in1_bytes``) to FIFO entry D pins. The
port's input delay counts from the clock pin of the register nearest the mean arrival. Sign-off times each corner in a
session of its own, so at FF it takes the register nearest the FF mean; the flow times both corners in one session, where the
same proc takes the register nearest the mean at both corners together. On the worst path::

   sign-off, FF:  u_fifo2.entry_word[90]$_DFF_P_/CLK   0.1791 v input external delay      slack -0.0171
   flow, fast:    u_fifo1.entry_word[372]$_DFF_P_/CLK  197.23 v input external delay       slack  1.01

So every hold figure that the flow reads on input paths at FF is 18 ps too kind on this tree, and the same holds for the SS
reference in shift mode. The ECO must take its hold endpoints from a session with one corner. At SS the flow's reading was the
harsher one: after the swaps it read -24.3 ps at ``u_regs.accepted_event[2]``, which sign-off passes.

The final layout (``6_final``, the same wires as ``packer-route-6``'s split route):

.. image:: packer-final.png

packer-eco-3: hold at each corner on its own (two attempts, neither finished)
---------------------------------------------------------------------------

Variant ``hold``, from ``packer-route-6``'s split layout, with ``eco_corner_hold`` set (commit d3a4326's ``corner_hold.tcl``;
the packer's ECO still makes no other reroute). A one-corner session on the swapped database first reproduced sign-off's
figure: 661 endpoints short at FF in func, worst -17.15 ps at ``hold9441/A``, the stem of ``in1_data[109]``. The pass read
the routed database in func and shift at SS and FF and chose 557 hold cells (486 HB1, 64 HB2, 6 HB3, 1 HB4); 7 targets were
left, five input stems that need 17.7 to 21.5 ps at FF with only 51 to 56 ps of setup at SS, the stem of ``rst_n``'s core
synchronizer path (``input1095/A``, 62.1 ps short at SS, more than one cell) and one with 12.9 ps of setup. Port buffers went on
``scan_in[0]``, ``scan_in[1]``, ``scan_en`` and ``test_mode``, which reached logic bare. 2,268 nets were rerouted.

- First attempt: the kernel ended the router at 80% of its first iteration (2,944 markers so far, 18.5 GB), since the top's
  ECO, the top's sign-off and CI ran beside it on the 47 GB machine.
- Second attempt, alone with the top's final stage and sign-off: 7,131 markers after the first iteration and 1,469 after
  the second; in the third the router stopped as ``packer-eco-1`` did::

     [ERROR DRT-1231] Pin u_fifo3.entry_word\[1484\]$_DFF_P_/SI does not have access point
     [ERROR DRT-1231] Pin u_fifo3.entry_word\[975\]$_DFF_P_/SI does not have access point

  Both flops kept their place; their scan inputs' nets were among those rerouted. ``packer-eco-1`` stopped in the same
  iteration on a scan-enable pin in the same FIFO. Both stops came in the third iteration, on pins of unmoved FIFO 3 flops
  whose nets were rerouted; the cause is not yet understood, and the packer keeps ``packer-eco-2``'s layout.
