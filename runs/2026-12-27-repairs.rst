Repairs of the lane entries and page offers
===========================================

This run takes change 1 into the RTL, repairs four RTL defects and a gap in the
shift constraints, and builds, signs off and hands off a new layout from the
RTL. Release 1.1's layout could not carry the repairs as a metal-only change:
the repairs add about 1,200 flip-flops, most of them in the lane write queues.

.. image:: img/2026-12-27-repairs.png
   :width: 480

Defects and repairs
-------------------

Each repair has a test in the project's own testbench that failed on the RTL
before it and passes after it. The tests were written from the interface and
the specification, not from the repaired RTL.

==================================  ==============================================  ================================================
Defect                              Test, and what it read before the repair        Repair
==================================  ==============================================  ================================================
A record loses data when the        ``fill``, ``fill_lanes``, ``fill_sizes``: the   The allocator offers every class's lowest and
output stalls and large frames      30th frame of ``fill`` came out as 1,176 bytes  highest spare page in every cycle, so every free
fill the payload buffer             for 2,136, and 519 free pages were read for     page is within reach of every lane, and a writer
                                    512; ``fill_sizes`` failed at 9 and 11 to 15    whose queue is full ends its frame truncated
                                    and 17 pages                                    rather than overwrite an entry
A full entry waits in the lane for  ``lane_gaps``: 316 errors, stamps 3 and 13      The lane writes an entry as it fills, closes a
the frame's next word               cycles late after one and five missing beats,   frame that ends later with an entry of no words,
                                    records cut by the time-out at 16 and 48 bytes  and writes an unfinished entry's words in its
                                    for 32 and 52, frames of four words never cut   next lane cycle with nothing else to write
After a frame cut by an SOF, the    ``sof_cuts``: 32 errors, the empty frame's      Four-entry write queue, a first entry taken only
lane's write queue overflows        record missing, the next whole frame            with a second place free, and a frame that finds
                                    truncated at 48 bytes, no record for SOF and    no room dropped whole and counted
                                    EOFa
FC-NVMe direction from the wrong    ``tb_parser``: 967 errors, such as direction    Payload byte 7, the CMND IU's flags byte
byte                                00 for a write
Shift leaves the scan paths         no test: on release 1.1's routed layout the     ``scan_en`` is held at 1 on the scan flops' SE
through the tracker's clock gates   shift hold check to the gated flops' SI pins    pins instead of the port, and has the scan
untimed                             found no path, and found                        inputs' budget
                                    ``u_tracker.g_entry[5].bitmap_q[45]`` at
                                    -184 ps at FF (estimated parasitics) once the
                                    case moved
==================================  ==============================================  ================================================

The lane unit test (``make test-lane``) also gained the cut and pause cases
(40 failures before, 0 after). After the repairs ``make bench`` passes all 18
runs, and ``make unit`` passes.

Two rules of the interface follow the repairs. A frame close behind a frame
cut by an SOF, or one without data words, can be stamped up to two lane cycles
late, since the lane writes one entry a lane cycle; ``sof_cuts`` saw such
frames 6 core cycles after the others and now holds them to that bound. A run
of SOFs that outgrows the write queue, such as four SOFs a beat, drops whole
frames and counts them in 0x0024 + N.

The sign-off's bench takes at most twelve runs. The mutant check on the
repaired RTL caught 25 of 30 with the old list (83.3%, under its 85%), so
``fill`` replaced ``models`` there: ``models`` caught no mutant that an earlier
run had not, and ``fill`` catches mutants 0, 23 and 93 in the allocator. The
other new runs are in ``make bench`` only.

Layout
------

At the default synthesis effort the placed layout missed setup by 51.8 ps at SS
on the merge release paths into the lane queues and on the allocator's
first-page offers, and the routed one by 51.3 ps. Synthesis reported the core
clock out of reach by 181 ps by its estimate. At high effort (``synth.tcl``)
the same sources placed with +20.2 ps.

