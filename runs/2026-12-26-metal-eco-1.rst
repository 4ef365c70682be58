Metal-only change 1 (2026-12-26)
================================

Change 1 refuses a seed write while status bit 1 reads 1, counts it as a bad
command, and adds the revision register 0x0007. It is to be made on release
1.1's spare cells and released as 1.2. This record covers the stage as it was
built and run. Patches 1 to 7 missed setup on the bad-command counter. Patch 8
registers the seed's address compare as the beat is taken, on two spare
flip-flops, and its layout meets setup and hold in every mode and corner of
``make eco-timing`` (+38.3 ps of setup at SS before the stage's repeaters).
Its whole sign-off from a clean checkout is in run record
2026-12-26-release-1.2; release 1.2 is not released while the sign-off's
``equiv`` stays open on a ``tool:`` row.

.. image:: img/2026-12-26-metal-eco-1-patch8.png
   :width: 360

The picture is patch 8's layout (``make image`` on ``build/eco1``); the
earlier one, of patch 6, is ``img/2026-12-26-metal-eco-1.png``.

Rebuild and patches
-------------------

``make final`` in an empty build folder (8 threads, CPUs 7 to 14) rebuilt
release 1.1's database from the frozen files, and its SHA-256 is release
1.1's::

   78d5f9ac48240e01272b1363823446588aff2cbf148025c2892ba99a092a2d2b  build/flow/results/6_final.odb

The RTL patch changes only the configuration unit. The tests patch adds the
change's cases to the ``config`` run, the configuration unit test and the
reference model. On the release 1.1 RTL the ``config`` run fails with 50
errors and the unit test fails; on the patched copy all 13 runs and the unit
test pass. ``signoff run signoff/xru-eco1.toml --only
design,bench,coverage,mutants`` on the patched copy passed all four: lines
98.97%, branches 97.67%, mutants 27 of 30 and 16 of 20, with the same seven
survivors as before and none in the configuration unit. The draw holds none
of the refusal logic, so the new cases, and not the mutant figures, test it.

The synthesis of the patched copy differs from release 1.1's at 73
registers: the bad-command counter (32 bits), the seed (32), the epoch (4),
``seed_write`` and bit 0 of the four response queue entries.

Runs of the stage
-----------------

Each row is a patch from ``make eco-patch`` and its layout from ``make
eco``. The logic check compares the changed layout's netlist with the new
synthesis on 16,384 random patterns. Setup is ``make eco-timing``, the
sign-off's view with our own extraction.

======  =======================================  =====  ==========  ======================  ====================================================
Patch   Rewired nets                             Gates  Logic       Layers changed          Worst func setup at SS
======  =======================================  =====  ==========  ======================  ====================================================
1       ``write_q``, ``bad_q``, read data bit     10     pass        M5, M6, M7 (no limit)   not timed
2       as 1, gates by drivers, routed M2 to M4   10     pass        M5, M6 (neighbours)     -343.6 ps, queue bit 0 (an OAI21 100 um from it)
2b      as 2, routed M2 to M5                     10     not run      M5, M6, M7              not timed
3       deepest nets, gates by the late net       9      pass        not run                 -111.2 ps, ``idle_limit[0]`` (every write enable)
4       nets feeding only changed registers       11     pass        not run                 -415.0 ps, ``seed[25]`` (reset net in the enable)
5       as 4, late high-fanout nets last          11     pass        not run                 -171.0 ps, ``counter[636]``
6       as 5, at the leaves of buffer trees       13     pass        M7 (M5, M6 not held)    -133.2 ps, ``counter[634]``
7       as 6, each function mapped alone          21     pass        not run                 -166.9 ps, ``counter[623]`` (from ``scrub_busy``)
8       as 6, the address compare registered      58     pass        M7 (as 6)               +38.3 ps, ``counter[634]`` (from ``seed_write``)
======  =======================================  =====  ==========  ======================  ====================================================

Patch 1's first version read 1 at address 0x0047: the patterns had never
set address bit 6 beside a 7 in the low bits, so the decode's support missed
that bit. The logic check of the layout found it with patterns of another
seed (``u_config.queue[0]`` wrong in 1 of 16,384). The patterns now set one
bit of 4 to 19 beside a small number in a quarter of them.

Patch 2 put the read data's OAI21 at the centre of all its nets, 100 um from
the AO221 that drives the read data, which then drove the long wire (201 ps,
418 ps slew). Gates on a rewired net stood by that net's driver and
sinks in patches 3 to 7. Patch 3 took ``write_q`` as the rewired net, so every register write
enable waited for the decode of address 1 (701 ps). Patch 4 kept the new
functions to nets that feed only changed registers, and its seed enable read
the core reset's net, which arrives at the end of a tree of thousands of
sinks. Patch 5 read a reset net with a smaller tree instead, and its worst
path was the counter enable behind ``bad_q``'s tree of five inverters
(380 ps). Patch 6 takes the new enable at the tree's leaves::

   spare_02_02_nand2_0/Y (NAND2x1_ASAP7_75t_L)   824.2 ^   decode of address 1 at 673.8
   spare_04_02_oai21_0/Y (OAI21x1_ASAP7_75t_L)   859.9 v
   ...                                           1324.1     data arrival, patch 5
   u_config.counter[636]$_DFFE_PP_/D            -171.0      slack (VIOLATED), patch 5

Patch 7 mapped each new function on its own, so that no x1 gate drives the
enable of all 32 counter bits. Each copy of the refusal then read
``scrub_busy``, whose register stands in the context unit 100 um west of the
counter, and the worst path moved there, so patch 6 is the committed one.

The miss of patches 1 to 7 is the same-cycle count itself. The refusal was
decided from the decode of address 1, which arrives at 674 ps of the 909 ps
period, and x1 spare gates then had to drive the enable of the 32 counter
bits. Counting the refusal a cycle later would have moved a malformed beat's
count too, or lost one of two counts in one cycle (the design review's case
E4).

Patch 8: the address compare at the beat
----------------------------------------

The RTL patch now compares the beat's address with the seed's as the beat is
taken, a byte at a time, into two registers beside ``address_q``
(``address_low_seed_q`` and ``address_high_seed_q``), and the seed request is
``write_q`` and both of them. The behaviour is that of the earlier patch in
every cycle, so the tests patch is unchanged; the configuration unit test
passed on the new copy. The decode of address 1 then leaves the counter's
path, which starts at registers.

The generator and the stage gained what the two registers need, each step
judged by ``make eco-timing`` on its layout (worst func setup at SS):

======  ============================================================  ====================================================
Step    Change                                                        Worst func setup at SS
======  ============================================================  ====================================================
8a      one register for the 16-bit compare; nearest spares (40 um)   stopped: no NOR2 within 40 um for the compare
8b      as 8a, reach 60 um                                            -194.9 ps, ``cfg_tdata[40]`` to the register
8c      the compare grouped as synthesized (kept wires)               -73.9 ps, ``write_q`` to ``counter[634]``
8d      two registers of one byte each                                -195.1 ps, the new register to ``counter[634]``
8e      places by the pull of all nets, then moves and swaps that     -134.6 ps, the new register to ``counter[634]``
        shorten the wire; AOI/OAI stand in for NOR2/NAND2
8f      each function mapped alone                                    -25.3 ps, ``write_q`` to ``counter[634]``
8g      a spare buffer for each register output read by several      -10.4 ps, ``write_q`` to ``counter[634]``
        functions
8       a buffer whose loads stand over 60 um apart gets a clone     +38.3 ps, ``seed_write`` to ``counter[634]``
======  ============================================================  ====================================================

The address pins of the beat stand on the west edge in three groups (bits 32
to 36 at y = 12 um, 37 to 39 at 36 to 40 um, 40 to 47 at 89 to 90 um), and
each cluster holds one NOR2 and one NAND2, so the 16-bit compare in one place
ran out of those kinds within 40 um (8a) and, at 60 um, spread over the west
half (8b, 138 ps on one NOR2 70 um from its input). Kept as synthesized, the
compare took six levels for a byte where the mapping alone gives three (8c).
One byte a register puts each compare beside its pins. The nearest free spare
for each gate then sent the counter's path back and forth between the columns
at x = 46 and 108 um (8d). A gate's place is now the mean of its nets'
centres, settled over 100 rounds, and a gate then moves to another free spare,
or swaps with a gate of its kind, while that shortens the half perimeters of
its nets; a pair-input AOI21 or AOI22 stands in for a NOR2, and an OAI21 or
OAI22 for a NAND2 (11 of the 58 cells). Mapped together, the counter's enable
and the seed's shared gates, and the shared gates stood between the two, 100
um apart (8e). Mapped alone, each stands by its own loads, but the registers
that all of them read (``write_q``, ``scrub_busy``, ``seed_write``,
``bad_q``) then drove up to eight new pins from an x1 output (552 ps of slew
on ``write_q``, 8f). A spare buffer on each such output (8g) still drove both
ends of the die (47.6 fF); the stage now clones a buffer whose loads stand
over 60 um apart, and the clone serves the eastern half. Patch 8's worst
path at SS::

   u_config.seed_write$_SDFF_PP0_ -> u_config.counter[634]$_DFFE_PP_   +38.27 ps

``make eco-timing`` on patch 8, the sign-off's view with our own extraction:

======  ======  =====  =========  ==================================================================
Mode    Corner  Check  Slack ps   Path
======  ======  =====  =========  ==================================================================
func    SS      setup  38.27      ``u_config.seed_write`` to ``u_config.counter[634]``
func    SS      hold   23.48      ``rx1_data[84]`` to ``u_lane1.u_rx.in_data_q[84]``
func    TT      setup  141.51     ``u_record.beat_valid[0]`` to ``out_tdata[158]``
func    TT      hold   14.30      as SS
func    FF      setup  181.72     ``out_tready`` to ``u_record.free_count[1]``
func    FF      hold   7.66       as SS
shift   SS      setup  244.13     ``core_rst_n`` to ``u_core_rst_sync.sync_q1``
shift   SS      hold   25.42      ``u_payload.g_lane[0].u_writer.queue_head[1]`` to ``queue[74]``
shift   TT      setup  416.76     as SS
shift   TT      hold   13.42      ``cfg_tdata[35]`` to ``spare_00_00_flop_0``
shift   FF      setup  511.03     as SS
shift   FF      hold   2.80       ``cfg_tdata[35]`` to ``spare_00_00_flop_0``
======  ======  =====  =========  ==================================================================

Shift-mode hold at FF shrank from 7.87 to 2.80 ps on the new low-byte
register, whose input comes from a port pin through one input buffer and
three spare gates, with no hold buffer. It is positive; no spare BUF was
added for it.

Patch 8 uses 58 spare cells: 54 gates and 2 flip-flops of the patch and 2
buffer clones of the stage (10 INV, 8 BUF, 9 NAND2 and 4 stand-ins, 7 NOR2
and 7 stand-ins, 6 AOI21, 5 OAI21, 2 SDFH), of 1,456 spare gates and
flip-flops (1,680 cells with the tie cells), so 1,398 are left. The touched
nets, 110 with the tie nets and two ``core_clk`` leaves, reroute on M2 to M4
with no router violation. ``make eco`` (the logic check) passes: 26,927
endpoints on 16,384 patterns, 75 of them changed by the RTL patch, the two
spares compared as the new registers, no cell added, removed or resized.

Checks of the stage
-------------------

``make eco-bad`` failed both bad inputs as it must, on patch 5::

   metal_eco: no free spare NAND2x1_ASAP7_75t_L within 2.0 um of eco1_g0 (nearest 11.2 um)
   check-patch: FAIL 69 endpoints differ from the new synthesis: u_config.counter[608]$_DFFE_PP_/D, ...

and on patch 8::

   metal_eco: no free spare OAI21x1_ASAP7_75t_L within 2.0 um of eco1_g25 (nearest 3.6 um)
   check-patch: FAIL 36 endpoints differ from the new synthesis: u_config.epoch[0]$_DFFE_PP_/D, ...

The frozen check (``signoff run signoff/xru-eco1.toml --only frozen``) on
patch 2's layout passed base layers, placement, clock tree, pins, pin order,
outline, ports and the unchanged layers M7 to M9 and V6 to V8, 13 of 17
items with the layer list of patch 1. The router moved a few neighbours
(``_025368_``, ``_040909_``, ``net29464``) onto M5 and M6, so those layers
changed although the touched nets route on M2 to M4. On patch 6's layout
it passed 11 of 13 items: M7 and V6 changed, where two touched nets
(``_098658_`` and ``net15469``) lost their old M7 vias when their wires were
rerouted on M2 to M4. The configuration now holds M8, M9, V7 and V8, which
that run found unchanged.

On patch 8's layout the frozen check passed all 12 items in 446 s, with the
note that ``frozen.except`` allows the two changes of the clock tree (the
spare flip-flops' clock pins, from their tie cells to ``clkbuf_leaf_9`` and
``clkbuf_leaf_35`` of ``core_clk``): cells added, removed, resized and moved
0, nets rerouted 273. ``signoff run signoff/xru-eco1.toml --only
lock,design,bench,mutants`` (``make eco-signoff-ci``) passed all four on the
patched copy with patch 8's RTL: mutants 90% (27 of 30) and 80% of the
control logic (16 of 20). Coverage on that RTL passed in the whole sign-off below (3 of 3 items).

The whole sign-off of the change started once, with ``--record``, on patch
2, and was stopped after the lock check when the timing view read -343.6 ps.

Whole sign-off of patch 8
-------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` ran on patch 8's first layout
(before the repeaters below) in the main checkout, with the build of this
session: ``signoff run signoff/xru-eco1.toml --record`` took 1 h 56 min and
ended ``SIGNOFF FAIL``: 25 checks passed, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge, and four failed::

   ERROR power        0 of 1 items passed    power.workload is plusargs, or one of the bench's runs: test=workload,case_root=cases, ...
   ERROR ir           0 of 1 items passed    (the same)
   ERROR equiv        5 of 6 items passed    1 of 26498 registers' next states are undecided: u_merge.hash_q[27]
   FAIL  electrical   9 of 13 items passed   slew/func/SS: 7 pins over; worst spare_05_02_nand2_0/B 0.5214 ns (at most 0.32)

Among the passes: slack 36 of 36 (setup 39.1 ps, hold 3.0 ps, the figures
that ``--record`` wrote to ``runs/signoff.csv``), frozen 12 of 12, gatesim 24
of 24, rtl 7 of 7, lvs, drc, routing, crossings, clocks, sdc, constrained,
mutants and coverage. The own analyses that ``make eco-signoff`` runs after
the command were stopped at the first of them, since the layout was to
change. Causes and changes:

- ``power`` and ``ir``: the bench's runs of the patched copy carry
  ``case_root``, so their names are ``test=workload,case_root=cases``, and the
  shared configuration's ``workload = "test=workload"`` named none of them.
  ``[power]`` moved from ``signoff/xru-common.toml`` into each configuration,
  with the run's own name in ``signoff/xru-eco1.toml``.
- ``electrical``: two long nets from weak drivers. The read data function's
  NAND2 read ``net27046``, which a routed HB1xp67 drives, 78 um away (521 ps
  of slew at SS on that net's four old loads and the new pin), and an AOI21
  of the counter's enable drove 73 um (346 ps). The stage now gives a net a
  repeater, a spare BUF by its driver for the new gates over 50 um away, when
  the driver is a gate of the patch other than a BUF or a routed cell below
  x2 drive or a delay cell. Patch 8's layout took five (``net27046``,
  ``eco1_n4``, ``eco1_n8``, ``eco1_n11`` and ``eco1_q1``); the patch itself is
  unchanged.
- ``equiv``: ``u_merge.hash_q[27]`` is the one register whose next state the
  proof left open. Its logic is release 1.1's in the layout, and the patched
  RTL's synthesis built it anew; ``abc.rest.aig``, the part that the check left
  undecided (434 AND nodes, 29 levels), is proved equal by ``yosys-abc -c
  '&r abc.rest.aig; &put; orpos; iprove -C 2000000'`` (UNSATISFIABLE in
  0.24 s), and ``&fraig -x -C 500000`` reduces it to no node, where the
  check's own script gives up at ``-C 50000``. ``patience = 10`` left that
  limit as it was (next run), so the point stays open in ``signoff/pending``
  as a ``tool:`` row (``xru-eco1:equiv:registers``). ``make eco-netcheck``
  stands in: the team's equivalence checker reads the changed layout's
  netlist EQUIVALENT to the patched RTL in 44 s.

The layout with the repeaters (the patch file is the same) was made again by
``make eco`` in the main build, and its DEF equals that of a trial build in
another folder. ``signoff run signoff/xru-eco1.toml --only
equiv,power,ir,electrical,frozen,slack`` on it::

   PASS  frozen       12 of 12 items passed
   ERROR equiv        5 of 6 items passed    (u_merge.hash_q[27] undecided, as before)
   PASS  power        7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed

Its figures: setup slack 42.3 ps (func, SS), hold slack 5.1 ps (shift, FF),
power 293.1 mW, static IR drop 1.52%. The configuration's own targets
(cells added, removed and moved, at most 0 each) were met in the whole run
before, and frozen gives 0, 0, 0 and 0 resized here, with 273 nets rerouted.

``make eco-timing`` on it:

======  ======  =====  =========  ==================================================================
Mode    Corner  Check  Slack ps   Path
======  ======  =====  =========  ==================================================================
func    SS      setup  38.53      ``cfg_tdata[45]`` to ``spare_01_03_flop_1`` (the high-byte register)
func    SS      hold   23.48      ``rx1_data[84]`` to ``u_lane1.u_rx.in_data_q[84]``
func    TT      setup  145.41     ``out_tready`` to ``u_record.free_count[1]``
func    TT      hold   14.30      as SS
func    FF      setup  181.68     as TT
func    FF      hold   7.66       as SS
shift   SS      setup  244.14     ``core_rst_n`` to ``u_core_rst_sync.sync_q1``
shift   SS      hold   25.42      ``u_payload.g_lane[0].u_writer.queue_head[1]`` to ``queue[74]``
shift   TT      setup  416.76     as SS
shift   TT      hold   16.56      ``u_payload.u_alloc.free_map[293]`` to ``free_map[300]``
shift   FF      setup  511.04     as SS
shift   FF      hold   4.93       ``cfg_tdata[35]`` to ``spare_00_00_flop_0`` (the low-byte register)
======  ======  =====  =========  ==================================================================

The worst slew at SS in func is 316.3 ps of the 320 ps limit, at
``spare_02_01_oai21_0/A1`` on ``write_q``'s buffer, which drives the western
half of its loads from beside ``write_q``; it was not given a repeater, since
the rule leaves a BUF's net alone. The layout uses 63 spare cells: the 56
of the patch, 2 buffer clones and 5 repeaters, so 1,393 of the 1,456 spare
gates and flip-flops are left. The touched nets reroute with no router
violation, and ``make eco`` passes.

``make eco-netcheck`` on it: equivalence EQUIVALENT (44 s), the 16 chains
shift through 26,496 flip-flops as in release 1.1 with the two used spare
flip-flops outside them, and the four-state reset check passes. The chain
trace now takes the stage's ``spares_used.txt`` and lets the spare
flip-flops listed there take a clock from ``core_clk``'s tree, SE and SI
still tied; ``make eco-bad-used-spare`` shows it failing on release 1.1's
netlist, where those flip-flops are still tied (``used spare flop
spare_00_00_flop_0/CLK comes from spare_00_00_tielo_1/L, not core_clk's
tree``). ``make eco-own-checks`` (cell, Gray,
clock and port reports) passed on it: the clock report counts the two used
spare flip-flops as ``core_clk`` sinks and the other 222 spare flip-flop
clock pins as tied.

The whole sign-off of this layout in one run, from a clean checkout, its
SDF runs, the power report of our own and the hand-off views are in run
record 2026-12-26-release-1.2.


Flow timing against the sign-off
--------------------------------

The flow's hold repair on the routed design read +10.0 ps on release 1.1,
where the sign-off reads +7.7 ps (func, ``rx1_data[84]`` at FF) and +7.9 ps
(shift, ``out_tready``). The repair script reads its constraints before any
SPEF, so the port budgets chose their reference pins on an unextracted
clock tree (lane 1's input at 81.2 ps at FF, where the sign-off takes a pin
at 79.2 ps). With the SPEF read first, the same script read 7.90 ps. One
session for all corners also shares one reference pin across them. The
derate (5% in both) and reading the SPEF once or once a corner changed
nothing. The script is frozen with release 1.1, so ``make flow-timing`` and
``make eco-timing`` now time a database one corner a session, parasitics
first.

That left func TT setup 3.5 ps under the sign-off's on release 1.1, on
``out_tready`` to ``u_record.free_count[1]`` in both. Path by path, every
stage agreed within 0.1 ps but an OA331x1 (``_142271_``, 31.0 ps in the view,
28.3 ps in the sign-off) and the port's reference pin (0.6 ps).
``report_dcalc`` on that arc showed the router's timer adding 2.55 ps for
inputs of the gate that switch together (one net drives several of its
pins), which the sign-off's timer does not count. The views now source the
tools' timer settings first (``tools/timing_view.tcl``), which turn that off.
On release 1.1, against the sign-off's figures (``make flow-timing``, run of
2026-12-26 on the release 1.1 database, SHA-256 78d5f9ac...):

======  ======  =====  ================  ================  ==========
Mode    Corner  Check  Sign-off (ps)     View (ps)         Difference
======  ======  =====  ================  ================  ==========
func    SS      setup  46.85             46.64             -0.21
func    SS      hold   23.47             23.48             +0.01
func    TT      setup  149.00            148.20            -0.80
func    TT      hold   14.29             14.30             +0.01
func    FF      setup  183.56            183.83            +0.27
func    FF      hold   7.68              7.66              -0.02
shift   SS      setup  244.23            244.14            -0.09
shift   SS      hold   25.40             25.42             +0.02
shift   TT      setup  416.95            416.76            -0.19
shift   TT      hold   16.56             16.56             0.00
shift   FF      setup  511.06            511.04            -0.02
shift   FF      hold   7.89              7.92              +0.03
======  ======  =====  ================  ================  ==========

Every figure now agrees within 0.8 ps. Before the setting, func TT setup
read 145.52 ps (-3.48) and func FF setup 181.68 ps (-1.88); the rest were as
above within 0.1 ps. On the changed layout, where the same path reads
148.09 ps in the view and 148.6 ps in the sign-off (the whole run on patch
8's first layout, whose repeaters are not on this path), what remains is the
port's reference pin: the view takes ``u_payload.bank_wdata_q[1934]``'s clock
(252.9 ps), the sign-off ``u_payload.bank_out[781]``'s (252.3 ps); on release
1.1 the pins were not compared. ``make signoff-view-bad`` (the TT SPEF
missing) stops the view as it must, and ``make flow-timing
TIMING_VIEW_SETUP=build/missing.tcl`` stops it before any session
(``signoff-view: the timer settings TIMING_VIEW_SETUP (build/missing.tcl) are
missing``).

Timing checks of the SDF runs
-----------------------------

The alignment runs now place every timing-check violation and fail on any
that is not on the first stage of a synchroniser of the specification's
crossings. Read from release 1.1's SDF runs, all are setup checks on first
stages (report lines, with distinct events in parentheses; the two setup
checks of SDFHx1 can both report one edge):

============================  ========  ======  ======
Synchroniser                  SS        TT      FF
============================  ========  ======  ======
``u_lane0.u_rd_gray_sync``    4 (2)     0       0
``u_lane0.u_rst_req_sync``    2 (1)     0       0
``u_lane1.u_rd_gray_sync``    0         2 (1)   0
``u_lane1.u_rst_ack_sync``    2 (1)     0       0
``u_lane1.u_wr_gray_sync``    1 (1)     0       0
``u_lane2.u_wr_gray_sync``    4 (2)     2 (1)   0
``u_lane3.u_rd_gray_sync``    2 (1)     2 (1)   1 (1)
``u_lane3.u_rst_req_sync``    2 (1)     0       0
Total                         17 (9)    6 (3)   1 (1)
============================  ========  ======  ======

``make sdf-align-violations-bad`` fails on a second-stage violation, a
short report and a netlist without a listed synchroniser. The changed
layout's counts (18, 6 and 1 at SS, TT and FF, all on first stages) are in
run record 2026-12-26-release-1.2.
