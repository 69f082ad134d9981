Integrating Shoreline-MVU
=========================

Shoreline-MVU is handed over as one hard macro, ``mvu_top``, of 515.214 x 225.180 um.
It contains 16 copies of the hardened tile ``mvu_tile`` in two mirrored rows of eight and 17 ``fakeram_256x64`` SRAMs in a spine between the rows.
The chip sees only ``mvu_top``. Ports, formats and behaviour are in the interface document (Shoreline-MVU interface).

This is release 1.1 (commit ``84545bb``, Shoreline-MVU 1.1 release notes), whose clean-checkout build (tile_14, top_21) repeated tile_13's and top_20's layouts byte for byte, so the figures here name those runs.
Release 1.0's larger macro (576.288 x 231.660 um) is described in its own release notes.
The macro is not signed off. The tile is (tile_13, again in tile_14), and the top's whole sign-off run (top_20, again in top_21) passes every check but drc, which stays open on the SRAM abstract's spacing markers, a fault of the sign-off command's treatment of the kit's SRAM abstract.
Its open items are listed at the end of this document, and every figure here names the run that produced it.

Hand-off views
--------------

``make handoff`` writes every view from the final databases of both levels and the committed scripts into one folder (``build/handoff``, or ``HANDOFF_DIR``).
It stops if a final database is missing rather than start a build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``mvu_top.gds``
     - copy of the top's final GDS, with the tile's layout and the SRAM's LEF abstract as cells
   * - ``mvu_top.lef``
     - abstract from ``write_abstract_lef``, with every signal and supply pin. M1 to M7 are blocked whole. M8 and M9 keep their real shapes, the M9 straps being the supply pins
   * - ``mvu_top_ss.lib``, ``mvu_top_ff.lib``
     - timing models measured on the final database and its SPEF by the same writer as the tile's views (``flow/views_liberty.tcl``), one corner a session, in mode ``func``, with the SDC read without driving cells: ``write_timing_model`` gives the arcs and axes, and every register output arc gets an early and a late table and every check a value measured from the port. The clock's insertion is in every arc and in ``min_clock_tree_path`` and ``max_clock_tree_path``. The tile's are the measured views that the top was built with
   * - ``mvu_top.v``, ``mvu_top_pwr.v``
     - gate-level netlist without supply pins (taps and fill removed), and with them (taps and fill kept, for LVS)
   * - ``mvu_top.spef``
     - the final extraction. The kit has a single set of extraction rules, so this one file serves both SS and FF
   * - ``mvu_top_func.sdc``, ``mvu_top_shift.sdc``
     - the constraints of each mode as the timer resolved them on the routed layout. They source nothing and name the register that each port budget counts from (``-reference_pin``). Times are in ps and capacitances in fF
   * - ``mvu_top_pins.tsv``
     - each pin with its direction, layers and edge
   * - ``mvu_top_scan.rst``, ``mvu_top_scan_chains.tsv``, ``mvu_top_scan_order.tsv``
     - the test protocol, the 140 chains and the order of every chain, traced on the final database
   * - ``mvu_tile.*``
     - the same set for the tile, as the top uses it
   * - ``MANIFEST.tsv``
     - each file with its generator, run, commit and SHA-256, under the SHA-256 of the database it came from
   * - ``handoff_check.rpt``, ``*_port_timing_ss.tsv``, ``*_port_timing_ff.tsv``
     - the read-back of every view, described below

The reference registers of the SDC are picked with SS and FF loaded together, each as near the mean clock arrival as it can be at both corners.
So the same file serves both corners.

Read-back
~~~~~~~~~

``make handoff`` ends by reading every view again, each in a fresh OpenROAD session, and fails if one cannot be read without a warning.
The netlist is linked and timed with the SPEF and each mode's SDC at each corner, and its worst setup and hold must equal the flow's own figures for the original constraints within 0.5 ps.
The netlist with supply pins is linked against the LEFs.
The LEF and Liberty are linked into a netlist that holds only the macro, and that netlist is timed against the ``func`` SDC, with each reference register's clock arrival taken from the routed session.
The report then gives, for every port, the setup and hold slack through the Liberty less the slack on the routed netlist.
The GDS is read by KLayout and held to the LEF's outline.
The tile's LEF and Liberty must also be identical to the views that the top was built with.

