Release 1.1: ``make signoff`` and ``make handoff`` on a clean checkout (tile_14, top_21)
========================================================================================

This run is ``git clone`` of the repository at commit ``04d2d54`` into an empty folder under ``/var/cache``, at 03:19 UTC, then ``make THREADS=10 CHECK_THREADS=3 signoff`` with a plain ``build/`` folder inside the clone.
While its tile was being built, the clone was moved forward with ``git pull`` to the later commits of the same day, each before any stage that reads what it changed:

- ``0757b60`` changes ``flow/top_eco_swap.tcl`` (the swap stage reads the extraction before the SDC), pulled at 03:26, while the tile was being placed and two and a half hours before the swap stage;
- every later commit up to ``84545bb`` changes only records, documents, ``runs/signoff.csv`` and the pending list, which no build stage reads; sign-off reads the last two, and they were pulled before its sign-off steps began.

No build stage had begun on a file that a later commit changed, and make's stamps hash the content of every input, so the build is the one that a clean checkout of ``84545bb`` makes.
``make HANDOFF_THREADS=3 HANDOFF_TOP_RUN=top_21 HANDOFF_TILE_RUN=tile_14 handoff`` ran on the same build once the top was built, beside the sign-off steps (the hand-off has no prerequisite and reads only the final databases).
Beside it ran top_20's sign-off (4 cores), its own checks and ``make top-analyses`` (up to 4 threads), in the main build folder, until 04:45 UTC.

Builds
------

The tile took 46 minutes from synthesis to its GDS and views (03:19 to 04:05 UTC), and the top 2 hours and 32 minutes from synthesis to its GDS (04:05 to 06:37).
Both came out as the runs that they repeat:

- tile_14: its final DEF and netlist are byte for byte tile_13's, and its LEF and its SS, FF and TT Liberty views are too.
- top_21: its placement and tree databases are byte for byte top_19's, and all 134 stage reports from the floorplan to the final (global route, the ECO, the last ECO, the swap stage's list and the final reports of both modes) are byte for byte those of top_19's chain and top_20's swap stage and final; its final DEF and netlist are byte for byte top_20's, and its SPEFs differ in their date line. The swap stage made the same three swaps; runs/top_routed.png came out unchanged.

So every figure that runs/top_19.rst and runs/top_20.rst give for the layout, and the known-risk analyses of ``make top-analyses`` on top_20, hold for this release's databases.

Summary of ``make signoff``
---------------------------

The whole target took 4 hours and 9 minutes (03:19 to 07:28 UTC): the builds 3 hours and 18 minutes, the two sign-off runs 24 minutes (tile 7, top 17), the own checks 27 minutes, of which flat timing took 14.
Its summary::

    make signoff: results in build/signoff_results
      build-tile         PASS
      build-top          PASS
      signoff-tile       PASS
      signoff-top        OPEN
      floorplan          PASS
      top-floorplan      PASS
      hold-cells         FAIL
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

The target exits with an error, as it should while the top is not signed off and a check fails.
The own checks' verdict lines:

- ``check-floorplan``: 10 passed, 0 failed; ``check-top-floorplan``: 25 passed, 0 failed.
- ``check-hold-cells``: ``HOLD_CELLS FAIL: 4203 hold cells of 22255 cells (18.9%), target at most 3500``, pending after three attempts (signoff/pending, row hold-cells).
- ``check-scan-shift-tile``: ``SCAN_SHIFT PASS: 8 chains, 658 cycles at 10 ns, 53 clock gates held closed, scan_en held 6 periods, seed 1``; ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 824 cycles at 10 ns, 880 clock gates held closed, scan_en held 6 periods, seed 1``.
- ``check-four-state``: ``XCHECK PASS: control outputs known for 2000 cycles after reset, 64 result beats exact``.
- ``check-vt-mix-tile``: SLVT 0.22% of 26,181 cells; ``check-vt-mix-top``: 0.19% of 22,357, against 35%.
- ``check-file-distance``: worst entry to adder 13.5 um against 20 um.
- ``flat-timing``: ``FLAT_TIMING PASS`` at SS and FF in ``func`` and ``shift``, 0 untimed registers; setup +4.6 ps (SS, ``func``), hold +5.1 ps (FF, inside tile 5), the accumulate loop +167.6 ps in each of the 16 tiles.
- ``port-clock``: ``PORT_CLOCK PASS: 853 port registers within 58.8 ps of the mean (offset only)``; insertion 656.2 ps at the port registers against 400 ps, which is reported and pending, and under 1.0's 669.0 ps, release 1.1's own bound.
- ``check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``.
- ``check-sram-markers``: ``M4.S.2: 718 markers, 718 inside the fakeram_256x64 abstract of 17 instances``, PASS.

Sign-off of each level
----------------------

``signoff run`` (signoff 1.6d, ``-j 10``) on the tile passed 27 checks: setup +93.2 ps at SS, hold +6.5 ps at FF in both modes, clock slew 26.5 ps at TT, IR drop 0.293%, 7.15 mW at TT, 0 drc markers beyond a stock block's.

On the top, 28 checks passed and drc stayed open on its tool row: setup +11.2 ps at SS (``res_ready`` to ``result_flags[0]``), hold +6.6 ps at FF at the registers in both modes and +5.6 ps at ``ring_out``, port skew 48.5 ps at SS against 58.8 ps, clock slew 50.7 ps at TT against 60 ps, IR drop 0.67% on VDD and 0.85% on VSS, 181.9 mW at TT, 22,357 cells, 0 router violations, and 718 M4.S.2 markers in the deck's 240 windows, every one inside the SRAM abstract.
The ``record`` check passed 17 of 17 against runs/signoff.csv, which holds top_20's figures and tile_13's.
``--release`` fails any open item, so it was not run on the top.

Hand-off
--------

``make HANDOFF_THREADS=3 HANDOFF_TOP_RUN=top_21 HANDOFF_TILE_RUN=tile_14 handoff`` (06:37 to 07:10 UTC) wrote 31 files with their manifest and read them back: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
The tile's Liberty agrees with its routed netlist within 3.2 ps at the inputs and 16.8 ps at the outputs (the model is the more pessimistic at the outputs).
Through the top's measured Liberty, against the routed top:

- input hold reads -9.1 (``ring_in``) to +3.0 ps (``wgt_valid``) at SS and -5.0 to +2.6 ps at FF, so it is at most 3.0 ps optimistic;
- output setup reads 14.9 to 44.9 ps worse at SS, and ``res_valid``, the worst routed output at +13.8 ps, reads -3.7 ps through the model;
- output hold reads up to 43.9 ps worse at SS and 28.1 ps at FF; ``ring_out`` at FF reads -4.9 ps through the model against +5.6 ps routed.

The integration notes (section Read-back) give these figures and what a chip should do with them.
