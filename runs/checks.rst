Scan shift and Vt mix checks
============================

Two of the project's own checks cover what ``signoff`` does not measure: a scan shift simulation through every chain, and the share of SLVT cells at each level.
Both run on a database without make, and both end with a non-zero status on any fault, a missing file or tool, or a run that gives no verdict.

Vt mix
------

``scripts/check_vt_mix.tcl`` counts the standard cells of a database by the flavour in the master name (``_ASAP7_75t_L``, ``_SL``, ``_R``, ``_SRAM``).
Macros, well taps (``TAPCELL*``), fillers (``FILLER*``) and decaps (``DECAP*``) are left out by their LEF class (``BLOCK``, ``CORE WELLTAP``, ``CORE SPACER``), while tie cells count.
It fails when SLVT is over 35% of the counted cells, when nothing is counted, or when a counted master has no flavour::

    DB=build/mvu_tile/final.odb openroad -no_splash -exit -threads 2 scripts/check_vt_mix.tcl
    DB=... SLVT_LIMIT=0.001 openroad -no_splash -exit -threads 2 scripts/check_vt_mix.tcl

.. list-table::
   :header-rows: 1

   * - database
     - LVT
     - SLVT
     - RVT, SRAM
     - left out
     - SLVT share
     - result
     - time
   * - tile ``final.odb``
     - 26,110
     - 57
     - 0
     - 66,525
     - 0.22%
     - pass
     - 2.0 s
   * - top, placed (``3_place.odb`` of a scratch top build)
     - 16,098
     - 2
     - 0
     - 7,342
     - 0.01%
     - pass
     - 0.8 s

No placed top exists under ``build/mvu_top/`` yet, so the top figure comes from a copy of the top flow's latest placement in its scratch folder.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` writes the Verilog netlist of a database with OpenROAD (fill and taps removed), reads it back and traces every chain from ``scan_in[i]`` through buffers, inverters and each flop's ``SI`` to ``QN`` (or ``Q``) until it reaches a port.
The trace is the chain definition, so nothing is taken from the stitching report.
It fails if a chain ends anywhere but its own ``scan_out[i]``, forks, holds more than 500 flops or no flop, if a net on a chain has more than one driver, or if a scan flop is on no chain or a plain flop is left.
Every chain is then shifted at once in Icarus with ``scan_en`` high and ``clk`` at 10 ns.
The cell models are written from the kit's SS Liberty (LVT and SLVT) by Yosys ``read_liberty`` without ``-lib``, and the clock gate, whose function Liberty does not give, comes from ``tb/models/icg_model.v``.
The testbench ``tb/mvu_scan_tb.v`` forces the functional enable (``ENA``) of every clock gate low for the whole run, so a flop behind a gate shifts only because ``scan_en`` reaches the gate's ``SE``.
It drives a seeded random bit into each chain every cycle for 2 L + 64 cycles (L the longest chain), and checks that each bit leaves ``scan_out[i]`` exactly as many cycles later as the chain has flops. The bit comes out inverted when the chain holds an odd number of inversions, since ``SDFH`` has only ``QN``::

    scripts/scan_shift.sh build/mvu_tile/final.odb
    MACRO_LEFS="build/mvu_tile/views/mvu_tile.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef" \
    BLOCK_MODELS="TILE_MODEL.v SRAM_MODEL.v" scripts/scan_shift.sh TOP_DATABASE.odb mvu_top

The results, the netlist and the generated testbench setup are written under ``build/checks/scan_shift_DESIGN/``.
A tile run takes about 50 s on one core, almost all of it in Icarus.

The tile as built fails
~~~~~~~~~~~~~~~~~~~~~~~

Both the tile's ``final.odb`` and its ``4_global_place.odb`` fail the trace, each on eight nets with two drivers. From ``final.odb``::

    FAIL net scan_out[0]947: 2 drivers
    ...
    FAIL net scan_out[7]954: 2 drivers
    scan_trace: 8 chains hold 2371 of 2371 scan flops, 0 chains pass to blocks, 53 clock gates
    SCAN_TRACE FAIL: 8 faults

The RTL ties the eight ``scan_out`` ports low through one ``TIELOx1`` and eight ``BUFx2`` from synthesis (``_1067_`` to ``_1075_``).
Chain stitching (``flow/scan_stitch.tcl``) takes the port off the tie net, but it removes only a tie cell that drives the port directly, so the buffers stay and still drive an internal net named ``scan_out[0]`` to ``scan_out[7]``.
In the database that net has no load and does no harm, but ``write_verilog`` writes it as ``.Y(scan_out[0])``, which in Verilog is the port itself.
The written netlist (``final.v`` too) therefore drives every ``scan_out`` bit from the chain and from the tie buffer.
Simulated with the trace verdict set aside, every chain fails with about half of its bits unknown (for example 187 of 363 on chain 0), which is the tie's 0 against a chain bit of 1.

