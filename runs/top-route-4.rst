top-route-4
===========

This run rebuilt the top from its global placement on, on the same power grid (``top-route-3``'s ``2_floorplan``) and
the same partition views (group-route-5, packer-route-7), with two changes:

- Groups 0 to 2 get a bus repeater in the packer's own channel too (commit 6f7b477). In ``top-route-3`` their last
  repeaters stood in the channel between groups 2 and 3, and each drove about 118 um of M7 over group 3 to the packer's
  inputs, at up to 159.0 ps of slew at SS against the 80 ps that the packer's view sets on its data inputs (249 pins).
  The bus plan now puts 2,720 repeaters in the channels, against 1,904.
- The scan inputs are a setup false path in functional mode (commit 288528d). The partitions' views time their scan inputs
  as data paths, since their arcs carry no condition on scan enable, and ``top-route-3`` missed setup by 25.2 ps on scan
  inputs into the packer. ``make check-scan-in`` is the proof: with scan enable and test mode tied low, no cell, register
  or output of the chip's final netlists reads a scan input (it passes on ``top-route-3``'s and on this run's netlists, and
  fails on its bad case, a netlist where a scan input also reaches a data input through an AND gate). Hold stays checked.

The stages ran by hand with the Makefile's commands: global placement to global route with the scripts of commit 6f7b477
on six threads, detailed route with those of commit 279e7ca on six threads, the ECO with 279e7ca's top scripts on eight
threads and the final stage with those of commit 1d87eea. ``top-route-3``'s layout is kept as variant ``route3``; this
run's became ``base``.

.. list-table::
   :header-rows: 1

   * - Stage
     - time (s)
     - result
   * - global placement
     - 54
     - 2,720 bus repeaters, 64 on the packer's scan inputs
   * - placement
     - 165
     - 58 slew violations repaired with 240 buffers; setup +52.6 ps
   * - clock tree
     - 291
     - hold +5.1 ps
   * - global route
     - 405
     - no overflow (7.24% of the resources used), 433,669 um; group 0's bus +107.1 ps, ``eg_ready`` +22.5 ps
   * - detailed route
     - 2,887 on six threads
     - routing gate +79.1 ps setup and +5.0 ps hold; 5,322, 2,993, 2,825, 619, 33, 17 and 0 markers, peak 14.5 GB
   * - ECO
     - 2,309 on eight threads
     - extracted setup +43.5 ps and hold -37.6 ps; 520 endpoints given hold cells at each corner, 152 buffers for 156
       slew violations, 1,360 nets rerouted to 3,947, 109, 69, 2, 2 and 0 markers, peak 16.5 GB; 4 slew swaps to SLVT,
       9 slew pins left
   * - final
     - 262
     - setup +19.9 ps, hold +5.2 ps

The clock-tree, global-route and ECO stages' own reports after their repairs time the scan-input paths as if the false
path were not there (-41.1 ps at global route, from ``scan_in[47]`` to ``u_packer/scan_in[11]``), while a fresh session on
the same database, the routing gate and the final stage do not (+22.5 ps at the partition pins at global route, the worst
being ``eg_ready``). The cause inside those sessions was not found; the flow's repairs there found no setup violation.

.. image:: top-route-4-final.png

The picture shows the final layout with the packer at the north edge: the buses of groups 0 to 2 now end in repeaters in
the channel under the packer, next to those of group 3.

Flat timing and target checks
-----------------------------

``make flat-timing THREADS=2`` and ``make targets`` at commit 279e7ca (with the uncommitted ECO-route change of commit
1d87eea, which these steps do not read) on the final data of every level (group-route-5, packer-route-7, top-route-4);
the flat worst paths in full came from a second flat run at commit 83f8cf2, with the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - on ``top-route-3``
     - on ``top-route-4``
   * - flat setup at SS
     - -58.9 ps (a packer scan chain's first flop, from a top scan input)
     - -5.2 ps (TNS -12.2 ps), ``eg_ready`` to the enable of the packer crossbar's stage 1 clock gate
   * - flat hold at FF
     - -2.9 ps (inside the packer)
     - -2.9 ps (inside the packer)
   * - clock insertion at SS / FF
     - 691.2 / 467.3 ps
     - 668.0 / 448.2 ps
   * - skew across the hierarchy at SS / FF
     - 185.4 / 154.2 ps
     - 168.3 / 135.3 ps
   * - SLVT share of the chip
     - 2.3%
     - 2.2%

The flat setup miss runs from ``eg_ready`` through a hold cell (HB1xp67, 36.6 ps) that the top's ECO put on the port's
stem, where hold at the packer's pin read short against its view; the top's own sign-off, timed by the packer's view,
reads that path as met (+26.8 ps in the flow). ``make check-scan-in`` passes on this run's netlists, and so does the scan
shift of the whole chip through its 52 chains (``make scan-shift-top``).

Sign-off
--------

A first ``signoff run signoff/enping_top.toml -j 6 --record`` at commit 1d87eea on this layout was stopped before DRC and
LVS, after ``crossings`` had failed: with its setup taken off, each scan input was taken as asynchronous in functional
mode, and its 48 paths into the partitions' scan inputs had no ``[[crossing]]`` entry::

   FAIL  crossings    8 of 9 items passed, 416 s
           fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[50] (asynchronous) to u_packer.scan_in[14] (clk), ...

Slack passed there (30 of 30 items), and electrical left 9 slew pins at SS. The top's sign-off configuration now lists
them as a crossing of scheme ``other`` in functional mode, on the reason that check-scan-in proves (commit 83f8cf2), and
the full run was made again at that commit:

::

   SIGNOFF OPEN enping_top-base (not signed off): 26 passed; open: electrical, constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record

It took 70 minutes on eight threads beside the packer's detailed route and CI. Every open item is listed in
``signoff/pending``. Against ``top-route-3``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-3``
     - ``top-route-4``
   * - setup at SS / TT / FF, func
     - -25.2 / +93.1 / +166.8 ps (scan inputs into the packer)
     - +21.4 / +117.9 / +171.1 ps (``eg_ready`` into the packer)
   * - hold at SS / TT / FF, func and shift
     - met (+6.1 ps at FF in func)
     - met (+7.2 / +12.2 / +5.2 ps in func, +7.2 / +10.4 / +5.2 ps in shift)
   * - slew pins at SS
     - 260 (249 packer inputs over the views' 80 ps)
     - 9: 7 first channel repeaters of group 0's bus at 320.2 to 361.5 ps against 320 ps, group 3's ``rst_n`` at 96.0 ps
       and group 2's ``stb_lane_up[1]`` at 80.8 ps against 80 ps
   * - crossings
     - pass
     - pass, with the scan inputs in functional mode listed on their reason
   * - routing, DRC, LVS
     - pass (0 judged DRC markers)
     - pass (0 judged DRC markers; the deck ran on 416 of 2,080 windows)
   * - IR
     - 2.16% / 1.65%
     - 2.16% / 1.65% at group 3's supply nodes
   * - power
     - 621.9 mW
     - 622.6 mW

``constrained`` stays open on ``eg_sop[7]``, which the packer holds at zero, and ``levels`` on the packer, whose run says
OPEN.
