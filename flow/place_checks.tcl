source [file join [file dirname [info script]] plan.tcl]

# Every check runs, and any fault then stops the flow.
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS

# The timer must see every endpoint and input as constrained.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend faults "check_setup is not clean"
}

# Every name in the constraints must match. The file runs again in a child interpreter
# in which only the queries act, each pattern on its own, against this design.
proc query_checked {command args} {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    set found {}
    foreach pattern $patterns {
        set matched [$command -quiet {*}$options $pattern]
        if {[llength $matched] == 0} {
            lappend ::unmatched "$command $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

proc driver_checked {args} {
    set index [lsearch -exact $args -lib_cell]
    if {$index >= 0 && [llength [get_lib_cells -quiet [lindex $args $index+1]]] == 0} {
        lappend ::unmatched "set_driving_cell -lib_cell [lindex $args $index+1]"
    }
}

set ::unmatched {}
set child [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    interp alias $child $command {} query_checked $command
}
interp alias $child set_driving_cell {} driver_checked
interp eval $child {
    proc source {args} {}
    proc unknown {args} { return {} }
}
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
set channel [open $sdc_file]
interp eval $child [read $channel]
close $channel
interp delete $child
foreach query $::unmatched {
    lappend faults "'$query' in the constraints matches nothing"
}

# MACROS

lassign [row_grid $block] origin_x origin_y site_width row_height
set core [$block getCoreArea]
set planned {}
foreach {pattern orient} [concat $::west_column $::east_column] {
    set inst [find_macro $block $pattern]
    dict set planned [$inst getName] $orient
}
set boxes {}
foreach inst [block_instances $block] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
        lappend faults "macro $name is off the site grid"
    }
    if {![dict exists $planned $name]} {
        lappend faults "macro $name is not in the floorplan"
    } elseif {[$inst getOrient] ne [dict get $planned $name]} {
        lappend faults "macro $name is [$inst getOrient], planned [dict get $planned $name]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# SUPPLIES

# Every supply pin is on VDD or VSS, and each shape of a macro's supply pins meets a via
# of its own net.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Vias from Metal4 up, where the SRAM grid meets the macros' supply columns.
proc metal4_vias {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $found
}

set vias [dict create VDD [metal4_vias [$block findNet VDD]] VSS [metal4_vias [$block findNet VSS]]]
foreach inst [block_instances $block] {
    lassign [$inst getLocation] left bottom
    set height [[$inst getMaster] getHeight]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set net_vias [dict get $vias [$net getName]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set x0 [expr {$left + [$shape xMin]}]
                set x1 [expr {$left + [$shape xMax]}]
                if {$mirrored} {
                    set y0 [expr {$bottom + $height - [$shape yMax]}]
                    set y1 [expr {$bottom + $height - [$shape yMin]}]
                } else {
                    set y0 [expr {$bottom + [$shape yMin]}]
                    set y1 [expr {$bottom + [$shape yMax]}]
                }
                set met 0
                foreach box $net_vias {
                    lassign $box via_x0 via_y0 via_x1 via_y1
                    if {$via_x0 >= $x0 && $via_x1 <= $x1 && $via_y0 >= $y0 && $via_y1 <= $y1} {
                        set met 1
                        break
                    }
                }
                if {!$met} {
                    lappend faults "a shape of [$inst getName]/[[$iterm getMTerm] getName] meets no via"
                }
            }
        }
    }
}

foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} {
        lappend faults "the $net grid is not connected: $message"
    }
}

# VERDICT

if {[llength $faults]} {
    foreach fault $faults {
        puts "Placement check: $fault"
    }
    error "[llength $faults] placement check faults"
}
puts "Placement checks passed"
