top_08: the top's second full pass, to GDS and sign-off
=======================================================

This run is ``make top-route`` with ``THREADS=12`` from the synthesized netlist of the frozen RTL (commit ``7aa0c0b``), followed by ``make top-gds top-routed-image`` with ``THREADS=12``.
The flow, constraints and RTL are those of commit ``21b8132``, with ``TOP_ECO_ROUNDS=0`` on the command line of the second make; that value became the default in the next commit, so the committed flow rebuilds this run as it is.
The tile is the signed-off tile of run tile_08. Its views were written again by ``make tile-views`` before the floorplan, from the same routed tile, each corner in a session of its own.

What changed since top_07
-------------------------

- The power grid keeps a halo of 0.81 um round each tile (``TOP_TILE_PDN_HALO``), as it does round the SRAMs.
  top_07's detailed route stalled at 7 to 21 violations for 35 iterations, all of them M5 spacing, M6 shorts and V5 cuts along the top edge of the row-0 tiles at y = 84.7 um, between x = 281 and 476 um.
  There the top's M6 strap stood 0.21 um above the tile's edge (84.51 um), and the M5 straps ended on it, beside the signal wires that reach the tile pins on that edge.
  With the halo the strap goes and the M5 straps start at 85.84 um, on the first row's rail.
  The west-edge violations that top_07's record blamed on the first M5 strap were gone by the 22nd iteration, so the grid's M5 offset is unchanged.
- The tree, global route and ECO repair steps scale the tile views' early arc delays by 0.95 / 1.05 (``TOP_TILE_EARLY_DERATE`` = 0.905), because each view holds the tile's late arcs only, derated by 1.05, while a hold path out of a tile runs at the early derate of 0.95.
  The SDC, and so sign-off, keeps the views as written.
- The global route stage repairs twice, each time on the wires that the previous legalization and reroute left.
  In top_07 one round ended at +1.2 ps of setup and +10.0 ps of hold, which read -33.0 and -18.4 ps once rerouted.
- The balance stage first moves the clock of late port registers (``flow/top_port_clock.tcl``, aim ``TOP_GRT_PORT_SKEW`` = 30 ps).
  A tree buffer above such registers takes an earlier register-tree net within 60 um, if its subtree holds at most 80 registers, or a register moves to a nearby leaf.
  It runs in the balance stage because the resizer refuses a session whose clock nets were edited (``EST-0104``): a first try in the global route stage stopped there.
- A new stage, ``6_1_eco``, reads the route's own extraction and repairs any setup or hold miss. It routes the whole design again from the new guides, because on the routed tile an ECO that kept the untouched nets' wires gave over 220,000 violations in the router's first pass.
  With nothing to repair it passes the routed database through.

Clock tree and balance
----------------------

The tree stage gave the same figures as top_07 (setup +16.5 ps at SS, hold +6.3 ps at FF, port register offset 56.8 ps), with 8,501 hold buffers against 8,453.
On the balance stage's global route the worst port register was 60.8 ps from the mean.
Two tree buffers took earlier nets (``max_length11278``, which feeds the seven west-edge leaves of the ``scan_in`` port registers, now from ``clknet_3_0_0_clk_regs``; and a leaf of the weight port gate) and 20 registers moved to nearby leaves, which left 37.3 ps.
The tile pins then ended between 9.9 ps early and 7.0 ps late of their targets.

Global route
------------

The global route had no overflow (M6 at 27.8%, the busiest layer). The first repair round added 1,115 hold buffers and read, once rerouted::

    stage 5_grt_repair_1
    setup_wns_ss_ps -17.5       hold_wns_ff_ps -8.9

The second round added 656 more, and the stage's own report, with the SDC as sign-off reads it, gave::

    stage 5_grt_func
    setup_wns_ss_ps 9.8         hold_wns_ss_ps 16.1
    setup_wns_ff_ps 205.1       hold_wns_ff_ps 8.3
    clock_latency_ss_ps 725.9   clock_spread_ss_ps 211.8
    port_register_offset_ss_ps 48.6   port_register_offset_ff_ps 47.8
    cells 30249                 cell_area_um2 3797.0

