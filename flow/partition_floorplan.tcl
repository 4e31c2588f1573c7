# Partition floorplan: outline, SRAM columns, pins, taps and power grid

source $::env(FLOW_DIR)/setup.tcl
read_lefs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set utilization 0.52

# Area to fit
# Every flop becomes an SDFH of the same drive and Vt, and spares add a
# share of the cell area, so both are counted before the outline is set.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set delta [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
        set scan_area [expr {$scan_area + $delta / double($dbu * $dbu)}]
    }
}
set spare_area [expr {$::env(SPARE_SHARE) * ($cell_area + $scan_area)}]
set fill_area [expr {$cell_area + $scan_area + $spare_area + $macro_area}]
set core_area [expr {$fill_area / $utilization}]
puts [format "area: cells %.1f scan %.1f spares %.1f macros %.1f core %.1f um2" \
    $cell_area $scan_area $spare_area $macro_area $core_area]

# Outline
# The plan's shape is kept and scaled to the area, so the eight partitions
# still make a top of about four to one. The SRAM columns set the least
# height, their longest column with a little room.
set sram [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set columns {}
foreach column $::env(SRAM_COLUMNS) {
    lassign [split $column :] edge orientation slots
    lappend columns [list $edge $orientation [split $slots ,]]
}
set slot_count [tcl::mathfunc::max {*}[lmap column $columns {llength [lindex $column 2]}]]
lassign $::env(PARTITION_SHAPE) shape_width shape_height
set core_height [expr {sqrt($core_area * $shape_height / $shape_width)}]
set core_height [expr {max($core_height, $slot_count * $sram_height + 3.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# A layout that must fit another's outline, as a drop-in does, gives that
# core's size in um instead.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# SRAM columns
# Each column lists its SRAMs from the south, by bank and, where a bank has
# two, by half. The outer columns touch the core edges (within three sites)
# so that no short rows are left between them and the edge, and the inner
# ones stand back to back a site apart on the centre line, since their
# blockages on M1 to M3 fill their whole outlines. A mirrored column has its pin
# edge on the east. The slots are spread evenly over the core's height, and
# a short column takes the southern ones.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set gap [expr {($core_height - $slot_count * $sram_height) / ($slot_count - 1.0)}]

# SRAM pins and tracks
# The pins are 24 nm squares on M4. The router reaches them cleanly only
# where a pin's west edge lies 90 to 126 nm past a multiple of 144 nm, the
# common period of the M4 via grid (36 nm) and the M5 tracks (48 nm). We
# found that window by routing the east column at each of the eight site
# offsets, and the west column's pins fall in it as well. Each column steps
# in from its core edge, or out from the centre line, by whole sites until
# its pins do, and every SRAM moves up by the few nm that put the pin
# centres on M4 tracks.
set first_pin [lindex [[[$sram getMaster] findMTerm {rdata_out[0]}] getMPins] 0]
set pin_box [lindex [$first_pin getGeometry] 0]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_y [lrange [$m4_grid getGridY] 0 1]
set m4_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
proc column_x {edge_x direction mirrored} {
    set width [[$::sram getMaster] getWidth]
    for {set step 0} {$step < 8} {incr step} {
        set x [expr {round(($edge_x + $direction * $step * $::site_width) * $::dbu)}]
        set pin_left [expr {$mirrored ? $x + $width - [$::pin_box xMax] : $x + [$::pin_box xMin]}]
        if {$pin_left % 144 >= 90 && $pin_left % 144 <= 126} {
            return [expr {$x / double($::dbu)}]
        }
    }
    error "no site offset puts the SRAM pins where the router reaches them"
}
set centre [expr {$core_left + round($core_width / 2.0 / $site_width) * $site_width}]
set slot_of [dict create]
foreach column $columns {
    lassign $column edge orientation slots
    set mirrored [expr {$orientation eq "MY"}]
    switch $edge {
        west { set x [column_x $core_left 1 $mirrored] }
        east { set x [column_x [expr {$core_left + floor(($core_width - $sram_width) / $site_width) * $site_width}] -1 $mirrored] }
        centre-west { set x [column_x [expr {$centre - (ceil($sram_width / $site_width) + 1) * $site_width}] -1 $mirrored] }
        centre-east { set x [column_x $centre 1 $mirrored] }
        default { error "unknown SRAM column edge $edge" }
    }
    set ${edge}_x $x
    set slot 0
    foreach name $slots {
        dict set slot_of $name [list $edge $x $orientation $slot]
        incr slot
    }
}
proc track_lift {y} {
    set centre [expr {round($y * $::dbu) + ([$::pin_box yMin] + [$::pin_box yMax]) / 2}]
    set lift [expr {([lindex $::m4_y 0] - $centre) % $::m4_pitch}]
    return [expr {$y + $lift / double($::dbu)}]
}
foreach inst $srams {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "cannot tell the bank of [$inst getName]"
    }
    set name $bank
    if {[regexp {g_half\\?\[(\d+)\\?\]} [$inst getName] -> half]} {
        set name $bank.$half
    }
    if {![dict exists $slot_of $name]} {
        error "no SRAM column holds [$inst getName]"
    }
    lassign [dict get $slot_of $name] edge x orientation slot
    set y [expr {$core_bottom + $slot * ($sram_height + $gap)}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 0.001) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x [track_lift $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $slot_of] != [llength $srams]} {
    error "the SRAM columns hold [dict size $slot_of] slots for [llength $srams] SRAMs"
}

# Keep-outs
# Cells stay 1.5 um clear of each pin edge, where the read and write buses
# land, and 0.54 um clear of the other edges. An outer column keeps its
# cells out up to the core edge.
set pin_clearance 1.5
set edge_clearance 0.54
foreach inst $srams {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set at_west [expr {$x1 - $core_left < 3.5 * $site_width}]
    set at_east [expr {$core_right - $x2 < 3.5 * $site_width}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {$at_west ? $core_left : $x1 - $edge_clearance}]
        set x2 [expr {$x2 + $pin_clearance}]
    } else {
        set x1 [expr {$x1 - $pin_clearance}]
        set x2 [expr {$at_east ? $core_right : $x2 + $edge_clearance}]
    }
    set y1 [expr {max($y1 - $edge_clearance, $core_bottom)}]
    set y2 [expr {min($y2 + $edge_clearance, $core_top)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $pin_clearance -halo_width_y $edge_clearance

# Pins
source $::env(FLOW_DIR)/partition_pins.tcl

# Power grid
source $::env(FLOW_DIR)/partition_grid.tcl

save_stage 1_floorplan
