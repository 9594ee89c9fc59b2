source [file join [file dirname [info script]] .. revc pre_cts.tcl]
source [file join [file dirname [info script]] .. plan.tcl]

# SRAM INPUTS BEHIND A MACRO

# A driver on the far side of a macro from the SRAM pin that it feeds reaches the pin only
# round the macro, and there the global and the detailed router took different ways: one
# data input of IW0 read 0.05 pF at global routing and 0.26 pF routed, so repair saw a
# short wire and sign-off read 0.81 ns of slew against the pin's 0.595 ns. Each such pin
# gets a buffer beside it, which repair leaves alone, and the long wire then ends at a
# cell input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc blocked {macros x y_from y_to} {
    set low [expr {min($y_from, $y_to)}]
    set high [expr {max($y_from, $y_to)}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && min($high, [$box yMax]) - max($low, [$box yMin]) > 1000} {
            return 1
        }
    }
    return 0
}

set buffered 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set from [$driver getBBox]
        set from_x [expr {([$from xMin] + [$from xMax]) / 2}]
        set from_y [expr {([$from yMin] + [$from yMax]) / 2}]
        if {![blocked $macros $pin_x $from_y $pin_y] || ![blocked $macros $from_x $from_y $pin_y]} {
            continue
        }
        set outward [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -3.0 : 3.0}]
        set name [$iterm getMTerm]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [get_pins "[$macro getName]/[$name getName]"] \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $outward}]] \
            -buffer_name sram_input_buffer -net_name sram_input_net]
        set_dont_touch $buffer
        incr buffered
    }
}
puts "SRAM inputs: $buffered pins behind a macro from their drivers, each with a buffer beside it"

# INVERSE ENGINE CLOCK GATE

# IW0 and IW1 are clocked behind the inverse engine's clock gate, so their lead can start
# no earlier than the gate's output. At 8.00 ns the placer puts the gate among the engine's
# registers in the middle band, 140 um further from the banks than on Rev C, and the chain
# to their clock pins left a lead of 0.16 ns at slow, under the 0.2 ns that the clock report
# accepts. The gate goes to the mouth of the banks' channel and stays there.
set gate [$block findInst u_inverse_engine.u_clock_gate.u_cell]
set upper [[$block findInst u_inverse_engine.u_iw0.u_macro] getBBox]
set lower [[$block findInst u_inverse_engine.u_iw1.u_macro] getBBox]
set x [expr {[$upper xMin] - round(($::macro_halo + 10) * $dbu)}]
set y [expr {([$lower yMax] + [$upper yMin]) / 2}]
$gate setLocation $x $y
detailed_placement
$gate setPlacementStatus FIRM
lassign [$gate getLocation] x y
puts [format "Clock gate: u_inverse_engine.u_clock_gate at %.2f %.2f um" [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
