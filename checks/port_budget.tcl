# Partition port timing as a top sees it and as the partition alone sees it (ps)
#
# An input's arrival alone is taken at its first cell inside, where the
# constraints' driver model ends, and an output's at its last cell.

proc fail {message} {
    puts "port budget: $message"
    exit 1
}

foreach name {PORT_VIEW PORT_LIBS PORT_NETLISTS PORT_SPEF PORT_SDC PORT_CORNER PORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set view $::env(PORT_VIEW)
if {$view ni {view partition}} { fail "unknown view $view" }
set corner $::env(PORT_CORNER)
switch $corner {
    SS { set delay max }
    FF { set delay min }
    default { fail "no check side for corner $corner" }
}
foreach file [concat $::env(PORT_LIBS) $::env(PORT_NETLISTS) $::env(PORT_SPEF) $::env(PORT_SDC)] {
    if {![file readable $file]} { fail "can't read $file" }
}

# Port groups as the partition's constraints set them. Scan data is left out
# because it only moves with scan_en high, which the functional mode holds low.
set groups {
    lanes {evt_valid* evt_data*} input 52
    ready {evt_ready*} output 4
    sweep {swp_valid swp_addr*} input 11
    return {swp_rdata* swp_rvalid swp_merge init_done} output 67
    reset {core_rst_n} input 1
}

# The reference register that the partition's sign-off picked at this corner
set reference_name ""
if {$view eq "partition"} {
    if {![info exists ::env(PORT_REFERENCE_SDC)] || ![file readable $::env(PORT_REFERENCE_SDC)]} {
        fail "PORT_REFERENCE_SDC is not set or not readable"
    }
    set handle [open $::env(PORT_REFERENCE_SDC)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_input_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{evt_valid\[0\]\}\]$} $line -> reference_name]} break
    }
    close $handle
    if {$reference_name eq ""} { fail "no reference register for evt_valid\[0\] in $::env(PORT_REFERENCE_SDC)" }
}

if {[catch {
    suppress_msg 1212
    foreach lib $::env(PORT_LIBS) { read_liberty $lib }
    foreach netlist $::env(PORT_NETLISTS) { read_verilog $netlist }
    link_design [expr {$view eq "partition" ? "flim_partition" : "flim_top"}]
    read_spef $::env(PORT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)

    # The register file has a typical view only, as in the partition's own
    # constraints
    if {$view eq "partition"} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
    }
    set_propagated_clock [all_clocks]
    worst_slack -max
} message]} { fail "can't set up the session: $message" }

proc ps {value} { format %.1f $value }
proc early {pin} { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }
proc late {pin} { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }

