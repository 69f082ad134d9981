top_23: the top with the status crossing repaired, and its ring_clk net mended in the last ECO
==============================================================================================

top_22 (runs/top_22.rst) carried the repaired status crossing, but one net of its ``ring_clk`` tree was 200 um long: the level-one buffer ``clkbuf_1_1_0_ring_clk`` stood by the ring pins at the north-west corner and drove, besides two loads there, four loads in the spine beside the ring's registers.
Four clock buffer inputs saw 333 ps of slew at SS against the Liberty's 320 ps, and ``ring_in`` missed hold at FF by 10.5 ps.

Cause and mend
--------------

The slew is the wire's, not the driver's.
On top_22's database and extraction, at SS, with the driver (a BUFx12) replaced in one session at a time:

.. list-table::
   :header-rows: 1

   * - driver of ``clknet_1_1_0_ring_clk``
     - slew at ``clkbuf_3_5_0_ring_clk/A``, SS
     - hold at ``u_ring.ring_word_q[31]``, FF
   * - BUFx12 (as built)
     - 333.0 ps
     - -10.5 ps
   * - BUFx12, SLVT
     - 328.0 ps
     - -9.3 ps
   * - BUFx16f
     - 325.7 ps
     - -10.2 ps
   * - BUFx24
     - 319.8 ps
     - -9.8 ps

So no resize mends the net, and the four far loads need another driver.
The other level-one buffer's net, ``clknet_1_0_0_ring_clk``, already passes 4.4 um from them.

The last ECO (``flow/top_eco_last.tcl``) now moves, before its repair, every clock tree sink that stands more than 150 um from its driver to a driver of the same clock and tree level whose net passes within 20 um of those sinks (``flow/top_clock_moves.tcl``; ``TOP_LAST_ECO_FAR_SINK``, ``TOP_LAST_ECO_SHORT_WIRE``).
On top_22's rerouted database it moved the four sinks, and left two ``clk_regs`` nets with three far sinks in all, for which no nearer driver of their level exists::

    clock moves: clknet_3_7_0_clk_regs keeps 2 sinks beyond 150 um, no nearer driver of its level
    clock moves: clknet_3_5_0_clk_regs keeps 1 sinks beyond 150 um, no nearer driver of its level
    clock moves: 4 sinks of clknet_1_1_0_ring_clk at (157.3, 141.3) move to clknet_1_0_0_ring_clk, 4.4 um from them

The registers behind the moved sinks then take their clock earlier (on top_22, ``clkbuf_3_6_0_ring_clk`` took 145 ps at FF with its slow input, where a buffer on a fast branch took 31 ps), so paths that they launch lose hold margin: the ECO's hold repair found 120 endpoints under its 10 ps margin, worst -23.9 ps at ``u_ring.ring_word_q[14]``'s scan input, and mended them all with 13 hold buffers (+10.0 ps at its placement estimate).
A session on the same database before this change, with the move applied and a repair of two passes only, had found 54 such endpoints; it was a probe, and its figures are not a result.

Run
---

``make THREADS=10 top`` in the working checkout at commit ``f7a3eb8``, on the build folder of top_22: every stage up to the reroute had unchanged inputs and was not run again, so top_23 shares top_22's synthesis, placement, tree, route and first ECO, and differs from the last ECO on.
The run took 44 minutes (00:18 to 01:02 UTC): the last ECO 39, 37 of them in its detailed route from the guides by the router's count, which ended with no violation.
The swap stage read +19.5 ps of setup at SS and +3.1 ps of hold at FF in both modes, and made no swap.

