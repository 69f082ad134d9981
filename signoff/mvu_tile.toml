# Hardened tile, 16 copies under mvu_top
include = "signoff/mvu_tile.limits.toml"
design = "designs/mvu_tile.json"

[files]
synth = "build/mvu_tile/1_synth.v"
odb = "build/mvu_tile/final.odb"
gds = "build/mvu_tile/final.gds"

# release 1.1 outline: 56.160 x 79.110 um, at most 4,520 um2 (10% under release 1.0's)
[[goal]]
figure = "die_area_um2"
max = 4520

# the top-level bench that tests the tile in place reads the weight memories
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/mvu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvu_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# port budgets, derived from the spine crossing in the specification (Floorplan, Tile port budgets)
[[timing.port]]
name = ["rst_n", "bc_*", "wt_*", "pre_*", "drn_valid", "drn_bank", "drn_ctx*", "drn_lane*"]
modes = ["func"]
input_ns = [0.02, 0.17]

[[timing.port]]
name = ["drn_data*"]
modes = ["func"]
output_ns = [-0.015, 0.13]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rst_n", "bc_*", "wt_*", "pre_*", "drn_valid", "drn_bank", "drn_ctx*", "drn_lane*"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["drn_data*"]
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# planted faults
# The tile port check catches this one on the RTL. The bench can't, since it also runs on the stitched netlist,
# whose scan_out comes from the last flop of each chain.
[[fault]]
name = "tile_scan_out"
patch = "tests/cases/faults/tile_scan_out.patch"
command = "make check-tile-ports"
says = "TILE_PORTS FAIL"
