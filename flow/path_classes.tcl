# Worst path to every endpoint of a stage's database, at one corner

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_DB)

# After the tree the budgets count from the mean register arrival, which the
# constraints read once the clocks are propagated.
if {$::env(STAGE_SPEF) ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::platform/setRC.tcl
if {$::env(STAGE_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# One row a path: the launching pin is the second point, which for a
# partition's view is its output pin rather than its clock pin.
# Beside the worst path to each endpoint, the worst paths from the inputs
# and through the partitions' outputs, which a register path to the same
# endpoint would otherwise hide.
proc write_paths {check file} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set out [open $file w]
    puts $out "slack_ps\tstart_clock\tend_clock\tstartpoint\tlaunch\tendpoint"
    set queries [list {} [list -from [all_inputs]]]
    set partition_outputs [get_pins -quiet -filter "direction == output" u_part*/*]
    if {[llength $partition_outputs]} {
        lappend queries [list -through $partition_outputs]
    }
    # A level may name more cells to start from or end at, whose classes the
    # worst path to an endpoint would hide.
    foreach {option name} {-from CLASS_FROM -to CLASS_TO} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            lappend queries [list $option [get_cells $::env($name)]]
        }
    }
    set path_ends {}
    foreach query $queries {
        lappend path_ends {*}[find_timing_paths -path_delay $delay -group_path_count 1000000 \
                                  -endpoint_path_count 1 -sort_by_slack {*}$query]
    }
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        set launch [get_property [lindex $points [expr {[llength $points] > 1 ? 1 : 0}]] pin]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
            [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name $launch] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    close $out
}

file mkdir $::env(STAGE_OUT)
write_paths $::env(STAGE_CHECK) $::env(STAGE_OUT)/paths_$::env(STAGE_CHECK)_$::env(CORNER).tsv
puts "finished"
