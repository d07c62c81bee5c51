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
   "packer-place-2", "enping_packer", "placement", "+12.1", "0", "not timed (ideal clocks)", "not run", "not run", "11,967", "25,601"
   "packer-cts-1", "enping_packer", "clock tree", "-62.9", "-1,431", "-35.6", "not run", "not run", "11,967", "not counted"
   "packer-grt-1", "enping_packer", "global route", "-115.8", "-3,347", "-29.3", "0 (adjustment 0.15)", "not run", "11,967", "not counted"
   "group-cts-1", "enping_group", "clock tree", "-512.2", "-296,592", "+5.0", "not run", "not run", "33,169", "not counted"
   "group-grt-1", "enping_group", "global route", "-541.7", "-353,523", "-40.2", "0", "not run", "33,169", "not counted"
   "packer-cts-2", "enping_packer", "global route", "-160.8", "-2,649", "-10.5", "0 (adjustment 0.15)", "not run", "11,967", "not counted"
   "top-floorplan-2", "enping_top", "floorplan and taps", "not timed", "not read", "not timed", "not run", "not run", "203,257", "5,890 (own)"
   "top-place-1", "enping_top", "placement", "-27.6 (own logic +371.5)", "-32,245", "not timed (ideal clocks)", "not run", "not run", "203,257", "12,076 (own, after repair)"
   "top-cts-1", "enping_top", "clock tree", "-55.1 (own logic +165.6)", "-30,626", "-39.0", "not run", "not run", "203,257", "not counted"
   "top-grt-1", "enping_top", "global route (probe, stopped)", "not timed", "not read", "not timed", "391,050 (three iterations)", "not run", "203,257", "not counted"
   "group-place-3", "enping_group", "placement", "-101.8", "-6,336", "not timed (ideal clocks)", "not run", "not run", "37,639", "50,492"
   "group-place-4", "enping_group", "placement", "-0.3", "-0.3", "not timed (ideal clocks)", "not run", "not run", "37,639", "51,216"
   "group-place-5", "enping_group", "placement", "-19.3", "-19.3", "not timed (ideal clocks)", "not run", "not run", "37,639", "52,259"
   "group-place-outline", "enping_group", "placement", "-173.5", "-66,607", "not timed (ideal clocks)", "not run", "not run", "37,639", "50,776"
   "group-cts-2", "enping_group", "clock tree", "-202.8", "-110,810", "+3.8", "not run", "not run", "37,639", "54,154"
   "group-grt-2", "enping_group", "global route", "-241.5", "-154,746", "+5.0", "0", "not run", "37,639", "54,764"
   "packer-place-3", "enping_packer", "placement", "+9.8", "0", "not timed (ideal clocks)", "not run", "not run", "12,008", "28,319"
   "packer-cts-3", "enping_packer", "clock tree", "-64.8", "-933", "-28.9", "not run", "not run", "12,008", "36,978"
   "packer-grt-2", "enping_packer", "global route", "-86.2", "-2,199", "+2.0", "0 (adjustment 0.15)", "not run", "12,008", "38,598"
   "group-place-6", "enping_group", "placement", "+0.3", "0", "not timed (ideal clocks)", "not run", "not run", "37,639", "52,345"
   "group-cts-3", "enping_group", "clock tree", "-2.5", "-2.5", "+2.6", "not run", "not run", "37,639", "55,397"
   "group-grt-3", "enping_group", "global route", "-13.2", "-47.8", "+4.8", "0 (0.25, M5 and M6 0.1)", "not run", "37,639", "55,863"
   "top-grt-2", "enping_top", "global route", "-495.2 (own logic -17.7)", "-21,752", "-2.0", "0", "not run", "203,257", "not counted"
   "packer-cts-4", "enping_packer", "clock tree (0.16 um pins)", "-64.1", "-1,083", "-34.8", "not run", "not run", "12,008", "37,080"
   "packer-grt-3", "enping_packer", "global route", "-89.1", "-1,669", "-46.1", "0 (adjustment 0.12)", "not run", "12,008", "37,618"
   "packer-route-1", "enping_packer", "detailed route, iteration 7 (not finished)", "not timed", "not read", "-31.5 (before routing)", "0 (adjustment 0.12)", "2,146 router markers", "12,008", "40,313"
   "packer-cts-5", "enping_packer", "clock tree (far leaves tapped)", "-43.4", "-113.5", "-17.6", "not run", "not run", "12,008", "38,254 (with taps)"
   "packer-grt-4", "enping_packer", "global route, stopped at the routing gate", "-94.8 (other starts -57.3)", "-2,436", "-51.8", "0 (adjustment 0.10)", "not run", "12,008", "38,529 (with taps)"
   "group-route", "enping_group", "final, GDS and views", "-8.5 (extracted)", "-21.7", "-0.3", "0 (0.25, M5 and M6 0.1)", "0 router markers", "37,639", "55,916"
   "group-route-2", "enping_group", "second ECO round, final, GDS and views (router patches lost)", "+10.1 (extracted)", "0", "-20.3 (FF, wd_in[24])", "0 (0.25, M5 and M6 0.1)", "0 router markers in the ECO, 34,638 at sign-off", "37,639", "55,979"
   "top-route (global route)", "enping_top", "global route", "-67.5 (own logic +155.5, group 0's bus -20.6)", "-18,783", "-32.2 (eg_ready)", "0", "not run", "200,490", "16,396"
   "top-route", "enping_top", "fill, no GDS (packer's views missing)", "-196.4 (own logic +147.7, group 0's bus +97.0)", "-57,617", "-64.6 (eg_ready)", "0", "0 router markers", "200,490", "20,798"
   "top-route (second round, global route)", "enping_top", "global route, own abstracts", "-97.5 (own logic +135.2, group 0's bus +42.8)", "-27,984", "-42.8 (eg_ready)", "0", "not run", "200,490", "not counted"
   "top-route (second round)", "enping_top", "detailed route, stopped after 12 iterations", "not timed", "not read", "not timed", "0", "240 router markers", "200,490", "not counted"
   "group-route-3", "enping_group", "first ECO round's database with the side pins narrowed, final, GDS and views", "-8.5 (extracted)", "-21.7", "-0.3", "0 (0.25, M5 and M6 0.1)", "0 router markers, 0 judged DRC markers", "37,639", "55,916"
   "packer-route-2", "enping_packer", "detailed route, iteration 7 (not finished)", "-94.8 (other starts -1.1, before routing)", "not read", "-21.0 (before routing)", "0 (adjustment 0.10)", "699 router markers after iteration 6", "12,008", "39,016 (with taps)"
   "group-ir-study", "enping_group", "clock tree database with the grid redrawn, global route", "-35.8", "-1,640", "-37.6", "0 (0.25, M5 and M6 0.1)", "not run", "37,639", "not counted"
   "packer-route-3", "enping_packer", "detailed route on the un-widened netlist, stopped after six iterations", "-90.2 (global route)", "-645.9", "-21.4 (before routing)", "0 (adjustment 0.10)", "16,466 router markers", "12,008", "39,717"
   "packer-route-3 (widened netlist)", "enping_packer", "routing gate passed (-3.7 from other starts, -10.0 hold)", "-94.1 (global route)", "-562.1", "-42.8 (global route)", "0 (adjustment 0.10)", "not run", "12,008", "not counted"
   "group-route-4", "enping_group", "rebuild: two ECO rounds, final, GDS and views", "-35.0 (sign-off)", "-66.2", "+4.0", "0 (0.25, M5 and M6 0.1)", "0 router markers, 0 judged DRC markers", "37,639", "55,969"
   "top-route (third round)", "enping_top", "detailed-route rehearsal past the gate, banded abstracts, budget views", "-46.5 (group 0's bus, global route)", "not read", "not timed", "0", "12 router markers", "200,490", "not counted"
   "packer-route-4", "enping_packer", "detailed route of the widened netlist, stopped after 16 iterations", "-94.1 (global route)", "not read", "-10.0 (before routing)", "0 (adjustment 0.10)", "370 router markers", "12,008", "not counted"
   "top-route (fourth round)", "enping_top", "detailed route, group's own views, side edges kept clear", "-175.3 (eg_ready; own logic +128.1, group 0's bus +71.2)", "not read", "+7.0", "0", "0 router markers", "200,490", "not counted"
   "group-route-5", "enping_group", "rebuild on the new grid: two ECO rounds with stem trims, final, GDS, views", "+6.6 (sign-off)", "0", "+4.4", "0 (0.25, M5 and M6 0.1)", "0 router markers, 0 judged DRC markers", "37,639", "55,926"
   "packer-route-6 (plain)", "enping_packer", "detailed route of packer-route-4's global route with 20 clock nets plain, 13 iterations and one mend round", "-94.1 (global route)", "-562.1", "-10.2 (extracted, ECO's first read)", "0 (adjustment 0.10)", "306 router markers (129 before the mend)", "12,008", "not counted"
   "packer-route-6 (split)", "enping_packer", "clock gates split by place: clock tree, global route, detailed route, 13 iterations and one mend round; first routed layout", "-82.2 (eg_ready, global route)", "-609.6", "+5.0 (global route)", "0 (adjustment 0.10)", "138 router markers (43 before the mend)", "12,008", "not counted"
   "packer-eco-1", "enping_packer", "ECO with its reroute, stopped in the router's third iteration (DRT-1231)", "-69.0 (extracted, other starts)", "not read", "-1.8 (extracted, two-corner session)", "0 (adjustment 0.10)", "4,980 router markers after the second iteration", "12,008", "not counted"
   "packer-eco-2", "enping_packer", "ECO by threshold swaps only, fill, GDS, views, first full sign-off", "-75.6 (sign-off, eg_ready; other paths met)", "-237.7", "-17.1 (sign-off, FF)", "0 (adjustment 0.10)", "95 router markers, 4 DRC markers", "12,008", "36,189"
   "packer-eco-3", "enping_packer", "ECO with hold cells at each corner, stopped in the router's third iteration (DRT-1231)", "not timed", "not read", "not timed", "0 (adjustment 0.10)", "1,469 router markers after the second iteration", "12,008", "not counted"
   "top-route (final, first ECO)", "enping_top", "ECO on the partitions' own views, fill, GDS, first full sign-off", "-174.0 (sign-off, eg_ready)", "not read", "-23.7 (sign-off, FF; 373 endpoints)", "0", "0 router markers", "200,490", "not counted"
   "top-route (final)", "enping_top", "ECO with hold at each corner, fill, final database over the partitions' abstracts, GDS, sign-off (--record)", "-34.3 (sign-off, eg_ready)", "-34.3", "-48.7 (shift, rst_n; func met at every corner)", "0", "0 router markers, 4 DRC markers", "200,490", "17,026"
   "top-grid-2", "enping_top", "power grid (study on the floorplan)", "not timed", "not read", "not timed", "not run", "not run", "200,490", "not counted"
   "packer-cts-6", "enping_packer", "clock tree and global route (variant ready)", "+13.7 (eg_ready +25.0) at the tree, +11.6 at global route", "0", "-10.4 at the tree, -18.0 at global route", "0 (adjustment 0.10)", "not run", "12,008", "not counted"
   "top-route-2", "enping_top", "final, GDS and sign-off", "-74.7 (eg_ready; own logic +185.9)", "-104.6", "+5.3, met in sign-off", "0", "0 router markers in the ECO; 29,895 in sign-off (lost patches), 2 shorts", "200,490", "16,998"
   "packer-route-7", "enping_packer", "detailed route of packer-cts-6, ECO by threshold swaps, fill, GDS, views, sign-off (--record)", "-1.3 (sign-off, in1_data[202]; eg_ready met)", "-1.8", "-4.0 (sign-off, FF; 53 endpoints)", "0 (adjustment 0.10)", "9 router markers, 4 DRC markers", "12,008", "not counted"
   "top-route-3", "enping_top", "rebuild from the grid on the partitions' new views, ECO, final, GDS, sign-off (--record)", "-25.2 (sign-off, scan inputs into the packer; eg_ready met)", "-39.2", "+6.1, met in sign-off", "0", "0 router markers, 0 judged DRC markers", "200,490", "17,382"
   "packer-eco-4", "enping_packer", "ECO with hold cells at each corner and the route going on after DRT-1231, stopped after three stops on three pins", "not timed", "not read", "not timed", "0 (adjustment 0.10)", "4,508 router markers after the second iteration of the third attempt", "12,008", "not counted"
   "top-route-4", "enping_top", "rebuild from global placement with bus repeaters under the packer and the scan inputs' functional false path, ECO, final, GDS, sign-off (--record)", "+21.4 (sign-off, eg_ready)", "0.0", "+5.2, met in sign-off", "0", "0 router markers, 0 judged DRC markers", "200,490", "18,263"
   "group-cts-4", "enping_group", "clock tree to sign-off at the switching RTL (5f4aaf4); sign-off fails clocks on port skew", "+10.3 (sign-off); -10.5 at global route", "0 (sign-off)", "+3.2 (sign-off, FF)", "0", "0 router markers, 0 DRC markers", "37,639", "56,302"
   "group-cts-5", "enping_group", "placement at each step of the full-load RTL (a6299a5 to ebd7816), clock tree at ebd7816; not routed", "+8.1 at placement; -47.3 at the tree", "0 at placement; -1,256.5 at the tree", "+3.6 at the tree (2,307 hold buffers)", "not run", "not run", "37,639", "not counted"
   "top-route-5", "enping_top", "rebuild from synthesis on group-cts-4's views (group RTL 5f4aaf4), ECO, final, GDS, sign-off (not recorded)", "+5.8 (sign-off, eg_ready)", "0.0", "+5.8, met in sign-off", "0", "0 router markers, 0 judged DRC markers", "200,490", "18,282"
   "group-cts-6", "enping_group", "clock tree, global route and detailed route at the full-load RTL (fa976dc); the route held one marker and its two mend rounds ended at three", "+6.9 at the tree; -22.4 at global route and at the route gate", "0 at the tree; -99.9 at global route", "+1.6 at the tree (1,316 hold buffers); +4.1 at the route gate (513 more)", "0", "3 router markers after the mend rounds (EOL keep-out on M4)", "37,639", "not counted"
   "group-route-6", "enping_group", "detailed route at the RTL of 6fbf2cf; the ECO's route of the touched nets stopped at 1,142 markers, and the first round of its rerun of the whole block routed clean", "+1.3 at placement; -3.0 at the tree; -18.6 at global route and at the route gate", "0 at placement; -4.5 at the tree; -292.4 at global route", "+2.8 at the tree (1,461 hold buffers); +5.0 at the route gate (246 more)", "0", "0 router markers after the detailed route; 1,142 after the ECO's route of the touched nets; 0 after its first round routing the whole block", "37,639", "57,646 placed after global route"
   "group-route-7", "enping_group", "placement to the ECO at the RTL of 7568c53; the ECO's round routed the whole block again clean", "-7.7 at placement; -15.4 at the tree; -17.4 at global route and at the route gate; -16.4 extracted before the ECO", "-8.2 at placement; -186.6 at the tree; -327.7 at global route", "-1.8 at the tree (1,472 hold buffers); +3.6 at the route gate (115 more); -20.7 extracted before the ECO", "0", "0 router markers after the detailed route and after the ECO's round", "37,639", "not counted"
