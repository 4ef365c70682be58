Floorplans: a write channel for the payload write path
======================================================

Release 1.0 placed the payload write path (the lanes' writers and queues) in
the west region, where the free room was, so its data crossed the context
pair-columns to reach the payload banks, and global routing ended 1,463
tracks over the platform's 25% reserve (run record "Closure"). The
connectivity tables (*Laburnum-XRU specification*, "Connectivity") put the
write path at the centre of the block's traffic: 2,472 bits with the payload
banks and descriptors, 1,607 with the merge and parser, 940 with the record
builder's side and 700 with the lanes. Six floorplans were laid out to put it
next to the payload banks and the lanes, each taken from the synthesis of
release 1.0 through placement, the clock tree and global route with the
commit's flow settings, and judged there. Trials 5 and 6 ran on 8 threads,
the others on 4.

The write channel is sized from the write path's cell area at the placement
density: 5,036 um2 at the floorplan (the writers' and queues' registers and
the fan-in of their D pins and of the banks' write registers' D pins) over
0.66 and the channel's 194.49 um height gives 39.23 um. Trial 6 of the
closure run had fenced the write path east of the first context column
without sizing and found 1.01 of the free room.

========  ==============================================  ========  =================  ==============  =========================
Trial     floorplan                                       placed    global route:      global route    over the reserve by region
                                                          setup     first / last       setup / hold    (report, tracks)
                                                          (ps, SS)  (tracks)           (ps)
========  ==============================================  ========  =================  ==============  =========================
1.0       west region 70 um, context and payload          +30.3     1,682 / 1,463      -7.2 / -21.9    middle channel 594, lane
          columns side by side                                                                         band 460, over macros 302
1         write channel between the context and payload   +19.6     stopped: 46,623    tree -12.5 /    lane band 11,491, middle
          columns, the write path held to it in global                after 30 rounds    +9.4            9,565, over macros 8,928
          placement by a region
2         write channel in the middle of the payload      -3.0      failed: 33% of     tree -10.8 /    middle channel 38,098, over
          columns, held to it the same way                            the die over       +8.4            macros 22,404
                                                                      capacity
3         trial 1 without the region                      +35.0     1,680 / 1,508      +12.8 / -29.3   lane band 519, middle 517,
                                                                                                       over macros 295
4         trial 3, payload pin channels 12 um, west       +19.3     1,301 / 1,164      +12.2 / +0.5    lane band 564, middle 393,
          region 24 um, no register file over the                                                      over macros 133
          write channel's mouth
5         trial 4 with the register files only over the   +26.6     1,632 / 1,630      +18.1 / +2.4    lane band 583, over macros
          bodies of the north row's macros                                                             487, middle 400
6         trial 4 with the write channel in the middle    +21.9     3,327 / 3,066      +10.0 / -25.9   over macros 1,568, middle
          of the payload columns                                                                       908, write channel 207
========  ==============================================  ========  =================  ==============  =========================

The first figure is the global route's congestion table after its own
rounds, the last is where the stage's log ends after the repairs. The
regions come from the last congestion report, which counts by gcell over all
layers and so gives totals a little under the log's (1,108 for trial 4).

Holding the write path to its channel with a region (trials 1 and 2) kept
every other cell out of the channel, so its logic had to be given to the
group as well, and then the channel was packed at the placement density
while the rest spread. Global routing started 427,176 and 589,889 tracks
over, trial 1 was stopped after 30 rounds still 46,623 over and trial 2 was
stopped by the router. Without the region (trial 3), global placement put
the write path into the channel of its own accord, with the merge and parser
at its south end, and timing came out better than release 1.0 at every
stage. The overflow moved to the lane band above the channel's east edge,
where lane 1's third register file stood, and to the mouths of the first
payload pin channels.

Trial 4 acted on both: 12 um payload pin channels, paid for by the west
region, and the register files kept off the write channel's mouth. It cut
the last figure to 1,164 tracks. Its worst spot is still the lane band at
x = 163 um, where two of lane 1's register files now stand beside the north
mouth of the first payload pin channel, and the first payload bank's body,
over which the write data to its pin channel crosses on M6. Trial 5 moved
every register file over a macro body and made the lane band and the strips
over the first payload banks worse, and trial 6, which halves the distance
from the write path to the farthest bank, moved the overflow over the
payload macros, where only M6 runs east and west.

Trial 4 was chosen: it has the least overflow, and its setup and hold at
global route are better than release 1.0's. What limits it is the east-west
capacity over the payload columns. Over a bank only M6 runs east and west,
so the write data to each pin channel and the read data to the record
builder share the middle channel, the lane band and M6 over the banks.

.. image:: img/2026-12-25-floorplans-trial4-placement.png
   :width: 480

.. image:: img/2026-12-25-floorplans-trial4-congestion.png
   :width: 480

Placement after detailed placement and the congestion map after the global
route's repairs of trial 4, with the colours of run record "Closure"
(payload blue, record builder red, context and tracker green, merge, parser
and configuration violet, lanes orange, cells without kept names dark;
overflow orange, red at 4 tracks and more). The other trials' pictures are
``img/2026-12-25-floorplans-trialN-placement.png`` and
``-congestion.png``, trial 1's map from its 30th round and trial 2's from
its first route.

The spare cells of release 1.1 were in place in every trial. Trials 1 to 3
had an earlier form of 39 clusters that left the pin channels and the output
stage without spares (585 cells), and trials 4 to 6 the committed grid.
Trial 4's spare grid left 48 logic cells at the north corners of the core
up to 31.6 um from a spare, so the release 1.1 layout has a grid that
reaches the corners and lets clusters join the output stage's region (112
clusters in place of 101). With that one change global routing ended 1,356
tracks over on 1,321 edges (1,416 before its repairs), against trial 4's
1,164. The spares move the cells around them a little, and the overflow
moved with them within the same areas.
