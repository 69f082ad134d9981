tile_09: the tile rebuilt from a clean checkout, signed off again
==================================================================

This run is ``make tile-views tile-route`` with ``THREADS=12`` from an empty ``build/`` on a new machine, at commit ``fbcfa3e`` with the limits of commit ``9b3182e``, which add the frozen outline as a goal on ``die_area_um2`` (5,022.1 um2).
The whole flow took 21 minutes, of which the detailed route took 15 (933 s, 0 violations).

The rebuild gives the figures of tile_08 again, to the cell and the picosecond: 26,131 placed cells, 112,822 um of wire, setup +141.4 ps at SS, hold +3.9 ps at FF, the accumulate loop +169.2 ps.
``signoff run signoff/mvu_tile.toml -j 4 --record --out build/signoff_tile`` took 14 minutes and ended::

    SIGNOFF PASS mvu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The check ``goals`` now has the outline to judge (5,022.05 um2 against at most 5,022.1 um2) and passes.
The recorded figures equal tile_08's, so ``runs/signoff.csv`` did not change.
