Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it.
Each row is a case that fails under the plan as first written, with its fix and the test or run that must show the fix holds.
Rows R10 and R11 come from a second reading of the plan. Their cases were worked on paper and then held to the design as it stands.
Rows A1 to A6 come from a reading of the release 1.1 plan (area recovery) against the requirements and the design of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 25,000 cells of 0.1 um2 at 62% need 4,032 um2 (53.7 x 75.1 um), but the first floorplan drew 60 x 84 um, which starts at 49.6% and makes the top 18% larger than needed
     - serious
     - the tile outline is the synthesized cell area, scan flops included, divided by 0.62, at 1:1.4, and the top is sized from it
     - first synthesis and the floorplan derived from it; the CI floorplan check holds utilization at 62%
   * - R2
     - one M9 feed point a bump on a 50 um pitch reads 2.7% of drop at 1.6 W/mm2; the spine holds two SRAMs per column and reaches about 2.5 W/mm2 with each SRAM at 3 mW, over the top's 1.5% share
     - serious
     - bumps are modelled as feed points on the M9 straps under a 16 um pad on a 50 um grid, with a row on the spine axis; denser straps over the spine; each SRAM counts at 3 mW
     - sign-off ir at both levels with the bump model; a check that each SRAM's power is at least 3 mW
   * - R3
     - a pass length held in the ring returns to its default after a core reset alone, while the ring still holds the old value and sends nothing; passes end early and the bias beats queue behind rows whose half is never freed, so the engine deadlocks
     - serious
     - the pass length travels in band on ``act_last``; the core pulls its configuration after every core reset and applies it only at a pass boundary
     - bench run ``core_reset``: a core reset during multi-block passes, then bit-exact results
   * - R4
     - ``rst_n`` falls between two edges; synchronously reset ready registers still show 1 at the next edge, and a beat transfers and is then dropped by the reset
     - serious
     - the ready and valid outputs are gated by the reset synchronizer's last stage, so they fall at the same edge as the internal reset takes effect; the interface names that edge; a ring reset lasts at least three ``ring_clk`` edges (see also R10)
     - bench run ``core_reset`` with every stream valid while ``rst_n`` falls, and the bench's check that no beat transfers while the core is in reset
   * - R5
     - the weight producer, held at beat 202 of a block by a core reset, resumes there; the engine takes it as row 0, group 0, and every later block lands in the wrong tiles unnoticed
     - serious
     - a core reset aborts every pass and both producers restart at a pass start; ``wgt_last`` and ``act_last`` frame the streams and a mismatch sets a sticky framing error
     - bench runs ``core_reset`` (reset mid-block and restart) and ``framing`` (a misplaced ``wgt_last`` must set the framing error), and the stream bench's ``framing_reset`` (row beats with ``act_bias`` set must set it, and a core reset among them must clear it)
   * - R6
     - a ring update or ring reset at a random core cycle changes the pass length mid-pass, so the pass ends at neither length and no model can be bit-exact
     - serious
     - the ring holds no pass length, and configuration is taken only at pass boundaries
     - bench runs ``ring_update`` and ``ring_reset`` in mid-traffic with unchanged results
   * - R7
     - ``res_ready`` low for one cycle while tile column 0 drains: about 13 entries are in flight and already overwritten by their preloads, so about 10 are lost
     - serious
     - credit-based drain: a read is issued only when the collector FIFO has room for every entry in flight
     - bench run ``backpressure`` with random ``res_ready`` stalls, every result beat checked exactly once
   * - R8
     - the activation SRAM is busy half the time; with the bias beats ahead of the rows, the next half completes about 60 cycles before the pass ends and a 64-cycle result stall costs 4 to 8 cycles a pass
     - minor
     - each pass sends its first block's rows before its bias beats, and ``act_ready`` throttles to three beats in four cycles
     - bench run ``workload``: 512 cycles a block with result stalls present
   * - R9
     - a clock gate per bank never closes, because the live bank is written every cycle, and protecting the other contexts would need 1,184 hold multiplexers per tile in the densest region
     - minor
     - one clock gate per file entry, enabled by its decoded write
     - tile synthesis report: one gate for each entry, no hold multiplexers on the file
   * - R10
     - the weight stream transfers every cycle and ``rst_n`` falls 700 ps after a ``clk`` edge; an asynchronously cleared synchronizer pulls ``wgt_ready`` low at once, and with 530 ps of the path outside the macro the change reaches the producer after 1,230 ps, past its sampling edge, or inside its setup window if ``rst_n`` falls a little earlier; the producer counts a transfer that the engine drops, or goes metastable
     - serious
     - the reset synchronizers use plain flip-flops for assertion as well as release, so the ready and valid gates and the internal reset change on the same ``clk`` edge; ``rst_n`` must stay low for at least three ``clk`` cycles (interface document, section Resets)
     - bench run ``core_reset`` checks the edges ``E+1`` and ``E+2``; the crossings check sees only flip-flop outputs at the ready and valid pins
   * - R11
     - ``act_ready`` must leave the macro within 1,176 - 35 - 590 = 551 ps of the clock edge at the ``clk`` pin; clock-to-output, the reset gate and the pin buffer take about 150 ps at SS, which leaves about 400 ps of clock insertion, while a tree balanced to the farthest tile's flops needs 420 to 480 ps
     - serious
     - port budgets count from the mean clock arrival at the port registers, and the integration notes give the macro's insertion delay so that the chip's tree starts the macro's clock early by that much; the port registers sit next to their pins on an early branch that is balanced on its own, and the specification gives an insertion budget at SS
     - sign-off timing (port budgets from the mean arrival, skew at the port registers); insertion against its budget after the top's clock tree. The first tree (run top_04) gave 573.3 ps at the port registers, and the tree with tile branches off the register tree gave 742.8 ps at global route (run top_07), so the case still holds and stays open. Routed, the insertion at the port registers is 690.8 ps in top_08 and 673.0 ps before the ECO in top_09, against the 400 ps budget. A second attempt put the ``clk`` pin at the middle of the north edge, over the channel between the two middle tiles of the north row, so that the farthest tile branch fell from 556 to 285 um; it gave 487.4 ps at the tree and 532.0 ps at global route, against 646.6 and 705.1 ps with the west pin in the same flow (top_10). The register tree's own latency then limits it. A third attempt made the clock cells faster in both levels' trees (SLVT buffers): the tile's insertion fell from 210.6 to 184.2 ps (tile_11), and at global route the port registers came to 683.5 ps with the west pin and 554.4 ps with the north pin, against 728.7 and 539.2 ps with LVT cells in the flow of commit ``2888f0c`` (top_15a to top_15e). All three miss: sign-off holds the port registers within 58.8 ps of the mean over the top's registers, which the tree balances to the tiles' flops, so the insertion is at least the farthest tile branch (285 to 556 um at 0.5 to 0.8 ps/um at SS) plus the tile's own insertion, or the register tree's latency to the port registers on the far edges. The case stays open in ``signoff/pending`` with the best figure, 539.2 ps at global route with the north pin (runs/top_15.rst)

