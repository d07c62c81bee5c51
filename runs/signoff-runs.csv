level,run,commit,verdict,checks passed,checks failed,setup WNS func SS/TT/FF (ps),setup TNS func SS (ps),hold WNS func SS/TT/FF (ps),setup WNS shift SS/TT/FF (ps),hold WNS shift SS/TT/FF (ps),DRC markers,router markers,power (mW)
enping_group,group-route 1 (--record),a961804,FAIL,20,"6: rtl, crossings, ir, drc, slack, electrical",-8.5 / +119.9 / +153.8,-21.8,+12.7 / +6.1 / -1.9,+702.6 / +760.1 / +792.1,-35.9 / -32.4 / -30.0,414 (M6.W.3),0,144.4
enping_group,group-route 2,48d79fc,OPEN,22,"5 open (listed): rtl, ir, drc, slack, electrical",-8.5 / +119.9 / +153.8,-21.8,+12.7 / +6.1 / -1.9,+702.6 / +760.1 / +792.1,-35.9 / -32.4 / -30.0,414 (M6.W.3),0,144.4
enping_group,group-route-2 (--record),038d432,FAIL,19,"4 failed: routing, drc, lvs, slack; 3 open: rtl, ir, electrical",+10.1 / +99.6 / +144.8,0.0,+12.4 / +1.8 / -20.3,+702.6 / +760.1 / +792.1,+12.4 / +1.8 / -20.3,"22,075 (V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3; 0 M6.W.3)","34,638 (patches lost)",144.4
enping_group,group-route-3 (run 5; run 4 the same with stale rows),4568405,OPEN,22,"4 open (listed): rtl, ir, slack, electrical",-8.5 / +119.9 / +153.8,-21.8,+12.7 / +6.1 / -1.9,+702.6 / +760.1 / +792.1,-35.9 / -32.4 / -30.0,0 judged (27450 in 14 rules not judged),0,144.4
enping_group,group-route-4 (run 6 --record),1a2866e,OPEN,24,"3 open (listed): rtl, ir, slack",-35.0 / +58.0 / +109.2,-66.2,+13.6 / +8.2 / +4.0,+702.5 / +760.1 / +792.1,+13.6 / +8.2 / +4.0,0 judged (27355 in stock rules not judged),0,144.4
enping_group,group-route-5 (run 7 --record),30c54b5,FAIL,23,"failed: electrical (1 slew pin, now listed), slack and ir (their pending rows had no miss left, now removed); open: rtl",+6.6 / +123.8 / +156.6,0.0,+16.9 / +10.2 / +4.4,+702.1 / +759.6 / +791.6,+16.9 / +10.2 / +4.4,0 judged,0,144.4
enping_group,group-route-5 (run 8 --record; slew swap),b5d5fe3,FAIL,25,"failed: electrical (its pending row had no miss left, now removed); open: rtl",+6.6 / +123.8 / +156.6,0.0,+16.9 / +10.2 / +4.4,+702.1 / +759.6 / +791.7,+16.9 / +10.2 / +4.4,0 judged,0,144.4
enping_packer,packer-eco-2 (--record),0d4bd6b,OPEN,19,"7 open (listed): routing, ir, drc, lvs, slack, clocks, electrical",-75.6 / +34.2 / +95.0,-237.7,-14.6 / -11.5 / -17.1,+626.5 / +710.2 / +758.3,-47.6 / -35.8 / -27.3,4 (M4.AUX.3),95,27.5
enping_top,top-route final (--record),4340864,OPEN,23,"6 open (listed): ir, drc, slack, electrical, constrained, levels",-34.3 / +74.5 / +134.4,-34.3,+24.2 / +12.0 / +5.1,+592.7 / +688.5 / +736.3,-48.7 / -22.3 / -7.4,4 (M6.AUX.3),0,622.4
enping_top,top-route-2 (--record),cf87baa,FAIL,22,"4 failed: routing (lost router patches, 2 grid shorts), drc (the same patches), ir and slack (pending rows with nothing left, taken out); setup on eg_ready; open: electrical, constrained, levels",-74.7 / +50.7 / +120.5,-104.6,+11.6 / +11.9 / +5.3,+604.5 / +687.0 / +734.2,+11.6 / +11.3 / +5.3,"17,058 (16,896 V1.M2.EN.2, 146 M3.S.6, 12 M2.S.6, 4 M6.AUX.3)","29,895 and 2 shorts",621.6
enping_group,group-route-5 (run 9 --record; guard_epoch entries listed as moved by synthesis),5c95eb6,PASS,27,none,+6.6 / +123.8 / +156.6,0.0,+16.9 / +10.2 / +4.4,+702.1 / +759.6 / +791.7,+16.9 / +10.2 / +4.4,0 judged,0,144.4
enping_packer,packer-route-7 (--record),fc43fcf,FAIL,19,"failed: drc (2 new M4.S.1 markers, now listed), slack, clocks and electrical (pending rows with nothing left under them: scan output setup, port skew, port buffers, now removed); open: routing, ir, lvs",-1.3 / +78.8 / +119.7,-1.8,+8.8 / +4.8 / -4.0,+623.7 / +709.0 / +757.9,-34.4 / -24.9 / -19.3,4 (2 M4.AUX.3 and 2 M4.S.1),9,27.6
enping_top,top-route-3 (--record),7d085e6,FAIL,23,"failed: routing and drc (six pending rows of top-route-2 with nothing left under them, now removed); open: slack (scan inputs into the packer), electrical (260 slew pins, 249 at the packer inputs against the new 80 ps limit), constrained, levels",-25.2 / +93.1 / +166.8,-39.2,+13.2 / +12.8 / +6.1,+598.2 / +680.3 / +726.1,+13.2 / +11.0 / +5.9,0 judged,0,621.9
enping_packer,packer-route-7 (run 2 --record; rows corrected),5c4aa53,OPEN,20,"6 open (listed): routing, ir, drc, lvs, slack, electrical",-1.3 / +78.8 / +119.7,-1.8,+8.8 / +4.8 / -4.0,+623.7 / +709.0 / +757.9,-34.4 / -24.9 / -19.3,4 (2 M4.AUX.3 and 2 M4.S.1),9,27.6
enping_top,top-route-4 (--record; scan-input crossing listed),83f8cf2,OPEN,26,"3 open (listed): electrical (9 slew pins), constrained (eg_sop[7]), levels (the packer is OPEN)",+21.4 / +117.9 / +171.1,0.0,+7.2 / +12.2 / +5.2,+585.1 / +673.2 / +721.9,+7.2 / +10.4 / +5.2,0 judged,0,622.6
enping_packer,packer-route-7 rebuilt from a clean build folder (not recorded; hold rows narrowed),cde3fab,OPEN,21,"6 open (listed): routing, ir, drc, lvs, slack, electrical",-1.3 / +78.8 / +119.7,-1.8,+8.8 / +4.8 / -4.0,+623.7 / +709.0 / +757.9,-34.4 / -24.9 / -19.3,4 (2 M4.AUX.3 and 2 M4.S.1),9,27.6
enping_group,group-cts-4 at the switching RTL 5f4aaf4 (not recorded),4dabf04,FAIL,27,"1 failed: clocks (port skew 48.5 / 48.6 / 49.7 ps against 44.45 ps, 61 of 823 port registers), now listed",+10.3 / +105.3 / +154.1,0.0,+9.9 / +5.9 / +3.2,+700.5 / +761.4 / +793.5,+9.9 / +5.9 / +3.2,0,0,144.5
enping_top,top-route-5 on group-cts-4's views (not recorded),0dfbafc,FAIL,27,"failed: structure (eg_sop[7] as a constant output, now allowed), levels (group FAIL, packer OPEN); open: electrical (15 slew pins, listed)",+5.8 / +110.4 / +169.2,0.0,+6.7 / +12.7 / +5.8,+549.5 / +658.2 / +717.8,+6.7 / +9.2 / +5.8,0 judged,0,623.0
