set hook_dir [file dirname [info script]]
source [file join $hook_dir sram_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set corner [find_scene slow]
set tap_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_CELL)]
set chain_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_CHAIN_CELL)]

# TREE NETS

proc is_buffer {master} {
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    dict get $::buffer_masters $name
}
set ::buffer_masters {}

# Nets of the tree below each SRAM's former clock net, as {net loads}, through buffers
# only, so that no branch behind another clock gate or an inverter is taken, nor another
# SRAM's chain. Only nets with room for another load under the fanout limit of 8 count,
# and not the port's net, whose driver is weak.
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[string match sram_clock_* [$net getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
        if {$loads < 8 && ![llength [$net getBTerms]]} {
            lappend found [list $net $loads]
        }
    }
    return $found
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

# The pin of a net nearest a point, as {distance x y}.
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            lappend best [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $pin_x $pin_y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {$found} {
            lappend best [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $pin_x $pin_y]
        }
    }
    lindex [lsort -integer -index 0 $best] 0
}

# The SRAM pins are fed by a chain of buffers from a tree net. The first, small one stands
# at that net's pin nearest the SRAM, so the tree sees one light load, then one every
# spacing, and the last in front of the pins, so that their slew stays sharp. The chain
# runs upright, then level with the pins, so that it reaches them along the channel in
# front of them.
proc chain_points {from_x from_y to_x to_y spacing} {
    set upright [expr {abs($to_y - $from_y)}]
    set length [expr {$upright + abs($to_x - $from_x)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set points {}
    for {set index 0} {$index <= $count} {incr index} {
        set along [expr {double($length) * $index / $count}]
        if {$along <= $upright} {
            set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
            lappend points [list $from_x [expr {round($y)}]]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $upright)}]
            lappend points [list [expr {round($x)}] $to_y]
        }
    }
    return $points
}

proc build_chain {block tap_master master name source points loads} {
    set cells {}
    set net $source
    set index 0
    foreach point $points {
        if {$index == 0} {
            set cell [odb::dbInst_create $block $tap_master "sram_clock_buffer_${name}_$index"]
        } else {
            set cell [odb::dbInst_create $block $master "sram_clock_buffer_${name}_$index"]
        }
        lassign $point x y
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
        $cell setPlacementStatus PLACED
        set out [odb::dbNet_create $block "sram_clock_${name}_$index"]
        $out setSigType CLOCK
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $out
            }
        }
        lappend cells $cell
        set net $out
        incr index
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    return $cells
}

proc remove_chain {block cells} {
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        odb::dbInst_destroy $cell
        foreach iterm [$out getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $out
    }
}

# TAPS

# The SRAMs hang on the tree net whose arrival at the slow corner, plus the delay of the
# chain from it, comes nearest the mean register arrival less the lead. Taking the lead
# from the tree's own levels adds no cells on the register side, where a delay would sit
# in every leaf. SRAMs whose pins face one channel share a chain.
set spacing [expr {round(600.0 * $dbu)}]
set clearance [expr {round(8.0 * $dbu)}]
set reach [expr {round(150.0 * $dbu)}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_arrival [register_clock_pins clk] clk $corner]
set target [expr {$register_mean - $lead}]
puts [format "SRAM clocks: mean register arrival %.3f ns at slow, lead %.3f ns" $register_mean $lead]

# Candidates as {net arrival stages x y loads}, from the net's pin nearest the spot.
proc candidates {block root x y spacing corner} {
    set found {}
    foreach entry [tree_nets [$block findNet $root]] {
        lassign $entry net loads
        set time [clock_arrival [net_driver $net] clk $corner]
        if {$time ne ""} {
            lassign [nearest_pin $net $x $y] distance pin_x pin_y
            set stages [expr {max(1, int(ceil(double($distance) / $spacing))) + 1}]
            lappend found [list $net $time $stages $pin_x $pin_y $loads]
        }
    }
    return $found
}

# Candidates best first, as a delay per buffer foretells them.
proc rank_nets {candidates target stage_delay} {
    set ranked {}
    foreach entry $candidates {
        lassign $entry net time stages
        lappend ranked [list [expr {abs($time + $stages * $stage_delay - $target)}] $stages $entry]
    }
    if {![llength $ranked]} {
        error "no net of the tree has room for another SRAM chain"
    }
    lmap entry [lsort -real -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }
}

proc hang {block tap_master chain_master name entry group spacing} {
    lassign $entry net time stages pin_x pin_y
    lassign [dict get $group spot] x y
    build_chain $block $tap_master $chain_master $name $net \
        [chain_points $pin_x $pin_y $x $y $spacing] [dict get $group loads]
}

