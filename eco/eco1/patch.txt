# Made by eco/patch_netlist.py from the syntheses of the frozen and the patched RTL and the
# routed netlist of the frozen layout. Remake with: make eco-patch
#
# gate NAME KIND PIN=NET ...    a spare cell of KIND, its pins on these nets
# rewire NET NEW                every sink of routed net NET moves to net NEW
# connect INSTANCE PIN NET      one pin moves to net NET: a gate behind a buffer tree takes
#                               the new value, or a scan pin behind a rewired net the old one
# flop NAME KIND REGISTER CLOCK PIN=NET ...
#                               a spare flip-flop for new REGISTER of the patched synthesis;
#                               its clock pin joins the nearest leaf of the tree that clocks
#                               routed register CLOCK, and its scan pins stay tied
gate eco1_g0 BUFx2_ASAP7_75t_L A=_026207_ Y=eco1_b0
gate eco1_g1 BUFx2_ASAP7_75t_L A=_026212_ Y=eco1_b1
gate eco1_g2 BUFx2_ASAP7_75t_L A=_026241_ Y=eco1_b2
gate eco1_g3 BUFx2_ASAP7_75t_L A=_026363_ Y=eco1_b3
gate eco1_g4 BUFx2_ASAP7_75t_L A=eco1_q0 Y=eco1_b4
gate eco1_g5 BUFx2_ASAP7_75t_L A=eco1_q1 Y=eco1_b5
gate eco1_g6 OAI21x1_ASAP7_75t_L A1=eco1_b2 A2=eco1_b4 B=net15469 Y=eco1_n0
gate eco1_g7 NAND2x1_ASAP7_75t_L A=eco1_b0 B=eco1_b1 Y=eco1_n1
gate eco1_g8 OAI21x1_ASAP7_75t_L A1=eco1_b5 A2=eco1_n1 B=net15469 Y=eco1_n2
gate eco1_g9 NAND2x1_ASAP7_75t_L A=eco1_n0 B=eco1_n2 Y=eco1_out0
gate eco1_g10 INVx1_ASAP7_75t_L A=eco1_b2 Y=eco1_n3
gate eco1_g11 AOI21x1_ASAP7_75t_L A1=eco1_b1 A2=eco1_b0 B=eco1_b4 Y=eco1_n4
gate eco1_g12 NAND2x1_ASAP7_75t_L A=eco1_n3 B=eco1_n4 Y=eco1_n5
gate eco1_g13 OAI21x1_ASAP7_75t_L A1=eco1_b5 A2=eco1_n5 B=eco1_b3 Y=eco1_out1
gate eco1_g14 INVx1_ASAP7_75t_L A=eco1_b3 Y=eco1_n6
gate eco1_g15 NOR2x1_ASAP7_75t_L A=eco1_b4 B=eco1_b5 Y=eco1_n7
gate eco1_g16 AOI21x1_ASAP7_75t_L A1=eco1_b1 A2=eco1_b0 B=eco1_b2 Y=eco1_n8
gate eco1_g17 AOI21x1_ASAP7_75t_L A1=eco1_n7 A2=eco1_n8 B=eco1_n6 Y=eco1_out2
gate eco1_g18 INVx1_ASAP7_75t_L A=eco1_b3 Y=eco1_n9
gate eco1_g19 NOR2x1_ASAP7_75t_L A=eco1_b4 B=eco1_b5 Y=eco1_n10
gate eco1_g20 AOI21x1_ASAP7_75t_L A1=eco1_b1 A2=eco1_b0 B=eco1_b2 Y=eco1_n11
gate eco1_g21 AOI21x1_ASAP7_75t_L A1=eco1_n10 A2=eco1_n11 B=eco1_n9 Y=eco1_out3
gate eco1_g22 INVx1_ASAP7_75t_L A=eco1_b2 Y=eco1_n12
gate eco1_g23 AOI21x1_ASAP7_75t_L A1=eco1_b1 A2=eco1_b0 B=eco1_b4 Y=eco1_n13
gate eco1_g24 NAND2x1_ASAP7_75t_L A=eco1_n12 B=eco1_n13 Y=eco1_n14
gate eco1_g25 OAI21x1_ASAP7_75t_L A1=eco1_b5 A2=eco1_n14 B=eco1_b3 Y=eco1_out4
gate eco1_g26 INVx1_ASAP7_75t_L A=net6039 Y=eco1_n15
gate eco1_g27 NAND2x1_ASAP7_75t_L A=_070709_ B=eco1_n15 Y=eco1_n16
gate eco1_g28 OAI21x1_ASAP7_75t_L A1=eco1_n16 A2=_070670_ B=_098658_ Y=eco1_n17
gate eco1_g29 NAND2x1_ASAP7_75t_L A=eco1_n17 B=net27046 Y=eco1_out5
gate eco1_g30 NOR2x1_ASAP7_75t_L A=eco1_b2 B=eco1_b5 Y=eco1_n18
gate eco1_g31 INVx1_ASAP7_75t_L A=eco1_n18 Y=eco1_n19
gate eco1_g32 NOR2x1_ASAP7_75t_L A=eco1_n19 B=eco1_b4 Y=eco1_n20
gate eco1_g33 NAND2x1_ASAP7_75t_L A=eco1_n20 B=net15469 Y=eco1_n21
gate eco1_g34 NAND2x1_ASAP7_75t_L A=eco1_b1 B=eco1_b0 Y=eco1_n22
gate eco1_g35 NOR2x1_ASAP7_75t_L A=eco1_n22 B=eco1_n21 Y=eco1_out6
gate eco1_g36 INVx1_ASAP7_75t_L A=net28629 Y=eco1_n23
gate eco1_g37 NAND2x1_ASAP7_75t_L A=eco1_n23 B=net2254 Y=eco1_n24
gate eco1_g38 NOR2x1_ASAP7_75t_L A=eco1_n24 B=net1331 Y=eco1_n25
gate eco1_g39 NAND2x1_ASAP7_75t_L A=eco1_n25 B=net28627 Y=eco1_n26
gate eco1_g40 INVx1_ASAP7_75t_L A=net2265 Y=eco1_n27
gate eco1_g41 NOR2x1_ASAP7_75t_L A=eco1_n27 B=net1336 Y=eco1_n28
gate eco1_g42 NOR2x1_ASAP7_75t_L A=net1335 B=net1333 Y=eco1_n29
gate eco1_g43 NAND2x1_ASAP7_75t_L A=eco1_n28 B=eco1_n29 Y=eco1_n30
gate eco1_g44 NOR2x1_ASAP7_75t_L A=eco1_n26 B=eco1_n30 Y=eco1_d0
gate eco1_g45 INVx1_ASAP7_75t_L A=net2247 Y=eco1_n31
gate eco1_g46 NOR2x1_ASAP7_75t_L A=net1325 B=eco1_n31 Y=eco1_n32
gate eco1_g47 NOR2x1_ASAP7_75t_L A=net1327 B=net22199 Y=eco1_n33
gate eco1_g48 NAND2x1_ASAP7_75t_L A=eco1_n33 B=eco1_n32 Y=eco1_n34
gate eco1_g49 NOR2x1_ASAP7_75t_L A=net1321 B=net1323 Y=eco1_n35
gate eco1_g50 INVx1_ASAP7_75t_L A=net2243 Y=eco1_n36
gate eco1_g51 NOR2x1_ASAP7_75t_L A=net19073 B=eco1_n36 Y=eco1_n37
gate eco1_g52 NAND2x1_ASAP7_75t_L A=eco1_n37 B=eco1_n35 Y=eco1_n38
gate eco1_g53 NOR2x1_ASAP7_75t_L A=eco1_n38 B=eco1_n34 Y=eco1_d1
flop eco1_f0 SDFHx1_ASAP7_75t_L u_config.address_high_seed_q$_DFF_P_ u_config.counter[608]$_DFFE_PP_ D=eco1_d0 QN=eco1_q0
flop eco1_f1 SDFHx1_ASAP7_75t_L u_config.address_low_seed_q$_DFF_P_ u_config.counter[608]$_DFFE_PP_ D=eco1_d1 QN=eco1_q1
rewire _081644_ eco1_out0
connect _137362_ A3 eco1_out1
connect _137363_ A3 eco1_out1
connect _137364_ A3 eco1_out1
connect _137367_ A3 eco1_out1
connect _137368_ A3 eco1_out1
connect _151931_ A3 eco1_out1
connect _151932_ A3 eco1_out1
connect _151933_ A3 eco1_out1
connect _151934_ A3 eco1_out1
connect _151935_ A3 eco1_out1
connect _162535_ A3 eco1_out1
connect _137359_ A eco1_out2
connect _137369_ B3 eco1_out2
connect _152542_ B3 eco1_out3
connect remap26545 A2 eco1_out3
connect _152544_ A3 eco1_out4
connect _152546_ A3 eco1_out4
connect _152547_ A3 eco1_out4
connect _152549_ A3 eco1_out4
connect _152552_ A3 eco1_out4
connect _152553_ A3 eco1_out4
connect _152554_ A3 eco1_out4
connect _152557_ A3 eco1_out4
connect _152558_ A3 eco1_out4
connect _152559_ A3 eco1_out4
connect _152560_ A3 eco1_out4
rewire _098658_ eco1_out5
rewire _089211_ eco1_out6
