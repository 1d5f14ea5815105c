include = "signoff/burrow_fmc.limits.toml"
design = "design.json"

[files]
synth = "build/burrow_fmc/synth/burrow_fmc.v"
def = "build/burrow_fmc/final/burrow_fmc.def"
gds = "build/burrow_fmc/final/burrow_fmc.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fmc_slice"
lef = "build/fmc_slice/views/fmc_slice.lef"
gds = "build/fmc_slice/final/fmc_slice.gds"
lib = { slow = "build/fmc_slice/views/fmc_slice_SS.lib", typical = "build/fmc_slice/views/fmc_slice_TT.lib", fast = "build/fmc_slice/views/fmc_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/burrow_fmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burrow_fmc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
