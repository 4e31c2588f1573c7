# Clock tree, then timing repair against the built tree

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PLACED)/4_place.odb

# Increment enables
# Synthesis gives each bank's increment enable the name of a plain wire. The
# metal-only revision rewires exactly these nets, so they take the name of
# the RTL's net, read from the instance of flim_bank_incr that they feed. A
# layout that keeps no such provision sets ECO_ENABLES to 0.
if {$::env(ECO_ENABLES) > 0} {
    set block [ord::get_db_block]
    set netlist [read [set handle [open $::env(NETLIST)]]][close $handle]
    set pattern {flim_bank_incr\s+\\(\S+)\.u_incr\s*\([^;]*?\.incr_enable\(\s*(\S+?)\s*\)}
    foreach {match bank wire} [regexp -all -inline $pattern $netlist] {
        set net [$block findNet $wire]
        if {$net eq "NULL"} {
            error "no net $wire for the increment enable of $bank"
        }
        $net rename [string map {[ \\[ ] \\]} $bank].incr_enable
    }
}
if {[llength [get_nets -quiet *incr_enable]] != $::env(ECO_ENABLES)} {
    error "found [llength [get_nets -quiet *incr_enable]] increment enables, not $::env(ECO_ENABLES)"
}

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Tree
# The platform's clock-wire estimate (51 ohm/um) is for thin lower metal. The
# trunk is routed on the clock layers, so the builder gets their values.
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]

set tree_nets {}
if {$::env(CLOCK_TRUNK) ne ""} {
    source $::env(CLOCK_TRUNK)
}
set tree_args [expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L -max_skew $::env(CLOCK_MAX_SKEW) \
    -apply_ndr $::env(CLOCK_NDR) {*}$tree_args
report_cts -out_file $::env(OUT)/reports/cts.rpt

# Constraints against the tree
# The port budgets count from the mean arrival at the registers, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

save_stage 5_cts
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/report.tcl
