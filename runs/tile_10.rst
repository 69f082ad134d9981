tile_10: the tile rebuilt on a new machine, signed off again
============================================================

This run is ``make THREADS=14 tile-route`` and ``make THREADS=14 tile-views`` from an empty ``build/`` on a new machine, at commit ``51c3dbd``.
The flow took 34 minutes to the GDS, of which the detailed route took 15 (899 s, 0 violations), and the three views about 14 minutes more.

The rebuild gives the figures of tile_08 and tile_09 again: 26,131 placed cells, setup +141.4 ps at SS, hold +3.9 ps at FF (+8.5 ps in the flow's own final report), the accumulate loop +169.2 ps.
The views time the tile at 184.8 ps of clock latency at SS and 111.4 ps at FF, hold +16.3 ps at SS and +3.3 ps at FF.

``signoff run signoff/mvu_tile.toml -j 4 --record --out build/signoff_tile`` ran beside the top's first stages and ended::

    SIGNOFF PASS mvu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures equal tile_08's, so ``runs/signoff.csv`` did not change.

The own checks on this tile, each a make target::

    SCAN_SHIFT PASS: 8 chains, 658 cycles at 10 ns, 53 clock gates held closed, scan_en held 6 periods, seed 1
    VT_MIX PASS: SLVT 0.28% of 26131 cells, limit 35.00%
    worst_centre_um 13.7 limit 20.0 met
    XCHECK PASS: control outputs known for 2000 cycles after reset, 64 result beats exact

``make handoff-tile`` wrote the tile's views from this database, and ``make handoff-check`` with ``HANDOFF_LEVELS=mvu_tile`` read them back (``HANDOFF_CHECK PASS: mvu_tile``).
