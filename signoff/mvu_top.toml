# The engine, handed off as one hard macro
include = ["signoff/mvu_top.limits.toml", "scripts/power_sources.toml"]
design = "design.json"
# 16 routed tiles read flat make every tool slower than at the tile
patience = 3

[files]
synth = "build/mvu_top/synth.v"
odb = "build/mvu_top/final.odb"
gds = "build/mvu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvu_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mvu_tile"
lef = "build/mvu_tile/views/mvu_tile.lef"
gds = "build/mvu_tile/final.gds"
lib = { slow = "build/mvu_tile/views/mvu_tile_ss.lib", typical = "build/mvu_tile/views/mvu_tile_tt.lib", fast = "build/mvu_tile/views/mvu_tile_ff.lib" }
report = "build/signoff_tile/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# configuration and status crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_acknowledge", "cfg_changed", "cfg_request", "status_acknowledge", "status_request"]
reason = "request, acknowledge and changed levels of the configuration and status handshakes, each into a two-stage mvu_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_enable_hold"]
reason = "the ring holds the configuration from request to acknowledge, and the core takes it only once its synchronized acknowledge (u_handshake.u_cfg_acknowledge_sync) matches the request"

[[crossing]]
scheme = "qualified"
from = ["status_hold"]
reason = "the core holds the status copy from request to acknowledge, and the ring takes it only once its synchronized acknowledge (u_ring.u_status_acknowledge_sync) has arrived"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the core reset synchronizer, which scan_mode bypasses in test"
