packer-route-7
==============

This run routed the packer on the clock tree of ``packer-cts-6`` (variant ``ready``: the eg_ready gates on the SLVT
clock gate, their enable logic beside them, the port's shared term at its buffer) and took it through the ECO, fill,
GDS, views and a full sign-off. It started from the placed packer of ``packer-route-6`` (``3_place``). The clock tree
and global route ran with the scripts of commit fd87b56 on six threads, the detailed route with those of commit
938dc4e on nine threads (a first attempt was cut off at its fourteenth iteration by the end of a session and was run
again from the global route), and the ECO, final stage, GDS and views with those of commit fc43fcf on nine threads.
The database then replaced ``packer-eco-2``'s as the packer's ``base``, which the top reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - time (s)
     - result
   * - clock tree
     - 203
     - setup +13.7 ps (``eg_ready`` +25.0 ps), hold -10.4 ps, register skew 51.3 ps at SS and 25.1 ps at FF
   * - global route
     - 548
     - no overflow, setup +11.6 ps
   * - detailed route
     - 10,881
     - 1,236 hold buffers before the route; routing gate -1.8 ps setup and -10.9 ps hold; 20 iterations, 9 markers left
   * - ECO
     - 274
     - threshold swaps only: 127 slew drivers and 13 setup cells to SLVT; setup +2.1 ps, hold -8.2 ps in the flow's
       two-corner session; 211 slew pins left
   * - final, GDS and views
     - 407
     - abstract, netlist and Liberty for each corner, each in a session of its own

The router's markers after each iteration::

   35092 10079 7843 1450 641 374 180 147 132 114 91 91 23 17 16 16 13 13 13 10 9

The first twelve counts match the cut-off attempt, so the run repeats on the same inputs. The nine markers all lie in
x 130.9 to 132.0 um, y 23.2 to 27.9 um, the square over FIFO 1's crossing where ``packer-route-6`` left 95. Five of them
involve VDD or VSS on M3 and M4: the square lies on an M5 supply strap, whose via stacks down to the M1 rails take the
M2 to M4 tracks at every row, and the crossbar's horizontal traffic crosses it there. Cell and pin density in the square
is no higher than in its neighbours (317 cells and 1,190 signal pins in 10 x 10 um, against 299 and 1,244 to the west
and 301 and 1,246 to the east, on ``packer-route-6``'s route). The six M6 rect-only markers that ``packer-route-6`` left at
the north pins ``eg_data[376]`` and ``eg_chan[14]`` did not come back.

The ECO kept to threshold swaps: the corner hold pass's reroute had stopped twice in the router (DRT-1231,
``packer-eco-1`` and ``packer-eco-3``), so ``eco_corner_hold`` is off in the packer's setup. The abstract differs from
``packer-eco-2``'s only in four small M6 obstruction rectangles near two north pins, which this route no longer has.

.. image:: packer-route-7.png

Sign-off
--------

``signoff run signoff/enping_packer.toml -j 6 --record`` at commit fc43fcf with the layout above (21 minutes), against
``packer-eco-2``:

.. list-table::
   :header-rows: 1

   * - item
     - packer-eco-2
     - packer-route-7
   * - checks passed
     - 19
     - 19
   * - setup at SS (func)
     - -75.6 ps, 5 endpoints, all from ``eg_ready``
     - -1.3 ps, 2 endpoints, from ``in1_data[202]``; ``eg_ready`` meets
   * - hold at FF (func)
     - -17.1 ps, 661 endpoints
     - -4.0 ps, 53 endpoints (input ports to FIFO entries)
   * - hold at SS (shift)
     - -47.6 ps
     - -34.4 ps (``rst_n`` to the core reset synchronizer)
   * - output setup at SS (scan outputs)
     - -28.2 ps
     - met
   * - port skew at SS
     - 51.6 ps against 44.45 ps
     - met
   * - slew pins over 320 ps at SS
     - 185
     - 209
   * - router markers, shorts
     - 95, 41
     - 9, 3
   * - DRC markers judged
     - 4 (M4.AUX.3)
     - 4 (2 M4.AUX.3, 2 M4.S.1)
   * - LVS shorts
     - 15
     - 3
   * - IR drop VDD / VSS
     - 0.512% / 0.526%
     - 0.516% / 0.524%
   * - power
     - 27.5 mW
     - 27.6 mW

The run said FAIL, with 19 checks passing: besides the listed misses it found three pending rows with nothing left
under them (scan output setup, port skew, port buffers), which were then taken out, and the two new M4 spacing markers,
which are now listed. A run of the seven checks concerned with the rows corrected (``--only``, 32 minutes on two
threads) then said OPEN for routing, IR, DRC, LVS, slack and electrical and PASS for clocks, and a second full run
(``-j 7 --record``, commit 5c4aa53, 17 minutes beside CI) said OPEN with 20 checks passing::

   SIGNOFF OPEN enping_packer-base (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, electrical

The worst setup path runs from ``in1_data[202]`` through two HB4 cells that the route's hold
repair put on the port's stem, one ahead of the port buffer and one after it::

   0.5640    0.8916 v input external delay
   0.0982    0.9940 v hold10490/Y (HB4xp67_ASAP7_75t_L)
   0.0382    1.0322 v input398/Y (BUFx2_ASAP7_75t_L)
   0.1025    1.1347 v hold15499/Y (HB4xp67_ASAP7_75t_L)
                               -0.0013   slack (VIOLATED)

The hold misses at FF in func all start at input ports. The route's hold repair reads both corners in one session, where
the input delays count from a register about 18 ps kinder at FF than the one that sign-off takes (``packer-eco-2``), so
the repair stops short there. The fix is to choose those hold cells from one-corner sessions before the route, where no
reroute is needed; that is not yet built.

Rebuild from a clean build folder
---------------------------------

The packer was built again from synthesis to views in an empty build folder, with ``make final-enping_packer
views-enping_packer THREADS=9`` and the scripts of commit 435938d, whose hold repair sets the open-budget port
``eg_ready`` aside with an exception that ends at the clocks (the packer's constraints have no exception from that port,
so the repair acts as before). Every stage repeated the run above: 1,236 hold buffers before the route, a routing gate of
-1.8 ps setup and -10.9 ps hold, the same marker count after each of the twenty iterations, ending at 9. Stage times on
nine threads: clock tree 181 s, global route 348 s, detailed route 10,359 s, ECO 197 s.

``signoff run signoff/enping_packer.toml -j 6`` at commit cde3fab (19 minutes, not recorded) gave the same figures, with the
hold rows now narrowed to the four items that miss::

   SIGNOFF OPEN enping_packer-base (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, electrical
   fail hold/func/FF: -0.004041 ns (at least 0), in0_data[57] to u_fifo0.entry_word[1137]$_DFF_P_/D; 53 of 23147 endpoints miss
   fail hold/shift/SS: -0.034398 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_P_/D; 2 of 23149 endpoints miss

The register skew check of ``make targets`` measured 85.6 ps at SS and 63.1 ps at FF on the final netlist and parasitics
(``u_fifo2.read_select[2]`` at 368.6 ps against ``u_ring_node.access_state[1]`` at 283.0 ps at SS), against sign-off's
78.8 ps.

A second rebuild from an empty build folder on a new machine, with ``make route-enping_packer THREADS=8`` and ``make
final-enping_packer views-enping_packer THREADS=8`` and the scripts of commit 5e8628d, beside the group's layout, repeated
it again: the same marker counts through the twentieth iteration, ending at 9, setup +2.1 ps and hold -8.2 ps after the
ECO in the flow's session. Stage times on eight threads: clock tree 147 s, global route 387 s, detailed route 9,392 s at a
peak of 18.0 GB, ECO 154 s. ``make signoff-enping_packer THREADS=3`` at commit 5e8628d (not recorded) said SIGNOFF OPEN
with 21 checks passing and the same figures in every open row.
