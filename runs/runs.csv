run,date,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells
2026-12-24-trial-placement,2026-12-24,place,-412.7,-847923.5,-4.7,not routed,not routed,18911.7,124158
2026-12-24-trial-placement cts lvt-branch,2026-12-24,cts,-238.5,-447825.2,0.9,not routed,not routed,19704.5,130912
2026-12-24-trial-placement cts slvt,2026-12-24,cts,-148.0,-299084.2,2.3,not routed,not routed,19653.8,130534
2026-12-24-trial-placement grt,2026-12-24,global route,-159.5,-288102.0,2.3,1547 tracks on 1498 edges over adjusted capacity,not run,19918.1,132849
2026-12-24-trial-placement second run,2026-12-24,place,-463.7,-422510.5,-12.7,not routed,not routed,16272.2,108970
2026-12-24-trial-placement second run cts,2026-12-24,cts,-7.0,-65.5,8.9,not routed,not routed,16465.8,109478
2026-12-24-trial-placement second run grt,2026-12-24,global route,-44.0,-5846.8,6.8,12863 tracks on 12691 edges over adjusted capacity,not run,16730.2,110668
2026-12-24-trial-placement third run grt,2026-12-24,global route,-713.7,-13205682.2,-6.6,2136 tracks on 2103 edges over adjusted capacity,not run,20270.5,127087
2026-12-24-first-full-pass,2026-12-24,place,29.4,0.0,-7.4,not routed,not routed,18443.5,120512
2026-12-24-first-full-pass cts,2026-12-24,cts,15.1,0.0,9.9,not routed,not routed,18984.7,124428
2026-12-24-first-full-pass grt,2026-12-24,global route,-4.2,-4.2,7.3,3039 tracks on 2975 edges over adjusted capacity,not run,19307.5,127011
2026-12-24-first-full-pass route,2026-12-24,detailed route,76.8,0.0,-29.2,none,1,19307.5,127011
2026-12-24-second-full-pass first layout,2026-12-24,place,-94.5,-5431.1,-56.9,not routed,not routed,18988.8,124120
2026-12-24-second-full-pass first layout cts,2026-12-24,cts,4.5,0.0,10.1,not routed,not routed,19946.7,129274
2026-12-24-second-full-pass first layout grt,2026-12-24,global route,-17.3,-58.0,10.0,2519 tracks on 2428 edges over adjusted capacity,not run,19984.5,130813
2026-12-24-second-full-pass first layout route,2026-12-24,detailed route,16.7,0.0,6.4,none,0,19984.5,130813
2026-12-24-second-full-pass,2026-12-24,place,-49.0,-1838.5,-56.3,not routed,not routed,18957.1,124916
2026-12-24-second-full-pass cts,2026-12-24,cts,0.2,0.0,10.0,not routed,not routed,19537.3,129075
2026-12-24-second-full-pass grt,2026-12-24,global route,7.3,0.0,10.0,2624 tracks on 2534 edges over adjusted capacity,not run,19772.8,130186
2026-12-24-second-full-pass route,2026-12-24,detailed route,15.2,0.0,5.6,none,0,19772.8,130186
2026-12-25-closure trial 1,2026-12-24,place,21.9,0.0,-56.0,not routed,not routed,18939.5,124491
2026-12-25-closure trial 1 cts,2026-12-24,cts,9.2,0.0,9.1,not routed,not routed,19422.0,128934
2026-12-25-closure trial 1 grt,2026-12-24,global route,-1.8,-3.4,-21.3,807 tracks on 775 edges over adjusted capacity (904 after repair),not run,19637.9,130591
2026-12-25-closure trial 1 route,2026-12-24,detailed route,7.6,0.0,8.4,none,0,19653.3,130954
2026-12-25-closure trial 2,2026-12-24,place,32.0,0.0,-53.4,not routed,not routed,19023.9,124919
2026-12-25-closure trial 2 grt,2026-12-24,global route,-95.7,-1336.4,-26.3,1098 tracks on 1035 edges over adjusted capacity (791 after repair),not run,19855.6,131407
2026-12-25-closure trial 2 route,2026-12-24,detailed route,-31.0,-239.5,10.2,none,0,19880.7,131914
2026-12-25-closure trial 3,2026-12-24,place,22.7,0.0,-57.9,not routed,not routed,18874.2,124020
2026-12-25-closure trial 3 grt,2026-12-24,global route,13.6,0.0,-33.0,1361 tracks on 1324 edges over adjusted capacity (1216 after repair),not run,19617.9,129971
2026-12-25-closure trial 4,2026-12-24,place,18.6,0.0,-56.9,not routed,not routed,18916.5,123920
2026-12-25-closure trial 4 cts,2026-12-24,cts,13.2,0.0,7.9,not routed,not routed,19660.0,131188
2026-12-25-closure trial 4 grt,2026-12-24,global route,16.1,0.0,-24.3,1721 tracks on 1662 edges over adjusted capacity (1613 after repair),not run,19816.0,132197
2026-12-25-closure trial 4 route,2026-12-24,detailed route,26.7,0.0,9.7,none,0,19836.7,132646
2026-12-25-closure trial 5,2026-12-24,place,20.9,0.0,-58.0,not routed,not routed,18884.9,124137
2026-12-25-closure trial 5 grt,2026-12-24,global route,13.0,0.0,-31.8,1642 tracks on 1598 edges over adjusted capacity (1355 after repair),not run,19745.1,131088
2026-12-25-closure trial 6,2026-12-24,place,failed,failed,failed,not routed,not routed,17481.0,not placed
2026-12-25-closure trial 7,2026-12-24,place,27.5,0.0,0.0,not routed,not routed,18891.1,123687
2026-12-25-closure trial 7 grt,2026-12-24,global route,19.7,0.0,-27.9,114 tracks on 114 edges over adjusted capacity (69 after repair),not run,19665.8,130116
2026-12-25-closure,2026-12-25,place,30.2,0.0,-5.8,not routed,not routed,18868.8,123668
2026-12-25-closure cts,2026-12-25,cts,16.6,0.0,8.3,not routed,not routed,19357.9,127898
2026-12-25-closure grt,2026-12-25,global route,-7.2,-10.9,-21.9,1682 tracks on 1623 edges over adjusted capacity (1463 after repair),not run,19506.2,129245
2026-12-25-closure route,2026-12-25,detailed route,16.0,0.0,7.7,none,0,19526.6,129636
2026-12-25-release route,2026-12-25,detailed route,16.0,0.0,7.7,none,0,19526.6,129636
2026-12-25-floorplans trial 1,2026-12-25,cts (global route stopped),-12.5,-12.5,9.4,"427176 tracks at the first route, 46623 after 30 rounds, stopped",not run,20053.0,138594
2026-12-25-floorplans trial 2,2026-12-25,cts (global route failed),-10.8,-46.9,8.4,"589889 tracks at the first route, 33% of the die over capacity",not run,20133.2,139139
2026-12-25-floorplans trial 3,2026-12-25,global route,12.8,0.0,-29.3,1680 tracks over adjusted capacity (1508 on 1486 edges after repair),not run,19766.7,132086
2026-12-25-floorplans trial 4,2026-12-25,global route,12.2,0.0,0.5,1301 tracks over adjusted capacity (1164 on 1139 edges after repair),not run,19774.1,131134
2026-12-25-floorplans trial 5,2026-12-25,global route,18.1,0.0,2.4,1632 tracks over adjusted capacity (1630 on 1619 edges after repair),not run,20230.5,136468
2026-12-25-floorplans trial 6,2026-12-25,global route,10.0,0.0,-25.9,3327 tracks over adjusted capacity (3066 on 3017 edges after repair),not run,20096.4,135413
2026-12-25-release-1.1 grt,2026-12-25,global route,16.8,0.0,-11.0,1416 tracks over adjusted capacity (1356 on 1321 edges after repair),not run,19811.9,131622
2026-12-25-release-1.1 route,2026-12-25,detailed route,37.8,0.0,10.0,none,0,as release 1.1,as release 1.1
2026-12-26-metal-eco-1 patch 2,2026-12-26,metal-only change (detailed route of touched nets),-343.6,not read,7.66,not run (incremental),0,as release 1.1,as release 1.1
2026-12-26-metal-eco-1 patch 6,2026-12-26,metal-only change (detailed route of touched nets),-133.2,not read,7.66,not run (incremental),0,as release 1.1,as release 1.1
2026-12-26-metal-eco-1 patch 8,2026-12-26,metal-only change (detailed route of touched nets),38.3,not read,2.80,not run (incremental),0,as release 1.1,as release 1.1
2026-12-26-metal-eco-1 patch 8 with repeaters,2026-12-26,metal-only change (detailed route of touched nets),42.3,not read,5.1,not run (incremental),0,as release 1.1,as release 1.1
2026-12-26-release-1.2 record,2026-12-26,metal-only change from a clean checkout (whole sign-off: SIGNOFF OPEN on the equiv tool row),42.3,0.0,5.1,as release 1.1 (the incremental global route added no congestion),0,19835.9,132111
2026-12-27-repairs default effort,2026-12-27,route (first synthesis at the default effort),-51.3,-2629.0,8.3,not read,0,21595.4,146134
2026-12-27-repairs first layout,2026-12-27,final (whole sign-off stopped: electrical failed on one slew),24.1,0.0,9.5,1917,0,21561.6,145213
2026-12-27-repairs second layout,2026-12-27,final (whole sign-off stopped for the shift constraint gap),24.1,0.0,9.5,1917,0,21563.5,145280
2026-12-27-repairs final layout,2026-12-27,final (whole sign-off with --record),23.3,0.0,9.8,2185,0,21549.2,145257
2026-12-27-crc-pages first layout,2026-12-27,final (a spare-map port for each page writer; not signed off),30.3,0.0,7.7,7261,0,21661.7,145253
2026-12-27-crc-pages second layout,2026-12-27,final (whole sign-off failed electrical: core_rst_n without its port buffer),3.6,0.0,9.6,673,0,21612.9,144911
2026-12-27-crc-pages final layout,2026-12-27,final (whole sign-off with --record),28.7,0.0,10.1,742,0,21710.1,144937
