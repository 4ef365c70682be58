# Cut resistances for extraction

# The flow's database carries the platform's per-cut resistances, but a layout read from the DEF
# and the technology LEF has none, and an extraction then leaves every via out of the RC network.
# Timing on such a SPEF read up to 12 ps more hold at FF than the sign-off. We load the values
# from the platform's RC settings, which are in kilohms like the rest of its units.
proc set_via_resistance {rc_tcl} {
    set channel [open $rc_tcl]
    set text [read $channel]
    close $channel
    set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
    if {![llength $cuts]} { error "$rc_tcl gives no via resistance" }
    foreach {- name kilohms} $cuts {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "$rc_tcl names the via layer $name, which the technology lacks" }
        $layer setResistance [expr {$kilohms * 1000.0}]
    }
    puts "via resistance: [join [lmap {- name kilohms} $cuts { format "%s %.1f" $name [expr {$kilohms * 1000.0}] }] {, }] ohm"
}
