set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl

# Bars by revision, from the plan. Rev A is held at placement to its floorplan figure with
# room for the buffers and larger cells that placement adds, and to the sign-off's bar once
# routed. Rev C is held at the floorplan (the scan swap done, no cell placed) and routed.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A"}]
set bars {
    A {placed {0.56 0.04} routed {0.62 0.0} aspect_slack_pct 0.0}
    C {floorplan {0.64 0.0} placed {0.70 0.0} routed {0.70 0.0} aspect_slack_pct 0.05}
}
if {![dict exists $bars $revision]} {
    error "no bars for revision $revision"
}
set stage placed
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    set stage routed
} elseif {[info exists ::env(CHECK_FLOORPLAN)] && $::env(CHECK_FLOORPLAN)} {
    set stage floorplan
}
if {![dict exists $bars $revision $stage]} {
    error "no $stage bar for revision $revision"
}
lassign [dict get $bars $revision $stage] utilization_limit utilization_tolerance
set aspect_slack [expr {[dict get $bars $revision aspect_slack_pct] / 100.0}]

# Rev C's channels are as wide as their nets need, Rev A's all 80 um.
if {$revision eq "C"} {
    source $root/flow/revc/channels.tcl
} else {
    proc channel_above {pattern orient above_orient} {
        space_above $orient $above_orient
    }
}

set chain_spread [expr {1 + ([info exists ::env(SCAN_ECO_FLOPS)] ? $::env(SCAN_ECO_FLOPS) : 0)}]
set edge_counts {west 25 east 32 north 83 south 20}
set scan_path_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

# INPUTS

# Flow settings, from the lines 'export NAME = VALUE' of the flow's make file.
set settings {}
set channel [open $root/flow/config.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc um {dbu} {
    to_microns $::block $dbu
}

# OUTLINE

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [row_grid $block] origin_x origin_y site_width row_height
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {$aspect_slack > 0} {
    if {$width < $::aspect * $height || $width > $::aspect * $height * (1 + $aspect_slack)} {
        fault [format "die %.2f x %.2f um is not 3:2 with at most %.2f %% over" [um $width] [um $height] \
            [expr {100 * $aspect_slack}]]
    }
} elseif {abs($width - $::aspect * $height) > $site_width} {
    fault [format "die %.2f x %.2f um is not 3:2 within one site" [um $width] [um $height]]
}
if {$width < $height} {
    fault "the long side of the die runs north-south"
}
foreach {side inset step} [list \
        west [expr {[$core xMin] - [$die xMin]}] $site_width \
        east [expr {[$die xMax] - [$core xMax]}] $site_width \
        south [expr {[$core yMin] - [$die yMin]}] $row_height \
        north [expr {[$die yMax] - [$core yMax]}] $row_height] {
    set limit [to_dbu $block $::core_margin]
    if {$inset < $limit || $inset >= $limit + $step} {
        fault [format "core is %.2f um inside the die on the %s edge, not %.0f um" [um $inset] $side $::core_margin]
    }
}

# UTILIZATION

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "Utilization at %s %.1f %% (cells %.0f um2, core %.0f um2, macros %.0f um2), limit %.0f %% + %.0f points" \
    $stage [expr {100 * $measured}] [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] [expr {$macro_area / 1e6}] \
    [expr {100 * $utilization_limit}] [expr {100 * $utilization_tolerance}]]
if {$measured > $utilization_limit + $utilization_tolerance} {
    fault [format "utilization %.1f %% is over %.0f %% + %.0f points" [expr {100 * $measured}] \
        [expr {100 * $utilization_limit}] [expr {100 * $utilization_tolerance}]]
}

# At the floorplan no cell is placed yet, so only the outline and utilization are held.
if {$stage eq "floorplan"} {
    if {[llength $faults]} {
        puts "Floorplan check: [llength $faults] faults"
        exit 1
    }
    puts "Floorplan check: passed"
    exit 0
}

