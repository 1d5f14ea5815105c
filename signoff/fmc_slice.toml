include = "signoff/fmc_slice.limits.toml"
design = "designs/fmc_slice.json"

# The simulator build of the final netlist was once stopped by its time-out
# while other sign-off runs shared the machine, so every time-out is doubled.
patience = 2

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

[[allow]]
what = "unread_input"
names = ["desc_rsp_status"]
reason = "the slice takes the slot and credit of a descriptor response and has no use for its status (hit, miss, corrected, uncorrectable), which the top reports; the port stands for the interface only"

# Partition port budgets, derived from the top's in the flow document
[[timing.port]]
name = ["evict_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["egr_*", "desc_req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["desc_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
