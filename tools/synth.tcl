# Synthesis of xru: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS

lassign $argv file_list sdc_file out_dir threads
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty at SS, LVT first
foreach vt {LVT SLVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Barred cells
# Flops without a scan twin are barred, because the layout swaps every flop for its SDFH or SDFL
# twin after the floorplan. Scan flops and clock gates come only from the RTL or the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG*}

# Registers as written
# The register checks of sign-off pair the netlist's flops with the RTL's by name, so none may be
# joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# Sources, top last
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
read_slang -top xru {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high
report_results

file mkdir $out_dir
write_netlist $out_dir/xru.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
