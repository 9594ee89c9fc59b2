# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# the SRAM array supply joins the periphery supply
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Rev A's strap width and pitch, which kept its static drop under 0.1%, with VSS and VDD
# half a pitch apart. The via stacks from a strap down to the rails block Metal2 to Metal5
# at every row, and a strap beside a column's inner edge overflowed the corridor where the
# channel wires turn. The offset therefore keeps every strap as far as it can from the
# edges of both macro halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 75.6
set width 2.2
set halo 5.0
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set pairs [expr {int(floor(($core_width - $width - $pitch / 2) / $pitch)) + 1}]
set slack [expr {$core_width - ($pairs - 1) * $pitch - $pitch / 2 - $width}]

set west_edge $core_x
set east_edge [expr {$core_x + $core_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
            set west_edge [expr {max($west_edge, [$box xMax] / double($dbu) + $halo)}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin] / double($dbu) - $halo)}]
        }
    }
}

set best_clearance -1
for {set step 0} {$step * 0.02 <= $slack} {incr step} {
    set offset [expr {$step * 0.02}]
    set clearance 1e9
    for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
        set x [expr {$core_x + $offset + $width / 2 + $strap * $pitch / 2}]
        set clearance [expr {min($clearance, abs($x - $west_edge), abs($x - $east_edge))}]
    }
    if {$clearance > $best_clearance + 1e-6} {
        set best_clearance $clearance
        set best_offset $offset
    }
}
set offset $best_offset
puts [format "Core grid: straps every %.1f um from %.2f um, %.2f um clear of the column edges" \
    $pitch $offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
