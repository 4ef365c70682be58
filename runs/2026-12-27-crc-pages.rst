A page lost behind a lone CRC word
==================================

This run repairs one RTL defect in the page writer and builds, signs off and
hands off a new layout from the RTL. The repair adds a page-return path
between the four page writers and the allocator's spare map, which no
spare-cell change could carry, so the layout starts again at synthesis.

.. image:: img/2026-12-27-crc-pages.png
   :width: 480

Defect and repair
-----------------

A frame whose record fills its last page exactly (16 + L a multiple of 128)
has a CRC word that alone begins a new page. When the lane had a cycle with
nothing else to write between that word and the EOF, it sent the CRC word as
an unfinished entry, and the page writer took a new page for it at the
crossing. The entry that the EOF then closed held only the CRC, so it was
skipped, and the frame ended with one page more taken than its record holds.
That page came back neither with the unused reservation nor when the record
left, and the free-page count (0x0004) fell by one for every such frame.

The writer now ends such a frame on the page before (``frame_prev``) and
gives the page back. The allocator keeps each writer's page in a register and
returns one a cycle, lowest lane first, to the spare map and the count
together. The frame end waits for the chain row into the page given back, so
that the lane queue's later link write into the record's last row lands
after it.

==============================  ==================================================  ==========================
Test                            Before the repair                                   After
==============================  ==================================================  ==========================
``crc_pages`` (new bench run)   BENCH FAIL, 11 errors. Every record was             BENCH PASS
                                correct, but the free pages read 508 after the
                                four single frames, 25 fewer after each block of
                                28 frames of 128 n - 16 bytes and 284 at the
                                end, where 512 are expected
``make bench``, ``make unit``   the other 18 runs and unit pass                     19 runs pass, unit passes
==============================  ==================================================  ==========================

``crc_pages`` was written from the interface's page rule and the defect's
description, not from the repaired RTL. It sends records of 112, 240, 368 and
496 bytes with 1, 2 or 5 missing beats, or 4, 5, 8 or 13 fill words, between
the CRC word and the EOF, from every SOF position, neighbours one word
shorter and longer, and 5,000 cycles of random lengths and gaps on all four
lanes, and reads the free pages at rest after each part. Not every gap of
four fill words loses a page on the old RTL: where the EOF falls in the beat
right after the CRC's, the lane has no idle cycle to send the word alone.

Layout
------

Three layouts were built. The first gave each writer its own port into the
spare map, six page decoders in all. It routed with +30.3 ps of setup at SS
and no router violation, but its global route ended 7,261 tracks over the
reserve on 6,613 gcell edges, against 2,185 on the layout before the repair,
with a solid column over the first payload pair-column east of the write
channel and the lane band above it. The spare map's flops lie on both sides
of that column. The queued single port replaced the six decoders with three,
and the second layout's global route ended 673 tracks over on 668 gcell
edges. The two layouts also differ in synthesis (115,658 and 118,029 cells)
and placement, so how much of the difference the port makes was not
separated.

The whole sign-off of the second layout (``signoff run signoff/xru.toml
--record -j 10`` from commit 2af9163, 09:14 UTC) failed electrical on one
item::

   FAIL  electrical   12 of 13 items passed, 2192 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The setup repair after the tree had removed 2,691 buffers, among them
``core_rst_n``'s port buffer and the buffer behind it, so the port drove
``u_core_rst_sync.sync_q1`` directly (the placed DEF still has
``core_rst_n_buffer46272``, the tree's DEF has not). The tree stage now holds
every buffer on a port's signal net before that repair (``flow/cts_post.tcl``,
323 buffers), and the final layout was built again from the tree stage on the
second layout's placement. Its global route ends 742 tracks over on 715 gcell
edges, and its routed setup is +28.7 ps in the flow's report.

.. image:: img/2026-12-27-crc-pages-first-congestion.png
   :width: 480

.. image:: img/2026-12-27-crc-pages-congestion.png
   :width: 480

The maps are ``make maps`` of the first and the final layout (the global
route's overflow after its repairs, over the tree's placement), and the
layout picture is ``make image`` of the final one.

================  ==========  ==========  ===========  ========  =========  ==========
Layout, stage     Setup SS    Hold FF     Shift hold   Cells     Area um2   Overflow
                  (ps)        (ps)        FF (ps)                           (tracks)
================  ==========  ==========  ===========  ========  =========  ==========
First, placed     +37.2       -11.7                    137,772   20,849.8
First, tree       +27.3       +9.4        +10.0        142,634   21,352.5
First, routed     +30.3       +7.7        +7.7         145,253   21,661.7   7,261
Second, placed    +18.9       -8.2                     139,467   20,865.5
Second, tree      +13.2       +8.7        +10.0        143,074   21,416.5
Second, global    -0.5        +9.5        -47.6        144,424   21,590.9   673
Second, routed    +3.6        +9.6        +9.6         144,911   21,612.9   673
Final, tree       +7.4        +8.7        +10.0        143,079   21,463.4
Final, global     +15.6       +10.2       -42.3        144,385   21,685.2   742
Final, routed     +28.7       +10.1       +10.1        144,937   21,710.1   742
================  ==========  ==========  ===========  ========  =========  ==========

The figures are the flow's own reports (``build/flow/reports/*_timing.rpt``);
the final layout's placement is the second's. In the final layout the route
stage's hold repair met the shift hold misses of the global route (-28.4 ps
at SS and -44.7 ps at FF on the extracted layout) and touched 1,089 nets.
Detailed routing ends with no violation on every layout.

