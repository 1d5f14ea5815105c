# fmc_slice: what both speed grades' configurations share, the files of the
# one layout and the design's own entries. Each grade's configuration
# (fmc_slice.toml for 1.0 GHz, fmc_slice_1100.toml for 1.1 GHz) adds its
# locked limits, its modes with the core period and its port budgets.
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["desc_rsp_status"]
reason = "the slice takes the slot and credit of a descriptor response and has no use for its status (hit, miss, corrected, uncorrectable), which the top reports; the port stands for the interface only"
