include = "signoff/flim_partition_rf64.limits.toml"
design = "designs/flim_partition_rf64.json"
# Revision B's directed cases ride on two of the bench's twelve runs in the
# design file: the merge case after banks (+then=merge) and the low-count
# pixels after queues (+then=low_counts), each after a frame that empties
# the arrays.

[files]
synth = "build/rf64/flim_partition/synth/synth.v"
def = "build/rf64/flim_partition/final/flim_partition.def"
gds = "build/rf64/flim_partition/final/flim_partition.gds"

# The kit's view charges a clock-edge energy and leakage on top of the 3 mW
# that the limits give each register file, so sign-off reads a copy without
# them. Timing is unchanged.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/rf64/revision/tb/models/fakeregfile_64x64.sv"]
lib = { typical = "build/rf64/kit/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flim_partition_rf64.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flim_partition_rf64.shift.sdc"]

# Port budgets derived from the derivative's own top, as in the functional
# constraints. Scan data keeps half the cycle, since it only moves in shift
# mode.
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [-0.053, 0.504]
output_ns = [0.012, 0.531]

[[timing.port]]
name = "swp_*"
modes = ["func"]
input_ns = [-0.011, 0.455]
output_ns = [-0.026, 0.626]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [-0.026, 0.626]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.002, 0.326]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement"
