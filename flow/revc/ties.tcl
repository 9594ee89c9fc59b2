# SRAM TIES

# Placement gives every tied SRAM pin (BIST inputs, masks, delay selects) a tie cell of its
# own, some 2,300 cells and 17,000 um2, and repair splits any shared tie again. After
# detailed placement, runs of up to eight pins of one level along each macro edge share one
# tie cell instead, eight being the fanout limit of the kit's cells.
set tie_fanout 8

set block [ord::get_db_block]
set removed 0
set kept 0
set shared_nets {}
set macros [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ?*]
foreach macro $macros {
    set by_level [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set driver $other
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set box [[$iterm getMTerm] getBBox]
        dict lappend by_level [$master getName] [list [$box xMin] $iterm $driver]
    }
    dict for {level pins} $by_level {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set run [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
            set shared [[lindex $run 0 2] getNet]
            lappend shared_nets $shared
            incr kept
            foreach item [lrange $run 1 end] {
                lassign $item - iterm driver
                set old_net [$iterm getNet]
                set tie [$driver getInst]
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                $iterm connect $shared
                incr removed
            }
        }
    }
}
# Repair would split them again, so the shared ties are left alone from here on.
foreach net $shared_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
puts "SRAM ties: $kept tie cells serve the tied SRAM pins, $removed removed"
