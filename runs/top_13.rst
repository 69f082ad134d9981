top_13: the ECO again on top_12's route, with the changed nets estimated and a route from the guides
=====================================================================================================

This run is ``make -j2 THREADS=12 top`` at commit ``369a701``, on the build folder of top_12.
The stages whose scripts had changed in the shared-script commit (the tile's ``3_pdn`` and ``4_global_place``, the top's ``2_3_pdn`` and ``3_place``) ran again first; their databases came out the same, so no later stage's stamp changed, and the run went on from top_12's routed database (``6_route.odb``, 0 router violations) to a new ECO stage.

Why the route missed hold
-------------------------

``make top-hold-correlation`` times every endpoint within 150 ps of a hold miss on top_12's global route (its SPEF at each corner) and on its route's extraction, at the worst of SS and FF, and compares them endpoint by endpoint::

    group | endpoints | median change (ps) | largest loss (ps) | worst at route (ps) | misses at route
    SRAM read register to register | 1024 | -0.1 | -31.2 | -18.4 | 6
    SRAM read register to tile input | 1024 | -4.3 | -71.6 | -49.8 | 284
    port to register | 669 | 12.2 | -38.2 | 15.6 | 0
    register to SRAM pin | 1175 | -10.8 | -54.7 | -35.5 | 168
    register to register | 6278 | -0.1 | -52.7 | -17.5 | 46
    register to tile input | 559 | 6.0 | -66.9 | -36.6 | 96
    tile output to register | 350 | -2.6 | -30.4 | -17.8 | 7
    SRAM read register to tile input, median change by tile (ps):
    0:-28.2 1:-13.4 2:-3.8 3:-4.6 4:9.6 5:6.5 6:-50.7 7:-61.3 8:-26.4 9:-0.4 10:18.1 11:1.2 12:3.0 13:6.0 14:-42.4 15:-40.1

The loss is not spread evenly: it sits in columns 6 and 7 (tiles 6, 7, 14 and 15) and less in column 0.
On the worst path, ``tiles[7].u_wgt_mem.rdata[61]`` into ``tiles[7].u_tile`` at FF, the read register's clock arrives at 440.7 ps on the global route and 400.1 ps routed, and the tile's clock pin at 361.7 and 380.0 ps; the data path falls from 64.0 to 53.3 ps.
The main tree's nets come out lighter routed than the global route's estimate (``clknet_0_clk`` 18.4 fF against 13.6 fF extracted; over all nets the extracted capacitance is a median 0.79 of the estimate), while the tile clock branch of that column, long BUFx16f stages, comes out slower.
A flat hold margin at global route would buffer every column for the loss of two, so the misses are left to the ECO, which repairs on the route's own extraction.

Why the last ECO broke setup
----------------------------

top_12's ECO read +0.8 ps of setup at SS in its own session after the hold repair, and -134.8 ps on the extraction after the route.
``repair_timing`` and ``repair_design`` take a routed design's parasitics to be the detailed route's, and a net that they change then has none (OpenROAD warns EST-0027 and falls back to wire load models, which this kit does not have).
Each new hold buffer's net therefore counted as its pin load alone, and the repair put up to five HB4xp67 in series on the weight address paths from ``u_weight_ingress.port_index_q`` to the SRAMs of tiles 13 to 15; routed, they took 84 to 144 ps each at SS.
Three repairs of the same route's extraction were tried in scratch sessions (6 or 8 threads), each on the same database and parasitics; the first two held ``scan_en`` at its ``func`` value, the third left it free as the flow's stages do:

