include = ["signoff/flim_top_dual.limits.toml", "signoff/flim_top_dual.power.toml"]
design = "designs/flim_top_revb.json"
# Revision B's directed cases ride on two of the bench's twelve runs in the
# design file: the merge case after banks (+then=merge) and the low-count
# pixels after queues (+then=low_counts), each after a frame that empties
# the arrays.

# Revision B's RTL, synthesized and laid out afresh in two rows
[files]
synth = "build/dual/flim_top/synth/synth.v"
def = "build/dual/flim_top/final/flim_top.def"
gds = "build/dual/flim_top/final/flim_top.gds"

# Each partition counts with its own run's power, its SRAMs at the 3 mW that
# the partition's limits give. The supplies are fed at the bumps on the M9
# straps, whose points the included power file lists, since feeding every
# strap would hide most of the drop.

# Revision B's partition as signed off in its own configuration. The
# abstract is its copy that allows the south row's mirrored placement.
[[macro]]
name = "flim_partition"
lef = "build/dual/partition_views/flim_partition.lef"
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
reason = "synthesis names the dividers' stage arrays per bit and joins the two equal reset copies, so the register match loses them; the project's equivalence run (make equivalence-final-dual) proves the final netlist equal to the patched RTL with registers free"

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
to = ["u_status_reset_sync.stage1*"]
reason = "fabric reset taken into core_clk through a two-flop synchronizer that resets the status transmitter"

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

# Revision B's function and ports in another slot of the chip: the pins,
# their order and the outline change by design.
[frozen]
start = "build/flim_top_revb/final/flim_top.def"
keep = ["ports"]
reason = "the derivative serves a camera whose columns are read out at two edges, in a square slot, so only its ports stay revision B's"
