# Made by eco/patch_netlist.py from the syntheses of the frozen and the patched RTL and the
# routed netlist of the frozen layout. Remake with: make eco-patch
#
# gate NAME KIND PIN=NET ...    a spare cell of KIND, its pins on these nets
# rewire NET NEW                every sink of routed net NET moves to net NEW
# keep INSTANCE PIN NET         a scan pin behind a rewired net goes back to the old value
gate eco1_g0 NAND2x1_ASAP7_75t_L A=_026207_ B=_026212_ Y=eco1_n0
gate eco1_g1 OAI21x1_ASAP7_75t_L A1=eco1_n0 A2=_081644_ B=net15469 Y=eco1_n1
gate eco1_g2 INVx1_ASAP7_75t_L A=eco1_n1 Y=eco1_out0
gate eco1_g3 NAND2x1_ASAP7_75t_L A=_081303_ B=eco1_n0 Y=eco1_n2
gate eco1_g4 OAI21x1_ASAP7_75t_L A1=_026241_ A2=eco1_n2 B=_026363_ Y=eco1_n3
gate eco1_g5 INVx1_ASAP7_75t_L A=eco1_n3 Y=eco1_out1
gate eco1_g6 NAND2x1_ASAP7_75t_L A=net25416 B=_056127_ Y=eco1_n4
gate eco1_g7 OAI21x1_ASAP7_75t_L A1=eco1_n4 A2=_070670_ B=_098658_ Y=eco1_n5
gate eco1_g8 NAND2x1_ASAP7_75t_L A=eco1_n5 B=net19527 Y=eco1_out2
gate eco1_g9 INVx1_ASAP7_75t_L A=_089211_ Y=eco1_n6
gate eco1_g10 NOR2x1_ASAP7_75t_L A=eco1_n6 B=eco1_n0 Y=eco1_out3
rewire _081644_ eco1_out0
rewire _026363_ eco1_out1
rewire _098658_ eco1_out2
rewire _089211_ eco1_out3
keep u_record.records[374]$_DFFE_PP_ SI _026363_
