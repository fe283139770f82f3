# Sign-off configuration of sheave_ren

include = "signoff/sheave_ren.limits.toml"
design = "design.json"

[files]
synth = "build/sheave_ren/synth.v"
def = "build/sheave_ren/final.def"
gds = "build/sheave_ren/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sheave_ren_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sheave_ren_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# the reset inputs and the register-port bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, released through their own reset synchronisers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"
