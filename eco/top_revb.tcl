# Revision B at the top, on spare cells of the routed top: change 2 (low-count
# pixels invalid) and the status transmitter's reset

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(OUT)
set reports $eco_dir/reports
file mkdir $reports
set gate_limit $::env(GATE_LIMIT)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Placement before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Free spares
# A spare is free while every input sits on the tie net of its cluster and
# its output is open.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare flop is free while its D sits on the tie net; its clock, scan
# enable and scan chain pins are connected from the start.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r[0-9]+c[0-9]+)_(nand4|nor4|ao22|inv|flop)$} [$inst getName] -> cluster tag]} {
        continue
    }
    set usable 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$tag eq "flop"} {
            if {$pin eq "D" && ($net eq "NULL" || ![tie_net $net])} { set usable 0 }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set usable 0 }
        } elseif {$net eq "NULL" || ![tie_net $net]} {
            set usable 0
        }
    }
    if {$usable} {
        dict lappend free $tag [list $inst $cluster]
    }
}
foreach tag {nand4 nor4 ao22 inv flop} {
    puts "eco: [llength [dict get $free $tag]] free $tag spares"
}

# Takes the free spare of a type nearest to a point, by Manhattan distance.
proc take_spare {tag x y} {
    set best {}
    set best_distance {}
    set index 0
    foreach entry [dict get $::free $tag] {
        lassign [centre [lindex $entry 0]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no free $tag spare left"
    }
    lassign [lindex [dict get $::free $tag] $best] inst cluster
    dict set ::free $tag [lreplace [dict get $::free $tag] $best $best]
    return [list $inst $cluster $best_distance]
}

# Moves an input pin to another net. Spares
# and their tie nets are dont_touch, which odb enforces on every connection,
# so the mark is lifted for the edit and put back after it.
set touched [dict create]
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [list $inst $net]
    if {$old ne "NULL"} {
        lappend held $old
        dict set ::touched [$old getName] $old
    }
    set marked {}
    foreach object $held {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    dict set ::touched [$net getName] $net
}

proc connect_output {inst net} {
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch $marked
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name $net
    return $net
}

# Rewire of each lane
# The intensity flops' QN outputs are low exactly where the bits are one,
# so each NAND4 of four QN nets reads one where its bits are not all zero.
# The NOR4 of the three groups is the low-count term (its fourth input
# stays on the tie net), and the AO22 ORs it into the flag that the second
# stage's invalid flop reads, with each pair of inputs on one net.
set used {}
set new_pins {}
foreach lane {0 1} {
    set prefix "g_lane\[$lane\].u_lane"
    set flag_flop [find_inst "$prefix.invalid_2\$_DFF_P_"]
    set flag_net [pin_net $flag_flop D]

    set bits {}
    set points [list [centre $flag_flop]]
    for {set bit 4} {$bit <= 15} {incr bit} {
        set flop [find_inst "$prefix.intensity_1\[$bit\]\$_DFF_P_"]
        lappend bits [pin_net $flop QN]
        lappend points [centre $flop]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    puts [format "eco: lane %d centroid %.1f %.1f um" $lane $x $y]

    set nonzero {}
    for {set group 0} {$group < 3} {incr group} {
        lassign [take_spare nand4 $x $y] gate cluster distance
        lappend used [list $lane $gate $cluster $distance]
        foreach pin {A B C D} net [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
            rewire $gate $pin $net
        }
        set net [new_net "revb_lane${lane}_nonzero$group"]
        connect_output $gate $net
        lappend nonzero $net
    }

    lassign [take_spare nor4 $x $y] gate cluster distance
    lappend used [list $lane $gate $cluster $distance]
    foreach pin {A B C} net $nonzero {
        rewire $gate $pin $net
    }
    set low [new_net "revb_lane${lane}_low_count"]
    connect_output $gate $low

    lassign [take_spare ao22 $x $y] gate cluster distance
    lappend used [list $lane $gate $cluster $distance]
    rewire $gate A1 $low
    rewire $gate A2 $low
    rewire $gate B1 $flag_net
    rewire $gate B2 $flag_net
    set flag [new_net "revb_lane${lane}_invalid"]
    connect_output $gate $flag
    rewire $flag_flop D $flag
    lappend new_pins "[$gate getName]/A1" "[$gate getName]/B1"
}

set gates [llength $used]
puts "eco: $gates spare gates used"
if {$gates > $gate_limit} {
    error "eco: $gates gates, more than the $gate_limit allowed for the change"
}

# Status transmitter's reset
# The request flop takes the AND of the inverted synchronized acknowledge and
# the core reset. That reset input moves to ahb_hresetn through two spare
# flops on core_clk. The spare flops have only an inverted output, so a spare
# inverter follows each, and both flops hold what the RTL's synchronizer
# holds.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc source_register {net} {
    while 1 {
        set inst [[driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [$inst getName]
        }
        set net [pin_net $inst A]
    }
}

set req_flop [find_inst {u_core_status.u_status_tx.req$_DFFE_PP_}]
set ack_flop [find_inst {u_core_status.u_status_tx.u_ack_sync.sync_out$_DFF_P_}]
set req_gate [[driver [pin_net $req_flop D]] getInst]
if {![string match AND2* [[$req_gate getMaster] getName]]} {
    error "eco: the request flop's D comes from [[$req_gate getMaster] getName], not an AND2"
}
set ack_net [pin_net $ack_flop QN]
set reset_pin {}
foreach pin {A B} {
    set net [pin_net $req_gate $pin]
    if {$net eq $ack_net} {
        continue
    }
    set origin [source_register $net]
    if {$origin ne {rst_n$_DFF_P_}} {
        error "eco: [$req_gate getName]/$pin comes from $origin, not the core reset"
    }
    set reset_pin $pin
}
if {$reset_pin eq ""} {
    error "eco: no input of [$req_gate getName] on the core reset"
}

# The flop that drives the gate is taken nearest to it, the first flop
# nearest to that one, and each inverter nearest to the middle of its two ends.
proc middle {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}

set status_used {}
lassign [centre $req_gate] gate_x gate_y
lassign [take_spare flop $gate_x $gate_y] second_flop cluster distance
lappend status_used [list $second_flop $cluster $distance]
lassign [centre $second_flop] x y
lassign [take_spare flop $x $y] first_flop cluster distance
lappend status_used [list $first_flop $cluster $distance]
lassign [middle [centre $first_flop] [centre $second_flop]] x y
lassign [take_spare inv $x $y] first_inverter cluster distance
lappend status_used [list $first_inverter $cluster $distance]
lassign [middle [centre $second_flop] [centre $req_gate]] x y
lassign [take_spare inv $x $y] second_inverter cluster distance
lappend status_used [list $second_inverter $cluster $distance]

# ahb_hresetn is taken from the net of its buffer tree, before any inverter,
# that has a pin nearest the first flop.
set fabric_reset {}
set best {}
set nets [list [[$block findBTerm ahb_hresetn] getNet]]
lassign [centre $first_flop] x y
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set fabric_reset $net
        }
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [pin_net $inst Y]
        }
    }
}
puts [format "eco: ahb_hresetn from net %s, %.1f um from the first flop" [$fabric_reset getName] $best]

