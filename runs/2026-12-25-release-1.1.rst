Release 1.1
===========

Release 1.1 is commit e46dd62 (e46dd628c4181531fc4f1c176592321648a9adaf). The RTL is the one frozen at commit
e4fdd82. Against release 1.0 the layout has a new floorplan, with the
payload write path in a channel of its own between the context and payload
pair-columns and 12 um payload pin channels (run record "Floorplans"), and
1,680 spare cells for metal-only changes. The release run built it from a
clean checkout with an empty build folder, wrote the sign-off record, and
then ran the whole sign-off under the release bars, the layout analyses of
our own and the hand-off views. The sign-off ended SIGNOFF PASS with 29
checks passed.

.. image:: img/2026-12-25-release-1.1.png
   :width: 480

How the run was made
--------------------

The checkout was a fresh clone of commit a240e34, placed so that ``signoff
lock`` finds the locked limits, with ``build`` a link to an empty folder.
Flow threads were 8 on CPUs 7 to 14, as CI builds.

#. ``make signoff SIGNOFF_FLAGS=--record`` (10:55 to 13:55 UTC) built the
   layout from synthesis to GDS in 15 minutes and ran the whole sign-off
   (1 h 51 min), which ended SIGNOFF PASS with 28 checks passed and wrote
   ``runs/signoff.csv``. Of the layout analyses that followed, the cell,
   Gray and port reports, the netlist checks (equivalence proven in 60 s,
   scan shift of the 16 chains, four-state reset) and the alignment case at
   SS, TT and FF (1 cycle each) passed. The clock report failed, because
   the 224 spare flops' clock pins, tied low on purpose, counted as sinks
   without a clock arrival, and the power report failed because the release
   make below had emptied the sign-off folder that it reads.
#. The record was committed (commit c1d942a) and the checkout brought to
   it. ``make signoff SIGNOFF_FLAGS=--release`` (13:02 UTC) found every flow
   stage's inputs unchanged and kept the layout. Its sign-off process was
   killed by the kernel's out-of-memory killer 25 minutes in, just after the
   LVS check passed, while the record make's analyses ran beside it.
#. The clock report now lists the spare flops apart, after checking that
   each one's clock hangs on a tie-low cell (commit e46dd62), and it passed
   on this layout. The checkout was brought to that commit, which changes
   no input of the flow or of the sign-off.
#. ``make handoff`` and ``make handoff-bad`` in the same build: the check
   passed (0.9 ps at most between the models and the block's STA) and
   failed on each of its seven bad inputs, as it must.
#. ``make signoff SIGNOFF_FLAGS=--release`` again, alone (13:48 to 15:48
   UTC), kept the layout and ran the whole sign-off under the release bars,
   with the record check against ``runs/signoff.csv``. The make was stopped
   after the sign-off, since every layout analysis had passed on this
   layout in the steps above, and ``make power-report`` then ran on the
   release sign-off's folder.

Release 1.1 is therefore commit e46dd62 with the layout built from commit
a240e34. The commits between them add the record, run records, pictures and
the clock report's handling of the spares, none of which is an input of the
flow or of the sign-off.

Layout
------

======================  ==================================================================
File                    SHA-256
======================  ==================================================================
``6_final.odb``         78d5f9ac48240e01272b1363823446588aff2cbf148025c2892ba99a092a2d2b
``6_final.v``           712ab73303e4ac0bc8aa8163234bba9bdbf21eb21bae5e01c3a97d0aad40af1f
``6_final.gds``         9bc709790bbb83d78957673a452431b35e9dd7303d9f13d245a395a3a8aed8c1
======================  ==================================================================