================  ==========  ==========  ===========  ========  =========  ==========
Layout, stage     Setup SS    Hold FF     Shift hold   Cells     Area um2   Overflow
                  (ps)        (ps)        FF (ps)                           (tracks)
================  ==========  ==========  ===========  ========  =========  ==========
First, placed     +20.2       -13.1                    135,792   20,530.0
First, tree       +17.7       +8.7        +10.0        142,747   21,222.6
First, routed     +24.1       +9.5        +9.5         145,213   21,561.6   1,917
Second, routed    +24.1       +9.5        +9.5         145,280   21,563.5   1,917
Final, routed     +23.3       +9.8        +9.8         145,257   21,549.2   2,185
================  ==========  ==========  ===========  ========  =========  ==========

The figures are the flow's own reports (``build/flow/reports/*_timing.rpt``).
Three layouts were routed from the same synthesis and placement:

#. The first layout's hold repair on the routed design met the shift hold
   misses that the corrected shift constraints now show (-90.2 ps at SS and
   -67.9 ps at FF before it). Its whole sign-off (``signoff run
   signoff/xru.toml --record -j 10``, 03:05 UTC) failed electrical on one
   pin: ``hold56860``, an HB1xp67 hold buffer at the driver end of a net to
   two context banks 60 um to the south, read 358 ps of slew at SS against
   320 ps, in both modes. The run was stopped after lock, design, size,
   bench, placement, structure, coverage, grid, equiv, crossings, lvs,
   macros, gatesim, power, parasitics, slack, corners, ir, routing, mutants,
   drc and rtl had passed, since the layout had to change.
#. The route stage's hold repair is now followed by ``repair_design`` and a
   second hold repair, which resized that driver. The second layout was
   routed again from the same global route, and its whole sign-off (04:04
   UTC) passed electrical, slack and the other checks that it reached. It
   was stopped when the CI rehearsal's early sign-off on the placed layout
   failed the constraint check in shift: ``scan_en`` had no input delay once
   its case analysis had moved to the flops' SE pins, and the clock gates'
   SE pins were unconstrained endpoints.
#. ``scan_en`` now has the scan inputs' budget in shift. The shift
   constraints are an input of every stage from the floorplan on, so the
   final layout was built again from the floorplan. Placement came out the
   same (the DEF is equal), and the tree and routes differ by the shift hold
   repair. The early sign-off of its placed layout passed the constraint,
   SDC and exception checks.

On the final layout global routing ends 2,185 tracks over the reserve on
2,147 gcell edges (1,917 on the first two), above release 1.1's 1,356, over the first payload pair-column east of the write
channel, its pin channel and the lane band above it, and over the second
payload pin channel. It stays the open row ``grt_overflow``. Detailed routing
ends with no violation.

.. image:: img/2026-12-27-repairs-congestion.png
   :width: 480

Sign-off
--------

The final layout's whole sign-off ran from commit a7beeca in the working
checkout, with ``build`` a link to a folder under ``/var/cache``:
``signoff run signoff/xru.toml --record -j 10``, pinned to 11 CPUs, from
05:02 UTC. It is the command that ``make signoff SIGNOFF_FLAGS=--record``
runs after ``make final``. Our own layout analyses ran beside it as their
own make targets, on the same layout: ``make netcheck``, ``make
sdf-align``, ``make flow-timing``, ``make own-checks`` and ``make handoff``,
and ``make power-report`` after it on its folder. The commits after a7beeca
change the floorplan check's target, documents and records, none of which
is an input of the flow or of the sign-off.

The sign-off ended SIGNOFF PASS with 28 checks passed in 1 h 53 min
(frozen, antenna, rebuilt, levels, faults and record not applicable), and
wrote the 14 figures of ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 1872 s
   PASS  electrical   13 of 13 items passed, 2207 s
   PASS  slack        36 of 36 items passed, 2232 s
   PASS  mutants      2 of 2 items passed, 2980 s
   PASS  ir           2 of 2 items passed, 3075 s
   PASS  drc          3 of 3 items passed, 3232 s
   PASS  clocks       22 of 22 items passed, 6740 s
   PASS  constrained  19 of 19 items passed, 6740 s
   figures: ... power_mw=296.08 period_ns=0.909 setup_slack_ns=0.032579 hold_slack_ns=0.00859 ...
   SIGNOFF PASS xru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==========  ==========  ===================================================
