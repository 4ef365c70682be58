# Before the clock tree

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops. Their
# clock pins are disconnected for the build and join the register tree in cts_post.tcl.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
