Shoreline-MVU 1.0
=================

Release 1.0 hands over the hard macro ``mvu_top`` and its tile ``mvu_tile``, built from commit ``2888f0c``.
Every figure below comes from one ``make signoff`` on a clean checkout of that commit with an empty build folder (runs tile_12 and top_16, runs/release_1.0.rst), and the hand-off views from ``make handoff`` on the same build.
Later commits change only records and documents; none changes a script or setting that a build stage reads.

Status
------

- ``mvu_tile`` is signed off: ``signoff run`` gives SIGNOFF PASS with 27 checks, and ``signoff run --release``, which fails any open item, gives SIGNOFF PASS as well.
- ``mvu_top`` is not signed off. ``signoff run`` gives SIGNOFF OPEN: 28 checks pass, slack, electrical limits, clocks, LVS, routing, IR and power among them, and only drc stays open, on its tool row in ``signoff/pending``. Its 562 M4.S.2 markers all lie between the signal pins and supply bars of the kit's ``fakeram_256x64`` LEF abstract, which the sign-off run draws into its deck windows because the SRAM has no layout; ``make check-sram-markers`` stands in for the rule and passes. ``signoff run --release`` fails any open item, so it was not run on the top.
- The own checks all pass: scan shift through every chain at both levels, the four-state reset check, flat timing at SS and FF in both modes with every endpoint timed and the accumulate loop of each of the 16 tiles, Vt mix, both floorplans, the file entry to adder distance, the port register offsets, SRAM power and the SRAM markers.
- One target of the specification is missed and stays pending: the ``clk`` insertion at the port registers, 669.0 ps at SS against 400 ps (design review R11). Three attempts of different kinds missed it; the best, with the ``clk`` pin at the middle of the north edge, reached 539.2 ps at global route and is not the layout released (runs/top_15.rst).

What is in the release
----------------------

- ``mvu_top``: 576.288 x 231.660 um, 16 copies of ``mvu_tile`` in two mirrored rows of eight and 17 ``fakeram_256x64`` SRAMs in a spine between them, for 850 MHz (1.176 ns).
- ``mvu_tile``: 59.616 x 84.240 um, four BF16 lanes with FP32 accumulation, signed off alone.
- The hand-off views of both levels (integration notes, section Hand-off views): GDS, LEF abstract, Liberty at SS and FF, netlists with and without supply pins, SPEF, SDC for ``func`` and ``shift``, pin table and scan description, with a manifest that names the generator, run and commit of each file.

Figures
-------

From the release run's sign-off reports (``build/signoff_tile/report.json``, ``build/signoff_top/report.json``), and equal to tile_10's and top_14's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mvu_tile``
     - ``mvu_top``
   * - cells placed (synthesis)
     - 26,131 (25,342)
     - 25,341 of its own (13,429), 6,982 of them hold cells
   * - setup slack at SS, 5% OCV
     - +141.4 ps
     - +17.2 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +3.9 ps, +3.9 ps
     - +7.7 ps, +4.3 ps
   * - accumulate loop, its own path group
     - +169.2 ps
     - +169.2 ps in each of the 16 tiles (flat timing)
   * - static IR drop
     - 0.285%
     - 0.71%
   * - power at TT on the workload
     - 7.15 mW
     - 181.3 mW
   * - ``clk`` mean arrival at the registers, SS
     - 203.0 ps
     - 679.7 ps; 669.0 ps at the port registers, against 400 ps
   * - throughput
     - 64 fused BF16 multiply-adds a cycle, 512 cycles a block
     - the same, counted at the result port

Known limitations
-----------------

The open rows of ``signoff/pending``, the design review's open findings and the limits that the integration notes list:

- ``clk`` insertion at the port registers, 669.0 ps against 400 ps (R11): a chip whose tree cannot start the macro's clock about 0.67 ns ahead of its own registers must take the difference from the port budgets (integration notes, section Insertion and spread).
- drc on the top, a tool row: the sign-off command judges the SRAM's LEF abstract in place of a layout, and the markers lie inside that abstract. A chip must check the real SRAM layout in its place.
- The top's Liberty reads input hold 21.5 to 50.0 ps better than the routed top at SS and 13.6 to 30.8 ps at FF, so a chip should time port hold on the netlist and SPEF (integration notes, section Read-back).
- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate.
- 6,982 of the top's 25,341 cells are hold cells; about 1,000 of them come from the ECO's 15 ps margin, which left the worst endpoint no better than top_13's 10 ps margin did, because the ECO's placement estimate overrates the short nets that it splits (design review C13).
- An ECO round routes the whole top again from the guides, 39 minutes on 12 threads (top_14).

Rebuilding
----------

``make signoff`` rebuilds both levels from the committed files to GDS, runs ``signoff run`` on each level and every own check, and prints a summary; on 10 threads it took 4 hours and 26 minutes, beside other runs.
``make handoff`` then writes the views into ``build/handoff`` and reads them back.
The tools are those that the README lists; the build reads nothing outside the checkout but the installed tools and the ASAP7 platform.
