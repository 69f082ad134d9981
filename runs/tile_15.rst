tile_15: the drain output's minimum delay at -15 ps
===================================================

The tile's minimum output delay on ``drn_data`` had the wrong sign.
The specification derived it as 8 + 30 - 25 x 0.95 = 14 ps and set +15 ps, and the SDC and the sign-off configuration followed it.
A minimum output delay is the shortest outside delay less the receiving register's hold and less the capture clock's lateness, 25 x 0.95 - 8 - 30 = -14 ps, as the input row of the same table already counts.
With +15 ps the tile's hold check only asked ``drn_data`` to change no earlier than 15 ps before the tile's mean clock arrival, where the top's drain register needs it 14 ps after, so a rebuilt tile with a faster drain register could pass its own sign-off and leave a hold miss of up to 29 ps to the top.
The delivered top timed the real path and passed, so nothing failed on a layout.

The specification's row (Floorplan, Tile port budgets), ``constraints/mvu_tile.sdc`` and both modes' ``output_ns`` in ``signoff/mvu_tile.toml`` now give -15 ps, 1 ps stricter than the derivation.

Runs
----

``make THREADS=10 signoff-build-tile`` on a new machine, from synthesis (18:25 to 19:09 UTC, 45 minutes), then ``signoff run signoff/mvu_tile.toml -j 3``.
The SDC is an input of every stage, so every stage ran again.
The tile came out as tile_14: every figure that runs/signoff.csv records for the tile is equal (26,181 cells, 3,172.59 um2, 113,789 um of wire, setup +93.2 ps, hold +6.5 ps, 7.147 mW), because the drain register's hold had room under either constraint and no stage repaired it.

The sign-off run against the corrected configuration::

    SIGNOFF PASS mvu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst hold at ``drn_data`` is now +50.4 ps at FF (``drn_data[28]``) and +105.0 ps at SS, against a requirement that is 30 ps stricter than before.

The same layout, the corrected configuration and the old SDC (a scratch checkout with ``-min 15``), ``signoff run signoff/mvu_tile.toml --only sdc``, failed as it should::

    FAIL  sdc          18 of 20 items passed, 232 s
            fail output_delay/func: drn_data[0], drn_data[10], drn_data[11] and 34 more: [0.015, 0.13] ns against the mean clock arrival at SS (min at most -0.015, max at least 0.13)
            fail output_delay/shift: drn_data[0], drn_data[10], drn_data[11] and 34 more: [0.015, 4] ns against the mean clock arrival at SS (min at most -0.015, max at least 4)

.. list-table::
   :header-rows: 1

   * - figure
     - tile_14 (+15 ps)
     - tile_15 (-15 ps)
   * - ``drn_data`` minimum output delay in the SDC and the configuration
     - +15 ps
     - -15 ps
   * - setup at SS / hold at FF (sign-off)
     - +93.2 / +6.5 ps
     - +93.2 / +6.5 ps
   * - worst hold at ``drn_data``, FF
     - not recorded
     - +50.4 ps
   * - sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks (the lock check, not applicable in the release clone, applies in this checkout)

The tile's hand-off SDC is written from the same constraints by ``make handoff``, so it carries -15 ps too.
