packer-eco-4
============

This run tried the packer's hold misses again by ECO on ``packer-route-7``'s routed database (``5_2_route``), with the
corner hold pass on (``eco_corner_hold 1``) and the ECO route made to go on after DRT-1231: when the router stops on a pin
without an access point, the wires of that pin's net are taken out and the route runs again from the same database, up to
four attempts (commit 1d87eea, ``eco_detailed_route`` in the shared ECO script). It ran by hand on six threads in variant
``eco4``, beside the top's rebuild, and was stopped in its fourth attempt. Nothing of it replaced the packer's layout.

Hold choice
-----------

The corner hold pass read hold in one session for each mode and corner, as sign-off does, and found 190 targets under the
5 ps margin. 180 got delay cells: 178 HB1xp67, an HB3xp67 ahead of the input buffer of ``ring_rst_n`` and a pair of
HB2xp67 ahead of that of ``rst_n`` (23.3 to 54.1 ps short, in shift); 10 were left, all between 0.1 and 2.3 ps short of the margin, that is
with positive hold slack, where no cell fitted the setup they had. The edits touched 908 nets.

Route attempts
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - markers after iterations
     - stop
   * - 1
     - (stopped in the first iteration, at 90%)
     - ``[ERROR DRT-1231] Pin u_fifo1.entry_word\[219\]$_DFF_P_/D does not have access point``; net ``net416`` (an input port
       buffer's load net) taken out
   * - 2
     - 6,634, 3,614
     - ``[ERROR DRT-1231] Pin u_xbar.gen_stage\[0\].data\[28\]$_DFF_P_/SE does not have access point`` in the third
       iteration; net ``net9255`` (a scan-enable branch) taken out
   * - 3
     - 7,540, 4,508
     - ``[ERROR DRT-1231] Pin eg_data\[884\]$_DFF_P_/D does not have access point`` in the third iteration; net
       ``u_xbar.gen_egress\[6\].segment_data\[116\]`` taken out
   * - 4
     - stopped by hand in its first iteration
     -

Each attempt took about 20 minutes for its first iteration on six threads, with 17 GB of memory. Every stop named another
pin, none of them on a net that the ECO had touched, and two of three came in the third iteration, whose routing windows
are offset from the first two. Taking out one net a stop does not reach the end within the attempts, and the markers after
the first iteration grew with each attempt (the nets taken out add to them). The packer's ECO stays at threshold swaps
(``eco_corner_hold 0``, commit 1d87eea), and its hold misses stand as ``packer-route-7`` left them:

- -4.0 ps at FF in func on 53 endpoints from input ports;
- -34.4 ps at SS in shift on ``rst_n`` to the core reset synchronizer's first stage.

Fixing them without a reroute needs a slower cell of the same footprint on those stems, or the hold choice made before
the detailed route (``5_1_grt``); neither is built.
