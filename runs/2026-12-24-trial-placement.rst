First placement of the full RTL
===============================

This run took the first RTL of all units through synthesis, the floorplan, the scan swap and
placement at 909 ps, then tried the clock tree twice and routed globally once. It fixed the die and
showed that the RTL, not the layout, sets the clock for now. All timing below is at SS in the
functional mode with 5% OCV, on estimated parasitics, and rests on the typical-only SRAM views, so
every figure is an estimate.

.. image:: img/2026-12-24-trial-placement.png
   :width: 600

What was run
------------

The RTL was the working copy of ``rtl/files.f`` at 07:58, before any of it was committed. Its
netlist has SHA-256 ``7a49c6037fd3087c...``. The stages were ``make synth``, ``make floorplan`` and
``make place`` on the committed flow. The clock tree was then built twice from the same
``3_place.odb`` in a scratch build folder, first with the LVT tree and an early branch for the
out_* registers, then with the settings now in ``flow/config.mk``. Global routing ran on the second
tree. ``scripts/check_floorplan.py`` passed on the floorplan and placed DEFs. The picture is
``make image IMAGE_STAGE=3_place`` reduced to 16 colours.

Synthesis and die
-----------------

=============================  ==============  ==============
Synthesis                      first (07:50)   this run
=============================  ==============  ==============
Cells                          101,590         103,649
Registers                      23,808          23,820
Cell area (um2)                15,531          15,673
SLVT share of cells            8.2%            8.9%
=============================  ==============  ==============

The first synthesis fixed the die. Its cells and the 36,337 um2 of macro outlines need 83,658 um2
of core at 62%, which at 1.6 to 1 is a core of 365.85 by 228.69 um. The stack-ups then give a middle
channel of 21.3 um, a lane band of 37.3 um, a west region of 70.2 um and pin channels of 10 um. The
cell count is above the planned 85,000, though under the 110,000 that sign-off fits here. The
floorplan check read a starting utilization of 62.3% (scan flops counted at the size synthesis
gave them). The scan swap turned 23,820 flops into SDFH flops, and all 16 chains were stitched within
their domains.

Synthesis already reported the clock missed by 227 ps (FLOW-040), so it aimed at what it could
reach and left every path less tight.

Placement
---------

::

    stage 3_place
    setup_wns_ps -412.7
    setup_tns_ps -847923.5
    hold_wns_ps -4.7
    cells 124158
    cell_area_um2 18911.7

The target of -45 ps is missed by far. Nearly all failing paths start in the payload buffer's lane
writers, and most of their time is logic, not wire:

=======  ===================================================  ============================================  ======  =======  ======
Slack    Start                                                End                                           Gates   Logic    Wire
=======  ===================================================  ============================================  ======  =======  ======
-412.7   ``u_payload.g_lane[0].u_writer.queue_head[1]``       ``u_payload.g_bank[12]`` wd_in                7       209      400
-378.6   ``u_payload.g_lane[3].u_queue.head_need[2]``         ``u_payload.g_bank[0]`` ce_in                 21      700      202
-377.6   ``u_payload.g_lane[0].u_writer.queue_head[0]``       ``u_context.scrub_next[8]``                   20      544      320
-367.2   ``u_config.address_q[8]``                            ``u_config.queue[101]``                       11      316      251
-361.4   ``u_record.out_tdata[137]``                          port ``out_tdata[137]``                       1       63       327
-354.6   ``u_record.slot_valid[1]``                           ``u_payload.g_bank[13]`` addr_in              19      781      154
-335.1   ``u_payload.g_lane[3].u_queue.head_need[2]``         ``u_payload.g_lane[1].u_queue.head_need[1]``  26      784      182
-291.7   ``u_merge.now[0]``                                   ``u_merge.before_idle_q[1]``                  27      920      79
-280.5   ``u_config.offset[19]``                              ``u_merge.before_head_q[13]``                 25      916      110
=======  ===================================================  ============================================  ======  =======  ======

Times are in ps, from the failing-path list of the placed design. The buffers that repair added
make up the rest of each path.

The writer's queue head selects one of four 138-bit entries, its page and group decisions follow,
and the group bus in ``xru_payload`` then picks among four lanes and the metadata slots before it
drives the address, enables and data of four banks each, all in one cycle. Those banks stand
across 250 um of the die, so the bus also carries 200 to 400 ps of wire. The queues' head_need and
head_wait decisions and the record builder's slot logic hang on the same head in the same cycle.
The merge's release compare (``before_idle_q``, ``before_head_q``) reaches 25 to 27 gates from
``now`` and the lane offsets. These need a register stage in the RTL: the group write bus should be
registered in ``xru_payload`` ahead of the banks, and the writer's head decisions taken from
registered state. Layout settings can't recover 600 to 900 ps of logic in a 909 ps cycle.

Two paths are the layout's. The out_* registers were pulled west by their fan-in and reach their
pins through 330 ps of wire and buffers, against a 500 ps output budget; the east strip should hold
them. The config queue is a wide fan-out from ``address_q`` (570 ps of buffers).

Clock tree
----------

The first tree used LVT buffers and hung the out_* registers on an early branch, as planned:

::

    [INFO CTS-0901]  Latency 397.7 - 414.7 ps, skew 17.0 ps, largest slew at a register 39.9 ps, wire 43857 um

Its far end was over the 380 ps limit. The early branch took its registers to 182 ps, but the
port budgets count from the mean clock arrival at the registers, and sign-off holds registers on
port paths to within 5% or 30 ps of that mean. An early branch therefore costs output hold, and it
also took ``u_core_rst_sync.sync_q2``, which reaches the out_* ports through logic, onto a leaf 211 ps of wire away. We
dropped the branch and kept the out_* registers on the balanced tree, and we moved the tree to SLVT
buffers:

::

    [INFO CTS-0901]  Latency 321.6 - 341.2 ps, skew 19.6 ps, largest slew at a register 33.5 ps, wire 46049 um

With the SRAM clock pins on leaf buffers of their own and the timing repair after the tree, the
slow corner read 273.0 to 356.6 ps of core_clk latency. That spread of 83.6 ps counts the SRAMs,
and the early against the late derate at every pin, so it is not the register skew. The lane trees
stayed under their pins at 90 to 171 ps.

=====================================  ==============  ==============
After the tree                         LVT, branch     SLVT, no branch
=====================================  ==============  ==============
Far-end latency by the builder (ps)    414.7           341.2
Setup WNS (ps)                         -238.5          -148.0
Setup TNS (ps)                         -447,825        -299,084
Hold WNS (ps)                          0.9             2.3
Cells                                  130,912         130,534
=====================================  ==============  ==============

Global route
------------

::

    M6             1469788        835342           56.83%             2 /  0 / 918
    Total          9249473       3183406           34.42%             6 /  3 / 1698
The global route's log ends with 1,498 gcell edges over the adjusted capacity by 1,547 tracks,
and gives the tightest area at (140.2, 221.2) to (142.5, 223.4) um, at 110% of what detailed
routing can fill, with 0.7% of the die above 100%. The global route is not free of overflow. No edge lacks tracks, but 1,547 tracks lie over the
capacity that the 0.25 layer adjustment leaves, 918 of them on M6 and 485 on M4. Over the macro
field M6 is the only horizontal layer left, and it carries the payload buses, the power straps and
the clock trunk with its double rule. The tightest area is the lane band's north edge under the
lane 1 pins. After global routing the setup WNS read -159.5 ps and hold +2.3 ps.

Later runs on newer RTL
-----------------------

The RTL kept changing during the day, and ``make grt`` ran twice more on the committed flow, each
time on the working copy of the moment. The second run had the tracker at 8 entries (89,715 cells,
19,427 registers, netlist ``139f0ff95539aece...``) and the settings now in ``flow/config.mk`` but
for the two changes below. Its floorplan read 62.0% starting utilization in the same die, because
the floorplan step sizes cells up. The third run (102,131 cells, 26,074 registers, netlist
``92dfc9f85ceae2c9...``) added setup repair on the placed design (``flow/place_repair.tcl``) and
held the 578 registers behind the out_* ports to the east strip (``flow/floorplan.tcl``).

===============================  =============  =============  ===================
Setup WNS at SS (ps)             first run      second run     third run
===============================  =============  =============  ===================
Placed, before repair            -412.7         -463.7         -578.9 (repaired)
After the tree and its repair    -148.0         -7.0           -732.1
After global routing             -159.5         -44.0          -713.7
Same, against constraints/func   not run        not run        -292.2
Hold WNS after global routing    +2.3           +6.8           -6.6
Tracks over adjusted capacity    1,547          12,863         2,136
===============================  =============  =============  ===================

The second run met the placement target only after the clock tree's repair, at -44.0 ps after
global routing with 44 failing endpoints. What was left is logic: ``queue_head`` of the payload
writers into ``u_merge.in_flight_q`` and ``u_merge.merged`` (19 to 23 gates), the merge's release
compares (19 to 26 gates), and out_tready into the record builder's registers (4 to 7 gates after
its 500 ps input budget). Its core tree read 320.6 to 332.6 ps at the builder, 12.1 ps of skew, and
its global route overflowed mostly on M6 (10,982 of the 12,863 tracks).

The third run doesn't measure the two changes. The layout constraints in ``flow/xru.sdc`` had, by
then, been given scan port delays of 0 against all five functional clocks. Every scan enable pin
then became an endpoint of four lane clocks as well as core_clk, with a few ps allowed between
clocks that share no period, and all 200 listed failures were scan_en or scan_out paths. Read
again against ``constraints/func.sdc``, its global route gives -292.2 ps. The worst paths there are
new RTL logic in ``u_payload`` (``load_need`` into ``bank_ce_q``, 19 gates), the merge compares
(26 gates), and ``u_core_rst_sync.sync_q2`` into the out_tvalid port through 3 gates and 460 ps of
wire and buffers from the SW corner.

Not met, not run
----------------

- Setup WNS at placement, before the tree's repair, was -412.7 ps and later -463.7 ps, against
  -45 ps. The RTL fixes above come first.
- Every global route overflowed the adjusted capacity, mostly on M6, as above. Detailed routing
  was not run.
- The clock figures are the builder's and STA's at SS with derates. The project's own insertion,
  skew and Gray bus scripts don't exist yet, so register skew and bus spread were not measured.
- Only the functional mode was timed in the flow. The shift mode was read only by
  ``signoff run --early`` on the placed DEF, which passed lock, placement, sdc and exceptions and
  failed constrained. Each mode's SDC gives port delays exactly to the ports that the
  specification's limits budget in that mode, so the scan ports have none in the functional mode
  and the functional ports none in shift, and the check asks for a delay on every port in every
  mode:

  ::

      FAIL  constrained  15 of 19 items passed, 691 s
              fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
              fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...
              fail input_delay/shift: 598 inputs have no set_input_delay: cfg_tdata[0], ...
              fail output_delay/shift: 295 outputs have no set_output_delay: cfg_tready, ...

- The same run notes that the shift mode's hold exceptions on the lane crossings are false paths
  inside one clock. Their reason (scan_en is high in every shift cycle, so no D pin captures) is
  written above them in ``constraints/shift.sdc`` and is not proved by a test.
- IR drop, power and DRC were not run.
