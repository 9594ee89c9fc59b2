source [file join [file dirname [info script]] plan.tcl]

set source_dir $::env(ECO_SOURCE)
set fill_reach 50.0        ;# um beside a new cell's target, in its row and two on each side, from which fillers go
set displacement {100 40}  ;# um, x and y, that legalization may move a new cell
set leaf_reach 120.0       ;# um from a new flip-flop to the driver of the clock leaf it joins
set leaf_fanout 8          ;# the Liberty fanout limit, clock nets included

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_reach_dbu [expr {round($leaf_reach * $dbu)}]
set report [open $::env(REPORTS_DIR)/6_patch.rpt w]
set ::report $report
puts $report "# Functional ECO on [file tail $source_dir], patch [file tail [file dirname $::env(ECO_PATCH)]]"

proc is_filler {master} {
    regexp {^sg13g2_(fill|decap)_} [$master getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_filler [$inst getMaster]]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Rev B's rounds leave their frozen cells and clock nets marked untouchable in the database.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

global_route -start_incremental

# NETLIST PATCH

# The patch names for each input either one net or the layout's nets that carry its
# function. A choice among those waits until the cell has a place.
set ::new_cells {}
set ::new_registers {}
set ::choices {}
set ::touched_nets {}
set ::removed 0

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "functional ECO: no net $name"
    }
    return $net
}

# An earlier ECO on the layout may have taken a name, so a new one takes the next free number.
proc free_number {prefix number} {
    while {[[ord::get_db_block] findInst "$prefix$number"] ne "NULL"} {
        incr number
    }
    return $number
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend ::new_cells $inst
}

# Register names keep the database's escaped form of their bit index.
proc eco_register {name master} {
    set name [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set twin [dict get $::scan_twins $master]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $twin] $name]
    lappend ::new_cells $inst
    lappend ::new_registers $inst
}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

proc eco_connect {name pin nets} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional ECO: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {[llength $nets] > 1} {
        lappend ::choices [list $iterm $nets]
    } else {
        connect_pin $iterm [find_net [lindex $nets 0]]
    }
}

# A new register's clock port, clk unless the patch names another.
set ::register_clocks [dict create]
proc eco_clock {name {clock clk}} {
    set name [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    dict set ::register_clocks $name $clock
}

proc register_clock {inst} {
    set name [$inst getName]
    expr {[dict exists $::register_clocks $name] ? [dict get $::register_clocks $name] : "clk"}
}

proc eco_remove {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ::touched_nets $net
        }
    }
    odb::dbInst_destroy $inst
    incr ::removed
}

source $::env(ECO_PATCH)

# Nets left with no pin go, wires and all.
set kept_nets {}
foreach net [lsort -unique $::touched_nets] {
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend kept_nets $net
    }
}
set ::touched_nets $kept_nets
puts $report "patch: [llength $::new_cells] cells added ([llength $::new_registers] scan flip-flops),\
    $::removed removed, [llength $::choices] inputs with a choice of nets"

# PLACE

