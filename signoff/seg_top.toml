# Top level (seg_top)

include = "signoff/seg_top.limits.toml"
design = "designs/seg_top.json"
patience = 3

[files]
synth = "build/seg_top/synth.v"
odb = "build/seg_top/final.odb"
gds = "build/seg_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_top_shift.sdc"]

# Core reset and scan ports in functional mode: 40% of the clk period, as in scan shift
[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.37647]
output_ns = [0.0, 0.37647]

# Hardened partitions, from their own runs
[[macro]]
name = "seg_bank"
lef = "build/seg_bank/seg_bank.lef"
gds = "build/seg_bank/final.gds"
lib = { slow = "build/seg_bank/seg_bank_slow.lib", typical = "build/seg_bank/seg_bank_typ.lib", fast = "build/seg_bank/seg_bank_fast.lib" }

[[macro]]
name = "seg_edit"
lef = "build/seg_edit/seg_edit.lef"
gds = "build/seg_edit/final.gds"
lib = { slow = "build/seg_edit/seg_edit_slow.lib", typical = "build/seg_edit/seg_edit_typ.lib", fast = "build/seg_edit/seg_edit_fast.lib" }

# Memories at this level and inside the partitions, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# AXI4-Lite fields that the interface leaves unused (Hypostyle-SEG interface, ports)
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "every register is a 32-bit word, so address bits 1:0 select nothing, and the protection type is ignored, as the interface states"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers OKAY (0) or SLVERR (2) only, as the interface states, so bit 0 of each response is always 0"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis, so the chains exist only in the layout"

# Power from the sustained workload
[power]
workload = "test=workload"
