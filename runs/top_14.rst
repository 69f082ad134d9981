top_14: the top rebuilt from an empty build folder, closed by its two ECO stages
==============================================================================

This run is ``make THREADS=12 top`` from an empty ``build/`` on a new machine, after tile_10, at commit ``25e7003``.
That commit merges the two ECO stages' session setup into ``flow/top_eco_session.tcl`` and sets their hold margins to 15 ps (``TOP_ECO_HOLD_MARGIN``) and 10 ps (``TOP_LAST_ECO_HOLD_MARGIN``), from top_13's measured moves of 13.3 and 3.1 ps.
The top took 2 hours and 15 minutes from the floorplan to the GDS with nothing else on the machine: 21 minutes to the global route, 40 for the detailed route, 41 for the ECO, 26 for the last ECO and 4 for the final stage.

Stages
------

The global route has the cell count and area of top_11d's (23,094 cells, 3,472.9 um2), and the route gives top_12's figures again (0 violations after 11 passes; setup +22.1 ps at SS and hold -49.8 ps at FF on its extraction).

.. list-table:: mode func, OpenROAD's reports, SS unless noted
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - hold TNS (ps)
     - cells
   * - global route, after repair
     - +6.4
     - +13.6 / -3.8
     - -79.1
     - 23,094
   * - route's extraction, before the ECO
     - +22.1
     - -10.9 / -49.8
     - -9,986.4
     - 23,094
   * - ECO's session, before legalization
     - +24.1
     - +29.5 / +15.0
     - 0.0
     - 25,304
   * - ECO's extraction, routed from the guides
     - +18.0
     - +31.6 / -3.2
     - -3.2
     - 25,304
   * - last ECO's extraction
     - +17.2
     - +30.0 / +7.7
     - 0.0
     - 25,341
   * - final (fill, extraction)
     - +17.2
     - +30.0 / +7.7
     - 0.0
     - 25,341

The ECO found 2,002 endpoints under its 15 ps margin, added 2,165 hold cells (``RSZ-0032`` counts 1,191 insertions) and 40 slew buffers, touched 4,363 nets, and routed from the guides to 0 violations in 11 passes (39 minutes).
The reroute stage found no violation and passed the database through.
The last ECO found 37 endpoints under its 10 ps margin, added 37 hold cells, touched 73 nets and routed them in the router's ECO mode, every other wire kept: 383, 254, 252 and 0 violations in 24 minutes.

The wider ECO margin bought nothing at the worst endpoint
---------------------------------------------------------