The fix belongs in the stitch, which should also remove the buffers between the tie cell and the port, together with the tie cell once it drives nothing.
That is not done here.
On a scratch copy of ``final.odb`` with those nine cells removed and nothing else changed, the check passes:

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - inverting
     - cycles
     - bits checked
     - errors
     - result
   * - 0
     - 296
     - no
     - 658
     - 363
     - 0
     - pass
   * - 1
     - 296
     - no
     - 658
     - 363
     - 0
     - pass
   * - 2
     - 297
     - yes
     - 658
     - 362
     - 0
     - pass
   * - 3
     - 296
     - no
     - 658
     - 363
     - 0
     - pass
   * - 4
     - 296
     - no
     - 658
     - 363
     - 0
     - pass
   * - 5
     - 297
     - yes
     - 658
     - 362
     - 0
     - pass
   * - 6
     - 296
     - no
     - 658
     - 363
     - 0
     - pass
   * - 7
     - 297
     - yes
     - 658
     - 362
     - 0
     - pass

::

    SCAN_SHIFT PASS: 8 chains, 658 cycles at 10 ns, 53 clock gates held closed, seed 1

The lengths and polarities agree with the specification (section Tile scan chains), and all 2,371 scan flops are on a chain.

Top
~~~

The top's own 12 chains were run on a copy of the same scratch top placement as the Vt mix, with ``scan_mode`` high and ``ring_clk`` driven by the test clock.
Its 16 tiles and 17 SRAMs were simulated from a stub of the tile with its outputs held low and from the kit's SRAM model without its specify block, both written under the build folder for this run.
The trace passed, with all 4,181 of the top's scan flops on a chain, and the shift passed on all 12 chains (31 clock gates held closed, 812 cycles, 38 s)::

    chain  scan_in  length  inverting  cycles  bits  errors  first error  result
        0      128     374         no     812   439       0           -1  PASS
      ...
       10      138     374         no     812   439       0           -1  PASS
       11      139      67        yes     812   746       0           -1  PASS

The other 128 chains pass through the top into the tiles.
At the top they are traced only as connections. Port ``scan_in[8t+j]`` reaches pin ``scan_in[j]`` of tile ``t`` with no flop on the way, and the tile's ``scan_out[j]`` reaches port ``scan_out[8t+j]``, with no inversion in either direction.
The tiles' own chains are checked at the tile level only.

Checks on bad inputs
--------------------

Each failing input was a scratch copy under the build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - bad input
     - result
   * - Vt mix
     - tile ``final.odb`` with ``SLVT_LIMIT=0.001``
     - exit status 1, ``VT_MIX FAIL: SLVT 0.22% of 26167 cells, limit 0.10%``
   * - Vt mix
     - tile ``4_global_place.odb`` with two in five LVT core cells swapped to their SLVT twins
     - exit status 1, ``VT_MIX FAIL: SLVT 40.00% of 24349 cells, limit 35.00%``
   * - Vt mix
     - the same placement with one instance of a new core master ``INVx1_UNKNOWN``
     - exit status 1, ``VT_MIX FAIL: 1 cells of no flavour``
   * - Vt mix
     - the same placement with every cell but the taps removed
     - exit status 1, ``VT_MIX FAIL: no standard cells counted``
   * - Vt mix
     - a database that does not exist
     - exit status 1, ``[ERROR ORD-0007]``
   * - scan shift, trace
     - the passing tile netlist with the ``SI`` nets of ``t1_wt_data[50]`` and ``lanes[2].lane/l2_exp[3]`` swapped
     - exit status 1, ``scan_in[0]: ends at scan_out[4] after 149 flops`` and ``scan_in[4]: ends at scan_out[0] after 443 flops``
   * - scan shift, simulation
     - the same netlist with ``SE`` of ``lanes[3].lane/l1_exp[2]`` tied low
     - trace passes, exit status 1, chain 6 fails with 179 of 363 bits wrong from cycle 296, ``SCAN_SHIFT FAIL: 1 of 8 chains``
   * - scan shift, simulation
     - the same netlist with ``SE`` of the clock gate ``lanes[0].lane/l3_gate/icg`` tied low
     - trace passes, exit status 1, chains 0 to 3 fail on every bit, ``SCAN_SHIFT FAIL: 4 of 8 chains``
   * - scan shift, top trace
     - the top netlist with tile 0's ``scan_out[6]`` and ``scan_out[7]`` nets swapped
     - exit status 1, ``scan_in[6]: tiles[0].u_tile/scan_out[6] reaches {port {scan_out[7]} 0}``
   * - scan shift, trace through the shared chain walk (``scripts/scan_loads.tcl``)
     - the routed tile of top_14's build with the ``SI`` of ``drn_data[0]`` moved onto the ``scan_in[0]`` net
     - exit status 1, ``scan_in[0]: 2 scan loads after 0 flops, first {lanes[0].lane/file/entry[2].value[27]$_DFF_P_} {drn_data[0]$_DFF_P_}``
   * - scan shift
     - a database that does not exist, and a ``PATH`` without the tools' folder
     - exit status 1, ``SCAN_SHIFT FAIL: build/mvu_tile/nothing.odb missing`` and ``SCAN_SHIFT FAIL: openroad not found``

