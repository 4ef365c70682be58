Second full pass: rule changes, power grid and routed hold
=========================================================

This pass took the RTL with the protocol models' rule changes (tracker key
with the Exchange Context bit, first-frame restart, idle takeover) and the
record builder's known outputs after reset through the flow to GDS twice. The
first layout (commit 8c7eb07) went through most of a whole sign-off run,
which showed what was still missing. The second (commit b9eb2c4, 8 flow
threads, as CI runs it) went through the whole sign-off run recorded here
with ``signoff run signoff/xru.toml -j 8 --record``. It is not signed off.

.. image:: img/2026-12-24-second-full-pass.png
   :width: 480

Causes and fixes
----------------

IR drop. The last pass read 5.13% on VDD at the lane 2 register files. A
register file draws about 5 mW (its Liberty power plus the specification's
0.8 mW) through a 6 by 17 um outline, and its M4 bars reached the core grid
only through thin M5 straps up to the two core M6 straps that cross it. The
register files now have their own M5, M6 and M7 straps joined to the core's
M8. The grid check also warned that the row above the bank stacks had no via
up for 40 um and more, because the macro grids' 2 um halo cut the core's M5
there. With a 1 um halo the warning went. A pdngen run on the last floorplan
with only the macros' power gave 5.75% before and 1.70% after.

Route-stage timing. The flow's own route report had read the extraction
without SPEF, so it timed no wires: +86 ps setup and -82 ps hold on the first
layout of the new RTL. Reading the extraction back as SPEF gave +5.5 ps and
+4.6 ps there. A scripted stage after detailed routing now repairs hold on
the extracted design when it is negative, legalises the new cells and routes
only the nets that changed. On both layouts of this pass hold was already
positive, so the stage changed nothing.

Router marker. The one M4 spacing marker of the last pass sat at the lowest
pin of the upper descriptor, which abutted the lower one. Four rows between
them left it room, and the router ended with no marker.

Smaller fixes: a buffer on core_rst_n (the port met the reset synchroniser
directly), a slew cap of 60 ps for the tree builder at the clock sinks (the
output stage's leaves had 64 flops over 40 um), 60 ps more hold margin on
the scan ports in the layout's constraints, ``cfg_tlast`` listed as an
unread input with its reason, and port budgets in the sign-off configuration
for the modes that the specification leaves open (scan ports in func,
functional ports in shift), with the scan ports at 100 ps in func.

Flow figures
------------

At SS in func, from the flow's own reports, with the extraction read back as
SPEF after routing:

=================  ===============  ===============  ========
Stage              first layout     second layout    cells
=================  ===============  ===============  ========
Placed             -94.5 ps         -49.0 ps         124,916
Clock tree         +4.5 ps          +0.2 ps          129,075
Global route       -17.3 ps         +7.3 ps          130,186
Detailed route     +16.7 / +6.4     +15.2 / +5.6     130,186
=================  ===============  ===============  ========

The route row gives setup and hold. Cells are the second layout's. Global
routing ended with 2,519 and 2,624 tracks over the adjusted capacity (no edge
short of tracks), mostly in the middle channel between the bank stacks and at
the output stage, and the router cleared all of it with no marker. The placed
figure misses the -45 ps of the trial netlist's aim: its worst paths are the
payload buffer's load selection and page allocator, which placement repair
fixes by the clock tree stage.

Sign-off
--------

Whole run on the second layout (figures in ``runs/signoff.csv``):

Passed: design, bench, coverage, mutants (26 of 30 over all modules, 16 of
20 in control logic), size, placement, grid, structure, equiv, rtl,
crossings, lvs, drc, macros, electrical, parasitics, corners, power, ir,
gatesim and routing. Static IR drop, read from the run's voltage files, is
11.0 mV (1.57%) on VDD and 12.25 mV (1.75%) on VSS, against 3%. Setup passed
in both modes at SS, TT and FF, and so did hold but for one endpoint::

    FAIL  slack   fail output_hold/shift/FF: -0.02343 ns (at least 0),
                  u_lane0.u_rx.in_data_q[71]$_DFF_P_/QN to scan_out[0]; 1 of 311 endpoints miss
                  (also -15.8 ps at TT and -3.9 ps at SS)

The run ended after 145 minutes with SIGNOFF FAIL: 25 checks passed (also
sdc, constrained, exceptions and goals), slack failed on the hold miss above,
which the run's copy of the pending list did not yet hold, and clocks stayed
open on sink slew::

    OPEN  clocks  fail slew/func/TT: 61.517 ps (at most 60), u_record.beat_data[104]$_DFFE_PP_/CLK;
                  26 of 26496 pins over

The record check failed only on its stale pending row. The run wrote
``runs/signoff.csv`` (by ``--record``; committed as written): setup slack
24.1 ps, hold slack -23.4 ps, 107,220 synthesized cells, 19,773 um2 of cell
area, 294.6 mW.

Own checks on the second layout: the cell report (SLVT 12.3% against 28%), the
Gray bus report (delay 117.2 to 208.4 ps against 800, spread at most 81.6 ps
against 150, lane difference 60.1 ps against 300), the scan shift simulation
(16 chains, 26,496 flops) and the four-state check (no control output unknown
500 core cycles after reset) passed. The clock report
failed only on the output-stream registers (332.0 to 359.8 ps of insertion
against 280 ps). The equivalence check of the routed netlist against the RTL
gave no answer after 1,183 s (the equivalence checker exited 2 and related
none of the registers), where the synthesized netlist was proven equal in 35
s. A second try with the five resets named and held for 8 cycles also ended
with no answer (budget used up at 2,835 s). The cause was not found in this
pass.

Open after this pass, each in ``signoff/pending``: the shift-mode output hold
at scan_out[0], the output-stream register insertion, and the routed
netlist's equivalence. The next layout needs the lane chains' scan_out hold
margin raised to the difference between the test clock's mean and the lane
trees (about 250 ps at SS).
