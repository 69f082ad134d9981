# Shoreline-MVU

Shoreline-MVU is the BF16 matrix-vector engine of our inference accelerator, built as an ASAP7 hard macro for 850 MHz (1.176 ns).
The macro `mvu_top` holds 16 copies of one hardened tile, `mvu_tile`, in two mirrored rows about a spine of 17 SRAMs.
Each tile has four lanes, so the engine completes 64 fused BF16 multiply-adds into FP32 a cycle, bit-exact to IEEE 754 with one rounding and five sticky flags.

![placed top (top_22 and top_23)](runs/top_place.png)

The engine is **not signed off**: the tile is, and the top's `signoff run` gives SIGNOFF OPEN with only drc open, on its tool row (below).
The design in this checkout repairs two faults of release 1.1: after a core reset the core could rewrite its status copy while the ring took it (specification, Ring and crossings; `make check-crossing`), and the tile's minimum output delay on `drn_data` had the wrong sign (specification, Tile port budgets).
`make signoff` rebuilt both levels with them (runs tile_15 and top_22; runs/tile_15.rst, runs/top_22.rst), and top_22 left one long net of its `ring_clk` tree at 333 ps of slew against 320 ps and `ring_in` at -10.5 ps of hold at FF.
The top's last ECO now moves clock tree sinks that stand far from their driver to a nearer driver of the same level (`flow/top_clock_moves.tcl`), and top_23 is top_22 rebuilt from that stage on (runs/top_23.rst).
The tile gives SIGNOFF PASS with the corrected budget and every recorded figure of tile_14.
The top, top_23, gives SIGNOFF OPEN with 29 checks passing and only drc open on its tool row, as release 1.1's top did: setup +19.5 ps at SS, hold +3.1 ps at FF, no electrical limit broken, 3,005 hold cells against release 1.1's target of 3,500.
`make signoff` passes every own check on it, flat timing at both corners in both modes among them (hold +2.5 ps at FF, the accumulate loop +167.6 ps in each of the 16 tiles), and gives the `clk` insertion at the port registers as 621.6 ps against the specification's 400 ps (pending, below).
Its hand-off was written and read back.
It has not yet been rebuilt from a clean checkout, which a release needs, so the last release is still 1.1, whose status fault a chip works round by reading the status twice (integration notes, Known limitations).
This checkout rebuilds with `make THREADS=10 CHECK_THREADS=3 signoff && make handoff`, about four hours.

Release 1.1 is commit `84545bb` (tag `v1.1`; `make signoff` and `make handoff` on a clean checkout, runs tile_14 and top_21; doc/release_1.1.rst, runs/release_1.1.rst): the tile's whole `signoff run` gives SIGNOFF PASS at 56.160 x 79.110 um, and the top's gives SIGNOFF OPEN at 515.214 x 225.180 um, 28 checks passing, slack among them (setup +11.2 ps at SS, hold +5.6 ps at FF), with only drc open on its tool row and every marker inside the kit's SRAM abstract (`make check-sram-markers` passes).
In release 1.1 every own check passed but one: its top holds 4,203 hold cells against release 1.1's target of 3,500, missed after three attempts (top_22 and top_23 meet it).
Its flat timing passes in both modes at both corners with every endpoint timed.
The `clk` insertion at the port registers, 656.2 ps in release 1.1 and 621.6 ps in top_23 against the specification's 400 ps, stays pending after three attempts of different kinds (design review R11, runs/top_15.rst); release 1.1's own bound, no worse than 1.0's 669 ps, is met.
It rebuilds with `git checkout 84545bb && make THREADS=10 CHECK_THREADS=3 signoff && make handoff` in a clean checkout, about four hours.