The clock gate case shows that the forces hold. A gate whose test enable is low never opens, so the flops behind it never shift, and every chain that holds one of them fails.

What was not checked
--------------------

The simulation has no delays, so it shows the connections and the shift function only, and shift timing stays with sign-off's ``shift`` mode.
Capture is not simulated.
The top run rests on a scratch placement and on stubs of the tile and SRAM, so it must be repeated on ``build/mvu_top/`` once the top flow writes a placed database there.

Scan shift on the routed tile
-----------------------------

After the cleanup stage of run tile_07 removed the scan tie-off cells, ``scripts/scan_shift.sh build/mvu_tile/final.odb`` passed on the routed tile in 48 s::

    scan_trace: 8 chains hold 2371 of 2371 scan flops, 0 chains pass to blocks, 53 clock gates
    SCAN_SHIFT PASS: 8 chains, 658 cycles at 10 ns, 53 clock gates held closed, seed 1

Top floorplan check
-------------------

``scripts/check_top_floorplan.tcl`` holds a placed or routed ``mvu_top`` database to its floorplan, and ``make check-top-floorplan`` runs it on ``build/mvu_top/final.odb`` (``TOP_FLOORPLAN_DB`` names another database).
It finds the tiles and SRAMs by master and first index, as the floorplan does, and prints one PASS or FAIL line per item.
The die size is derived again from the tile and SRAM sizes and the make variables of the floorplan, so it follows the tile when the tile changes.
The check fails on any FAIL line, on a database that is missing or unreadable, and on one without tiles.
The signal wires are checked only on a routed database. On a placed one a NOTE line says that they were not checked.

It was run with two threads on a copy of ``build/mvu_top/3_place.odb`` and took about 5 s:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - item
     - figure
     - result
   * - tiles, rows, orientation
     - 16 tiles, north row R0 at y 147.150 um, south row MX at y 0.270 um
     - pass
   * - channels
     - 14 channels, all 4.320 um wide (widest 4.320 um), no cells in them, limit 10 um
     - pass
   * - SRAMs
     - 17 in the spine (y 84.510 to 147.150 um), north tiles' SRAMs MY, south tiles' R0, activation SRAM MY west of the columns, no overlap
     - pass
   * - outline
     - die 576.288 x 231.660 um, as derived
     - pass
   * - utilization
     - 16,223 cells of 2,569 um2, 8.2% of the rows and 6.3% of the core outside the macros, below the placement density of 60%
     - pass
   * - pin sides
     - ``wgt_*`` (259) and ``act_*`` (132) west, ``res_*`` (259) east, ``ring_*`` (6) north above the west end, ``clk`` 0.234 um below the spine axis (window 0.5 um), ``scan_in`` west, ``scan_out`` east, ``scan_en`` and ``scan_mode`` west above the spine, none south, all on M4 and M5
     - pass
   * - supply grid
     - straps of both nets on M8 and M9
     - pass
   * - supply pins
     - on M1, M2, M6, M8 and M9
     - fail
   * - routing
     - set to M2 to M7 in the database, no signal wire yet
     - pass, wires not checked

The one miss is real. pdngen makes a pin of every rail and strap end that meets the die edge, so ``VDD`` and ``VSS`` have short pins on M1, M2, M6 and M8 besides their M9 straps.
The tile's grid stage rebuilds its supply pins from its M6 shapes alone, but the top's grid stage keeps all of them, while the integration notes give the M9 straps as the macro's only supply pins.
The fix belongs in the top's grid stage and is not made here.
A scratch copy of the same database with each supply pin rebuilt from its M9 shapes passed all 23 items with exit status 0.

