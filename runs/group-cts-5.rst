group-cts-5
===========

The group's placement at each step of the RTL that makes a switch between copies in step cost no read cycle (commits
a6299a5 to ebd7816), and the clock tree at the last of them, on eight threads with the scripts of those commits. The
placements decided the RTL's structure. The tree is not good enough to route, so the layout stops here.

.. list-table::
   :header-rows: 1

   * - RTL
     - stage
     - setup WNS / TNS (ps)
     - stamp loop (ps)
     - worst endpoints
   * - a6299a5, fetches per copy and take-over in the switch cycle
     - placement
     - -16.4 / -75.9
     - not measured (the watched path still named the old fetches)
     - read pointer copies, from the standby fetch's head select through the tracker's discard into the switch request
   * - af2a03e, switch waits after a finish
     - placement
     - -20.3 / -523.1
     - +54.5
     - read pointer copies and the fetch's start register, from the copy select through the trailer-bus compare
   * - b40b9fa, trailer snooped per slot
     - placement
     - -57.5 / -468.5
     - +8.9
     - catch-up count, from the lane-drop hold and the protection priority logic in the switch request
   * - 470027d, no fold wait or SOP take-over in the request
     - placement
     - -31.9 / -720.3
     - +9.7
     - the selector's done index and read pointer copies
   * - 859b7ea, tracker drops at the commit
     - placement
     - -21.3 / -460.8
     - -18.2
     - read pointer copies, and the stamp loop into the fetch's start register through the standby pop
   * - ebd7816, no standby pop in the switch cycle
     - placement
     - +8.1 / 0
     - +23.9
     - a standby buffer's CRC term (+8.1), the catch-up count (+10.2)
   * - ebd7816
     - clock tree
     - -47.3 / -1,256.5
     - +16.6
     - 2,307 hold buffers; hold +3.6 ps

The frozen RTL placed at -0.7 ps with the stamp loop at +80.8 ps. The copy select in front of the selector's head costs the
stamp loop about 55 ps, and the placements swing by tens of picoseconds between small changes. The last RTL takes the
standby's pop and the switch request's late terms off the fetches' start registers and places clean.

The tree spreads the registers over 99.3 ps at SS (219.8 to 319.1 ps, median 261.3 ps) and 78.2 ps at FF, against 64.0 ps
at group-cts-4. The late registers are the ungated data paths of both ingresses and buffers (port, parse and CRC
registers, the buffers' write and hold data), which stand in the channels between the RAM banks out to the east and west
edges, up to 180 um from the clock pin at the middle of the south edge. A session with the platform's clock wire estimate
finds the latest at the standby ingress's CRC state at (369.3, 13.2) um. The tree builder's ``-balance_levels`` gave the
same tree to the picosecond (the option is obsolete in this OpenROAD and does nothing). The tree builder chose sink
clusters of 10 within 50 um here and of 20 within 50 um at group-cts-4. Pinned to 20 and 50, the median came 12 ps earlier
and the 95th percentile 24 ps earlier, but the tail went out to 352.2 ps, a spread of 137.8 ps, and setup stayed at -47.1 ps
(1,860 hold buffers), so it is not taken either. The next step is a trunk of our own to the banks' channels.

.. image:: group-cts-5-placement.png

The picture shows the tree's placement: the RAM banks east and west, the logic between them, and the ingress and buffer
data paths in the channels between the banks.
