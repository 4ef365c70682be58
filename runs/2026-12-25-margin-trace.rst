Margin trace of release 1.1
===========================

Some margins of release 1.1 shrank against release 1.0 without a path named
for them. This record traces them on the two released layouts. Doing so
showed that the layout analyses of our own read the layout differently from
the sign-off in two ways. Both are fixed, and the figures of our analyses in
the README are now those of the corrected runs below. No layout was changed,
and the sign-off was not rerun, since nothing that it reads changed.

Our analyses against the sign-off
---------------------------------

The first trace gave the worst func hold at FF of release 1.1 as +12.1 ps
on ``rx1_data[84]``, where the sign-off's report gives +7.7 ps on the same
path, and the shift hold of ``out_tready`` as +17.5 ps against +7.9 ps. We
found two causes.

* **Via resistance.** The layout analyses read the routed DEF with the
  technology LEF, which gives the cut layers no resistance, so their
  extraction left every via out of the RC network. The flow's own database
  carries the platform's per-cut values (17.2 ohm on V1 to V3, 11.8 on V4
  and V5, 8.2 on V6 and V7, 6.3 on V8), and so do the flow's SPEF and the
  hand-off SPEF, which are extracted from it. The analyses now load the same
  values from the platform's RC settings before extracting
  (``scripts/via_resistance.tcl``). With them, the SPEF extracted from the
  release 1.1 DEF was byte for byte the sign-off's SPEF except for its date
  line. The capture clock of ``u_record.beat_read`` then read 213.0 ps at
  FF, as in the sign-off, where it had read 200.5 ps.
* **Order of reading.** The constraints take each port delay's reference
  pin from the clock arrivals at the moment they are read (the mean-arrival
  procedure). The port report and the trace read them before the
  parasitics, so they picked their reference pins on unloaded wires. For
  ``rx1_data[84]`` that was ``beat_word_q[72]`` at 82.4 ps in place of the
  sign-off's ``in_data_q[19]`` at 79.2 ps. They now read the parasitics
  first.

After both changes the trace gives the sign-off's slack on the four paths
for which the sign-off's reports print the path. These are ``rx1_data[84]``
+7.7 ps and ``out_tready`` +7.9 ps in release 1.1, and ``rx1_data[21]`` +9.4
ps and the core path ``free_map[180]`` to ``free_map[213]`` +9.9 ps in
release 1.0. In each case the clock arrivals also match to 0.1 ps.

The clock report's insertion and skew, the Gray report and the alignment
sum read the clock arrivals later by up to 12.7 ps. The port report's
figures moved by up to 13.2 ps in either direction, because of the reference
pins. The release records keep the figures that they printed. The README
gives these ones. The alignment case on the routed netlist was run again
with SDF from the via-resistance SPEF, and gave 1 cycle at SS, TT and FF.
The hand-off views were rebuilt on the release 1.1 layout from a working
copy that loaded the same via resistances before its extraction. Every view
came out as released, SPEF included, which shows that the flow's database
already carries them, so the hand-off script was left as it is.

====================================  ======================  ======================  ======================  ======================
Figure (our analyses)                 1.0 as released         1.0 corrected           1.1 as released         1.1 corrected
====================================  ======================  ======================  ======================  ======================
core_clk insertion / skew, SS         299.5 to 342.4 / 42.9   310.4 to 354.8 / 44.4   305.4 to 349.1 / 43.7   315.2 to 361.8 / 46.6
rx_clk insertion / worst skew, SS     90.8 to 128.2 / 31.2   93.7 to 134.4 / 33.7    91.2 to 167.5 / 40.7    94.2 to 176.5 / 43.4
Sink slew, TT                         37.1                    40.3                    32.9                    37.7
Gray delay / spread, SS               224.7 / 68.8            225.9 / 68.9            190.3 / 65.3            190.7 / 65.1
Gray delay / spread, FF               101.0 / 28.2            102.0 / 28.3            86.7 / 30.1             86.9 / 29.8
Lane-to-lane D, SS / FF               77.5 / 38.7             78.8 / 40.5             97.5 / 54.0             99.2 / 60.3
``out_*``/``cfg_*`` setup, SS         +56.6 ``out_tready``    +47.1 ``out_tready``    +49.9 ``cfg_tkeep[4]``  +53.9 ``cfg_tkeep[4]``
``out_*``/``cfg_*`` hold, FF          +23.1                   +22.0 ``cfg_tdata[45]`` +23.1                   +16.2 ``out_tready``
Scan port hold, FF                    +23.2 ``scan_in[9]``    +10.0 ``scan_in[9]``    +20.4 ``scan_in[4]``    +13.2 ``scan_in[9]``
====================================  ======================  ======================  ======================  ======================

All figures are in ps. Every limit is still met. The scan ports' hold was
read well above the sign-off's before. The sign-off's report of release 1.0
lists ``scan_in[9]`` at +10.0 ps among its worst shift hold paths, which is
what the corrected port report gives.

What was run
------------

