source [file join [file dirname [info script]] .. revc pre_cts.tcl]
source [file join [file dirname [info script]] .. plan.tcl]

# INVERSE ENGINE CLOCK GATE

# IW0 and IW1 are clocked behind the inverse engine's clock gate, so their lead can start
# no earlier than the gate's output. At 8.00 ns the placer puts the gate among the engine's
# registers in the middle band, 140 um further from the banks than on Rev C, and the chain
# to their clock pins left a lead of 0.16 ns at slow, under the 0.2 ns that the clock report
# accepts. The gate goes to the mouth of the banks' channel and stays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
