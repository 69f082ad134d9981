top_07: first full pass of the top, placement to GDS
====================================================

This run is ``make top-place top-cts top-grt`` with ``THREADS=6`` and then ``make top-route top-final top-gds top-routed-image`` with ``THREADS=12``, on the frozen RTL and the views of the signed-off tile (tile_08).
It is the first top to pass through the new tile clock branches (top_06), the balance stage and detailed routing.

What changed since top_05
-------------------------

- The RTL changes that top_04 called for: the weight and activation port gates open on the registered ready instead of the valid pin, and every tile scan chain has a port register beside its ``scan_in`` and its ``scan_out`` pin.
- The tile clock pins branch off the register tree (``flow/top_tile_clock.tcl``) and are balanced on global-route parasitics by a stage of their own (``flow/top_balance.tcl``, database ``5_1_balance.odb``).
  The resizer refused to run in the session that had edited the branches (``EST-0104 inconsistent parasitics state``), so the global route and its repair start a session of their own.
- The top's supply pins are rebuilt from their M9 shapes, as the tile's are from M6.

Placement and clock tree
------------------------

Placement met setup by 57.0 ps at SS with ideal clocks.
Both setup paths of top_04 are gone after the clock tree (``build/mvu_top/reports/4_cts_func.txt``)::

    setup_wns_ss_ps 16.5         hold_wns_ff_ps 6.3
    clock_latency_ss_ps 624.3    clock_spread_ss_ps 130.6
    port_register_offset_ss_ps 56.8

The tile search could not meet ``tiles[15]`` from any node at first, so the register tree was started two delay buffers later.
Hold repair at the tree stage added 8,453 buffers, most of them on the SRAM inputs, which need about 50 ps of hold at every corner.

Balance and global route
------------------------

On the global route the tile pins were 408 to 511 ps against targets of 473 to 522 ps, and three passes of delay buffers brought every pin to between 8.8 ps early and 7.3 ps late.
The global route stage then routed again from scratch, repaired, and added 3,115 hold buffers.
The router ended without overflow (M6 at 28.1% of its resources, the busiest layer)::

    stage 5_grt_func
    setup_wns_ss_ps -33.0        setup_tns_ps -167.5
    hold_wns_ff_ps -18.4         hold_tns_ps -642.4
    clock_latency_ss_ps 736.7    clock_spread_ss_ps 137.3
    port_register_offset_ss_ps 78.1

The setup misses are the core reset synchronizer's output (``u_core_reset_sync.synced_n``), placed at 40% of the die width, reaching the collector's registers at the east end::

    -39.6 u_core_reset_sync.synced_n -> res_last
    -37.0 u_core_reset_sync.synced_n -> u_collector.count_q[1]

The hold misses at FF are register-to-register paths inside the spine, where the register tree itself spreads over 137 ps on routed wires against 131 ps estimated::

    -18.4 tiles[8].u_wgt_mem.rdata[35] -> u_drain_bus.columns[1].up_data[4]

We routed in detail with these misses, because the pass is meant to reach a full sign-off run, and both kinds are for an ECO on the routed database or a change to the register tree.

Constraint change after the global route
----------------------------------------

Flat timing reported the first stage of the core reset synchronizer as an unconstrained endpoint: ``rst_n`` had its one-period ``set_max_delay`` but no input delay, so ``check_setup`` counted no clocked path to it.
The SDC now gives ``rst_n`` a zero input delay in mode func, which only gives the path a start.
On the global-route database the path then reads 185.4 ps of slack against its 1,176 ps bound, and ``check_setup -unconstrained_endpoints`` finds nothing.
This database was placed and repaired through global route with the SDC before that change, and the final stage, flat timing and the sign-off read the new one.
The path met its bound either way, so no repair would have differed.

Detailed route
--------------

The router (``make top-route``, 12 threads, at most 64 iterations) needed 22 minutes for its first pass, which left 10,139 violations on every layer from M2 to M7.
They fell to 1,598 after the second pass and to 7 at the 22nd, and then held between 7 and 21 through the router's stubborn-tile passes.
At the 39th iteration, 2 hours and 5 minutes in, 7 were left and the run was still going when this record was written, so ``6_route.odb``, the final database, the extraction and the GDS of this pass do not exist yet.

The violations that remain sit at the west edge, between the input pins on M4 and the supply::

    violation type: Metal Spacing
        srcs: net:VSS net:wgt_data[20]
        bbox = (0.2480, 39.1620) - (0.3520, 39.1680) on Layer M4

In the report of the 10th iteration, 122 of 129 markers lay within 2 um of the west edge, on ``wgt_data``, ``scan_in`` and ``act_data``.
The first M5 strap of the grid has its offset at 0.3 um, so it and its via stacks down to M2 stand right where every west pin has to leave the edge.
The fix belongs in the grid (``flow/top_pdn.tcl``): start the M5 straps a few um inside the core edge, as the M7 straps are.

Own checks on the global route
------------------------------

Run on ``5_grt.odb``, with a netlist written from it and the global route's own SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-top-floorplan``
     - 23 passed, 0 failed (16 tiles, channels of 4.32 um, pin sides, supply pins on M9)
   * - ``scripts/check_vt_mix.tcl``
     - pass, SLVT 0.09% of 29,401 cells
   * - ``make port-clock``
     - fail, 66 of 847 port registers beyond 58.8 ps of the mean (``scan_in_port_q`` of chains 39 to 50 at 78.1 ps), insertion 742.8 ps mean and 814.8 ps latest against 400 ps

Both port-clock misses are in ``signoff/pending``.
