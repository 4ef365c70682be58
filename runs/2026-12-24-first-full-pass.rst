First full pass to GDS and sign-off
===================================

The RTL of commit 0cc0747 (payload buffer pipelined, tracker at 8 entries,
102,131 synthesized cells) went through the committed flow to GDS in 12
minutes on 7 threads, and the whole sign-off ran on it in 107 minutes with six
cores. It is not signed off.

.. image:: img/2026-12-24-first-full-pass.png
   :width: 480

Flow figures, at SS in the functional mode, from the flow's own reports:

=================  ==========  =========  ========
Stage              Setup WNS   Hold WNS   Cells
=================  ==========  =========  ========
Placed             +29.4 ps    -7.4 ps    120,512
Clock tree         +15.1 ps    +9.9 ps    124,428
Global route       -4.2 ps     +7.3 ps    127,011
Detailed route     +76.8 ps    -29.2 ps   127,011
=================  ==========  =========  ========

Global routing left 3,039 tracks over the adjusted capacity with no edge
short of tracks, and the router ended with one M4 spacing marker.

Sign-off (``signoff run``, all checks) passed lock, design, bench, coverage,
size, placement, grid, equiv, crossings, lvs, drc, macros, parasitics,
corners, power, gatesim, exceptions, constrained and goals
(``bench_lane_rate_pct`` 100). It failed these::

    ERROR mutants      Yosys cannot read the RTL: rtl/xru_lane_realign.sv:152:20: error: unsupported language feature
    FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]]: cfg_tdata[48] ...
    ERROR rtl          read_verilog: rtl/xru_lane_realign.sv:76: ERROR: syntax
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL  slack        fail hold/shift/FF: -0.005517 ns, scan_in[14] to u_payload.bank_out[1537]$_DFF_P_/SI
    FAIL  ir           fail drop/VDD: 5.1321 % (at most 3), 35.9 mV at u_lane2.g_buf[2].u_buf.u_macro
    FAIL  routing      fail rules/Metal_Spacing/M4: 1 at 356.718 44.184 um
    FAIL  clocks       fail slew/func/TT: 67.623 ps (at most 60), u_record.beat_data[502]$_DFFE_PP_/CLK
    FAIL  sdc          fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
    ERROR record       runs/signoff.csv has no row for xru

Setup passed in both modes at SS and FF, and hold passed everywhere but one
scan input at FF by 5.5 ps. Every miss is a row of the pending list, with the
conflict between the sdc and constrained checks on unbudgeted ports as a tool
row. The project's own clock report, run on the previous routed layout, found
the output-stream registers at 322 to 362 ps of insertion against 280 ps; the
Gray bus report passed there (delay 111 to 156 ps, spread 40.7 ps, lane
difference 109.4 ps).

What follows: rewrite the two realigner lines that the RTL reader refuses, add
bumps over the lane band, buffer core_rst_n, reset the record builder's output
fields, and add the scan input hold margin. Those were not run here. The
payload buffer's last change (commit 88f8c7a, 105,740 cells) was not taken
through the layout in this session.
