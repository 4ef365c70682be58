Laburnum-XRU integration notes
==============================

Laburnum-XRU is delivered as one hard block, ``xru``, laid out flat in ASAP7.
Each copy takes the four capture lanes of two 64GFC links, both directions,
and the chip carries four copies for eight links. The copies share no
signals, and each has its own lanes, clocks, resets, configuration stream,
output stream and scan ports. What the block does at its ports is specified
in *Laburnum-XRU interface*, and its floorplan and clocking in
*Laburnum-XRU specification*, "Floorplan and clocking".


Placement
---------

The block is a rectangle 1.6 wide to 1 tall. Its size is set by the first
synthesis (*Laburnum-XRU specification*, "Stack-ups"), and the LEF view gives
it. Each copy is placed with:

* its north edge against the PCS of its two links, because the lane input budget assumes that the PCS abuts the block,
* its SW corner where the chip's ``core_clk`` from the shared clock generator arrives from below,
* its east edge facing the channel to the trace-memory writer,
* its west edge towards the source of the configuration stream.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so
chip signals must not route over it. The views are made for the block as
drawn, and every copy is expected to be placed unmirrored. A copy mirrored
about the vertical axis would keep the lanes on the north edge but reverse
their order, swap the configuration and output sides and move the clock pin
to the SE corner.


Pins
----

=========================  ===============================================  =====
Edge                       Ports, in order                                  Pins
=========================  ===============================================  =====
north                      lane 0 to lane 3, west to east, each with its    540
                           ``rx_clkN``, ``rx_rst_nN``, ``rxN_data``,
                           ``rxN_ctrl`` and ``rxN_valid``
east, south half           ``out_*``                                        295
west                       ``cfg_*``, and ``core_rst_n`` next to the SW     76
                           corner
south                      ``scan_en``, ``scan_in``, ``scan_out``           33
SW corner                  ``core_clk``                                     1
=========================  ===============================================  =====

The order inside each group is set by the pin placement script and fixed in
the LEF view, which is the reference for the chip. On the north edge the 540
pins are about 0.66 um apart on average over 357 um of core width. The 295
output pins stand on M4 in bit order (``out_tdata[0]`` lowest, then
``out_tkeep``, ``out_tuser``, ``out_tlast``, ``out_tvalid`` and
``out_tready``), evenly spread from 50 um to 114.5 um above the die's south
edge, about 0.22 um apart, level with the output stage. Signal pins are on M4
(east and west edges) and M5 (north and south edges).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Clock pin
     - Source
     - Requirement
   * - ``core_clk``
     - the chip's shared clock generator, at the SW corner
     - 1.1 GHz. The block's insertion from this pin is at most 380 ps, with 60 ps of skew.
   * - ``rx_clk0`` to ``rx_clk3``
     - each lane's CDR through its PCS
     - 425 MHz within 100 ppm, asynchronous to the core clock and to one another. A lane clock may stop. The lane then delivers nothing and never holds the release, its open frame is cut by the time-out, its status bit stays set, and it goes on at its next SOF once the clock runs again.
   * - all five clock pins in shift
     - the tester clock (``test_clk``), passed by the chip's clock generator and by each PCS
     - 100 MHz on every clock pin during scan shift.

On the release 1.1 layout (run 2026-12-25-margin-trace, with the vias'
resistance in the extraction), counted from each pin with the 5% derate,
the clock report reads:

=============  ==================  ===========  =================
Clock          insertion at SS     skew at SS   sink slew at TT
=============  ==================  ===========  =================
``core_clk``   315.2 to 361.8 ps   46.6 ps      37.7 ps
``rx_clk0``    107.5 to 129.7 ps   22.2 ps      23.8 ps
``rx_clk1``    133.1 to 176.5 ps   43.4 ps      26.9 ps
``rx_clk2``    141.5 to 169.6 ps   28.1 ps      26.8 ps
``rx_clk3``    94.2 to 104.6 ps    10.4 ps      25.0 ps
=============  ==================  ===========  =================

