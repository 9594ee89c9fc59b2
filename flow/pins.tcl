source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [to_dbu $block 10]

proc ports {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc span {block from to} {
    format "%.2f-%.2f" [to_microns $block $from] [to_microns $block $to]
}

set west [column_boxes $block $::west_column]
set east [column_boxes $block $::east_column]
set west_edge [tcl::mathfunc::max {*}[lmap box $west { $box xMax }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $east { $box xMin }]]

# EDGES

# West samples enter beside the channel under the overlap buffer, east outputs leave
# under the east column next to the formatter, and APB sits between the columns.
set west_span [span $block [expr {[[lindex $west 1] yMax] + $margin}] [expr {[[lindex $west 0] yMin] - $margin}]]
set east_span [span $block [expr {[$core yMin] + $margin}] [expr {[[lindex $east end] yMin] - $margin}]]
set north_span [span $block [expr {$west_edge + $margin}] [expr {$east_edge - $margin}]]
set south_span [span $block [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]]

set_io_pin_constraint -region left:$west_span -pin_names [ports $block [dict get $::edge_ports west]]
set_io_pin_constraint -region right:$east_span -pin_names [ports $block [dict get $::edge_ports east]]
set_io_pin_constraint -region top:$north_span -pin_names [ports $block [dict get $::edge_ports north]]
set_io_pin_constraint -region bottom:$south_span -pin_names [ports $block [dict get $::edge_ports south]]