The flow's own figures of the routed layout: setup +37.8 ps and hold +10.0
ps (both modes, worst at SS and FF), 132,111 cells and 19,835.9 um2 of cell
area, no router violation. Global routing ended 1,356 tracks over the
platform's reserve on 1,321 gcell edges (1,416 before its repairs). By
region, from its last congestion report: lane band 615, middle channel 447,
over the macros 145, pin channels 12 and write channel 12 (1,231 in all,
the report's count by gcell).

.. image:: img/2026-12-25-release-1.1-placement.png
   :width: 480

.. image:: img/2026-12-25-release-1.1-congestion.png
   :width: 480

What changed from release 1.0
-----------------------------

* The floorplan (run record "Floorplans"): a write channel of 39.24 um for
  the payload write path between the context and payload pair-columns, a
  west region of 24 um in place of 70, payload pin channels of 12 um, and
  the lane register files kept off the write channel's mouth.
* 1,680 spare cells in 112 clusters, 1.27% of the logic cells, every logic
  cell within 21.6 um of a cluster (*Laburnum-XRU integration notes*,
  "Spare cells").
* The rate_sweep run carries the scrub stimulus, so the sign-off's bench
  catches mutant 24, and the bench prints its error count with every
  verdict.
* The flow gate holds the global route's overflow to ``signoff/pending``,
  ``make maps`` names the report it draws, and the floorplan, cell, clock
  and chain checks know the write channel and the spares.
* The hand-off check gives each reset's budget behind the block's own BUFx4
  input driver beside zero transition.

The RTL, the outline, the constraints and the clocks are as in release 1.0.

Sign-off
--------

``signoff run signoff/xru.toml --release`` in the make of step 5, with the
configuration of commit e46dd62. Lock compared the project's copies with the
locked limits and passed, and record compared 16 main figures with
``runs/signoff.csv``, the record run's. The notes on the seven surviving
mutants are left out below, and the figures line is cut.

.. code-block:: text

   signoff 1.6d: xru (block, asap7); logs in build/signoff/xru
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  bench        19 of 19 items passed, 130 s
   PASS  structure    7 of 7 items passed, 159 s
           note: unread inputs that are listed: 1
   PASS  coverage     3 of 3 items passed, 177 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 518 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  crossings    5 of 5 items passed, 592 s
           note: crossings inside fakeregfile_32x46, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  lvs          7 of 7 items passed, 1382 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       15 of 15 items passed, 1507 s
   PASS  power        7 of 7 items passed, 1978 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeregfile_32x46, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop a
   PASS  electrical   13 of 13 items passed, 2054 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2067 s
   PASS  slack        36 of 36 items passed, 2084 s
           note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2092 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 2361 s
           note: static, with ideal supplies: VDD over its 34 pin shapes on M9; VSS over its 34 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2364 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_32x46
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
           note: 124456 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 2448 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 128 of 84541 compare points rest on 20000 random cycles (u_merge.hash_q[0], u_merge.hash_q[100], u_merge.hash_q[101] and 125 mor
   PASS  routing      6 of 6 items passed, 2702 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 6960 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.s
   PASS  constrained  19 of 19 items passed, 6962 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3
   PASS  clocks       22 of 22 items passed, 6962 s
   PASS  sdc          26 of 26 items passed, 6963 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lane_rate_pct=100 synth_cells=1.0722e+05 die_area_um2=86253 core_area_um2=83666 cell_area_um2=19836 wire_length_um=1.7854e+06 power_mw=293.07 per
   SIGNOFF PASS xru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst endpoints, from the run's timing reports (written by
``scripts/run_excerpts.py`` from ``timing/MODE/CORNER/sta.tsv``; the record
run's reports gave the same tables):

Setup, func at SS

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
     46.8  u_payload.u_alloc.first_page[24]$_DFF_P_/D                        u_payload.u_alloc.free_map[226]$_DFF_P_/QN
     47.0  u_payload.u_alloc.first_page[22]$_DFF_P_/D                        u_payload.u_alloc.free_map[226]$_DFF_P_/QN
     47.2  u_payload.g_lane[3].u_queue.held_frames[136]$_DFF_P_/D            u_payload.g_lane[0].u_queue.head_valid$_DFF_P_/QN
     47.4  u_payload.u_alloc.first_page[21]$_DFF_P_/D                        u_payload.u_alloc.free_map[226]$_DFF_P_/QN
=========  ================================================================  ================================================================

Hold, func at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
      7.7  u_lane1.u_rx.in_data_q[84]$_DFF_P_/D                              rx1_data[84]
      8.4  u_lane1.u_rx.in_data_q[82]$_DFF_P_/D                              rx1_data[82]
      8.7  u_lane1.u_rx.in_data_q[65]$_DFF_P_/D                              rx1_data[65]
      9.2  u_lane1.u_rx.in_data_q[61]$_DFF_P_/D                              rx1_data[61]
=========  ================================================================  ================================================================

Hold, shift at FF

=========  ================================================================  ================================================================
slack ps   endpoint                                                          startpoint
=========  ================================================================  ================================================================
      7.9  u_record.beat_read$_DFF_P_/D                                      out_tready
      9.8  u_payload.u_alloc.free_map[300]$_DFF_P_/SI                        u_payload.u_alloc.free_map[293]$_DFF_P_/QN
      9.9  u_lane2.u_rx.u_realign.queue_q[199]$_DFFE_PP_/SI                  u_lane2.u_rx.u_realign.queue_q[32]$_DFFE_PP_/QN
      9.9  u_payload.g_lane[3].u_writer.done_length[1]$_DFFE_PP_/SI          u_payload.g_lane[1].u_writer.queue[387]$_DFFE_PP_/QN
=========  ================================================================  ================================================================

Layout analyses
---------------

==================================  =================================================================
Analysis                            Result on this layout
==================================  =================================================================
Cell report                         pass: 132,111 logic cells, SLVT 14.6%, utilization 67.7%, 1,680
                                    spare cells (1.27%) in 112 clusters, farthest logic cell 21.6 um
                                    from a cluster
Gray report, SS and FF              pass: 190.3 / 65.3 ps at SS, 86.7 / 30.1 ps at FF, D 97.5 and 54.0 ps
Clock report, SS, TT and FF         pass (commit e46dd62): core_clk 305.4 to 349.1 ps, skew 43.7 ps;
                                    sink slew 32.9 ps at TT; 224 tied spare clocks listed apart
Port report                         pass: ``out_*`` and ``cfg_*`` setup +49.9, hold +23.1 ps; scan
                                    ports in shift +20.4 ps at worst
Netlist checks                      pass: equivalence proven in 60 s, 16 chains shifted, four-state
                                    reset clean 500 core cycles after the release
Alignment with SDF, SS, TT and FF   pass: 1 cycle at each corner (17, 6 and 1 timing-check
                                    violations, all reported without X)
Power and drop                      pass: 293.1 mW, drop 1.52% on VDD and 1.45% on VSS
Hand-off check and its bad inputs   pass, and each of the seven bad inputs failed as it must
==================================  =================================================================

The figures against release 1.0, and the margins that shrank with their
causes, are in the README under "Targets and results".

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` with this manifest
(layout ``6_final.odb`` of SHA-256 78d5f9ac...), and its check passed: the
SS and FF models against the block's STA within 0.9 ps on 13 ports, and
each raw reset's part of its bound at zero transition and behind BUFx4
(*Laburnum-XRU integration notes*, "Resets").

.. code-block:: text

   # file                              bytes  sha256
   xru.gds                         208839794  9bc709790bbb83d78957673a452431b35e9dd7303d9f13d245a395a3a8aed8c1
   xru.lef                            234315  ea21c37a647531f8d18bea764a2907a6fb2b0fb2d150967cdf06b194b7150a39
   xru_ss.lib                        2403508  acd6e24f13857c4d291ae90e2a7eced0af4b2762203e23367a4ae2a39c4db4c6
   xru_ff.lib                        2377939  a8295951e9e5baf04738e982b4c5758b26018a0d8ed24acb2492d7af1b47848d
   xru.v                            17517179  3854113a652ef031abb42a26ead4fbe408196bc382353a7aaea5ae204a13b9cf
   xru_physical.v                   24585781  6bf9500b1059ede594b63d855ed3fef180201150ff1667704bc8ec1a467fa243
   xru.spef                        256520839  488e9a8bf3ebb8312648590c6b3e5d5935562f277c5027675281c78ed9ea620c
   xru_func.sdc                         5543  b06f5f6af2672cfe608c1050d0abaab66b3b670af2b4801a5dd27b4f3770612b
   xru_shift.sdc                        4178  c396afb35cfaf2a8edb0931528091fffab070ef7947fd88ff5df64c252cded52
   xru_func_standalone.sdc              6680  6671f535ca696fb8d3473abd4f900c0555a942054d483f1617a19458d5e20b73
   xru_shift_standalone.sdc             4686  d4fbfb025c9433cf5566c102d4dbcbfea668f5cb730a1c8b7670decd771ce490
   handoff_check.txt                   11309  e9e3021df151722870a3bf9a161c00ebb517bcfaf3b9763f8c852bbfeebe7969

What was not run
----------------

* The release make's own run of the layout analyses after its sign-off was
  stopped. Each analysis ran in full on this layout in the steps above, on
  the scripts of commit e46dd62 except the clock report's older copy, which
  failed on the spares and was run again with the new one.
* The sign-off's structure check asked for no entry on the spare cells, so
  none is listed under ``[[allow]]``.
* No metal-only change was made with the spares. The spare rules of the
  chain check and the clock report were shown failing after the release
  commit, on a netlist copy with one spare flop's SE on ``scan_en`` (``make
  netcheck-bad-spare``) and on a layout copy with one spare flop's clock
  driven by an inverter (``make own-checks-bad-spareclock``).
* The five mutants' tests: 24 is caught by the sign-off, 7 and 106 only by
  ``make bench``'s internal checks, and 27 and 102 are not reached.

Later correction
----------------

The clock, Gray and port reports of this record were extracted without the
vias' resistance, and the port report took its reference pins before
reading the parasitics. Run record "Margin trace" gives the same analyses
of this layout with both corrected. Every limit is still met there, and the
README gives those figures.