Both levels' views were read back this way on the final databases of tile_14 and top_21, and the check passed (runs/release_1.1.rst).
The SDC gave the flow's worst slacks in both modes at both corners, and the tile's LEF and Liberty files were identical to the views that the top was built with.
The tile's Liberty agrees with the routed tile within 3.2 ps at the inputs and 16.8 ps at the outputs, where the model is the more pessimistic, because it is measured with an early and a late table for each arc.
Through the top's Liberty, input hold reads -9.1 (``ring_in``) to +3.0 ps (``wgt_valid``) against the routed top at SS (-5.0 to +2.6 ps at FF), and the outputs read up to 44.9 ps worse at SS.
So through the model ``res_valid``'s setup at SS reads -3.7 ps against +13.8 ps routed, and ``ring_out``'s hold at FF -4.9 ps against +5.6 ps routed.
A chip that times ``mvu_top`` by its Liberty should still check hold at the macro's ports on the netlist and SPEF, or keep a margin of 4 ps there; a miss through the model at an output is to be read on the netlist and SPEF before it is taken as one.
The model also cannot hold ``rst_n``'s bound of one core period, which ignores clock latency, so the chip must constrain ``rst_n`` itself as an asynchronous input, as the hand-off SDC does.
The same comparison of the top is written into ``handoff_check.rpt``.

Outline and pins
----------------

The west edge takes the weight and activation streams, the east edge the results and the north edge the ring.
Each list below runs from south to north, and the spine axis is at y = 112.59 um.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - edge
     - layer
     - pins
   * - west
     - M4
     - chains of the south tiles and half the top's chains, ``wgt_data[127:0]``, ``act_data[63:0]``, ``act_bias``, ``act_last``, then ``clk`` and ``rst_n`` on the spine axis, then ``act_valid``, ``act_ready``, ``act_data[127:64]``, ``wgt_data[255:128]``, ``wgt_last``, ``wgt_valid``, ``wgt_ready``, ``scan_en``, ``scan_mode`` and the remaining chains' ``scan_in``
   * - east
     - M4
     - ``scan_out`` of the south tiles' chains, ``res_data[127:0]``, then ``res_valid``, ``res_ready`` and ``res_last`` on the spine axis, then ``res_data[255:128]`` and the remaining ``scan_out``
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update`` and ``ring_out``, above the west end
   * - south
     -
     - none

That makes 535 pins on the west edge (533 inputs and the two ready outputs), 399 on the east edge and 6 on the north edge.
``mvu_top_pins.tsv`` gives the position of each.
Every port register is placed next to its pin.
The top's floorplan check passed all 25 items on run top_21, pin sides, channels and the outline included.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are the only supplies, at 0.7 V nominal and 0.63 V at the SS corner.
The macro's supply pins are its M9 straps, vertical, 1.6 um wide, with a VDD and VSS pair every 6.4 um.
Under them lie horizontal M8 straps of the same width and pitch, then a mesh down to the rails (M7 at 5.4 um, M5 and M6 at 2.7 um over the spine, M1 and M2 rails).
M8 and M9 carry supply only. The chip may route over the macro on M8 and M9 only where it leaves those straps intact, which the LEF shows.

The drop was computed with the chip's bumps on a 50 um grid for each rail, with a row on the spine axis and a column at the middle of the die, the VSS grid 25 um east of the VDD grid, and each bump feeding every M9 strap of its net under its 16 um pad.
That gives 55 VDD bumps with 145 feed points and 50 VSS bumps with 135 feed points on this die, and ``make top-power-sources`` writes them for sign-off.
A chip that feeds the macro less densely must add its own drop to the figures below.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - static drop
     - power
     - run
   * - top
     - 1.5%
     - 0.67% on VDD, 0.85% on VSS
     - 181.9 mW at TT on the workload, each SRAM counted at 3.0 mW or more
     - top_21
   * - tile
     - 0.5%
     - 0.293% on the worse rail
     - 7.15 mW at TT on the workload
     - tile_14

