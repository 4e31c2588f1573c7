# Hand-off constraints of one level, mode and corner, as plain SDC

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set source_sdc $::env(SOURCE_SDC)
set out $::env(OUT)

# Final database and parasitics
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Sign-off constraints
# The parasitics come first and the tree counts as built, as in sign-off, so
# each port budget counts from a register of this corner's propagated tree.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Plain SDC
# Every command of the source runs again in an interpreter of its own, whose
# SDC commands only write themselves out. Variables and Tcl expressions are
# thereby expanded, object queries stay queries, and at_mean_arrival answers
# with the register that it picks in this session.
#
# Each corner gets a file of its own, with the reference register as a pin.
# Sign-off times one corner a session and picks another register at SS, TT
# and FF, so one file a mode could not hold its constraints. With the pin, the
# integrator's timer measures the register's arrival on its own parasitics,
# as sign-off does, where a number (budget plus this corner's mean arrival)
# would carry our extraction.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_input_transition
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set lines {}
set written {}
set references {}

proc query {name args} {
    set patterns [concat {*}$args]
    foreach word $patterns {
        if {[string match -* $word]} {
            error "$name $word: only name patterns can be written out"
        }
    }
    if {![llength $patterns]} {
        set text "\[$name\]"
    } elseif {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*/]+$} $patterns]} {
        set text "\[$name $patterns\]"
    } else {
        set text "\[$name {[join $patterns { }]}\]"
    }
    dict set ::written $text 1
    return $text
}

proc command {name args} {
    set words [list $name]
    foreach word $args {
        if {![dict exists $::written $word] && ![regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
            error "$name: can't write '$word' as plain SDC"
        }
        lappend words $word
    }
    lappend ::lines [join $words { }]
}

proc budget_source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "source $path: only the sign-off budget procedure can be replaced"
    }
    lappend ::lines \
        "# The tree is built, so each port delay counts from the clock's arrival at" \
        "# the register nearest the tree's mean arrival at $::corner, picked as the" \
        "# sign-off constraints pick it." \
        "set_propagated_clock \[all_clocks\]"
}

# The procedure already ran once inside read_sdc. Nothing after it in the
# file moves a clock arrival, so this second run picks the same register.
proc reference {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock: no reference register, so the tree is not propagated"
    }
    set pin [get_full_name [lindex $words $at+1]]
    dict set ::references $clock $pin
    lappend ::lines "# $clock: $pin"
    return [lreplace $words $at+1 $at+1 [query get_pins $pin]]
}

set plain [interp create -safe]
foreach name $sdc_commands {
    interp alias $plain $name {} command $name
}
foreach name $queries {
    interp alias $plain $name {} query $name
}
interp alias $plain source {} budget_source
interp alias $plain at_mean_arrival {} reference

set stream [open $source_sdc]
set text [read $stream]
close $stream

# The title line stays first, and the units follow it.
set pending ""
set units 0
foreach line [split [string trimright $text "\n"] "\n"] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend lines $line
        if {!$units && $line ne ""} {
            lappend lines "set_units -time ps -capacitance fF"
            set units 1
        }
        continue
    }
    append pending $line "\n"
    if {![info complete $pending]} {
        continue
    }
    if {!$units} {
        lappend lines "set_units -time ps -capacitance fF"
        set units 1
    }
    if {[catch {$plain eval $pending} message]} {
        puts "handoff sdc: $source_sdc: [string trim $pending]: $message"
        exit 1
    }
    set pending ""
}
if {$pending ne ""} {
    puts "handoff sdc: $source_sdc ends inside a command"
    exit 1
}
if {![dict size $references]} {
    puts "handoff sdc: $source_sdc sets no port budget"
    exit 1
}

# Output
set header "# Generated by flow/handoff_sdc.tcl from $::env(DATABASE), $::env(SPEF)"
append header " and $source_sdc at $corner. Do not edit."
set stream [open $out.new w]
puts $stream $header
puts $stream [join $lines "\n"]
close $stream
file rename -force $out.new $out
dict for {clock pin} $references {
    puts "reference $clock $corner $pin"
}
puts "wrote $out"
