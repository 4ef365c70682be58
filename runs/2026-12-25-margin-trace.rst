Margin trace of release 1.1
===========================

Three margins of release 1.1 shrank against release 1.0 without a path
named for them: hold in func at FF, hold in shift at FF and the setup of the
configuration stream at SS. This record traces them on the two released
layouts. No layout was changed.

What was run
------------

``make margin-trace`` (``scripts/margin_trace.tcl``) on the routed DEF of
each release, with the SPEF that the layout analyses extract from it and the
committed constraints, which are the same in both releases. It reports the
worst path of nine traces, with the clock arrival at the launching register
(for a port, at the input delay's reference pin) and at the capturing
register, and writes each full path. Its summaries are
``2026-12-25-margin-trace-1.0.txt`` and ``2026-12-25-margin-trace-1.1.txt``
beside this record. The sign-off's own path reports of the two release runs
(``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt`` of each
sign-off folder) were read for the same paths. The sign-off extracts its
own parasitics, so its slacks differ from ours by a few picoseconds, and
where they disagree the sign-off's figure is the one in the README.

==========================================  ==================  ==================
Trace (our extraction)                      Release 1.0         Release 1.1
==========================================  ==================  ==================
func FF hold, worst                         +8.4 ps             +9.2 ps
                                            ``rx1_data[21]``    ``rx2_data[26]``
func FF hold, ``rx1_data[84]``              +13.1 ps            +12.1 ps
func SS setup, ``cfg_*``, worst             +76.5 ps            +49.9 ps
                                            ``cfg_tkeep[6]``    ``cfg_tkeep[4]``
func SS setup, ``cfg_tkeep[4]``             +77.9 ps            +49.9 ps
shift FF hold, ``out_tready``               +29.8 ps            +17.5 ps
shift FF hold, ``scan_in*``                 +23.2 ps            +21.7 ps
==========================================  ==================  ==================

Configuration setup
-------------------

The worst setup of the ``out_*`` and ``cfg_*`` paths was ``out_tready``'s
+56.6 ps in release 1.0. In release 1.1 ``out_tready`` has +78.1 ps, and the
worst is ``cfg_tkeep[4]`` into the configuration handshake register
``u_config.cfg_tready`` at +49.9 ps, which had +77.9 ps in release 1.0. The
path is the same logic in both. Its data delay grew by 36.7 ps, and the
clock arrivals moved by 19.0 ps at the reference and 14.7 ps at the capture,
which gives back 4.3 ps::

   release 1.0   reference 309.7  capture 259.8  data 717.2  slack 77.9
   release 1.1   reference 328.7  capture 274.5  data 753.9  slack 49.9

The cause is where the configuration logic now stands. Its registers
average x = 29 um in release 1.0 and x = 124 um in release 1.1 (85 of the
1,003 stay west of x = 30 um, 51 stand east of x = 150 um), and
``u_config.cfg_tready`` moved from (59.9, 28.6) to (218.4, 91.5), while the
``cfg_*`` pins stay on the west edge at x = 0. The configuration group
exchanges 160 signal bits with the payload write group and 153 with the
merge and parser (specification, "Connectivity"), so once the write channel
took the payload write path east, the configuration's handshake registers
followed it. The last part of the path now crosses 172 um, from
``_152853_`` at x = 47 um to ``_163466_`` at x = 219 um, on two rebuffering
inverters that drive 19.5 and 26.1 fF::

   _152853_/Y (AND3x1)            35.2   923.6
   rebuffer9483/Y (INVx3)         26.4   949.9   19.5 fF
   rebuffer17662/Y (INVx4)        51.4  1001.3   26.1 fF
   _163466_/Y (AND3x1)            52.4  1053.8   input slew 87.8 ps

In release 1.0 the same stretch was one HB1 buffer over 55 um. The
configuration logic has no region of its own in the floorplan, and a region
beside the ``cfg_*`` pins might bring this margin back. It was not tried,
because it changes the release layout.

Hold in func at FF
------------------

The worst hold endpoints of both releases are lane input registers behind
the ``rxN_data`` ports. Their input delays are taken from the clock pin of
one input register of the lane, so each path's margin is the port's data
delay less the clock skew between that reference register and the endpoint.
The flow repairs these paths to its 10 ps hold margin in its own timing, and
the two extractions differ on them by several picoseconds either way
(``rx1_data[84]`` +12.1 ps in ours against +7.7 ps in the sign-off,
``rx1_data[21]`` +8.4 ps against +9.4 ps). In the sign-off's reports::

   release 1.0  rx1_data[21]  reference 65.3  capture 73.3  (+8.0)  data 31.8  slack 9.4
   release 1.1  rx1_data[84]  reference 79.2  capture 90.9  (+11.7) data 32.2  slack 7.7

Lane 1's input registers hang on two leaf buffers in release 1.1
(``clkbuf_leaf_21_rx_clk1`` with the reference register, ``clkbuf_leaf_6``
with bit 84), whose arrivals differ by 11.7 ps at FF, against 8.0 ps in
release 1.0. Our extraction gives the same path +12.1 ps and the worst
port path +9.2 ps (+8.4 ps in release 1.0), so the shrink of 1.7 ps is
within the difference between the two extractions and between what the
repair's margin leaves.

Hold in shift at FF
-------------------

The worst shift hold of release 1.1 in the sign-off is ``out_tready`` into
the record builder's ``u_record.beat_read`` at +7.9 ps. Release 1.0's worst
was a core path at +9.9 ps, and ``out_tready`` was not among its worst
paths. The input delay of ``out_tready`` in shift is taken at
``u_tracker.s6_chosen[0]``'s clock pin, and the path needs the capture
clock to arrive no more than the data delay after it::

   sign-off, release 1.1  reference 177.9  capture 213.0  (+35.1)  data 53.3  slack 7.9
   ours, release 1.1      reference 175.7  capture 200.5  (+24.8)  data 52.6  slack 17.5
   ours, release 1.0      reference 179.6  capture 208.7  (+29.1)  data 70.6  slack 29.8

By our extraction the path keeps 17.5 ps. The sign-off's extraction puts the
beat register's clock (``clkbuf_leaf_431_core_clk``, 49 sinks) 12.5 ps later,
and the flow's repair, which works in its own timing, saw no need for more
delay. Why the two extractions differ by that much on this leaf was not
traced. In release 1.0 the port's worst endpoint in our extraction was
``u_record.beat_valid[1]``, with 18.0 ps more data delay.

``make margin-trace-bad`` runs the trace with every path from the ``cfg_*``
inputs cut. On the release 1.1 layout it failed as it must, with "FAIL
func_ss_setup_cfg: no path" and the same for the two other configuration
traces.

Not done
--------

No layout change was made or judged for these margins. The sign-off was not
rerun, since nothing it reads changed. The scan port hold (``scan_in[4]``,
+20.4 ps in the sign-off) was not traced beyond the table above, and the
README's cause for it (chains stitched by location on the new placement)
stands.
