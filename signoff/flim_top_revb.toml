include = ["signoff/flim_top.limits.toml", "signoff/flim_top.power.toml"]
design = "designs/flim_top_revb.json"
# Revision B's directed cases ride on two of the bench's twelve runs in the
# design file: the merge case after banks (+then=merge) and the low-count
# pixels after queues (+then=low_counts), each after a frame that empties
# the arrays.

# The patched RTL synthesized with revision A's settings, against which the
# rewired and routed netlist is proved
[files]
synth = "build/flim_top_revb/synth/synth.v"
def = "build/flim_top_revb/final/flim_top.def"
gds = "build/flim_top_revb/final/flim_top.gds"

# Each partition counts with its own run's power, its SRAMs at the 3 mW that
# the partition's limits give. The supplies are fed at the bumps on the M9
# straps, whose points the included power file lists, since feeding every
# strap would hide most of the drop.

[[macro]]
name = "flim_partition"
lef = "build/flim_partition_revb/views/flim_partition.lef"
gds = "build/flim_partition_revb/final/flim_partition.gds"
lib = { slow = "build/flim_partition_revb/views/flim_partition_SS.lib", typical = "build/flim_partition_revb/views/flim_partition_TT.lib", fast = "build/flim_partition_revb/views/flim_partition_FF.lib" }
report = "build/eco/signoff_partition_revb/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/revision_b/tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flim_top_revb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flim_top.shift.sdc"]

# Scan data in functional mode, at the frame controls' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the strip's chains are stitched after the first placement"

# Bus inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so htrans[0] is not read, and no register holds more than 16 bits, so the upper half of the write data is not read"

# Registers that synthesis renamed or joined
[[retimed]]
registers = ["g_lane[0].u_lane.*", "g_lane[1].u_lane.*", "rst_half_n*"]
reason = "synthesis names the dividers' stage arrays per bit and joins the two equal reset copies, so the register match loses them; the project's equivalence run (make equivalence-final-flim_top_revb) proves the final netlist equal to the patched RTL with registers free"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to core_clk, taken through a two-flop synchronizer on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cfg_tx.req*", "u_cfg_rx.ack*", "u_core_status.u_status_tx.req*", "u_ahb_regs.u_status_rx.ack*"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["spare_r1c11_flop"]
reason = "fabric reset taken into core_clk through a two-flop synchronizer that resets the status transmitter; the ECO built it from the spare flops spare_r1c11_flop and spare_r0c11_flop, each followed by a spare inverter"

[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
to = ["u_ahb_regs.*"]
reason = "synchronous reset of the register file's flops, timed at its 1.8 ns input budget on ahb_hclk; the input counts as asynchronous only because its path into the core's synchronizer has a maximum delay"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cfg_tx.data_held*"]
reason = "configuration snapshot held from before the request rises until the acknowledge returns, loaded in the core only under its synchronized request; a fabric reset drops the request and reloads the snapshot one fabric cycle later, after the core's last sample of the old request at the specified clocks (specification, Protocol models)"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.u_status_tx.data_held*"]
reason = "status snapshot held from before the request rises until the acknowledge returns, through a core reset too, since the transmitter takes the fabric reset; loaded in the register file only under its synchronized request (specification, Protocol models)"

# Metal-only: every cell, and every layer through M1, as in revision A's
# final routed top. Sign-off compares only the routing and cut layers of the
# database, so V0 and M1 are listed. The implants, wells, Gate and Active lie
# inside the cells, which base_layers holds in place, fill included.
[frozen]
start = "build/flim_top/final/flim_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
except = ["_03765_", "_03766_", "_03767_", "_03769_", "_03771_", "_03772_", "_03773_", "_03775_",
  "_03780_", "_03781_", "_03782_", "_03783_", "_03784_", "_03786_", "_03790_",
  "_03774_", "net1586", "revb_status_reset_n", "revb_status_reset_stage1", "spare_r0c11_flop_scan_qn",
  "spare_r0c11_low", "spare_r1c11_flop_scan_qn", "spare_r1c11_low",
  "_18620_", "revb_lane0_invalid", "revb_lane0_low_count", "revb_lane0_nonzero0",
  "revb_lane0_nonzero1", "revb_lane0_nonzero2", "revb_lane1_invalid", "revb_lane1_low_count",
  "revb_lane1_nonzero0", "revb_lane1_nonzero1", "revb_lane1_nonzero2", "spare_r0c39_low",
  "spare_r0c40_low", "spare_r0c41_low", "spare_r1c39_low", "spare_r1c40_low", "spare_r1c41_low"]
reason = """The M1 item counts every VIA12 by its lower layer. On 40 of the 50 nets
that the two changes rerouted (intensity outputs, each lane's invalid flag,
the new nets of the spare gates, inverters and flops, the spares' tie and
scan nets, and the core reset net that left the status request's gate) the
router set V1 cuts at other points of the cell pins, each cut's M1 pad inside
its pin. Every GDS layer below V1, compared as a mask with revision A's, is
unchanged (make check-base-layers-flim_top_revb)."""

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