``make margin-trace`` (``scripts/margin_trace.tcl``) reports the worst path
of nine traces, with the clock arrival at the launching register (for a
port, at the input delay's reference pin) and at the capturing register, and
writes each full path. It and ``make own-checks`` (cell, Gray, clock and
port reports) ran on the routed DEF of each release with the corrected
extraction and the committed constraints, which are the same in both
releases. The trace's summaries are ``2026-12-25-margin-trace-1.0.txt`` and
``2026-12-25-margin-trace-1.1.txt`` beside this record. ``make
margin-trace-bad`` cuts every path from the ``cfg_*`` inputs, and on the
release 1.1 layout the trace failed as it must, with "FAIL
func_ss_setup_cfg: no path" and the same for the two other configuration
traces. ``make own-checks-bad`` with the corrected extraction and port
report, on the release 1.1 layout, saw each of its six checks fail on its
bad input as it must.

==========================================  ======================  ======================
Trace (corrected)                           Release 1.0             Release 1.1
==========================================  ======================  ======================
func FF hold, worst                         +9.4 ``rx1_data[21]``   +7.7 ``rx1_data[84]``
func FF hold, ``rx1_data[84]``              +13.8                   +7.7
func SS setup, ``cfg_tkeep[4]``             +73.0                   +53.9
shift FF hold, worst                        +9.9 core path          +7.9 ``out_tready``
shift FF hold, ``out_tready``               +14.8                   +7.9
shift FF hold, ``scan_in*``                 +10.0 ``scan_in[9]``    +13.2 ``scan_in[9]``
==========================================  ======================  ======================

Hold in func at FF
------------------

The worst hold endpoints of both releases are lane input registers behind
the ``rxN_data`` ports. Their input delays are taken at the clock pin of one
register of the lane, so each path's margin is the port's data delay less
the clock skew between that reference register and the endpoint::

   release 1.0  rx1_data[21]  reference 65.3  capture 73.3  (+8.0)   data 31.8  slack 9.4
   release 1.1  rx1_data[84]  reference 79.2  capture 90.9  (+11.7)  data 32.2  slack 7.7

Lane 1's input registers hang on two leaf buffers in release 1.1
(``clkbuf_leaf_21_rx_clk1`` with the reference register, ``clkbuf_leaf_6``
with bit 84), whose arrivals differ by 11.7 ps at FF, against 8.0 ps in
release 1.0. The data delay is about the same (31.8 and 32.2 ps), so the
3.7 ps of extra skew is the loss. The flow's repair of the routed design
reported +10.0 ps for its worst hold, so it saw no need for a second
buffer. Why its own timing reads these paths higher than the sign-off was
not traced.

Hold in shift at FF
-------------------

The worst shift hold of release 1.1 is ``out_tready`` into the record
builder's ``u_record.beat_read``, +7.9 ps. In release 1.0 the port's worst
endpoint was ``u_record.beat_valid[1]`` at +14.8 ps, and the worst shift
hold was a core path at +9.9 ps::

   release 1.0  beat_valid[1]  reference 177.9  capture 222.6  (+44.7)  data 71.3  slack 14.8
   release 1.1  beat_read      reference 177.9  capture 213.0  (+35.1)  data 53.3  slack 7.9

The beat register's clock arrives 35.1 ps after the reference, and the path
has 53.3 ps of data delay, an input buffer and one AO32 gate, so the hold
repair stopped near its margin here too.

Configuration setup
-------------------

``cfg_tkeep[4]`` into the configuration handshake register
``u_config.cfg_tready`` fell from +73.0 ps to +53.9 ps. The path is the same
logic in both. Its data delay grew by 41.3 ps, and the clock arrivals moved
by 4.8 ps at the reference and 14.3 ps at the capture, which gives back
9.5 ps. The repair also made the capturing flop an SLVT SDFHx2 in place of
an RVT SDFHx1, whose setup time is 12.7 ps shorter (20.9 against 33.6 ps)::

   release 1.0   reference 323.5  capture 269.1  data 718.0  slack 73.0
   release 1.1   reference 328.3  capture 283.4  data 759.3  slack 53.9

The cause is where the configuration logic now stands. Its registers
average x = 29 um in release 1.0 and x = 124 um in release 1.1 (85 of the
1,003 stay west of x = 30 um, 51 stand east of x = 150 um), and
``u_config.cfg_tready`` moved from (59.9, 28.6) to (218.4, 91.5), while the
``cfg_*`` pins stay on the west edge at x = 0. The configuration group
exchanges 160 signal bits with the payload write group and 153 with the
merge and parser (specification, "Connectivity"). Once the write channel
took the payload write path east, the configuration's handshake registers
followed it. The last part of the path now crosses 172 um, from
``_152853_`` at x = 47 um to ``_163466_`` at x = 219 um, on two rebuffering
inverters that drive 19.5 and 26.1 fF::

   _152853_/Y (AND3x1)            36.3   924.0
   rebuffer9483/Y (INVx3)         24.8   948.8   19.5 fF
   rebuffer17662/Y (INVx4)        53.8  1002.6   26.1 fF
   _163466_/Y (AND3x1)            56.0  1058.5   input slew 90.0 ps

In release 1.0 the same stretch was one HB1 buffer over 55 um. The
configuration logic has no region of its own in the floorplan, and a region
beside the ``cfg_*`` pins might bring this margin back. It was not tried,
because it changes the release layout. The worst ``out_*``/``cfg_*`` setup
still improved, from ``out_tready``'s +47.1 ps in release 1.0 to +53.9 ps.

Not done
--------

No layout change was made or judged for these margins. The whole sign-off
was not rerun. The flow's repair timing was not compared with the sign-off
path by path. ``out_tready``'s func hold at FF, +22.0 ps at worst in release
1.0 (``cfg_tdata[45]``) and +16.2 ps now, was not traced.
