include = "signoff/fmc_slice.limits.toml"
design = "designs/fmc_slice.json"

[files]
synth = "build/fmc_slice/synth/fmc_slice.v"
def = "build/fmc_slice/final/fmc_slice.def"
gds = "build/fmc_slice/final/fmc_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fmc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
