Runs
====

Each row is one flow run that decided something, and each has its record in this folder. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps of setup uncertainty at 889 ps, with ideal
clocks up to placement and propagated clocks from the clock tree on.

.. csv-table::
   :header: "run", "level", "stage reached", "WNS (ps)", "TNS (ps)", "hold (ps)", "overflow", "DRC", "core area (um2)", "cells"

   "packer-place-1", "enping_packer", "global placement", "-178.5", "not read", "not timed (ideal clocks)", "0.099 (placer density overflow)", "not run", "13,287", "36,321"
   "top-floorplan-1", "enping_top", "floorplan and taps", "not timed", "not read", "not timed", "not run", "not run", "185,302", "5,881 (own)"
   "group-place-1", "enping_group", "placement", "-825.9", "-731,466", "not timed (ideal clocks)", "not run", "not run", "37,639", "46,125"
   "group-place-2", "enping_group", "placement", "-540.3", "-285,998", "not timed (ideal clocks)", "0 (global route)", "not run", "33,169", "46,125"
