# Stand-alone load of one hand-off folder, one mode and corner a session

proc fail {message} {
    puts "handoff load: $message"
    exit 1
}

foreach name {LOAD_LIBS LOAD_NETLIST LOAD_SPEF LOAD_SDC LOAD_TOP LOAD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(LOAD_LIBS) $::env(LOAD_NETLIST) $::env(LOAD_SPEF) $::env(LOAD_SDC)] {
    if {![file readable $file]} { fail "can't read $file" }
}
set sdc $::env(LOAD_SDC)
set out $::env(LOAD_OUT)
file mkdir $out

# Plain SDC
# Every command runs first in an interpreter that knows the SDC commands and
# nothing else. A sourced file, a procedure or a variable then fails here,
# even on this machine, where the sign-off procedure would still resolve.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_input_transition
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
proc accept {args} { return object }
set bare [interp create -safe]
foreach command [$bare eval info commands] {
    $bare hide $command
}
foreach command $sdc_commands {
    interp alias $bare $command {} accept
}

set stream [open $sdc]
set text [read $stream]
close $stream
set pending ""
set number 0
set commands 0
foreach line [split $text "\n"] {
    incr number
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} continue
    if {$pending eq ""} { set first $number }
    append pending $line "\n"
    if {![info complete $pending]} continue
    if {[catch {$bare eval $pending} message]} {
        fail "[file tail $sdc] line $first: $message"
    }
    incr commands
    set pending ""
}
if {$pending ne ""} { fail "[file tail $sdc] line $first: the command never ends" }
if {!$commands} { fail "[file tail $sdc] holds no command" }
interp delete $bare

# Netlist and parasitics
# The kit's combinational libraries carry timing groups on output ports,
# which are harmless and fill the log. A cell without a view would leave a
# black box, so any warning from the netlist or the SPEF fails.
suppress_msg 1212
foreach lib $::env(LOAD_LIBS) { read_liberty $lib }
sta::redirect_string_begin
set status [catch {
    read_verilog $::env(LOAD_NETLIST)
    link_design $::env(LOAD_TOP)
    read_spef $::env(LOAD_SPEF)
} message]
set report [sta::redirect_string_end]
if {$status} { fail "can't read the netlist and parasitics: $message" }
if {[regexp -line {^(Warning|Error).*$} $report line]} { fail $line }

# Constraints
# A name that matches nothing is only a warning, so any warning fails.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $report]
foreach line $warnings { puts "handoff load: $line" }
if {$status} { fail "[file tail $sdc]: $message" }
if {[llength $warnings]} { fail "[file tail $sdc]: [llength $warnings] warnings" }

with_output_to_variable report { check_setup -verbose }
set gaps [string trim $report]
if {$gaps ne ""} {
    puts $gaps
    fail "[file tail $sdc]: check_setup found gaps"
}

# Summary
set summary [open $out/summary.tsv w]
puts $summary "sdc\t[file tail $sdc]"
puts $summary "commands\t$commands"
puts $summary "setup_ps\t[format %.1f [worst_slack -max]]"
puts $summary "hold_ps\t[format %.1f [worst_slack -min]]"
report_checks -path_delay max -group_path_count 3 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
puts $summary "finished"
close $summary