top_13's ECO, with a 10 ps margin, read +10.0 ps at FF in its session and -3.3 ps on the route's extraction, with 304 hold insertions.
This one, with 15 ps, read +15.0 ps and -3.2 ps, with 1,191, so about 1,000 more cells for the same result.
The worst endpoint is again tile 7's read data into its tile, ``tiles[7].u_wgt_mem.rdata[22]`` through one ``HB4xp67``.
Its clock arrivals barely moved in the route from the guides (the tile's clock pin 380.0 ps before and 380.9 ps after at FF), so the loss lies on the data side.
The loss grew with the buffering, at least 13.3 ps at 10 ps of margin and at least 18.2 ps at 15 (the session's worst slack less the routed one), which first pointed at the placement estimate of the hold cells' own nets, the parasitics that the ECO reads for them until they are routed.
A scratch session then compared that estimate with the route's extraction on this run's ECO database, for all 4,259 nets on the ECO's new hold cells (``report_net`` after ``estimate_parasitics -placement``, then after ``read_spef`` of ``6_1_eco_1.spef``; the scratch scripts were not kept). Summed from its output::

    nets 4259, wire capacitance estimated 4002.6 fF, extracted 3875.5 fF (0.968 of the estimate)
    extracted over estimated, per net: median 0.954, quartiles 0.823 and 1.089
    lighter routed 2526, heavier 1729

Over all these nets the estimate is close, but not on the worst path.
A second scratch session timed that path, ``tiles[7].u_wgt_mem.rdata[22]`` into tile 7 at FF, on the same database with every net on the placement estimate and then on the extraction::

    net, total capacitance at FF (fF)        estimate  extraction
    rdata[22] QN to hold16924/A                  5.18        3.35
    hold16924/Y to _10044_/A                     4.25        2.37
    _10044_/Y to tiles[7].u_tile/wt_data[22]     4.12        3.79
    data arrival (ps)                          506.16      492.81

On the estimate the data arrives 13.4 ps later, most of it on the two short nets beside the read register and its hold cell, whose estimate is 1.8 to 1.9 fF heavier than their routed wire.
In the ECO's session these nets, which the repair had split, were on that estimate, while the clock nets kept the route's extraction, so the session read the path about 13 ps safer than the route gave it.
This accounts for most of the 18.2 ps loss; the rest was not traced.
The more hold cells a margin asks for, the more such short nets the session overrates, which fits the loss growing with the margin.
Scaling the estimate for short nets, or a margin set from this figure, was not tried.

The last ECO then repairs the few endpoints that remain, and its route moved nothing past its margin.
The ECO margin stays at 15 ps in the flow so that the committed files rebuild this database; lowering it again would save about 1,000 cells.

Sign-off
--------

``signoff run signoff/mvu_top.toml -j 10 --record --out build/signoff_top`` on the final database and GDS, with the own checks running beside it.
It took 23 minutes (signoff 1.6d) and ended::

    PASS  electrical   13 of 13 items passed, 312 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  clocks       16 of 16 items passed, 591 s
    PASS  routing      6 of 6 items passed, 910 s
    OPEN  drc          3 of 4 items passed, 1354 s
        fail rule/M4.S.2: 562 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
        note: the deck ran on 279 of the die's 1392 windows; --seed draws others
    SIGNOFF OPEN mvu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

This is the first top run in which every check but drc passes.

- **slack** passes in both modes at SS, TT and FF: setup +17.2 ps at SS (``u_weight_ingress.stage_index_q[1]`` into the address of tile 0's SRAM), hold +7.7 ps at FF in ``func`` (``tiles[7].u_wgt_mem.rdata[51]`` into its tile) and +4.3 ps at FF in ``shift`` (``rst_n`` into the reset synchronizer).
- **electrical**, **clocks**, **lvs**, **routing** and the rest pass. **ir** reads 0.66% on VDD and 0.71% on VSS, against 1.5%, and **power** 181.3 mW at TT on the workload.
- **drc** stays open on its tool row, with the same 562 M4.S.2 markers in 279 windows as top_13 and no other rule beyond a stock block's. ``make check-sram-markers`` on this run's whole ``violations.txt``: ``M4.S.2: 562 markers, 562 inside the fakeram_256x64 abstract of 17 instances`` and ``PASS check-sram-markers``.
- ``make check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``.

The run wrote its figures to ``runs/signoff.csv`` (``--record``): setup 0.017227 ns, hold 0.00427 ns, cell area 3,708.45 um2, 602,236 um of wire.

Own checks on the same databases
--------------------------------

- ``make port-clock``: ``PORT_CLOCK PASS: 847 port registers within 58.8 ps of the mean (offset only)``; insertion at the port registers 669.0 ps mean and 723.0 ps latest at SS, against the 400 ps budget (R11, pending).
- ``make check-vt-mix-top``: ``VT_MIX PASS: SLVT 0.27% of 25341 cells, limit 35.00%``.
- ``make check-top-floorplan``: 24 of 24 items pass (channels 4.320 um and empty, utilization 11.8% of the rows, pin sides).
- ``make check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 812 cycles at 10 ns, 881 clock gates held closed, scan_en held 6 periods, seed 1``.

- ``make flat-timing`` (each tile's own netlist and SPEF joined at its pins), every endpoint timed in every session::

    session    setup WNS (ps)  hold WNS (ps)  unconstrained  untimed registers
    SS func         +17.2          +18.7            0               0
    SS shift       +118.4          +18.7            0               0
    FF func        +271.1           +1.3            0               0
    FF shift       +474.0           +1.3            0               0
    FLAT_TIMING PASS at SS in func, SS in shift, FF in func and FF in shift
    ACCUMULATE_LOOP PASS at SS in func: +169.2 ps in each of the 16 tiles

  The worst hold at FF lies inside tile 4 (``lanes[3].lane/w_significand[6]`` into the scan input of ``t1_wt_data[60]``), where the tile alone reads +3.9 ps; sign-off, which times the tiles through their views, reads +7.7 ps at the top in ``func``.

Hand-off
--------

``make handoff HANDOFF_TOP_RUN=top_14 HANDOFF_TILE_RUN=tile_10`` wrote both levels' views from these databases (31 files in the manifest) and read each back in fresh sessions: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
The hand-off SDC gives the flow's worst slacks exactly in both modes at both corners, and the tile's LEF and Liberty are identical to the views that the top was built with.
The top's own Liberty, from ``write_timing_model``, against the routed top at its ports, model minus routed (ps)::

    corner  check         ports  from                    to
    SS      input setup    535   +25.5 (ring_in)         +803.6 (rst_n)
    SS      input hold     534   +21.5 (ring_in)         +50.0 (wgt_data[27])
    SS      output setup   299   -69.1 (scan_out[64])    -0.4 (ring_out)
    SS      output hold    299   -11.5 (scan_out[64])    +370.5 (ring_out)
    FF      input setup    535   +17.2 (ring_in)         +520.7 (rst_n)
    FF      input hold     534   +13.6 (ring_in)         +30.8 (scan_in[21])
    FF      output setup   299   -40.4 (res_data[91])    +0.6 (ring_out)
    FF      output hold    299   -8.7 (scan_out[64])     +267.6 (ring_out)

The model reads input hold 13.6 to 50.0 ps better than the routed top, because ``write_timing_model`` takes every arc from the late analysis, so a chip must time hold at the macro's inputs on the netlist, SPEF and SDC, or keep that margin.
``rst_n`` stands apart because the model cannot carry the reset's bound of one core period, which ignores clock latency; why ``ring_out``'s hold reads 267.6 to 370.5 ps better through the model was not traced.

Known risks
-----------

``make top-analyses`` on the same databases, flat with each tile's netlist and SPEF::

    ACCUMULATE_LOOP flat SS, a path group a tile: worst +169.2 ps in tiles[0], best +169.2 ps, 0 of 16 tiles below 0; worst path lanes[0].lane/l2_exp[4] to lanes[0].lane/l3_significand[17] (L2 clk-q 88 > normalize 15/839 > L3)
    REGION routed tile: file read ports at 66% density in lane 1, the densest (their densest bin 91%; tile 64%, its densest bin 92%); global-route usage at the read ports up to 95%, 0 gcells over capacity (tile worst 95%, 0 over); entry to adder 13.7 um, limit 20.0 um met
    INTERFACE flat: read data setup +599.9 ps (tile 14), hold +7.8 ps (tile 7); SRAM to read register setup +715.0 (tile 8), hold +140.8 (tile 10); broadcast setup +193.4 ps (tile 7), hold +94.4 ps (tile 2), skew -202.0 to -123.8 ps at SS and -67.6 to +90.8 ps at FF from 21 broadcast registers; 0 of 64 tile figures (read and broadcast, setup and hold) below 0
    POWER flat TT, activity 0.1 duty 0.5: 186.607 mW, of it tiles 129.632 mW (8.102 mW a tile), SRAMs 41.197 mW (51.397 mW with sign-off's 0.6 mW each), clock tree 6.960 mW, top logic 8.818 mW

The read data of tile 7 into its tile is still the top's tightest hold, at +7.8 ps flat.

What was not run
----------------

- ``make signoff`` from a clean checkout: the stages ran as separate make targets on one build folder, the tile's at commit ``51c3dbd`` and the top's from ``25e7003`` on, whose later commits before the sign-off changed only check, hand-off and record files.
- A trace of the rest of the 18.2 ps loss on tile 7's read data, and a correction of the ECO's estimate for short nets (C13).
- A third attempt at the 400 ps insertion budget (R11).