.. list-table::
   :header-rows: 1

   * - stage (flow's reports, SS setup / FF hold, ps)
     - top_22
     - top_23
   * - last ECO, before (the same database)
     - +7.8 / -2.5
     - +7.8 / -2.5
   * - last ECO, placed
     - +24.4 / +10.0
     - +24.4 / +10.0
   * - final (func), cells
     - +21.8 / +7.4, 21,215
     - +19.5 / +3.1, 21,221

Sign-off
--------

``signoff run signoff/mvu_top.toml --record -j 14`` (signoff 1.6d), alone on the machine, with the two rows of top_22's misses taken out of signoff/pending::

    SIGNOFF OPEN mvu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

- setup +19.5 ps at SS (``u_weight_ingress.stage_index_q[6]`` to a weight SRAM's write data), output setup +68.5 ps; setup in ``shift`` +1,001 ps;
- hold +3.1 ps at FF in both modes (``column_pre_data[245]`` to ``tiles[7].u_tile/pre_data[21]``), +16.8 ps at SS; output hold +32.9 ps at FF;
- electrical: no pin over a limit in any mode or corner; worst slew 295.1 ps at SS (``place9692/Y``, a signal net) against 320 ps; the four former ``ring_clk`` pins read 79.5 ps at SS in a session of the flow's own on the final database and extraction;
- clocks: port skew 44.2 ps at SS against 58.8 ps (0 of 852 port registers over), ``ring_clk`` port skew 6.6 ps, clock slew 48.2 ps at TT (0 of 4,437 pins over), mean ``clk`` arrival 620.6 ps at SS;
- power 181.0 mW at TT on the workload, IR drop 0.72% on VDD and 0.83% on VSS against 1.5%;
- drc stays open on its tool row: 736 M4.S.2 markers in 240 windows, no other rule beyond a stock block's;
- runs/signoff.csv holds the run's 15 figures (setup 0.019541 ns, hold 0.003119 ns, 25,279 timed endpoints).

This is the sign-off state of release 1.1's top (top_21: 28 passed, only drc open), with the status crossing repaired.

Own checks
----------

``make THREADS=10 CHECK_THREADS=3 signoff`` on the same databases ran both levels' sign-off and every own check; its summary lists every step as PASS but the top's sign-off, OPEN on drc's tool row as above (the tile: ``SIGNOFF PASS mvu_tile: 28 passed``; the top's second run: ``29 passed; open: drc``, the record now comparing equal to the one written above).

- ``check-hold-cells``: ``HOLD_CELLS PASS: 3005 hold cells of 21119 cells (14.2%), target at most 3500``;
- ``check-top-floorplan``: 25 passed, 0 failed; ``check-floorplan`` (tile): 10 passed;
- ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 826 cycles at 10 ns, 880 clock gates held closed, scan_en held 6 periods, seed 1``; the tile's: 8 chains, 658 cycles;
- ``check-four-state``: ``XCHECK PASS``; ``check-crossing``: ``CROSSING PASS: 200 core resets and 200 ring resets, every take at least one clk period after its write`` (the closest status take 26.476 ns after a write);
- ``check-vt-mix-top``: ``VT_MIX PASS: SLVT 0.17% of 21221 cells``; ``check-file-distance``: 13.5 um against 20 um;
- ``flat-timing``: ``FLAT_TIMING PASS`` at SS and FF in ``func`` and ``shift``, no unconstrained endpoint; setup +19.3 ps and hold +20.9 ps at SS, hold +2.5 ps at FF in both modes (``column_pre_data[245]`` to ``tiles[7].u_tile/t1_pre_data[21]``, 0.6 ps under the hierarchical figure), the accumulate loop +167.6 ps in each of the 16 tiles;
- ``port-clock``: ``PORT_CLOCK PASS: 853 port registers within 58.8 ps of the mean (offset only)``; insertion 621.6 ps mean and 645.8 ps latest at the port registers, over the specification's 400 ps (pending, as before);
- ``check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``;
- ``check-sram-markers``: ``M4.S.2: 736 markers, 736 inside the fakeram_256x64 abstract of 17 instances``, PASS.

Hand-off
--------

``make HANDOFF_THREADS=3 HANDOFF_TOP_RUN=top_23 HANDOFF_TILE_RUN=tile_15 handoff``, beside the sign-off steps, wrote 31 files and read them back: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
The hand-off SDCs give the flow's worst slacks exactly (hold +3.1 ps at FF in both modes).
Through the top's Liberty, input hold reads -9.6 (``ring_in``) to +3.6 ps against the routed top at SS and -5.4 to +2.8 ps at FF; the tile's LEF and Liberty at SS and FF are identical to the views that the top was built with.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top_21)
     - top_22
     - top_23
   * - cells, cell area
     - 22,357, 3,368.5 um2
     - 21,215, 3,255.6 um2
     - 21,221, 3,256.2 um2
   * - setup at SS (sign-off)
     - +11.2 ps
     - +28.7 ps
     - +19.5 ps
   * - hold at FF (sign-off)
     - +5.6 ps
     - -10.5 ps (``ring_in``)
     - +3.1 ps
   * - slew, worst pin over 320 ps at SS
     - none
     - four ``ring_clk`` buffer inputs, 333.0 ps
     - none
   * - port skew at SS, clock slew at TT
     - 48.5 ps, 50.7 ps
     - 44.6 ps, 50.0 ps
     - 44.2 ps, 48.2 ps
   * - power at TT, IR drop (VDD, VSS)
     - 181.9 mW, 0.67%, 0.85%
     - 181.0 mW, 0.72%, 0.83%
     - 181.0 mW, 0.72%, 0.83%
   * - sign-off
     - OPEN, drc only
     - OPEN, drc, slack and electrical
     - OPEN, drc only

What was not done: a rebuild of top_23 from a clean checkout, which a release needs (about four hours), and a trace of why the hold cells fell from release 1.1's 4,203.
