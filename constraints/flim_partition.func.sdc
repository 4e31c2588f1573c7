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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
# Each group takes the hardest budget that the tops placing this layout
# derive for it, with 2 ps of margin (make check-port-budget-revb, and the
# specification, section Port budgets of the partition). The top's own path
# to or from our pins sets them, so a top laid out again must be derived
# again.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Event lanes, north edge
set lane_inputs [get_ports {evt_valid* evt_data*}]
set lane_outputs [get_ports evt_ready*]
set_input_delay {*}$core -max 510 $lane_inputs
set_input_delay {*}$core -min -11 $lane_inputs
set_output_delay {*}$core -max 479 $lane_outputs
set_output_delay {*}$core -min -8 $lane_outputs

# Sweep and reset, south edge
set sweep_inputs [get_ports {swp_valid swp_addr*}]
set return_outputs [get_ports {swp_rdata* swp_rvalid swp_merge init_done}]
set reset_input [get_ports core_rst_n]
set_input_delay {*}$core -max 407 $sweep_inputs
set_input_delay {*}$core -min 31 $sweep_inputs
set_output_delay {*}$core -max 523 $return_outputs
set_output_delay {*}$core -min -35 $return_outputs
set_input_delay {*}$core -max 311 $reset_input
set_input_delay {*}$core -min 37 $reset_input

# Scan data, south edge
# Scan data only moves with scan_en high, which this mode holds low, so these
# ports keep half the cycle and are not derived.
set_input_delay {*}$core -max 480 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 480 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