The reset path from the core reset synchronizer to the collector, top_07's worst setup miss, no longer shows among the setup paths.
The stage took 1 h 37 min, most of it in the first round's hold repair on one thread.
In mode shift the report gives -19.1 ps of hold at FF from ``res_ready`` into ``u_collector.count_q[0]``. OpenSTA passes no clock through a gate whose test enable is held at 1, so in shift the mean arrival that the port delays count from leaves out the gated registers and falls 80 ps early; sign-off times those registers.

Flat timing of this global route, on the SPEFs joined at the tile pins (netlist written from ``5_grt.odb``, ``make flat-timing-SS-func flat-timing-FF-func``): at SS in ``func`` setup +0.0 ps (``res_ready`` into ``passes_done[14]``), hold +16.1 ps and the accumulate loop +169.2 ps in all 16 tiles; at FF hold -9.4 ps (TNS -363 ps), from ``tiles[15].u_wgt_mem.rdata[34]`` into tile 15.

Detailed route
--------------

The router (12 threads, at most 64 iterations) ended with no violation after 29 iterations in 1 h 32 min (peak 18.3 GB), with 637,676 um of wire::

    10262 1831 1176 313 235 199 178 169 157 147 125 124 124 123 115 104 102 215 147 139 41 32 25 7 3 4 1 1 0

Those left after the 10th iteration sat at the west edge, between the input pins on M4 and the grid's via stacks, as in top_07, and the router cleared them.
Nothing was left along the tiles' spine edges.

ECO stage and extraction
------------------------

``6_1_eco`` ran with ``TOP_ECO_ROUNDS=0``, so it extracted and reported and passed the database through. The final stage's extraction gives::

    stage final_func
    setup_wns_ss_ps 20.8        hold_wns_ss_ps 19.4
    setup_wns_ff_ps 240.6       hold_wns_ff_ps -31.9     hold_tns_ps -2751.4
    clock_latency_ss_ps 693.1   clock_spread_ss_ps 190.1
    port_register_latency_ss_ps 690.8
    port_register_offset_ss_ps 47.6   port_register_offset_ff_ps 39.6
    clock_pin_mvu_tile_ps 457.1 to 512.1

The worst hold paths all run from the weight SRAM read registers of tile 15 (``tiles[15].u_wgt_mem.rdata``) into tile 15's ``wt_data`` pins::

    -31.9 tiles[15].u_wgt_mem.rdata[4] -> tiles[15].u_tile
    -31.1 tiles[15].u_wgt_mem.rdata[33] -> tiles[15].u_tile

In mode shift the same report gives hold -26.3 ps at FF and setup +211.8 ps at SS.
The global route had read +8.3 ps at FF, so the detailed route cost these paths about 40 ps.
A round of the ECO repairs them but routes the whole top again (about 1.5 h), which this pass did not have time for; a hold margin of about 50 ps at global route on the paths into the tiles would have kept them.

Sign-off run
------------

``signoff run signoff/mvu_top.toml -j 10 --record --out build/signoff_top`` ran on the final database and GDS from 06:28 to 07:21 and ended::

    SIGNOFF FAIL mvu_top (not signed off): 22 passed; failed: structure, routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

