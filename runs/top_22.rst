top_22: the top with the status crossing repaired
=================================================

Release 1.1's core side of the status crossing answered the ring's request a second time after a core reset.
``mvu_handshake`` reset ``status_acknowledge`` to 0 while the ring's ``status_request`` stayed as it was, so out of reset the core found the request unanswered, wrote ``status_hold`` and toggled the acknowledge, at a moment that nothing ordered against the ring's take of the copy that it had already seen acknowledged.
The acknowledge now has no reset and follows the synchronized request, in reset too (specification, Ring and crossings).
The ring then takes the copy held from before the reset, and no answer is pending when the reset ends.

The timed check ``make check-crossing`` (``tb/mvu_crossing_tb.v``, Icarus) steps 200 core resets of 3 to 6 cycles across ``ring_clk`` and 200 ring resets across ``clk``, and fails on any take of a hold register less than one ``clk`` period after a write of it.
On release 1.1's RTL it failed::

    CROSSING FAIL at 3965.000 ns: the ring takes status_hold 0.116 ns after the core wrote it
    ...
    CROSSING FAIL at 43605.000 ns: the ring takes status_hold 0.684 ns after the core wrote it
    CROSSING status_hold: 6877 takes, the closest 0.028 ns after a write
    CROSSING FAIL: 11 errors

Its core-reset sweep also counted 3,660 status takes in 43.7 us against 1,454 after the repair: after some resets two toggles were in flight, and the ring took a copy at every ``ring_clk`` edge, each at a fixed phase to a write.
With the repair it passes::

    CROSSING status_hold: 4644 takes, the closest 26.476 ns after a write
    CROSSING cfg_enable_hold: 601 takes, the closest 2.356 ns after a write
    CROSSING PASS: 200 core resets and 200 ring resets, every take at least one clk period after its write

The configuration crossing was not changed: the ring writes its hold register only at the edge at which it toggles the acknowledge, and the core takes the copy within three ``clk`` cycles of that toggle (2.36 ns at the closest).
The 12 bench runs, coverage and mutants pass on the new RTL (CI, with the same equivalent survivor as before, doc/mutants.rst).

Run
---

``make THREADS=10 CHECK_THREADS=3 signoff`` in the working checkout on a new machine, with the build inputs of commit ``80f3ef8`` (later commits change only records), from 19:10 UTC with the tile of tile_15 already built.
The top took 2 hours and 43 minutes from synthesis to its GDS (19:10 to 21:53).
``make handoff`` (``HANDOFF_TOP_RUN=top_22 HANDOFF_TILE_RUN=tile_15``) ran beside the sign-off steps.

The new RTL removes one gate and synthesizes to 13,453 cells, and placement starts from a different netlist, so the layout is new, on release 1.1's floorplan and scripts.

