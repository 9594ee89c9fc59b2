source [file join [file dirname [info script]] sram_clock.tcl]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers by no plan. Their clock pins are taken off here and hung on the
# register tree at the planned lead once it is built.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach iterm [sram_clock_iterms $block] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend ::sram_clock_nets [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]
    $iterm disconnect
}
puts "SRAM clocks: [expr {[llength $::sram_clock_nets] / 3}] pins taken off the clock nets"
