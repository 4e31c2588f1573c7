# Lane pins of the partitions as the top drives them, and as the partition's
# own constraints drive them (ps, the libraries' unit)
#
# A session reads one corner. LANE_VIEW is flat (the top with every
# partition's netlist and parasitics), view (the top with the partition's
# timing view, as sign-off reads it) or partition (the partition alone).
# Arrivals at each lane port's first cell inside the partition are written
# against the clock arrival at the partition's reference register, which its
# port budgets count from.

proc fail {message} {
    puts "lane budget: $message"
    exit 1
}

foreach name {LANE_VIEW LANE_LIBS LANE_NETLISTS LANE_SPEF LANE_SDC LANE_CORNER LANE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set view $::env(LANE_VIEW)
if {$view ni {flat view partition}} { fail "unknown view $view" }
set partition_spef [expr {[info exists ::env(LANE_PARTITION_SPEF)] ? $::env(LANE_PARTITION_SPEF) : ""}]
if {$view eq "flat" && $partition_spef eq ""} { fail "LANE_PARTITION_SPEF is not set" }
foreach file [concat $::env(LANE_LIBS) $::env(LANE_NETLISTS) $::env(LANE_SPEF) $partition_spef $::env(LANE_SDC)] {
    if {![file readable $file]} { fail "can't read $file" }
}

# The partition's reference register at this corner, as its sign-off run
# picked it for the lane inputs
set reference_name ""
if {$view ne "view"} {
    if {![info exists ::env(LANE_REFERENCE_SDC)] || ![file readable $::env(LANE_REFERENCE_SDC)]} {
        fail "LANE_REFERENCE_SDC is not set or not readable"
    }
    set handle [open $::env(LANE_REFERENCE_SDC)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_input_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{evt_valid\[0\]\}\]$} $line -> reference_name]} break
    }
    close $handle
    if {$reference_name eq ""} { fail "no reference register for evt_valid\[0\] in $::env(LANE_REFERENCE_SDC)" }
}

if {[catch {
    suppress_msg 1212
    foreach lib $::env(LANE_LIBS) { read_liberty $lib }
    foreach netlist $::env(LANE_NETLISTS) { read_verilog $netlist }
    link_design [expr {$view eq "partition" ? "flim_partition" : "flim_top"}]
    read_spef $::env(LANE_SPEF)
    if {$view eq "flat"} {
        foreach cell [get_cells -filter "ref_name == flim_partition" *] {
            read_spef -path [get_full_name $cell] $partition_spef
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)

    # The register file has a typical view only, as in the partition's own
    # constraints
    if {$view ne "view"} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
    }
    set_propagated_clock [all_clocks]

    # Arrivals as pin properties need timing brought up to date first
    worst_slack -max
} message]} { fail "can't set up the session: $message" }

proc ps {value} { format %.1f $value }

# Instances and their lane ports
if {$view eq "partition"} {
    set instances {{}}
} else {
    set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == flim_partition" *] { get_full_name $cell }]]
    if {![llength $instances]} { fail "the top holds no flim_partition instance" }
}

set out [open $::env(LANE_OUT) w]
puts $out "view\tcorner\tinstance\tport\tdirection\tpin\tclock_early\tclock_late\treference_early\treference_late\tarrival_min\tarrival_max\tslew_min\tslew_max\tslack_setup\tslack_hold\tsource_min\tsource_max"

foreach instance $instances {
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]

    # Reference register
    set reference ""
    if {$view ne "view"} {
        set reference [get_pins -quiet "$prefix$reference_name"]
        if {![llength $reference]} { fail "no reference register $prefix$reference_name" }
        set reference_early [get_property $reference arrival_min_rise]
        set reference_late [get_property $reference arrival_max_rise]
    } else {
        set reference_early NA
        set reference_late NA
    }

    # Clock at the partition's edge: its pin in the top, the input of the
    # first clock buffer inside
    if {$view eq "view"} {
        set clock_pin [get_pins "${prefix}core_clk"]
    } else {
        set clock_pin {}
        foreach pin [get_pins -quiet -of_objects [get_nets "${prefix}core_clk"]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend clock_pin $pin }
        }
        if {[llength $clock_pin] != 1} { fail "${prefix}core_clk has [llength $clock_pin] loads inside the partition" }
    }
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]

    if {$instance eq ""} {
        set ports [get_ports {evt_valid* evt_data* evt_ready*}]
    } else {
        set ports [get_pins "${prefix}evt_*"]
    }
    if {[llength $ports] != 56} { fail "$instance has [llength $ports] lane ports, not 56" }

    foreach port $ports {
        set name [get_full_name $port]
        set port_name [expr {$instance eq "" ? $name : [string range $name [string length $prefix] end]}]
        set direction [get_property $port direction]

        # The first cell inside the partition on an input and the last on an
        # output; the macro pin itself in the timing view
        if {$view eq "view"} {
            set pin $port
        } else {
            set net [get_nets $name]
            set inside {}
            foreach pin [get_pins -quiet -of_objects $net] {
                set pin_name [get_full_name $pin]
                if {[get_property $pin is_hierarchical] || ($instance ne "" && ![string match "$prefix*" $pin_name])} continue
                if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} { lappend inside $pin }
            }
            if {[llength $inside] != 1} { fail "$name has [llength $inside] cells on it inside the partition" }
            set pin [lindex $inside 0]
        }

        set arrival_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set arrival_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set slew_min [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
        set slew_max [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]

        # In the top, the input of the lane buffer that drives the pin
        set source_min NA
        set source_max NA
        if {$view eq "view" && $direction eq "input"} {
            set drivers {}
            foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} { lappend drivers $other }
            }
            if {[llength $drivers] != 1} { fail "$name has [llength $drivers] drivers in the top" }
            set buffer [get_cells -of_objects [lindex $drivers 0]]
            set inputs [get_pins -of_objects $buffer -filter "direction == input"]
            if {[llength $inputs] != 1} { fail "the driver of $name is not a buffer" }
            set source_min [ps [expr {min([get_property $inputs arrival_min_rise], [get_property $inputs arrival_min_fall])}]]
            set source_max [ps [expr {max([get_property $inputs arrival_max_rise], [get_property $inputs arrival_max_fall])}]]
        }

        # Worst slack of the paths through the port
        set setup NA
        set hold NA
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -through $port -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
                if {$delay eq "max"} { set setup [ps $slack] } else { set hold [ps $slack] }
            }
        }
        puts $out [join [list $view $::env(LANE_CORNER) [expr {$instance eq "" ? "-" : $instance}] $port_name \
            $direction [get_full_name $pin] [ps $clock_early] [ps $clock_late] \
            [expr {$reference_early eq "NA" ? "NA" : [ps $reference_early]}] \
            [expr {$reference_late eq "NA" ? "NA" : [ps $reference_late]}] \
            [ps $arrival_min] [ps $arrival_max] [ps $slew_min] [ps $slew_max] $setup $hold $source_min $source_max] \t]
    }
}
close $out
puts finished
