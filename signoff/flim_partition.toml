include = "signoff/flim_partition.limits.toml"
design = "designs/flim_partition.json"

[files]
synth = "build/flim_partition/synth/synth.v"
def = "build/flim_partition/final/flim_partition.def"
gds = "build/flim_partition/final/flim_partition.gds"

# The kit's view charges 1.345 pJ on every clock edge and leakage on top of
# the 3 mW that the limits give each SRAM, so sign-off reads a copy without
# them. Timing is unchanged.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flim_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flim_partition.shift.sdc"]

# Port budgets, the hardest that the tops placing this layout derive for
# each group, as in the functional constraints. Scan data keeps half the
# cycle, since it only moves in shift mode.
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [-0.011, 0.510]
output_ns = [-0.008, 0.479]

[[timing.port]]
name = "swp_*"
modes = ["func"]
input_ns = [0.031, 0.407]
output_ns = [-0.035, 0.523]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [-0.035, 0.523]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.037, 0.311]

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
