# Partition timing for placement and repair (ps, fF)

# Clock
create_clock -name core_clk -period 961.538 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# scan_mode only selects the reset from the pin, a test path that the shift
# mode times at 10 ns. Holding it here keeps repair from sizing the whole reset
# tree for 1.04 GHz, while scan_en stays free below.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Each evt_ready also runs down the channel to the strip's event counter,
# 155 um from our north edge, on a net that the top keeps from repair, so
# our driver is sized for that wire.
set_load 25 [get_ports evt_ready*]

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
# Shift mode gives these inputs no hold budget at all, so their minimum
# delay here is the harder of the shift mode's and the functional budget.
set sweep_inputs [get_ports {swp_valid swp_addr*}]
set return_outputs [get_ports {swp_rdata* swp_rvalid swp_merge init_done}]
set reset_input [get_ports core_rst_n]
set_input_delay {*}$core -max 563 $sweep_inputs
set_input_delay {*}$core -min -15 $sweep_inputs
set_output_delay {*}$core -max 640 $return_outputs
set_output_delay {*}$core -min -66 $return_outputs
set_input_delay {*}$core -max 370 $reset_input
set_input_delay {*}$core -min -10 $reset_input

# Scan, south edge
# Half the cycle, as in functional sign-off. scan_en stays free here, so that
# shift paths get their hold repair at the functional clock.
set_input_delay {*}$core -max 480 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 480 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
