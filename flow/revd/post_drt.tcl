# ELECTRICAL REPAIR ON THE ROUTED WIRES

# The detailed router takes some nets round a macro by a longer way than the global route
# that repair had seen: a read-data net of FD0 grew from 0.195 pF at global routing to
# 0.282 pF routed, and sign-off read 320 fF on a driver allowed 300 fF. The routed wires
# are extracted and electrical repair runs once more on them, with the flow's margins,
# which cover sign-off's 12% more capacitance at slow. The nets whose pins changed and the
# nets of every cell that was resized or moved lose their wires and are routed again.
set block [ord::get_db_block]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

foreach inst [$block getInsts] {
    set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    set pins([$net getName]) [net_pins $net]
}

global_route -start_incremental

# Repair sizes by the global routes' estimate, which misses those detours, so a cell of
# the smallest size, which may drive 0.3 pF at slow, is given the next size where its
# routed load is over that less the margin.
set limit [expr {0.3 * (1 - $::env(CAP_MARGIN) / 100.0)}]
set db [ord::get_db]
set sized 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(.*)_1$} [$master getName] -> family]} {
            continue
        }
        set larger [$db findMaster ${family}_2]
        if {$larger ne "NULL" && [get_property [get_nets [$net getName]] capacitance] > $limit} {
            [$iterm getInst] swapMaster $larger
            incr sized
        }
    }
}
puts "Routed repair: $sized drivers of the smallest size over [format %.3f $limit] pF sized up"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental

set touched {}
foreach net [$block getNets] {
    if {![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net]} {
        lappend touched $net
    }
}
set moved 0
foreach inst [$block getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists place([$inst getName])] && $place([$inst getName]) eq $now} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
set touched [lsort -unique $touched]
puts "Routed repair: [llength $touched] nets to route again, $moved cells new, resized or moved"

if {[llength $touched] > 0} {
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt {*}$::arguments
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt {*}$::arguments
    }
}
