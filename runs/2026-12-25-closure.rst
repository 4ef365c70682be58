Closure: shift-mode hold, clock slew, port budgets, congestion and equivalence
==============================================================================

This run takes the frozen RTL (commit e4fdd82, unchanged since) through the
flow with the closure changes and through the whole sign-off. Seven trial
layouts came first, each judged at global route or after detailed routing.
The final layout was built by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 536a802 with an empty build folder, 8 flow threads on
CPUs 7 to 14, as CI builds it. The whole sign-off ended SIGNOFF PASS, with only the project's own row
for the global route's overflow standing in ``signoff/pending``.

.. image:: img/2026-12-25-closure.png
   :width: 480

Placement after the clock tree, with the macros (grey), the clock buffers
(yellow), the output stage's registers (red), the payload buffer's (blue),
context and tracker (green), merge, parser and configuration (violet) and the
lanes (orange). Cells whose names the flat netlist does not keep are dark.

.. image:: img/2026-12-25-closure-placement.png
   :width: 480

Causes and fixes
----------------

Shift-mode hold at the lane chains' scan_out. In shift the port budgets count
from the mean arrival of ``test_clk`` over all five trees, about 250 ps after
a lane tree, and the flow repaired hold in func only. The flow now keeps a
second mode beside func after the clock tree and on the routed design
(``flow/modes.tcl``): the shift constraints exactly as sign-off reads them,
with scenes at the slow and fast corners. Hold repair then sees every scan
port of every chain, and the 60 ps hand margin on the scan ports is gone. On
the final layout the routed design's shift hold went from -33.7 ps at the
fast corner before the scripted repair to +9.9 ps after it. Every scan port's
hold at SS, TT and FF is in the port report below.

Shift-mode exceptions. The sign-off's shift constraints hold ``scan_en`` at 1
by case analysis, and the lane crossings' 800 ps bounds left that mode. The
kit's scan flop has an unconditional hold check on D beside the two that need
SE low, so case analysis does not untime the functional D pins, and the
crossings keep a hold false path to the synchronisers' D pins only. The scan
shift testbench now toggles every functional input in every shift and checks
that every flop ends with the bits shifted in, which is the assertion for
those false paths (SCAN SHIFT PASS, 26,496 flops). The flow's own constraints
leave ``scan_en`` free. With case analysis on, sign-off's crossing search no
longer enters shift, so the reset crossing entry for shift matched nothing and
was dropped.

Clock slew at the sinks. The 26 pins at 61.5 ps sat on two leaves of 44 flops
whose buffers stood at the top of the 9.6 um strip beside the descriptors,
up to 80 um from their far sinks. The output stage now has the whole south
end of the east strip (below), the tree builder holds clusters to 30 um and
aims at 50 ps, and the worst sink at TT is 37.1 ps, at a lane 2 register file (clock report below).

Output-stream insertion. The 280 ps budget is withdrawn in the
specification and the design review (R11): port budgets count from the mean
arrival at the port registers, which sign-off holds within 30 ps of it. The
clock report lists the output registers without a limit, and the port report
gives the setup and hold slack of every ``out_*`` and ``cfg_*`` path.

Equivalence of the routed netlist. The checker relates the RTL's registers to
the plain scan-less flops of synthesis but not to the kit's scan flops, even
with SE and SI tied. The job's netlist preparation now writes each scan flop
as its plain twin behind a mux of D and SI, checked against the cell's
Liberty function, so SE and SI stay in the logic. The routed netlist of the
second full pass then proved in 49 s, and CI's gate that passed an unproven
netlist while a pending row stood is gone. A scan flop with SE tied high is
seen to fail.

Merge hold bound. ``make -C model model-merge`` reaches a verdict: the burst
run with an hour's budget (20.4 million states in 1,066 s) and a reduced
model of the merge over any traffic (9.2 million states in 68 s) both pass,
with the 4- and 5-cycle bounds asserted apart, and each bound one cycle
shorter fails.

Global-route overflow
---------------------

