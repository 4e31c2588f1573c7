# Partition timing in functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 961.538 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets
# Each group takes the hardest budget that the derivative's top has derived
# for it over its layouts, plus a margin (make check-port-budget-rf64, and
# the specification, section Port budgets of the register-file derivative).
# The top's arrivals at our pins moved by up to 47 ps from one layout of the
# top to the next, so one layout's figures would not hold for the next, and
# 2 ps of margin failed again on whichever group moved most. Every group
# therefore takes the hardest figure of the top's layouts so far plus 8 ps
# on the lane inputs' setup, the partition's tightest class, 10 to 20 ps on
# the setup of the other groups, whose slack allows it, and 4 to 10 ps on
# the holds. The placement and repair constraints carry the same figures.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Event lanes, north edge
set lane_inputs [get_ports {evt_valid* evt_data*}]
set lane_outputs [get_ports evt_ready*]
set_input_delay {*}$core -max 524 $lane_inputs
set_input_delay {*}$core -min -60 $lane_inputs
set_output_delay {*}$core -max 540 $lane_outputs
set_output_delay {*}$core -min -10 $lane_outputs

# Sweep and reset, south edge
set sweep_inputs [get_ports {swp_valid swp_addr*}]
set return_outputs [get_ports {swp_rdata* swp_rvalid swp_merge init_done}]
set reset_input [get_ports core_rst_n]
set_input_delay {*}$core -max 563 $sweep_inputs
set_input_delay {*}$core -min -15 $sweep_inputs
set_output_delay {*}$core -max 640 $return_outputs
set_output_delay {*}$core -min -66 $return_outputs
set_input_delay {*}$core -max 370 $reset_input
set_input_delay {*}$core -min -10 $reset_input

# Scan data, south edge
# Scan data only moves with scan_en high, which this mode holds low, so these
# ports keep half the cycle and are not derived.
set_input_delay {*}$core -max 480 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 480 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
