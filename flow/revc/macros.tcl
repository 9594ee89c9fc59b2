source [file join [file dirname [info script]] .. plan.tcl]

source [file join [file dirname [info script]] channels.tcl]

# Each column hangs from the north edge of the core, the west one flush with the west
# edge and the east one with the east edge, every macro on the row and site grid, with
# Rev C's channel widths.
set block [ord::get_db_block]
lassign [row_grid $block] origin_x origin_y site_width row_height
set core [$block getCoreArea]

foreach {column side} [list $::west_column west $::east_column east] {
    set top [$core yMax]
    set above ""
    foreach {pattern orient} $column {
        set inst [find_macro $block $pattern]
        set master [$inst getMaster]
        set space [expr {$above eq "" ? 0.0 : [channel_above $pattern $orient $above]}]
        set y [snap_down [expr {$top - [to_dbu $block $space] - [$master getHeight]}] $origin_y $row_height]
        if {$side eq "west"} {
            set x $origin_x
        } else {
            set x [snap_down [expr {[$core xMax] - [$master getWidth]}] $origin_x $site_width]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Macro %-36s %-3s at %9.3f %9.3f to %9.3f %9.3f, %5.1f um below the one above" \
            [$inst getName] $orient [to_microns $block [$box xMin]] [to_microns $block [$box yMin]] \
            [to_microns $block [$box xMax]] [to_microns $block [$box yMax]] $space]
        set top $y
        set above $orient
    }
}
