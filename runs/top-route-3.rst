top-route-3
===========

This run rebuilt the top from its power grid stage on, with the grid stage's M5 keep-out over the partitions, the ECO's
patch-safe slew swaps and its rule that leaves open-budget ports to the corner pass (commits bb74d59 and cf87baa), on the
group's views of group-route-5 and, from the ECO on, the packer's views of packer-route-7. Both partitions' views were
written again first with ``max_transition`` of 80 ps on every data input (commit 7db160c). The stages up to detailed
routing ran on ``packer-eco-2``'s views, whose abstract differs from ``packer-route-7``'s only in four small M6
obstructions that the new route no longer has. ``top-route-2``'s layout is kept as variant ``route2``.

Input slew at the partitions
----------------------------

A one-corner session on ``top-route-2``'s final layout read the slew at every partition input pin: 54 pins over 150 ps
and up to 564 ps (group 3's ``scan_in[1]``), none of them checked, because the partitions' Liberty views carried no limit
on inputs. The views are written with ideal input edges (the driving cell is left out of their constraints), so a slow
edge there makes the partition's first stage slower than its view says; that is how ``scan_in[29]`` came to miss by
117.6 ps in the flat run. With the limit in the views, repair_design on ``top-route-2``'s placement took the slew
violations from 78 to 4 with 110 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - time (s)
     - result
   * - power grid
     - 152
     - grid of ``top-grid-2`` with the M5 keep-out over each partition
   * - global placement and placement
     - 245
     - 50 slew violations repaired with 243 buffers; setup +28.7 ps
   * - clock tree
     - 299
     - setup -40.5 ps (``eg_ready`` on the old packer view), hold +5.1 ps
   * - global route
     - 344
     - no overflow (7.2% of the resources used), setup -36.0 ps (``eg_ready``), group 0's bus +269.7 ps
   * - detailed route
     - 3,299 on six threads
     - 5,808, 3,114, 2,928, 759, 70, 13, 12, 12 and 0 markers, peak 14.4 GB
   * - ECO
     - 2,580 on eight threads
     - extracted setup +31.7 ps and hold -30.2 ps; 499 endpoints given hold cells at each corner, 121 buffers for 127 slew
       violations, 1,275 nets rerouted to 1,621, 78, 62 and 0 markers, peak 17.1 GB
   * - final
     - 283
     - setup -22.2 ps (scan inputs into the packer), hold +3.6 ps

The ECO stopped after it had saved its routed database: the slew threshold swaps tried to give an SLVT cell to a channel
repeater of group 1's bus, which the bus plan marks dont_touch::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance bus_in1_data_135_channel2

A swap keeps the cell's place, footprint and wires, so it now takes dont_touch cells too and leaves them dont_touch
(commit 7d085e6). The rest of the stage after its save (extraction, swaps in a session of their own, reports) then ran
by hand on the saved database with that commit's scripts; it swapped 270 drivers, all but a few of them bus repeaters,
and left 260 pins over their limit. ``eg_ready`` met setup at the packer's pin (+28.1 ps on the packer's new view).

Slew left at the packer's inputs
--------------------------------

Of the 260 pins, 249 are inputs of the packer from the buses of groups 0, 1 and 2 (``in0`` 59, ``in1`` 81 and ``in2``
97 data bits, and 12 ``chan``, ``bytes``, ``eop``, ``err`` and ``valid`` pins), at up to 159 ps against 80 ps. Three are
group inputs (group 2's ``wrk_lane_up[4]`` at 121.2 ps, group 3's ``rst_n`` at 97.7 ps and ``out_credit`` at 84.9 ps), and
eight are inputs of first channel repeaters of group 0's and group 3's buses, driven by the groups' output pins, at 322.1 to
327.8 ps against 320 ps. Their last repeaters stand in the channel between groups 2 and 3, and each drives about 118 um of M7 over
group 3 to the packer's south edge::

   in2_data[46] driver bus_in2_data_46_channel2 (BUFx6f_ASAP7_75t_SL) at 221.9 356.8 -> pin 224.9 471.8, manhattan 118.1 um

The bus nets are dont_touch, so repair_design cannot buffer them. The bus plan needs a repeater in the channel below the
packer for these three buses, or the views a nominal input slew with a wider limit; neither is built yet.

.. image:: top-route-3.png

Sign-off
--------

``signoff run signoff/enping_top.toml -j 10 --record`` at commit 7d085e6 on this layout (65 minutes, beside CI) said
FAIL with 23 checks passing::

   SIGNOFF FAIL enping_top-base (not signed off): 23 passed; failed: routing, drc; open: slack, electrical, constrained, levels

Routing and DRC failed only on the six pending rows of ``top-route-2`` (lost router patches, grid shorts, bent M6 at the
packer's pins) that had nothing left under them; they are taken out. Against ``top-route-2``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-2``
     - ``top-route-3``
   * - setup at SS, func
     - -74.7 ps (``eg_ready``); scan inputs into the packer -12.5 to -3.8 ps
     - -25.2 ps, 5 scan inputs into the packer; ``eg_ready`` meets
   * - hold, every corner and mode
     - met
     - met (+6.1 ps at FF in func, +5.9 ps at FF in shift)
   * - slew pins
     - 10 over 320 ps
     - 260: 249 packer inputs and 3 group inputs over the views' 80 ps, 8 repeater inputs over 320 ps
   * - routing
     - 29,090 minimum-area and 805 corner-spacing markers, 2 shorts
     - pass
   * - DRC
     - 16,896 V1.M2.EN.2, 146 M3.S.6, 12 M2.S.6, 4 M6.AUX.3
     - pass (0 judged markers)
   * - LVS, IR
     - pass, 2.16% / 1.65%
     - pass, 2.16% / 1.65%
   * - power
     - 621.6 mW
     - 621.9 mW

The scan inputs' stems now carry buffers for the views' input slew limit, which lengthened them; the packer's view times
them in functional mode although scan enable holds its flops on their data inputs there. The top's ``levels`` check read
the packer's first recorded run, which said FAIL; its second says OPEN (see ``packer-route-7``).

Flat timing and target checks
-----------------------------

``make flat-timing THREADS=3`` and ``make targets`` at commit 7d085e6 on the final data of every level (group-route-5,
packer-route-7, top-route-3):

.. list-table::
   :header-rows: 1

   * - Figure
     - on ``top-route-2``
     - on ``top-route-3``
   * - flat setup at SS
     - -117.6 ps (``scan_in[29]`` into group 3)
     - -58.9 ps (a packer scan chain's first flop, from a top scan input)
   * - flat hold at FF
     - -1.8 ps (inside the packer)
     - -2.9 ps (inside the packer)
   * - clock insertion at SS / FF
     - 690.9 / 454.2 ps
     - 691.2 / 467.3 ps
   * - skew across the hierarchy at SS / FF
     - 187.5 / 140.3 ps
     - 185.4 / 154.2 ps
   * - SLVT share of the chip
     - 2.2%
     - 2.3%

The scan shift of the whole chip through its 52 chains passes on these netlists (``make scan-shift-top``), and so does
the packer's own (``make scan-shift-final-enping_packer``).
