# Made by eco/patch_netlist.py from the syntheses of the frozen and the patched RTL and the
# routed netlist of the frozen layout. Remake with: make eco-patch
#
# gate NAME KIND PIN=NET ...    a spare cell of KIND, its pins on these nets
# rewire NET NEW                every sink of routed net NET moves to net NEW
# connect INSTANCE PIN NET      one pin moves to net NET: a gate behind a buffer tree takes
#                               the new value, or a scan pin behind a rewired net the old one
gate eco1_g0 NAND2x1_ASAP7_75t_L A=net25416 B=_056127_ Y=eco1_n0
gate eco1_g1 OAI21x1_ASAP7_75t_L A1=_070670_ A2=eco1_n0 B=_098658_ Y=eco1_n1
gate eco1_g2 NAND2x1_ASAP7_75t_L A=_026207_ B=_026212_ Y=eco1_n2
gate eco1_g3 NAND2x1_ASAP7_75t_L A=_081303_ B=eco1_n2 Y=eco1_n3
gate eco1_g4 OAI21x1_ASAP7_75t_L A1=_026241_ A2=eco1_n3 B=_026363_ Y=eco1_out1
gate eco1_g5 INVx1_ASAP7_75t_L A=eco1_out1 Y=eco1_out2
gate eco1_g6 INVx1_ASAP7_75t_L A=_089211_ Y=eco1_n4
gate eco1_g7 OAI21x1_ASAP7_75t_L A1=eco1_n2 A2=_081644_ B=net15469 Y=eco1_n5
gate eco1_g8 INVx1_ASAP7_75t_L A=eco1_n5 Y=eco1_out0
gate eco1_g9 NAND2x1_ASAP7_75t_L A=eco1_n1 B=net19527 Y=eco1_out5
gate eco1_g10 NOR2x1_ASAP7_75t_L A=eco1_n2 B=eco1_n4 Y=eco1_out6
gate eco1_g11 BUFx2_ASAP7_75t_L A=eco1_out2 Y=eco1_out3
gate eco1_g12 BUFx2_ASAP7_75t_L A=eco1_out1 Y=eco1_out4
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
