tile_08: tile rebuilt with the slew margin, signed off
======================================================

This run is ``make tile-views tile-route`` with ``THREADS=8``, which rebuilt the tile from global placement.
It takes the 20% slew margin that tile_07 set for repair at global route, and it is the first tile with a TT view (``make tile-views`` now writes SS, FF and TT, each in a session of its own).

Cause and fix
-------------

In tile_07 one net of lane 2's file read multiplexer, a ``BUFx10`` driving 55 select inputs, reached 324.7 ps at FF against the 320 ps limit, because global-route wires read that net 20% below its extraction.
With ``SLEW_MARGIN = 20`` the global route stage splits it before detailed routing, and the sign-off's electrical check now passes at every corner::

    slew/func/FF  0 pins over; worst lanes[1].lane/l3_guard$_SDFF_PP0_/SE 0.2793 ns (at most 0.32)

The two pending rows for that item were removed.

Results
-------

Detailed routing took 62 minutes on 8 threads and ended with 0 violations.
``signoff run signoff/mvu_tile.toml --record`` (``--out build/signoff_tile``) ended::

    SIGNOFF PASS mvu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - tile_07
     - tile_08
   * - setup WNS, func at SS
     - 98.4 ps
     - 141.4 ps
   * - hold WNS at FF
     - 7.2 ps
     - 3.9 ps
   * - accumulate loop (flow report, SS)
     - 164.8 ps
     - 169.2 ps
   * - worst slew at FF
     - 324.7 ps, over
     - 279.3 ps
   * - cells placed
     - 26,158
     - 26,131
   * - DRC beyond stock markers
     - 0
     - 0 (11,760 stock markers in 13 rules)
   * - static IR drop
     - 0.28%
     - 0.285% (VSS), 0.249% (VDD)
   * - power at TT on the workload
     - 7.13 mW
     - 7.15 mW
   * - clock mean arrival at SS, skew
     - 204.5 ps, 25.2 ps
     - 203.0 ps, 32.4 ps
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The views for the top carry a ``max_clock_tree_path`` of 210.6 ps at SS.
FF hold inside the tile is the smallest margin, at 3.9 ps, and flat timing at the top reads a block's hold a few ps worse than the block alone.
