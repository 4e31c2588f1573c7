# Partition timing for placement and repair (ps, fF, 1.12 GHz grade)

# Clock
create_clock -name core_clk -period 892.857 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Mode
# scan_mode only selects the reset from the pin, a test path that the shift
# mode times at 10 ns. Holding it here keeps repair from sizing the whole reset
# tree for 1.12 GHz, while scan_en stays free below.
set_case_analysis 0 [get_ports scan_mode]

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
# The top gives its lane ports 385 ps, plus at most 30 ps of port buffer and
# wire down to our north pins. At the top the lane ports count from the
# strip's registers, which see the clock about 35 ps after ours at SS, and
# the top's lane buffer drives our pins with a slower edge than our driver
# here. The grade's first layout met these paths at the top 74 ps worse for
# setup and 13 ps worse for hold than here. The flow therefore closes the
# lane inputs 70 ps tighter for setup and 20 ps tighter for hold than the
# 415 ps budget that sign-off holds us to, so that the lanes are recovered in
# here and not by moving the top's clock.
set lane_inputs [get_ports {evt_valid* evt_data*}]
set lane_outputs [get_ports evt_ready*]
set_input_delay {*}$core -max 485 $lane_inputs
set_input_delay {*}$core -min -20 $lane_inputs
set_output_delay {*}$core -max 415 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Sweep, reset and scan, south edge
# Half the cycle each for the top's strip and for us. scan_en stays free
# here, at the strip's budget, so that shift paths get their hold repair at
# the functional clock.
set strip_inputs [get_ports {swp_valid swp_addr* core_rst_n scan_in* scan_en}]
set strip_outputs [get_ports {swp_rdata* swp_rvalid swp_merge init_done scan_out*}]
set_input_delay {*}$core -max 446 $strip_inputs
set_input_delay {*}$core -min 0 $strip_inputs
set_output_delay {*}$core -max 446 $strip_outputs
set_output_delay {*}$core -min 0 $strip_outputs
