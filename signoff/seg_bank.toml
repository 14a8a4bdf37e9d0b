# Bank partition (seg_bank)

include = "signoff/seg_bank.limits.toml"
design = "designs/seg_bank.json"

[files]
synth = "build/seg_bank/synth.v"
odb = "build/seg_bank/final.odb"
gds = "build/seg_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_bank_shift.sdc"]

# Port budgets: the top takes 70% of the period, the register next to each pin has the other 30%.
# Inputs come at least 3% of the period after the clock, so their hold buffers stand in the top.
# One set serves all four placements.
[[timing.port]]
name = "*"
input_pct = [3.0, 70.0]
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
