# srio_port sign-off configuration

include = "signoff/srio_port.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/srio_port.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/srio_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srio_port.shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# functional port budgets also bind in shift
[[timing.port]]
name = ["pcs_*"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports get a fifth of the chain clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
