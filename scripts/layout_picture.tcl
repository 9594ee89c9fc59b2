set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

# ROUTER CONGESTION

# CONGESTION_GRID names the capacity, blocked tracks and usage of every gcell and layer
# that scripts/congestion_grid.tcl read from the router's database. The tracks left and
# the demand of the nets go into this block's gcell grid, which the viewer's routing
# congestion heat map draws. The grid must be given as one pattern per axis, as the
# router made it, or the heat map stays blank.
if {[info exists ::env(CONGESTION_GRID)]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::env(CONGESTION_GRID)]
    set header [split [gets $file] ,]
    set gcells {}
    while {[gets $file line] >= 0} {
        lappend gcells [split $line ,]
    }
    close $file

    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    } else {
        $grid resetGrid
    }
    foreach axis {X Y} column {0 1} {
        set lines [lsort -unique -real [lmap gcell $gcells {lindex $gcell $column}]]
        set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
        if {abs([lindex $lines end] - [lindex $lines 0] - $step * ([llength $lines] - 1)) > 0.01} {
            error "layout_picture.tcl: gcell lines along $axis are not evenly spaced"
        }
        $grid addGridPattern$axis [expr {round([lindex $lines 0] * $dbu)}] [llength $lines] \
            [expr {round($step * $dbu)}]
    }

    set columns {}
    for {set column 4} {$column < [llength $header]} {incr column 3} {
        set name [string map {_capacity ""} [lindex $header $column]]
        lappend columns $column [$tech findLayer $name]
    }
    foreach gcell $gcells {
        set x [$grid getXIdx [expr {round([lindex $gcell 0] * $dbu)}]]
        set y [$grid getYIdx [expr {round([lindex $gcell 1] * $dbu)}]]
        foreach {column layer} $columns {
            lassign [lrange $gcell $column $column+2] capacity blocked usage
            $grid setCapacity $layer $x $y [expr {max(0, $capacity - $blocked)}]
            $grid setUsage $layer $x $y [expr {max(0, $usage - $blocked)}]
        }
    }
}

# Cell and macro outlines, pins and the top supply straps, 1000 pixels wide. The picture
# is drawn once the viewer is up.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    # The cells named by LAYOUT_HIGHLIGHT stand out on the outlines alone.
    if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
    }
    # The congestion picture shows the heat map with the macro outlines and names alone.
    # CONGESTION_LAYER picks one layer, otherwise each gcell shows its fuller direction.
    if {[info exists ::env(CONGESTION_GRID)]} {
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        if {[info exists ::env(CONGESTION_LAYER)]} {
            gui::set_heatmap Routing Layer $::env(CONGESTION_LAYER)
        }
        gui::set_heatmap Routing ShowLegend 1
        if {[info exists ::env(CONGESTION_HEATMAP)]} {
            gui::dump_heatmap Routing $::env(CONGESTION_HEATMAP)
        }
    }
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1000.0}] $::env(LAYOUT_PICTURE)
}
gui::show draw_picture false