The 224 spare flops have their clock pins tied low and are not counted. In
shift, ``test_clk`` reaches the sinks from 94.2 to 361.8 ps at SS, since
it runs through all five trees. The block contains no clock mux, so the
choice between the functional clocks and the tester clock is made by the
chip. The lane clocks and the core clock
need no phase relation, because every crossing inside the block goes through
a synchroniser.


Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are active low and may be
asserted and released asynchronously. They must be free of glitches, and
each must last at least the minimum length given in *Laburnum-XRU
interface*, section "Resets". A lane reset can be applied while the other
lanes run, and a lane clock may be stopped during a core reset. That lane
joins once its clock runs again. No port accepts a transfer while the logic
behind it is in reset. After a core reset the block needs 256 core cycles to
clear its contexts before the lanes come into service, and status bit 0 tells
software when they have.

The block's constraints bound each raw reset from its pin to the first flop
of its synchronisers at 800 ps (``set_max_delay -ignore_clock_latency``),
with no hold check. The resets are asynchronous to every clock and are
caught only by two-flop synchronisers, so what needs a bound is the delay of
the edge itself and not a relation to a clock. The Liberty models cannot
carry this bound, because the writer drops exceptions with ``-to``, and they
give the five pins single-cycle setup arcs against ``core_clk`` and
``rx_clkN`` instead. The chip must replace those arcs with the same kind of
constraint: a maximum delay from its reset source to each pin, without clock
latency and without a hold check, of at most what the block leaves of the
800 ps. The hand-off check reports the block's part of each bound, counted
from the pin (the worst arrival at a first stage plus its setup time, with
the 5% late derate), and what it leaves. It does so twice at each corner:
with no driver on the pin, which gives zero transition, and behind the
driving cell of the block's own constraints, ``BUFx4_ASAP7_75t_L`` on every
input. From ``make handoff`` on the release 1.1 layout (run
2026-12-25-release-1.1), in ps, at SS:

==============  ==============================  ===========  ===========  ===========  ===========
Pin             First stage on the worst path   Transition   Block, zero  Block with   Left with
                                                with BUFx4   transition   BUFx4        BUFx4
==============  ==============================  ===========  ===========  ===========  ===========
``core_rst_n``  ``u_core_rst_sync``             11.5         547.6        550.9        249.1
``rx_rst_n0``   ``u_lane0.u_rx_rst_sync``       33.2         82.3         93.1         706.9
``rx_rst_n1``   ``u_lane1.u_rx_rst_core_sync``  64.1         137.3        152.2        647.8
``rx_rst_n2``   ``u_lane2.u_rx_rst_core_sync``  17.8         110.0        116.6        683.4
``rx_rst_n3``   ``u_lane3.u_rx_rst_sync``       11.4         74.4         78.8         721.2
==============  ==============================  ===========  ===========  ===========  ===========

and at FF, where the worst paths end at the same stages:

==============  ===========  ===========  ===========  ===========
Pin             Transition   Block, zero  Block with   Left with
                with BUFx4   transition   BUFx4        BUFx4
==============  ===========  ===========  ===========  ===========
``core_rst_n``  6.2          280.4        282.1        517.9
``rx_rst_n0``   16.9         42.2         46.3         753.7
``rx_rst_n1``   30.6         75.7         80.8         719.2
``rx_rst_n2``   9.3          51.8         54.6         745.4
``rx_rst_n3``   6.2          36.4         38.3         761.7
==============  ===========  ===========  ===========  ===========

The BUFx4 edge adds 1.7 to 14.9 ps to the block's part, most on
``rx_rst_n1``. The driving cell's own delay into the pin is on the chip's
side of the pin and is not in these figures. ``core_rst_n`` takes 94 ps
more than in release 1.0 (453.2 ps at zero transition at SS), because the
first stage of its synchroniser now stands in the middle channel beside the
second, 92 um further north of the pin at the SW corner.

The chip must drive each reset pin with an edge no slower than the
transition in the tables, at both corners, and keep the delay from its reset
source to the pin, its own driver included, within the "Left with BUFx4"
column. A slower edge makes the block's part longer than the tables give,
and the budget of that pin must then be worked out again at the chip's own
transition. A single bound of 240 ps from the reset source to all five pins
leaves 9.1 ps of margin on ``core_rst_n`` at SS, and the 300 ps that
release 1.0 allowed no longer fits. Note that STA takes the model's setup
value at the pin off a bound that ends there. That value stands for the
single-cycle arc and is no part of the figures above.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF in
the block's constraints. The chip must meet these budgets:

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Ports
     - Clock
     - Mode
     - Budget outside the block
   * - ``rxN_data``, ``rxN_ctrl``, ``rxN_valid``
     - ``rx_clkN``
     - func
     - input 940 ps at most, 0 ps at least, of the 2,352 ps period
   * - ``cfg_*``
     - ``core_clk``
     - func
     - 410 ps in and out
   * - ``out_*``
     - ``core_clk``
     - func
     - 500 ps in and out
   * - ``scan_*``
     - ``test_clk``
     - shift
     - 3 ns in and out

