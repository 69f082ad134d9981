top_12: the committed flow from the tree stage on, routed, and the SRAM abstract in the deck
=============================================================================================

This run is ``make -j2 THREADS=12 top`` at commit ``39e635d`` on the machine of top_11, whose build folder still held top_11d's databases.
The tile stages and top stages whose scripts had changed in the shared-script commit (``fe9c809``) ran again.
In the tile, global placement, the tree, the global route and the finish gave byte-identical databases and the same three views, so the tile's detailed route was not run again.
In the top, placement to global route ran again and reproduced top_11c's tree report and top_11d's global route report to the last digit (setup -9.2 ps, hold -3.8 ps at FF, clock spread 136.3 ps at SS, 23,094 cells).
The tile's GDS carries a new date in its header, so ``signoff run signoff/mvu_tile.toml -j 3 --record`` ran again and ended ``SIGNOFF PASS mvu_tile: 27 passed``, with the same figures.

Detailed route and ECO
----------------------

The detailed route ended with 0 violations in about 94 minutes.
On its extraction the top reads setup +22.1 ps at SS and hold -10.9 ps at SS and -49.8 ps at FF (TNS -9,986 ps), with a clock spread of 146.9 ps at SS and a port register offset of 41.0 ps.
The worst hold paths still run from the SRAM read registers of tiles 6 and 7 into their tiles (``tiles[7].u_wgt_mem.rdata[61]`` into ``tiles[7].u_tile``, -49.8 ps at FF), so delaying the read gates at the balance stage did not hold up through the route for those two columns.

The ECO round resized 8 cells and added 39 slew buffers and 323 hold buffers (1,038 hold endpoints), and took the wires off 1,333 of the 2,679 nets it touched.
Its router stopped on DRT-1231 at ``u_weight_ingress.stage_data_q[43]$_DFF_P_/SE``, started again, and then held at 484 violations until the iteration limit, about two hours for the round.
On the ECO's own extraction, with those violations in it, setup reads -134.8 ps at SS (``rst_n`` into ``u_core_reset_sync``) and hold +28.0 ps at SS and -3.7 ps at FF.
The reroute stage then removed every signal wire and started the route again from the guides (9,064 violations after its first pass).
It had not finished when this record was written, so top_12 has no final database, GDS, sign-off run, flat timing or own checks yet.

.. list-table:: mode func, SS unless noted
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - hold TNS (ps)
     - cells
   * - global route, after repair (5_grt)
     - -9.2
     - +13.1 / -3.8
     - -43.3
     - 23,094
   * - route's extraction, before the ECO
     - +22.1
     - -10.9 / -49.8
     - -9,986.4
     - 23,094
   * - ECO's extraction (484 router violations open)
     - -134.8
     - +28.0 / -3.7
     - -9.3
     - 24,440

An ECO route that holds every untouched net as special wiring, so that the router's first two passes have only the touched nets to route, was tried on a copy of the routed tile with 40 hold buffers (3 threads).
It reached 0 violations in its fifth pass, and OpenROAD then crashed writing pin access points back to the database (``drt::io::Writer::updateDbAccessPoints``), so it is not in the flow.
The same route started from the ECO's DEF in a scratch session did not crash, but was no faster (runs/top_13.rst).
The reroute stage did not finish: the session ended while it ran, and top_13 took the route's database on with a new ECO.

The SRAM abstract in the deck
-----------------------------

top_10's sign-off failed drc only on 544 M4.S.2 markers, each between a signal pin and a supply bar of the kit's ``fakeram_256x64`` abstract (design review C9).
To learn whether the stream put them there, top_11's routed database was streamed with the SRAM as an empty cell and given to ``signoff run --only drc,lvs`` through a scratch configuration.
lvs took the SRAM as a black box with its LEF pins, and passed on opens, shorts and ports (``wells`` failed, as the database has no fill yet).
The deck windows of that run still held the SRAM's pins and bars, drawn from its LEF by the sign-off run, and gave 644 M4.S.2 markers in the 260 windows that had run when it was stopped::

    40/0 mvu_top (177.04,135.888;193.664,135.984)     VDD bar of tiles[2].u_wgt_mem.u_ram
    40/0 mvu_top (193.688,135.888;193.712,135.912)    its pin addr_in[0]
    40/0 mvu_top (193.7,135.888;193.845,135.912)      our wire on that pin

The markers therefore come from the sign-off run's drawing of a kit black box, and no stream of ours can remove them.
The drc row of ``signoff/pending`` is now a tool row, and ``make check-sram-markers`` stands in for it.
It passes only when every marker of every failing deck rule is an edge of one of an SRAM's M4 shapes with another shape of the same SRAM across the gap.
On the 644 markers of the stopped run it matched every one, and ``tests/sram_markers_test.py`` shows it failing on a marker outside the macro and on a failing drc item that is not a rule.

What failed or went unchecked: the ECO's route did not converge, the reroute had not finished, and nothing after it ran; the stream test's drc run was stopped after 260 of its windows.
