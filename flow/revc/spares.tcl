# SPARE GROUPS

# The flow sources this inside a procedure, and the procedures below share these.
global tile rows row_height site_width group_rows group_cells db dbu

# Rev B2's groups, tiles, ties and names, placed into the detailed placement before the
# tree is built, so that every tile with rows gets its group and the legalizer makes room.
set tile_size 150.0       ;# um
set unit_share 0.05       ;# of a control unit's registers that put a tile in its region
set control_units {u_apb_bridge u_config_regs u_carrier_scheduler u_output_formatter}

# The group's cells, largest first, with the tie level of their inputs. NAND and AND inputs
# sit at 1 and all others at 0, the diode's included.
set group_cells {
    mux2    sg13g2_mux2_1     lo
    xor2    sg13g2_xor2_1     lo
    buf     sg13g2_buf_4      lo
    a22oi   sg13g2_a22oi_1    lo
    nand3   sg13g2_nand3_1    hi
    nor3    sg13g2_nor3_1     lo
    and2    sg13g2_and2_1     hi
    or2     sg13g2_or2_1      lo
    a21oi   sg13g2_a21oi_1    lo
    o21ai   sg13g2_o21ai_1    lo
    nand2_0 sg13g2_nand2_1    hi
    nand2_1 sg13g2_nand2_1    hi
    nor2_0  sg13g2_nor2_1     lo
    nor2_1  sg13g2_nor2_1     lo
    tiehi   sg13g2_tiehi      -
    tielo   sg13g2_tielo      -
    inv_0   sg13g2_inv_1      lo
    inv_1   sg13g2_inv_1      lo
    diode   sg13g2_antennanp  lo
}
set group_rows 3

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
set tile [expr {round($tile_size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]

proc tile_of {x y} {
    set core [[ord::get_db_block] getCoreArea]
    list [expr {($x - [$core xMin]) / $::tile}] [expr {($y - [$core yMin]) / $::tile}]
}

# ROWS

# Rows by their lower edge, each with its orientation and the runs of sites it holds.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CONTROL REGIONS

# A control unit's region is the tiles that hold at least unit_share of its registers, and
# its extra group goes to the middle of those registers in the tile.
set unit_tiles [dict create]
foreach unit $control_units {
    set places [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            dict lappend places [tile_of $x $y] [list $x $y]
            incr total
        }
    }
    set region {}
    dict for {key points} $places {
        if {[llength $points] >= $unit_share * $total} {
            lappend region "([join $key ,])"
            set sx 0
            set sy 0
            foreach point $points {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            dict lappend unit_tiles $key [list $unit [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
    puts $report [format "region of %s: %d registers, tiles %s" $unit $total [join $region " "]]
}

# PLACES

# A group takes group_rows rows around its target, its cells side by side from the target's
# x, within the row runs of the tile. The legalizer then moves the logic out of the way.
proc group_places {box x y} {
    lassign $box bx0 by0 bx1 by1
    set candidates {}
    dict for {row_y runs} $::rows {
        if {$row_y < $by0 || $row_y + $::row_height > $by1} {
            continue
        }
        foreach run $runs {
            lassign $run x0 x1 orient
            set lo [expr {max($x0, $bx0)}]
            set hi [expr {min($x1, $bx1)}]
            if {$hi - $lo >= 40 * $::site_width} {
                lappend candidates [list [expr {abs($row_y - $y)}] $row_y $lo $hi $orient]
            }
        }
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::group_rows - 1}]]
    if {[llength $candidates] < $::group_rows} {
        return {}
    }
    set places {}
    set index 0
    set cursor {}
    foreach {cell master tie} $::group_cells {
        set width [[$::db findMaster $master] getWidth]
        set tries 0
        while 1 {
            lassign [lindex $candidates $index] - row_y lo hi orient
            if {![dict exists $cursor $index]} {
                set start [expr {min(max($x - 8 * $::dbu, $lo), $hi - 16 * $::dbu)}]
                dict set cursor $index [expr {$lo + (($start - $lo) / $::site_width) * $::site_width}]
            }
            set px [dict get $cursor $index]
            if {$px + $width <= $hi} {
                break
            }
            set index [expr {($index + 1) % $::group_rows}]
            if {[incr tries] > $::group_rows} {
                return {}
            }
        }
        dict set cursor $index [expr {$px + $width}]
        lappend places [list $cell $master $tie $px $row_y $orient]
        set index [expr {($index + 1) % $::group_rows}]
    }
    return $places
}

# GROUPS

set groups {}
set no_rows {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $tile}]
        set y0 [expr {[$core yMin] + $row * $tile}]
        set box [list $x0 $y0 [expr {min($x0 + $tile, [$core xMax])}] [expr {min($y0 + $tile, [$core yMax])}]]
        set targets [list [list grid [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
            [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]]
        if {[dict exists $unit_tiles [list $column $row]]} {
            lappend targets {*}[dict get $unit_tiles [list $column $row]]
        }
        set number 0
        foreach target $targets {
            lassign $target region x y
            set places [group_places $box $x $y]
            if {[llength $places]} {
                lappend groups [list [format "spare_%d_%d_%d" $column $row $number] $region $places]
                incr number
            } elseif {$number == 0} {
                lappend no_rows [list $column $row]
                break
            }
        }
    }
}

# CELLS AND TIES

set spare_cells 0
set spare_area 0.0
set spare_insts {}
foreach group $groups {
    lassign $group name region places
    set hi [odb::dbNet_create $block ${name}_tie_hi]
    set lo [odb::dbNet_create $block ${name}_tie_lo]
    foreach item $places {
        lassign $item cell master tie px py orient
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$cell]
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        lappend spare_insts $inst
        incr spare_cells
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {$cell eq "tiehi"} {
                $iterm connect $hi
            } elseif {$cell eq "tielo"} {
                $iterm connect $lo
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
            }
        }
    }
}
global_connect
foreach group $groups {
    foreach level {hi lo} {
        [$block findNet [lindex $group 0]_tie_$level] setDoNotTouch 1
    }
}

# LEGALIZE

# The logic makes way for the groups. The groups then stay where they are, and no repair
# may size or remove them.
detailed_placement
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement

set by_region [dict create]
foreach group $groups {
    dict incr by_region [lindex $group 1]
}
puts $report [format "groups placed: %d (%s), %d cells, %.1f um2" [llength $groups] \
    [join [lmap {region count} $by_region {format "%s %d" $region $count}] ", "] $spare_cells $spare_area]
puts $report "tiles without rows: [llength $no_rows] ([join [lmap item $no_rows {join $item ,}] " "])"
foreach group $groups {
    lassign $group name region places
    set xs {}
    set ys {}
    foreach item $places {
        set inst [$block findInst ${name}_[lindex $item 0]]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    puts $report [format "%s %s %.2f %.2f %.2f %.2f" $name $region [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}
close $report
puts [format "Spares: %d groups, %d cells, %.0f um2, %d tiles without rows" [llength $groups] $spare_cells \
    $spare_area [llength $no_rows]]