The second full pass ended global routing 2,624 tracks over the adjusted
capacity, most of it in the middle channel between the bank rows (1,365 of
the first route's 2,524) and in the strip beside the descriptors at the
output stage (478). The congestion maps below show the first route's edges
over capacity (orange, red at 4 tracks and more), before and after.

.. image:: img/2026-12-24-second-full-pass-congestion.png
   :width: 360

.. image:: img/2026-12-25-closure-congestion.png
   :width: 360

The trials, one change at a time on top of the one before unless said. The
region figures are the first route's tracks over capacity. Trials 1 to 7 kept
the second full pass's synthesis, whose copy of the layout constraints still
held the scan ports' former hold margins up to the clock tree, so their
placements differ from the final one (the synthesis stage now counts those
constraints among its inputs).

======  ==============================================  ==========  ==========  =============================
Trial   change                                          first       last        where, and what else
======  ==============================================  ==========  ==========  =============================
1       middle channel 26.5 um (was 21.3), lane band    807         904         middle 93, strip 554; route
        32.2 um; descriptors level with the north row;                          +7.6 ps
        output stage over the strip's south end
2       out_* pins spread over 4 to 114.5 um            1,098       791         strip 755; route -31.0 ps on
                                                                                out_* to the far pins
3       soft blockage over the strip beside the         1,361       1,216       strip 5, lane band 664,
        descriptors' pins                                                       middle 315
4       pins over 50 to 114.5 um                        1,721       1,613       route +26.7 ps, hold +9.7 ps
5       placement density 0.55 (was 0.66)               1,642       1,355       middle 642, lane band 450
6       payload write path (writers, queues) fenced     none        none        placement failed: cells 1.01
        east of the first context pair-column                                   of the free room (DPL-0036)
7       reserves on M5 to M7 a tenth (was a quarter)    114         69          the router's own estimate put
                                                                                4.9% of the die over what
                                                                                detailed routing fills (0.7%)
final   trial 4 from a clean synthesis                  1,682       1,463       lane band 643, middle 577,
                                                                                pin channels 293
======  ==============================================  ==========  ==========  =============================

The middle-channel height, the output stage's place and the soft strip each
removed the overflow where they acted, and the router moved the remaining
demand elsewhere: the lane band above the lane 2 register files and the back
gap between pair-columns 2 and 3, where lane 2's data crosses the north row
to the middle channel, and the mouths of the first payload pin channel. The
payload write path sits mostly in the west region (2,439 of 4,364 writer
registers and 2,243 of 2,252 queue registers on trial 5), so its data crosses
the context columns; fencing it east did not fit. Smaller reserves on the
upper layers nearly cleared the count but only by lowering the bar, and were
not adopted. Detailed routing ends with no violation on every routed trial
and on the final layout. The overflow stays open in ``signoff/pending``.

Flow figures
------------

At SS in func unless said, from the flow's own reports, with the extraction
read back as SPEF after routing. The route row gives setup, then hold over
both modes.

=================  ===============  ========
Stage              final layout     cells
=================  ===============  ========
Placed             +30.2 ps         123,668
Clock tree         +16.6 ps         127,898
Global route       -7.2 ps          129,245
Detailed route     +16.0 / +7.7     129,636
=================  ===============  ========

Shift hold at the fast corner: +10.0 ps after the tree, +9.9 ps after the
routed repair. The router ended with no violation.

Sign-off
--------

The whole run (``signoff run signoff/xru.toml --record``) went over the
closure layout with the configuration of commit 4ed5497. The first whole run,
started by ``make signoff`` in the clean checkout of commit 536a802, failed
``crossings`` 13 minutes in: its reset crossing entry for shift matched
nothing once ``scan_en`` held at 1 kept the crossing search out of shift. That
run was stopped, the entry dropped, and the whole sign-off run again on the
same layout, so the layout is the one ``make signoff`` built from a clean
checkout, and the verdict is that of the second run. ``--record`` wrote
``runs/signoff.csv``. The lock check had no locked copy to compare in that
checkout and stood not applicable; CI's sign-off run compares it.

.. code-block:: text

   signoff 1.6d: xru (block, asap7); logs in build/signoff/xru
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 127 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  bench        19 of 19 items passed, 144 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  structure    7 of 7 items passed, 172 s
           note: unread inputs that are listed: 1
   PASS  grid         7 of 7 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 273 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 562 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  mutants      2 of 2 items passed, 655 s
   PASS  crossings    5 of 5 items passed, 678 s
           note: crossings inside fakeregfile_32x46, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 1476 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 1650 s
   PASS  macros       15 of 15 items passed, 1711 s
   PASS  electrical   13 of 13 items passed, 2336 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2350 s
   PASS  slack        36 of 36 items passed, 2370 s
           note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2377 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        7 of 7 items passed, 2421 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeregfile_32x46, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2932 s
           note: static, with ideal supplies: VDD over its 34 pin shapes on M9; VSS over its 34 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2969 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
           note: 123689 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 3040 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 126 of 84541 compare points rest on 20000 random cycles (u_merge.hash_q[0], u_merge.hash_q[100], u_merge.hash_q[101] and 123 more)
   PASS  routing      6 of 6 items passed, 3732 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 6738 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:78 from constraints/shift.sdc:77 from
   PASS  constrained  19 of 19 items passed, 6739 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3
   PASS  clocks       22 of 22 items passed, 6740 s
   PASS  sdc          26 of 26 items passed, 6741 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_rate_pct=100 synth_cells=1.0722e+05 die_area_um2=86253 core_area_um2=83666 cell_area_um2=19527 wire_length_um=1.7618e+06 power_mw=293.14 period_ns=0.909 setup_slack_ns=0.026104 hol
   SIGNOFF PASS xru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup and hold met in both modes at SS, TT and FF, with no derate, uncertainty
or exception given up. Power on the workload is 293.1 mW. The exceptions check
names the shift constraints' hold false paths to the synchronisers' D pins as
needing the project's proof or assertion, which is the scan shift testbench's
check with the functional inputs toggling (below). Static IR drop, read from the run's voltage files, is
10.4 mV (1.49%) on VDD and 10.0 mV (1.43%) on VSS, against 3%.

The ten worst setup and hold endpoints of each mode at SS and FF, from the
run's timing reports:

..
   Written by scripts/run_excerpts.py from timing/MODE/CORNER/sta.tsv of the run

Setup, func at SS

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
     26.1  u_payload.u_alloc.first_page[29]$_DFF_P_/D                        u_payload.u_alloc.free_map[489]$_DFF_P_/QN
     26.2  u_merge.before_idle_q[8]$_DFF_P_/D                                u_config.offset[12]$_DFFE_PP_/QN
     28.5  u_payload.g_lane[2].u_queue.held_frames[87]$_DFF_P_/D             u_payload.g_lane[0].u_writer.open_valid$_DFF_P_/QN
     29.7  u_payload.u_alloc.first_page[31]$_DFF_P_/D                        u_payload.u_alloc.free_map[489]$_DFF_P_/QN
     30.5  u_payload.u_alloc.first_page[34]$_DFF_P_/D                        u_payload.u_alloc.free_map[489]$_DFF_P_/QN
     32.3  u_payload.u_alloc.first_page[32]$_DFF_P_/D                        u_payload.u_alloc.free_map[332]$_DFF_P_/QN
     32.3  u_payload.u_alloc.first_page[35]$_DFF_P_/D                        u_payload.u_alloc.free_map[489]$_DFF_P_/QN
     32.4  u_merge.before_head_q[14]$_DFF_P_/D                               u_config.offset[18]$_DFFE_PP_/QN
     32.8  u_payload.g_lane[2].u_queue.held_frames[53]$_DFF_P_/D             u_payload.g_lane[0].u_writer.open_valid$_DFF_P_/QN
     33.3  u_payload.g_lane[2].u_queue.held_frames[85]$_DFF_P_/D             u_payload.g_lane[0].u_writer.open_valid$_DFF_P_/QN
=========  ================================================================  ================================================================

Hold, func at SS

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
     25.8  u_record.slot_pages[9]$_DFFE_PP_/SI                               u_payload.g_lane[3].u_writer.wr_group[1]$_DFF_P_/QN
     27.5  u_lane0.u_rx.u_realign.queue_q[20]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[158]$_DFFE_PP_/QN
     28.0  u_lane0.u_rx.u_realign.queue_q[27]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[33]$_DFFE_PP_/QN
     28.2  u_payload.u_alloc.free_map[232]$_DFF_P_/SI                        u_payload.u_alloc.free_map[240]$_DFF_P_/QN
     28.3  u_payload.u_alloc.free_map[213]$_DFF_P_/SI                        u_payload.u_alloc.free_map[180]$_DFF_P_/QN
     28.3  u_payload.g_lane[0].u_writer.queue[363]$_DFFE_PP_/SI              u_payload.g_lane[2].u_queue.held_frames[36]$_DFF_P_/QN
     28.3  u_payload.read_hot_q[73]$_DFF_P_/SI                               u_payload.read_hot_q[163]$_DFF_P_/QN
     28.7  u_payload.entry_q[202]$_DFF_P_/SI                                 u_payload.g_lane[1].u_writer.open_stamp[28]$_DFF_P_/QN
     28.8  u_payload.bank_wdata_q[270]$_DFF_P_/SI                            u_payload.meta_page[4]$_DFFE_PP_/QN
     28.9  u_lane0.u_rx.u_realign.pending_q[25]$_DFFE_PP_/SI                 u_lane0.u_rx.u_realign.queue_q[173]$_DFFE_PP_/QN
=========  ================================================================  ================================================================

Setup, func at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
    176.0  u_record.free_count[1]$_DFF_P_/D                                  out_tready
    176.2  u_record.free_count[0]$_DFF_P_/D                                  out_tready
    185.0  u_record.free_count[3]$_DFF_P_/D                                  out_tready
    186.1  u_record.free_count[2]$_DFF_P_/D                                  out_tready
    190.4  u_record.free_count[5]$_SDFF_PP0_/D                               out_tready
    198.3  out_tkeep[8]                                                      u_record.beat_read$_DFF_P_/QN
    199.2  out_tkeep[5]                                                      u_record.beat_read$_DFF_P_/QN
    200.1  out_tdata[242]                                                    u_record.beat_read$_DFF_P_/QN
    201.8  out_tdata[14]                                                     u_record.beat_read$_DFF_P_/QN
    202.3  out_tkeep[7]                                                      u_record.beat_read$_DFF_P_/QN
=========  ================================================================  ================================================================

Hold, func at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
      9.4  u_lane1.u_rx.in_data_q[21]$_DFF_P_/D                              rx1_data[21]
      9.9  u_payload.u_alloc.free_map[213]$_DFF_P_/SI                        u_payload.u_alloc.free_map[180]$_DFF_P_/QN
     10.0  u_lane3.u_rx.in_data_q[75]$_DFF_P_/SI                             u_lane3.u_rx.u_realign.queue_q[22]$_DFFE_PP_/QN
     10.0  u_lane1.u_rx.in_data_q[62]$_DFF_P_/D                              rx1_data[62]
     10.3  u_lane0.u_rx.u_realign.queue_q[27]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[33]$_DFFE_PP_/QN
     10.3  u_lane2.u_rx.in_data_q[90]$_DFF_P_/D                              rx2_data[90]
     10.3  u_lane0.u_rx.u_realign.queue_q[20]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[158]$_DFFE_PP_/QN
     10.4  u_lane1.u_rx.in_data_q[31]$_DFF_P_/D                              rx1_data[31]
     10.4  u_lane1.u_rx.in_data_q[117]$_DFF_P_/D                             rx1_data[117]
     10.4  u_payload.entry_q[13]$_DFF_P_/SI                                  u_payload.entry_q[30]$_DFF_P_/QN
=========  ================================================================  ================================================================

Setup, shift at SS

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
    350.1  u_core_rst_sync.sync_q1$_DFF_P_/D                                 core_rst_n
    504.3  u_lane0.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n0
    523.6  u_lane2.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n2
    653.1  u_lane1.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n1
    655.3  u_lane1.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n1
    656.4  u_lane2.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n2
    681.2  u_lane0.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n0
    726.3  u_lane3.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n3
    726.4  u_lane3.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n3
   6246.3  u_lane2.u_rx.in_data_q[45]$_DFF_P_/SI                             scan_in[2]
=========  ================================================================  ================================================================

Hold, shift at SS

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
     25.8  u_record.slot_pages[9]$_DFFE_PP_/SI                               u_payload.g_lane[3].u_writer.wr_group[1]$_DFF_P_/QN
     27.5  u_lane0.u_rx.u_realign.queue_q[20]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[158]$_DFFE_PP_/QN
     28.0  u_lane0.u_rx.u_realign.queue_q[27]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[33]$_DFFE_PP_/QN
     28.2  u_payload.u_alloc.free_map[232]$_DFF_P_/SI                        u_payload.u_alloc.free_map[240]$_DFF_P_/QN
     28.3  u_payload.u_alloc.free_map[213]$_DFF_P_/SI                        u_payload.u_alloc.free_map[180]$_DFF_P_/QN
     28.3  u_payload.g_lane[0].u_writer.queue[363]$_DFFE_PP_/SI              u_payload.g_lane[2].u_queue.held_frames[36]$_DFF_P_/QN
     28.3  u_payload.read_hot_q[73]$_DFF_P_/SI                               u_payload.read_hot_q[163]$_DFF_P_/QN
     28.7  u_payload.entry_q[202]$_DFF_P_/SI                                 u_payload.g_lane[1].u_writer.open_stamp[28]$_DFF_P_/QN
     28.8  u_payload.bank_wdata_q[270]$_DFF_P_/SI                            u_payload.meta_page[4]$_DFFE_PP_/QN
     28.9  u_lane0.u_rx.u_realign.pending_q[25]$_DFFE_PP_/SI                 u_lane0.u_rx.u_realign.queue_q[173]$_DFFE_PP_/QN
=========  ================================================================  ================================================================

Setup, shift at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
    568.4  u_core_rst_sync.sync_q1$_DFF_P_/D                                 core_rst_n
    659.8  u_lane2.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n2
    660.3  u_lane0.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n0
    725.6  u_lane1.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n1
    727.8  u_lane1.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n1
    730.7  u_lane2.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n2
    743.6  u_lane0.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n0
    763.8  u_lane3.u_rx_rst_sync.sync_q1$_DFF_P_/D                           rx_rst_n3
    764.1  u_lane3.u_rx_rst_core_sync.sync_q1$_DFF_P_/D                      rx_rst_n3
   6559.0  u_lane2.u_rx.in_data_q[45]$_DFF_P_/SI                             scan_in[2]
=========  ================================================================  ================================================================

Hold, shift at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
      9.9  u_payload.u_alloc.free_map[213]$_DFF_P_/SI                        u_payload.u_alloc.free_map[180]$_DFF_P_/QN
     10.0  u_lane3.u_rx.in_data_q[75]$_DFF_P_/SI                             u_lane3.u_rx.u_realign.queue_q[22]$_DFFE_PP_/QN
     10.0  u_payload.bank_out[1689]$_DFF_P_/SI                               scan_in[9]
     10.3  u_lane0.u_rx.u_realign.queue_q[27]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[33]$_DFFE_PP_/QN
     10.3  u_lane0.u_rx.u_realign.queue_q[20]$_DFFE_PP_/SI                   u_lane0.u_rx.u_realign.queue_q[158]$_DFFE_PP_/QN
     10.4  u_payload.entry_q[13]$_DFF_P_/SI                                  u_payload.entry_q[30]$_DFF_P_/QN
     10.5  u_lane0.u_rx.u_realign.pending_q[25]$_DFFE_PP_/SI                 u_lane0.u_rx.u_realign.queue_q[173]$_DFFE_PP_/QN
     10.5  u_record.slot_pages[9]$_DFFE_PP_/SI                               u_payload.g_lane[3].u_writer.wr_group[1]$_DFF_P_/QN
     10.7  u_payload.u_alloc.free_map[42]$_DFF_P_/SI                         u_payload.u_alloc.free_map[51]$_DFF_P_/QN
     10.7  u_payload.g_lane[2].u_writer.queue[24]$_DFFE_PP_/SI               u_payload.g_lane[2].u_writer.open_stamp[27]$_DFF_P_/QN
=========  ================================================================  ================================================================


Own analyses
------------

``make own-checks netcheck sdf-align`` on the same layout, all passing:

==================================  ========================================================
Analysis                            Result
==================================  ========================================================
cell report                         SLVT 12.7% (limit 28%), LVT 14.2%, RVT 73.2% of 129,636
                                    logic cells; 67.3% of the core with taps and macros
Gray report, SS                     delay 224.7 ps at most (800), spread 68.8 ps (150), D 77.5 ps (300)
Gray report, FF                     delay 101.0 ps at most, spread 28.2 ps, D 38.7 ps
clock report                        below, and in full in ``2026-12-25-closure-clocks.txt``
port report                         every port path met (``2026-12-25-closure-ports.txt``)
equivalence, routed netlist         proven equal to the RTL in 38 s
scan shift                          16 chains, 26,496 flops, functional inputs toggling
four-state reset check              outputs known 500 core cycles after the release
alignment with SDF delays           largest lane stamp difference 1 core cycle at SS and at FF
                                    (limit 4), 129,103 of 129,111 instances fully annotated
==================================  ========================================================

The clock report, at SS in func (insertion from the pin with the 5% derate,
skew as the spread over the sinks, and the worst sink slew at each corner):

=============  ==================  ========  ==========  ==========  ==========
Clock          insertion at SS     skew      slew SS     slew TT     slew FF
=============  ==================  ========  ==========  ==========  ==========
``core_clk``   299.5 to 342.4 ps   42.9 ps   43.0 ps     35.9 ps     33.5 ps
``rx_clk0``    101.6 to 120.2 ps   18.6 ps   32.1 ps     23.3 ps     19.2 ps
``rx_clk1``    111.3 to 128.2 ps   16.9 ps   32.3 ps     23.6 ps     19.6 ps
``rx_clk2``    91.5 to 122.7 ps    31.2 ps   54.3 ps     37.1 ps     27.9 ps
``rx_clk3``    90.8 to 98.6 ps     7.8 ps    32.6 ps     23.8 ps     19.8 ps
``test_clk``   90.8 to 342.4 ps    251.5 ps  54.3 ps     37.1 ps     33.5 ps
=============  ==================  ========  ==========  ==========  ==========

The lane 3 reader's 244 registers lie at 302.9 to 340.7 ps, the 16 payload
bank clock pins at 315.4 to 338.7 ps and the 590 output-stream registers at
309.4 to 326.3 ps, all at SS. ``test_clk`` spans every tree, so its skew is
the lanes' against the core's and no limit applies to it.

The port report's worst paths: ``out_*`` and ``cfg_*`` in func, setup +56.6 ps
at SS (``out_tready``) and +183.7 ps at FF, hold +65.2 ps at SS
(``cfg_tdata[43]``) and +23.1 ps at FF (``cfg_tdata[45]``); the scan ports in
shift, hold +65.0 ps at SS, +39.1 ps at TT and +23.2 ps at FF (all at
``scan_in[9]``), and every ``scan_out`` hold at least +80.6 ps (``scan_out[1]``). ``cfg_tlast``
reaches no register.

Not run
-------

The typical corner and seeds beyond the first in the SDF alignment, and hold
arcs and the FF model in the hand-off check, were not run. No ``signoff run
--release`` was made, and no second ``make signoff`` from a clean checkout
after the pass.

Power
-----

``make power-report`` reads the run's voltage and power files: drop 10.41 mV
(1.49%) on VDD and 10.03 mV (1.43%) on VSS. By unit, the payload buffer takes
20.0 mW in cells and 56.1 mW in its macros' Liberty power, the context engine
2.0 and 24.7 mW, the clock tree 14.8 mW and logic that keeps no unit name in
the flat netlist 14.5 mW, 195.5 mW in all; the macros' stated 97.6 mW come on
top, for the run's 293.1 mW (``2026-12-25-closure-power.txt``). The VDD drop
map, blue at no drop and red at 3%:

.. image:: img/2026-12-25-closure-drop-vdd.png
   :width: 360