# PINS

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set counts {west 0 east 0 north 0 south 0 inside 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [edge_of [$bterm getBBox]]
    dict incr counts $edge
    set planned ""
    dict for {side patterns} $::edge_ports {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned $side
            }
        }
    }
    if {$edge ne $planned} {
        fault "pin $name is on the $edge edge, planned $planned"
    }
}
dict for {side count} $edge_counts {
    if {[dict get $counts $side] != $count} {
        fault "[dict get $counts $side] pins on the $side edge, not $count"
    }
}

# MACROS

# Pins of a macro face north or south by where its signal pins lie in this layout.
proc facing {inst} {
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [to_dbu $::block 1.0]} {
            incr low
        } elseif {[$box yMax] - [$pin yMax] < [to_dbu $::block 1.0]} {
            incr high
        } else {
            return "neither edge"
        }
    }
    expr {$low && !$high ? "south" : $high && !$low ? "north" : "both edges"}
}

set halo [to_dbu $block $::macro_halo]
foreach {column side} [list $::west_column west $::east_column east] {
    set above ""
    foreach {pattern orient} $column {
        if {[catch { find_macro $block $pattern } inst]} {
            fault $inst
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fault "macro $name is [$inst getOrient], planned $orient"
        }
        set faces [facing $inst]
        set planned_face [expr {$orient eq "MX" ? "north" : "south"}]
        if {$faces ne $planned_face} {
            fault "macro $name has its pins on the $faces, planned $planned_face"
        }
        if {$side eq "west" && [$box xMin] - [$core xMin] >= $site_width} {
            fault "macro $name is not flush with the west edge of the core"
        }
        if {$side eq "east" && [$core xMax] - [$box xMax] >= $site_width} {
            fault "macro $name is not flush with the east edge of the core"
        }
        if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
            fault "macro $name is off the site grid"
        }
        if {$above eq ""} {
            if {[$core yMax] - [$box yMax] >= $row_height} {
                fault "macro $name is not flush with the north edge of the core"
            }
        } else {
            set gap [expr {[[lindex $above 0] yMin] - [$box yMax]}]
            set need [to_dbu $block [channel_above $pattern $orient [lindex $above 1]]]
            if {$gap < $need} {
                fault [format "macro %s is %.2f um below the one above, not %.0f um" $name [um $gap] [um $need]]
            }
        }
        set above [list $box $orient]

        # keep-out
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
                fault "row [$row getName] enters the halo of $name"
            }
        }
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
                fault "cell [$other getName] lies in the halo of $name"
            }
        }
    }
}

# SCAN

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan input pins reached from a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
            continue
        }
        foreach pattern $::scan_path_cells {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[scan_loads [$output getNet]]
                    }
                }
            }
        }
    }
    return $found
}

# The scan output port reached from a net, through buffers and inverters.
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach pattern $::scan_path_cells {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                            && [reaches_port [$output getNet] $port]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master]} {
        fault "flip-flop [$inst getName] has no scan"
    }
}

set lengths {}
set chains [expr {$::core_chains + 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set domain [expr {$chain < $::core_chains ? "clk" : "pclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            fault "chain $chain passes $name again"
            break
        }
        dict set scan_flops $name 1
        incr length
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock ne $domain} {
            fault "chain $chain on $domain holds $name, clocked from '$clock'"
        }
        set last $inst
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} {
            set loads {}
            break
        }
        set loads [scan_loads $q]
    }
    if {[llength $loads] > 1} {
        fault "chain $chain forks after $length flip-flops"
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        fault "chain $chain does not end at scan_out\[$chain\]"
    } else {
        foreach pattern $::scan_end_barred {
            if {[string match $pattern [$last getName]]} {
                fault "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
    }
    lappend lengths $length
}
puts "Scan chains: lengths $lengths"
set core_lengths [lrange $lengths 0 [expr {$::core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $chain_spread} {
    fault "clk chains are not balanced: $core_lengths"
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left} {
    fault "$left scan flip-flops are on no chain"
}

# LAYERS

if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                fault "net [$net getName] has supply wiring on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                fault "pin [$bterm getName] lies on TopMetal2"
            }
        }
    }
}

# VERDICT

if {[llength $faults]} {
    puts "Floorplan check: [llength $faults] faults"
    exit 1
}
puts "Floorplan check: passed"