.. list-table::
   :header-rows: 1

   * - stage (flow's reports, SS setup / FF hold, ps)
     - release 1.1 (top_19, top_20)
     - top_22
   * - tree
     - +21.0 / +5.9, 20,023 cells
     - +24.6 / +9.8, 19,525 cells
   * - global route, after repair
     - -4.0 / -5.4, 21,663 cells
     - -28.0 / +7.4, 20,719 cells
   * - last ECO, placed
     - +24.9 / -
     - +24.4 / +10.0
   * - final (func)
     - -15.6 / +6.6 (top_20)
     - +21.8 / +7.4, 21,215 cells

The flow's sessions read the SDC before the extraction, so their input setup at SS reads about 27 ps worse than sign-off (runs/top_20.rst); the -28.0 ps at global route was ``wgt_valid`` to ``u_weight_ingress.accept_index_q[7]``.
The swap stage, which reads as sign-off does, read +28.7 ps at SS and made no swap.

Sign-off
--------

``signoff run signoff/mvu_top.toml`` (signoff 1.6d, ``-j 10``, inside ``make signoff``)::

    SIGNOFF FAIL mvu_top (not signed off): 26 passed; failed: slack, electrical, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

- setup +28.7 ps at SS (``u_weight_ingress.stage_index_q[6]`` to a weight SRAM's write data), output setup +69.7 ps (``res_valid``); output hold +33.8 ps at FF;
- hold at FF fails on three endpoints::

      fail hold/func/FF: -0.010478 ns (at least 0), ring_in to u_ring.ring_word_q[31]$_SDFFE_PN0P_/D; 3 of 12334 endpoints miss, by 0.01863 ns in all

- electrical fails on four clock buffer inputs of the ``ring_clk`` tree::

      fail slew/func/SS: 4 pins over; worst clkbuf_3_5_0_ring_clk/A 0.333 ns (at most 0.32), clkbuf_3_6_0_ring_clk/A 0.3329 ns (at most 0.32)

- clocks pass: port skew 44.6 ps at SS against 58.8 ps (0 of 852 port registers over), clock slew 50.0 ps at TT, mean ``clk`` arrival 620.5 ps at SS;
- power 181.0 mW at TT on the workload, IR drop 0.72% on VDD and 0.83% on VSS against 1.5%;
- drc stays open on its tool row: 736 M4.S.2 markers in 240 windows, no other rule beyond a stock block's;
- record fails on the cell area alone (3,255.6 um2 against top_20's 3,368.5 um2 within 67.4), the layout being a new one.

With the two misses below listed in signoff/pending, ``signoff run signoff/mvu_top.toml --record -j 10`` on the same database recorded runs/signoff.csv again and gave::

    SIGNOFF OPEN mvu_top (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Cause of the two misses
~~~~~~~~~~~~~~~~~~~~~~~

The ring's registers were placed in the spine, about x = 155 to 164 um and y = 139 to 142 um, while the ring pins stand above the west end.
The ``ring_clk`` tree's root buffer stands at (75.3, 144.2) um, and one of its two level-one buffers, ``clkbuf_1_1_0_ring_clk``, at (13.6, 214.9) um by the pins.
That buffer drives two loads beside it and four more (two level-two buffers and two leaf copies) about 200 um away beside the ring's registers, so its net carries 56.7 fF, and its far end sees 333 ps of slew at SS.
The flow's repairs fix slew on signal nets only, and its last ECO resizes the drivers of slow leaves, which does not shorten a wire, so the flow's own final report showed the same four pins and nothing mended them.
The same net makes the hold miss: ``u_ring.ring_word_q[31]``'s clock comes through ``clkbuf_3_6_0_ring_clk``, which takes 145 ps at FF with its slow input, while ``ring_in``'s port delay counts from ``u_ring.u_reset_sync``'s register on a branch whose buffer takes 31 ps.
The flow's sessions read +7.4 ps there, because they count the port budgets from another register.
Release 1.1's placement (top_21) had no such net, and its sign-off passed both checks.

Both rows stand in signoff/pending with their figures.

One clock ECO was tried on a copy of the routed database, with a scratch script that is not in the repository: every clock-tree sink farther than 150 um from its driver moves to another net of the same clock and tree level whose wire already passes near it.
Only ``ring_clk`` matched, and its four far loads moved to ``clkbuf_1_0_0_ring_clk``'s net, 4.4 um from them and at the same depth as that buffer's own four loads.
The router's ECO mode, which keeps the untouched wires, did not converge: its passes over the whole die ended at 266 and then 222 violations (M1 and M2 spacing), and its third pass stopped on ``[ERROR DRT-1231]`` (``tiles\[15\].u_wgt_mem.rdata\[8\]$_DFF_P_/SE does not have access point``), as in top_18.
The run was stopped after 46 minutes with no routed result, so nothing about the new tree was measured.
The next attempt makes the change before the route, in the clock tree stage, or routes the ECO from the guides as the flow's ECOs do.

Own checks
----------

From ``make signoff``:

- ``check-hold-cells``: ``HOLD_CELLS PASS: 2999 hold cells of 21113 cells (14.2%), target at most 3500``, the first layout to meet release 1.1's target (top_21: 4,203), so its pending row was removed; no change was aimed at it, and the cause of the fall has not been traced.
- ``check-top-floorplan``: 25 passed, 0 failed; ``check-floorplan`` (tile): 10 passed;
- ``check-scan-shift-top``: ``SCAN_SHIFT PASS: 140 chains, 826 cycles at 10 ns, 880 clock gates held closed, scan_en held 6 periods, seed 1``; the tile's: 8 chains, 658 cycles;
- ``check-four-state``: ``XCHECK PASS``; ``check-crossing``: ``CROSSING PASS`` (above);
- ``check-vt-mix-top``: SLVT 0.17% of 21,215 cells; the tile's 0.22% of 26,181;
- ``check-file-distance``: 13.5 um against 20 um;
- ``port-clock``: ``PORT_CLOCK PASS: 853 port registers within 58.8 ps of the mean (offset only)``; the insertion is 621.4 ps at the port registers (646.3 ps latest), under release 1.1's 656.2 ps and still over the specification's 400 ps (pending);
- ``check-sram-power``: ``SRAM_POWER PASS: 17 SRAMs at 3.0 mW or more``;
- ``check-sram-markers``: ``M4.S.2: 736 markers, 736 inside the fakeram_256x64 abstract of 17 instances``, PASS;
- ``flat-timing``: SS passes in ``func`` and ``shift`` (setup +15.4 ps, hold +20.8 ps, the accumulate loop +167.6 ps in each of the 16 tiles); FF in ``func`` fails on the same endpoints as sign-off (``FLAT_TIMING FAIL at FF in func: 2 faults``, hold -10.5 ps, ``ring_in`` to ``u_ring.ring_word_q[31]``), and the make target stopped there, so FF in ``shift`` did not run.

Hand-off
--------

``make HANDOFF_THREADS=3 HANDOFF_TOP_RUN=top_22 HANDOFF_TILE_RUN=tile_15 handoff`` wrote 31 files and read them back: ``HANDOFF_CHECK PASS: mvu_tile mvu_top``.
The hand-off SDCs give the flow's worst slacks exactly, including the -10.5 ps at FF.
Through the top's Liberty, input hold reads -9.4 (``ring_in``) to +3.6 ps against the routed top at SS and -5.3 to +2.7 ps at FF; the tile's LEF and Liberty are identical to the views that the top was built with.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top_21)
     - top_22
   * - cells, cell area
     - 22,357, 3,368.5 um2
     - 21,215, 3,255.6 um2
   * - hold cells
     - 4,203
     - 2,999
   * - setup at SS (sign-off)
     - +11.2 ps
     - +28.7 ps
   * - hold at FF (sign-off)
     - +5.6 ps
     - -10.5 ps (``ring_in``)
   * - ``ring_clk`` buffer input slew at SS
     - under 320 ps
     - 333.0 ps on four pins
   * - ``clk`` insertion at the port registers, SS
     - 656.2 ps
     - 621.4 ps
   * - power at TT, IR drop (VDD, VSS)
     - 181.9 mW, 0.67%, 0.85%
     - 181.0 mW, 0.72%, 0.83%
   * - drc markers (all inside the SRAM abstract)
     - 718
     - 736

What was not done: a routed clock ECO for the ``ring_clk`` net, the flat FF session in ``shift``, and a trace of why the hold cells fell.

The ``ring_clk`` net was mended in the last ECO of the next run, top_23 (runs/top_23.rst).
