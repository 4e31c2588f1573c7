# Setup slack of each lifetime lane's first two stages, where the revision B
# zero test of the intensity goes in (ps, the libraries' unit)

proc fail {message} {
    puts "lane stages: $message"
    exit 1
}

foreach name {LANE_LIBS LANE_NETLIST LANE_SPEF LANE_SDC LANE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(LANE_LIBS) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(LANE_SDC)] {
    if {![file readable $file]} { fail "can't read $file" }
}

suppress_msg 1212
foreach lib $::env(LANE_LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
link_design flim_top
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

proc ps {value} { format %.1f $value }

# Worst slack over the D pins of a register group
proc worst_slack {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { fail "no pins match $pattern" }
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

set report [open $::env(LANE_OUT) w]
puts $report "lane\tregister\tworst_setup_slack_ps"
foreach lane {0 1} {
    set prefix g_lane\\\[$lane\\\].u_lane
    foreach register {invalid_1 intensity_1 invalid_2 intensity_2} {
        set slack [worst_slack "${prefix}.${register}*/D"]
        puts $report "$lane\t$register\t[ps $slack]"
    }

    # The zero test runs from intensity_1[15:4] to the D pin of invalid_2.
    # Its budget is the time from the latest of those outputs to the
    # required time at that pin.
    set latest -1.0
    foreach bit {4 5 6 7 8 9 10 11 12 13 14 15} {
        foreach pin [get_pins -quiet "${prefix}.intensity_1\\\[$bit\\\]*/QN"] {
            set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
            if {$path eq ""} { fail "no path through [get_full_name $pin]" }
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                    set latest [expr {max($latest, [get_property $point arrival])}]
                }
            }
        }
    }
    if {$latest < 0} { fail "lane $lane: no intensity_1 outputs found" }
    set d_pin [get_pins "${prefix}.invalid_2*/D"]
    set path [lindex [find_timing_paths -to $d_pin -path_delay max] 0]
    if {$path eq ""} { fail "lane $lane: no path to invalid_2" }
    set end [lindex [get_property $path points] end]
    set required [expr {[get_property $end arrival] + [get_property $path slack]}]
    puts $report "$lane\tzero_test_budget\t[ps [expr {$required - $latest}]]"
}
close $report
puts "finished"