# Worst path through a pin, with the arrivals on it at that pin and at its
# end. A pin's arrival query can free the path objects, so everything is read
# off the path first.
proc worst_path {pin delay} {
    set paths [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set name [get_full_name $pin]
    set at NA
    foreach point [get_property $worst points] {
        set end [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq $name} { set at $end }
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set capture [get_property $worst endpoint_clock_pin]
    set capture [expr {$capture in {"" NULL} ? "" : [get_full_name $capture]}]

    set capture_early NA
    set capture_late NA
    if {$capture ne ""} {
        set capture_pin [get_pins $capture]
        set capture_early [ps [get_property $capture_pin arrival_min_rise]]
        set capture_late [ps [get_property $capture_pin arrival_max_rise]]
    }
    return [list slack $slack at $at end $end capture_early $capture_early capture_late $capture_late endpoint $endpoint]
}

if {$view eq "partition"} {
    set instances {{}}
} else {
    set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == flim_partition" *] { get_full_name $cell }]]
    if {![llength $instances]} { fail "the top holds no flim_partition instance" }
}

set rows {}
foreach instance $instances {
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]

    # Reference register
    set reference_early NA
    set reference_late NA
    if {$view eq "partition"} {
        set reference [get_pins -quiet "$reference_name"]
        if {![llength $reference]} { fail "no reference register $reference_name" }
        set reference_early [ps [get_property $reference arrival_min_rise]]
        set reference_late [ps [get_property $reference arrival_max_rise]]
    }

    # Clock at the partition's edge: its pin in the top, the input of the
    # first clock buffer inside
    if {$view eq "view"} {
        set clock_pin [get_pins "${prefix}core_clk"]
    } else {
        set clock_pin {}
        foreach pin [get_pins -quiet -of_objects [get_nets core_clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend clock_pin $pin }
        }
        if {[llength $clock_pin] != 1} { fail "core_clk has [llength $clock_pin] loads inside the partition" }
    }
    set clock_early [ps [get_property $clock_pin arrival_min_rise]]
    set clock_late [ps [get_property $clock_pin arrival_max_rise]]

    foreach {group patterns direction count} $groups {
        if {$instance eq ""} {
            set ports [get_ports -quiet $patterns]
        } else {
            set ports [get_pins -quiet [lmap pattern $patterns { string cat $prefix $pattern }]]
        }
        if {[llength $ports] != $count} { fail "$instance has [llength $ports] $group ports, not $count" }

        foreach port $ports {
            set name [get_full_name $port]
            set port_name [expr {$instance eq "" ? $name : [string range $name [string length $prefix] end]}]
            if {[get_property $port direction] ne $direction} { fail "$name is not an $direction" }

            # The first cell on an input inside the partition, and the last
            # on an output
            set pin $port
            if {$view eq "partition"} {
                set inside {}
                foreach other [get_pins -quiet -of_objects [get_nets $name]] {
                    if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} { lappend inside $other }
                }
                if {[llength $inside] != 1} { fail "$name has [llength $inside] cells on it inside the partition" }
                set pin [lindex $inside 0]
            }

            # In the top, the input of the cell that drives an input pin
            set source NA
            if {$view eq "view" && $direction eq "input"} {
                set drivers {}
                foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} { lappend drivers $other }
                }
                if {[llength $drivers] != 1} { fail "$name has [llength $drivers] drivers in the top" }
                set inputs [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"]
                if {[llength $inputs] != 1} { fail "the driver of $name has [llength $inputs] inputs" }
                set source [ps [expr {$delay eq "max" ? [late $inputs] : [early $inputs]}]]
            }

            set worst [worst_path $port $delay]
            if {![llength $worst]} { fail "no $delay path through $name" }
            dict with worst {
                if {$at eq "NA"} { fail "the worst $delay path through $name does not name it" }
                dict set rows $name [list $view $corner [expr {$instance eq "" ? "-" : $instance}] $port_name $group $direction \
                    [get_full_name $pin] $clock_early $clock_late $reference_early $reference_late \
                    [ps [early $pin]] [ps [late $pin]] \
                    [ps [expr {$delay eq "max" ? max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) \
                        : min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]] \
                    $source [ps $slack] [ps $at] [ps $end] $capture_early $capture_late $endpoint]
            }
        }
    }
}

# The top's slack again with its common clock path counted twice, which
# gives what reconvergence returns on each path
set given_back {}
if {$view eq "view"} {
    sta::set_crpr_enabled 0
    dict for {name row} $rows {
        set worst [worst_path [get_pins $name] $delay]
        if {![llength $worst]} { fail "no $delay path through $name without reconvergence" }
        dict set given_back $name [ps [expr {[lindex $row 15] - [dict get $worst slack]}]]
    }
    sta::set_crpr_enabled 1
}

set out [open $::env(PORT_OUT) w]
puts $out [join {view corner instance port group direction pin clock_early clock_late reference_early reference_late
    arrival_min arrival_max slew source slack at end capture_early capture_late endpoint crpr} \t]
dict for {name row} $rows {
    lappend row [expr {$view eq "view" ? [dict get $given_back $name] : "NA"}]
    puts $out [join $row \t]
}
close $out
puts finished
