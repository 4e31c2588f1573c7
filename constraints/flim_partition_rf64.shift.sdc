# Partition timing in scan shift (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Shift takes the reset from the pin, bypassing its register. scan_en stays
# free, so both the shift and the capture edges of the test are timed here.
set_case_analysis 1 [get_ports scan_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# All ports
set data_inputs [get_ports {evt_valid* evt_data* swp_valid swp_addr* core_rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 3000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