Each bad input below was a scratch copy of the placed top, changed by a short odb script, and each also gave the supply-pin FAIL of the database it came from.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bad input
     - result (exit status 2 from make in every case)
   * - ``tiles[7]`` moved 8 um east
     - ``FAIL channels: 14 channels, widest 12.320 um (tiles\[6\].u_tile and tiles\[7\].u_tile), narrowest 4.320 um``
   * - ``tiles[10]`` turned to R0 in place
     - ``FAIL tile_orientation: north row R0, south row MX, 1 wrong (tiles[10] R0)``
   * - ``clk`` moved 3 um north and ``res_data[0]`` moved to the west edge
     - ``FAIL pins_clock_reset: ... (clk 2.766 um off the spine axis)`` and ``FAIL pins_results: 259 pins, target the east edge (res_data[0] on west)``
   * - one wire of ``wgt_data[0]`` on M8
     - ``FAIL signal_wires: 1 routed nets, highest wire on M8, 1 above M7 (wgt_data[0])``
   * - the same wire on M5
     - ``signal_wires`` passes
   * - every tile removed
     - ``FAIL tiles: 0 mvu_tile instances, target 16``, and the check stops
   * - a database that does not exist, and one cut short
     - ``FAIL database: ... missing`` and ``FAIL database: ... unreadable: ORD-0054``
   * - ``openroad`` not on the ``PATH``
     - ``openroad: command not found``, exit status 2

The signal-wire part has been run only on these scratch copies, because no routed top exists yet.

Flat timing, port register clock and accumulate loop
----------------------------------------------------

``scripts/flat_timing.tcl`` times ``mvu_top`` flat in sta.
It reads the top netlist and the routed tile netlist and links ``mvu_top``, so all 16 ``tiles[t].u_tile`` are the tile's own module with its own clock tree and the paths start and end at the real tile flops.
The tile's SPEF is read once for each instance with ``read_spef -path tiles[t].u_tile``, then the top's SPEF. The SRAMs stay Liberty models.
Each session loads one corner (the flow's SS or FF Liberty list and the SRAM's typical view) and one mode, and reads ``constraints/mvu_top.sdc`` with ``clock_tree_built`` set, so the clocks are propagated and the budgets count from the mean arrival as in sign-off.
Note that in the flat view this mean covers the tile flops too.
In the session at SS in ``func`` each tile also gets the accumulate loop as a path group of its own (``loop_0`` to ``loop_15``), built from the tile flow's ``LOOP_REGISTERS`` patterns inside that tile.

``scripts/port_clock.tcl`` reads the top database in OpenROAD at SS with the tile and SRAM as Liberty views, as sign-off times the top, and measures the ``clk`` arrival at every port register.
The port registers are those the flow finds at the ends of the port paths (``flow/top_port_registers.tcl``), together with every register named ``*_port_q*``.
Each one's offset is taken from the mean over all the top's ``clk`` registers, the reference of the port budgets.
Only the offset decides. The insertion delay at the port registers is printed against the specification's 400 ps budget in a NOTE line, because that budget is a known miss.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - runs
     - fails on
   * - ``make flat-timing``
     - ``flat-timing-SS-func``, ``-SS-shift``, ``-FF-func`` and ``-FF-shift``, one sta session each, the first with the loop groups
     - a negative or missing setup or hold WNS or TNS, an unconstrained endpoint in ``func``, a path report without a path, and every input fault below
   * - ``make flat-loop``
     - the session at SS in ``func`` with the loop groups only
     - a negative or missing loop slack, a loop pattern that matches nothing in a tile, and every input fault below
   * - ``make port-clock``
     - one OpenROAD session at SS in ``func``
     - a port register farther than 5% of the period (58.8 ps) from the mean, a missing input, a constraint that does not read clean

The input faults of a flat session are a missing file, a SPEF whose ``*DESIGN`` is not its level, a tile count other than 16 or a tile left as a black box, any warning from ``read_spef``, a constraint that does not read clean, and a tile with an unannotated driver whose net stays inside the tile and has a load.
Each verdict line reads ``FLAT_TIMING``, ``ACCUMULATE_LOOP`` or ``PORT_CLOCK`` with PASS or FAIL, and make stops with a FAIL line also when the tool itself ends badly or cannot be found.
The defaults point at the final builds, so the sign-off run needs no settings.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - variable
     - default
     - meaning
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - ``build/mvu_top/final.v``, ``final.spef``
     - top netlist and parasitics, an empty SPEF times the top's nets without wires
   * - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF``
     - ``build/mvu_tile/final.v``, ``final.spef``
     - tile netlist, and the SPEF read for every tile
   * - ``FLAT_TILES``
     - 16
     - tiles expected
   * - ``FLAT_DIR``
     - ``build/flat_timing``
     - figures (``CORNER_MODE.txt``), worst paths, annotation, logs
   * - ``PORT_CLOCK_DB``, ``PORT_CLOCK_SPEF``
     - ``build/mvu_top/final.odb``, ``final.spef``
     - top database and parasitics, an empty SPEF for none
   * - ``PORT_CLOCK_OFFSET_PCT``, ``PORT_CLOCK_INSERTION_PS``
     - 5, 400
     - offset limit in percent of the period, insertion budget (printed only)
   * - ``PORT_CLOCK_DIR``, ``PORT_CLOCK_MODE``
     - ``build/flat_port_clock``, ``func``
     - report folder and mode
   * - ``CHECK_THREADS``
     - 3
     - threads of each session

