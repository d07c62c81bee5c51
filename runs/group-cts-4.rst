group-cts-4
===========

The group's placement, clock tree and global route at the switching RTL of commit 5f4aaf4, on the scripts of commit
435938d, four threads (three for the clock tree). Two side runs on the same placements compared it with the frozen RTL and
with leaf taps.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - clk register skew at SS / FF (ps)
     - hold buffers at the tree
   * - frozen RTL (4787f5c), clock tree
     - -2.5
     - +2.6
     - 54.7 / 42.6
     - 1,364
   * - first switching RTL (without the held fail selection), clock tree
     - -52.0
     - +3.1
     - 85.1 / 69.8
     - 2,242
   * - the same, global route
     - -90.3
     - -21.7
     -
     -
   * - switching RTL of 5f4aaf4, clock tree
     - +2.5
     - +3.5
     - 64.0 / 48.7
     - 1,579
   * - the same with leaf taps at 50 um (reach 70 um), clock tree
     - +8.5
     - +1.4
     - 79.7 / 57.4
     - 1,658
   * - switching RTL of 5f4aaf4, global route
     - -10.5
     - -18.7
     -
     -

The frozen RTL gave ``group-cts-3``'s figures again exactly (-2.5 ps, 1,364 hold buffers), so the flow repeats on this
machine. The first switching RTL adds 21 registers to 7,328 and moved the placement enough that the tree clocked the
working ingress's port registers about 62 ps later than before (398.0 ps against 335.9 ps at SS, estimated parasitics),
and their reads into the buffer's CRC terms became the worst setup paths::

   stb_rd_term[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1075.93 1127.92  -51.99 (VIOLATED)
   u_buffer_wrk.rd_crc_term[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1065.13 1111.35  -46.22 (VIOLATED)

The RTL of 5f4aaf4, one register more, gave a tree close to the frozen one's. The tree builder's result thus moves by tens of
picoseconds with small changes of the netlist, which the next layout at a changed RTL has to check at the clock tree.
Leaf taps, which cured far leaves in the packer, made the group's spread wider (79.7 ps against 64.0 ps at SS) and are not
taken. The global route at 5f4aaf4 (-10.5 ps setup, -18.7 ps hold) is better than ``group-route-5``'s (-17.1 ps and
-22.8 ps), and the detailed route follows from it.

Detailed route and ECO
----------------------

The detailed route stage (four threads, beside the packer's rebuild) added 200 hold buffers and passed its gate
(-16.2 ps setup from other starts, -0.5 ps hold against limits of 20 ps)::

   route gate: worst setup slack from other starts -16.2 ps, worst hold slack -0.5 ps

It routed clean in seven iterations (17,247, 2,193, 1,282, 27, 9, 9, 0) in 5,342 s at a peak of 24.2 GB, against
``group-route-5``'s 17,817, 2,008, 1,091, 29, 4, 4, 0. The ECO's first round found 262 pins over their slew or
capacitance limit, added 40 hold buffers and rerouted 800 nets. Its route stopped once on DRT-1231 at one pin, took out
that net's wires (``net10164``) as the stage does, and routed again. The second round's stem trim took one hold cell off
each of ``scan_in[0]`` (setup -30.7 ps) and ``scan_in[6]`` (setup -89.2 ps) and rerouted 21 nets; that route was still in
its first iteration (102 markers) when this record was written, so the ECO's result, the final stage, views and sign-off
at this RTL are not known yet.

.. image:: group-cts-4-route.png

The routed group (``5_2_route``): the buffer and queue macros of the two copies west and east, the selector, tracker and
ingress logic between them, and the clock root at the centre of the south edge.

ECO, final stage and sign-off
-----------------------------

The ECO's second route ended clean (161, 4, 0 markers), and the stage took 6,876 s in all. The flow's own session then read
+10.2 ps of setup and +3.2 ps of hold. The final stage, GDS and the views followed on eight threads.

``signoff run signoff/enping_group.toml -j 8`` at commit 4dabf04 (18 minutes, not recorded) says::

   SIGNOFF FAIL enping_group-base (not signed off): 27 passed; failed: clocks
   fail port_skew/func/SS/clk: 0.048464 ns (at most 0.04445), u_ingress_stb.port_data[42]$_DFF_P_/CLK at 0.2784, mean 0.2299; 61 of 823 port registers over

.. list-table::
   :header-rows: 1

   * - item
     - group-route-5 (frozen RTL, run 9)
     - group-cts-4 (RTL of 5f4aaf4)
   * - setup at SS / TT / FF (ps)
     - +6.6 / not read / not read
     - +10.3 / +105.3 / +154.1
   * - hold at SS / TT / FF (ps)
     - +16.9 / +10.2 / +4.4
     - +9.9 / +5.9 / +3.2
   * - port skew (ps, at most 44.45)
     - within the limit
     - 48.5 / 48.6 / 49.7 at SS / TT / FF, 61 of 823 port registers over
   * - register skew in sign-off (ps)
     - 57.6
     - 78.2
   * - IR drop
     - 0.31%
     - 0.41%
   * - routing, DRC, LVS
     - clean
     - clean
   * - power (mW)
     - 144.4
     - 144.5

Every check but ``clocks`` passes, slack among them. The port registers of the standby ingress (``u_ingress_stb.port_data``)
are clocked up to 48.5 ps after the mean of the partition's port registers at SS, against the 44.45 ps that the group's port
budgets allow. It is the tree's spread that ``group-cts-4`` showed at the clock tree (64.0 ps of register skew, against
54.7 ps on the frozen RTL), and it is left for the layout that takes in the full-load change as well. With the three items listed in signoff/pending,
a ``--only clocks`` run reads OPEN on exactly those items.
