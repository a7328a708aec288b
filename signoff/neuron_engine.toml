# Orchha-NE neuron engine sign-off
include = "signoff/neuron_engine.limits.toml"
design = "design.json"

# a flat block of 53,000 cells: every tool gets twice the default time
patience = 2

# flow results, or another run by -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# microcode and neuron state, one of each per lane
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and scan_out is tied low in the RTL until then"
