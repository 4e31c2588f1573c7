# Timing-driven placement and repair at the slow corner

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(OUT)/3_stitch.odb

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Port buffers
# Every port that switches gets its own buffer, so its load and drive are
# those of one known cell on either side of the boundary.
buffer_ports
estimate_parasitics -placement
repair_design

# A layout may give a level's setup repair options of its own.
set repair_args {}
if {[info exists ::env(SETUP_REPAIR_ARGS_$::env(DESIGN))]} {
    set repair_args $::env(SETUP_REPAIR_ARGS_$::env(DESIGN))
}
repair_timing -setup {*}$repair_args
detailed_placement
check_placement -verbose

# Supplies
# An unconnected supply pin or a grid island stops the flow here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_place
write_verilog -remove_cells {TAPCELL*} $::env(OUT)/4_place.v
source $::env(FLOW_DIR)/report.tcl
