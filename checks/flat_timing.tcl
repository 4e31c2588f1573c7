# Flat timing of the top with every partition's routed netlist and parasitics

proc fail {message} {
    puts "flat timing: $message"
    exit 1
}

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC FLAT_CORNER FLAT_MODE FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} { fail "can't read $file" }
}
set out $::env(FLAT_OUT)
file mkdir $out

if {[catch {

# Netlists
# The kit's combinational libraries carry timing groups on output ports,
# which are harmless and fill the log.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design flim_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == flim_partition" *] { get_full_name $cell }]]
if {![llength $partitions]} { fail "the top holds no flim_partition instance" }
puts "partitions: [join $partitions { }]"

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Constraints
# The procedure behind the port budgets measures the built tree only once this
# is set, and then from every flat register.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The register file has a typical view only, so its arcs get 10% either way,
# as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

} message]} { fail "can't set up the session: $message" }

# Summary
set summary [open $out/summary.tsv w]
puts $summary "corner\t$::env(FLAT_CORNER)"
puts $summary "mode\t$::env(FLAT_MODE)"
puts $summary "partitions\t[llength $partitions]"
puts $summary "setup_wns_ps\t[worst_slack -max]"
puts $summary "setup_tns_ps\t[total_negative_slack -max]"
puts $summary "hold_wns_ps\t[worst_slack -min]"
puts $summary "hold_tns_ps\t[total_negative_slack -min]"

# Lane inputs into each partition
foreach instance $partitions {
    set pins [get_pins -filter "direction == input" $instance/evt_*]
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { fail "no hold path through the lane inputs of $instance" }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    puts $summary "lane_hold_ps\t$instance\t$worst"
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
foreach instance $partitions {
    report_checks -path_delay min -through [get_pins -filter "direction == input" $instance/evt_*] -digits 1 >> $out/lanes.rpt
}

# Parasitics
# Spare cells and unused outputs drive no load and get no parasitics, so only
# an unannotated driver with a load counts.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set report [open $out/annotation.rpt]
foreach line [split [read $report] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    # A top port drives the net of its name, without being one of its pins.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} { incr unannotated }
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        if {$net ne "" && [llength [get_pins -of_objects $net]] > 0} { incr unannotated }
    } else {
        fail "unknown driver $name in the annotation report"
    }
}
close $report
puts $summary "unannotated_drivers\t$unannotated"

# Core clock arrivals
# SRAMs and clock gates are left out, as in the mean arrival that the port
# budgets count from.
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tgroup\tearly_ps\tlate_ps"
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile_* $cell] || [string match ICG* $cell]} continue
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_part\d+)/} $name -> instance] ? $instance : "strip"}]
    puts $arrivals "$name\t$group\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
close $arrivals

puts $summary "finished"
close $summary
