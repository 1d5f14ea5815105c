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

# crossings between clk and ring_clk, all inside the ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cfg_req", "u_bridge.cfg_ack", "u_bridge.sts_req", "u_bridge.sts_ack"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into an fmc_sync of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "each domain's synchronized reset clears the other half of the bridge through an fmc_sync of that half's clock, assertion included"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.cfg_hold", "u_bridge.sts_hold"]
reason = "configuration and status words held from before their request toggle until the acknowledge, and taken only on the synchronized toggle"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through the fmc_reset_sync of their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets of both domains straight from the pins"

