# Rev C's signal pins, shape for shape, from its final DEF.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]

set channel [open $::env(PIN_SOURCE_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $::env(PIN_SOURCE_DEF)"
}
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_units
if {$source_units != [$block getDbUnitsPerMicron]} {
    error "pin source has $source_units units a micron, the block [$block getDbUnitsPerMicron]"
}

set placed {}
foreach entry [lrange [split $section ";"] 0 end-1] {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
        continue
    }
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
        error "unparsed pin entry: $entry"
    }
    set name [string map {\\ {}} $name]
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
        error "pin $name: no single shape placed north in $::env(PIN_SOURCE_DEF)"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of Rev C is not a port of this netlist"
    }
    if {[llength [$bterm getBPins]] > 0} {
        error "pin $name is given twice"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    lappend placed $name
}

# Every signal port of the netlist must have got its place.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin in $::env(PIN_SOURCE_DEF)"
    }
}
puts "Pins: [llength $placed] fixed from $::env(PIN_SOURCE_DEF)"