Release 1.0 is commit `2888f0c` (tag `v1.0`): `make signoff` on a clean checkout rebuilt both levels in tile_12 and top_16 to tile_10's and top_14's layouts and sign-off figures, and `make handoff` wrote and read back the views (doc/release_1.0.rst, runs/release_1.0.rst).
It rebuilds with `git checkout 2888f0c && make THREADS=10 CHECK_THREADS=4 signoff && make handoff` in a clean checkout, about four and a half hours; its sign-off configurations and the locked limits in that commit are the ones it is judged by.
The table below gives release 1.0's figures; the section "Release 1.1" gives 1.1's and top_23's beside them. The routed picture below is top_23's; top_23 shares top_22's placement, pictured above.

![routed top](runs/top_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 fused operations a cycle, 512 cycles a block | 64.00, counted from the exact lane sums at the result port; 512 | bench `workload` in `signoff run --only bench` |
| arithmetic | bit-exact against the model | all 12 bench runs exact | `signoff run signoff/mvu_top.toml --only bench` |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches (top); 100%, 100% (tile) | CI, tile_08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the survivor is equivalent (doc/mutants.rst) | `signoff run signoff/mvu_top.toml --only mutants` |
| tile cells | about 25,000 at four lanes | 25,342 at synthesis, 26,131 routed | tile_08 |
| top cells | about 14,000 | 13,429 of its own at synthesis, 25,341 routed, 6,982 of them hold cells | top_14 |
| tile outline | cell area / 0.62 at 1:1.4 | 59.616 x 84.240 um | tile_05 |
| top outline | two rows of eight, channels at most 10 um | 576.288 x 231.660 um, 4.32 um channels | `make check-top-floorplan` on top_14, 24 of 24 |
| tile setup at SS, 5% OCV, 35 ps | slack at least 0 | +141.4 ps | tile_08 sign-off |
| accumulate loop (own path group) | slack at least 0 in every tile | +169.2 ps in the tile | tile_08 |
| tile hold at FF | slack at least 0 | +3.9 ps | tile_08 sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile_09; again in tile_10 and tile_12 (release 1.0) |
| tile DRC and LVS | no class beyond a stock block's | 0 beyond 11,760 stock markers, LVS clean | tile_08 |
| tile static IR drop | at most 0.5% | 0.285% (7.15 mW) | tile_08 |
| top static IR drop | at most 1.5% | 0.66% on VDD, 0.71% on VSS; 181.3 mW at TT on the workload | top_14 sign-off |
| file entry to adder | at most 20 um | 13.7 um | `make check-file-distance` on tile_08 |
| top setup at SS | slack at least 0 | +17.2 ps (sign-off), passing in both modes at SS, TT and FF | top_14 sign-off |
| top hold at FF | slack at least 0 | +7.7 ps in `func`, +4.3 ps in `shift` (sign-off) | top_14 sign-off |
| accumulate loop at the top, each tile its own group | slack at least 0 in every tile | +169.2 ps in all 16 tiles, flat at SS | `make top-analyses` and `make flat-timing` on top_14 |
| port register offset from the mean | at most 5% of the period (58.8 ps) | within 58.8 ps at SS, routed (PORT_CLOCK PASS) | `make port-clock` on top_14 |
| `clk` insertion at the port registers, SS | at most 400 ps | 669.0 ps mean, 723.0 ps latest, routed (top_14); best of three attempts 539.2 ps at global route, with the pin at the middle of the north edge (top_15c) | `make port-clock`; design review R11; runs/top_15.rst |
| top detailed route | no violation | 0 after the last ECO's route | top_14 |
| scan chains | at most 500 flops, every chain shifts | tile 8 chains of 296 or 297; top 140 chains, tile chains 298 or 299 | `scripts/scan_shift.sh` |
| SLVT share | at most 35% at each level | 0.28% tile, 0.27% top | `scripts/check_vt_mix.tcl`, tile_10 and top_14 |

Figures from OpenROAD's own reports are estimates until the sign-off command reads the routed layout.
The SRAM has only a typical timing view, so every SRAM figure is an estimate.

## Release 1.1

Release 1.1 takes both outlines down at the same function, frequency and targets, because every square micron of tile is paid 512 times on the accelerator's die and every square micron of top 32 times.
The tile starts at 70% in an outline of its own (the specification's 62% stays release 1.0's), and the top's spine takes the activation SRAM, so the west end is only its port band.
The hold cells of the top are reduced at their causes: the top's chains are taken leaf by leaf once the clock tree is built, input port registers are aimed early, and the ECO's margin is back at 10 ps.

| figure | release 1.0 (tile_12, top_16) | release 1.1 (tile_14, top_21) | after 1.1 (tile_15, top_23) | record of 1.1 |
|---|---|---|---|---|
| tile outline | 59.616 x 84.240 um, 5,022.1 um2 | 56.160 x 79.110 um, 4,442.8 um2, 11.5% less (target at most 4,520) | as 1.1 | tile_13 |
| tile cells, routed | 26,131, 63.5% of the core | 26,181, 71.9% of the core | 26,181 | tile_13 |
| tile setup / hold / loop (sign-off) | +141.4 / +3.9 / +169.2 ps | +93.2 / +6.5 / +167.6 ps | +93.2 / +6.5 ps; `drn_data` hold +50.4 ps against -15 ps | tile_14 |
| tile static IR drop / power | 0.285% / 7.15 mW | 0.293% / 7.15 mW | 0.293% / 7.15 mW | tile_14 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | tile_14 |
| top outline | 576.288 x 231.660 um, 133,503 um2 | 515.214 x 225.180 um, 116,016 um2, 13.1% less (target at most 116,100) | as 1.1 | top_18 |
| top cells, routed | 25,341 of its own, 3,708.5 um2 | 22,357 of its own, 3,368.5 um2 | 21,221 of its own, 3,256.2 um2 | top_21 |
| top hold cells | 4,799 at global route (top_11d), 6,982 routed | 3,554 at global route, 4,203 routed (target at most 3,500, pending after three attempts) | 3,005 routed, target met | top_19, top_21 |
| top setup at SS / hold at FF (sign-off) | +17.2 / +4.3 ps | +11.2 / +5.6 ps (+6.6 ps at registers in both modes, +5.6 ps at `ring_out`) | +19.5 / +3.1 ps (hold at a tile input in both modes) | top_21 |
| top power at TT / static IR drop | 181.3 mW / 0.71% | 181.9 mW / 0.85% (VSS), 0.67% (VDD) | 181.0 mW / 0.83% (VSS), 0.72% (VDD) | top_21 |
| top clock slew at TT | under 60 ps | 50.7 ps, 0 of 4,437 clock pins over | 48.2 ps, 0 of 4,437 clock pins over; no pin over the Liberty's 320 ps at any corner | top_21 |
| port register offset from the mean, routed, SS | within 58.8 ps | within 58.8 ps, 48.5 ps worst (PORT_CLOCK PASS) | 44.2 ps worst (sign-off clocks), PORT_CLOCK PASS | top_21 |
| `clk` insertion at the port registers, SS | 728.7 ps at global route, 669.0 ps routed | 685.7 ps at global route, 656.2 ps routed | 621.6 ps routed | top_19, top_21 |
| SLVT share, tile / top | 0.28% / 0.27% | 0.22% / 0.19% | 0.22% / 0.17% | tile_14, top_21 |
| top sign-off | SIGNOFF OPEN, drc on its tool row | SIGNOFF OPEN, drc on its tool row (718 M4.S.2 markers, all inside the SRAM abstract) | SIGNOFF OPEN, drc on its tool row (736 markers, all inside the SRAM abstract) | top_21 |
| top hand-off Liberty against the routed top, input hold | `write_timing_model`, one late table an arc: 13.6 to 50.0 ps better, `ring_out` 267.6 to 370.5 ps better | measured early and late tables (`flow/views_liberty.tcl`): -9.1 to +3.0 ps at SS, -5.0 to +2.6 ps at FF; `ring_out` 10.5 ps worse; read-back passes | -9.6 to +3.6 ps at SS, -5.4 to +2.8 ps at FF; read-back passes | top_21 |

The 1.1 top was routed to GDS first in top_18 and top_19, whose last ECO routes from the guides (the router's ECO mode left 746 violations) and resizes clock drivers whose clock pins see more than 58 ps of slew at SS.
top_18 failed sign-off on clock slew (4 pins at 60.6 ps at TT on one long leaf) and on 60 late `scan_in` port registers; top_19, whose late input port registers take clock branches of their own (`TOP_PORT_BRANCHES = 1`, now the default), passes both, but its last ECO's route moved setup from +24.9 to -22.9 ps and sign-off read -7.0 ps on one endpoint.
A swap stage behind the last ECO (`make top-swap`) mends setup with SLVT twins, which change no wire, judged one corner and mode a session as sign-off reads them: on top_19's database (top_20) three swaps took sign-off's setup to +11.2 ps with hold unchanged (runs/top_20.rst).
The release run rebuilt top_20's layout byte for byte as top_21 and tile_13's as tile_14 (runs/release_1.1.rst).
Three attempts at the hold cells are recorded (top_18, top_18g, top_19); the target of 3,500 is missed by 703 in the best, top_19, whose layout is the release's (4,203 routed), and is pending.
The third column is the design after 1.1, with the repaired status crossing (tile_15, top_23; runs/tile_15.rst, runs/top_22.rst, runs/top_23.rst); its hand-off was written and read back, but it is not a release.
Its first layout, top_22, left one level-one buffer of the `ring_clk` tree by the ring pins driving four loads 200 um away in the spine, which gave 333 ps of slew at SS, a wire's slew that no resize of the driver mends (a BUFx24 still gave 320 ps); the last ECO now moves such sinks to the net of the same level that passes 4.4 um from them, and repairs hold behind the move (13 hold buffers), so top_23 passes every check of the sign-off command but drc's tool row.
Open after 1.1: a release built from a clean checkout with the repairs, the short-net estimate of the ECO (not corrected), and the flow's sessions before the swap stage, which read the SDC before the extraction and so count the port budgets from another register than sign-off (input setup at SS 26.8 ps worse, input hold at FF 11.8 ps better than sign-off reads on top_19's layout), so the flow's stage reports differ from sign-off on port paths.

## RTL freeze

The RTL is frozen at commit `7aa0c0b`, whose changes (the port gates' enables and the tile scan chains' port registers) were the last that the top's reports called for.
At the freeze `LANES` is 4, the tile synthesizes to 25,342 cells and the top to 13,429 cells of its own.
The frozen outlines are 59.616 x 84.240 um for `mvu_tile` and 576.288 x 231.660 um for `mvu_top`.
A later RTL change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: release 1.1 (commit `84545bb`, built and checked from a clean checkout in tile_14 and top_21) at both smaller outlines, with every target of 1.0 met but the pending ones below; after 1.1, the status crossing and the tile's `drn_data` budget repaired, with the tile signed off again (tile_15) and the top at release 1.1's sign-off state, every own check passing (top_23, not yet a release); release 1.0 (commit `2888f0c`, rebuilt and checked from a clean checkout in tile_12 and top_16), the specification, interface, reference model and RTL of both levels, the testbench with its 12 runs, coverage and mutants, the tile, which is signed off, and at the top every check of the sign-off command but drc (top_14: setup, hold, electrical limits, clock slew, LVS, routing, IR), flat timing in both modes, the port register offsets and the scan chains.

Open:
- the hold cells of the releases: release 1.1's top holds 4,203 hold cells among its 22,357 (top_21), against its target of 3,500, after three attempts (top_18, top_18g, top_19; runs/top_19.rst), and release 1.0's held 6,982 among its 25,341 (top_14); top_23 holds 3,005, and why the count fell from top_21's has not been traced. For release 1.0: Hold falls from global route to route by a median of 40 to 61 ps on the read data of columns 6 and 7, because the main tree comes out lighter routed than estimated and those columns' tile clock branches slower (design review C12), so the ECO repairs on the route's extraction; its 15 ps margin took about 1,000 more cells than top_13's 10 ps and still left one endpoint at -3.2 ps after its route from the guides, which the last ECO mended; 13.4 ps of that 18.2 ps loss comes from the placement estimate, which the ECO reads for the nets it splits and which rates the short nets beside the read register and its hold cell about 1.8 fF heavier than routed (design review C13);
- the ECO's time: a round routes the whole top again from the guides, 39 minutes on 12 threads with the machine to itself (top_14); the router's ECO mode stalled at 484 violations in top_12, and holding the untouched nets as special wiring was no faster on a tile test (runs/top_13.rst);
- drc, a tool row: the sign-off run draws the kit's `fakeram_256x64`, which has no GDS, from its LEF into every deck window, and the abstract's own signal pins stand 24 nm from its supply bars, so the deck gives M4.S.2 markers that no stream of ours can remove (an empty SRAM cell still gave 644, top_12); `make check-sram-markers` stands in and passes only when every marker is a gap inside one SRAM's abstract, and passed on top_14's whole run, 562 markers (design review C9);
- the 400 ps insertion budget at the top's port registers (656.2 ps in release 1.1's top_21), which three attempts of different kinds missed: the west pin, 669.0 ps mean routed (top_14); the pin at the middle of the north edge, 539.2 ps at global route (top_15c; 532.0 ps in top_10's flow); and SLVT clock cells in both levels' trees, which took the tile's insertion from 210.6 to 184.2 ps (tile_11) and the port registers to 683.5 ps (west) and 554.4 ps (north) at global route (top_15b, top_15e). Sign-off holds the port registers within 58.8 ps of the mean over the top's registers, which the tree balances to the tiles' flops, so the insertion is at least the farthest tile branch (285 to 556 um at 0.5 to 0.8 ps/um at SS) plus the tile's own insertion (runs/top_15.rst, design review R11).

Own checks that stand where the sign-off command does not judge, each a make target: `check-scan-shift-tile`, `check-scan-shift-top`, `check-four-state`, `check-stream-bench`, `check-tile-ports`, `check-vt-mix-tile`, `check-vt-mix-top`, `check-floorplan`, `check-top-floorplan`, `check-file-distance`, `flat-timing` (with the accumulate loop of every tile), `port-clock`, `check-sram-power`, `check-sram-markers` and `check-crossing` (a timed simulation that sweeps each reset alone against the other clock and fails on a take of a crossing's hold register less than one `clk` period after a write).
Flat timing times every flop in both modes. The kit's clock gates give their open-gate arc a falling edge only, so once case analysis holds a gate open in shift, OpenSTA passes no rising edge to the flops behind it; the check reads a copy of the kit's sequential Liberty in which that arc also rises (`scripts/icg_liberty.py`), and it fails on any gate without a rising edge and any register without a timed data pin. Nets that cross a tile port are timed on the two levels' SPEFs joined at the pin (`scripts/spef_stitch.py`).

## Known risks

Each figure is from `make top-analyses` on top_20's final databases with tile_13's (runs/top_20.rst); release 1.0's, from top_14, in brackets.

| risk | figure |
|---|---|
| accumulate loop, its own path group in each tile, SS | +167.6 ps in all 16 tiles (+169.2); the worst path is L2 to L3 through normalization |
| file read ports in the densest lane | 75% placement density (densest bin 96%), global-route usage up to 95%, no gcell over capacity; entry to adder 13.5 um (66%, 91%, 95%, 13.7 um) |
| SRAM read data into each tile | setup at least +632.7 ps at SS, hold at least +6.5 ps at FF (tile 7), all 16 columns (+599.9, +7.8 ps) |
| activation broadcast into each tile | setup at least +258.0 ps, hold at least +79.7 ps; clock skew -139.3 to -74.4 ps at SS and -6.2 to +93.1 ps at FF (+193.4, +94.4 ps; -202.0 to -123.8 and -67.6 to +90.8 ps) |
| power at TT, activity 0.1 on every data pin | 187.7 mW: tiles 129.7, SRAMs 41.2 (51.4 with sign-off's adder), top clock tree 8.2, top logic 8.6 (186.6 mW) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, checks that the generated cases are current, runs `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top and `--only lock,design,bench` on the tile, runs the timed crossing check, the stream bench and the tile port check, runs the tile flow through global placement with the floorplan check, synthesizes the top, and runs `signoff run --early` on both levels.
Last it runs `signoff run --only faults` on both levels, which plants each patch of `tests/cases/faults/` in a copy of the project and passes only when the own check that the configuration names for it fails there with the line it names.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each, then every own check, and prints a summary. It takes hours and runs outside CI.

| target | result |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement (`build/mvu_tile/`) |
| `make tile-route` | tile clock tree, routing, cleanup, fill and GDS |
| `make tile-views` | the tile's LEF and its Liberty at SS, FF and TT, each from a session of its own |
| `make synth-top`, `make top-place`, `make top-cts`, `make top-grt` | top synthesis, placement, clock tree, tile clock balance and global route (`build/mvu_top/`) |
| `make top-route`, `make top-eco`, `make top-reroute`, `make top-last-eco`, `make top-swap`, `make top-final`, `make top-gds` | top detailed route, timing ECO on the route's extraction (the repairs estimate only the nets they change; the route then starts again from the guides, or with `TOP_ECO_ROUTE=incremental` keeps every untouched wire), a whole reroute from the guides where the ECO's route left violations, a last ECO that repairs what still misses and routes again from the guides, threshold-voltage swaps on setup paths that change no wire (one corner and mode a session, as sign-off reads them), fill, extraction and GDS; `TOP_CLK_EDGE=north` puts the `clk` pin at the middle of the north edge |
| `scripts/xcheck.sh` | four-state reset check of the top in Icarus |
| `make check-stream-bench` | the stream bench of the top in Icarus (`tb/mvu_stream_tb.v`, `scripts/stream_bench.sh`): weights held two blocks ahead of the engine, and core resets among activation beats with a framing fault; the sign-off command's mutant and coverage runs read it too |
| `make check-tile-ports` | four-state check of the tile's RTL ports at three and four lanes under random inputs in Icarus: `scan_out` low and `drn_data` zero without a read in every cycle (`scripts/tile_ports.sh`) |
| `make check-crossing` | timed simulation of the ring crossings against resets of one domain alone (`scripts/crossing.sh`, Icarus) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, scan description) with a manifest, read back once in a fresh session (`build/handoff/`) |
| `make top-hold-correlation` | hold at global route against the route's extraction, endpoint by endpoint, by group and by tile (`build/mvu_top/hold_correlation/`) |
| `make top-hold-groups` | the top's hold buffers by path group at a stage (`HOLD_GROUPS_STAGE`), with each group's skew at FF |
| `make top-analyses` | the known risks on the routed top: the accumulate loop per tile, the file read port region with pictures, SRAM read data and broadcast into each tile, power by group at TT (`build/analyses/`) |

`build/` is a link to a folder under `/var/cache` on our machines and a plain folder elsewhere. Every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the installed Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench, the stream bench, the four-state check, the tile port check and the timed crossing check |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated streams and expected results, planted faults |
| `constraints/` | SDC for each level, both modes |
| `flow/` | Yosys and OpenROAD stage scripts and make fragments |
| `scripts/` | CI, floorplan check, power source generator, four-state, stream bench, tile port and crossing checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