The two shares add up to the specification's 2% a rail. The SRAM has a typical view only, so every SRAM figure is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - tree
   * - ``clk``
     - 1.176 ns (``func``), 10 ns (``shift``)
     - one tree from the west pin on the spine axis to the top's registers, the 17 SRAMs and the 16 tile clock pins
   * - ``ring_clk``
     - 10 ns
     - a small tree of its own by the north edge, asynchronous to ``clk``

Port budgets
~~~~~~~~~~~~

The budgets outside the macro count from the mean clock arrival at its registers, not from the ``clk`` pin.
The hand-off SDC names the register nearest that mean as the reference of each port delay.
Inside the macro a port path has the period less the setup uncertainty of 35 ps and the outside budget:

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside, from the mean arrival (ps)
   * - activations (``act_*``)
     - 590
     - 551
   * - weights (``wgt_*``)
     - 530
     - 611
   * - results (``res_*``)
     - 470
     - 671
   * - scan ports (``func``)
     - 470.4
     - 670.6
   * - ring ports, against ``ring_clk``
     - 4,500
     - 5,465
   * - outside minimum, every port
     - 0
     -

For example, a producer of ``act_data`` must deliver each bit within 590 ps of the macro's mean clock arrival, and must hold it until that arrival, since the outside minimum is 0.

Insertion and spread
~~~~~~~~~~~~~~~~~~~~

Because the budgets count from the registers, the chip's tree must reach the macro's ``clk`` pin earlier than its own registers by the macro's insertion delay.
The Liberty carries that insertion, so a chip timed with it sees the right requirement at each port.

.. list-table::
   :header-rows: 1

   * - figure at SS (routed)
     - value
     - run
   * - ``clk`` insertion at the port registers, mean (``make port-clock``)
     - 656.2 ps (budget 400 ps)
     - top_21
   * - port register skew, the largest offset from the mean arrival (sign-off clocks check)
     - 48.5 ps, limit 58.8 ps
     - top_21

The insertion is well over its budget of 400 ps, because the ``clk`` pin is on the west edge and the tiles, with their own insertion, must be clocked early enough for their registers to meet the top's.
A chip with a tree that cannot start the macro's clock about 0.66 ns ahead of its own registers must take the difference from the budgets.
Other layouts were judged at global route on release 1.0's outline and are not the one handed over (runs/top_15.rst, design review R11): the ``clk`` pin at the middle of the north edge reached 539.2 ps (top_15c), and SLVT clock cells in both levels' trees 683.5 ps with the west pin and 554.4 ps with the north pin (top_15b, top_15e).
The budget is out of reach while the port registers must stay within 58.8 ps of the mean over the top's registers and those are balanced to the tiles' flops: the insertion is then at least the farthest tile's branch plus the tile's own insertion.

Ring clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

The ring register and its ports run on ``ring_clk``, and the ring port budgets count from the mean arrival of ``ring_clk`` at its registers.
Configuration and status cross between ``clk`` and ``ring_clk`` by request and acknowledge through two-stage synchronizers, with the data held from request to acknowledge.
Each crossing is bounded to one core period (1,176 ps) with the clock latencies ignored, and has no hold check.
The chip may therefore run ``ring_clk`` at any phase to ``clk``.
Several engines are chained from ``ring_out`` to the next ``ring_in``, so a chip with 32 engines reads or writes all of them with 1,024 shifts and one update.

Resets and ring sequencing
--------------------------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time, because the macro synchronizes both edges of each in its own domain.
``rst_n`` must stay low for at least three ``clk`` cycles and ``ring_rst_n`` for at least three ``ring_clk`` edges.
After a core reset both producers restart at a pass start, as the interface document describes (section Resets).