The block's sign-off counts these budgets from the mean clock arrival at its
own registers. The Liberty view carries the block's arcs from its pins, with
the clock insertion inside, and that is what the chip times against. The
output registers stay on the register tree, within 30 ps of the mean core
arrival.


Scan
----

The layout inserts mux-scan flops and stitches 16 chains by location. Chains
0 to 3 hold the flops of lanes 0 to 3 and are clocked by their lane clock
pins, and chains 4 to 15 hold the core's flops on ``core_clk``. No chain
crosses a clock domain. In shift the tester drives one clock, ``test_clk``, on
all five clock pins and holds ``scan_en`` at 1 for every shift cycle. The
chains invert, since the kit's scan flop has only an inverted output, and the
test program must take each chain's parity from the scan trace that the
netlist checks write. The block's shift constraints time ``scan_in`` and
``scan_out`` against the mean arrival of ``test_clk`` over all five trees,
with 3 ns in and out, and the lane chains' ends carry the delay that this
needs for hold. There is no capture mode in the block's constraints, so the
chip's test constraints must time the functional paths at the test period.


Spare cells
-----------

The layout carries spare cells for metal-only changes. The core is cut into
a grid of 14 by 8 cells, 26.1 by 28.6 um, and a cluster of 13 gates and
flops stands at the centre of each, moved to the nearest standard-cell room
where the centre falls on a macro, so that every logic cell of every clock
domain has a cluster within 30 um. A cluster that falls in the output
stage's region joins its group, since only the group's cells may stand
there. The place stage
puts them in after detailed placement and before the clock tree, and marks
them so that no repair resizes or removes them. Each cluster holds:

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
``INVx1_ASAP7_75t_L``       2      inversion, or a mux select with AO22
``BUFx2_ASAP7_75t_L``       1      buffering, hold fixes
``NAND2x1_ASAP7_75t_L``     1
``NOR2x1_ASAP7_75t_L``      1
``AOI21x1_ASAP7_75t_L``     1
``OAI21x1_ASAP7_75t_L``     1
``AOI22x1_ASAP7_75t_L``     1
``OAI22x1_ASAP7_75t_L``     1
``AO22x1_ASAP7_75t_L``      1      two-input mux with a spare inverter, since
                                   the kit has no mux cell
``XOR2x1_ASAP7_75t_L``      1
``SDFHx1_ASAP7_75t_L``      2      flops
``TIELOx1_ASAP7_75t_L``     2      tie-offs of the cluster's inputs
==========================  =====  ==========================================

Every input is tied low through the cluster's own tie cells, at most 20
inputs a tie cell, and every output is left open. The flops' clock, data,
``SE`` and ``SI`` pins are all tied low. A spare flop on the clock tree would
load a leaf and move the tree's balance, and one in a scan chain would change
the chain's length and the test program, so neither is done. The spares count
in the utilization, and the cell report gives them apart with their share and
the distance from the farthest logic cell to its nearest cluster.

A spare is named ``spare_CC_RR_KIND_N`` after its grid column ``CC`` and row
``RR`` (for example ``spare_07_03_nand2_0``), and its tie cells
``spare_CC_RR_tielo_N`` with the nets ``spare_CC_RR_tielo_N_net``. The place
stage writes the list, with each cell's master and location at insertion, to
``results/spares.txt`` in the flow's build folder.