It wrote 15 figures for ``mvu_top`` to ``runs/signoff.csv``, among them setup slack +16.2 ps, hold slack -31.9 ps, 182.1 mW and 637,677 um of wire.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, bench, coverage, crossings, gatesim, rtl, grid, placement, parasitics, macros, corners, power, mutants, sdc, constrained, exceptions
     - pass
   * - clocks
     - fail on clock slew at TT only: 153.75 ps at ``scan_out[64]$_DFF_P_/CLK`` against 60 ps, 72 of 4,437 clock pins over, in both modes. The port register offset passes at every corner. ``scan_out[64]`` is one of the registers that the balance stage moved to a leaf up to 60 um away, so those moves need a slew bound
   * - structure
     - fail, 102 constant outputs: ``res_data[255:154]``, which the interface ties to zero. They are now listed under ``[[allow]]`` with that reason, and ``signoff run signoff/mvu_top.toml --only structure`` on the same netlist then passed (7 of 7, 102 listed constant outputs)
   * - slack
     - fail on hold only: -31.9 ps at FF and -11.1 ps at TT, in both modes, from ``tiles[15].u_wgt_mem.rdata`` into tile 15 (140 endpoints at FF, TNS -2.751 ns); setup passes at every corner
   * - electrical
     - fail on slew: 21 pins over the SDC's 320 ps at SS, 4 at TT, 3 at FF. The worst are the ``scan_mode`` input's loads (523 ps at SS), which the flow never buffered because the port is under case analysis; the rest are placement buffers at 322 to 389 ps
   * - lvs
     - fail on ``gds/wires``: 6 router stubs on M2, each 3 nm long and ending in an explicit zero extension in the DEF (``( 563730 * ) ( 563733 * 0 )``), are in the database and not in the GDS, which KLayout streams from the DEF. The other 6 items pass
   * - ir
     - pass, static drop within 1.5% on both supplies, from the bump points of ``scripts/power_sources.toml``
   * - routing
     - fail, 5 of 21 items: 22,137 ``Min_Area`` markers on M2 and some 3,500 ``Corner_Spacing`` markers on M2 to M6, among others. Sign-off notes that no wire has a patch. The router's patches were in ``6_route.odb``, but the ECO stage ran ``extract_parasitics`` on it and then wrote ``6_1_eco.odb``, which drops them. The final stage's own rule (write the database before extracting) came too late. The ECO stage has to pass the routed database through untouched when it repairs nothing, and to write it before extracting when it does
   * - drc
     - fail, 2 of 10 items: the same 6 missing stubs as lvs (``gds/wires``), and spacing rules that stock blocks do not break, 133 on M2 (corner to corner), 1,485 on M3 (corner to corner), 560 on M4 and 2 on M5, in the windows that the deck samples. They lie where the routing check finds the markers that the lost patches leave
   * - levels, goals
     - pass (the tile's own run is PASS on the same GDS and RTL)
   * - antenna, frozen, rebuilt
     - N/A (the kit has no antenna rules; nothing is frozen or rebuilt)

Each failing check has a row in ``signoff/pending``. The slack and slew misses are for an ECO round, the clock slew for the balance stage's register moves, and the stubs for the GDS stream.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-top-floorplan``
     - pass, 24 of 24
   * - ``make check-vt-mix-top``
     - pass, SLVT 0.08% of 30,249 cells
   * - ``make port-clock``
     - pass, 847 port registers from -47.6 to +34.3 ps of the mean (limit 58.8 ps); insertion 690.8 ps mean and 727.4 ps latest against the 400 ps budget, which stays open
   * - ``make flat-timing-SS-func``
     - fail, setup +20.8 ps, hold -0.2 ps (TNS -0.2 ps), accumulate loop +169.2 ps in all 16 tiles, no SPEF warning and no partly annotated driver
   * - ``make flat-timing-FF-func``
     - fail, hold -50.6 ps (TNS -5,236.7 ps) on the same paths into tile 15, setup +222.0 ps
   * - ``make flat-timing-SS-shift``
     - pass, setup +211.8 ps, hold +23.6 ps; 53,589 gated-flop endpoints untimed in shift, which does not decide (runs/checks.rst)
   * - ``make flat-timing-FF-shift``
     - fail, hold -42.9 ps (TNS -1,920.5 ps) from ``column_drn_lane[14]`` into tile 15, setup +480.9 ps
   * - ``make check-sram-power``
     - pass, 17 SRAMs at 3.02 to 3.04 mW (Liberty 2.42 to 2.44 mW from sign-off's power table, plus 0.6 mW)
   * - ``make check-scan-shift-top``
     - pass: the trace (140 chains, 42,373 of 42,373 scan flops, 881 clock gates) and the shift of all 140 chains (812 cycles at 10 ns, every clock gate held closed)

After this run
--------------

The next commit changes ``flow/top_eco.tcl`` so that the stage copies ``6_route.odb`` as its result when it repairs nothing, and writes its database right after the route when it does.
That change has not been run yet: the committed flow now rebuilds the top from ``6_1_eco`` on, with the router's patches kept, and this record's final database and sign-off results are those of commit ``21b8132``.
The sign-off run above judged the database without the patches, so its routing and drc results say nothing yet about the route itself.
