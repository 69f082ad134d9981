# Shoreline-MVU

Shoreline-MVU is the BF16 matrix-vector engine of our inference accelerator, built as an ASAP7 hard macro for 850 MHz (1.176 ns).
The macro `mvu_top` holds 16 copies of one hardened tile, `mvu_tile`, in two mirrored rows about a spine of 17 SRAMs.
Each tile has four lanes, so the engine completes 64 fused BF16 multiply-adds into FP32 a cycle, bit-exact to IEEE 754 with one rounding and five sticky flags.

![placed top](runs/top_place.png)

The engine is **not signed off**. The tile is routed to GDS and its whole `signoff run` gives SIGNOFF PASS (runs tile_08 and tile_09, the second a rebuild from an empty build folder with the same figures). The top is routed to GDS on the frozen RTL with no router violation (run top_09). Its whole `signoff run` passes 23 checks and the routing and LVS checks that failed in top_08; it misses setup at SS by 97.4 ps and hold at FF by 59.7 ps, because the ECO round that repairs them did not finish, and it is open on clock slew, electrical slew and one class of M4 spacing markers (runs/top_09.rst). The known misses are listed below and in `signoff/pending`.

![routed top](runs/top_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 fused operations a cycle, 512 cycles a block | 64, 512 | bench `workload` in `signoff run --only bench` |
| arithmetic | bit-exact against the model | all 12 bench runs exact | `signoff run signoff/mvu_top.toml --only bench` |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches (top); 100%, 100% (tile) | CI, tile_08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the survivor is equivalent | `signoff run signoff/mvu_top.toml --only mutants` |
| tile cells | about 25,000 at four lanes | 25,342 at synthesis, 26,131 routed | tile_08 |
| top cells | about 14,000 | 13,429 of its own at synthesis, 30,078 routed, of them 11,903 hold buffers | top_09 |
| tile outline | cell area / 0.62 at 1:1.4 | 59.616 x 84.240 um | tile_05 |
| top outline | two rows of eight, channels at most 10 um | 576.288 x 231.660 um, 4.32 um channels | `make check-top-floorplan` on top_08, 24 of 24 |
| tile setup at SS, 5% OCV, 35 ps | slack at least 0 | +141.4 ps | tile_08 sign-off |
| accumulate loop (own path group) | slack at least 0 in every tile | +169.2 ps in the tile | tile_08 |
| tile hold at FF | slack at least 0 | +3.9 ps | tile_08 sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile_08, `signoff run signoff/mvu_tile.toml` |
| tile DRC and LVS | no class beyond a stock block's | 0 beyond 11,760 stock markers, LVS clean | tile_08 |
| tile static IR drop | at most 0.5% | 0.285% (7.15 mW) | tile_08 |
| file entry to adder | at most 20 um | 13.7 um | `make check-file-distance` on tile_08 |
| top setup at SS | slack at least 0 | -97.4 ps on the route's extraction, no ECO (stage_index_q into the SRAMs of column 13) | top_09 sign-off |
| top hold at FF | slack at least 0 | -59.7 ps on the route's extraction, no ECO (into u_weight_ingress.stage_data_q) | top_09 sign-off |
| accumulate loop at the top, each tile its own group | slack at least 0 in every tile | +169.2 ps in all 16 tiles, flat at SS | `make flat-timing` on top_08's global route |
| port register offset from the mean | at most 5% of the period (58.8 ps) | -50.2 to +43.6 ps at SS, routed | `make port-clock` on top_09 |
| `clk` insertion at the port registers, SS | at most 400 ps | 673.0 ps mean, 717.4 ps latest, routed | `make port-clock` on top_09 |
| top detailed route | no violation | 0 after 18 iterations, 58 min on 12 threads | top_09 |
| scan chains | at most 500 flops, every chain shifts | tile 8 chains of 296 or 297; top 140 chains, tile chains 298 or 299 | `scripts/scan_shift.sh` |
| SLVT share | at most 35% at each level | 0.28% tile, 0.23% top | `scripts/check_vt_mix.tcl`, top_09 |

Figures from OpenROAD's own reports are estimates until the sign-off command reads the routed layout.
The SRAM has only a typical timing view, so every SRAM figure is an estimate.

## RTL freeze

The RTL is frozen at commit `7aa0c0b`, whose changes (the port gates' enables and the tile scan chains' port registers) were the last that the top's reports called for.
At the freeze `LANES` is 4, the tile synthesizes to 25,342 cells and the top to 13,429 cells of its own.
The frozen outlines are 59.616 x 84.240 um for `mvu_tile` and 576.288 x 231.660 um for `mvu_top`.
A later RTL change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, interface, reference model and RTL of both levels, the testbench with its 12 runs, coverage and mutants, and the tile, which is signed off.

Open:
- the top's setup at SS (-97.4 ps) and hold at FF (-59.7 ps) on its extraction (top_09). The ECO stage now keeps the untouched wires and routes again after DRT-1231, but its round with 6,211 hold buffers was still in its router's third pass after 40 minutes and was stopped for time;
- the top's hold buffers, 11,903 of its 30,078 cells: 5,221 on port inputs, because the port registers are centred on the mean arrival from which the inputs' minimum delay counts, and 3,217 on scan paths stitched across leaves about 110 ps apart (`make top-hold-groups`, top_09);
- electrical slew at 46 pins at SS, on long nets between placement buffers that the global route's second repair round left, and clock slew at TT, 158.84 ps at `wgt_last_port_q` (top_09);
- 546 M4 spacing markers (M4.S.2) in the sampled drc windows (top_09);
- the tile views: `write_timing_model` gives them one late table an arc and no derate, which reads hold into a tile 7 to 9 ps better than flat timing at FF; a view writer that measures every arc again agreed with flat timing within 0.03 ps on tile_09 and is not yet in the flow (runs/checks.rst);
- the 400 ps insertion budget at the top's port registers, 673.0 ps routed (design review R11);
- flat timing on the routed top, which fails on the same setup and hold paths, now with every flop timed in both modes.

Own checks that stand where the sign-off command does not judge, each a make target: `check-scan-shift-tile`, `check-scan-shift-top`, `check-four-state`, `check-vt-mix-tile`, `check-vt-mix-top`, `check-floorplan`, `check-top-floorplan`, `check-file-distance`, `flat-timing` (with the accumulate loop of every tile), `port-clock` and `check-sram-power`.
Flat timing times every flop in both modes. The kit's clock gates give their open-gate arc a falling edge only, so once case analysis holds a gate open in shift, OpenSTA passes no rising edge to the flops behind it; the check reads a copy of the kit's sequential Liberty in which that arc also rises (`scripts/icg_liberty.py`), and it fails on any gate without a rising edge and any register without a timed data pin. Nets that cross a tile port are timed on the two levels' SPEFs joined at the pin (`scripts/spef_stitch.py`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, checks that the generated cases are current, runs `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top and `--only lock,design,bench` on the tile, runs the tile flow through global placement with the floorplan check, synthesizes the top, and runs `signoff run --early` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, then every own check, and prints a summary. It takes hours and runs outside CI.

| target | result |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement (`build/mvu_tile/`) |
| `make tile-route` | tile clock tree, routing, cleanup, fill and GDS |
| `make tile-views` | the tile's LEF and its Liberty at SS, FF and TT, each from a session of its own |
| `make synth-top`, `make top-place`, `make top-cts`, `make top-grt` | top synthesis, placement, clock tree, tile clock balance and global route (`build/mvu_top/`) |
| `make top-route`, `make top-eco`, `make top-final`, `make top-gds` | top detailed route, timing ECO on the route's extraction (routes the touched nets again and keeps every other wire), fill, extraction and GDS |
| `scripts/xcheck.sh` | four-state reset check of the top in Icarus |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, scan description) with a manifest, read back once in a fresh session (`build/handoff/`) |
| `make top-hold-groups` | the top's hold buffers by path group at a stage (`HOLD_GROUPS_STAGE`), with each group's skew at FF |

`build/` is a link to a folder under `/var/cache` on our machines and a plain folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the installed Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated streams and expected results |
| `constraints/` | SDC for each level, both modes |
| `flow/` | Yosys and OpenROAD stage scripts and make fragments |
| `scripts/` | CI, floorplan check, power source generator, four-state check |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