A metal-only change works on the routed database (``6_final.odb``) in a
scripted stage of its own. It chooses spares of the cluster nearest the
logic to be changed, disconnects their inputs from the tie net, connects them
and their outputs to the logic, and, for a flop, joins its clock pin to the
nearest leaf clock net of its domain (``clknet_leaf_*``) and leaves ``SE`` and
``SI`` tied, so the flop stays outside the chains. It then reroutes only the
touched nets (incremental global route, the old wires of those nets removed,
detailed route) and keeps every master and location, so the base layers do
not change. After it the final report, the GDS, the netlist checks and the
whole sign-off run again. The change itself adds no flop to the chains, and
the scan check must show the chains unchanged.

Releases and the revision register
----------------------------------

Release 1.2 is release 1.1 with metal-only change 1. Its base layers,
placement, clock tree (but for two sinks), pins and ports are those of
release 1.1, so the block's LEF, pin order and clock do not change; its GDS,
netlists, SPEF and Liberty views are new, and the hand-off check passed on
them. It is not released: one sign-off check stays open on a ``tool:`` row
(below). The change differs from release 1.1 at the configuration stream
alone:

==========================================  ================  ================
Behaviour                                   Releases 1.0/1.1  Change 1
==========================================  ================  ================
read of 0x0007                              0                 1 (revision)
seed write while status bit 1 reads 1       taken, pass       refused, counted
                                            restarted         in 0x0033
==========================================  ================  ================

The layout built from the RTL at this commit holds change 1 in its RTL, so
it reads 1 at 0x0007 and refuses such seed writes too. It has release 1.1's
outline and ports, but its placement, pin positions and views are its own, so
a top that placed release 1.1 must take its new LEF and timing views.

Software should read 0x0007 once after reset. A value of 1 means a layout
with the change, whose refusal protects the epochs. A value of 0 means
release 1.0 or 1.1, and software must then wait for status bit 1 to read 0
before each seed write. In every release a seed write is confirmed by reading
the epoch (0x0005) before and after it, since only a write that is taken
moves the epoch. With the change, a rise of bad commands (0x0033) without a
malformed beat also shows a refused write.

Metal-only change 1
-------------------

The change was made as the spare-cell procedure above describes, on release
1.1's database. Make repeats it from the files committed at commit d275f6b,
whose sources are release 1.1's, in a checkout of that commit. The sources at
later commits hold change 1 in the RTL, so there the patches no longer apply
and the build leaves ``eco/`` out. At commit d275f6b:

#. ``make final`` rebuilds release 1.1's database from the frozen RTL and
   scripts. Its SHA-256 must be release 1.1's (78d5f9ac...).
#. ``make eco-src`` copies the sources to ``build/eco1/src`` and applies the
   RTL and test patches of ``eco/eco1``. ``make eco-synth`` synthesizes the
   copy with the frozen synthesis script.
#. ``make eco-patch`` compares the two syntheses register by register on
   random patterns, finds the routed nets at which a new function puts every
   changed register right, builds each function from nets that the routed
   netlist already has and maps it, alone, onto the spare kinds. A register
   that only the patched synthesis has takes a spare flip-flop: its next state
   is the new synthesis' gates down to routed nets (an input port at its first
   buffer or inverter), mapped the same way, and its QN feeds the functions
   that read it. A register output that several functions read goes through a
   spare buffer. The result must equal the committed ``eco/eco1/patch.txt``,
   a list of gates, flip-flops, rewired nets and kept scan pins.
#. ``make eco-layout`` gives each gate a place between its nets' pins and the
   other new gates on them, takes the nearest free spare of its kind within 60
   um of that place (a pair-input AOI21 or AOI22 stands in for a NOR2, an OAI21
   or OAI22 for a NAND2), then moves or swaps gates while that shortens their
   nets, clones a buffer whose loads stand over 60 um apart, and gives a long
   net from a weak driver a spare BUF by the driver for the new gates over
   50 um away. A flip-flop's
   clock pin joins the nearest leaf of the ``core_clk`` tree, and its scan
   pins stay tied. The stage moves the rewired nets' sinks to the new nets,
   keeps the scan inputs behind them on the old values so that the chains
   shift as before, and reroutes only the touched nets, on M2 to M4. The
   flow's final report and GDS then run on the result, as a flow variant in
   ``build/eco1``.
#. ``make eco`` compares the changed layout's netlist with the patched RTL's
   synthesis, and fails on an added, removed or resized cell.
#. ``make eco-signoff`` runs the sign-off of ``signoff/xru-eco1.toml`` and
   every own layout analysis on the changed layout, and ``make eco-handoff``
   writes its views.

