# Partition timing in functional mode (ps, fF, 1.12 GHz grade)

# Clock
create_clock -name core_clk -period 892.857 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The top's lane buffers reach our evt_valid pins over wire that the top's
# own lane logic shares, with edges of 20 to 31 ps at SS where the driver
# above gives 15 ps. 3 fF on those inputs gives 24 ps, the edge at the pin
# whose setup binds in the top.
set_load -pin_load 3 [get_ports evt_valid*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Event lanes, north edge
# Derived from the grade's routed top: its 385 ps port budget, its strip
# reference about 45 ps after ours, its lane buffer and wire, and the wider
# early-late spread of its longer clock path, less our driver, plus 2 ps.
# That comes to 516 ps for setup on the top laid out with the status
# crossing repair. Hold would allow +15 ps, and we keep 0.
set lane_inputs [get_ports {evt_valid* evt_data*}]
set lane_outputs [get_ports evt_ready*]
set_input_delay {*}$core -max 516 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 415 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Sweep, reset and scan, south edge
# These run to and from registers of the top's southern strip, up to about
# 340 um away along the strip. We split the cycle evenly: the top's register
# and repeated wire get 446 ps, and so does our side.
set strip_inputs [get_ports {swp_valid swp_addr* core_rst_n scan_in*}]
set strip_outputs [get_ports {swp_rdata* swp_rvalid swp_merge init_done scan_out*}]
set_input_delay {*}$core -max 446 $strip_inputs
set_input_delay {*}$core -min 0 $strip_inputs
set_output_delay {*}$core -max 446 $strip_outputs
set_output_delay {*}$core -min 0 $strip_outputs