# Groups of SRAMs on one former clock net, with spots in front of their pins, clear of
# the macros, that lie within reach of each other.
set groups {}
foreach {inst pin root} $::sram_clock_nets {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    set box [$inst getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $clearance}]
    } else {
        set y [expr {[$box yMax] + $clearance}]
    }
    set joined ""
    dict for {name group} $groups {
        lassign [dict get $group spot] group_x group_y
        if {[dict get $group root] eq $root && abs($x - $group_x) + abs($y - $group_y) <= $reach} {
            set joined $name
        }
    }
    if {$joined eq ""} {
        set joined [$inst getName]
        dict set groups $joined [dict create root $root spot [list $x $y] srams {} loads {}]
    }
    set group [dict get $groups $joined]
    if {[$inst getName] ni [dict get $group srams]} {
        dict lappend group srams [$inst getName]
    }
    dict lappend group loads [$inst findITerm $pin]
    set count [llength [dict get $group loads]]
    lassign [dict get $group spot] group_x group_y
    dict set group spot [list [expr {($group_x * ($count - 1) + $x) / $count}] \
        [expr {($group_y * ($count - 1) + $y) / $count}]]
    dict set groups $joined $group
}

# first chains, on a guess of 0.2 ns a buffer
dict for {name group} $groups {
    lassign [dict get $group spot] x y
    set entry [lindex [rank_nets [candidates $block [dict get $group root] $x $y $spacing $corner] \
        $target 0.2] 0]
    dict set chains $name [hang $block $tap_master $chain_master $name $entry $group $spacing]
    dict set sources $name $entry
}
global_connect

# The chains load the tree, so each round takes the registers' mean and the nets'
# arrivals again. A chain off its lead by more than the window is tried anew from the
# three nets that its measured delay per buffer ranks best, and the one that measures
# nearest stays. A chain's delay varies with its spans, so trying beats foretelling.
set window 0.05
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set register_mean [mean_arrival [register_clock_pins clk] clk $corner]
    set target [expr {$register_mean - $lead}]
    set moved 0
    dict for {name group} $groups {
        set standing [dict get $sources $name]
        lassign $standing net time stages
        set arrival [clock_arrival [get_pins $name/A_CLK] clk $corner]
        if {abs($arrival - $target) <= $window} {
            continue
        }
        set measured [expr {($arrival - [clock_arrival [net_driver $net] clk $corner]) / $stages}]
        remove_chain $block [dict get $chains $name]
        lassign [dict get $group spot] x y
        set options [candidates $block [dict get $group root] $x $y $spacing $corner]
        set best [list [expr {abs($arrival - $target)}] $standing]
        set tried 0
        foreach entry [rank_nets $options $target $measured] {
            set same [expr {[lindex $entry 0] eq $net && [lindex $entry 2] == $stages}]
            if {$same || $tried == 3} {
                continue
            }
            incr tried
            set cells [hang $block $tap_master $chain_master $name $entry $group $spacing]
            global_connect
            estimate_parasitics -placement
            set miss [expr {abs([clock_arrival [get_pins $name/A_CLK] clk $corner] - $target)}]
            remove_chain $block $cells
            if {$miss < [lindex $best 0]} {
                set best [list $miss $entry]
            }
        }
        set entry [lindex $best 1]
        dict set chains $name [hang $block $tap_master $chain_master $name $entry $group $spacing]
        dict set sources $name $entry
        if {$entry ne $standing} {
            incr moved
        }
    }
    global_connect
    puts "SRAM clocks: round $round, mean register arrival [format %.3f $register_mean] ns, $moved chains moved"
    if {!$moved} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# LEAD

set register_mean [mean_arrival [register_clock_pins clk] clk $corner]
dict for {name cells} $chains {
    foreach cell $cells {
        set_dont_touch [$cell getName]
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [[$iterm getNet] getName]
            }
        }
    }
    set net [lindex [dict get $sources $name] 0]
    foreach sram [dict get $groups $name srams] {
        set time [clock_arrival [get_pins $sram/A_CLK] clk $corner]
        puts [format "SRAM clocks: %s from %s by %d buffers at %.3f ns, lead %.3f ns" $sram \
            [$net getName] [llength $cells] $time [expr {$register_mean - $time}]]
    }
}

# REPAIR

# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [file join $hook_dir .. constraints func.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_def $::env(RESULTS_DIR)/4_cts.def
