Metal-only change 1 (2026-12-26)
================================

Change 1 refuses a seed write while status bit 1 reads 1, counts it as a bad
command, and adds the revision register 0x0007. It is to be made on release
1.1's spare cells and released as 1.2. This record covers the stage as it was
built and run. Release 1.2 is not made: the changed layout misses setup on the
bad-command counter, and its whole sign-off has not run.

.. image:: img/2026-12-26-metal-eco-1.png
   :width: 360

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
======  =======================================  =====  ==========  ======================  ====================================================

Patch 1's first version read 1 at address 0x0047: the patterns had never
set address bit 6 beside a 7 in the low bits, so the decode's support missed
that bit. The logic check of the layout found it with patterns of another
seed (``u_config.queue[0]`` wrong in 1 of 16,384). The patterns now set one
bit of 4 to 19 beside a small number in a quarter of them.

Patch 2 put the read data's OAI21 at the centre of all its nets, 100 um from
the AO221 that drives the read data, which then drove the long wire (201 ps,
418 ps slew). Gates on a rewired net now stand by that net's driver and
sinks. Patch 3 took ``write_q`` as the rewired net, so every register write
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

The remaining miss is the same-cycle count itself. The refusal is decided
from the decode of address 1, which arrives at 674 ps of the 909 ps period,
and x1 spare gates must then drive the enable of the 32 counter bits.
Counting the refusal one cycle later from a spare flop would take it off the
path, but a malformed beat in the next cycle would then be counted in the
same cycle and one count lost (the design review's case E4), so both counts
must move: two spare flops on a ``core_clk`` leaf, a changed RTL patch and a
clock tree check that admits the added sinks. That was not tried.

Checks of the stage
-------------------

``make eco-bad`` failed both bad inputs as it must, on patch 5::

   metal_eco: no free spare NAND2x1_ASAP7_75t_L within 2.0 um of eco1_g0 (nearest 11.2 um)
   check-patch: FAIL 69 endpoints differ from the new synthesis: u_config.counter[608]$_DFFE_PP_/D, ...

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

The whole sign-off of the change started once, with ``--record``, on patch
2, and was stopped after the lock check when the timing view read -343.6 ps.
No sign-off figure of the change exists yet, and ``eco1_setup`` in
``signoff/pending`` carries the miss.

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
first. On release 1.1, against the sign-off's figures:

======  ======  =====  ================  ================  ==========
Mode    Corner  Check  Sign-off (ps)     View (ps)         Difference
======  ======  =====  ================  ================  ==========
func    SS      setup  46.85             46.15             -0.70
func    SS      hold   23.47             23.48             +0.01
func    TT      setup  149.00            145.52            -3.48
func    TT      hold   14.29             14.30             +0.01
func    FF      setup  183.56            181.68            -1.88
func    FF      hold   7.68              7.66              -0.02
shift   SS      setup  244.23            244.14            -0.09
shift   SS      hold   25.40             25.42             +0.02
shift   TT      setup  416.95            416.76            -0.19
shift   TT      hold   16.56             16.56             0.00
shift   FF      setup  511.06            511.04            -0.02
shift   FF      hold   7.89              7.87              -0.02
======  ======  =====  ================  ================  ==========

Every figure agrees within 2 ps but func TT setup, where both report
``out_tready`` to ``u_record.free_count[1]`` and the view reads 3.5 ps
less. That was not traced. ``make signoff-view-bad`` (the TT SPEF missing)
stops the view as it must.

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
short report and a netlist without a listed synchroniser. The SDF runs of
the changed layout were not made.
