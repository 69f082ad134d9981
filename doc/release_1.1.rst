Shoreline-MVU 1.1
=================

Release 1.1 hands over the hard macro ``mvu_top`` and its tile ``mvu_tile`` at smaller outlines, with the function, frequency and targets of release 1.0, built from commit ``84545bb``.
Every figure below comes from one ``make signoff`` on a clean checkout with an empty build folder (runs tile_14 and top_21, runs/release_1.1.rst), and the hand-off views from ``make handoff`` on the same build.
The clone was taken at commit ``04d2d54`` and moved forward by ``git pull`` to ``84545bb`` before any stage read what the later commits change (runs/release_1.1.rst); later commits change only records and documents, and none changes a script or setting that a build stage reads.

Status
------

- ``mvu_tile`` is signed off: ``signoff run`` gives SIGNOFF PASS.
- ``mvu_top`` is not signed off. ``signoff run`` gives SIGNOFF OPEN: 28 checks pass, slack, clocks, electrical limits, LVS, routing, IR and power among them, and only drc stays open, on its tool row in ``signoff/pending``: its 718 M4.S.2 markers all lie inside the kit's ``fakeram_256x64`` LEF abstract, which the sign-off run draws into its deck windows because the SRAM has no layout, and ``make check-sram-markers`` stands in for the rule and passes.
- The own checks pass but one: scan shift through every chain at both levels, the four-state reset check, flat timing at SS and FF in both modes with every endpoint timed and the accumulate loop of each of the 16 tiles, Vt mix, both floorplans, the file entry to adder distance, the port register offsets, SRAM power and the SRAM markers. ``check-hold-cells`` fails: 4,203 hold cells against release 1.1's target of 3,500, which three attempts missed and which stays pending.
- Pending as in release 1.0: the ``clk`` insertion at the port registers, 656.2 ps at SS against the specification's 400 ps (1.1's own bound, no worse than 1.0's 669 ps, is met).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (tile_12, top_16)
     - release 1.1 (tile_14, top_21)
   * - tile outline
     - 59.616 x 84.240 um, 5,022.1 um2
     - 56.160 x 79.110 um, 4,442.8 um2 (11.5% less)
   * - top outline
     - 576.288 x 231.660 um, 133,503 um2
     - 515.214 x 225.180 um, 116,016 um2 (13.1% less)
   * - tile cells, routed
     - 26,131
     - 26,181
   * - top cells, routed, of its own
     - 25,341, 3,708.5 um2
     - 22,357, 3,368.5 um2
   * - top hold cells, routed
     - 6,982
     - 4,203 (target at most 3,500, pending)
   * - tile setup at SS / hold at FF / accumulate loop
     - +141.4 / +3.9 / +169.2 ps
     - +93.2 / +6.5 / +167.6 ps
   * - top setup at SS / hold at FF (sign-off)
     - +17.2 / +4.3 ps
     - +11.2 / +6.6 ps (registers, both modes); +5.6 ps at ``ring_out``
   * - top power at TT on the workload
     - 181.3 mW
     - 181.9 mW
   * - top static IR drop, worst rail
     - 0.71%
     - 0.85% (VSS; VDD 0.67%)
   * - tile static IR drop
     - 0.285%
     - 0.293%
   * - clock slew at TT, worst pin of the top
     - under 60 ps
     - 50.7 ps
   * - port register offset from the mean, SS
     - within 58.8 ps
     - within 58.8 ps, 48.5 ps worst
   * - ``clk`` insertion at the port registers, SS, routed
     - 669.0 ps
     - 656.2 ps
   * - SLVT share (tile, top)
     - 0.28%, 0.27%
     - 0.22%, 0.19%
   * - top's Liberty, input hold against the routed top
     - 13.6 to 50.0 ps better
     - -9.1 to +3.0 ps at SS, -5.0 to +2.6 ps at FF

What changed
------------

- The tile is an outline of its own at 70% (the specification's 62% stays release 1.0's), with placement density 0.78 and lane regions 0.72 (specification, Floorplan; runs/tile_13.rst).
- The top's spine takes the activation SRAM, so the west end is only the port band, with spine bands of 12.15 um and 18.54 um SRAM channels (runs/top_18.rst).
- The top's scan chains are ordered by clock leaf, input port registers are aimed early, and late ones take clock branches of their own (``TOP_PORT_BRANCHES``, runs/top_19.rst).
- The last ECO routes from the guides and resizes clock drivers over 58 ps of slew at SS; a swap stage behind it mends setup with SLVT twins, which change no wire, judged as sign-off reads the layout (runs/top_20.rst).
- The top's hand-off Liberty comes from the tile's measured early and late view writer.

Known limitations
-----------------

- 4,203 of the top's 22,357 cells are hold cells, against release 1.1's target of 3,500; what is left lies behind the two input port gates, whose launched paths miss hold before any repair, and at the weight SRAMs' write data (runs/top_19.rst). The ECO's estimate for short nets is not corrected (design review C13).
- The flow's sessions before the swap stage read the SDC before the extraction, so they count the port budgets from another register than sign-off: input setup at SS reads 26.8 ps worse and input hold at FF 11.8 ps better than in sign-off on top_19's layout (runs/top_20.rst). The stage reports of the flow therefore differ from sign-off on port paths.
- ``clk`` insertion at the port registers, 656.2 ps against 400 ps (design review R11): a chip whose tree cannot start the macro's clock that far ahead of its own registers must take the difference from the port budgets (integration notes, section Insertion and spread).
- drc on the top, a tool row: the sign-off command judges the SRAM's LEF abstract in place of a layout, and the markers lie inside that abstract. A chip must check the real SRAM layout in its place.
- The top's measured Liberty is at most 3.0 ps optimistic on input hold and up to 44.9 ps pessimistic at the outputs: through it ``res_valid``'s setup at SS reads -3.7 ps (+13.8 ps routed) and ``ring_out``'s hold at FF -4.9 ps (+5.6 ps routed), so a chip should read a miss at the macro's ports on the netlist and SPEF (integration notes, section Read-back).
- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate.

Rebuilding
----------

``make signoff`` rebuilds both levels from the committed files to GDS, runs ``signoff run`` on each level and every own check, and prints a summary; on 10 threads it took 4 hours and 9 minutes, beside other runs, and ``make handoff`` 33 minutes.
``make handoff`` then writes the views into ``build/handoff`` and reads them back.
