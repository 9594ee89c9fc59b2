set mode $::env(HANDOFF_MODE)  ;# func or shift
set views $::env(HANDOFF_DIR)
set source_sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]

# PLAIN SDC

# The committed file is run in an interpreter of its own, in which every SDC command is
# written out with its arguments as they were worked out, and every object query is kept
# as text. Tcl variables, expressions and the environment are resolved on the way, and
# at_mean_arrival gives the clock and reference pin measured on this layout.
set queries {}

proc quoted {word} {
    if {[dict exists $::queries $word]} {
        return $word
    }
    # expr leaves rounding noise in worked-out delays (3.5400000000000005)
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format %.6g $word]
    }
    return [list $word]
}

proc written {words} {
    foreach word $words {
        if {[regexp {\[(get|all)_} $word] && ![dict exists $::queries $word]} {
            error "cannot write '$word' as plain SDC"
        }
    }
    join [lmap word $words {quoted $word}]
}

proc sdc_command {name args} {
    if {[regexp {^(get|all)_} $name]} {
        set text "\[[written [list $name {*}$args]]\]"
        dict set ::queries $text 1
        return $text
    }
    if {$name ni $::left_out} {
        lappend ::emitted [written [list $name {*}$args]]
    }
    return ""
}

proc sdc_source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
        error "$path: a plain SDC sources no other file"
    }
}

# The helper's words, with the pin by name, measured once for each clock.
set references {}
set reference_pins {}

proc reference {clock} {
    if {![dict exists $::references $clock]} {
        lassign [at_mean_arrival $clock] clock_option name pin_option pin
        if {$pin_option ne "-reference_pin"} {
            error "at_mean_arrival $clock gave no reference pin: is the clock tree built?"
        }
        set query "\[get_pins [list [get_full_name $pin]]\]"
        dict set ::queries $query 1
        dict set ::references $clock [list -clock $name -reference_pin $query]
        dict set ::reference_pins $clock [get_full_name $pin]
    }
    dict get $::references $clock
}

proc control_command {text} {
    regexp {^\s*(if|for|foreach|while|switch)\s} $text
}

# Commands are run a paragraph at a time. Comments stay with the SDC commands that follow
# them, and a paragraph that gives no SDC command is left out with its comments, such as
# the one that reads the period from the environment. A condition's own comments give way
# to those inside its body.
proc render {source_file out_file {left_out {}}} {
    set ::left_out $left_out
    set sandbox [interp create]
    interp alias $sandbox unknown {} sdc_command
    interp alias $sandbox source {} sdc_source
    interp alias $sandbox at_mean_arrival {} reference
    # A new interpreter need not share the environment, so it gets a copy.
    $sandbox eval [list array set ::env [array get ::env]]

    set channel [open $source_file]
    set lines [split [read $channel] \n]
    close $channel
    lappend lines ""

    set paragraphs {}
    set paragraph {}
    set comments {}
    set text ""
    set commands 0
    foreach line $lines {
        if {$text eq ""} {
            if {[string trim $line] eq ""} {
                if {$commands || [llength $comments]} {
                    if {!$commands} {
                        lappend paragraph {*}$comments
                    }
                    if {[llength $paragraph]} {
                        lappend paragraphs [join $paragraph \n]
                    }
                }
                set paragraph {}
                set comments {}
                set commands 0
                continue
            }
            if {[string match "#*" [string trimleft $line]]} {
                lappend comments $line
                continue
            }
        }
        append text $line \n
        if {![info complete $text]} {
            continue
        }
        incr commands
        set ::emitted {}
        $sandbox eval $text
        if {[llength $::emitted]} {
            if {[control_command $text]} {
                set comments [lmap inner [split $text \n] {
                    if {![string match "#*" [string trim $inner]]} continue
                    string trim $inner
                }]
            }
            lappend paragraph {*}$comments {*}$::emitted
            set comments {}
        }
        set text ""
    }
    interp delete $sandbox
    if {$text ne ""} {
        error "$source_file ends inside a command"
    }

    set channel [open $out_file w]
    puts $channel [join $paragraphs \n\n]
    puts $channel ""
    puts $channel "# CLOCK TREE"
    puts $channel ""
    puts $channel "# The tree is built and the port budgets count from its arrival at the reference pins."
    puts $channel "set_propagated_clock \[all_clocks\]"
    close $channel
}

# LAYOUT

define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(HANDOFF_LAYOUT)/6_final.odb
read_spef $::env(HANDOFF_LAYOUT)/6_final.spef

# The budgets are measured with the parasitics in place, as sign-off reads them. A load
# set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_LAYOUT)/6_final.spef

# HAND-OFF SDC

render $source_sdc $views/channelizer_$mode.sdc

# The timing views are written from the functional copy with scan_en free, so that the
# scan inputs get their arcs, and without the port drivers, which write_timing_model
# would count into every arc.
if {$mode eq "func"} {
    set ::env(SCAN_PORTS_FREE) 1
    render $source_sdc $views/checks/timing_views.sdc {set_driving_cell}
}

# FIGURES

# Worst slack as this session times the committed constraints, for the check of the
# plain copies.
set out [open $views/checks/flow_$mode.txt w]
puts $out "# $mode, CLK_PERIOD $::env(CLK_PERIOD), committed constraints, 6_final.spef"
dict for {clock pin} $::reference_pins {
    puts $out [format "%-16s %s %s" reference_pin $clock $pin]
}
foreach corner {slow fast} {
    puts $out [format "%-16s %.4f" setup_${corner}_ns [worst_slack -max -scene $corner]]
    puts $out [format "%-16s %.4f" hold_${corner}_ns [worst_slack -min -scene $corner]]
}
close $out
