source [file join [file dirname [info script]] plan.tcl]

# The swap must come before the power grid is built. The scan inputs stay open until the
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins $::scan_twins

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SWAP

# Each twin keeps the name and connections of its flip-flop.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[string match sg13g2_df* $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}.swap"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $left]} {
    error "no scan twin for [llength $left] flip-flops, such as [lrange $left 0 4]"
}
puts "Scan swap: $swapped flip-flops"
