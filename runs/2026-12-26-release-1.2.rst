Release 1.2 run (2026-12-26)
============================

Release 1.2 is release 1.1 with metal-only change 1 (a seed write while
status bit 1 reads 1 is refused and counted, and a revision register reads 1
at 0x0007), made on release 1.1's spare cells in the metal layers alone. This
record gives the run that built its layout from a clean checkout, the whole
sign-off of that layout, the layout analyses of our own and the hand-off
views. The sign-off ended SIGNOFF OPEN, not PASS: every check passed but
``equiv``, which leaves one register undecided and stands open on a
``tool:`` row of ``signoff/pending``. ``--release`` fails on an open item,
so **release 1.2 is not released**. How the change was made is in run record
"Metal-only change 1".

.. image:: img/2026-12-26-release-1.2.png
   :width: 480

The picture is the changed layout (``make image`` on the stage's DEF, which
equals the release run's byte for byte).

How the run was made
--------------------

The checkout was a fresh clone of commit c92634c, placed so that ``signoff
lock`` finds the locked limits, with ``build`` a link to an empty folder.
Flow threads were 8 on CPUs 7 to 14, as CI builds.

#. ``make eco`` (09:52 to 10:18 UTC) rebuilt release 1.1's database from
   synthesis to GDS, synthesized the patched copy, generated the patch,
   made the metal-only stage and checked its logic. The rebuilt database's
   SHA-256 is release 1.1's (78d5f9ac...), and the changed layout's
   database, netlist and patch equal those of the working build in which
   the change was developed.
#. ``make eco-signoff SIGNOFF_FLAGS=--record`` (10:18 to 13:26 UTC)
   ran the whole sign-off of ``signoff/xru-eco1.toml`` (2 h 4 min), which
   ended SIGNOFF OPEN with 28 checks passed and ``equiv`` open, and wrote
   its figures to ``runs/signoff.csv`` (commit 7048f82). The layout
   analyses of our own followed in the same make: cell, Gray, clock and port
   reports, equivalence, scan shift and four-state reset checks, the SDF
   runs at SS, TT and FF, the power report and the timing view.
#. ``make eco-handoff`` (12:31 to 12:34 UTC, CPUs 0 to 6) built and checked
   the hand-off views of the changed layout.
#. A first ``signoff run signoff/xru-eco1.toml --release`` in the same
   checkout (12:58 UTC), started while the record make's port report ran,
   was killed by the kernel's out-of-memory killer 13 minutes in; an
   analysis of release 1.1's clock tree had been started beside them in the
   working checkout. It also emptied the sign-off folder, whose power files
   the record make's power report reads (below).
#. ``signoff run signoff/xru-eco1.toml --release`` again (13:18 UTC), with
   the record of step 2 committed and pulled (commit 7048f82), 13:18 to
   15:14 UTC: SIGNOFF FAIL, 29 checks passed and ``equiv`` failed, the one
   open item, which the release bars do not admit ("Release run" below).

Layout
------

======================  ==================================================================
File                    SHA-256
======================  ==================================================================
``6_final.odb``         efd0433dd0d638871042c9afcd238d273882206a19dbe7c65926dbcd9e8bcc0e
``6_final.v``           45c98bd67424344b9183 (first 20 hex digits)
``6_final.gds``         b410dc39e9eacdbafbf705d0991c9fcb5380e75bde69c277990517d685cc2562
======================  ==================================================================

The GDS differs from the working build's in its header's date only; the
database, netlist and DEF are equal.

Sign-off of the record run
--------------------------

``signoff run signoff/xru-eco1.toml --record``, configuration of commit
c92634c. Notes are left out:

.. code-block:: text

   signoff 1.6d: xru-eco1 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 183 s
   PASS  size         2 of 2 items passed, 205 s
   PASS  design       14 of 14 items passed, 216 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  structure    7 of 7 items passed, 258 s
   PASS  grid         7 of 7 items passed, 299 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 734 s
   PASS  crossings    5 of 5 items passed, 854 s
   PASS  frozen       12 of 12 items passed, 1183 s
   OPEN  equiv        5 of 6 items passed, 1279 s
           error registers: 1 of 26498 registers' next states are undecided: u_merge.hash_q[27] [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  lvs          7 of 7 items passed, 1729 s
   PASS  macros       15 of 15 items passed, 1732 s
   PASS  electrical   13 of 13 items passed, 2079 s
   PASS  parasitics   3 of 3 items passed, 2091 s
   PASS  slack        36 of 36 items passed, 2108 s
   PASS  corners      11 of 11 items passed, 2113 s
   PASS  power        7 of 7 items passed, 2422 s
   PASS  ir           2 of 2 items passed, 2842 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  rtl          7 of 7 items passed, 3084 s
   PASS  routing      6 of 6 items passed, 3238 s
   PASS  exceptions   3 of 3 items passed, 7451 s
   PASS  constrained  19 of 19 items passed, 7452 s
   PASS  clocks       22 of 22 items passed, 7453 s
   PASS  sdc          26 of 26 items passed, 7454 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xru-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report: setup +42.3 ps (func, SS) and hold +5.1 ps
(shift, FF; +7.7 ps in func at FF); every slack of both modes at SS, TT and
FF met. Goals: cells added, removed and moved 0 each (at most 0), die
86,253 um2 (at most 86,300), line rate 100%. Frozen: base layers, placement,
clock tree (two changes, the two spare flip-flops' clock pins, which
``frozen.except`` admits), pins, pin order, outline, ports and the layers
M8, M9, V7 and V8 unchanged; 0 cells resized, 273 nets rerouted. Worst slew
316.2 ps of 320 at SS on ``spare_02_01_oai21_0/A1``, worst capacitance 17.6
of 23.0 fF; clock sink slew 37.7 ps at TT; static IR drop 1.52% on VDD and
1.45% on VSS; power 293.1 mW on the workload run; mutants 27 of 30 (90%) and
16 of 20 control (80%); coverage 99.0% of lines and 97.7% of branches; no
DRC or router violation; LVS passed.

``equiv`` leaves ``u_merge.hash_q[27]`` undecided at its fixed search limit,
as in every run on this change, signoff 1.6d included (tried again on the
working build at 09:52 UTC, 494 s). The register's logic is release 1.1's in
the layout, and the patched RTL's synthesis built it anew (124 gates against
126). The row ``xru-eco1:equiv:registers`` in ``signoff/pending`` starts with
``tool:``, and the team's equivalence checker on the changed layout's netlist
against the patched RTL stands in: EQUIVALENT in 44 s in this run.

