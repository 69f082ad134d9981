top_09: the top rebuilt with the electrical, clock-slew and ECO fixes
=====================================================================

This run is ``make top-grt THREADS=8``, ``make top-route THREADS=12`` and ``make top-eco top-gds top-routed-image THREADS=12`` from an empty ``build/``, on the tile of run tile_09, at commit ``a227164`` for placement to global route and ``cc133f0`` with the ECO's DRT-1231 recovery (commit ``5ea4ce6`` and later) for the ECO attempts; the final database was written with ``TOP_ECO_ROUNDS=0``, so the committed flow, whose default is one round, does not rebuild it as it is.

What changed since top_08
-------------------------

- The ``scan_mode`` input gets a buffer after the port buffers (``insert_buffer``), and every ``repair_design`` of the top lifts the case analysis on it, as the tile does for ``scan_en``.
  In top_08 the port was never buffered and its net reached 523 ps at SS.
- The global route's ``repair_design`` works to a slew margin of 25% (``TOP_GRT_SLEW_MARGIN``), because top_08's placement buffers reached 322 to 389 ps on routed wires.
- The balance stage bounds its port clock moves by the clock slew at the registers that a move feeds (``TOP_PORT_CLOCK_SLEW`` = 75 ps at SS, where the tile's clock pins read 1.28 to 1.39 times their TT slew).
  A move that leaves its registers over the bound and 5 ps over their slew before it goes back.
  A tree buffer that takes an earlier net gets a ``BUFx8`` repeater halfway to that net's driver.
  A clock gate whose port registers all lie more than 30 ps early gets delay buffers ahead of it.
- The ECO stage keeps the untouched nets' wires (see below) and repairs by default.

Placement and clock tree
------------------------

Placement gave +63.3 ps of setup at SS and -2.2 ps of hold at FF on placement parasitics, with no slew violation (16,859 cells).
The tree stage ended at -12.7 ps of setup at SS and +9.8 ps of hold at FF after 8,153 hold buffers (top_08: 8,501), with the registers' mean arrival at 633.8 ps and the port registers within 46.4 ps of it.

Hold buffers by path group
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-hold-groups`` (``flow/top_hold_groups.tcl``) follows every hold buffer to the endpoints past it, times the worst hold path at FF to each, and counts each buffer once, in the group of its first endpoint.
The skew is sta's ``clk_skew`` of that path; for a path from a port it holds the port's reference and means little.

.. list-table:: hold buffers by group, after the tree (4_cts) and after the global route (5_grt)
   :header-rows: 1

   * - group (start to end)
     - buffers, tree
     - buffers, global route
     - endpoints, global route
     - mean skew at FF, global route (ps)
   * - ``port_in`` (input ports to their registers)
     - 3,519
     - 5,221
     - 532
     - (from the port's reference)
   * - ``scan`` (register to a scan input or ``scan_out``)
     - 2,446
     - 3,217
     - 1,037
     - -111.9
   * - ``top_internal`` (the rest of the top's own registers)
     - 1,976
     - 2,580
     - 842
     - -61.0
   * - ``drain`` (tile outputs to the gather registers)
     - 204
     - 412
     - 146
     - -185.8
   * - ``sram_to_tile`` (SRAM read registers into ``wt_data``)
     - 0
     - 345
     - 128
     - +36.4
   * - ``preload`` and other paths into a tile
     - 0
     - 118
     - 45
     - +4.9 to +8.5
   * - ``scan_enable``
     - 8
     - 10
     - 2
     - (from the port's reference)
   * - all
     - 8,153
     - 11,903
     -
     -

Two groups hold most of the buffers, and both have a cause that a buffer does not remove:

- ``port_in``: a port input's minimum delay of 0 counts from the registers' mean arrival, so a port register that lies X ps after the mean needs X + 8 ps (the hold uncertainty) plus its hold time of data delay, which at FF is about eight ``BUFx2``. The balance stage centres the port registers on the mean; input registers aimed early instead (about -40 ps, inside the 58.8 ps window) would need almost none, and their setup budget has over 500 ps to spare.
- ``scan``: the chains are stitched in placement order across leaves of the tree that lie about 110 ps apart, so a shift path from one leaf to the next needs padding. Chains ordered by clock leaf would keep most shift paths on one leaf.

Neither fix is in this run.

Balance stage
~~~~~~~~~~~~~

On the balance stage's global route the worst port register was 73.7 ps from the mean.
The ``u_act_ingress.u_port_gate`` subtree (the 128 activation port registers) lay 41.5 to 66.6 ps early and took three delay buffers; the weight port gate's clone took one.
Of 42 port clock moves, 36 kept under the slew bound and 6 went back (three weight port registers and three ``scan_out`` registers that a far leaf gave 82 to 90 ps).
The stage's own estimate then read 68.5 ps; a fresh global route of its database puts the worst port register at 45.4 ps (``scan_in_port_q[47]``).

Global route
------------

The global route had no overflow (M6 at 27.6%, the busiest layer).
``repair_design`` found 424 slew violations and inserted 460 buffers; the first repair round added 2,526 hold buffers and read -16.1 ps of setup at SS and -11.5 ps of hold at FF once rerouted.
The second round added 296 hold buffers, and its reroute read::

    stage 5_grt_func
    setup_wns_ss_ps -200.9      hold_wns_ss_ps -77.2
    setup_wns_ff_ps 107.6       hold_wns_ff_ps -107.7
    clock_spread_ss_ps 287.5    port_register_offset_ss_ps 61.3
    cells 30078                 cell_area_um2 3832.7

The clock spread went from 181.0 ps after the first round to 287.5 ps, and 59 pins read over 320 ps of slew, among them the clock pin of ``u_weight_ingress.u_stage_gate`` at 541 ps, whose leaf buffer lies 97 um away.
The worst hold paths end at ``u_weight_ingress.stage_data_q``, behind that gate, and the worst setup paths run from ``u_weight_ingress.stage_index_q`` into the SRAMs of column 13.
A fresh global route of ``5_grt.odb`` in a session of its own read -302.4 ps of setup and 62 slew violations, so the loss is not an artefact of the incremental reroute.
The stage repairs slew only once, ahead of its hold buffers, and the slew violations on data nets (up to 1,101 ps, on long nets from placement buffers) were not repaired again.
There was no time for another global route in this session, so the run went on to the detailed route, with the ECO stage to repair slew, setup and hold on the route's extraction.

Detailed route
--------------

The router (12 threads, at most 64 iterations) ended with no violation after 18 iterations in 58 minutes (peak 27.7 GB)::

    9776 1549 900 202 147 127 116 114 114 113 92 85 85 9 9 9 1 0

On the route's extraction, before the ECO::

    stage 6_1_before_eco
    setup_wns_ss_ps -97.4       hold_wns_ss_ps -26.7
    setup_wns_ff_ps 245.1       hold_wns_ff_ps -59.7     hold_tns_ps -6577.5
    clock_latency_ss_ps 673.8   clock_spread_ss_ps 219.1
    port_register_offset_ss_ps 50.2   port_register_offset_ff_ps 41.4

The extracted wires read far better than the global route's estimate (setup -200.9 ps there).
The worst setup paths run from ``u_weight_ingress.stage_index_q[9]`` into the SRAM of column 13, and 46 pins read over 320 ps of slew, the worst 721 ps, on long nets between placement buffers along the spine's edge rows.
The worst hold paths end at ``u_weight_ingress.stage_data_q`` (-59.7 ps) and at tile 7's inputs (-45.2 ps).
The port registers lie within 50.2 ps of the mean, inside the 58.8 ps window.

ECO stage
---------

The new ECO stage (``TOP_ECO_ROUNDS`` = 1) extracted ``6_route.odb`` in a child session, repaired in its own session and routed the touched nets again with every other wire kept.
The repair found 42 slew violations (22 buffers, 4 resized), 9 setup endpoints (2 cells resized) and 3,888 hold endpoints inside the 20 ps margin, for which it inserted 6,211 hold buffers; 11,094 nets were touched and 4,861 wires removed.
The router's passes read::

    first attempt:   12182 1475, then DRT-1231 (a pin without an access point,
                     u_drain_bus.columns[1].up_drn_tile[3]$_DFF_P_/D) at 60% of the third pass
    second attempt:  12182 1475, and 6,767 violations at 40% of the third pass

The first attempt stopped the stage; the stage now removes the wires on the stopped pin's instance and routes again (``eco_route``), but the second attempt, with that recovery, was still in its third pass 40 minutes into the route, with the count rising, when it was stopped to leave time for the sign-off run.
Each pass sweeps the whole top and took about 10 minutes, so a round with 6,211 new cells costs about as much as a full route here, unlike a test on the routed tile of tile_09, where 271 hold buffers (542 touched nets) routed clean in 5 passes (1014 415 412 9 0) in 14 minutes on 8 threads, with 25,560 of the tile's 26,109 nets keeping their wires; the stage's old form, which removed every wire, took 7 passes and 22 minutes for the same edit.
That test also found why the first attempt at such an ECO, in top_08's session, saw over 220,000 violations: ``extract_parasitics`` in the routing session rewrites every wire (638,518 violations in the first pass, and 693,908 with no edit at all), so the stage now extracts only in a child session.
The ECO did not land in this run. The final database is the route's own (``make top-eco top-gds top-routed-image TOP_ECO_ROUNDS=0``), which the stage copies unchanged, patches and all.

What the ECO needs, from these figures: far fewer hold buffers (the cause is in the tree and the port register aim, see above), and a hold margin of 10 ps with the new tile views instead of 20 ps with the old ones.

Final database and own checks
-----------------------------

The final stage's extraction gives the route's figures (setup -97.4 ps at SS, hold -59.7 ps at FF; in shift +171.6 and -44.4 ps), with 30,078 cells and 620,439 um of wire.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make flat-timing``
     - fail; every flop timed in both modes (0 unconstrained endpoints, 0 untimed registers, 0 gates without a rising edge); SS func setup -97.4 ps, hold -26.7 ps; SS shift hold -26.7 ps; FF func and shift hold -59.7 ps; the accumulate loop +169.2 ps in all 16 tiles
   * - ``make port-clock``
     - pass on the offsets, -50.2 to +43.6 ps against 58.8 ps; insertion 673.0 ps (mean) and 717.4 ps (latest) against the 400 ps budget, which stays open
   * - ``make check-vt-mix-top``
     - pass, SLVT 0.23% of 30,078 cells
   * - ``make check-top-floorplan``
     - pass
   * - ``check-scan-shift-top``, ``check-sram-power``
     - not run on this database, for time

Sign-off run
------------

``signoff run signoff/mvu_top.toml -j 12 --record --out build/signoff_top`` ran on the final database and GDS in 30 minutes and ended::

    SIGNOFF FAIL mvu_top (not signed off): 23 passed; failed: routing, lvs; open: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

routing and lvs failed only because their pending rows had nothing left to cover (``nothing fails under the pending row``): the route's own database with its patches passes the routing check, and the GDS passes LVS, the three M2 stubs with an explicit zero extension of this route included (KLayout reads each as a path with ``ex=0`` at its place).
Both rows are removed; every other failure of this run lies under a pending row, which the next whole run will show.

.. list-table::
   :header-rows: 1

   * - check
     - top_08
     - top_09
   * - routing
     - fail, 22,137 M2 minimum-area markers
     - pass
   * - lvs
     - fail, 6 M2 stubs missing from the GDS
     - pass
   * - drc (sampled windows)
     - M2, M3, M4 and M5 spacing beyond stock blocks
     - 546 M4 horizontal spacing markers (M4.S.2), for example at (219.94, 135.90) um
   * - slack
     - setup +16.2 ps, hold -31.9 ps at FF
     - setup -97.4 ps at SS, hold -59.7 ps at FF (no ECO)
   * - electrical
     - 21 pins over 320 ps at SS, ``scan_mode`` at 523 ps
     - 46 pins at SS, worst 721 ps on placement buffers' nets; ``scan_mode`` not among them
   * - clocks
     - 153.75 ps at TT, 72 of 4,437 pins
     - 158.84 ps at TT, 76 of 4,437 pins, at ``wgt_last_port_q``
   * - power at TT on the workload
     - 182.1 mW
     - 181.9 mW

What failed or went unchecked: the ECO did not finish, so slack and electrical stand where the route left them; the clock slew at TT is not from the balance stage's moves, whose bound held, and its cause in the tree's routed leaves was not found in this run; the scan shift and SRAM power checks were not run on this database.
