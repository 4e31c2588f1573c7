# Fabric reset into the core (ps)

# In revision B's top, and the tops that take its constraints, ahb_hresetn
# also reaches the status transmitter's two-flop synchronizer on core_clk. Its
# input delay is the bus budget on ahb_hclk, so the one-period bound of the
# clock crossings is counted from the end of that budget.
set_max_delay -ignore_clock_latency 2761.538 -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
