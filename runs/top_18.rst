top_18: taller spine bands and no routing in the edge strips
============================================================

top_17 showed the 1.1 spine short of east-west tracks over the SRAMs.
top_18 is the same flow with bands of 12.15 um above and below the SRAMs (``TOP_SPINE_BAND``), so the spine is 66.42 um tall and the die 515.214 x 225.180 um, 116,016 um2 against the target of 116,100 um2.
It runs ``make THREADS=10 top-grt`` and then, once the global route was nearly met, ``make THREADS=12 top``.

Placement and tree
------------------

The placement read +72.9 ps of setup (top_17: +21.2 ps), and the route of the placed design needed 8 extra iterations (top_17: 13).
A route of the tree database with no extra iterations still overflows, with 18,037 units against top_17's 20,909, so the bands alone remove only part of it.
The tree came out tighter than top_17's (a spread of 106.7 ps at SS on the estimate, against 186.6 ps), although the tree stage had to delay the register tree twice for the far tiles 6, 7, 14 and 15.
Because the placement and the tree changed as well, not all of the gain below can be put down to the bands.

The chain order gave ``scan order: 12 top chains, 4181 flops, 2725 steps between leaves before, 494 after``.

Edge strips
-----------

The first global route stage stopped in the hold repair::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  wire13372
    [ERROR DPL-0036] Detailed placement failed.

A legalization with a reach of 60 um in front of the hold repair left three of them unplaced, so their place was looked up in a session that repeated the route and ``repair_design``::

    wire13372 BUFx16f_ASAP7_75t_L at 85.752 224.91
      net net10720: wire13372@85.752,224.91 wire10720@13.5,204.39
      net net13372: wire10719@123.876,144.18 wire13372@85.752,224.91

The core stops one row short of the north and south edges, and nothing blocks M1 to M6 in that 0.27 um strip above the north tiles.
The router led nets from the west band along that strip and down a tile channel into the spine, round the crowded spine, and ``repair_design`` spaced its buffers along that route, outside every row.
``flow/top_grt.tcl`` now obstructs the two strips from the first tile to the last on M1 to M6 before it routes; the west band's part stays open for the ring pins.
top_17's detours may have used the same strips, which its record does not show.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - clock spread SS (ps)
     - port registers from the mean, SS / FF (ps)
     - cells
   * - tree (estimate)
     - +17.3
     - +22.0 / +9.0
     - 106.7
     - 44.0 / 26.6
     - 20,101
   * - balance
     - -54.9
     - -54.0 / -50.2
     - 137.7
     - 49.7 / 46.4
     - 20,191
   * - global route, before repair
     - -146.8
     - -62.5 / -51.3
     - 144.5
     - 54.9 / 37.4
     - 20,191
   * - global route, after repair (5_grt)
     - -2.7 (``func`` +12.8)
     - +20.1 / -4.9
     - 144.5
     - 54.9 / 37.4
     - 21,776