# Each new cell goes to the middle of the fixed pins on its nets, and of the new cells
# next to it, which settles in a few passes. A new register goes to the middle of its
# data input's net alone, so that the stall bit is registered at the east pins.
proc net_places {net skip} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $skip && [$inst getPlacementStatus] ne "NONE"} {
            lappend places [center $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $places
}

proc settle {cells passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $cells {
            set xs {}
            set ys {}
            set register [expr {[$inst findITerm SCD] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                if {$register && [[$iterm getMTerm] getName] ne "D"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} {
                    continue
                }
                foreach place [net_places $net $inst] {
                    lappend xs [lindex $place 0]
                    lappend ys [lindex $place 1]
                }
            }
            if {[llength $xs]} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
                    [expr {$y - [[$inst getMaster] getHeight] / 2}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

settle $::new_cells 12

# Among nets of the same function, the one whose driver is nearest the new cell, with room
# under the fanout limit.
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

# Where no net of the function has room under the fanout limit within reach, a new buffer
# beside the new pin is driven from the nearest such net, which hands it the existing load
# nearest to the new pin so that its own count stays. Later pins nearby share the buffer.
set ::splits 0
set ::split_nets [dict create]
proc attach {iterm names reach fanout} {
    set key [lindex $names 0]
    if {[dict exists $::split_nets $key]} {
        lappend names {*}[dict get $::split_nets $key]
    }
    # A port's own net is taken only where no buffered copy of it exists, since every
    # input port meets the logic through its buffer.
    set inside [lmap name $names {
        expr {[string match _*_p_odb__dbNet $name] || [[find_net $name] getBTermCount] == 0 ? $name : [continue]}
    }]
    if {[llength $inside]} {
        set names $inside
    }
    lassign [center [$iterm getInst]] x y
    set best ""
    set nearest ""
    foreach name $names {
        set net [expr {[string match _*_p_odb__dbNet $name] ? $name : [find_net $name]}]
        set loads [expr {[$net getITermCount] - 1 - ($net eq [$iterm getNet])}]
        lassign [driver_place $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {$loads < $fanout && $distance <= $reach && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        if {$best ne [$iterm getNet]} {
            connect_pin $iterm $best
        }
        return
    }
    set block [ord::get_db_block]
    set number [free_number eco_split_ [incr ::splits]]
    set ::splits $number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco_split_$number"]
    set output [odb::dbNet_create $block "eco_split_net_$number"]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    set moved ""
    foreach other [$nearest getITerms] {
        if {[$other isInputSignal] && [$other getInst] ne $buffer && [$other getInst] ni $::new_cells} {
            lassign [center [$other getInst]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$moved eq "" || $distance < $moved_distance} {
                set moved $other
                set moved_distance $distance
            }
        }
    }
    if {[$iterm getNet] eq $nearest} {
        $iterm disconnect
    }
    connect_pin $iterm $output
    if {$moved ne "" && [$nearest getITermCount] - 1 > $fanout} {
        connect_pin $moved $output
    }
    lappend ::touched_nets $nearest $output
    dict lappend ::split_nets $key $output
    puts $::report [format "split of %s for %s/%s: %s" [$nearest getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName]]
}

# A new register whose data input is itself a choice has no place yet. It takes the place of
# the driver of its first candidate, the net that carries the function itself, before any
# choice is judged by distance: a register placed at the origin would otherwise take its other
# inputs from the far corner.
set placed_late 0
foreach choice $::choices {
    lassign $choice iterm names
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" && [[$iterm getMTerm] getName] eq "D"} {
        lassign [driver_place [find_net [lindex $names 0]]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr placed_late
    }
}
if {$placed_late} {
    settle $::new_cells 12
}

foreach choice $::choices {
    lassign $choice iterm names
    attach $iterm $names $leaf_reach_dbu $leaf_fanout
}
settle $::new_cells 4

# CLOCK

# Each new flip-flop joins the nearest ungated leaf of its clock with room under the fanout
# limit. Where none is within reach, a buffer beside the nearest leaf's driver, on the same
# branch, becomes a new leaf. New leaves of clk keep the names of release 1.1.
proc eco_leaf_tag {clock} {
    expr {$clock eq "clk" ? "" : "${clock}_"}
}

proc leaf_nets {clock} {
    set leaves {}
    set tag [eco_leaf_tag $clock]
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp "^clknet_leaf_\\d+_${clock}\$|^clknet_leaf_eco_${tag}\\d+\$" [$net getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set added_leaves {}
set clock_nets {}
set reach [expr {$leaf_reach * $dbu}]
set waiting_by_clock [dict create]
foreach inst $::new_registers {
    lassign [center $inst] x y
    set best ""
    foreach net [leaf_nets [register_clock $inst]] {
        lassign [center [net_driver $net]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {[$net getITermCount] - 1 < $leaf_fanout && $distance <= $reach
                && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        dict lappend waiting_by_clock [register_clock $inst] [list $inst $x $y]
        continue
    }
    [$inst findITerm CLK] connect $best
    lappend clock_nets $best
    puts $report [format "clock of %s: %s (%d sinks), driver %.1f um away" [$inst getName] [$best getName] \
        [expr {[$best getITermCount] - 1}] [expr {$best_distance / double($dbu)}]]
}

# The rest go in groups of up to eight nearby flip-flops of one clock, each group on a new
# leaf buffer beside the leaf driver of that clock nearest the group whose branch has room.
set leaf_count [dict create]
dict for {clock waiting} $waiting_by_clock {
    while {[llength $waiting]} {
        set waiting [lsort -integer -index 1 $waiting]
        lassign [lindex $waiting 0] seed sx sy
        set ranked [lsort -integer -index 0 [lmap entry $waiting {
            list [expr {abs([lindex $entry 1] - $sx) + abs([lindex $entry 2] - $sy)}] $entry
        }]]
        set group {}
        set rest {}
        foreach pair $ranked {
            if {[llength $group] < $leaf_fanout && [lindex $pair 0] <= $reach} {
                lappend group [lindex $pair 1]
            } else {
                lappend rest [lindex $pair 1]
            }
        }
        set waiting $rest
        set gx [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
        set nearby {}
        foreach net [leaf_nets $clock] {
            set driver [net_driver $net]
            lassign [center $driver] dx dy
            lappend nearby [list [expr {abs($dx - $gx) + abs($dy - $gy)}] $driver]
        }
        set branch ""
        foreach entry [lsort -real -index 0 $nearby] {
            set driver [lindex $entry 1]
            set branch [[$driver findITerm A] getNet]
            if {[$branch getITermCount] - 1 < $leaf_fanout} {
                break
            }
            set branch ""
        }
        if {$branch eq ""} {
            error "functional ECO: no $clock branch with room for a leaf buffer"
        }
        set tag [eco_leaf_tag $clock]
        dict incr leaf_count $clock
        set number [free_number clkbuf_leaf_eco_$tag [dict get $leaf_count $clock]]
        dict set leaf_count $clock $number
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_eco_$tag$number"]
        set leaf [odb::dbNet_create $block "clknet_leaf_eco_$tag$number"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm X] connect $leaf
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer
        lappend added_leaves $buffer
        lappend clock_nets $branch $leaf
        puts $report [format "leaf buffer %s (%s) on %s, beside %s, %.1f um from the middle of its %d flip-flops" \
            [$buffer getName] [[$buffer getMaster] getName] [$branch getName] [$driver getName] \
            [expr {[lindex $entry 0] / double($dbu)}] [llength $group]]
        foreach entry $group {
            lassign $entry inst x y
            [$inst findITerm CLK] connect $leaf
            puts $report [format "clock of %s: %s, driver %.1f um away" [$inst getName] [$leaf getName] \
                [expr {(abs([lindex [center $driver] 0] - $x) + abs([lindex [center $driver] 1] - $y)) / double($dbu)}]]
        }
    }
}
set clock_nets [lsort -unique $clock_nets]

# SCAN

# Each new flip-flop takes scan_en from the nearest net of its buffer tree with room, the
# tree's inverters counted so that the net carries scan_en and not its inverse.
set enable_nets {}
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier end] net inverted
    set frontier [lrange $frontier 0 end-1]
    if {!$inverted} {
        lappend enable_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend frontier [list [repeater_output $inst] [expr {$inverted ^ ($kind eq "inv")}]]
        }
    }
}
foreach inst $::new_registers {
    attach [$inst findITerm SCE] $enable_nets $leaf_reach_dbu $leaf_fanout
}
puts $report "nets split for room under the fanout limit: $::splits"

# Each new flip-flop goes into a chain after the nearest flip-flop of the layout on its own
# clock, whose output it takes as scan input and whose successor now takes its output.
set chain_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $::new_registers $inst] < 0} {
        dict lappend chain_flops [clock_source [$inst findITerm CLK]] [list $inst {*}[center $inst]]
    }
}
# The pin that carries a flip-flop's output on along its chain: the next scan input, or the
# first of the delay cells before it that serve the chain alone, or the scan output port.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]
}

proc chain_load {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    if {$depth > 12} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set output [repeater_output $inst]
            set found [chain_load $output [expr {$depth + 1}]]
            if {$found ne ""} {
                return [expr {[$output getITermCount] + [$output getBTermCount] == 2 ? $iterm : $found}]
            }
        }
    }
    return ""
}

proc chain_next {net} {
    set load [chain_load $net]
    while {$load ne "" && [$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] ne "SCD"} {
        set load [chain_load [repeater_output [$load getInst]]]
    }
    if {$load eq "" || [$load getTypeName] ne "dbITerm"} {
        return ""
    }
    return [$load getInst]
}

# A synchronizer's first stage never becomes the last flip-flop of a chain.
foreach inst $::new_registers {
    lassign [center $inst] x y
    set clock [register_clock $inst]
    set first_stage [string match *first_stage [$inst getName]]
    set best ""
    foreach entry [dict get $chain_flops $clock] {
        lassign $entry other ox oy
        if {$first_stage && [[chain_load [[$other findITerm Q] getNet]] getTypeName] eq "dbBTerm"} {
            continue
        }
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set link [[$best findITerm Q] getNet]
    set load [chain_load $link]
    if {$load eq ""} {
        error "functional ECO: no chain continues from [$best getName]"
    }
    set output [[$inst findITerm Q] getNet]
    if {[$load getTypeName] eq "dbBTerm"} {
        $load disconnect
        $load connect $output
    } else {
        connect_pin $load $output
    }
    lappend ::touched_nets $output
    connect_pin [$inst findITerm SCD] $link
    dict lappend chain_flops $clock [list $inst $x $y]
}

# Chain lengths, traced from each scan input.
set lengths {}
for {set chain 0} {$chain < $::core_chains + 1} {incr chain} {
    set next [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {$next ne ""} {
        incr length
        set next [chain_next [[$next findITerm Q] getNet]]
    }
    lappend lengths $length
}
puts "Scan chains: [llength $lengths], lengths $lengths"
puts $report "scan chain lengths: $lengths"

# LEGALIZE

# Fillers near each new cell make room, and only new cells may move.
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[is_filler [$inst getMaster]]} {
        dict lappend fillers [[$inst getBBox] yMin] $inst
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_dbu [expr {round($fill_reach * $dbu)}]
set removed_fill 0
foreach inst $::new_cells {
    set box [$inst getBBox]
    set row_y [expr {([$box yMin] / $row_height) * $row_height}]
    foreach y [list [expr {$row_y - 2 * $row_height}] [expr {$row_y - $row_height}] $row_y \
                   [expr {$row_y + $row_height}] [expr {$row_y + 2 * $row_height}]] {
        if {![dict exists $fillers $y]} {
            continue
        }
        set kept {}
        foreach other [dict get $fillers $y] {
            set near [$other getBBox]
            if {[$near xMax] >= [$box xMin] - $fill_dbu && [$near xMin] <= [$box xMax] + $fill_dbu} {
                odb::dbInst_destroy $other
                incr removed_fill
            } else {
                lappend kept $other
            }
        }
        dict set fillers $y $kept
    }
}

proc legalize {movable displacement} {
    set moving [dict create]
    foreach inst $movable {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst [$inst getLocation]]
        }
    }
    detailed_placement -max_displacement $displacement
    foreach entry $locked {
        lassign $entry inst place
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $place} {
            error "functional ECO: legalization moved the locked cell [$inst getName]"
        }
    }
}

legalize $::new_cells $displacement
puts $report "fillers taken out: $removed_fill"

# ELECTRICAL REPAIR

# Only the new and changed nets may be repaired, and only new cells may move: the rest of
# the layout is untouchable and locked.
set signal_nets {}
foreach net [lsort -unique $::touched_nets] {
    if {[$net getSigType] eq "SIGNAL"} {
        lappend signal_nets $net
    }
}
foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend signal_nets $net
        }
    }
}
set signal_nets [lsort -unique $signal_nets]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    $net setDoNotTouch 1
}
foreach net $signal_nets {
    $net setDoNotTouch 0
}
set movable [dict create]
foreach inst $::new_cells {
    dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -placement
repair_design
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set repair_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend signal_nets $net
            }
        }
    }
    if {![dict exists $before $name]} {
        lappend repair_buffers $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend signal_nets $net
            }
        }
    }
}
set signal_nets [lsort -unique $signal_nets]
puts $report "electrical repair: [llength $repair_buffers] buffers added"
if {[llength $repair_buffers]} {
    legalize $repair_buffers $displacement
}
filler_placement $::env(FILL_CELLS)
check_placement

# ROUTE

# The touched signal nets and the clock nets that gained a sink lose their wires and are
# routed again, incrementally.
foreach net [concat $signal_nets $clock_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_patch_route_drc.rpt {*}$route_args -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/6_patch_antennas.log]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_patch_route_drc.rpt {*}$route_args -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_patch_antennas.log]} {
    error "functional ECO: antenna violations remain"
}
if {![design_is_routed]} {
    error "functional ECO: nets left unrouted"
}
global_connect

# EXTRACT

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_patch.spef
read_spef $::env(RESULTS_DIR)/6_patch.spef
write_db $::env(RESULTS_DIR)/6_patch.odb

puts $report [format "rerouted: %d signal nets, %d clock nets (%s)" [llength $signal_nets] \
    [llength $clock_nets] [join [lmap net $clock_nets {$net getName}] " "]]
puts $report [format "after the patch: setup %+.3f slow, hold %+.3f slow, %+.3f fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
close $report
