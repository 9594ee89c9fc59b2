set source_dir $::env(ECO_SOURCE)
set setup_margin 0.1   ;# ns at slow, the Rev B margin

# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_metal.rpt w]
puts $report "# Metal-only ECO on [file tail $source_dir], patch [file tail [file dirname $::env(ECO_PATCH)]]"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Every cell with its master, place and orientation, fill included: the base layers.
proc base_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set base [base_cells]

global_route -start_incremental

# PATCH

set ::touched_nets {}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$inst eq "NULL"} {
        error "metal-only ECO: no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$net eq "NULL"} {
        error "metal-only ECO: no net $name"
    }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc move_pin {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets $old
    }
    set net [find_net $net_name]
    $iterm connect $net
    lappend ::touched_nets $net
}

proc spare_pin {inst_name pin net_name} {
    if {![string match spare_* $inst_name]} {
        error "metal-only ECO: $inst_name is no spare"
    }
    move_pin $inst_name $pin $net_name
}

proc register_pin {inst_name pin net_name} {
    move_pin $inst_name $pin $net_name
}

# An existing load moved onto a spare buffer, where a net has no room under the fanout limit.
proc load_pin {inst_name pin net_name} {
    move_pin $inst_name $pin $net_name
}

# A gate with no spare of its type left: an all-layer change, which the guard below refuses.
proc add_cell {name master} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

proc added_pin {inst_name pin net_name} {
    move_pin $inst_name $pin $net_name
}

source $::env(ECO_PATCH)

# GUARD

# Nothing is written if any cell of the base layers would differ.
set now [base_cells]
set differences {}
dict for {name state} $now {
    if {![dict exists $base $name]} {
        lappend differences "added $name ([lindex $state 0])"
    } elseif {[dict get $base $name] ne $state} {
        lappend differences "changed $name ([dict get $base $name] -> $state)"
    }
}
dict for {name state} $base {
    if {![dict exists $now $name]} {
        lappend differences "removed $name ([lindex $state 0])"
    }
}
if {[llength $differences]} {
    puts $report "base cells changed: [llength $differences]"
    foreach line [lrange $differences 0 19] {
        puts $report "  $line"
    }
    close $report
    error "metal-only ECO: [llength $differences] base cells would change, first: [lindex $differences 0]"
}
puts $report "base cells unchanged: [dict size $now]"

# ROUTE

# Nets that gained or lost a pin lose their wires and are routed again, incrementally.
set touched [lsort -unique $::touched_nets]
foreach net $touched {
    if {[$net getITermCount] + [$net getBTermCount] == 0} {
        error "metal-only ECO: [$net getName] is left without pins"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_route_drc.rpt {*}$route_args -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.log]} {
    error "metal-only ECO: antenna violations"
}
if {![design_is_routed]} {
    error "metal-only ECO: nets left unrouted"
}
global_connect

set now [base_cells]
if {$now ne $base} {
    error "metal-only ECO: the router changed base cells"
}

# EXTRACT AND TIME

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_metal.spef
read_spef $::env(RESULTS_DIR)/6_metal.spef

puts $report [format "rerouted: %d nets (%s)" [llength $touched] [join [lmap net $touched {$net getName}] " "]]
set registers {}
foreach line [split [read [open $::env(ECO_PATCH)]] "\n"] {
    if {[lindex $line 0] eq "register_pin"} {
        lappend registers [find_inst [lindex $line 1]]
    }
}
set worst_setup 1e9
set worst_hold 1e9
foreach inst $registers {
    set pin [get_pins [$inst getName]/D]
    foreach scene {slow fast} {
        foreach kind {max min} {
            set path [lindex [find_timing_paths -to $pin -path_delay $kind -scene $scene] 0]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            puts $report [format "%-44s %s %s %+.3f" [$inst getName] $scene $kind $slack]
            if {$kind eq "max" && $scene eq "slow"} {
                set worst_setup [expr {min($worst_setup, $slack)}]
            }
            if {$kind eq "min"} {
                set worst_hold [expr {min($worst_hold, $slack)}]
            }
        }
    }
}
puts $report [format "changed registers: setup %+.3f slow, hold %+.3f" $worst_setup $worst_hold]
puts $report [format "whole layout: setup %+.3f slow, hold %+.3f slow, %+.3f fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
if {$worst_setup < $setup_margin || $worst_hold < 0} {
    close $report
    error "metal-only ECO: a changed register misses setup by the margin or hold"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
