# Edit partition (seg_edit)

include = "signoff/seg_edit.limits.toml"
design = "designs/seg_edit.json"

[files]
synth = "build/seg_edit/synth.v"
odb = "build/seg_edit/final.odb"
gds = "build/seg_edit/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_edit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_edit_shift.sdc"]

# Port budgets: the top takes 70% of the period, the register next to each pin has the other 30%.
# The same split as for the banks.
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has nothing that test mode selects; the port keeps the partitions' test interface alike"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis, so the chains exist only in the layout"

# Power from the top's sustained workload
[power]
workload = "test=workload"
