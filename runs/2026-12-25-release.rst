Release 1.0
===========

Release 1.0 is commit 5def2aa (5def2aa4055236045cefc7cef778f3ba6efee979).
The RTL is the one frozen at commit e4fdd82. The release run rebuilt the
layout of the run "Closure" from a clean checkout with an empty build folder
and ran the whole sign-off under the release bars, then the layout analyses
of our own and the hand-off views. The sign-off ended SIGNOFF PASS with 29
checks passed, and every figure of the sign-off, the analyses and the
reports equals the closure run's, run times aside.

.. image:: img/2026-12-25-release.png
   :width: 480

How the run was made
--------------------

The checkout was a fresh clone of commit 5def2aa, placed so that ``signoff
lock`` finds the locked limits, with ``build`` a link to an empty folder.
Flow threads were 8 on CPUs 7 to 14, as CI builds.

#. ``make signoff SIGNOFF_FLAGS="--release --record"`` (04:33 to 04:48 UTC)
   built the layout from synthesis to GDS in 14 minutes. The sign-off step
   then stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``, and the make was stopped
   during the layout analyses that follow it.
#. ``make signoff SIGNOFF_FLAGS=--release`` (05:03 to 07:11 UTC) in the same
   checkout and build found every flow stage's inputs unchanged, kept the
   layout, and ran the whole sign-off (1 h 32 min) and the analyses (35 min).
   It ended ``signoff: the command and every own analysis passed``.
#. ``make handoff`` and ``make image maps`` in the same build.

So the layout was built from a clean checkout, and the release bars judged
that layout in the second make of the same checkout. ``runs/signoff.csv``
was not rewritten, since the sign-off does not record in a release run. Its
record check compared the run's main figures with the closure run's record
and passed.

Layout
------

======================  ==================================================================  ================
File                    SHA-256 of the release run                                          Closure run
======================  ==================================================================  ================
``6_final.odb``         ae8c1d49e5762cb468c803005a33d4606d47d5a9d7fc5eb7d46c13c54337eade    same
``6_final.v``           33d13e46eaed321a4b7ea39dec92172590feac4c5cce260a9cfbda19913641e5    same
``6_final.gds``         da1ddd6de77ac82cb1c9e0dc3cab3cbee0dae79b70141c3ce092852151721ba3    803c3e4c...
======================  ==================================================================  ================

The database and the netlist are bit for bit the closure run's. The GDS
files first differ in the time stamp of the library header, and KLayout's
``strmcmp`` found no difference in their cells, layers or shapes (exit 0).
Given an older layout in place of the closure GDS, it listed differences and
exited 1.
The flow's reports of the placed, tree, global-route and routed stages differ
from the closure run's only in paths and run times.

Sign-off
--------

``signoff run signoff/xru.toml --release`` with the configuration of commit
5def2aa. Lock now compared the project's copies with the locked limits and
passed, and record compared 16 main figures with ``runs/signoff.csv``. The
eight surviving mutants' notes are left out below, and the figures line is
cut.

.. code-block:: text

   signoff 1.6d: xru (block, asap7); logs in build/signoff/xru
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  bench        19 of 19 items passed, 115 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  structure    7 of 7 items passed, 137 s
           note: unread inputs that are listed: 1
   PASS  grid         7 of 7 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 206 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 478 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  mutants      2 of 2 items passed, 541 s
   PASS  crossings    5 of 5 items passed, 559 s
           note: crossings inside fakeregfile_32x46, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 1229 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  macros       15 of 15 items passed, 1569 s
   PASS  electrical   13 of 13 items passed, 1723 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1734 s
   PASS  slack        36 of 36 items passed, 1749 s
           note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1752 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        7 of 7 items passed, 1905 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeregfile_32x46, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2229 s
           note: static, with ideal supplies: VDD over its 34 pin shapes on M9; VSS over its 34 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2386 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
           note: 123689 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 2414 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 126 of 84541 compare points rest on 20000 random cycles (u_merge.hash_q[0], u_merge.hash_q[100], u_merge.hash_q[101] and 123 more)
   PASS  routing      6 of 6 items passed, 2771 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 5537 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:78 from constraints/shift.sdc:77 from constraints/shift.sdc:76
   PASS  constrained  19 of 19 items passed, 5537 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3
   PASS  clocks       22 of 22 items passed, 5538 s
   PASS  sdc          26 of 26 items passed, 5538 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lane_rate_pct=100 synth_cells=1.0722e+05 die_area_um2=86253 core_area_um2=83666 cell_area_um2=19527 wire_length_um=1.7618e+06 power_mw=293.14 period_ns=0.909 setup_slack_ns=0.026104 hol
   SIGNOFF PASS xru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the run's 100 figures in ``report.json``, 99 equal the closure run's. The
other is the wall time of the RTL simulation (16.1 s against 21.5 s).

The worst endpoints of the three binding cases, from the run's timing reports,
are the closure run's exactly (``scripts/run_excerpts.py`` wrote the same
tables from both runs):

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

Layout analyses
---------------

The reports of the cell, Gray (SS and FF), clock and port analyses equal the
closure run's (``runs/2026-12-25-closure-*.txt``) line for line but for the
paths of their inputs.

