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
