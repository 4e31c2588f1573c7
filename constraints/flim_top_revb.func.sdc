# Revision B's top (func): written by make constraints-revb from constraints/flim_top.func.sdc
# and constraints/status_reset.sdc. Do not edit.

# Top-level timing in functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 961.538 [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

# Mode
# Scan shift and the reset synchronizer's bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_hclk]

# Event lanes, north edge
set lane_inputs [get_ports {evt_valid* evt_data*}]
set lane_outputs [get_ports evt_ready*]
set_input_delay {*}$core -max 385 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 385 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Stream, south edge
set stream_outputs [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser}]
set_input_delay {*}$core -max 480 [get_ports axis_tready]
set_input_delay {*}$core -min 0 [get_ports axis_tready]
set_output_delay {*}$core -max 480 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Frame controls and scan data, south edge
# Scan chain 15 holds the register file's flops, so its ends are timed on
# ahb_hclk and the other fifteen on core_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set frame_inputs [get_ports [concat frm_start [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set frame_outputs [get_ports [concat frm_busy frm_overrun [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$core -max 430 $frame_inputs
set_input_delay {*}$core -min 0 $frame_inputs
set_output_delay {*}$core -max 430 $frame_outputs
set_output_delay {*}$core -min 0 $frame_outputs
set_input_delay {*}$fabric -max 430 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 430 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# AHB-Lite, west edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1800 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1800 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Core reset
# core_rst_n has no timing to the clock and reaches only the reset
# synchronizer here. Bound its wire to one core period and drop hold. The
# zero input delay only gives it a launching clock.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 961.538 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# Every path between the two clocks ends in a synchronizer or in a register
# loaded under a synchronized handshake. One core period keeps the skew
# between the bits of a snapshot below one sampling edge, and hold has no
# meaning between asynchronous edges.
set_max_delay -ignore_clock_latency 961.538 -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency 961.538 -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Fabric reset into the core (ps)

# In revision B's top, and the tops that take its constraints, ahb_hresetn
# also reaches the status transmitter's two-flop synchronizer on core_clk. Its
# input delay is the bus budget on ahb_hclk, so the one-period bound of the
# clock crossings is counted from the end of that budget.
set_max_delay -ignore_clock_latency 2761.538 -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