Mode        Setup SS    Hold FF     Worst hold endpoint
==========  ==========  ==========  ===================================================
func        +32.6 ps    +9.6 ps     ``u_payload.g_lane[2].u_queue.held_frames[33]/SI``
shift       +322.9 ps   +8.6 ps     ``u_parser.stage2[109]/SI``, from ``scan_in[5]``
==========  ==========  ==========  ===================================================

Static IR drop is 1.59% on VDD and 1.20% on VSS, and power on the workload
296.1 mW. The mutant check drew 30 and 20 mutants and caught 27 and 17
(survivors 7, 24, 25, 96, 105 and 109, listed in ``tb/README.rst``).
The exception check notes the hold false paths into the lane synchronisers'
first stages in shift, whose assertion is the scan shift testbench's.

=====================================  ==========================================================
Analysis of our own                    Result
=====================================  ==========================================================
Equivalence of the routed netlist      EQUIVALENT in 71 s (``make netcheck``)
Scan shift                             16 chains, 27,702 flops, 2,060 shifts
Four-state reset                       control outputs known 500 core cycles after the release
Alignment with SDF delays              1 cycle at SS, TT and FF (limit 4); timing-check
                                       violations 7, 4 and 3, all on first stages of
                                       synchronisers
Timing views of the flow               setup +32.5 ps at SS, hold +9.6 ps func and +8.6 ps
                                       shift at FF, within 0.1 ps of the sign-off
Cell report                            SLVT 14.6%, 1,680 spare cells (1.16%), every logic cell
                                       within 22.2 um of a cluster
Gray report                            178.5 / 45.4 ps at SS, 81.1 / 19.6 ps at FF; D 65.1 and
                                       37.7 ps
Clock report                           core_clk 306.8 to 363.2 ps, skew 56.3 ps at SS; rx_clk
                                       skew 33.1 ps at most; sink slew 40.1 ps at TT
Port report                            ``out_*`` and ``cfg_*`` setup +47.6 ps, hold +18.6 ps;
                                       scan ports hold +8.6 ps (``scan_in[5]`` at FF)
Hand-off check                         86 items passed, models within 0.69 ps of the block's
                                       STA at SS and FF on 13 ports
Power report                           drop 1.59% on VDD and 1.20% on VSS, 198.5 mW of cells
                                       by unit (u_payload 20.5 mW)
=====================================  ==========================================================

The hand-off's shift SDC holds ``scan_en`` at 1 on the scan flops' SE pins
and gives it the scan inputs' budget, as ``constraints/shift.sdc`` does.

CI and release 1.2
------------------

``.ci/run`` with an empty HOME on a clean clone passed on commit 53d67e9 in
34 min 52 s. A rehearsal on commit a7beeca had failed the floorplan check on
the starting utilization (64.7% against 62.0 +/- 2.0), whose target now
follows the fixed outline, and one on commit 6e4020f had found the constraint
gap above.

Release 1.2's open ``tool:`` row was tried again: in a clean checkout of
commit d275f6b, ``make eco`` rebuilt release 1.1 and the change (21 min),
and ``signoff run signoff/xru-eco1.toml --only equiv`` left
``u_merge.hash_q[27]`` undecided again (signoff 1.6d, 324 s).

Not run
-------

* ``--release``: nothing here asks for a release, and the sign-off's record
  is written for a later one.
* ``make signoff`` as one make: its parts ran as listed above, in the same
  checkout and build.
* The sign-off's bench sees twelve runs. lane_gaps, sof_cuts, fill_lanes,
  fill_sizes, scrub and models run in ``make bench`` only.
* Mutant 96 has no test and no proof that it changes no output.
* The margins that shrank from release 1.1 (README, "Targets and results")
  were not traced to their cause beyond the reports.

