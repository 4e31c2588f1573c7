include = "signoff/flim_partition_fast.limits.toml"
design = "designs/flim_partition_fast.json"
# Revision B's directed cases ride on two of the bench's twelve runs in the
# design file: the merge case after banks (+then=merge) and the low-count
# pixels after queues (+then=low_counts), each after a frame that empties
# the arrays.

[files]
synth = "build/fast/flim_partition/synth/synth.v"
def = "build/fast/flim_partition/final/flim_partition.def"
gds = "build/fast/flim_partition/final/flim_partition.gds"

# The kit's view charges 1.345 pJ on every clock edge and leakage on top of
# the 3 mW that the limits give each SRAM, so sign-off reads a copy without
# them. Timing is unchanged.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/fast/revision/tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flim_partition_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flim_partition.shift.sdc"]

# Port budgets, derived from the top's at 0.892857 ns. The lane inputs take
# the figure derived from the grade's routed top (make lane-budget-fast).
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.516]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]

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

# A drop-in for revision A: the same outline, ports, pins, pin order and pin
# layers as A's final partition, with its own placement and routing.
[frozen]
start = "build/flim_partition/final/flim_partition.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces revision A or B in the same slot of the top and the chip, so its abstract must match A's"
