top_20: top_19's last ECO through a swap stage that changes no wire
===================================================================

top_19's last ECO placed setup at +24.9 ps, and its route of every net from the guides left -22.9 ps on its extraction and -7.0 ps in sign-off, on one endpoint (``res_ready`` to ``result_flags[3]``).
A further ECO of the same kind would route every net again and move other paths.
top_20 is top_19's last-ECO database (``6_3_eco.odb`` with its extraction ``6_3_eco.spef``) taken through a new stage, ``make top-swap`` (``flow/top_eco_swap.tcl``), and then through ``make top-final top-gds`` and sign-off.
Nothing before the last ECO was made again: the stages ran in top_19's worktree with the new stage added to its ``flow/top.mk``, as ``make THREADS=4 -o build/mvu_top/6_3_eco.odb -o build/mvu_tile/final.gds top-final top-gds``.
The tile is tile_13.

The swap stage
--------------

The stage gives cells on the worst setup paths their SLVT twins.
A twin has the same footprint and pin shapes, so the route and its extraction stay exactly as they are, and the next extraction reads what the swaps did.
Each of its three sessions loads one corner and one mode, as sign-off reads them, with the SDC as sign-off reads it (``scan_en`` held by case analysis):

- setup, SS, ``func``: while setup is under ``TOP_SWAP_SETUP_MARGIN`` (10 ps), the slowest cell of the worst path that has a twin, is not a hold buffer, a register, a clock gate or a clock cell, takes its twin; a swap that does not raise the path's endpoint, or after which the hold slack through the cell at SS falls under ``TOP_SWAP_HOLD_SCREEN`` (30 ps), is put back;
- hold, FF, ``func`` and then ``shift``: the list is applied, and any swap after which the hold slack through the cell falls under the last ECO's hold margin (10 ps) and under its value before the swaps is taken off the list; the last session writes ``6_4_swap.odb``.

The first version of the stage read the SDC before the extraction, and read -33.8 ps where sign-off had read -7.0 ps on the same database.
The SDC counts the port budgets from the register nearest the mean clock arrival (``at_mean_arrival``), which it finds when it is read.
Read before the extraction, it took ``column_pre_data[30]``, whose clock arrives 712.5 ps late at SS; with the extraction read first, as sign-off does, the register nearest the mean (643.8 ps at SS, over 4,370 registers) is ``scan_out[74]``, at 685.7 ps late.
So every input path read 26.8 ps worse at SS in that session than in sign-off, and every output path as much better; that first version made 17 swaps for +10.3 ps, and its sign-off run was stopped once the cause was found.
The stage now reads the extraction first, and its setup session then reads sign-off's -7.0 ps at the same endpoint::

    setup at SS before the swaps: -7.0 ps at result_flags[3]$_SDFFE_PN0P_/D
    place8455 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL: endpoint -7.0 to 12.6 ps, hold through it 276.3 ps at SS
    place8437 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL: endpoint 0.6 to 21.8 ps, hold through it 251.7 ps at SS
    place8459 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL: endpoint 1.1 to 12.0 ps, hold through it 122.3 ps at SS
    setup at SS after 3 swaps: 11.2 ps at result_flags[0]$_SDFFE_PN0P_/D

The three buffers drive the long nets from ``res_ready`` across the east end to the result flag registers.
Both hold sessions kept all three: hold at FF reads +5.6 ps in ``func`` and +7.6 ps in ``shift`` before and after the swaps.

The flow's other sessions (the ECOs, and the reports of each stage) still read the SDC before the extraction, and with both corners loaded.
Their reference register is ``column_pre_data[30]`` at both corners; sign-off's is ``scan_out[74]`` at SS and ``tiles[9].u_wgt_mem.rdata[36]`` at FF, whose clock arrives 11.8 ps before ``column_pre_data[30]``'s at FF.
So those sessions read input setup at SS 26.8 ps worse than sign-off and input hold at FF 11.8 ps better, and output paths the other way round.
This explains the -33.8 ps that top_19's final report read where sign-off read -7.0 ps; the stages before the swap stage were not changed for it in release 1.1, since the swap stage now judges as sign-off does and the release rebuilds top_19's layout.

Final database
--------------

The final database holds 22,357 cells, 3,368.5 um2 of cell area, and 0.2% SLVT.
The flow's own final report reads setup -15.6 ps at SS in ``func`` (hold +27.6 ps at SS and +6.6 ps at FF), because its session reads the SDC before the extraction; sign-off reads +11.2 ps.

Sign-off
--------

``signoff run signoff/mvu_top.toml -j 4 --out build/signoff_top --record`` (signoff 1.6d, 43 minutes beside the release run):