Layers changed
--------------

The configuration keeps M8, M9, V7 and V8. To give the changed layers from
the check's output, ``signoff run --only frozen`` ran on the same layout
with a copy of the configuration that keeps every layer (in the build
folder, not committed)::

   FAIL  frozen       12 of 25 items passed, 429 s
   layer/M1 153, M2 252, M3 260, M4 192, M5 104, M6 62, M7 24 changes
   layer/V1 153, V2 241, V3 190, V4 104, V5 62, V6 24 changes
   layer/M8, M9, V7, V8: 0 changes

The touched nets route on M2 to M4; M1 and V1 change where the new wires
reach the spare cells' pins, and M5 to M7 and V4 to V6 where the old wires
of the rewired nets, which ran up to M7, were destroyed (``VIA67 gone``).
The stage keeps every layer from M8 up as it was.

Layout analyses of our own
--------------------------

All in the record make, on the changed layout:

* Cell report: SLVT share 14.6% (limit 28%), utilization 67.7%, 1,680 spare
  cells (1.27% of logic cells, 112 clusters), every logic cell within 21.6 um
  of a cluster.
* Gray report: write and read pointer buses at most 190.7 ps with a spread
  of 65.1 ps at SS (lane 2's write pointer), 86.9 / 29.8 ps at FF; lane to
  lane D 99.3 ps at SS and 60.4 ps at FF (limit 300 ps).
* Clock report: core_clk insertion 314.0 to 360.6 ps and skew 46.6 ps at SS
  (23,448 sinks, the two used spare flip-flops among them), rx_clk0 to 3
  94.2 to 176.5 ps with skew at most 43.4 ps; the other 222 spare
  flip-flops' clock pins tied, as checked.
* Port report: ``out_*`` and ``cfg_*`` setup at SS at least +42.3 ps
  (``cfg_tdata[45]``, into the high-byte register) and hold at FF at least
  +14.0 ps (``cfg_tdata[35]``, into the low-byte register); scan ports'
  hold in shift at least +13.2 ps (``scan_in[9]`` at FF).
* Netlist checks: equivalence with the patched RTL EQUIVALENT (44 s), 16
  chains shift 26,496 flip-flops each on exactly one chain, with the two
  used spare flip-flops outside them, and the four-state reset check passed
  (500 core cycles).
* SDF runs: the alignment case gave 1 cycle at SS, TT and FF, and every
  timing-check violation lies on a first stage of a synchroniser of the
  specification's crossings (table below).
* Power report: failed in this make, since the release run of step 4 had
  emptied the sign-off folder whose drop maps it reads (``No such file or
  directory: 'build/signoff/xru-eco1/ir/VDD.voltage.csv'``). ``make eco-power-report`` then ran on the release run's folder (step
  5) once that run's power and IR checks had written it (14:05 UTC) and
  passed: worst static drop 10.63 mV (1.52%) on VDD and 10.14 mV (1.45%) on
  VSS against 3%; power by unit 195.5 mW of cells, ``u_config`` 1.35 mW
  (the drop maps are in the build folder, not committed).
* Timing view (``make eco-timing``, with the timer settings of commit
  67b682f, pulled into the checkout before this step): every mode's and
  corner's worst setup and hold within 0.5 ps of the sign-off's (table
  below).

The timing view against the sign-off's figures of the record run:

