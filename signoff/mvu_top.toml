# The engine, handed off as one hard macro
include = ["signoff/mvu_top.limits.toml", "scripts/power_sources.toml"]
design = "design.json"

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
