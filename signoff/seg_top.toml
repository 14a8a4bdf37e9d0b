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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis, so the chains exist only in the layout"

# Power from the sustained workload
[power]
workload = "test=workload"