- slack passes 36 of 36: setup +11.2 ps at SS in ``func`` (``res_ready`` to ``result_flags[0]``), output setup +14.3 ps (``res_valid``); hold +6.6 ps at FF in both modes (``tiles[7].u_wgt_mem.rdata[53]`` to the tile's ``wt_data[53]``), output hold +5.6 ps at FF (``ring_out``);
- clocks: every measured item passes, port skew 48.5 ps at SS against 58.8 ps, 0 of 852 port registers over, and clock slew 50.7 ps at TT against 60 ps, 0 of 4,437 pins over; the check failed only on top_18's two pending rows for port skew and slew, under which nothing fails any more, so those rows and the port-clock row were taken off the pending list; ``signoff run signoff/mvu_top.toml -j 2 --only clocks --out build/signoff_clocks20`` with the new list then gave ``PASS  clocks  16 of 16 items passed``;
- drc stays open on its tool row: 718 M4.S.2 markers in the 240 windows that this run drew (top_14: 562 in 279 windows), tried again with signoff 1.6d;
- power 181.9 mW at TT on the workload (top_18: 180.8 mW), IR drop 0.67% on VDD and 0.85% on VSS against 1.5% (top_18: 0.52% and 0.70%), both worst at the port branch buffers in the spine near x = 180 um;
- every other check passes: size, structure, equivalence, crossings, design, bench, placement, gate-level simulation, parasitics, grid, electrical, corners, coverage, RTL, macros, exceptions, constrained, sdc, LVS, routing, mutants, levels and goals (die 116,016 um2 against 116,100 um2).

The verdict line was ``SIGNOFF FAIL mvu_top (not signed off): 27 passed; failed: clocks; open: drc``, the failure being the two stale pending rows.
runs/signoff.csv holds this run's figures.

Known-risk analyses
-------------------

``make ANALYSES_THREADS=4 top-analyses`` on top_20's final netlist and SPEF with tile_13's, beside the release run; every step passed (region 17 s, flat SS 262 s, flat FF 227 s, flat TT 233 s).
The file region comes first, as the release 1.1 plan asks; it is tile_13's routed tile, and its picture is runs/tile_13_file_region.png:

- file region: the read ports at 75% placement density in lane 1, the densest (densest bin 96%; the tile 72%, its densest bin 98%), global-route usage at the read ports up to 95% with 0 gcells over capacity, entries 13.5 um from the adder against 20 um;
- accumulate loop, flat at SS, a path group a tile: +167.6 ps in every one of the 16 tiles (L2 to L3 through normalization);
- SRAM read data into each tile: setup at least +632.7 ps (tile 2), hold at least +6.5 ps (tile 7); SRAM to read register setup +744.0 ps, hold +120.3 ps;
- activation broadcast into each tile: setup at least +258.0 ps (tile 6), hold at least +79.7 ps (tile 2), clock skew -139.3 to -74.4 ps at SS and -6.2 to +93.1 ps at FF from 21 broadcast registers; 0 of 64 tile figures below 0;
- power at TT with an activity of 0.1 on every data pin: 187.7 mW, of it tiles 129.7 mW (8.1 mW a tile), SRAMs 41.2 mW (51.4 mW with sign-off's adder of 0.6 mW each), clock tree 8.2 mW, top logic 8.6 mW.

Own checks
----------

Each run with ``make -o build/mvu_top/6_4_swap.odb CHECK_THREADS=2`` (so that make rebuilds nothing upstream of the final database):

- ``check-top-floorplan``: 25 passed, 0 failed;
- ``check-hold-cells``: ``HOLD_CELLS FAIL: 4203 hold cells of 22255 cells (18.9%), target at most 3500`` (pending);
- ``check-vt-mix-top``: ``VT_MIX PASS: SLVT 0.19% of 22357 cells, limit 35.00%``;
- ``port-clock``: ``PORT_CLOCK PASS: 853 port registers within 58.8 ps of the mean (offset only)``, insertion 656.2 ps at the port registers (1.1's bound: no worse than 669 ps; the specification's 400 ps stays pending);
- ``flat-timing`` (``CHECK_THREADS=3``): ``FLAT_TIMING PASS`` at SS and FF in ``func`` and ``shift``, 0 untimed registers; setup +4.6 ps at SS in ``func`` (``res_ready`` to ``result_flags[0]``, the sign-off run's endpoint, which reads +11.2 ps there; in the flat session the SDC's mean runs over the tiles' registers as well, since a session without a database has no block masters to leave out, so its budgets count from another register; not traced further), hold +5.1 ps at FF (inside tile 5), the accumulate loop +167.6 ps in each of the 16 tiles;
- ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 824 cycles at 10 ns, 880 clock gates held closed, scan_en held 6 periods, seed 1``;
- ``check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``;
- ``check-sram-markers``: every one of the 718 M4.S.2 markers lies inside the ``fakeram_256x64`` abstract, PASS.

Hold cells by group
-------------------

``make -o build/mvu_top/6_4_swap.odb HOLD_GROUPS_STAGE=final HOLD_GROUPS_SPEF=build/mvu_top/final.spef THREADS=4 top-hold-groups`` on the final database, which top_21 (the release run) repeats byte for byte, beside top_19's figures at global route and release 1.0's at global route (top_11d, design review A3).
No routed breakdown of release 1.0 was made, and its databases are not on this machine, so 1.0 stands here by its routed total only (top_14: 6,982).

.. list-table::
   :header-rows: 1

   * - group
     - 1.0, global route (top_11d)
     - 1.1, global route (top_19)
     - 1.1, routed (top_20, top_21)
   * - input ports
     - 1,786
     - 2,096
     - 2,218
   * - top internal
     - 1,303
     - 971
     - 1,102
   * - SRAM to tile
     - 239
     - 59
     - 364
   * - scan (and scan enable)
     - 1,153
     - 227
     - 246
   * - drain
     - 318, with the next row
     - 196
     - 237
   * - other paths into tiles (preload, to tile)
     - in the row above
     - 5
     - 36
   * - all
     - 4,799
     - 3,554
     - 4,203

The SRAM-to-tile group grows most from global route to the final database (59 to 364): hold on the read data into the tiles falls from global route to route (design review C12), and the ECO repairs it on the route's extraction.
The input ports hold more than half of the routed hold cells, behind the two input port gates, whose launched paths miss hold before any repair (runs/top_19.rst).
