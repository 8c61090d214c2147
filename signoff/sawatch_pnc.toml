# Sawatch-PNC sign-off configuration
include = "signoff/sawatch_pnc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sawatch_pnc.v"
def = "build/final/sawatch_pnc.def"
gds = "build/final/sawatch_pnc.gds"

# Own model: the kit's writes by OR and reads X without ce_in
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "idle_end_ns"
