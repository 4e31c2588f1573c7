# Top pins
# Each event lane pin sits straight above the partition pin that it feeds,
# so the lanes enter in column order. The stream and frame controls leave
# under the middle of the strip, AHB-Lite enters on the west edge, and the
# clock and reset come in at the east end of the south edge. Scan inputs lie
# under the first partitions and scan outputs under the last.

source $::env(FLOW_DIR)/pins.tcl

set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Event lanes, north edge
foreach port [concat [get_ports evt_valid*] [get_ports evt_data*] [get_ports evt_ready*]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
}

# Lane port buffers
# Each lane port gets a buffer of its own in the port band, under its pin,
# in one of the band rows by turns so that neighbours never collide.
# The buffers and both nets of each port are kept from repair, which would
# otherwise put its buffers in the strip, 140 um away.
set core_box [$block getCoreArea]
# A lane net that also runs down to the strip's event counter, 140 um
# away, gets a stronger buffer than one that only reaches its partition.
# The lane inputs' setup at SS into the partitions is the top's tightest, so
# the plain lanes get the fast BUFx4f, which is 10 ps quicker there than
# BUFx4 and 5 ps quicker at FF, where the lanes' hold has that to spare.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set strong_master [$db findMaster BUFx12f_ASAP7_75t_R]
set site [expr {round($site_width * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= round(($core_top - $band_rows_count * $row_height) * $dbu) - 1} {
        lappend band_rows $row
    }
}
if {[llength $band_rows] != $band_rows_count} {
    error "found [llength $band_rows] rows in the port band, not $band_rows_count"
}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set lane_ports [lsort -real -index 0 [lmap port [get_ports {evt_valid* evt_data* evt_ready*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm
}]]
set lane_nets {}
set index 0
foreach item $lane_ports {
    lassign $item port_x bterm
    set master [expr {[llength [[$bterm getNet] getITerms]] > 1 ? $strong_master : $buffer_master}]
    set buffer_width [$master getWidth]
    set row [lindex $band_rows [expr {$index % [llength $band_rows]}]]
    set row_y [[$row getBBox] yMin]
    set x [expr {[$core_box xMin] + round(($port_x - $buffer_width / 2 - [$core_box xMin]) / double($site)) * $site}]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {$x < [lindex $span 1] && $x + $buffer_width > [lindex $span 0]} {
                set clear 0
                incr x $site
                break
            }
        }
    }
    dict lappend taken $row_y [list $x [expr {$x + $buffer_width}]]

    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_lane"]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master lane_buffer_$index]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    lappend lane_nets [$outer getName] [$inner getName]
    incr index
}
set_dont_touch [get_cells lane_buffer_*]
set_dont_touch [get_nets $lane_nets]
puts "lane ports: $index buffers in the port band"

# South edge
set track 0.048
set pitch [expr {8 * $track}]
# The scan enables reach every flop of the die, so they enter at the middle.
set stream [concat scan_en scan_mode [ports_by_index axis_tdata*] axis_tvalid axis_tlast axis_tuser \
    axis_tready frm_start frm_busy frm_overrun]
place_pin_row $stream south [expr {$die_right / 2.0}] $pitch M5
set scan_left [ports_by_index scan_in*]
place_pin_row $scan_left south [expr {$die_right * 0.1}] $pitch M5
place_pin_row [ports_by_index scan_out*] south [expr {$die_right * 0.8}] $pitch M5
place_pin_row {core_rst_n core_clk} south [expr {$die_right - 3.0}] 1.0 M5

# AHB-Lite, west edge, inside the strip
set west [concat ahb_hclk ahb_hresetn ahb_hsel [ports_by_index ahb_htrans*] ahb_hwrite \
    [ports_by_index ahb_hsize*] ahb_hready [ports_by_index ahb_haddr*] [ports_by_index ahb_hwdata*] \
    [ports_by_index ahb_hrdata*] ahb_hreadyout ahb_hresp]
set y [expr {$core_bottom + 1.0}]
foreach name $west {
    place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

set placed [expr {[llength [get_ports evt_*]] + [llength $stream] + [llength $scan_left] \
    + [llength [get_ports scan_out*]] + 2 + [llength $west]}]
if {$placed != [llength [get_ports *]]} {
    error "pin lists hold $placed of [llength [get_ports *]] ports"
}