Development inputs
~~~~~~~~~~~~~~~~~~

No routed top exists yet, so the checks ran on two pairs of copies, each a routed tile (``final.v``, ``final.spef``, ``final.odb`` and its views) and a top clock tree database (``4_cts.odb``).
Pair A is the tile of run tile_07 with the top of run top_04. Pair B is the tile and the top's clock tree as they were rebuilt afterwards, with 141.4 ps of setup and 169.2 ps of loop slack in the tile's own report.
The top netlist was written from each database with ``write_verilog``, and the top was timed without a SPEF or estimated parasitics::

    make -j3 -k flat-timing CHECK_THREADS=1 FLAT_TOP_NETLIST=.../4_cts.v FLAT_TOP_SPEF= \
        FLAT_TILE_NETLIST=.../final.v FLAT_TILE_SPEF=.../final.spef
    make port-clock PORT_CLOCK_DB=.../4_cts.odb PORT_CLOCK_SPEF= TILE_LIB_SS=.../mvu_tile_ss.lib

Because the top's nets have no wires, none of these figures is the macro's timing.

.. list-table::
   :header-rows: 1

   * - pair, corner, mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - unconstrained
     - result
     - time
   * - A, SS, ``func``
     - 98.3
     - 0.0
     - -57.5
     - -39,133.3
     - 1
     - fail
     - 535 s
   * - A, SS, ``shift``
     - 607.0
     - 0.0
     - 4.5
     - 0.0
     - 53,541 (not judged)
     - pass
     - 261 s
   * - A, FF, ``func``
     - 362.4
     - 0.0
     - -63.5
     - -73,526.4
     - 1
     - fail
     - 360 s
   * - A, FF, ``shift``
     - 775.0
     - 0.0
     - -16.7
     - -1,981.1
     - 53,541 (not judged)
     - fail
     - 234 s
   * - B, SS, ``func``
     - 141.4
     - 0.0
     - -87.7
     - -43,074.5
     - 1
     - fail
     - 526 s
   * - B, SS, ``shift``
     - 584.1
     - 0.0
     - -7.7
     - -21.6
     - 53,589 (not judged)
     - fail
     - 216 s
   * - B, FF, ``func``
     - 391.0
     - 0.0
     - -77.1
     - -70,507.2
     - 1
     - fail
     - 323 s
   * - B, FF, ``shift``
     - 763.6
     - 0.0
     - -15.6
     - -789.8
     - 53,589 (not judged)
     - fail
     - 268 s

Every tile was annotated in every session, with no SPEF warning.
The worst setup path lies inside tile 0 (``lanes[1].lane/w_significand[4]`` to ``t3_exp``), and it agrees with the tile's own figure to 0.1 ps in both pairs.
The worst hold path in ``func`` is the write data of a weight SRAM, for example from ``u_weight_ingress.wgt_data_port_q[101]`` to ``tiles[1].u_wgt_mem.u_ram/wd_in[37]`` in pair A.
The flow's own reports of the same databases, with placement parasitics and the tile as its Liberty view, give a hold WNS of 16.1 ps (A) and 11.7 ps (B) at SS, so these misses come from the missing wires.
In ``shift`` at FF the worst hold of both pairs runs from a spine register into a tile port register, a path that only the flat view times through the tile's own tree. From pair A::

    tiles[3].u_tile/t1_drn_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  267.6  250.9  -16.7 (VIOLATED)
    tiles[4].u_tile/t1_drn_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  267.6  251.2  -16.4 (VIOLATED)

The accumulate loop gave the tile's own figure in each of the 16 tiles, 164.8 ps in pair A and 169.2 ps in pair B, ending at ``lanes[0].lane/l2_magnitude[22]`` in every tile of pair A.

The port register clock passed on both pairs, in 13 to 20 s:

.. list-table::
   :header-rows: 1

   * - figure
     - pair A
     - pair B
   * - ``clk`` registers in the mean, mean arrival
     - 4,114, 313.6 ps
     - 4,370, 345.9 ps
   * - port registers
     - 591 (611 cells on port paths, less 20 clock gates and tiles)
     - 847 (848 cells, less 1)
   * - offset from the mean, limit 58.8 ps
     - -46.7 to 41.2 ps
     - -57.9 to 35.7 ps
   * - insertion at the port registers, mean and latest
     - 287.0 ps, 354.7 ps
     - 329.8 ps, 381.6 ps
   * - result
     - pass
     - pass

The flow's own reports put the port registers at 573.3 ps (A) and 623.3 ps (B) with placement parasitics, so these insertion figures say nothing about the 400 ps budget until the routed top is timed.
The worst offset of pair B, at ``u_act_ingress.act_data_port_q``, lies 0.9 ps inside the limit.

Two findings at the top
~~~~~~~~~~~~~~~~~~~~~~~

In both pairs the one unconstrained endpoint in ``func`` is the first stage of the core reset synchronizer (``u_core_reset_sync.u_sync.sync_stage1_q``).
``rst_n`` has a ``set_max_delay`` and no input delay, and sta times no path from a port without an arrival.
OpenROAD on the top database alone lists the same endpoint, so it is not an effect of the flat view, and the constraints have to change for ``flat-timing`` to pass in ``func``.

In ``shift``, 53,541 endpoints (pair A) have no timed path. They are the D and SI pins of the flops behind clock gates, in the tiles and at the top, and the output ports fed from them.
On the one gate we looked at (``u_weight_ingress.u_stage_gate``) the clock reaches GCLK and SE is at 1, but no path starts or ends at the flops behind it.
OpenROAD on the top alone lists 5,317 such endpoints in ``shift`` against 1 in ``func``.
We did not find the cause, so in ``shift`` the count is reported and does not decide, and the shift paths through gated flops are not timed by these sessions.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

Every bad input was a scratch copy based on pair A, and make ended with status 2 in every case.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - result
   * - ``flat-loop``
     - the defaults, with no routed top in ``build/mvu_top``
     - ``FAIL TOP_NETLIST build/mvu_top/final.v missing``
   * - ``flat-loop``
     - a SPEF of ``mvu_top`` given as the tile's
     - ``FAIL ... is for mvu_top, not mvu_tile``
   * - ``flat-loop``
     - the tile SPEF cut after 13,066 of its 26,135 nets
     - ``FAIL tiles[0].u_tile: 13026 drivers without parasitics``, the same for every tile, then ``FAIL 16 tiles not annotated`` (118 s)
   * - ``flat-loop``
     - ``LOOP_REGISTERS`` with ``lanes*.lane/l4_*`` added
     - ``FAIL tiles[0].u_tile: loop pattern lanes*.lane/l4_* matches nothing``, the same for every tile (175 s)
   * - ``flat-timing-SS-func``
     - the SDC with the ``func`` period set to 1,000 ps
     - ``setup_wns_ps -77.7`` and ``loop_wns_ps_tile_N -11.2`` in every tile, ``FLAT_TIMING FAIL`` and ``ACCUMULATE_LOOP FAIL at SS in func: 16 faults``
   * - ``flat-loop``, ``port-clock``
     - a ``PATH`` without the tools
     - ``FAIL sta ended with status 127``, ``FAIL openroad ended with status 127``
   * - ``port-clock``
     - the defaults, with no routed top
     - ``FAIL PORT_CLOCK_DB build/mvu_top/final.odb missing``
   * - ``port-clock``
     - the tile's SPEF given as the top's
     - ``FAIL ... is not a SPEF of mvu_top``
   * - ``port-clock``
     - ``PORT_CLOCK_OFFSET_PCT=3`` (35.3 ps)
     - ``PORT_CLOCK FAIL: 259 of 591 port registers beyond 35.3 ps of the mean``

What was not checked
~~~~~~~~~~~~~~~~~~~~