rewire $first_flop D $fabric_reset
rewire $first_inverter A [pin_net $first_flop QN]
set first_stage [new_net "revb_status_reset_stage1"]
connect_output $first_inverter $first_stage
rewire $second_flop D $first_stage
rewire $second_inverter A [pin_net $second_flop QN]
set status_reset [new_net "revb_status_reset_n"]
connect_output $second_inverter $status_reset
rewire $req_gate $reset_pin $status_reset
lappend new_pins "[$first_inverter getName]/A" "[$second_inverter getName]/A"
set crossing_pin "[$first_flop getName]/D"

set status_cells [llength $status_used]
puts "eco: $status_cells spare cells used for the status transmitter's reset"
if {$status_cells > $gate_limit} {
    error "eco: $status_cells cells, more than the $gate_limit allowed for the change"
}

# Routing of the touched nets
# The incremental global route keeps every other net's guides. Each touched
# net loses its wire and is routed again from M2 up, so that no M1 shape
# changes.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

set report [open $reports/route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report

# No instance may be added, moved, resized or removed
set placement_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        puts "eco: instance $name changed"
        incr placement_changes
    }
}
set placement_changes [expr {$placement_changes + [dict size $before] - [llength [$block getInsts]]}]

if {$violations || $placement_changes} {
    write_db $eco_dir/eco_failed.odb
    error "eco: $violations router violations, $placement_changes instance changes"
}

# Hand-off files
# Written before extraction, as in the final stage.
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

# Timing of the new paths
# The A1 pin carries the low-count path from the intensity flops, and B1 the
# old invalid flag, which now passes one more gate.
set slacks {}
foreach pin $new_pins {
    set setup [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast -sort_by_slack] 0]
    lappend slacks [list $pin [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
    report_checks -through [get_pins $pin] -path_delay max -scenes slow -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $reports/new_paths_setup.rpt
    report_checks -through [get_pins $pin] -path_delay min -scenes fast -digits 1 >> $reports/new_paths_hold.rpt
}

# ahb_hresetn into the first flop crosses from ahb_hclk, so it has its
# setup bound and no hold check.
set crossing [lindex [find_timing_paths -to [get_pins $crossing_pin] -path_delay max -scenes slow] 0]
set crossing_slack [get_property $crossing slack]
report_checks -to [get_pins $crossing_pin] -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/new_paths_setup.rpt

# Summary
set summary [open $eco_dir/eco_top_revb.txt w]
puts $summary "start $::env(START)"
puts $summary "spare gates [llength $used] (limit $gate_limit)"
foreach entry $used {
    lassign $entry lane gate cluster distance
    puts $summary [format "spare lane %d %s %s cluster %s %.1f um" $lane [$gate getName] \
        [[$gate getMaster] getName] $cluster $distance]
}
puts $summary "status reset spares $status_cells (limit $gate_limit), gate [$req_gate getName]/$reset_pin"
foreach entry $status_used {
    lassign $entry cell cluster distance
    puts $summary [format "spare status %s %s cluster %s %.1f um" [$cell getName] [[$cell getMaster] getName] $cluster $distance]
}
puts $summary "register u_status_reset_sync.stage1 [$first_flop getName]"
puts $summary "register u_status_reset_sync.sync_out [$second_flop getName]"
puts $summary "nets rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $summary "net $name"
}
puts $summary "router violations $violations"
puts $summary "instance changes $placement_changes"
set worst_setup {}
foreach entry $slacks {
    lassign $entry pin setup hold start end
    puts $summary [format "path %s setup_ss_ps %.1f hold_ff_ps %.1f from %s to %s" $pin $setup $hold $start $end]
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
}
puts $summary [format "crossing %s setup_ss_ps %.1f from %s" $crossing_pin $crossing_slack \
    [get_full_name [get_property $crossing startpoint]]]
if {$crossing_slack < $worst_setup} {
    set worst_setup $crossing_slack
}
puts $summary [format "new paths worst setup_ss_ps %.1f" $worst_setup]
close $summary
puts [read [set handle [open $eco_dir/eco_top_revb.txt]]][close $handle]

if {$worst_setup < 0} {
    error "eco: the new paths miss setup at SS by [format %.1f [expr {-$worst_setup}]] ps"
}
