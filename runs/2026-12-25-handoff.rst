Hand-off views of the closure layout
====================================

``make handoff`` built every view from the closure layout (``6_final.odb``
of the run "Closure", built by ``make signoff`` from a clean checkout of
commit 536a802) into ``build/handoff``, checked them and wrote the manifest
below. It took about 11 minutes on one CPU. This is not release 1.0: the
``signoff run --release`` that a release needs was not run, since the global
route's overflow stands open and the whole run takes over two hours.

Check
-----

All 36 ports (945 bits) agree in name, direction and width across the LEF,
both timing models and both netlists. The 945 signal pins touch the boundary
on M4 and M5, VDD and VSS are on M8 and M9, and the obstructions cover M1 to
M7. The SS model's arcs agree with the block's own timing within 0.9 ps
against a limit of 2 ps:

.. code-block:: text

   PASS timing: cfg_tdata[3] setup (fall) from core_clk: model -102.32 ps, STA -102.33 ps, difference +0.01 ps, limit 2 ps
   PASS timing: cfg_tvalid setup (rise) from core_clk: model 15.09 ps, STA 15.09 ps, difference -0.00 ps, limit 2 ps
   PASS timing: out_tready setup (rise) from core_clk: model -0.61 ps, STA -0.61 ps, difference +0.00 ps, limit 2 ps
   PASS timing: rx0_data[5] setup (rise) from rx_clk0: model 38.68 ps, STA 38.68 ps, difference +0.00 ps, limit 2 ps
   PASS timing: rx1_valid setup (rise) from rx_clk1: model 39.06 ps, STA 39.06 ps, difference +0.00 ps, limit 2 ps
   PASS timing: rx2_ctrl[1] setup (rise) from rx_clk2: model 7.41 ps, STA 7.41 ps, difference +0.00 ps, limit 2 ps
   PASS timing: rx3_data[100] setup (rise) from rx_clk3: model 48.85 ps, STA 48.84 ps, difference +0.01 ps, limit 2 ps
   PASS timing: out_tdata[3] clock to output (rise) from core_clk: model 601.73 ps, STA 601.47 ps, difference +0.26 ps, limit 2 ps
   PASS timing: out_tvalid clock to output (fall) from core_clk: model 601.66 ps, STA 601.38 ps, difference +0.28 ps, limit 2 ps
   PASS timing: out_tuser[2] clock to output (rise) from core_clk: model 584.43 ps, STA 584.16 ps, difference +0.27 ps, limit 2 ps
   PASS timing: cfg_tready clock to output (rise) from core_clk: model 572.33 ps, STA 571.82 ps, difference +0.52 ps, limit 2 ps
   PASS timing: scan_out[0] clock to output (rise) from rx_clk0: model 627.50 ps, STA 626.61 ps, difference +0.89 ps, limit 2 ps
   PASS timing: scan_out[9] clock to output (fall) from core_clk: model 794.98 ps, STA 794.21 ps, difference +0.77 ps, limit 2 ps

Manifest
--------

.. code-block:: text

   # xru hand-off, layout 6_final.odb of SHA-256 ae8c1d49e5762cb468c803005a33d4606d47d5a9d7fc5eb7d46c13c54337eade
   # file                              bytes  sha256
   xru.gds                         210820840  803c3e4c012ce89d91c7e1f2bfc66437deb0670feda4295cd4193bca29c68bc0
   xru.lef                            204116  5756296c240bc7910fbf52434f0b83f385b94858980f5ce781b10f0319d4905d
   xru_ss.lib                        2344792  cdb69d2d6d360d79805baeb7836ee651d730117e56cf33f6245d925bb96407f6
   xru_ff.lib                        2333585  74c4ecaaabf8938a14a9c034c1977a1cff2d3c3e2861fa2025f1fefbcc4cb2c4
   xru.v                            17245240  efa7222bec888f6498e1f6900d3d73d9bad8dd713656e8ab78e8e06651b9606e
   xru_physical.v                   24614108  7e66c795129ef7555570ae8d1b45a28b7e2a5ef5ac11318f7a44648fd8006b29
   xru.spef                        248738475  7e4336028691afe836112a395ad7faecff461542a530243a2787fe3f7d12c56a
   xru_func.sdc                         5543  73087cc32ac52021f9f9a6442361871cb50c913a42844dc72756cc832c1ffd3a
   xru_shift.sdc                        4178  0d7b5b499e49f97fa40c7cb36f749fafa205a1a8264a79c064ba559addcbbd42
   xru_func_standalone.sdc              6642  94481609432c3f3eee7d667a408c1e976748952757711eca13555bb779dc5546
   xru_shift_standalone.sdc             4680  61f66c36c09d4deaf8d8c2b2f5a6d59691db3baa2daa937d124f069551f27302
   handoff_check.txt                    2715  e7a9b6f066979f5eb74266ee152945169a54efa23087e453cc0c50eb9c8b70ea