The top's SPEF has been read only once, a global-route SPEF written from the same clock tree database for this test (``estimate_parasitics -global_routing -spef_file``).
That session failed on 40 ``read_spef`` warnings about pins of a delay buffer (``pin clk_regs_delay_0:2 not found``), so the reading of the final extraction is still to be seen.
It also showed a limit of sta. A net that crosses a tile port keeps the wire of one level only, because the two SPEFs are not joined at the port, so its driver stays partly annotated with both SPEFs read (2,487 drivers, against 2,486 without the top's SPEF).
The report counts these drivers apart (``drivers_partly_annotated``, ``port_drivers_unannotated``), and the wires they miss are short next to the tile ports but are not in the delays.
A session holds about 6 GB. In a trial session at SS in ``func``, reading the 16 copies of the 38 MB tile SPEF took about 190 s and reading the SDC about 210 s, most of it the mean clock arrival over some 42,000 registers.
With three threads each, the four sessions of pair A took 1,606 s one after another. With ``make -j3`` and one thread each they took 536 s, so that is the way to run them.

Checks at the top's first full pass
-----------------------------------

The tile checks ran on the signed-off tile of run tile_08, and the top checks on the global route of run top_07 (``5_grt.odb``, a netlist written from it, and the route's own SPEF of each corner), because the top's detailed route had not ended.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``make check-scan-shift-tile``
     - tile_08
     - pass, 8 chains, 2,371 of 2,371 scan flops, 53 clock gates held closed
   * - ``make check-vt-mix-tile``
     - tile_08
     - pass, SLVT 0.28% of 26,131 cells
   * - ``make check-file-distance``
     - tile_08
     - pass, worst entry 13.7 um from its adder (limit 20 um)
   * - ``make check-four-state``
     - RTL
     - pass, control outputs known for 2,000 cycles after reset, 64 result beats exact
   * - ``make check-top-floorplan``
     - top_07 global route
     - pass, 23 of 23
   * - ``scripts/check_vt_mix.tcl``
     - top_07 global route
     - pass, SLVT 0.09% of 29,401 cells
   * - ``make port-clock``
     - top_07 global route
     - fail, 66 of 847 port registers beyond 58.8 ps of the mean (worst 78.1 ps), insertion 742.8 ps mean against 400 ps
   * - ``make flat-timing-SS-func``
     - top_07 global route
     - fail, setup -40.2 ps (TNS -207.7 ps), hold -66.9 ps, no unconstrained endpoint; the accumulate loop passes in all 16 tiles at 169.2 ps
   * - ``make flat-timing-FF-func``
     - top_07 global route
     - fail, hold -86.1 ps (TNS -19,103 ps), setup +167.7 ps

The worst flat hold at FF runs from the last flop of a tile chain in ``tiles[13]`` to its ``scan_out`` port register, and the next from tile drain data into ``u_drain_bus.columns[1]``.
The flow's own report on the same database, with the tile's FF view in place of its netlist, read -18.4 ps, so the tile's timing model hides about 60 ps of hold on these paths, and the top's repair never saw them.
2,706 top drivers had no parasitics and 2,521 had some, because a net that crosses a tile port keeps the wire of one level only; the top netlist written from the database also names a few nets differently from the route's SPEF.
In mode shift the sessions read setup +185.4 ps and hold -66.9 ps at SS, and setup +459.5 ps and hold -86.1 ps at FF, on the same paths out of the tiles.
They leave 53,589 endpoints unconstrained, the flops behind clock gates whose enable is held at 1, which OpenSTA does not time, so that count does not decide the verdict in shift.

Flat timing on SPEFs joined at the tile pins
--------------------------------------------

sta keys a net's parasitic network by the highest net that the net connects to.
A net that crosses a tile port therefore took one network only: the top's, which has no node for the driver inside the tile.
That driver then saw its pin loads and none of the top's wire, and so did the tile clock pin.
On the global route of top_07 this made paths out of the tiles 40 to 65 ps early, and it is what the earlier tables read as the tile's view hiding hold.

``scripts/spef_stitch.py`` now joins the two levels before each flat session (``make flat-timing`` runs it into ``FLAT_DIR``).
Into every top net that reaches a pin of a tile, it copies the tile's own network of that port's net under the instance path, and joins the two at the pin's node.
The tile's SPEF is then read without its port nets, once for each tile.
Coupling from a tile port net to another tile net becomes capacitance to ground at its own node. Some of the other nets' names do not resolve from the top in sta, and sta grounds coupling in any case.
The script stops on a line that it does not parse, a tile port without a net, a tile net on two ports, and a tile pin that the tile's SPEF does not list.

On the global route of top_07 (the same netlist and SPEFs as the table above), with the stitched SPEFs:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - partly annotated drivers
     - SPEF warnings
   * - FF, ``func``, before
     - 167.7
     - -86.1
     - -19,103
     - 2,521
     - 0
   * - FF, ``func``, stitched
     - 199.5
     - -20.6
     - -2,542
     - 0
     - 0
   * - SS, ``func``, before
     - -40.2
     - -66.9
     - -3,677.7
     - 2,521
     - 0
   * - SS, ``func``, stitched
     - -33.0
     - -5.8
     - -28.5
     - 0
     - 0

The flow's own report of that database, with the tiles as their views, read -33.0 ps of setup at SS and -18.4 ps of hold at FF, so flat timing and the views now agree within a few ps.
The worst flat hold at FF is still a path out of a tile, ``tiles[14].u_tile/t1_bc_act[11]`` to the ``scan_out[115]`` port register at -20.6 ps, where the views read a few ps better, as expected of a view that holds the tile's late arcs only.
The accumulate loop still reads 169.2 ps in all 16 tiles.
A first stitched session, before coupling was grounded, read -23.8 ps of hold and failed on 2,544 ``read_spef`` warnings, all of them coupling nodes in other tile nets.

Bad inputs of the stitch, each run by hand on the same files:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result
   * - the tile's SPEF without the net of port ``scan_out[4]``
     - exit status 1, ``FAIL ... ports without a net: ['scan_out[4]']``
   * - the top's SPEF with a resistance line of four fields and a word
     - exit status 1, ``FAIL bad_top_line.spef:302755: resistance line not understood``
   * - the top's SPEF naming ``tiles\[13\].u_tile:scan_out[9]``, which the tile does not have
     - exit status 1, ``FAIL ... names a port that ... final.spef does not list``

Tile views against flat timing of the routed tile
-------------------------------------------------

A harness around one tile (every port wired to a harness port, clk 1,176 ps propagated, the top's derates, fixed input and output delays, ``set_load -pin_load 10`` on the outputs) was timed twice in sta at SS and FF: once with the routed tile's netlist and SPEF of run tile_09 flat, once with the tile's Liberty view of the same run.
For all 136 inputs and 45 outputs (view minus flat, in ps):

.. list-table::
   :header-rows: 1

   * - interface
     - views as written (tile_09)
     - with the repair's 0.905 on early arcs
     - view writer re-measuring every arc
   * - input setup slack, SS
     - +10.8 to +19.2 (optimistic)
     - same
     - within 0.01
   * - input hold slack, FF
     - +6.8 to +8.9 (optimistic)
     - same
     - 0.00
   * - latest output arrival, SS
     - +28.0 to +29.2 (pessimistic)
     - same
     - within 0.03
   * - earliest output arrival, FF
     - +16.0 to +24.5 (optimistic)
     - +6.9 to +15.0
     - within 0.02

``write_timing_model`` sets the SDC's derates aside while it writes, takes every delay arc from the late analysis, and counts the SDC's output load into arcs that the top loads again.
The view writer that re-measures every arc (an early and a late table for each clock-to-output arc, the check arcs derated) was run on tile_09 and read back in sta and OpenROAD; it stops on an arc type it does not know, and was seen to stop on one bad input.
It is not yet in the flow, because the top of run top_09 was built on the views as written; the next top run takes it, and then drops the 0.905 factor.
Not compared: shift mode, the TT view, and the top's real slew at the tile clock pins (with a ``BUFx4`` driving every input the new view stays within 2.5 ps of flat, the old one within 40 ps).

Clock gates in shift
--------------------

The kit's clock gates (``ICGx*_ASAP7_75t_*``) have three CLK to GCLK groups: one without a condition, with both edges, and two with ``when`` conditions for the open and the shut gate, each with the falling edge only.
In ``shift`` case analysis holds ``scan_en`` at 1, which makes the open-gate condition true, and sta 3.1.0 then drops the unconditional group, so no rising edge leaves GCLK.
On tile_09 at SS in shift ``report_disabled_edges`` lists ``icg CLK GCLK constant SE=1`` on all 53 gates, and ``report_arrival`` at a gate's GCLK shows only the falling edge.

``scripts/icg_liberty.py`` writes copies of the kit's sequential Liberty in which the open-gate group also rises, with the unconditional group's rise tables; the shut-gate group keeps its falling edge only.
In ``func`` the tile's slacks are the same with either Liberty (SS 141.4 and 17.9 ps, FF 575.0 and 3.9 ps). The flat check reads the copies; the flow and sign-off read the kit's files.

.. list-table::
   :header-rows: 1

   * - shift, unconstrained endpoints
     - kit Liberty
     - copies
   * - tile_09 alone, SS and FF
     - 3,014
     - 0
   * - 16 routed tiles flat with the synthesized top, SS and FF
     - 50,463
     - 0
   * - top with the tile's view, SS and FF
     - 2,239
     - 0

With the kit Liberty the new checks in ``scripts/flat_timing.tcl`` fail (53 gates without a rising edge and 2,190 untimed registers on the tile), which is their bad input; with the copies they pass.
Shift hold through the tile's chains is now timed on all 2,371 flops, worst +3.9 ps at FF on ``scan_in[7]`` into ``lanes[1].lane/l1_exp[3]/SI``.