======  ======  =====  ================  ================  ==========
Mode    Corner  Check  Sign-off (ps)     View (ps)         Difference
======  ======  =====  ================  ================  ==========
func    SS      setup  42.30             41.96             -0.34
func    SS      hold   23.47             23.48             +0.01
func    TT      setup  148.58            148.09            -0.49
func    TT      hold   14.29             14.30             +0.01
func    FF      setup  184.08            183.74            -0.34
func    FF      hold   7.68              7.66              -0.02
shift   SS      setup  244.22            244.14            -0.08
shift   SS      hold   25.40             25.42             +0.02
shift   TT      setup  416.95            416.76            -0.19
shift   TT      hold   16.56             16.56             0.00
shift   FF      setup  511.06            511.04            -0.02
shift   FF      hold   5.15              5.17              +0.02
======  ======  =====  ================  ================  ==========

Timing checks of the SDF runs, release 1.2 against release 1.1 (report
lines, distinct events in parentheses):

============================  ===========  ===========  ===========  ===========  ===========  ===========
Synchroniser                  1.1 SS       1.2 SS       1.1 TT       1.2 TT       1.1 FF       1.2 FF
============================  ===========  ===========  ===========  ===========  ===========  ===========
``u_lane0.u_rd_gray_sync``    4 (2)        4 (2)        0            0            0            0
``u_lane0.u_rst_req_sync``    2 (1)        2 (1)        0            0            0            0
``u_lane1.u_rd_gray_sync``    0            0            2 (1)        2 (1)        0            0
``u_lane1.u_rst_ack_sync``    2 (1)        2 (1)        0            0            0            0
``u_lane1.u_wr_gray_sync``    1 (1)        1 (1)        0            0            0            0
``u_lane2.u_wr_gray_sync``    4 (2)        3 (2)        2 (1)        2 (1)        0            0
``u_lane3.u_rd_gray_sync``    2 (1)        4 (2)        2 (1)        2 (1)        1 (1)        1 (1)
``u_lane3.u_rst_req_sync``    2 (1)        2 (1)        0            0            0            0
Total                         17 (9)       18 (10)      6 (3)        6 (3)        1 (1)        1 (1)
============================  ===========  ===========  ===========  ===========  ===========  ===========

The lanes' recovered clocks run free against ``core_clk`` in the case, so
which edges meet inside a setup window changes with the netlist's delays;
the difference at SS (one more event on ``u_lane3.u_rd_gray_sync``, one
report line fewer on ``u_lane2.u_wr_gray_sync``) was not traced further.

Hand-off views
--------------

``make eco-handoff`` passed: the LEF, both Liberty views and both netlists
hold the same 36 ports (945 bits); the models' setup, hold and clock to
output arcs of 13 sampled ports agree with the block's own timing within
0.91 ps at SS and FF (limit 2 ps); every raw reset's budget passes. The
manifest gives each file's SHA-256 (``xru.gds`` b410dc39..., ``xru_ss.lib``
5a689600..., ``xru_ff.lib`` df6c5d69..., ``xru.spef`` 8e597d0f...). The
sampled ports do not include ``cfg_tdata[35]`` or ``cfg_tdata[45]``, whose
paths the change lengthened.

Release run
-----------

``signoff run signoff/xru-eco1.toml --release`` in the same checkout and
build, with ``runs/signoff.csv`` holding the record run's figures. Record
compared 16 main figures with it and passed. The check lines, notes left
out:

.. code-block:: text

   signoff 1.6d: xru-eco1 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 171 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  bench        19 of 19 items passed, 180 s
   PASS  structure    7 of 7 items passed, 218 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  design       14 of 14 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  crossings    5 of 5 items passed, 692 s
   PASS  frozen       12 of 12 items passed, 954 s
   ERROR equiv        5 of 6 items passed, 1093 s
           error registers: 1 of 26498 registers' next states are undecided: u_merge.hash_q[27] [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  macros       15 of 15 items passed, 1229 s
   PASS  lvs          7 of 7 items passed, 1436 s
   PASS  parasitics   3 of 3 items passed, 1996 s
   PASS  electrical   13 of 13 items passed, 1996 s
   PASS  power        7 of 7 items passed, 2009 s
   PASS  slack        36 of 36 items passed, 2019 s
   PASS  corners      11 of 11 items passed, 2026 s
   PASS  ir           2 of 2 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 2554 s
   PASS  rtl          7 of 7 items passed, 2724 s
   PASS  routing      6 of 6 items passed, 2798 s
   PASS  exceptions   3 of 3 items passed, 6854 s
   PASS  clocks       22 of 22 items passed, 6856 s
   PASS  constrained  19 of 19 items passed, 6856 s
   PASS  sdc          26 of 26 items passed, 6858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL xru-eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every check but ``equiv`` passes under the release bars, the record's
figures included. ``equiv`` fails because its one open item, the ``tool:``
row, is not admitted under ``--release``. Release 1.2 is therefore not
released, and stays so until the sign-off decides that register.

Open
----

* ``equiv``: the ``tool:`` row stands, so ``--release`` cannot pass and
  release 1.2 is not released.
* ``make signoff`` from a clean checkout, which signs off release 1.1's
  layout and then the change in one make, was not run in this session: that
  is two whole sign-offs (about 4 h) and their analyses. Release 1.1's
  layout is the one released (same SHA-256), and its release run stands.
* The global route's overflow row stays for both layouts: the stage's
  incremental global route stored no congestion markers, so release 1.1's
  count stands for release 1.2.