.. list-table:: the ECO's repairs in their own session, before routing
   :header-rows: 1

   * - source of the changed nets' parasitics
     - hold buffers
     - setup SS (ps)
     - hold FF (ps)
     - cells new, moved or resized
   * - none (the routed design's default)
     - 323
     - +0.8
     - +10.0
     - 1,354
   * - the global router's estimate
     - 5
     - +20.3
     - -7.1
     - 2,384 (the repair legalized the whole placement at each pass)
   * - the placement estimate
     - 304
     - +24.7
     - +10.0
     - 1,238

The ECO stage now repairs with the placement estimate for the nets it changes (``eco_repair`` in flow/eco.tcl), while every other net keeps the route's extraction; a tile test read the same capacitance before and after the repair on 301 untouched nets.

The router's ECO mode stalled at 484 violations on top_12.
The ECO now removes every signal wire after the repair and routes from the guides (``TOP_ECO_ROUTE = guides``), as the route stage does.

A route with the untouched nets held
------------------------------------

Holding every untouched net as special wiring, shape for shape, was tried again from the ECO's DEF in a scratch session, on a copy of the routed tile with 40 buffers (80 touched nets, 26,061 nets held as 437,465 special boxes, 4 threads).
It did not crash, but the router's first two passes still swept the whole tile (3 minutes each), and two shorts between a touched net and a held one could not be mended, since the held net cannot move; it stayed at 2 violations until its 64th pass, 2,318 s in all.
The method is not in the flow.

ECO and route
-------------

In its session the ECO resized 8 cells and added 39 slew buffers and 304 hold buffers (1,031 hold endpoints), and read setup +22.0 ps at SS and hold +10.0 ps at FF before legalization (``6_1_eco_1_placed``); 1,232 cells were new, moved or resized and 2,449 nets were touched.
It then removed all 24,203 signal wires and routed from the guides.
The route from the guides took about 96 minutes on 12 threads and ended with 0 violations in its 14th pass, the same course as top_12's route (8,731 violations after the first pass, 59 after the twelfth).
The reroute stage found no violation left and passed the database through.

.. list-table:: mode func, SS unless noted, OpenROAD's reports on the extraction
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - hold TNS (ps)
     - cells
   * - route's extraction, before the ECO (top_12's route)
     - +22.1
     - -10.9 / -49.8
     - -9,986.4
     - 23,094
   * - ECO's session, before legalization
     - +22.0
     - +27.9 / +10.0
     - 0.0
     - 24,318
   * - ECO's extraction, routed from the guides
     - +18.0
     - +27.2 / -3.3
     - -3.3
     - 24,318
   * - final (fill, extraction), ``shift``
     - +118.4
     - +16.5 / +6.2
     - 0.0
     - 24,318

Sign-off
--------