Findings from closure
---------------------

These cases were found while closing the top, each in a run's reports, and were put through the same table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - the tile's Liberty views have one table an arc, from the late analysis, with no derate and with the SDC's 10 fF output load counted twice; through them the top reads hold into a tile 7 to 9 ps better and the earliest tile output 16 to 25 ps earlier than flat timing of the routed tile at FF
     - serious
     - a view writer that measures every arc again, with an early and a late table, the check arcs derated and the delay arcs not; through it the tile agrees with flat timing within 0.03 ps. The top is built on it from run top_10, without the earlier 0.905 scaling of the tile arcs, and its ECO repairs hold to a margin of 10 ps
     - the comparison of view against flat timing for every interface path at SS and FF (runs/checks.rst), and flat timing on top_10
   * - C2
     - in ``shift`` the kit's clock gate gives its open-gate arc a falling edge only, so with ``scan_en`` held at 1 sta passes no rising edge through any gate and leaves every flop behind it untimed (53,589 endpoints flat)
     - serious
     - the own checks read a copy of the kit's sequential Liberty whose open-gate arc also rises (``scripts/icg_liberty.py``), and flat timing fails on an unconstrained endpoint, a gate without a rising edge or an untimed register in either mode
     - ``make flat-timing`` on top_09; on the tile the count of untimed flops in shift went from 2,190 to 0
   * - C3
     - ``extract_parasitics`` in the ECO's own session rewrites every wire and drops the router's patches, so the router, routing again, saw 638,518 violations in its first pass on the tile, and a database written after it failed sign-off's routing check with 22,137 minimum-area markers (top_08)
     - serious
     - the ECO extracts a written database in a child session and never in its own, locks every unchanged cell in legalization and strips only the touched nets' wires
     - the tile test (271 hold buffers, 0 violations after 5 iterations) and top_09's ECO stage
   * - C4
     - ``scan_mode`` is under case analysis in both modes, so port buffering and every ``repair_design`` passed over its net, which reached 523 ps of slew at SS (top_08)
     - minor
     - the port gets a buffer after port buffering, and each ``repair_design`` lifts the case on it
     - sign-off electrical on top_09
   * - C5
     - port clock moves took registers to leaves up to 60 um away, which gave their clock pins up to 153.75 ps of slew at TT against 60 ps (top_08)
     - minor
     - a move that leaves its registers over 75 ps at SS, and 5 ps over their slew before it, goes back; a moved tree buffer gets a repeater halfway
     - sign-off clocks on top_09, which still failed at a port register that no move had touched (see C7)
   * - C6
     - a port input's minimum delay of 0 counts from the registers' mean arrival, so every input port register later than the mean needs its lateness plus the hold uncertainty in padding; with the port registers centred on the mean this took 5,221 of the top's 11,903 hold buffers, and scan chains stitched across leaves 110 ps apart took 3,217 more (top_09)
     - serious
     - the repair takes the kit's hold buffers (HB1xp67 to HB4xp67), which the platform's list of unused cells had barred with every other xp cell, and the tile views' early arcs are right (C1); top_10's tree stage placed 4,170 hold buffers where top_09's placed 8,153. Aiming the input port registers early and ordering the chains by clock leaf were not tried
     - ``make top-hold-groups`` on top_10
   * - C7
     - the tree builder gives a clock gate's small subtree a single buffer however far apart its sinks lie; one leaf ran 170 um along the west edge with 19 port registers (158.84 ps of clock slew at TT against 60 ps) and another fed a clock gate 97 um away (541 ps of slew at its clock pin), top_09
     - serious
     - after the tree, a clock net whose sinks span more than 40 um is cut into groups along its longer side, and each group away from the buffer gets a copy of it on the same input net (36 copies in top_10)
     - sign-off on top_10: no port register among the clock pins over the limit, and no clock gate pin among the slew violations; the 47 pins still over 60 ps at TT sit on leaves routed on M2 and M3 (C8)
   * - C8
     - the global router keeps clock nets that reach a register or a clock gate to the signal layers, so 14,730 of 34,849 um of clock route lay on M2 and M3 in top_10's global route, while the tree was built on M5's resistance; after the repair the incremental reroute put one tree net on M2 for 160 ps at FF and the clock spread rose from 155 to 237 ps (top_09's second round: 181 to 288 ps)
     - serious
     - the router's rule stands, so the leaves are kept short and the distance goes to the nets above them, which do get M4 to M7: a leaf is cut until no group spans more than 20 um either way, and a leaf buffer more than 40 um from its sinks moves to their centre (the ``ring_clk`` leaf buffers stood about 90 um away). Moving buffers only 10 um away unbalanced the register tree (top_11b)
     - top_11's global route: 12,379 of 16,400 um of leaf guides on M2 and M3 and 44 ``ring_clk`` pins over 75 ps at SS; top_11c's: every clock pin under 75 ps at SS; top_13's sign-off: clocks pass in both modes at every corner
   * - C9
     - every M4.S.2 marker lies between a signal pin and a supply bar of the kit's ``fakeram_256x64`` abstract, 24 nm apart on one M4 track (35 such gaps in each SRAM), with no shape of ours involved; the GDS carries the SRAM as its LEF because the kit has no layout for it
     - minor
     - none in the design or the stream: the sign-off run draws a macro that has no GDS from its LEF into each deck window, so the markers stay even with the SRAM streamed as an empty cell; the row stays in ``signoff/pending`` as a tool row, and ``make check-sram-markers`` stands in by matching every marker to a gap inside one SRAM's abstract
     - the marker classification of top_09 (all 546 matched to an SRAM's own pin and bar); top_12's stream test on top_11's routed database (644 markers with an empty SRAM cell, every one matched by the check, run stopped after 260 windows)
   * - C10
     - the SRAM read registers hang behind their read gates, and the tree builder balances a gated subtree coarsely: tile 13's 64 ``rdata`` registers arrive 107 ps before the registers' mean at the tree and 137 ps before it on the global route, the widest part of the 227.5 ps spread, and the route's worst hold misses run from such registers into their tile (-55.3 ps at FF, top_11)
     - serious
     - the balance stage gives a read gate whose registers all arrive more than 30 ps early delay buffers ahead of it, as it does the port registers' gates (top_11's global route had 624 hold buffers in ``sram_to_tile``)
     - top_11d's global route: five gates took 20 delay buffers, the spread fell from 213.5 to 136.3 ps at SS, and the hold buffers from 5,820 (top_11) to 4,799, 239 of them in ``sram_to_tile``; routed in top_12, whose extraction still read -49.8 ps of hold at FF from the read registers of tiles 6 and 7 into their tiles, so the fix is not yet enough for every column
   * - C11
     - ``repair_timing`` and ``repair_design`` on a routed design give each net that they change no parasitics (EST-0027, wire load models, none in this kit), so top_12's ECO read its hold buffers' nets at pin load: +0.8 ps of setup at SS in its session, -134.8 ps on the extraction after the route, with up to five HB4xp67 in series on the weight address paths into the SRAMs of tiles 13 to 15
     - serious
     - the ECO's repairs estimate the nets they change from their placement, and every other net keeps the route's extraction (``eco_repair`` in flow/eco.tcl); the global router's estimate was tried and legalized the whole placement at each pass
     - scratch repairs of top_12's route (runs/top_13.rst): +24.7 ps of setup and +10.0 ps of hold at FF in the session with 304 hold buffers; top_13's ECO: +18.0 ps of setup at SS on its extraction and in sign-off
   * - C12
     - hold at FF falls from the global route to the route's extraction by up to 71.6 ps into the tiles, and by a median of 40 to 61 ps for the SRAM read data of columns 6 and 7 alone, because the main tree's nets come out lighter routed than estimated while those columns' tile clock branches come out slower; 284 tile inputs and 168 SRAM pins miss hold on top_12's route
     - serious
     - none at global route, where a flat margin would buffer every column for the loss of two; the ECO repairs on the route's own extraction (C11), and a last ECO repairs what its route from the guides moves (top_13: one endpoint at -3.3 ps at FF, tile 7)
     - ``make top-hold-correlation`` on top_12 (runs/top_13.rst)
   * - C13
     - after the ECO's route from the guides the worst endpoint, tile 7's read data into its tile, lost 13.3 ps at a 10 ps hold margin (top_13) and 18.2 ps at 15 ps (top_14), while that tile's clock pin moved by under 1 ps; the wider margin took about 1,000 more hold cells and ended at -3.2 ps as before. Over the ECO's 4,259 hold-cell nets the placement estimate is close (extracted wire capacitance 0.968 of it), but on that path it reads the read register's and the hold cell's short output nets 1.8 to 1.9 fF heavier than routed, and the data 13.4 ps later, which the session counted as hold margin
     - minor
     - a last ECO (``make top-last-eco``) repairs what the route leaves to a 10 ps hold margin; top_13's at 3 ps let its own route move a neighbour 3.1 ps past zero. Up to release 1.0 it routed only its touched nets, every other wire kept; since top_18, whose 16 touched nets ended with 746 violations in the router's ECO mode, it routes from the guides as the first ECO does, with a 15 ps setup margin. That route moved top_19's setup by 47.8 ps, so since top_20 a swap stage behind it (``make top-swap``) mends setup with SLVT twins, which change no wire, one corner and mode a session with the extraction read before the SDC, as sign-off reads them. A correction of the estimate for short nets was not tried
     - top_14: 37 hold cells, 73 nets routed in 24 minutes, hold +7.7 ps at FF in its extraction and +4.3 ps in sign-off (``shift``); SIGNOFF OPEN with slack passing. top_18: routed from the guides with 0 violations in 42 to 45 minutes, setup +7.9 ps and hold +7.0 ps at FF on its extraction (runs/top_18.rst). top_20: 3 swaps took sign-off's setup from -7.0 to +11.2 ps with hold unchanged at +6.6 ps (registers) and +5.6 ps (``ring_out``) at FF (runs/top_20.rst)
   * - A1
     - the 1.1 plan sizes the tile core at 70% while the specification gives a starting utilization of 62%, and the floorplan check holds the tile to 62% within one point, so the new outline fails the project's own check and its relation to the specification is unstated
     - serious
     - 62% stays the figure of release 1.0's outline; release 1.1 is an outline of its own that starts at 70%, which is stricter on area and eases no other target; the specification states both with the reason (Floorplan, Tile outline), and ``make check-floorplan`` takes the figure of the outline being built (``TILE_UTILIZATION``)
     - ``make check-floorplan`` on tile_13: 70.14% at floorplan, target 70% within 1; release 1.0's commit keeps 62%
   * - A2
     - one region per lane holding the file and its adder is tile_02's arrangement, which left entries 20.8 to 22.2 um from the adder's centre; a region's side follows its cell area and density, so the smaller tile does not shrink it
     - serious
     - the three regions per lane of 1.0 (bank 0, add stage, bank 1 side by side) stay; the regions' density is 0.72, since at 0.78 the legalizer could not place a file entry (tile_13b, DPL-0017)
     - tile_13: entries at most 13.5 um from the adder's centre; ``make analysis-region``: read ports at 75% density (densest bin 96%), global-route usage up to 95%, no gcell over capacity
   * - A3
     - removing every input-port and scan hold cell still leaves 6,982 - 1,786 - 1,153 = 4,043, over the 3,500 target; the ECO's 2,165 come from its 15 ps margin and the short-net estimate, not from leaf clock layers
     - serious
     - each group has its cause and fix: chains ordered by clock leaf, input port registers aimed early, the ECO's margin back to 10 ps with the last ECO behind it; input port registers that the tree leaves late on clock branches of their own, bounded by the hold of the paths that they launch (``TOP_PORT_BRANCHES``, top_19); the short-net estimate is not yet corrected; the target is still missed after three attempts and stays pending
     - ``make top-hold-groups`` at global route, against 1.0's 4,799 (top_11d): top_18, 3,801 (scan 1,153 to 227, top internal 1,303 to 1,192, SRAM to tile 239 to 45, input ports 1,786 to 2,104); top_17 on the overflowing spine, 5,934; top_18g (the weight port gate on an early branch), 3,540; top_19, 3,554. ``make check-hold-cells`` routed: top_18, 4,383; top_19 and top_20 (its layout after the swap stage), 4,203, of them input ports 2,218, top internal 1,102, SRAM to tile 364, scan 246, drain 237 (``make top-hold-groups`` on the final database, which the release run top_21 repeats); runs/top_18.rst, runs/top_19.rst, runs/top_20.rst
   * - A4
     - movable cells at 70.4% of the free core exceed a placement density of 0.70, so the global placer stops (GPL-0302), and lane regions at 0.70 are no denser than the tile around them
     - minor
     - placement density 0.78 and lane regions 0.72, stated in the specification with the utilization
     - tile_13's global placement; the CI flow through global placement
   * - A5
     - 56.214 um is off the flow's width grid of 0.432 um, and a 60.534 um column pitch is off the top's M5 tracks
     - minor
     - the tile is 56.160 x 79.110 um (291 rows), the column pitch 60.48 um (140 M5 tracks), the spine 479.52 um long with 18.537 um SRAM channels; the die width rounds up to 515.214 um on the site grid
     - ``make check-floorplan`` on tile_13 and ``make check-top-floorplan`` on top_17's and top_18's floorplans
   * - A6
     - the sign-off window is 58.8 ps about the mean, but the port branch is balanced only within about 30 ps, so an aim 58.8 ps early puts some port registers outside it; and a register fed one to one by an input port register loses hold if it stays on the main tree
     - minor
     - the aim is 25 ps early, inside the window less the branch's spread, and a register fed one to one goes on its port register's leaf when both share a clock gate (a leaf's registers all take its gate's enable, so ``split_data_q`` under its own gate cannot)
     - top_18: one follower moved; the aim is not reached, since no leaf near the west edge arrives that early, and the input ports keep 2,104 hold cells at global route; routed, ``make port-clock`` and sign-off's clocks check fail on 60 ``scan_in_port_q`` registers at +61 ps (late, not early), which the balance stage found no earlier net for, and resizing their leaves in the last ECO made them later. top_19's branches put them from -33.0 to +16.8 ps at global route, where ``make port-clock`` passes (runs/top_19.rst); routed, in top_20 (top_19's layout), ``make port-clock`` passes on 853 port registers and sign-off's port skew reads 48.5 ps at SS, 0 of 852 over (runs/top_20.rst)