The stage's route needed 8 extra iterations and ended with no overflow.
Release 1.0's top_11d read -9.2 ps of setup at SS and -3.8 ps of hold at FF in ``func`` after the same repair (top_18: +12.8 and -5.7 ps in ``func``), with 23,094 cells and a spread of 136.3 ps.
The mean ``clk`` arrival at the port registers is 694.3 ps at SS, against 728.7 ps for release 1.0 at the same stage (top_15a's row for the west pin).

Hold cells at global route
--------------------------

``make top-hold-groups HOLD_GROUPS_STAGE=5_grt``:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (top_11d)
     - top_17
     - top_18
   * - input ports
     - 1,786
     - 2,828
     - 2,104
   * - scan
     - 1,153
     - 276
     - 227
   * - top internal
     - 1,303
     - 2,287
     - 1,192
   * - drain
     - 288
     - 44
     - 223
   * - SRAM to tile
     - 239
     - 332
     - 45
   * - other paths into tiles, scan enable
     - 30
     - 167
     - 10
   * - all
     - 4,799
     - 5,934
     - 3,801

The leaf order of the chains holds.
The input ports still take more hold cells than in 1.0: the aim of 25 ps early is not reached, because the tree has no leaf that early near the west edge (the balance stage left 494 port registers with no better leaf within 60 um in top_17), and the port registers end within 54.9 ps of the mean on either side.

Detailed route and ECOs
-----------------------

The detailed route took 37.7 minutes on 12 threads and ended with 0 violations (release 1.0's top_14: 40 minutes).
On its extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - port registers from the mean, SS / FF (ps)
     - cells
   * - route's extraction, before the ECO
     - -20.7
     - +7.7 / -54.7
     - 63.3 / 45.1
     - 21,776
   * - ECO's session, before legalization
     - +7.1
     - +29.9 / +10.2
     -
     - 22,388
   * - ECO's extraction, routed from the guides
     - -5.2
     - +28.7 / +5.8
     - 61.2 / 43.7
     - 22,388

The ECO at its 10 ps margin added 612 cells (release 1.0's top_14 at 15 ps: 2,210), and its route from the guides took 36.5 minutes with 0 violations.
``make check-hold-cells`` on its database counts ``HOLD_CELLS FAIL: 4374 hold cells of 22286 cells (19.6%), target at most 3500`` (release 1.0's top_14: 6,982 of 25,341).
Its route moved the worst hold endpoint by 4.4 ps, against 13.3 to 18.2 ps in release 1.0, and left setup at -5.2 ps on one endpoint (``tiles[5].u_wgt_mem.u_ram/wd_in[26]``).

The last ECO first stopped on its first setup move::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Buffer removal and pin swaps reconnect pins of nets that keep their routed wires, which the global router's incremental update cannot follow, so the last ECO now leaves both moves out.
It then mended setup with one Vt swap and hold with seven resizes, and routed the 16 nets that these touched in the router's ECO mode, every other wire kept.
That route did not converge.
It stopped three times on a pin without an access point (DRT-1231 on ``stage_data_q[214]/SE``, ``tiles[1].u_wgt_mem.rdata[26]/SE`` and ``column_pre_data[149]/D``), removed those instances' wires each time, and after its 64 passes ended::

    Error: top_eco_last.tcl, 60 last eco: 746 router violations left, see build/mvu_top/reports/6_3_eco_drc.rpt

The violations are 689 metal spacing, 37 shorts, 15 end-of-line keep-outs and 5 cut spacing, 708 of them on M1 and M2, spread over the spine from x 0 to 515 um and y 60 to 140 um, so the router's ECO mode swept and disturbed the whole spine for a 16-net change, as it did in top_12.
In release 1.0 the same stage routed 73 nets clean in 24 minutes (top_14).
So top_18 has no final database, GDS or sign-off run.
The last ECO's route from the guides, which followed, is below.

``make port-clock`` on the ECO's database and extraction (``PORT_CLOCK_DB=build/mvu_top/6_2_reroute.odb``, ``PORT_CLOCK_SPEF=build/mvu_top/6_3_reroute.spef``) fails::

    port_register_offset_ps -52.2 to 61.2
    insertion_mean_ps 645.4
    PORT_CLOCK FAIL: 60 of 853 port registers beyond 58.8 ps of the mean

All 60 are late, and all are ``scan_in_port_q`` registers, the registers at the tile chains' inputs on the west edge, at +61.0 to +61.2 ps.
The balance stage found no earlier tree net within 60 um for their leaves, as in top_17, so they stayed late on the global route (the worst port register there was 54.9 ps from the mean at SS), and the route added about 6 ps. Whether the input aim had a part in it was not measured; in release 1.0 the same registers ended inside the window.
The earliest port register is ``act_valid_port_q`` at -52.2 ps, so the early side holds.
The mean insertion at the port registers is 645.4 ps, within release 1.0's 669 ps.

Side run: input port gates on a branch of their own
---------------------------------------------------

The aim of 25 ps early is not reached, because the tree has no leaf near the west edge that early.
A side run, top_18g, tried it at the gate instead: after the tile branches, a clock gate whose registers are all input port registers is taken off its tree net and fed by a branch of its own from an earlier node of the ungated tree, with delay buffers set in passes from the measured arrival.
It ran ``flow/top_cts.tcl`` with that step, the balance and the global route stage of this commit's flow on top_18's placement in a scratch folder (``TOP_DIR`` apart, 3 threads); the script was not committed.
Only the weight port gate qualified (257 registers); the activation port registers share their gate's subtree with others::

    port gate u_weight_ingress.u_port_gate.icg: 257 registers 25.3 ps from their aim; gate clock 436.7 ps, now 417.1 ps (target 411.4), from net10776 7 delay buffers

At global route after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - top_18
     - top_18g
   * - hold buffers, input ports
     - 2,104
     - 1,327
   * - hold buffers, top internal
     - 1,192
     - 1,616
   * - hold buffers, all
     - 3,801
     - 3,540
   * - setup WNS SS / hold WNS FF (ps)
     - -2.7 / -4.9
     - -12.8 / -17.0
   * - port registers from the mean, SS (ps)
     - 54.9
     - 80.4

The input ports lose 777 hold cells, but the top's own group takes 424 more, and the port registers leave the sign-off window at global route already.
The step was not adopted. The rise in the top's own group most likely comes from the weight port registers into the staging register, which has a gate of its own and stays on the main tree, so the step needs that gate on the early branch too, and a bound on the port registers' late side.

Last ECO from the guides
------------------------

The last ECO now routes as the first ECO does: once its repair is placed, every signal wire goes and the router starts from the guides (``TOP_ECO_ROUTE = guides``).
Its repair keeps a setup margin of 15 ps (``TOP_LAST_ECO_SETUP_MARGIN``), since the first ECO's route from the guides moved setup from +7.1 to -5.2 ps.
``make THREADS=9 top-last-eco`` resized three cells to a faster Vt and added seven hold buffers; its session read setup +15.8 ps at SS and hold +10.0 ps at FF before the route.
The route took 45.3 minutes and ended with 0 violations, and its extraction reads setup +17.7 ps at SS and hold +8.0 ps at FF.
``make THREADS=9 top-final top-gds`` then wrote the first final database and GDS of the 1.1 top (22,396 cells).

``make THREADS=9 CHECK_THREADS=4 signoff`` on that build: ``signoff-tile`` passes (SIGNOFF PASS, tile_13), and ``signoff run signoff/mvu_top.toml`` ends::

    SIGNOFF FAIL mvu_top (not signed off): 27 passed; failed: clocks, record; open: drc

- ``clocks``: the 60 ``scan_in_port_q`` registers at +61.3 ps of the mean at SS in ``func`` (at most 58.8 ps), and 26 clock pins at up to 76.4 ps of slew at TT (at most 60 ps), the worst ``u_drain_bus.columns[3].up_drn_tile[0]``.
- ``record``: the die, core and cell area and the wire length are release 1.0's in ``runs/signoff.csv``; a ``--record`` run writes the 1.1 figures.
- ``drc``: 680 M4.S.2 markers, open on the tool row.
- Slack, electrical limits, IR, power (180.7 mW), LVS, routing and the rest pass.

The slew comes from the SRAM pairs of release 1.1.
The tree stage hangs each SRAM clock pin on the nearest ungated leaf, and with the two SRAMs of a column side by side, four leaves took two SRAM pins each (25 fF a pin) beside three to seven registers: 55 fF on a BUFx8, 106 ps at SS at their registers.
The own checks that ran before the next change stopped them (floorplan, top floorplan, scan shift at both levels, four-state, the tile's Vt mix) pass; ``make check-hold-cells`` fails on 4,381 hold cells.

Clock slew in the last ECO
--------------------------

The last ECO now also resizes, ahead of its timing repair, the driver of every clock net whose registers', clock gates' or SRAMs' clock pins see more slew at SS than a bound, one size at a time (BUFx4, BUFx8, BUFx12, BUFx16f), in up to three passes.
Resizing keeps the resizer's session, which a clock net whose pins move would stop (EST-0104).
A trial in a scratch session on the rerouted database also resized the leaves of the late ``scan_in_port_q`` registers: the larger buffers load the net that feeds all seven leaves, and the registers came out later, from +57.2 to +61.1 ps before to +60.5 to +64.5 ps after one size and +66.5 to +71.4 ps after two, so the last ECO does not do that.

With the bound at 75 ps at SS, the four SRAM-pair leaves went to BUFx16f in two passes, the repair made four Vt swaps and seven hold buffers, and the route from the guides ended with 0 violations: setup +6.3 ps at SS and hold +6.3 ps at FF on the extraction.
Sign-off of that layout still failed ``clocks`` on slew, at 61.1 ps at TT on ``bias_data[26]`` and four other pins, whose slew at SS is 63.9 ps: where the wire dominates, TT reads 0.96 of SS, while on the SRAM-pair leaves it read 0.72.
So the bound is now 58 ps at SS (``TOP_LAST_ECO_CLOCK_SLEW``), under sign-off's 60 ps at TT.
That run (``make THREADS=9 top-last-eco``) resized twelve leaves in its first pass and the four SRAM-pair leaves again in its second; five nets stay over 58 ps at SS on BUFx16f, the four SRAM-pair leaves (63.8 to 71.1 ps) and one leaf of the activation split gate (60.8 ps).
Its repair made six Vt swaps and nine hold buffers and placed setup at +15.1 ps and hold at +10.0 ps, the route took 42 minutes with 0 violations, and its extraction reads setup +7.9 ps at SS and hold +7.0 ps at FF.

Sign-off of the 1.1 top
-----------------------

``make -o build/mvu_top/6_3_eco.odb THREADS=9 top-final top-gds top-routed-image`` wrote the final database (22,397 cells, 3,349.8 um2), GDS and picture; ``-o`` keeps make from rebuilding the tree stage, whose script gained the ``TOP_PORT_BRANCHES`` step (off) while this run was under way.
``signoff run signoff/mvu_top.toml -j 9 --record --out build/signoff_top``::

    SIGNOFF FAIL mvu_top (not signed off): 27 passed; failed: clocks; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

- ``clocks`` fails on slew at TT: 4 pins over 60 ps, the worst ``bias_data[26]`` at 60.6 ps, on ``clknet_4_6__leaf_u_act_ingress.split_clk``, a leaf of the activation split gate whose wire dominates (the report names only the worst pin; on that leaf ``bias_data[26]``, ``[54]``, ``[56]`` and ``[58]`` read the highest slews at SS): at SS its driver's output reads 23.7 ps and its registers 62 to 64 ps, and taking the driver from BUFx12 to BUFx16f moved them only from 61.1 to 60.6 ps at TT. Splitting the leaf is a change of its connections, which only the tree stage makes; it is open, and the item is in a pending row.
- ``clocks`` also reads the 60 ``scan_in_port_q`` registers at +61.9 ps, open on its pending row.
- ``drc``: M4.S.2 markers inside the SRAM abstracts, open on the tool row.
- Passing: slack (setup +7.9 ps at SS; hold +4.1 ps at FF in ``func`` and +7.0 ps in ``shift``), electrical limits, IR (0.515% on VDD, 0.704% on VSS), power (180.8 mW at TT on the workload), LVS, routing, placement, corners, the benches, coverage and mutants.
- ``--record`` wrote the run's 15 figures to ``runs/signoff.csv`` (die 116,016 um2, cell area 3,349.8 um2, wire 583,442 um).

Own checks on the final database (``make -o build/mvu_top/6_3_eco.odb CHECK_THREADS=4`` each):

- ``check-top-floorplan``: ``check_top_floorplan: 25 passed, 0 failed``.
- ``check-hold-cells``: ``HOLD_CELLS FAIL: 4383 hold cells of 22295 cells (19.7%), target at most 3500`` (pending).
- ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 824 cycles at 10 ns, 880 clock gates held closed, scan_en held 6 periods, seed 1``.
- ``check-vt-mix-top``: ``VT_MIX PASS: SLVT 0.08% of 22397 cells, limit 35.00%``.
- ``port-clock``: ``PORT_CLOCK FAIL: 60 of 853 port registers beyond 58.8 ps of the mean``, offsets -51.4 to +61.9 ps, mean insertion 645.7 ps and latest 698.2 ps (pending).
- ``flat-timing``: ``FLAT_TIMING PASS`` at SS and FF in ``func`` and ``shift``, and ``ACCUMULATE_LOOP PASS at SS in func``.
- ``check-sram-power`` and ``check-sram-markers`` pass (every M4.S.2 marker inside one SRAM's abstract).

Hand-off views
--------------

``make -o build/mvu_top/6_3_eco.odb HANDOFF_THREADS=2 HANDOFF_TOP_RUN=top_18 HANDOFF_TILE_RUN=tile_13 handoff`` wrote both levels' views (31 files in the manifest) and read each back: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
The hand-off SDC gives the flow's worst slacks exactly in both modes at both corners, and the tile's LEF and Liberty are identical to the views that the top was built with.
The top's Liberty now comes from the tile's measured writer (``flow/views_liberty.tcl``), with an early and a late table for every register output arc and the checks measured from the ports. Against the routed top at its ports, model minus routed (ps)::

    corner  check         ports  from                    to
    SS      input setup    535   -0.3 (wgt_valid)        +689.4 (rst_n)
    SS      input hold     534   -9.0 (ring_in)          +3.7 (wgt_valid)
    SS      output setup   299   -46.9 (scan_out[0])     -17.4 (ring_out)
    SS      output hold    299   -45.5 (scan_out[0])     +1.3 (scan_out[139])
    FF      input setup    535   -1.5 (wgt_valid)        +439.8 (rst_n)
    FF      input hold     534   -5.0 (ring_in)          +3.1 (wgt_valid)
    FF      output setup   299   -28.9 (scan_out[0])     -11.0 (res_valid)
    FF      output hold    299   -28.4 (scan_out[0])     -3.8 (scan_out[139])

Release 1.0's model (``write_timing_model``, top_14) read input hold 13.6 to 50.0 ps and ``ring_out`` hold 267.6 to 370.5 ps better than the routed top.
Input hold through the new model is at most 3.7 ps better than routed (``wgt_valid`` at SS, 3.1 ps at FF), so the aim of a model no better than the routed top is met within 3.7 ps, not exactly; why that one port reads better was not traced.
``rst_n`` stands apart as before: the model cannot carry the reset's bound of one core period.
The outputs read up to 45.5 ps worse through the model than routed (``scan_out[0]``), which is on the safe side and was not traced; ``scan_out[0]``'s hold through the model at SS is -3.6 ps, where the routed top has +41.9 ps, so a chip would see a false hold miss there at SS.

Why ``ring_out`` read better through release 1.0's model, traced by ``report_checks -to ring_out`` on this layout at both corners:
``ring_out`` is ``u_ring.ring_word_q[0]`` gated by the ring's synchronized reset.
Its latest path starts at ``ring_word_q[0]``, whose leaf the ``ring_clk`` tree reaches at 328.6 ps at SS, and arrives at 653.1 ps; its earliest starts at the reset synchronizer's output ``u_ring.u_reset_sync.synced_n``, clocked at 186.1 ps, and arrives through the gating at 395.1 ps (FF: 434.2 and 226.8 ps).
``write_timing_model`` writes one table an arc from the late analysis, so its hold check at ``ring_out`` took the latest path, 258 ps (SS) and 207 ps (FF) after the earliest, which matches the 267.6 to 370.5 ps of release 1.0's layout in size.
The early table of the measured writer takes the earliest path: ``ring_out``'s hold through the new model reads -7.0 ps at FF where the routed top reads +4.1 ps.