``signoff run signoff/mvu_top.toml -j 8 --record --out build/signoff_top`` on the final database and GDS ended::

    SIGNOFF FAIL mvu_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.003338 ns (at least 0), tiles[7].u_wgt_mem.rdata[58]$_DFF_P_/QN to tiles[7].u_tile/wt_data[58]; 1 of 12335 endpoints miss, by 0.003338 ns in all
    fail hold/shift/FF: -0.003338 ns (at least 0), tiles[7].u_wgt_mem.rdata[58]$_DFF_P_/QN to tiles[7].u_tile/wt_data[58]; 1 of 12336 endpoints miss, by 0.003338 ns in all
    fail pending/*: nothing fails under the pending row mvu_top:electrical: remove the row
    fail pending/*: nothing fails under the pending row mvu_top:clocks: remove the row
    OPEN  drc          3 of 4 items passed, 3342 s
    fail rule/M4.S.2: 562 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    note: the deck ran on 279 of the die's 1392 windows; --seed draws others

- **slack**: setup +18.0 ps at SS; one hold endpoint misses at FF in both modes by 3.3 ps, the read data of ``tiles[7]`` into its tile, the column that C12 names. The same figure as OpenROAD's report on the final extraction.
- **electrical** and **clocks** now pass: no slew, capacitance or clock slew miss at any corner in either mode, so the two pending rows were removed (the tree's leaf rules of C8, and the ECO's slew margin).
- **drc** stays on its tool row: 562 M4.S.2 markers in 279 windows, no other rule beyond a stock block's. ``make check-sram-markers`` ran on this run's whole ``violations.txt`` and passed: all 562 lie inside the ``fakeram_256x64`` abstract of 17 instances.
- lvs, routing, ir, power, macros, parasitics, corners, sdc, constrained, exceptions, bench, mutants and the rest passed. Power at TT is 181.2 mW.

Own checks on the same databases:

- ``scripts/scan_shift.sh`` on the top: ``SCAN_SHIFT PASS: 140 chains, 812 cycles at 10 ns``.
- ``make port-clock``: ``PORT_CLOCK PASS`` on the offsets (-35.6 to +41.1 ps against 58.8 ps); insertion at the port registers 671.8 ps mean and 723.5 ps latest at SS, against the 400 ps budget (R11, pending).
- ``make check-top-floorplan`` and ``make check-vt-mix-top`` passed (SLVT 0.28% of 24,318 cells).
- ``make check-sram-power``: ``SRAM_POWER PASS``, 17 SRAMs.
- ``make flat-timing`` at FF in ``func``: every endpoint timed, setup +214.7 ps, hold -3.2 ps on the same path into ``tiles[7].u_tile/t1_wt_data[58]``, so it fails.

The last miss
-------------

The route from the guides moved that one path by 13 ps.
A last ECO stage (``flow/top_eco_last.tcl``, ``make top-last-eco``) now takes the rerouted database, repairs what misses to a hold margin of 3 ps, and routes only the touched nets in the router's ECO mode, every other wire kept; with nothing to repair it passes the database through.
On top_13 it found setup +18.0 ps and hold -3.3 ps, added 6 hold buffers (6 endpoints under the 3 ps margin) and touched 12 nets.
Its route kept every other wire: 260 violations after the first pass, 255 after the second (each about 35 minutes on 8 threads, the whole die swept), then 4 and 0; about 88 minutes for the stage.
A second copy of the stage was started by mistake, through ``make -k flat-timing``, whose inputs depend on the final database; it was stopped within 7 minutes, but it had truncated the stage's log, which is partly lost.

On its extraction and the final one the top reads setup +19.6 ps at SS and hold -0.2 ps at FF (24,324 cells, 3,604.6 um2): the 12 rerouted nets moved another path, ``tiles[7].u_wgt_mem.rdata[17]`` into ``column_pre_data[232]``, from above the margin to -0.2 ps.

Second sign-off
---------------

``signoff run signoff/mvu_top.toml -j 10 --record --out build/signoff_top`` on the new final database and GDS::

    PASS  electrical   13 of 13 items passed, 642 s
    FAIL  slack        34 of 36 items passed, 644 s
        fail hold/func/FF: -0.000192 ns (at least 0), tiles[7].u_wgt_mem.rdata[17]$_DFF_P_/QN to column_pre_data[232]$_DFF_P_/SI; 1 of 12335 endpoints miss, by 0.000192 ns in all
        fail hold/shift/FF: -0.000192 ns (at least 0), tiles[7].u_wgt_mem.rdata[17]$_DFF_P_/QN to column_pre_data[232]$_DFF_P_/SI; 1 of 12336 endpoints miss, by 0.000192 ns in all
    PASS  lvs          7 of 7 items passed, 890 s
    PASS  clocks       16 of 16 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  routing      6 of 6 items passed, 1716 s

    OPEN  drc          3 of 4 items passed, 2780 s
        fail rule/M4.S.2: 562 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    SIGNOFF FAIL mvu_top (not signed off): 27 passed; failed: slack; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

``make check-sram-markers`` on this run: all 562 markers inside the abstract of 17 SRAMs; ``make check-sram-power`` passed.
``make port-clock`` on it: offsets pass; insertion 669.5 ps mean and 721.5 ps latest at SS.
``make flat-timing``: ``FLAT_TIMING PASS`` at SS in ``func`` and in ``shift``; at FF in ``func`` and in ``shift`` it fails on the same path (hold -0.2 ps; in ``func`` setup +214.0 ps), no endpoint unconstrained or untimed.

The one miss by 0.2 ps is what a last ECO's own route moves: the margin of 3 ps was not enough for the 3.1 ps that the route of 12 nets moved a path beside them. The stage's margin is a setting (``TOP_LAST_ECO_HOLD_MARGIN``); a next round on this database with a wider margin, and an ECO that times the touched nets' neighbours after their route, were not run in this session.
