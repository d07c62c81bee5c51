top-route-5
===========

The top laid out again from synthesis on the views of group-cts-4 (the group at RTL 5f4aaf4) and of packer-route-7, with
the scripts of commit 0dfbafc, on eight threads. It is the first top layout after the hold repair stopped taking off the
constraints' own false path on the scan inputs (commit 435938d) and after the top drove `eg_sop[7]` from a tie of its own
(commit 589a6b2). The group's RTL has moved on since (group-cts-5), so this layout is not the one that closes the design.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - placement
     - 197
     - setup +44.0 ps, hold -23.4 ps before the tree
   * - clock tree
     - 258
     - setup +14.9 ps, hold +4.6 ps, 4,363 hold buffers
   * - global route
     - 390
     - setup +15.5 ps, hold +5.1 ps, no overflow, 434,846 um
   * - detailed route
     - 3,463
     - 5,330, 2,947, 2,780, 658, 42 and 0 markers, peak 14.8 GB
   * - ECO
     - 3,053
     - 11 hold buffers, 3 threshold swaps to SLVT for slew, 15 slew pins left, 0 router markers
   * - final
     - 410
     - setup -2.9 ps, hold +5.8 ps in the flow's own report

Sign-off (``make signoff-enping_top``, not recorded) says SIGNOFF FAIL with 27 checks passing:

- Slack passes at every corner in both modes: setup +5.8 / +110.4 / +169.2 ps at SS / TT / FF (``eg_ready`` into the
  packer the worst), hold +6.7 / +12.7 / +5.8 ps. The scan inputs time as the functional false path says.
- Routing, DRC (0 judged markers), LVS, IR (2.17% on VDD, 1.65% on VSS) and clocks (port skew 16.0 ps at SS) pass.
- ``structure`` failed on ``eg_sop[7]`` as a constant output, which the top now drives from a tie by design. The sign-off
  configuration now lists it under ``[[allow]]``, and a ``--only structure`` run on this layout with the entry passes (7 of
  7 items).
- ``electrical`` is open on 15 slew pins at SS (3 at TT, 1 at FF), against 9 in top-route-4: first channel repeaters of the
  buses of groups 0 and 3 up to 375.2 ps against 320 ps, one cell at 384.5 ps that the ECO's swap did not bring under, and
  group 3's ``rst_n`` and group 2's ``stb_lane_up[2]`` over the views' 80 ps. The pending row carries these figures.
- ``levels`` fails because the group's own sign-off at 5f4aaf4 says FAIL (port skew) and the packer's OPEN.

.. image:: top-route-5.png

The picture shows the routed top with the packer at the north edge and the four groups below it.
