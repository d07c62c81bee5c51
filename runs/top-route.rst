top-route
=========

The top was routed twice, a third time as a rehearsal, and a fourth time to a clean route. The first round took it from a new floorplan through global and detailed routing, the ECO stage and
fill, on the group's provisional abstract and the budget views, and timed the final database with the group's own routed views.
The second round started again from the floorplan on the partitions' own abstracts, with the fixes that the first round's
sign-off asked for. The packer's routed views had not appeared in either round, so its pins are timed by its budget views and the
top has no GDS yet.

Fourth round: side edges kept clear, routed clean
-------------------------------------------------

The third round's 12 markers were top nets whose M7 run lay 0.05 to 0.2 um inside a group's east edge, so that the via down to
M6 landed inside the group's M6 obstruction, next to a standby data pin (``clk_branch_east_1`` at x = 385.024 um against the
edge at 385.238 um). The global-route stage now obstructs M7 along each partition's east and west edge, 0.5 um inside and
0.2 um outside (``keep_m7_off_partition_sides`` in ``route_plan.tcl``, ``side_edge_keepout`` in the top's ``setup.tcl``), so
that the vias to M6 land in the channel::

   route plan: M7 obstructed along 10 partition side edges (0.50 um inside, 0.20 um outside)

The group now has its own timing views (``group-route-4``), so the top ran again from global placement with them, by hand with
the Makefile's commands and the scripts of commit f62acd6 on three threads; the packer is still timed by its budget views. The
abstracts are those of the third round. The global route had no overflow, 6 of 1,900 bus runs off their M7 track, and group
0's bus now meets the gate that it missed by 16.5 ps on the budget views:

.. list-table::
   :header-rows: 1

   * - Global route, SS (ps)
     - third round (budget views)
     - fourth round (group's own views)
   * - top's own logic
     - +157.9
     - +128.1
   * - group 0's bus into the packer
     - -46.5
     - +71.2
   * - groups 1 to 3 into the packer
     - +94.6 to +158.3
     - +227.0 to +296.7
   * - link inputs into the groups
     - +175.3
     - +225.6
   * - egress outputs (packer budget view)
     - -19.6
     - -19.6
   * - ``eg_ready`` into the packer (open budget)
     - -171.7
     - -175.3

The detailed-route stage added no hold buffer, passed its gate and routed clean::

   route gate: worst setup slack from other starts -19.6 ps, worst hold slack 7.0 ps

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
   * - violations
     - 5,495
     - 2,996
     - 2,872
     - 364
     - 8
     - 8
     - 0

The stage took 86 minutes on three threads at a peak of 11.0 GB and saved ``5_2_route.odb``. The scan inputs into the packer
still miss setup on the budget view by about 100 ps (``scan_in[49]`` -100.5 ps); the ECO stage now runs ``repair_design`` ahead
of timing repair for their slew. The ECO, fill and GDS wait for the packer's routed layout and views.

.. image:: top-route-4.png

Third round: open pin bands, a routing rehearsal
------------------------------------------------

The second round stalled on M7 above the groups' north and south pins, which the groups' abstracts let the top reach only
from the M7 track right above each pin. The partitions now keep M6 free within 1 um of their north and south edges but for
the pins (``keep_pin_edges_open`` in their global-route stage), and ``views.tcl`` opens those bands in the abstract's M6
obstruction, with any wire of the partition's own that still lies in a band written back as an obstruction (none on the
group's rebuilt layout). The abstracts were written from the partitions' floorplans (``VIEW_STAGE=2_floorplan``), which
gives the same M6 as the finished group's, whose abstract differs only by its SLVT implant layers.

The top ran again from synthesis with the scripts of commits 642b97f to ec20db3 through global route and the
detailed-route stage of 0ed36b6, on four threads, with the budget views
for both partitions, since neither had timing views on the new machine. Global placement's bus repeaters overlapped
(DPL-0033, 103 cells in channel 0) because repair upsized the first repeater of each run in place, so those repeaters
are now left movable when they are released for repair. The global route then had no overflow, with 4 of 1,900 bus runs
off their M7 track::

   worst setup slack of the top's own logic (ps): 157.9, 0 endpoints failing
   worst setup slack of group 0's bus into the packer (ps): -46.5, 51 endpoints failing
   worst setup slack of eg_ready into the packer (ps): -171.7, 1 endpoints failing
   worst setup slack of egress outputs (ps): -19.6, 1152 endpoints failing

On the budget views group 0's bus is 46.5 ps short, over the gate's 30 ps, so the detailed-route stage stopped at its
gate. To see whether the bands cure the stall, the stage was run once more with the gate taken out of a copy of the
script. This is a rehearsal of routability only, and its database is not a result.

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 11
   * - second round (M6 closed)
     - 5,234
     - 3,411
     - 3,075
     - 562
     - 246
     - 242
     - 242 to 240
   * - third round (bands open)
     - 5,403
     - 3,001
     - 2,892
     - 533
     - 31
     - 25
     - 25, then 12

No marker is left on M7 or above the pin rows. The 12 that remain are M6 shorts and spacing at the groups' east edge
(x = 385.0 to 385.5 um), where a top net that enters an east pin (a clock branch or a standby data input) jogs 0.1 to
0.2 um into the group's M6 obstruction beside the pin::

   violation type: Short  srcs: inst:u_group2 net:clk_branch_east_2  bbox = (385.0130, 292.7360) - (385.2380, 292.7680) on Layer M6

The run took 70 minutes at a peak of about 11 GB and saved ``5_2_route_unclean.odb``. The side edges need the same
treatment as the north and south ones (a short open band, or side pins that reach deeper than the jog), which is the
next step, together with the partitions' own timing views and the packer's layout.

Second round on the partitions' own abstracts
---------------------------------------------

We took the top again from its floorplan, this time with the group's own abstract (its side pins one M6 track wide) and the
packer's abstract written from its global-route database, which has the packer's final pins and metal obstructions. The group is
timed by its own routed views and the packer still by its budget views. The die, the stack and the channels came out as before::

   floorplan: die 394.632 x 513.000 um, height over width 1.2999
   floorplan: u_packer at (9.344, 471.616), 375.894 x 34.290 um, side strips 9.34 um
   floorplan: channel u_group3 to u_packer 10.026 um

Scan inputs of the packer
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off found the packer's scan inputs at up to 819 ps of slew. Repair had put one BUFx16f in the second channel on each of them,
which then drove 350 um of wire to the packer's south pins. Each of the 16 inputs now gets a BUFx6f in the bottom rows of every
channel, at the x of its packer pin, placed before global placement like the bus repeaters::

   buses: 64 repeaters on the packer's scan inputs

With the packer's budget view the scan inputs still miss setup, because that view asks a functional input's 564 ps of a pin that
the top's 355 ps input budget already overruns. The worst of them moved from -196.4 ps on the final database of the first round
to -97.5 ps at global route. The packer's own view times its scan pins against its chains' flops, as the group's does.

Ring clock
~~~~~~~~~~

The tree builder gave the five partition ``ring_clk`` pins an H-tree whose branch drove groups 0, 1 and 2 over 200 um of wire. On
the first round's final database, with its extracted parasitics, that gave 388 ps of slew at ``u_group0/ring_clk``, and sign-off
counted 43 ring clock pins over 60 ps at TT (worst 108.5 ps at ``u_head.ring_wdata[21]``). The ring registers lie in the south
strip and in the first channel, and with one root the builder made leaves that took registers from both places, 110 um apart
(``clknet_4_14__leaf_ring_clk_registers`` spanned 72 x 109 um).

The partition pins now hang on a chain of buffers up the spine, one in the south strip and one in each channel, as the ``clk``
pins do, and the ring registers get one root in the south strip and one in the first channel. Smaller clusters
(``-sink_clustering_size 10 -sink_clustering_max_diameter 25``) left the spanning leaves as they were, and a second run of the
tree builder for the ring alone stopped on CTS-0065, so neither is kept. After the tree, on placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - Ring clock
     - Spine, one register root, small clusters
     - Spine, two register roots
   * - worst partition pin slew (ps)
     - 36.6
     - 38.8
   * - worst register pin slew (ps)
     - 135.2 (``u_head.read_data[18]``)
     - under 42.2
   * - register skew (ps)
     - 48.2
     - 5.8

Branches on extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first round the register groups lay within 36 ps of each other at global route. On extracted parasitics the routed tree
put the strip groups 90 to 130 ps ahead of their global-route estimates and the centre groups 35 to 60 ps ahead, so before the
ECO they spread from 458 to 548 ps. The ECO then rerouted every net of every cell that it had reconnected, so a flop given a hold
buffer lost its clock leaf's wires as well (10,145 nets in all), and the final database had them from 519 to 612 ps.

The ECO stage now matches the register groups again once the route is extracted. A group that is early gets pads after its root,
where only the root's short output net is rerouted, and a group that is late loses pads from the middle of the chain ahead of its
branch, so that the spine keeps its wires. A cell that was only reconnected gives up just the nets that its changed pins left and
joined. On the first round's routed database the balance found the groups from 458 to 548 ps against 564 ps and added 29 pads.

Global route
~~~~~~~~~~~~

The first global route stopped in repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'bus_in0_data_9_channel0/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net group_data\[9\]

The group's own views drive the jogs from its output pins more weakly than the budget views did, so repair now wants buffers on
151 of them. Releasing the first repeater of each run let it put 148 buffers into the channels beside the groups' north pins. The
route then had no overflow, but detailed routing stalled at 234 markers from its fifth iteration to its thirteenth, 207 of them M7
shorts in the central 60 um of the groups' north and south pin rows. Of the 234, 152 involve a group output net and 121 a net
named by repair or port buffering (``netN``)::

   Viol/Layer          M6     M7
   Rect Only            0     17
   Short               10    207

The run was stopped, and the route was made again with the jogs held from repair instead. It stalled at the same markers (242
after six iterations), so the jog buffers were not their cause, and they are released for repair again, since they give group 0's
bus +87.9 ps against +42.8 ps.

What the stalled markers share is place. Every M7 marker lies between x 161 and 229 um, in the middle of the groups' pin bands, where
the clock and ring spines, the branches and the packer's scan runs cross the pin rows on M7, and the ten M6 shorts sit at the
groups' east pins. The group's own abstract obstructs
the whole of M6, where the provisional one left a micron open along the edges, so a group pin can now be reached only by a via
from the M7 track right above it, and a wire of another net on that track blocks it. With the provisional abstract the first
round converged in five iterations. The route had no overflow on any layer (7.3% of the resources used), and 7 of 1,900 bus runs
and 6 of 151 clock nets between buffers left their planned tracks and layers, as in the first round.

Figures
~~~~~~~

Timing at SS with the group's own views and the packer's budget views. The first column is the first round's final database on
extracted parasitics, the others are this round's stages on their estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - First round, final
     - Placement
     - Clock tree
     - Global route
   * - the top's own logic (ps)
     - +147.7
     - +269.6
     - +207.3
     - +135.2
   * - group 0's bus into the packer (ps)
     - +97.0
     -
     -
     - +42.8 (+87.9 with the jogs buffered)
   * - groups 1, 2 and 3's buses (ps)
     - +237.3, +265.1, +217.1
     -
     -
     - +232.0, +301.2, +253.3
   * - scan inputs into the packer, budget view (ps)
     - -196.4
     - -33.5
     - -77.9
     - -97.5
   * - ``eg_ready`` into the packer (ps)
     - -32.1
     -
     -
     - -63.2
   * - egress outputs (ps)
     - -49.8
     -
     -
     - -23.6
   * - hold, worst (ps)
     - -64.6 (``eg_ready``)
     - -9.2 (ideal clocks)
     - -53.2 (``eg_ready``)
     - -42.8 (``eg_ready``)
   * - partition clock pins at SS (ps)
     - 305.2 to 325.2
     -
     - 305.7 to 325.3
     - 317.9 to 337.3
   * - top's registers at SS (ps)
     - 519.4 to 611.5
     -
     - 568.3 to 598.6
     - 589.1 to 620.0
   * - stage time
     - 
     - 66 s and 152 s
     - 201 s
     - 250 s

The scan inputs' setup is the budget view's, as said above. Every other path that starts at a register or at a closable port
passed the route gate::

   route gate: worst setup slack from other starts -23.6 ps, worst hold slack 6.3 ps

The global-route estimates put the top's registers 25 ps over the specification's 595 ps and 280 ps after the partition pins'
mean, against the 250 ps of the partitions' planned tree. They are not matched any closer here, because the first round showed
extraction moving them by 35 to 130 ps, and the ECO stage matches them on the extracted route.

Detailed route
~~~~~~~~~~~~~~

Detailed routing started at 18:08 UTC with 34 GB available (no wait was needed before either run). It stalled as the first
attempt had::

   Number of violations: 5234, 3411, 3075, 562, 246, 242, 242, 241, 241, 241, 241, 240, 240
   Viol/Layer          M6     V6     M7
   CutSpcTbl            0      2      0
   Rect Only            0      0      8
   Short               10      0    220
   Total wire length = 406676 um.
   Total number of vias = 165327.

Iteration 0 took 33 minutes with the machine loaded to about 14 of its 15 cores, and the run took 83 minutes with a peak of
11.1 GB. The router stops after 12 iterations now, so the stage saved ``5_2_route_unclean.odb`` and stopped on its own check
(``detailed routing leaves 240 violations``). The ECO, the branch balance on extracted parasitics, fill, final timing and
sign-off were therefore not run on this layout.

The unclean database was extracted in a session of its own and timed with the ECO stage's own reports, without changing it. As
in the first round, extraction puts the strip groups well ahead of their global-route estimates, and the balance would add 27
pads::

   check: extracted worst setup -120.2 ps from closable starts, worst hold -129.9 ps
   trunk: slow: trunk insertion 331.8 ps (budget 300 at SS), spread between partition pins 17.5 ps (budget 30), registers 469.1 to 590.3 ps
   worst setup slack of group 0's bus into the packer (ps): 177.7, 0 endpoints failing
   worst setup slack of eg_ready into the packer (ps): 35.3, 0 endpoints failing
   worst setup slack of egress outputs (ps): -120.2, 1152 endpoints failing
   trunk: register groups against 569.9 ps at SS (pad 27.1 ps): south_centre_0 587.9 ps -1, centre_0 550.4 ps +1, east_0 471.4 ps +4, ...

The setup miss is the egress outputs against the packer's budget view. Hold before repair is close to the first round's -133.2 ps.

.. image:: top-route.png

The picture shows the unclean route of the second round: the M7 bus runs in the packer's quarters, the scan runs and the spines up
the middle, each group's jogs in the channel above it, and the retiming registers in the side strips.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Detailed routing does not converge on the partitions' own abstracts: about 240 markers stay, M7 shorts in the middle 70 um of
  the groups' pin rows and ten M6 shorts at the groups' east pins. The next step is to keep the runs that cross the pin rows
  (the packer's scan runs, the spines and the branches) off the M7 tracks above the pins, or to have the group's abstract leave
  M6 open along its pin edges, as the provisional one did.
- The branch balance on extracted parasitics and the narrower rerouting of the ECO have not run on a routed top of this round.
  On this round's unclean route it would add 27 pads. ``make timing-enping_top`` has not run either.
- The ring clock figures are on placement estimates. Sign-off's slew check is at TT on extracted parasitics and has not been
  repeated.
- The packer is still timed by its budget views, under which the scan inputs, ``eg_ready`` and the egress outputs miss by
  construction, and there is no packer GDS, so the top has no GDS, LVS, power or IR result.
- No sign-off run was made in this round. The rows in ``signoff/pending`` still give the first round's figures.

First round
-----------

Floorplan
~~~~~~~~~

The provisional abstracts now take each partition's die and core from the partition's own floorplan database, so the top
plans the packer at its 34.29 um die instead of 37.80 um. The floorplan and the outline check give::

   floorplan: die 394.632 x 513.000 um, height over width 1.2999
   PASS channel between u_group0 and u_group1 10.026 um against 12 um
   floorplan: south strip 20.032 um, north strip 7.094 um

The side strips are 9.34 um (10.7 um before). The group's own abstract, when it arrived, had the same size and the same
870 pin shapes as the provisional one.

Global route
~~~~~~~~~~~~

In ``top-grt-2`` the router's overflow rounds moved bus runs into the side strips and clock branches off their layers. Two
causes were found in the router.

The router halves a layer wherever the layer below is obstructed, to leave room for wide vias down to it. Over a partition
that is M7 above the partition's M6, so the router counted four of the nine M7 tracks in a cell, and the bus runs, three
tracks apart, read as nearly full. The top drops no via to M6 over a partition but on the supply straps. M7 is therefore
counted twice (a layer adjustment of -1.0), which gives eight tracks over a partition and 18 for nine in the strips and
channels. The strips carry at most five M7 nets across any height, so the overcount there does not matter. A region adjustment
to halve M7 outside the partitions raised the count there instead, so there is none.

With M7 counted twice, the route needed four rounds instead of 16, but two clock branches still ended on 195 um of M4, since
the router gave the horizontal run the first free layer near the spine, where group 0's jogs fill M6. The route now runs
resistance-aware, with the worst tenth of the nets by slack as critical, which keeps the branches on M6 and takes group 0's
long jogs off M2. The incremental routes after repair also rerouted clock nets whose buffers legalization had moved by a site
(one branch took 136 um of M2 and M4 that way), so the clock buffers are held in place (FIRM) from the start of the stage.

The three-round probe on the new clock tree (``make route-probe-enping_top STAGE=4_cts``), before and after M7 was counted twice:

.. list-table::
   :header-rows: 1

   * - Probe
     - M6 overflow
     - M7 overflow
     - Bus runs through the side strips
     - Clock nets below M5
   * - M7 as in ``top-grt-2``
     - 118
     - 0
     - 34
     - 0
   * - M7 counted twice
     - 53
     - 0
     - 0
     - 0

A bus run counts as off its track when its M7 guides over a partition spread over more than two router cells or leave the
partitions' width. A clock net counts when it has more than a router cell of wire below M5. Counted so, ``top-grt-2`` had 134
runs through the strips and four branches with 196 to 248 um below M5.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

The route gate holds setup to 30 ps and hold to 20 ps on every start but the open ports (``eg_ready`` and the scan inputs,
which the packer's budget view times as functional inputs). Group 0's bus at -20.6 ps passed it::

   route gate: worst setup slack from other starts -20.6 ps, worst hold slack 6.2 ps

The router converged in five iterations (5,706, 2,970, 2,855, 565, 1 and 0 violations), with 410,115 um of wire and
177,242 vias, in 58 minutes on four threads and a peak of 14.8 GB. On extracted parasitics the ECO then found::

   eco: extracted worst setup -126.8 ps, worst hold -133.2 ps
   eco: 10145 nets rerouted

Hold repair inserted 4,402 buffers (16,396 to 20,798 cells, taps and partitions aside) and took the hold TNS from -113,233 to
-743 ps, and the reroute converged from 2,284 violations to none, in another
58 minutes and 15.5 GB. Both peaks are over the 8 GB that the top was meant to stay under.

The first round's picture, after the ECO, showed the same arrangement with the route clean.

Figures
~~~~~~~

Timing at SS, the last column on extracted parasitics with the group's own views and the packer's budget views, the others on
the budget views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grt-2``
     - M7 counted twice
     - and resistance-aware, clocks held
     - ECO, extracted
     - final, group's views
   * - global route rounds, time
     - 16, 2,428 s (three threads)
     - 4, 198 s
     - 4, 336 s
     -
     -
   * - group 0's bus into the packer (ps)
     - -495.2
     - -75.6
     - -20.6
     - +72.9
     - +97.0
   * - groups 1, 2 and 3's buses (ps)
     - +1.5, +31.3, +27.9
     - +97.3, +159.4, +104.7
     - +97.4, +157.7, +104.0
     - +169.0, +182.7, +46.1
     - +237.3, +265.1, +217.1
   * - ``eg_ready`` into the packer (ps)
     - -115.7
     - -119.6
     - -67.5
     - +45.3
     - -32.1
   * - egress outputs (ps)
     - +31.4
     - +35.6
     - -15.5
     - -127.2
     - -49.8
   * - the top's own logic (ps)
     - -17.7
     - +39.5
     - +155.5
     - +223.1
     - +147.7
   * - top's registers, insertion at SS (ps)
     - 578 to 759
     - 575 to 641
     - 560 to 596
     - 455 to 552
     - 519 to 612
   * - hold, worst (ps)
     - -2.0
     - +5.5
     - -32.2 (``eg_ready``)
     - -133.6 (``eg_ready``)
     - -64.6 (``eg_ready``)
   * - hold buffers at global route
     - 1,225
     - 41
     - 0
     -
     -

Group 0's bus now meets its budget, and the group's own views give it more room than its budget view did. The clock branches
stay on their layers, and at global route the top's registers lie within 36 ps of each other and under 596 ps. On extracted
parasitics they do not. The trunk is balanced by pad buffers on placement estimates with M7's resistance, and the extracted
tree puts the register groups from 519 to 612 ps at SS (``west_1`` the latest at 602 ps, ``west_0`` the earliest at 522 ps).
That is 17 ps over the specification's 595 ps and 92 ps of skew among the top's own registers, which uses up the 100 ps across
the hierarchy. The egress outputs follow the top's mean register arrival, and the hold misses at the link inputs' retiming
registers (``wrk_valid_q[1]`` -44.9 ps) and at the groups' ``ring_in`` pins (-38.6 ps) follow the same spread.

Sign-off
~~~~~~~~

``signoff run signoff/enping_top.toml -D packer_views=build/enping_top/base/budget/tree --only ...`` judged both modes on the
final database, with the group's own views and the packer's budget views, leaving out drc (there is no GDS), coverage and
mutants. It took 10 minutes on four threads and ends::

   SIGNOFF PARTIAL enping_top-base (not signed off): 14 passed; open: crossings, macros, routing, power, ir, lvs, slack, clocks, electrical, sdc, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record; not run: coverage, mutants, drc

Design, size, structure, equiv, rtl, gatesim, bench, placement, grid, parasitics, corners, constrained, exceptions and goals
pass. The first run failed equiv, because each bus repeater drove a net of its own name, which Verilog cannot hold. The final
stage now renames those 1,918 nets. Every other miss stands in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - slack
     - setup -197.7 ps at SS (``scan_in[47]`` to the packer), egress outputs -48.4 ps at SS, hold -63.8 ps at SS and
       -117.4 ps at TT (``eg_ready``)
   * - electrical
     - 224 pins over 320 ps of slew at SS, ``u_packer/scan_in[11]`` at 819 ps
   * - clocks
     - port skew 59.9 ps at SS against 44.45 ps, 108.5 ps of clock slew at TT at the ring clock's registers
   * - routing
     - 45 M6 shorts between the packer's south pins, which the provisional abstract put 0.128 um apart (now 0.256 um, as the
       packer's floorplan has them)
   * - macros
     - the group's own abstract differs from the provisional one in its M6 and implant obstructions
   * - crossings
     - 88 crossings with no ``[[crossing]]`` entry. They now have entries (the ring head's handshake and held data, and the
       resets), and ``--only crossings`` on the same database passes 8 of 8 items. The resets into the groups' pins are
       listed as ``other``, since each group releases them through its own synchronizers, which the group's own check judges
   * - sdc
     - the packer's budget views count as typical only, so the 5% derates are short of 10%
   * - lvs, power, ir, levels
     - the packer's routed layout does not exist

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's registers miss the insertion limit by 17 ps on the final database, with 92 ps of skew among them. Balancing the
  trunk again on extracted parasitics in the ECO stage is the next step.
- ``eg_ready`` misses setup or hold at every stage (its window at the packer's pin is the packer's budget), and the egress
  outputs miss by 49.8 ps against the packer's budget view.
- The scan inputs reach the packer's chains over up to 450 um unbuffered (``scan_in[47]`` -196.4 ps in functional mode on the
  budget view, which times them as functional inputs).
- The layout was made with the group's provisional abstract. The group's own abstract has the same size and pins, but the top
  has not been routed on it yet.
- No GDS of the top was written, because the packer's GDS does not exist yet.

ECO rehearsal (fourth round, packer budget views)
-------------------------------------------------

The top's ECO stage ran once by hand on three threads (commit 232939f's scripts) on the fourth round's clean route, with the
group's own views (group-route-5) and the packer's budget views for a built tree. On the extracted route it read -120.8 ps of
setup and -78.5 ps of hold (the packer's side on budget views) and 166 pins over their slew or capacitance limit. The first
attempt stopped in hold repair: repair_timing cannot put a buffer ahead of a partition pin (RSZ-3009 on the buffer that drives
u_packer/scan_in[15], after RSZ-3015, no loads). The stage now puts delay cells ahead of the nearest single-load buffer behind
such a pin (``mend_block_pin_hold``); the bus's channel repeaters refuse one ahead of them (RSZ-3017), so six cells went in and
u_packer/scan_in[15] was left to repair. repair_design added 124 buffers, and 309 nets were rerouted: 2,521, 143, 46 and 0
router markers in four iterations (79 minutes). The stage then stopped at its routing check on three clock pad nets without
wires (clk_pad_net_1098, clk_pad_net_1101 and clk_pad_net_1109), before saving its database. Its timing was not read.

Cause of the three open pad nets, read from the stage's log and script: ``rebalance_branches`` added 26 branch pads
(``trunk: register groups against 546.5 ps at SS (pad 27.1 ps): ... east_0 457.0 ps +3 ...``) before the stage opened its
incremental global route. A net made ahead of it is not marked for routing; the pads that detailed placement then moved
had their nets marked by the move, and the three that stood where they were made had theirs left without guides, so the
router did not route them. The pads are now made inside the incremental route (commit 163ddbb).

The stage ran again with commit a952153's scripts on seven threads, from the same clean route and the same views (the
group's own, the packer's budget views), in 44 minutes. The same six delay cells and hold buffers went in, 309 nets were
rerouted (2,606, 136, 46 and 0 markers), the routing check passed and the database was saved. After the ECO, on its own
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - worst hold slack (ps)
     - -78.5
     - +5.1
   * - pins over their slew or capacitance limit
     - 166
     - 9 (worst place3828/A, 385.6 ps against 320)
   * - setup of the top's own logic (ps)
     - not read apart
     - +201.9
   * - setup of the groups' buses into the packer (ps)
     - not read apart
     - +183.0, +298.4, +333.9, +282.8
   * - setup of the egress outputs (ps)
     - not read apart
     - -41.3, 1,152 endpoints
   * - setup of ``eg_ready`` into the packer (ps, open budget)
     - not read apart
     - -248.9

The egress outputs and ``eg_ready`` are timed against the packer's budget view, and are to be read again on its own views.
The nine slew pins are left by the ECO's reroute; the top's stage has no second pass on the new extraction, as the
partitions' has.

top-route, final: ECO on the partitions' own views, fill, GDS and the first full sign-off
------------------------------------------------------------------------------------------

The packer's own views (packer-eco-2) replaced its budget views, and the top's ECO stage ran from the fourth round's clean
route, twice.

First run (commit 0d4bd6b's scripts, seven threads, 40 minutes): 33 hold buffers, 391 nets rerouted, router markers 2,481,
100, 64, 3, 3 and 0. On its own extraction the stage read hold +2.6 ps and only ``eg_ready`` short of setup (-111.3 ps). The
final stage read -23.7 ps of hold, and the first full sign-off (``signoff run signoff/enping_top.toml``) failed hold at every
corner: -23.7 ps at FF on 373 endpoints, -10.0 ps at SS on 271, nearly all from the link inputs to the retiming registers.
Two causes, both read from the logs and scripts:

- The stage read the routed SPEF with 1,001 warnings (the limit), such as::

     [WARNING STA-1652] build/enping_top/base/5_2_route.spef line 50791, pin clk_branch_west_0:20 not found.

  Each bus repeater and clock branch pad drives a net of its own name, and the SPEF's inner nodes of such a net
  (``NAME:N``) were read as pins of the instance, so those nets, the clock branches among them, went without their wires.
  The final stage renamed these nets (for the Verilog netlist) before its extraction, which is why it read other figures.
- The link inputs' delays count from the register nearest the mean clock arrival (the same cause as the packer's hold,
  packer-eco-2). A session with both corners, its constraints read before the parasitics, takes another register than
  sign-off, which reads one corner a session after the parasitics.

Fixes (commit d3a4326): the nets named like an instance take a suffix before any extraction (``rename_colliding_nets``), the
ECO reads its constraints after the parasitics, and hold is read at each corner in a session of its own from the routed
database (``corner_hold.tcl``): each endpoint short of 5 ps, or the stem of the input port it starts from, gets the smallest
hold cell that covers it at both corners within 10 ps of setup at SS. A one-corner session on the first run's final database
reproduced sign-off's FF figures exactly (373 endpoints, worst -23.73 ps at ``wrk_valid_q[1]`` SI).

Second run (commit d3a4326, seven threads, 47 minutes): 1,982 nets renamed; the trunk's register groups rebalanced on the
now complete clock parasitics (three branches lost pads, two gained one); 311 hold cells from the corner pass (221 HB1, 89
HB2, 1 HB3), one target left (``input11/A``, the buffer of ``rst_n``, 76.9 ps short at SS in shift mode, more than one cell
gives); 3 hold buffers from the repair; 907 nets rerouted, router markers 2,455, 197, 129, 1 and 0. On its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - worst hold slack (ps, the flow's two-corner session)
     - +2.6
     - +5.1
   * - ``eg_ready`` into the packer (ps, open budget)
     - -111.3
     - -33.9
   * - egress outputs (ps)
     - +30.6
     - +23.6
   * - the top's own logic (ps)
     - +201.3
     - +190.6
   * - the groups' buses into the packer (ps)
     - +376.3, +451.5, +533.2, +442.7
     - +271.3, +394.7, +499.0, +441.2
   * - trunk at SS: insertion, spread between partition pins
     - 311.9, 26.0 ps
     - 312.0, 24.9 ps
   * - pins over their slew limit
     - 8
     - 8

The final stage now reads the database back from its DEF over the partitions' present abstracts. The top's database still
held the packer's budget abstract and the group's abstract from before its SLVT swap, and sign-off's macro check found 10 and
2 differences. The budget abstract left the packer's 1.08 um side margins open on M1 to M6; a scan of the routed DEF's wires
found none of the top's there. The GDS merges the partitions' own GDS (38 s).

Sign-off on the second ECO, 66 minutes, most of it DRC: the first pass found only rows of old misses failing beside the
misses below; with the pending rows brought up to date, the recorded run (``--record``, commit 4340864) ends in SIGNOFF OPEN
with 23 checks passing, among them crossings (after the packer's resets and ``eg_sop[7]`` were listed), macros, routing,
clocks, lvs and corners. What stays open, each with its row in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -34.3 ps at SS (``eg_ready``); hold -48.7 ps at SS in shift mode, one endpoint (``rst_n`` to the core reset
       synchronizer); every other hold endpoint meets at SS, TT and FF in both modes
     - ``eg_ready``: the RTL change after the freeze; ``rst_n``: more than one hold cell needed
   * - electrical
     - 8 pins over 320 ps at SS, worst 339.1 ps
     - left by the ECO's reroute; the stage has no second repair pass
   * - constrained
     - ``eg_sop[7]`` untimed in both modes
     - zero by construction in the packer, so its view has no arc
   * - drc
     - 4 bent M6 wires at the packer's north pins ``eg_data[376]`` and ``eg_chan[14]``
     - the packer's own route (its M6 rect-only markers there)
   * - ir
     - 24.2% on VDD, 6.9% on VSS, against 2.5%
     - see below
   * - levels
     - the group's own run says FAIL, the packer's OPEN
     - the group's rtl check (8 register names); the packer's listed misses

IR: the committed bump feed points came from an earlier, taller floorplan, and one VDD point lay at y 514.3 um, off the
513 um die (``power.sources: ['M9', 18.58, 514.255] lies on no wire of VDD``). Regenerated from the present grid
(``make bumps-enping_top``: 150 VDD and 150 VSS pads in 20 rows), the run reads 24.2% on VDD at (284.8, 470.6) um and 6.9%
on VSS at group 1's supply node. Of the 15,466 VDD nodes over 2.5%, all but the five partitions' own supply nodes lie in
the rows of the four channels between the partitions (y 124, 240 to 244, 350 to 357 and 471 um); on VSS only the five
partitions' nodes are over. The channel at
y 347 to 358 um has VDD and VSS straps alike on M5 (73 each) and M6 (3 and 4), so the cause is not the count of straps
there, and is not found yet.

Flat timing on every level's final data (``make flat-timing``, the slow corner and then the fast one in runs of their own):
setup -60.6 ps at SS (``eg_ready`` into the packer's select gate), hold +6.0 ps at SS; setup +114.7 ps and hold -1.8 ps at FF,
inside the packer (its own hold misses). Clock insertion across the hierarchy is 687.8 ps at SS and 444.6 ps at FF, skew
197.2 ps at SS and 132.5 ps at FF (``make targets``), against 752.9 and 297.4 ps on the earlier data.

.. image:: top-final.png
