source [file join [file dirname [info script]] .. flow sram_clock.tcl]

set stage $::env(STAGE)
set report $::env(REPORTS_DIR)/${stage}_clocks.txt
lassign $::env(CLOCK_LEAD_WINDOW) lead_low lead_high
lassign $::env(CLOCK_GATED_LEAD_WINDOW) gated_low gated_high
set slew_limit 0.15  ;# at every clock pin, typical corner

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# SRAMS

# Each SRAM clock pin with whether a clock gate stands between it and the port.
proc behind_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return 0
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
            return 1
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
    return 0
}

set block [ord::get_db_block]
set srams {}
foreach iterm [sram_clock_iterms $block] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend srams $pin [behind_gate $pin]
}

# ARRIVALS

# Registers by clock and corner: the spread of the late arrivals is the skew, their
# mean the insertion delay. Each SRAM pin leads the mean of its clock's registers.
set faults {}
set out [open $report w]
puts $out "$stage, clock arrivals at the registers and the SRAM clock pins, ns"
puts $out "SRAM lead window at slow: $lead_low to $lead_high, behind a clock gate $gated_low to $gated_high"
puts $out ""
puts $out [format "%-6s %-5s %9s %9s %9s %9s %9s" clock corner registers earliest latest mean skew]
foreach clock {clk pclk} {
    set registers [register_clock_pins $clock]
    foreach corner {slow typ fast} {
        set times {}
        foreach pin $registers {
            set time [clock_arrival $pin $clock $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $corner $mean
        puts $out [format "%-6s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
            $earliest $latest $mean [expr {$latest - $earliest}]]
        # registers that the clock does not reach
        if {[llength $times] != [llength $registers]} {
            lappend faults "[expr {[llength $registers] - [llength $times]}] registers of $clock have no arrival at $corner"
        }
    }
}

# Largest slew at the clock pins of each clock, SRAMs included, by corner.
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 5 $pin}
    set slew 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

puts $out ""
foreach clock {clk pclk} {
    set pins [register_clock_pins $clock]
    if {$clock eq "clk"} {
        foreach {pin gated} $srams {
            lappend pins $pin
        }
    }
    foreach corner {slow typ fast} {
        set slew 0.0
        foreach pin $pins {
            set value [pin_slew $pin $corner]
            if {$value > $slew} {
                set slew $value
                set worst $pin
            }
        }
        puts $out [format "largest slew at a clock pin of %s at %s: %.3f ns (%s)" $clock $corner $slew \
            [get_full_name $worst]]
        if {$corner eq "typ" && $slew > $slew_limit} {
            lappend faults [format "clock slew of %.3f ns at %s, over %s ns at typical" $slew \
                [get_full_name $worst] $slew_limit]
        }
    }
}

puts $out ""
puts $out [format "%-36s %-5s %-5s %9s %9s %9s" "SRAM clock pin" gated corner arrival lead verdict]
foreach {pin gated} $srams {
    foreach corner {slow typ fast} {
        set time [clock_arrival $pin clk $corner]
        if {$time eq ""} {
            lappend faults "[get_full_name $pin] has no arrival of clk at $corner"
            continue
        }
        set lead [expr {[dict get $means clk $corner] - $time}]
        set verdict ""
        if {$corner eq "slow"} {
            lassign [expr {$gated ? [list $gated_low $gated_high] : [list $lead_low $lead_high]}] low high
            if {$lead < $low || $lead > $high} {
                set verdict outside
                lappend faults [format "%s leads by %.3f ns at slow, outside %s to %s" \
                    [get_full_name $pin] $lead $low $high]
            } else {
                set verdict ok
            }
        }
        puts $out [format "%-36s %-5s %-5s %9.3f %9.3f %9s" [get_full_name $pin] \
            [expr {$gated ? "yes" : "no"}] $corner $time $lead $verdict]
    }
}

# VERDICT

puts $out ""
foreach fault $faults {
    puts $out "fault: $fault"
}
puts $out [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]
close $out

set channel [open $report]
puts [read $channel]
close $channel
if {[llength $faults]} {
    error "clock report: [llength $faults] faults"
}
