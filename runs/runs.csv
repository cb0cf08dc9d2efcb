run,date,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,commit
001,2026-12-21,zfb_tile,synthesis,,,,,,6969,54797,fd2a1e7
001,2026-12-21,zfb_blend,synthesis,,,,,,,33818,f9bad8c
002,2026-12-21,zfb_tile,placement,52.2,0.0,-32.6,,,,48492,e837b66
002,2026-12-21,zfb_blend,placement,57.8,0.0,-33.6,,,,32465,e837b66
003,2026-12-21,zfb_top,bench workload,,,,,,,,68d6d81
004,2026-12-21,zfb_top,bench backpressure,,,,,,,,68d6d81
005,2026-12-21,zfb_top,bench pairing,,,,,,,,68d6d81
006,2026-12-21,zfb_top,placement,-134.9,-691.0,39.9,0,,1011.6,7102,7212c90
007,2026-12-21,zfb_top,placement,113.0,0.0,38.6,,,1252.9,7665,7f6eca0
008,2026-12-21,zfb_top,clock tree,46.1,0.0,-1.3,,,1465.2,9944,d9c8392
009,2026-12-21,zfb_tile,global route,-2.7,,4.3,,,,,e9a3aa6
010,2026-12-21,zfb_blend,global route,-28.2,-166.5,-12.8,,,,,e9a3aa6
011,2026-12-21,zfb_blend,route and sign-off,-28.2,,-16.7,0,0,5334.6,32521,778343a
012,2026-12-21,zfb_tile,detailed route,,,,,0,,,39b0be2
012,2026-12-21,zfb_tile,rerouting ECO (stopped),-5.4,-5.4,10.0,,,,,6b3f5b1
012,2026-12-21,zfb_blend,rerouting ECO (stopped),0.1,0.0,3.3,,,,,6b3f5b1
013,2026-12-21,zfb_top,route,-69.1,-83.5,-49.2,0,0,,,26181da
014,2026-12-21,zfb_tile,threshold ECO,-3.7,-20.3,5.0,,,,,88bb60e
014,2026-12-21,zfb_blend,threshold ECO,-6.5,-12.7,0.2,,,,,88bb60e
014,2026-12-21,zfb_top,threshold ECO and tap balance,-28.9,-43.5,-63.5,,,,,88bb60e
015,2026-12-21,zfb_tile,sign-off,8.2,,5.0,0,0,7620.67,52513,643d6ec
015,2026-12-21,zfb_blend,sign-off,-0.6,,0.2,0,0,5334.6,36296,643d6ec
015,2026-12-21,zfb_top,sign-off,,,-63.5,0,,1377.31,8686,643d6ec
015,2026-12-21,assembly,flat timing,-146.55,-361.63,-67.57,,,,,643d6ec
016,2026-12-22,zfb_top,clock tree (single corner),67.7,,-84.2,,,,,5a0812f
016,2026-12-22,zfb_top,detailed route,,,,0,0,,,5a0812f
016,2026-12-22,zfb_top,sign-off,101.7,0.0,-85.8,0,,1343.82,8428,5a0812f
016,2026-12-22,assembly,flat timing,-20.38,-23.43,-85.76,,,,,5a0812f
017,2026-12-22,zfb_tile,sign-off,29.5,,5.5,0,0,7675.7,,5001b8e
017,2026-12-22,zfb_blend,sign-off,8.3,,2.1,0,0,5338.1,,5001b8e
018,2026-12-22,zfb_tile,sign-off (rebuild),29.5,,5.5,0,0,7675.7,,3443113
018,2026-12-22,zfb_blend,sign-off (rebuild),8.3,,2.1,0,0,5338.1,,3443113
018,2026-12-22,zfb_top,sign-off (rebuild),90.0,,1.9,0,0,1416.3,,f23150d
019,2026-12-22,zfb_tile,sign-off (rebuild),29.5,,5.5,0,0,7675.7,,9504503
019,2026-12-22,zfb_blend,sign-off (strap pairs),3.4,,5.8,0,0,5295.9,,9fefa2a
019,2026-12-22,zfb_top,flow ECO (12 threads),-86.1,-169.8,-4.0,0,,,,8a3b4a4
019,2026-12-22,zfb_top,sign-off (12 threads),87.9,,-4.6,0,0,1411.1,,8c18387
020,2026-12-23,zfb_tile,sign-off (dummy clock load off),29.5,,5.6,0,0,7675.2,,a01c06a
020,2026-12-23,zfb_top,routed ECO (clock pin and 4 hold buffers),-86.2,-169.9,5.0,0,0,,,a01c06a
020,2026-12-23,zfb_top,sign-off (route ECO),13.6,,5.0,0,0,1411.5,,a01c06a
021,2026-12-23,zfb_tile,clock tree (balanced; port registers 303.6 ps at SS),25.9,,8.8,,,,,18f64e1
021,2026-12-23,zfb_tile,global route,-8.4,-13.9,9.6,0,,,,09c0626
021,2026-12-23,zfb_blend,threshold ECO,10.2,0.0,4.2,0,,,,1440397
021,2026-12-23,zfb_blend,sign-off,9.1,,4.0,0,0,5356.4,,1440397
021,2026-12-23,zfb_top,clock tree (tile views from its global route),5.8,,-9.6,,,,,5740e09
021,2026-12-23,zfb_tile,detailed route and final report,9.6,0.0,-1.0,0,0,,,09c0626
021,2026-12-23,zfb_tile,threshold ECO (slew through driver and loads),12.5,0.0,1.8,0,0,,,508684c
021,2026-12-23,zfb_tile,sign-off,12.6,,1.8,0,0,7881.0,,508684c
021,2026-12-23,zfb_top,final report (tile's final views),46.9,0.0,-16.2,0,,,,5740e09
021,2026-12-23,zfb_top,routed ECO (slew buffer and hold buffers),10.0,0.0,3.1,0,,,,7b299d9
021,2026-12-23,zfb_top,threshold ECO (taps balanced to 7.7 ps),10.0,0.0,3.1,0,,,,7b299d9
021,2026-12-23,zfb_top,sign-off (SIGNOFF FAIL: macros routing drc lvs electrical),10.0,,5.0,0,2,1435.8,,7b299d9
022,2026-12-23,zfb_blend,sign-off (clean rebuild),9.1,,4.0,0,0,5356.4,,05621fa
022,2026-12-24,zfb_tile,sign-off (clean rebuild),12.6,,1.8,0,0,7881.0,,d37af41
022,2026-12-24,zfb_top,routed ECO on early-view top (579 hold cells; H-tree routed again),-66.1,-114.1,-4.6,0,0,,,d37af41
022,2026-12-24,zfb_top,threshold ECO (taps 35.3 ps apart),-37.3,-56.4,-7.7,0,,,,d37af41
022,2026-12-24,zfb_top,sign-off (SIGNOFF FAIL: routing drc slack; open macros lvs electrical),-37.3,,6.7,0,0,1584.0,,d37af41
022,2026-12-24,zfb_top,routed base on the final views (before the routed ECO; not signed off),13.0,0.0,-56.9,0,,,,f3d828b
023,2026-12-24,zfb_top,sign-off of run 022's final-view route after the routed ECO (023a; SIGNOFF FAIL: clocks on the divider's clock pin; electrical open on the west taps' slew),10.4,,4.2,0,,1525.8,,97e760a
023,2026-12-24,zfb_top,routed base with the H-tree routed alone (023b; before the routed ECO),39.4,0.0,-9.5,0,,,,7a8ca24
023,2026-12-24,zfb_top,sign-off of 023b stopped after its routing check (101 shorts on M6 into the kept tree wires),39.1,,-0.2,0,,,,7a8ca24
024,2026-12-24,zfb_top,routed base with the H-tree shield (before the ECO; flow's two-corner session),-81.0,-148.9,-1.1,0,0,,,d6a23f9
024,2026-12-24,zfb_top,sign-off after the threshold ECO alone (SIGNOFF FAIL: routing and lvs on stale pending rows only; slack open),-15.8,-25.2,-1.1,0,0,1451.1,,be68ba8
025,2026-12-25,zfb_blend,threshold ECO (flow's two-corner session),-8.3,-8.6,1.1,0,0,,,39c2a14
025,2026-12-25,zfb_blend,sign-off (SIGNOFF FAIL: slack setup/func/SS),-8.0,,1.0,0,0,5530.2,,39c2a14
025,2026-12-25,zfb_tile,detailed route running at the session's end (pass 0 18213 violations; pass 1 2593; pass 2 1788),,,,0,,,,39c2a14
026,2026-12-25,zfb_tile,detailed route (6 passes: 18213; 2593; 1788; 113; 22; 0; 17165 s on 12 threads),,,,0,0,,,e588eda
026,2026-12-25,zfb_tile,threshold ECO (flow's two-corner session),23.3,0.0,-1.7,0,0,,,e588eda
026,2026-12-25,zfb_tile,sign-off (SIGNOFF FAIL: slack hold/*/FF),24.0,,-1.7,0,0,7931.8,,e588eda
027,2026-12-25,zfb_tile,threshold ECO (hold walk back; flow's two-corner session),23.3,0.0,2.4,0,0,,,6ad1855
027,2026-12-25,zfb_tile,sign-off (SIGNOFF PASS),24.0,,2.4,0,0,7931.8,55022,6ad1855
027,2026-12-25,zfb_blend,threshold ECO and useful-skew step (flow's two-corner session),-3.0,-3.0,2.3,0,0,,,110eca1
027,2026-12-25,zfb_blend,sign-off (SIGNOFF OPEN: slack setup/func/SS),-4.0,,2.6,0,0,5530.2,38119,110eca1
027,2026-12-25,zfb_top,routed base on the run 027 views (before the threshold ECO; flow's two-corner session),11.5,0.0,3.1,0,0,,,110eca1
027,2026-12-25,zfb_top,threshold ECO (taps 8.2 ps apart at SS),11.4,0.0,3.1,0,0,,,110eca1
027,2026-12-25,zfb_top,sign-off (SIGNOFF OPEN: levels),11.4,,3.1,0,0,1440.1,9782,398b6ce
