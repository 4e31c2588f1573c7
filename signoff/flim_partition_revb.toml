include = "signoff/flim_partition.limits.toml"
design = "designs/flim_partition_revb.json"
# Revision B's directed cases ride on two of the bench's twelve runs in the
# design file: the merge case after banks (+then=merge) and the low-count
# pixels after queues (+then=low_counts), each after a frame that empties
# the arrays.

# The synthesized netlist with each bank's increment enable rewired, which
# the routed revision B must equal
[files]
synth = "build/eco/merge/synth.v"
def = "build/flim_partition_revb/final/flim_partition.def"
gds = "build/flim_partition_revb/final/flim_partition.gds"

# The kit's view charges 1.345 pJ on every clock edge and leakage on top of
# the 3 mW that the limits give each SRAM, so sign-off reads a copy without
# them. Timing is unchanged.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/revision_b/tb/models/fakeregfile_128x64.sv"]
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

# Metal-only: every cell, and every layer through M1, as in revision A.
# Sign-off compares only the routing and cut layers of the database, so V0
# and M1 are listed. The implants, wells, Gate and Active lie inside the
# cells, which base_layers holds in place, fill included.
[frozen]
start = "build/flim_partition/final/flim_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
except = ["_02923_", "_02925_", "_02927_", "_02929_", "_02931_", "_02933_", "_02935_",
  "g_bank*incr_enable", "spare_r2c1_low", "spare_r2c5_low", "spare_r4c0_low", "spare_r4c5_low",
  "spare_r8c1_low", "spare_r8c5_low", "spare_r11c5_low"]
reason = """The M1 item counts every VIA12 by its lower layer. On 22 of the 24 rerouted
nets (each bank's detection, enable and spare tie) the router set the V1 cuts
at other points along the same cell pins, and each cut's M1 pad lies inside
its pin: the comparison of every GDS layer below V1 as a mask finds M1 and
all lower layers unchanged (make check-base-layers-revb)."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
