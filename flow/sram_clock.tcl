# SRAM CLOCK PINS

proc sram_clock_iterms {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach name {A_CLK B_CLK} {
            lappend found [$inst findITerm $name]
        }
    }
    return $found
}

# ARRIVALS

# Scene objects in one tool, names in another.
proc scene_name {scene} {
    if {[catch {$scene name} name]} {
        return $scene
    }
    return $name
}

proc find_scene {corner} {
    foreach scene [sta::scenes] {
        if {[scene_name $scene] eq $corner} {
            return $corner
        }
    }
    error "no scene $corner among [lmap scene [sta::scenes] {scene_name $scene}]"
}

# Late rising arrival of a clock at a pin, in ns, or "" where it has none.
proc clock_arrival {pin clock corner {side late}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
            %f:%f early late] != 2} {
        return ""
    }
    return [set $side]
}

# Clock pins of the registers behind one clock, macros and clock gates left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set inst [get_cells -of_objects $pin]
        if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $inst -filter "name == GCLK"]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register of $clock has an arrival at $corner"
    }
    expr {$sum / $count}
}
