# Maps the logic of a metal-only change onto the kinds of spare cells: gatesyn tools/eco_map.tcl IN.v OUT.v

lassign $argv in_file out_file
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The spare kinds, all LVT
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set spare_kinds {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $spare_kinds $name] < 0} { lappend barred $name }
}
set_dont_use $barred
set_thread_count 1

read_slang -top eco_patch $in_file
synthesize -goal area
write_netlist -flat -noattr $out_file
