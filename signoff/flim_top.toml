include = ["signoff/flim_top.limits.toml", "signoff/flim_top.power.toml"]
design = "designs/flim_top.json"

[files]
synth = "build/flim_top/synth/synth.v"
def = "build/flim_top/final/flim_top.def"
gds = "build/flim_top/final/flim_top.gds"

# Each partition counts with its own run's power, its SRAMs at the 3 mW that
# the partition's limits give. The supplies are fed at the bumps on the M9
# straps, whose points the included power file lists, since feeding every
# strap would hide most of the drop.

[[macro]]
name = "flim_partition"
lef = "build/flim_partition/views/flim_partition.lef"
gds = "build/flim_partition/final/flim_partition.gds"
lib = { slow = "build/flim_partition/views/flim_partition_SS.lib", typical = "build/flim_partition/views/flim_partition_TT.lib", fast = "build/flim_partition/views/flim_partition_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flim_top.func.sdc"]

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
reason = "synthesis names the dividers' stage arrays per bit and joins the two equal reset copies, so the register match loses them; the project's equivalence run (make equivalence-final-flim_top) proves the final netlist equal to the RTL with registers free"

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
scheme = "qualified"
from = ["u_ahb_regs.u_cfg_tx.data_held*"]
reason = "configuration snapshot held from before the request rises until the acknowledge returns, loaded in the core only under its synchronized request; a fabric reset drops the request and reloads the snapshot one fabric cycle later, after the core's last sample of the old request at the specified clocks (specification, Protocol models)"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.u_status_tx.data_held*"]
reason = "status snapshot held from before the request rises until the acknowledge returns, loaded in the register file only under its synchronized request; in revision A a core reset drops the request and reloads the snapshot while the register file may still take it, a fault that revision A keeps (integration notes, Revisions)"
