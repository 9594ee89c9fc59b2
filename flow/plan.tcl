# FLOORPLAN FIGURES

# Global, since the flow sources its hooks inside a procedure.
set ::utilization 0.56    ;# cell area over core area less macro area
set ::core_margin 15.0    ;# core inside the die, microns
set ::aspect 1.5          ;# die width over height
set ::channel_space 80.0  ;# between facing pin edges
set ::pair_space 10.0     ;# between back-to-back macros
set ::macro_halo 5.0      ;# rows cut around every macro
set ::column_clearance 60.0  ;# at least, under the longer macro column

# Columns from north to south, as instance pattern and orientation. The pins of every SRAM
# lie on its bottom edge in R0, so R0 faces them south and MX north.
set ::west_column {*u_ovb.* R0 *u_fd0.* MX *u_fd1.* R0}
set ::east_column {*u_bs0.* R0 *u_bs1.* MX *u_bs2.* R0 *u_bs3.* MX *u_iw0.* R0 *u_iw1.* MX}

# PINS

# Edges and their ports, as in the port table.
set ::edge_ports {
    west {s_*}
    east {m_*}
    north {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
    south {clk rst_n scan_*}
}

# SCAN

# Chains 0 to 6 shift on clk, chain 7 on pclk. No chain may end on a synchronizer stage,
# which must feed nothing but the next stage in functional mode.
set ::core_chains 7
set ::scan_end_barred {*first_stage* *second_stage*}

# Each flip-flop of synthesis and its scan twin.
set ::scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# HELPERS

proc to_dbu {block microns} {
    expr {round($microns * [$block getDbUnitsPerMicron])}
}

proc to_microns {block dbu} {
    expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

proc snap_down {value origin step} {
    expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

# Lower-left corner of the rows, site width and row height, in database units.
proc row_grid {block} {
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set x {}
    set y {}
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        lappend x $row_x
        lappend y $row_y
    }
    list [tcl::mathfunc::min {*}$x] [tcl::mathfunc::min {*}$y] [$site getWidth] [$site getHeight]
}

proc block_instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {block pattern} {
    set found {}
    foreach inst [block_instances $block] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc column_boxes {block column} {
    set boxes {}
    foreach {pattern orient} $column {
        lappend boxes [[find_macro $block $pattern] getBBox]
    }
    return $boxes
}

# The gap above a macro: a channel where its pins face those of the macro above.
proc space_above {orient above_orient} {
    expr {$orient eq "MX" && $above_orient eq "R0" ? $::channel_space : $::pair_space}
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}
