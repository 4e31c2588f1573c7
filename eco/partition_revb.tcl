# Revision B of the partition, change 1, on revision A's routed database

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(START)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(OUT)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            lappend figures [format "%s_%s_wns_ps %.1f" $check $corner [get_property $worst slack]]
        }
    }
    return $figures
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set signature {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend signature [$wire getOpcode $i] [$wire getData $i]
    }
    return $signature
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing of revision A
# The start's own parasitics, since extraction would drop the router's
# patches from the database before it is written.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START)/$::env(DESIGN).spef
}
set before [corner_slacks]

set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
}

# Spare inverters still tied off
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_r*c*_inv [$inst getName]]} {
        continue
    }
    regexp {^(spare_r\d+c\d+)_inv$} [$inst getName] -> cluster
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getName] eq "${cluster}_low" && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend free_spares $inst
    }
}
puts "eco: [llength $free_spares] free spare inverters"

global_route -start_incremental

# Rewire
# Revision B enables the increment on the detection alone. The detection
# flop has only QN, so a spare inverter from QN drives each enable, and the
# enable's revision A driver is left with its output open.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set changed [dict create]
set touched [dict create]
set spares_used {}
for {set bank 0} {$bank < $::env(BANKS)} {incr bank} {
    set prefix "g_bank\\\[$bank\\\].u_bank"
    set enable [$block findNet $prefix.incr_enable]
    set flop [$block findInst "$prefix.read_detection\$_DFF_P_"]
    if {$enable eq "NULL" || $flop eq "NULL"} {
        error "bank $bank: no increment enable or detection flop"
    }
    set inverted [[$flop findITerm QN] getNet]
    if {$inverted eq "NULL"} {
        error "bank $bank: the detection flop drives no net from QN"
    }

    set drivers {}
    set points [list [centre $flop]]
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend points [centre [$iterm getInst]]
        }
    }
    if {[llength $drivers] != 1} {
        error "bank $bank: [llength $drivers] drivers on [$enable getName]"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Nearest free spare to the middle of the flop and the enable's loads
    set best {}
    set best_distance {}
    foreach inst $free_spares {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        error "bank $bank: no free spare inverter within $::env(SPARE_REACH) um"
    }
    set free_spares [lsearch -all -inline -not -exact $free_spares $best]

    set spare_name [$best getName]
    regexp {^(spare_r\d+c\d+)_inv$} $spare_name -> cluster
    set tie [[$best findITerm A] getNet]
    set driver [lindex $drivers 0]
    set driver_name [[$driver getInst] getName]

    # The spare and its tie net are dont_touch from revision A, and stay so
    $best setDoNotTouch 0
    $tie setDoNotTouch 0
    $driver disconnect
    [$best findITerm A] disconnect
    [$best findITerm A] connect $inverted
    [$best findITerm Y] connect $enable
    $tie setDoNotTouch 1
    $best setDoNotTouch 1

    dict set changed $spare_name "bank $bank: A from [$tie getName] to [$inverted getName], Y to [$enable getName]"
    dict set changed $driver_name "bank $bank: [[$driver getMTerm] getName] off [$enable getName]"
    foreach net [list $enable $inverted $tie] {
        dict set touched [$net getName] $net
    }
    lassign [$best getLocation] spare_left spare_bottom
    lappend spares_used [format "spare %s cluster %s at (%.3f, %.3f) um, %.1f um from bank %d's pins, driving %s" \
        $spare_name $cluster [expr {double($spare_left) / $dbu}] [expr {double($spare_bottom) / $dbu}] \
        [expr {double($best_distance) / $dbu}] $bank [$enable getName]]
}

if {[dict size $changed] > $::env(GATE_LIMIT)} {
    error "[dict size $changed] gates changed, more than $::env(GATE_LIMIT)"
}

# Route the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $out_dir/reports/route_drc.rpt -verbose 1

set report [open $out_dir/reports/route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} {
    write_db $out_dir/eco_failed.odb
    error "detailed route left $violations violations"
}

# Nets whose wires differ from revision A, the router's neighbours included
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}

# Hand-off files
# The module keeps its name, so the top reads revision B as the same macro.
set final $::env(FINAL)
set design $::env(DESIGN)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/$design.spef
}
set after [corner_slacks]

# Report
set summary [open $out_dir/partition_revb.txt w]
foreach line $spares_used {
    puts $summary $line
}
puts $summary "gates changed [dict size $changed] (limit $::env(GATE_LIMIT))"
dict for {name change} [lsort -stride 2 -index 0 $changed] {
    puts $summary "gate $name $change"
}
puts $summary "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $summary "net $name"
}
puts $summary "router violations $violations"
foreach label {before after} figures [list $before $after] {
    foreach figure $figures {
        puts $summary "$label $figure"
    }
}
close $summary
puts [read [set handle [open $out_dir/partition_revb.txt]]][close $handle]
