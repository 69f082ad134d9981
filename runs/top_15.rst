top_15: the ``clk`` insertion at the port registers, third attempt (faster clock cells in both levels' trees)
=============================================================================================================

The specification budgets 400 ps of ``clk`` insertion at the top's port registers at SS (design review R11).
The first attempt (the pin on the west edge, the configuration that is signed off) gives 669.0 ps routed in top_14, and the second (the pin at the middle of the north edge) gave 532.0 ps at global route in top_10's flow.
This third attempt is of another kind: it keeps the floorplan and the trees' structure and makes the clock cells faster, with SLVT clock buffers in the tile's tree (a lower insertion inside the tile) and in the top's register tree and tile branches.
Each variant was judged at the tree, after the tile clock balance on global-route wires, and at global route, as the closure plan asks.

What was run
------------

Every run starts from commit ``2888f0c`` and changes only make variables, so each one is reproduced by its command; none of the variants is in the signed-off configuration.
They ran on 4 threads each, beside a whole ``make signoff`` on 10 threads.

- tile_11, the tile with an SLVT clock tree: ``make THREADS=4 CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_SL CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL' tile-views`` in a clone whose ``build/mvu_tile`` held tile_10's stages, so that the tree stage and every later one ran again.
- The SLVT top tree sets ``TOP_CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_SL``, ``TOP_CTS_BUFFERS`` to the SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, and ``TOP_CTS_TILE_BUFFER=BUFx16f_ASAP7_75t_SL``; the north pin sets ``TOP_CLK_EDGE=north``; the SLVT tile sets ``TILE_LEF``, ``TILE_LIB_SS`` and ``TILE_LIB_FF`` to tile_11's views.
- top_15a (west pin, SLVT top) ran the stages ``top_cts``, ``top_balance`` and ``top_grt`` from top_14's placement. top_15b (west, SLVT top and tile), top_15c (north, LVT, the second attempt again in the flow of commit ``2888f0c``), top_15d (north, SLVT top) and top_15e (north, SLVT top and tile) ran every stage from ``top_pins`` to ``top_grt`` from top_14's floorplan.

The stages were called one after the other in a separate top folder (``TOP_DIR``), in make's own stage recipe (``top_stage``), for example::

    make THREADS=4 TOP_DIR=DIR TOP_CLK_EDGE=north TOP_CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_SL ... \
        --eval 'adhoc: ; $(call top_stage,top_pins,2_2_pins)
                $(call top_stage,top_pdn,2_3_pdn)
                ...
                $(call top_stage,top_grt,5_grt,TOP_TEST_FREE=1)' adhoc

Tile
----

At the tree stage (``6_cts`` report, SS), the SLVT tree takes the tile's clock latency from 213.7 to 187.7 ps, with the same spread (32.3 and 28.9 ps) and 1.7% SLVT cells in place of 0.3%.
A larger sink clustering, tried on the tree stage alone with a scratch copy of ``flow/tile_cts.tcl`` that adds ``-sink_clustering_size 40 -sink_clustering_max_diameter 40`` (not committed), gave the same 187.7 ps.
On tile_10 the path to the latest flop has seven stages of about 30 ps each at SS: the port, three buffers of the top-level tree, the clock gate and two buffers below it.
Routed (tile_11, 0 router violations, 26,082 cells), the SLVT tree gives the tile's SS view a ``max_clock_tree_path`` of 184.2 ps and a ``min_clock_tree_path`` of 146.5 ps, against tile_10's 210.6 and 167.8 ps, with setup +135.6 ps at SS and hold +6.7 ps at FF in OpenROAD's final report (tile_10: +141.4 and +8.5 ps).
The tile was not put through ``signoff run``.

Top
---

Port register mean arrival at SS, from the func reports of each stage (``port_register_latency_ss_ps``), with the other figures of the same reports.
The run names are those of the run table (runs/runs.csv); the runs with the SLVT tile read its views (tile_11).

.. list-table::
   :header-rows: 1

   * - figure
     - west, LVT (top_14)
     - west, SLVT top (top_15a)
     - west, SLVT top and tile (top_15b)
     - north, LVT (top_15c)
     - north, SLVT top (top_15d)
     - north, SLVT top and tile (top_15e)
   * - port register mean at the tree
     - 635.6 ps
     - 582.3 ps
     - 589.3 ps
     - 488.9 ps
     - 524.3 ps
     - 493.3 ps
   * - after the balance on global-route wires
     - 689.0 ps
     - 645.7 ps
     - 709.6 ps
     - 542.8 ps
     - 597.5 ps
     - 555.3 ps
   * - at global route
     - 728.7 ps
     - 706.1 ps
     - 683.5 ps
     - 539.2 ps
     - 593.7 ps
     - 554.4 ps
   * - tile clock pins at global route
     - 461.3 to 547.5 ps
     - 391.7 to 492.6 ps
     - 473.3 to 535.5 ps
     - 313.9 to 350.0 ps
     - 341.6 to 384.5 ps
     - 324.3 to 393.6 ps
   * - register tree delayed for the tiles at the tree
     - 3 times
     - 3 times
     - 4 times
     - never
     - 4 times
     - 3 times
   * - global route: setup WNS at SS, hold WNS at FF
     - -9.2 ps, -3.8 ps
     - -37.9 ps, -19.2 ps
     - -38.6 ps, -1.6 ps
     - +5.2 ps, -1.4 ps
     - +2.8 ps, +8.0 ps
     - -25.8 ps, -4.9 ps
   * - cells at global route
     - 23,094
     - 23,327
     - 23,090
     - 23,026
     - 22,335
     - 22,409

top_14 was routed, and its insertion fell from 728.7 ps at global route to 669.0 ps routed, because the main tree's nets come out lighter routed than the global route's estimate (design review C12).

Why it misses
-------------

Sign-off's clocks check holds every register on a port path within 5% of the period (58.8 ps) of the mean arrival over the top's own registers (the SRAMs and tiles left out), and the port budgets count from that mean (``signoff help timing``), so the port registers cannot sit on an early branch of their own.
The top's registers exchange data with the tiles, so the tree balances them to the tiles' flops: each tile clock pin leads the registers on its data paths by the tile's insertion.
The insertion at the port registers is therefore at least the latency of the farthest tile's branch plus the tile's own insertion, and no lower than the register tree's own latency to the farthest port register.

- West pin: the branches to the farthest tiles (columns 7, 555 and 556 um) start at the port itself and reach the tile pin at 348.2 ps with LVT ``BUFx16f`` repeaters every 60 um, and at 290.3 ps with SLVT ones (0.52 ps/um). With the tile's 210.6 ps on top, the register tree had to be delayed three times in both, and the SLVT top gains only 22.6 ps at global route.
- North pin: the farthest branches are 285 um, but the pin's wire runs 86 um down a channel in which no cell may stand, and the branches reach the tile pins at 228 to 244 ps in LVT and in SLVT alike. With LVT, the register tree's own latency binds (488.9 ps at the tree, never delayed): the port registers stand by their pins on the west and east edges, at least 267 um from the node (302.75, 145.15 um) in x alone. With the SLVT top the register tree is faster, the far tiles' branches bind instead, and the tree stage's coarse delays ahead of the register tree (four rounds) leave it later than with LVT.
- The SLVT tile lowers the tile's own insertion by 26.4 ps. With the west pin and the SLVT top it brings the port registers to 683.5 ps at global route, 45.2 ps under top_14's 728.7 ps; with the north pin and the SLVT top to 554.4 ps, still 15.2 ps over the north pin with LVT cells, because the register tree was again delayed in coarse steps (three rounds) for the farthest tiles.

The best figure of the three attempts stays the second's: the pin at the middle of the north edge, 488.9 ps at the tree and 539.2 ps at global route in the flow of commit ``2888f0c`` (532.0 ps in top_10's), against 400 ps.
Under sign-off's rule for the port registers, the limit is the distance from the ``clk`` pin to the farthest tile and to the port registers on the far edges, 285 to 556 um at 0.5 to 0.8 ps/um at SS, plus the tile's own insertion of about 190 to 210 ps.
No variant was taken to detailed routing, because each misses the budget by more than the 60 ps that top_14 gained from global route to route.