==============================  =====================================================  =======
Analysis                        Figure                                                 Verdict
==============================  =====================================================  =======
Cell report                     SLVT 12.7% of cell area                                pass
Gray report, SS and FF          224.7 / 68.8 ps, D 77.5 ps at SS, 101.0 / 28.2 at FF   pass
Clock report                    core_clk 299.5 to 342.4 ps, sink slew 37.1 ps at TT    pass
Port report                     setup +56.6 ps, hold +23.1 ps, scan ports +23.2 ps     pass
Equivalence, final netlist      EQUIVALENT, 39 s                                       pass
Scan shift                      16 chains, 2,051 shifts, 26,496 flops                  pass
Four-state reset                500 core cycles after the release                      pass
Alignment with SDF, SS          1 cycle, 9 timing check violations                     pass
Alignment with SDF, TT          1 cycle, 6 timing check violations                     pass
Alignment with SDF, FF          1 cycle, 6 timing check violations                     pass
Power report                    VDD 10.41 mV (1.49%), VSS 10.03 mV (1.43%), 3% limit   pass
==============================  =====================================================  =======

The alignment runs start the clocks 5 ns after time 0 and allow no bench
error. Every timing check violation lies on the first stage of an
asynchronous pointer or reset request synchroniser.

Hand-off views
--------------

``make handoff`` built the views from the release layout in 2 minutes and
wrote the manifest after the check had passed (76 items, none failed). The
check now holds both timing models to the block's own STA at their own
corner: setup, hold and late and early clock-to-output of 13 ports at SS and
at FF, all within 0.9 ps of STA against a limit of 2 ps. It also reports
each raw reset's part of its 800 ps bound, which the models leave out
(*Laburnum-XRU integration notes*, "Resets"). Some of its lines:

.. code-block:: text

   PASS timing at SS: cfg_tdata[3] hold (fall) from core_clk: model 186.77 ps, STA 186.77 ps, difference -0.00 ps, limit 2 ps
   PASS timing at FF: rx0_data[5] setup (rise) from rx_clk0: model 5.48 ps, STA 5.48 ps, difference -0.00 ps, limit 2 ps
   PASS timing at FF: rx0_data[5] hold (fall) from rx_clk0: model 30.12 ps, STA 30.12 ps, difference -0.00 ps, limit 2 ps
   PASS timing at FF: scan_out[9] late clock to output (rise) from core_clk: model 440.09 ps, STA 439.91 ps, difference +0.18 ps, limit 2 ps
   PASS timing at FF: scan_out[9] early clock to output (fall) from core_clk: model 377.85 ps, STA 378.13 ps, difference -0.28 ps, limit 2 ps
   PASS reset at SS: core_rst_n to u_core_rst_sync.sync_q1$_DFF_P_: the block takes 453.2 ps of 800 ps, 346.8 ps left for the chip
   PASS reset at FF: core_rst_n to u_core_rst_sync.sync_q1$_DFF_P_: the block takes 225.5 ps of 800 ps, 574.5 ps left for the chip
   CHECK PASS

Every view but the GDS and the check's own report has the SHA-256 of the
closure run's hand-off (run record "Hand-off views of the closure layout").
``make handoff-bad`` on the same build showed the check failing on each of
its six spoilt copies (LEF, abstract, netlist, SS model, FF model, reset
report).

.. code-block:: text

   # xru hand-off, layout 6_final.odb of SHA-256 ae8c1d49e5762cb468c803005a33d4606d47d5a9d7fc5eb7d46c13c54337eade
   # file                              bytes  sha256
   xru.gds                         210820840  da1ddd6de77ac82cb1c9e0dc3cab3cbee0dae79b70141c3ce092852151721ba3
   xru.lef                            204116  5756296c240bc7910fbf52434f0b83f385b94858980f5ce781b10f0319d4905d
   xru_ss.lib                        2344792  cdb69d2d6d360d79805baeb7836ee651d730117e56cf33f6245d925bb96407f6
   xru_ff.lib                        2333585  74c4ecaaabf8938a14a9c034c1977a1cff2d3c3e2861fa2025f1fefbcc4cb2c4
   xru.v                            17245240  efa7222bec888f6498e1f6900d3d73d9bad8dd713656e8ab78e8e06651b9606e
   xru_physical.v                   24614108  7e66c795129ef7555570ae8d1b45a28b7e2a5ef5ac11318f7a44648fd8006b29
   xru.spef                        248738475  7e4336028691afe836112a395ad7faecff461542a530243a2787fe3f7d12c56a
   xru_func.sdc                         5543  73087cc32ac52021f9f9a6442361871cb50c913a42844dc72756cc832c1ffd3a
   xru_shift.sdc                        4178  0d7b5b499e49f97fa40c7cb36f749fafa205a1a8264a79c064ba559addcbbd42
   xru_func_standalone.sdc              6642  94481609432c3f3eee7d667a408c1e976748952757711eca13555bb779dc5546
   xru_shift_standalone.sdc             4680  61f66c36c09d4deaf8d8c2b2f5a6d59691db3baa2daa937d124f069551f27302
   handoff_check.txt                    9185  b6aa5d353cdfe0050dcc44385a17581a9ab82d1f5e252c4db71bd7693f778f1b

Not run
-------

* ``runs/signoff.csv`` keeps the closure run's record (above). Each of its
  14 figures equals the value in the release run's ``report.json``.
* The global route's overflow stays open in ``signoff/pending``: 1,463
  tracks over the 25% reserve on M2 to M7, on 1,429 gcell edges. Detailed
  routing ended with no violation. The row names none of the sign-off's
  checks, and the release verdict passed with it listed.
* The alignment runs use four groups of the align case and one seed.
* The models' ``make model`` runs are not part of the release run.

Later correction
----------------

The clock, Gray and port reports of this record were extracted without the
vias' resistance, and the port report took its reference pins before
reading the parasitics. Run record "Margin trace" gives the same analyses
of this layout with both corrected. Every limit is still met there, and the
README gives those figures.