The stage stops when a gate has no free spare of its kind within reach, and
the check fails when the changed logic differs from the new synthesis
(``make eco-bad`` shows both, and that the chain trace refuses a used spare
flip-flop that takes no clock). The committed patch (patch 8 of the run
record "Metal-only change 1") uses 63 of the 1,456 spare gates and flip-flops
(1,680 cells with the tie cells): 54 gates and 2 flip-flops of the patch, 2
buffer clones and 5 repeaters. Its layout routes with no violation on M2 to
M4, the logic check passes, and the sign-off reads +42.3 ps of setup at SS
and +5.1 ps of hold at FF in shift mode, the least margins. The first seven
patches decoded address 1 in the cycle that counts the refusal (the decode
arrives at 674 ps of the 909 ps period) and missed setup by 111 to 415 ps on
the bad-command counter. Patch 8's RTL compares the address a byte at a time
as the beat is taken, in two registers on spare flip-flops, so the counter's
path starts at registers; the behaviour is that of the earlier patch in every
cycle. ``signoff/xru-eco1.toml`` excepts the two flip-flops from the frozen
clock tree item, whose only change is their two sinks. The whole sign-off
of this layout from a clean checkout passed every check but ``equiv``, which
stays open as a ``tool:`` row: its fixed search limit leaves one register
undecided, and ``make eco-netcheck`` stands in. The layout analyses of our
own and ``make eco-handoff`` passed on it. With that row open, ``--release``
fails, so release 1.2 is not released (run record 2026-12-26-release-1.2).
Its hand-off views are those of ``make eco-handoff``, in
``build/eco1/handoff``.


Power
-----

The block's grid uses M8 and M9, and power enters on M9 at the bump
positions, which the block's IR analysis takes as ideal sources. The block
holds its static drop within 3% on each rail, measured from its bumps. The
drops of the chip and the block add, so the chip's 3% budget per rail must
include the block's share, and any drop ahead of the bumps comes out of the
chip's part. The block's macros draw 97.6 mW in the IR analysis, and the
logic's power is given in the run records of the workload run.


Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/handoff``, checks them and writes ``MANIFEST.txt`` with the size and
SHA-256 of each file. The manifest is written only once the check passes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``xru.gds``
     - the routed layout with the macros merged
   * - ``xru.lef``
     - the abstract: signal pins on their edges (M4, M5), obstructions on M1 to M7, VDD and VSS on M8 and M9
   * - ``xru_ss.lib``, ``xru_ff.lib``
     - the timing models of the functional mode, each written in a session with only its corner loaded, from constraints without a driving cell
   * - ``xru.v``, ``xru_physical.v``
     - the routed netlist without and with the physical cells (fillers, taps, decaps)
   * - ``xru.spef``
     - the extracted parasitics, with the platform's per-cut via resistances (the technology LEF has none); the extraction rules hold one model, so this serves SS and FF
   * - ``xru_func.sdc``, ``xru_shift.sdc``
     - the block's constraints of both modes, which source the sign-off's procedure for the mean clock arrival
   * - ``xru_func_standalone.sdc``, ``xru_shift_standalone.sdc``
     - the same with that procedure replaced by fixed reference pins, for tools without it

The check holds the LEF pins, the Liberty pins and both netlists' ports to the
same names, directions and widths. It holds the setup, hold and late and
early clock-to-output arcs of both models to the block's own timing at the
model's corner within 2 ps, for a sample of 13 ports, and reports each raw
reset's part of its 800 ps bound at SS and FF. The timing models drop that
bound and give the resets single-cycle arcs in its place ("Resets" above). The SRAM timing views are typical-only, so
the figures of the Liberty view that rest on them are estimates.


Open items
----------

The README lists the open items of the latest run. For the chip, the one that
matters is the global route's overflow inside the block, 1,356 tracks over
the platform's reserve in release 1.1 against 1,463 in release 1.0. Detailed
routing closes it with no violation, so the views are complete. Routing room
for a metal-only change is shortest in the lane band near x = 163 um, in the
middle channel at the first two payload pin channels and over the first
payload bank, so a change there should use the spare clusters of the write
channel or the lane band and keep its new wires short.
