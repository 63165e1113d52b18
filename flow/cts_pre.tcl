# ============================================================================
# cts_pre.tcl : clock wire model and SRAM clock pins before the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree is routed from M5 up,
# so its buffers are sized for M5.
set_wire_rc -clock -layer M5

# Clock gates, clock buffers and scan flops keep their padding (padding.tcl).
source [file join [file dirname [info script]] padding.tcl]

# The tree builder would give the twelve SRAMs a macro tree of their own,
# clocked well ahead of the flops. Their clock pins leave the net now and join
# a leaf of the register tree once it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
        error "[$inst getName]/clk has no clock net"
    }
    $pin disconnect
    lappend ::sram_clock_pins $pin
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins off the clk net"
