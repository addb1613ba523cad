include = "signoff/harq_slice.limits.toml"
design = "designs/harq_slice.json"

[vars]
layout = "build/layout/harq_slice/final"

[files]
synth = "build/synth/harq_slice/harq_slice.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_slice.shift.sdc"]

# PORT BUDGETS
# Registers stand at the slice pins on both sides of the boundary, so each side gets half of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after global placement"
