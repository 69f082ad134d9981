Release 1.0: ``make signoff`` and ``make handoff`` on a clean checkout of ``2888f0c`` (tile_12, top_16)
=======================================================================================================

This run is ``git clone`` of the repository at commit ``2888f0c`` into an empty folder under ``/var/cache``, then ``make THREADS=10 CHECK_THREADS=4 signoff`` with a plain ``build/`` folder inside the clone, and ``make HANDOFF_THREADS=3 HANDOFF_TOP_RUN=top_16 HANDOFF_TILE_RUN=tile_12 handoff`` on the same build.
The clock insertion experiments of top_15 ran beside it on 4 threads each, in folders of their own.

Builds
------

The tile took 39 minutes from synthesis to its GDS and views, and the top 2 hours and 35 minutes from synthesis to its GDS.
Both came out as the runs that they repeat:

- tile_12: the tile's SS, FF and TT Liberty views are byte for byte tile_10's, and its final report gives tile_10's figures (26,131 cells, setup +141.4 ps at SS).
- top_16: the global route's report, the route's extraction before the ECO and the ECO's are top_14's figure for figure; the final DEF and netlist are byte for byte top_14's, and the final SPEF differs only in its date line.

So every figure that runs/top_14.rst and runs/tile_10.rst give for the layout, and the known-risk analyses of ``make top-analyses`` on top_14, hold for this release's databases.

Summary of ``make signoff``
---------------------------

The whole target took 4 hours and 26 minutes (01:38 to 06:05 UTC): the tile build 39 minutes, the top build 2 hours and 35 minutes, the two sign-off runs 36 minutes and the own checks 36 minutes, of which flat timing took 18.
Its summary::

    make signoff: results in build/signoff_results
      build-tile         PASS
      build-top          PASS
      signoff-tile       PASS
      signoff-top        OPEN
      floorplan          PASS
      top-floorplan      PASS
      scan-shift-tile    PASS
      scan-shift-top     PASS
      four-state         PASS
      vt-mix-tile        PASS
      vt-mix-top         PASS
      file-distance      PASS
      flat-timing        PASS
      port-clock         PASS
      sram-power         PASS
      sram-markers       PASS
    SIGNOFF PASS mvu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mvu_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The target exits with an error, as it should while the top is not signed off: only SIGNOFF PASS passes a level.
The own checks' verdict lines:

- ``check-floorplan``: 10 passed, 0 failed; ``check-top-floorplan``: 24 passed, 0 failed.
- ``check-scan-shift-tile``: ``SCAN_SHIFT PASS: 8 chains, 658 cycles at 10 ns, 53 clock gates held closed``; ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 812 cycles at 10 ns, 881 clock gates held closed``.
- ``check-four-state``: ``XCHECK PASS: control outputs known for 2000 cycles after reset, 64 result beats exact``.
- ``check-vt-mix-tile``: SLVT 0.28% of 26,131 cells; ``check-vt-mix-top``: 0.27% of 25,341, against 35%.
- ``check-file-distance``: worst entry to adder 13.7 um against 20 um.
- ``flat-timing``: ``FLAT_TIMING PASS`` at SS and FF in ``func`` and ``shift``, 0 untimed registers; setup +17.2 ps (SS, func), hold +1.3 ps (FF, inside tile 4), the accumulate loop +169.2 ps in each of the 16 tiles.
- ``port-clock``: ``PORT_CLOCK PASS: 847 port registers within 58.8 ps of the mean``; insertion 669.0 ps mean and 723.0 ps latest against 400 ps, which is reported and pending.
- ``check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``.
- ``check-sram-markers``: ``M4.S.2: 562 markers, 562 inside the fakeram_256x64 abstract of 17 instances``, PASS.

Sign-off of each level
----------------------

``signoff run`` (signoff 1.6d) on the tile passed 27 checks: setup +141.4 ps at SS, hold +3.9 ps at FF in both modes, IR drop 0.285%, 7.15 mW at TT, 0 drc markers beyond a stock block's.
A second run of the tile with ``--release`` (``signoff run signoff/mvu_tile.toml --release -j 3``), beside the own checks, gave ``SIGNOFF PASS mvu_tile: 27 passed`` too.

On the top, 28 checks passed and drc stayed open on its tool row, as in top_14: setup +17.2 ps at SS, hold +7.7 ps at FF in ``func`` and +4.3 ps in ``shift``, IR drop 0.71%, 181.3 mW at TT, 25,341 cells, 0 router violations, and the same 562 M4.S.2 markers in the deck's 279 windows, every one inside the SRAM abstract.
The ``record`` check found every main figure within 2% of runs/signoff.csv, which holds top_14's and tile_10's.
``--release`` fails any open item, so it was not run on the top.

Hand-off
--------

``make handoff`` wrote 31 files with their manifest and read them back: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
Every view but the GDS and the SPEF, whose headers carry the date, is byte for byte the one that ``make handoff`` wrote from top_14 and tile_10; the manifest differs in the databases' paths and the runs that it names (tile_12, top_16).
The read-back's figures are therefore top_14's (integration notes, section Read-back): through the top's own Liberty, input hold reads 21.5 to 50.0 ps better than on the routed top at SS and 13.6 to 30.8 ps at FF, and output setup up to 69.1 ps worse at SS; the tile's Liberty agrees with its routed netlist within 3.2 ps at the inputs and 18.0 ps at the outputs.
