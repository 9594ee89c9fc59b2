source [file join [file dirname [info script]] .. plan.tcl]

# The kit has no tap or end cap cells, so the rows are only cut around the macros.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# COLUMN EDGES

# Wires from the pin channels turn north and south along the inner edge of each macro
# column, where the macros block Metal1 to Metal4. A strip beside that edge is held to half
# density down to one strip width below the column, so that these corridors and the
# corners keep room for the turns (global routing overflowed there at full density).
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
foreach side {west east} {
    set edge ""
    set bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set west [expr {$center < ([$core xMin] + [$core xMax]) / 2}]
        if {($side eq "west") != $west} {
            continue
        }
        set inner [expr {$side eq "west" ? [$box xMax] + $halo : [$box xMin] - $halo}]
        if {$edge eq "" || ($side eq "west" && $inner > $edge) || ($side eq "east" && $inner < $edge)} {
            set edge $inner
        }
        set bottom [expr {min($bottom, [$box yMin] - $halo)}]
    }
    set bottom [expr {$bottom - $strip}]
    if {$side eq "west"} {
        set blockage [odb::dbBlockage_create $block $edge $bottom [expr {$edge + $strip}] [$core yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [expr {$edge - $strip}] $bottom $edge [$core yMax]]
    }
    $blockage setMaxDensity 50
    puts [format "Column edge %s: half density from %.1f um up" $side [expr {$bottom / double([$block getDbUnitsPerMicron])}]]

    # Under the lowest macro the corridor wires turn outward into the region below the
    # column, and on Rev C's shorter regions that corner overflowed with only the upright
    # strip. A strip of the same width under the column's halo, two strip widths long from
    # the inner edge, keeps the turn clear.
    set top [expr {$bottom + $strip}]
    if {$side eq "west"} {
        set blockage [odb::dbBlockage_create $block [expr {$edge - 2 * $strip}] $bottom $edge $top]
    } else {
        set blockage [odb::dbBlockage_create $block $edge $bottom [expr {$edge + 2 * $strip}] $top]
    }
    $blockage setMaxDensity 50
}

# The floorplan as DEF, for the floorplan check's utilization before any cell is placed.
write_def $::env(RESULTS_DIR)/2_floorplan.def
