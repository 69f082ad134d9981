# The engine, handed off as one hard macro
include = ["signoff/mvu_top.limits.toml", "scripts/power_sources.toml"]
design = "design.json"
# 16 routed tiles read flat make every tool slower than at the tile
patience = 3

# release 1.1 outline: 515.214 x 221.400 um, at most 116,100 um2 (13% under release 1.0's)
[[goal]]
figure = "die_area_um2"
max = 116100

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

# result bus bits above the beat's content
[[allow]]
what = "constant_output"
names = ["res_data[154]", "res_data[155]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[159]", "res_data[160]", "res_data[161]", "res_data[162]", "res_data[163]", "res_data[164]", "res_data[165]", "res_data[166]", "res_data[167]", "res_data[168]", "res_data[169]", "res_data[170]", "res_data[171]", "res_data[172]", "res_data[173]", "res_data[174]", "res_data[175]", "res_data[176]", "res_data[177]", "res_data[178]", "res_data[179]", "res_data[180]", "res_data[181]", "res_data[182]", "res_data[183]", "res_data[184]", "res_data[185]", "res_data[186]", "res_data[187]", "res_data[188]", "res_data[189]", "res_data[190]", "res_data[191]", "res_data[192]", "res_data[193]", "res_data[194]", "res_data[195]", "res_data[196]", "res_data[197]", "res_data[198]", "res_data[199]", "res_data[200]", "res_data[201]", "res_data[202]", "res_data[203]", "res_data[204]", "res_data[205]", "res_data[206]", "res_data[207]", "res_data[208]", "res_data[209]", "res_data[210]", "res_data[211]", "res_data[212]", "res_data[213]", "res_data[214]", "res_data[215]", "res_data[216]", "res_data[217]", "res_data[218]", "res_data[219]", "res_data[220]", "res_data[221]", "res_data[222]", "res_data[223]", "res_data[224]", "res_data[225]", "res_data[226]", "res_data[227]", "res_data[228]", "res_data[229]", "res_data[230]", "res_data[231]", "res_data[232]", "res_data[233]", "res_data[234]", "res_data[235]", "res_data[236]", "res_data[237]", "res_data[238]", "res_data[239]", "res_data[240]", "res_data[241]", "res_data[242]", "res_data[243]", "res_data[244]", "res_data[245]", "res_data[246]", "res_data[247]", "res_data[248]", "res_data[249]", "res_data[250]", "res_data[251]", "res_data[252]", "res_data[253]", "res_data[254]", "res_data[255]"]
reason = "res_data[255:154] is zero in every result beat (Shoreline-MVU interface, section Result beats), so those bits have no port register and are tied low"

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
reason = "the ring writes the configuration copy only in the ring_clk cycle in which it toggles its acknowledge, and the core takes it only once its synchronized acknowledge (u_handshake.u_cfg_acknowledge_sync) matches the request, within three clk cycles of that toggle and before the next ring_clk edge (make check-crossing)"

[[crossing]]
scheme = "qualified"
from = ["status_hold"]
reason = "the core writes the status copy only in the cycle in which it toggles its acknowledge, in answer to a request that the ring is waiting on, and the ring takes it only once its synchronized acknowledge (u_ring.u_status_acknowledge_sync) has arrived; the acknowledge follows the request through a core reset, so a reset never makes the core answer again while the ring takes the copy (make check-crossing)"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the core reset synchronizer, which scan_mode bypasses in test"

# stream bench: producers held back around core resets
[[extra_bench]]
top = "mvu_stream_tb"
files = ["tb/mvu_stream_tb.v"]
plusargs = ["+test=framing_reset", "+test=weight_hold"]

# planted faults
[[fault]]
name = "act_framing_reset"
patch = "tests/cases/faults/act_framing_reset.patch"
command = "make check-stream-bench"
says = "framing_error set with no faulty beat taken since the core reset"

[[fault]]
name = "weight_port_lag"
patch = "tests/cases/faults/weight_port_lag.patch"
command = "make check-stream-bench"
says = "with the activations held, more than blocks 0 and 1"
