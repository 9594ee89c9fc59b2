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

# Repair sizes by the global routes' estimate, which misses those detours, so a driver whose
# routed load is over its own limit in the slow library, less the margin, is given the next
# drive strength of its family.
set limits [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
    set cell ""
    set pin ""
    set default 0.3
    # a scan flip-flop's test_cell repeats its pins without limits
    set handle [open $lib]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
            set cell ""
            set pin ""
        } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set limits $cell $pin $default
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell $pin $value
        }
    }
    close $handle
}

set db [ord::get_db]
set margin [expr {1 - $::env(CAP_MARGIN) / 100.0}]
set sized 0
set unfixed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $limits $master $pin] || [$inst isDoNotTouch]} {
            continue
        }
        set load [get_property [get_nets [$net getName]] capacitance]
        if {$load <= [dict get $limits $master $pin] * $margin} {
            continue
        }
        set larger NULL
        if {[regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
            foreach next {2 4 8 16} {
                if {$next > $strength && [dict exists $limits ${family}_$next $pin]
                    && [$db findMaster ${family}_$next] ne "NULL"} {
                    set larger [$db findMaster ${family}_$next]
                    break
                }
            }
        }
        if {$larger eq "NULL"} {
            puts [format "Routed repair: %s (%s) drives %.3f pF with no larger size" [$inst getName] $master $load]
            incr unfixed
            continue
        }
        $inst swapMaster $larger
        incr sized
    }
}
puts "Routed repair: $sized drivers over their library limit less $::env(CAP_MARGIN)% sized up, $unfixed left to repair_design"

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
