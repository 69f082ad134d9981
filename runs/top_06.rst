top_06: tile clock branches tapped from the register tree
=========================================================

This run tried a new tile clock structure on the placement of run top_03, in a scratch folder, with ``THREADS=4`` for the tree and 6 for the global route.
It stopped after the tile branches and the global route, with no port register moves and no repair, because only the clock was under test.

Cause
-----

In top_05 the tile tree was a trunk of its own from the ``clk`` pin, and on global-route parasitics its pins arrived 47 to 144 ps after their target.
Its wires were far slower than the placement estimate, and since the tiles shared none of their clock path with the registers they talk to, every error of the estimate and all of the on-chip variation fell on the top-to-tile paths.

Fix
---

``flow/top_tile_clock.tcl`` now gives each tile its own branch off the register tree.
The target of a tile clock pin is the mean arrival of the top registers on the tile's data paths (found with ``get_fanin`` and ``get_fanout``) less the tile's insertion delay.
The branch starts at the latest ungated node of the register tree from which a ``BUFx16f`` chain can still meet that target, and ``BUFx2`` delay buffers take up the rest.
The ``clk`` port itself is a node too, because the east column is too far from every early node of the register tree.
The global route stage then measures every tile pin on the routed parasitics and adds or removes delay buffers, in up to three passes with an incremental route each.

Results
-------

At the tree stage (placement estimate), 14 tiles tap the register tree 21 to 206 um away, and the two east tiles tap the ``clk`` port 555 um away::

    tile clock lead: tiles[3].u_tile arrival 354.8 ps, target 361.5 ps, tap 279.6 ps 21 um away
    tile clock lead: tiles[7].u_tile arrival 346.2 ps, target 363.8 ps, tap 0.0 ps 556 um away
    tile clock lead: tiles[15].u_tile arrival 363.5 ps, target 368.5 ps, tap 0.0 ps 555 um away

On the global route the registers moved about 80 ps later and so did the tiles, and the delay buffers brought 15 of the 16 pins within 10 ps of their target:

.. list-table::
   :header-rows: 1

   * - tile pins against target, SS
     - top_05 (own trunk)
     - top_06 (branches off the register tree)
   * - at global route, before balancing
     - 47 to 144 ps late
     - 48 ps early to 39 ps late
   * - after balancing at global route
     - (not done)
     - 8 ps early to 10 ps late, and ``tiles[15]`` 39 ps late

``tiles[15]`` kept its long branch from the ``clk`` port and came out 44 ps later against its registers than the estimate, with no delay buffer to take away.
The branches near their tap came out 14 to 32 ps earlier against the registers than estimated.
So the tree stage now aims a branch early by 8 ps for every 100 um of its length (``TOP_TILE_CLOCK_EARLY``), which gives the long branches room and costs the short ones one or two delay buffers at global route.

Not checked here: port register moves, repair, detailed routing, and flat timing.
The register tree alone spread over 131 ps in this run, because the port register moves that the real stage makes were left out.
