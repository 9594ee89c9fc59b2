source [file join [file dirname [info script]] .. revd pre_cts.tcl]

# BANK CLOCK GATES

# Each gate of the third patch goes to the centre of the registers that it clocks, so that
# the gated net stays short and the tree sees the bank as one cluster behind its gate. The
# inverse engine's and the mask lanes' gates keep their places.
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_mask_lane* $name]
        || [string match u_inverse_engine.* $name]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock gate $name drives no register"
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    lappend moved $inst
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus FIRM
}
puts "Bank clock gates: [llength $moved] placed at the centre of their registers"
