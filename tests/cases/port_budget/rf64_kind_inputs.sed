# The lane inputs back at their budget of release 2.1 and the sweep inputs
# given 100 ps more than the plan's share
s/-max [0-9.]* \$lane_inputs$/-max 415 $lane_inputs/
s/-max [0-9.]* \$sweep_inputs$/-max 300 $sweep_inputs/
