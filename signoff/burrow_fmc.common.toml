# burrow_fmc: what both speed grades' configurations share, the files of the
# one layout and the design's own entries. Each grade's configuration
# (burrow_fmc.toml for 1.0 GHz, burrow_fmc_1100.toml for 1.1 GHz) adds its
# locked limits, its modes with the core period, and the partition's views
# with the partition's sign-off run at the same grade.
design = "design.json"

[files]
synth = "build/burrow_fmc/synth/burrow_fmc.v"
def = "build/burrow_fmc/final/burrow_fmc.def"
gds = "build/burrow_fmc/final/burrow_fmc.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