The second layout's sign-off was killed by the kernel for memory at
41 min, after size, design, placement, bench, structure, coverage, grid,
equiv, crossings, lvs, macros, gatesim, parasitics, slack, power and corners
had passed, while our own analyses ran beside it (``make own-checks`` with
its three corner sessions). The final layout's sign-off had nothing beside
it until its last, lighter checks.
Before that sign-off, ``signoff run signoff/xru.toml --only slack`` on the
second layout had read setup +18.4 ps and hold +9.0 ps.

Sign-off
--------

The final layout's whole sign-off ran from commit 96fd65a in a clean
checkout, with ``build`` a link to the folder under ``/var/cache`` that holds
the layout: ``signoff run signoff/xru.toml --record -j 10``, from 10:20 UTC.
It is the command that ``make signoff SIGNOFF_FLAGS=--record`` runs after
``make final``. Our own layout analyses ran after it in the same checkout,
as their own make targets: ``make netcheck`` and ``make flow-timing`` during
its last checks (clocks, constrained, sdc, exceptions), when the CI
rehearsal below also ran, then ``make own-checks``, ``make sdf-align``, ``make
handoff`` and ``make power-report``. The commits after 96fd65a change only
documents and records, none of which is an input of the flow or of the
sign-off.

The sign-off ended SIGNOFF PASS with 28 checks passed in 94 min (frozen,
antenna, rebuilt, levels, faults and record not applicable), and wrote the
14 figures of ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 1453 s
   PASS  electrical   13 of 13 items passed, 1505 s
           port_buffers pass 0 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  mutants      2 of 2 items passed, 2561 s
   PASS  clocks       22 of 22 items passed, 5623 s
   PASS  constrained  19 of 19 items passed, 5624 s
   figures: ... power_mw=295.1 period_ns=0.909 setup_slack_ns=0.04053 hold_slack_ns=0.005698 ...
   SIGNOFF PASS xru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==========  ==========  ===========================================================
Mode        Setup SS    Hold FF     Worst hold endpoint
==========  ==========  ==========  ===========================================================
func        +40.5 ps    +9.4 ps     ``u_payload.desc_rdata_q[70]/SI``
shift       +596.4 ps   +5.7 ps     ``u_record.beat_data[271]/SI``, from ``scan_in[15]``
==========  ==========  ==========  ===========================================================

The worst setup path at SS runs from ``u_payload.g_lane[0].u_queue.held_valid[0]``
to ``u_payload.load_need[12]``. Static IR drop is 1.51% on VDD and 1.31% on
VSS, and power on the workload 295.1 mW. The mutant check drew 30 and 20
mutants and caught 26 and 17 (survivors 7, 24, 25, 26, 97, 106 and 110, and
mutant 90 shown equivalent), listed in ``tb/README.rst``. Survivor 25 is
new: lane 3's unused page never queued for return. ``crc_pages`` catches it
in ``make bench`` (a scratch copy of the RTL read 511 free pages for 512),
but the sign-off's bench does not play that run.

=====================================  ==========================================================
Analysis of our own                    Result
=====================================  ==========================================================
Equivalence of the routed netlist      EQUIVALENT in 65 s (``make netcheck``)
Scan shift                             16 chains, 27,818 flops, 2,065 shifts
Four-state reset                       control outputs known 500 core cycles after the release
Alignment with SDF delays              1 cycle at SS, TT and FF (limit 4); timing-check
                                       violations 7, 4 and 4, all on first stages of
                                       synchronisers
Timing views of the flow               setup +40.5 ps at SS, hold +9.4 ps func and +5.7 ps
                                       shift at FF, within 0.1 ps of the sign-off
Cell report                            SLVT 13.2%, 1,680 spare cells (1.16%), every logic cell
                                       within 21.5 um of a cluster, utilization 69.9%
Gray report                            231.1 / 71.1 ps at SS, 104.9 / 33.2 ps at FF; D 93.5 and
                                       35.7 ps
Clock report                           core_clk 313.7 to 355.0 ps, skew 41.3 ps at SS; rx_clk
                                       skew 37.5 ps at most; sink slew 42.9 ps at TT
Port report                            ``out_*`` and ``cfg_*`` setup +68.6 ps, hold +22.5 ps;
                                       scan ports hold +5.7 ps (``scan_in[15]`` at FF)
Hand-off check                         86 items passed, models within 0.82 ps of the block's
                                       STA at SS and FF on 13 ports
Power report                           drop 1.51% on VDD and 1.31% on VSS, 197.5 mW of cells
                                       by unit (u_payload 20.5 mW)
=====================================  ==========================================================

CI and release 1.2
------------------

``.ci/run`` with an empty HOME on a clean clone passed on commit 96fd65a in
31 min 56 s, and on commit 2af9163 (the second layout) in 36 min 3 s. Each
rebuilt its layout up to detailed routing with the same global-route figure
as the layout that the sign-off read (742 and 673 tracks).

Release 1.2's open ``tool:`` row was tried again: in a clean checkout of
commit d275f6b, ``make eco`` found its stages up to date, and ``signoff run
signoff/xru-eco1.toml --only equiv`` left ``u_merge.hash_q[27]`` undecided
again (signoff 1.6d, 369 s).

Not run
-------

* ``--release``: nothing here asks for a release, and the sign-off's record
  is written for a later one.
* ``make signoff`` as one make: its parts ran as listed above, in the same
  checkout and build.
* The sign-off's bench sees twelve runs. crc_pages, lane_gaps, sof_cuts,
  fill_lanes, fill_sizes, scrub and models run in ``make bench`` only, so
  survivors 24 and 25 are caught there and not by the sign-off.
* Mutant 97 (96 in the earlier draw) has no test and no proof that it
  changes no output.
* The margins that shrank from release 1.1 (README, "Targets and results")
  were not traced to their cause beyond the reports.
* How much of the overflow change between the first and second layouts the
  spare-map port makes, and how much the different synthesis and placement,
  was not separated.