The core fetches its configuration from the ring after every core reset, and ``wgt_ready`` and ``act_ready`` stay low until it has arrived.
That takes at most 48 ``clk`` cycles after the release only when ``ring_clk`` runs at 100 MHz and the ring is out of reset.
A chip should therefore start ``ring_clk`` and release ``ring_rst_n`` first, and release ``rst_n`` after that.
The ring reset sets ``enable`` to 1, so an engine runs without any ring write. A write reaches the core within 12 ``ring_clk`` cycles and takes effect at the next pass boundary.
A ring reset alone never disturbs the streams.

Test
----

Scan is full and multiplexed, in 140 chains of at most 500 flip-flops.
Chains 0 to 127 each run through one tile chain, ``scan_in[i]`` reaching chain ``i mod 8`` of tile ``i / 8``, with a port register of the top at each end, so they hold 298 or 299 flip-flops.
Chains 128 to 138 hold the top's own ``clk`` flip-flops, and chain 139 the ``ring_clk`` flip-flops.
``scan_in`` enters on the west edge and ``scan_out`` leaves on the east edge.
``mvu_top_scan.rst`` gives every chain's length and polarity, and ``mvu_top_scan_order.tsv`` its order, position 1 next to ``scan_in``.

In test ``scan_mode`` is high, which bypasses both reset synchronizers, so ``rst_n`` and ``ring_rst_n`` are held high during shift.
A shift holds ``scan_en`` high, which also opens every clock gate, and runs ``clk`` at 10 ns. ``ring_clk`` must get the same waveform for chain 139.
``scan_en`` may change only while ``clk`` is stopped, and the next rising ``clk`` edge must come at least six ``clk`` periods after the change.
A bit shifted into ``scan_in[i]`` leaves ``scan_out[i]`` after as many rising edges as the chain holds flip-flops, inverted when the chain inverts.
On run top_21 every chain was traced on the routed netlist and all 140 shifted correctly together for 824 cycles at 10 ns, with all 880 clock gates' functional enables held closed.
Capture is neither simulated nor constrained with ``scan_mode`` high.
In functional operation ``scan_en`` and ``scan_mode`` must be held low.

Known limitations
-----------------

Flat timing across the hierarchy, with each tile's own netlist and SPEF, passes in both modes at SS and FF on run top_21 with every endpoint timed (setup +4.6 ps at SS, hold +5.1 ps at FF inside tile 5), while the sign-off times the tiles through their views.
Each of these stands open in the sign-off's pending list, from run top_21:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - state
   * - DRC
     - 718 M4.S.2 markers in the sampled windows, each between a signal pin and a supply bar of the kit's ``fakeram_256x64`` abstract, which the GDS carries as its LEF. A chip that uses the real SRAM layout in its place does not have them
   * - ``clk`` insertion
     - 656.2 ps mean at the port registers against the 400 ps budget; three attempts missed (design review R11)
   * - hold cells
     - 4,203 against release 1.1's own target of 3,500, which bears on area only

After a core reset, release 1.1's core can rewrite its status copy while the ring takes it, and after some resets the two sides keep exchanging a copy at every ``ring_clk`` cycle until the next core reset.
So a status capture after a core reset may, rarely, mix old and new bits or go metastable (11 of 3,660 takes in a sweep of 200 resets in simulation).
A chip should read the status twice after a core reset and use it when both reads agree.
The design after release 1.1 repairs this (runs/top_22.rst, runs/top_23.rst), but its layout is not yet a release.

The hand-off itself has these limits:

- One SPEF serves both corners, because the kit has a single set of extraction rules.
- The Liberty models are written in mode ``func`` only. The tile's has an early and a late table for each arc, measured on the routed tile; the top's is measured by the same writer since top_18 (see Read-back).
- The SRAM has a typical timing view only, so every figure on an SRAM path is an estimate.
