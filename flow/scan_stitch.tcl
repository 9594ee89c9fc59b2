source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set band [to_dbu $block 20]

# CLOCK DOMAINS

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "scan flip-flop [$inst getName] is clocked from '$source', neither clk nor pclk"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    dict lappend flops $source [list $inst [expr {$x + [$master getWidth] / 2}] \
        [expr {$y + [$master getHeight] / 2}]]
}

# ORDER

# The clk flip-flops, gated ones included, go to the core chains in slices of equal count
# from west to east, and those of pclk to the last chain. Each chain runs up the west half
# of its slice and back down the east half, in bands that alternate in x, so that both
# ends lie near the scan ports on the south edge.
proc snake {items band rising} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {$y / $band}]
        if {!$rising} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc u_turn {items band} {
    set items [lsort -integer -index 1 $items]
    set half [expr {[llength $items] / 2}]
    concat [snake [lrange $items 0 [expr {$half - 1}]] $band 1] \
        [snake [lrange $items $half end] $band 0]
}

# synchronizer stages off the chain end
proc settle_end {chain barred} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $chain $index 0] getName]
        set free 1
        foreach pattern $barred {
            if {[string match $pattern $name]} {
                set free 0
            }
        }
        if {$free} {
            break
        }
    }
    if {$index < 0} {
        error "every flip-flop of a chain is a synchronizer stage"
    }
    concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $::core_chains} {incr chain} {
    set size [expr {$count / $::core_chains + ($chain < $count % $::core_chains)}]
    set slice [lrange $core_flops $start [expr {$start + $size - 1}]]
    lappend chains [settle_end [u_turn $slice $band] $::scan_end_barred]
    incr start $size
}
lappend chains [settle_end [u_turn [dict get $flops pclk] $band] $::scan_end_barred]

# WIRING

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}

# The tie cells that held scan_out low go.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead $input
            }
        }
    }
}

set ::scan_net_count 0
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach item [lindex $chains $chain] {
        set inst [lindex $item 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block [$inst findITerm Q]]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
        remove_dead $old
    }
    lappend lengths [llength [lindex $chains $chain]]
}
puts "Scan chains: [llength $chains], lengths $lengths"
