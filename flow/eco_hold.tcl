# Hold repair on the routed level, with incremental routing

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(ROUTED)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Flops that capture input ports
# Timed flat, the top's port budgets count from the mean arrival of every
# register of the block, some 25 ps before the strip's own flops. The strip's
# flops that capture a port are therefore repaired against that much more
# hold uncertainty (ECO_PORT_HOLD_EXTRA, 0 for a level without it). Partition
# pins are left out, since the partitions' flops sit at that mean.
# The scan enables reach every flop and are held in functional operation,
# so they are left out.
set port_hold_extra $::env(ECO_PORT_HOLD_EXTRA)
if {$port_hold_extra > 0} {
    set data_ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en scan_mode}} {
            lappend data_ports $port
        }
    }
    set port_flops {}
    foreach endpoint [get_fanout -from $data_ports -endpoints_only -flat] {
        set cell [get_cells -of_objects $endpoint]
        if {[get_property $cell ref_name] eq $::env(DESIGN) || [string match flim_partition* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend port_flops $pin
            }
        }
    }
    puts "port flops [llength $port_flops]"
    if {[llength $port_flops] > 0} {
        set_clock_uncertainty -hold [expr {8 + $port_hold_extra}] $port_flops
    }
} else {
    puts "port flops: no extra hold uncertainty"
}

set eco_dir $::env(OUT)
set reports $eco_dir/reports
file mkdir $reports
set margin $::env(ECO_HOLD_MARGIN)

proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            lappend figures [format "%s_%s_wns_ps %.1f" $check $corner [get_property $worst slack]]
        }
    }
    lappend figures [format "hold_fast_under_margin %d" [llength [find_timing_paths -path_delay min \
        -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $::margin]]]
    return $figures
}

# Extracted wires
# Each corner reads the SPEF on its own. Read once for both, the fast
# corner's hold came out several ps off the sign-off figure.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/before.spef
}
set before [corner_slacks]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $margin -digits 1 > $reports/hold_before.rpt

# Repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# Only ends under the margin are padded. By default the repair also pads
# ends that meet it narrowly, which in a trial put 1,997 buffers on the top,
# nearly all on scan inputs with slack to spare.
repair_timing -hold -hold_missed_only -setup_margin $::env(SETUP_MARGIN) -hold_margin $margin

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        dict set changed $name "added $master"
    } elseif {[dict get $masters $name] ne $master} {
        dict set changed $name "resized [dict get $masters $name] to $master"
    }
}

# Placement of the changed cells
# Every other placed cell is locked, so that the legalizer moves only the
# new and resized cells and leaves the routed wires where they are.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill goes back before the wires, as in the route stage, because decaps
# placed after routing can break spacing to the wires.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Wires of the touched nets
set touched [dict create]
dict for {name change} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] cells changed, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

set report [open $reports/route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} {
    write_db $eco_dir/eco_failed.odb
    error "detailed route left $violations violations after the hold repair"
}

# Hand-off files
# Written before extraction, as in the final stage.
set final $::env(FINAL)
set design $::env(DESIGN)
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/$design.spef
}
set after [corner_slacks]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $margin -digits 1 > $reports/hold_after.rpt

source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/report.tcl

# Summary
set summary [open $eco_dir/eco_hold.txt w]
puts $summary "hold margin $margin ps at FF, setup margin $::env(SETUP_MARGIN) ps"
foreach label {before after} figures [list $before $after] {
    foreach figure $figures {
        puts $summary "$label $figure"
    }
}
puts $summary "router violations $violations"
dict for {name change} [lsort -stride 2 -index 0 $changed] {
    puts $summary "cell $name $change"
}
close $summary
puts [read [set handle [open $eco_dir/eco_hold.txt]]][close $handle]
