top_19: input port registers on clock branches of their own
=============================================================

top_18 left the input ports with 2,104 hold cells at global route and 60 ``scan_in_port_q`` registers 61 ps after the registers' mean, outside sign-off's window of 58.8 ps.
``make top-hold-groups`` gives the groups; a breakdown of top_18's hold buffers by the start and end of the worst path through each (an ad hoc script on ``5_grt.odb``, not committed) names the paths:

.. list-table::
   :header-rows: 1

   * - path
     - top_18
     - top_19
   * - ``wgt_data`` into ``wgt_data_port_q``
     - 1,024
     - 1,147
   * - ``stage_data_q`` into the weight SRAMs' ``wd_in``
     - 554
     - 429
   * - ``scan_in`` into ``scan_in_port_q``
     - 512
     - 373
   * - ``act_data`` into ``act_data_port_q``
     - 511
     - 515
   * - ``bias_data`` into the activation SRAM's ``wd_in``
     - 234
     - 186
   * - the tiles' ``drn_data`` into the drain bus
     - 209
     - 214

The 128 ``scan_in`` bits that end in ``scan_in_port_q`` take 4 hold cells each, because their registers by the west edge sit up to 53 ps after the mean at the balance stage, and no tree net within 60 um arrives earlier.

What changed
------------

top_19 is top_18's flow and placement with one step more in the tree stage (``flow/top_port_gates.tcl``, called from ``flow/top_cts.tcl`` after the tile branches):

- input port registers on an ungated leaf, more than ``TOP_PORT_SKEW`` (20 ps) late of their aim, move to a new leaf buffer at their centre, and that buffer takes a branch of its own from the latest node of the ungated tree that can still reach the aim, with delay buffers set in passes from the measured arrival, as the tile branches are;
- a clock gate whose registers are all input port registers is fed the same way;
- each branch stops short of the aim where the worst hold slack at FF of the paths that its registers launch, read before any hold repair, would fall under ``TOP_PORT_FOLLOWER_MARGIN`` (10 ps) or under its own value before the branch;
- a branch that gains less than a delay step (16 ps) is taken off again.

The first tree of top_19 had no such bound on the branch's gain: a branch from another part of the tree shares less clock path with the paths that its registers launch, so their hold loses the common path's credit, and the delays that the bound added left ``clknet_leaf_42_clk_regs``'s registers at 657.3 ps, against 572.1 ps before. Those branches are now taken off.

The tree stage's log (``make THREADS=5 top-cts`` in a folder of its own)::

    port branch leaf clknet_leaf_0_clk_regs: 10 registers, 588.6 ps to 550.5 ps (aim 542.8 ps), from clknet_1_0_0_clk at 294.5 ps, 2 delay buffers (0 for launched hold), launched hold 231.7 to 203.3 ps, kept
    port branch leaf clknet_leaf_42_clk_regs: 8 registers, 572.1 ps to 657.3 ps (aim 542.8 ps), from delaynet_14_clk at 437.1 ps, 9 delay buffers (7 for launched hold), launched hold -0.5 to 5.8 ps, taken off
    port branch gate u_weight_ingress.u_port_gate.icg: 257 registers, 578.9 ps to 580.1 ps (aim 542.8 ps), from net10776 at 189.8 ps, 9 delay buffers (2 for launched hold), launched hold -19.7 to -19.7 ps, taken off
    port branch gate u_act_ingress.u_port_gate.icg: 130 registers, 558.9 ps to 595.7 ps (aim 542.8 ps), from clknet_0_clk at 260.3 ps, 3 delay buffers (3 for launched hold), launched hold -14.7 to -11.3 ps, taken off
    port branches built: 15

Fifteen leaves with 131 registers were kept, each 33 to 71 ps earlier; five leaves and both port gates were taken off.
Both port gates were taken off: the paths that their registers launch already miss hold at FF before any repair (-19.7 and -14.7 ps), so an earlier gate only moves hold cells from the ports to the registers behind them, as top_18g found.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - clock spread SS (ps)
     - cells
   * - tree (estimate)
     - +21.0
     - +14.8 / +5.9
     - 106.3
     - 20,023
   * - balance
     - -120.3
     - -57.2 / -72.5
     - 185.0
     - 20,115
   * - global route, before repair
     - -115.5
     - -54.1 / -52.3
     - 137.2
     - 20,115
   * - global route, after repair (5_grt)
     - -4.0 (``func`` +5.2)
     - +12.9 / -5.4
     - 137.2
     - 21,663

The worst setup paths at the balance stage start at the core reset synchronizer's output (``u_core_reset_sync.synced_n``), whose net the global route stage's repair buffers; top_18 read -54.9 ps there.
The route needed extra iterations and ended with no overflow.

``make port-clock`` on the global route's database and SS extraction passes: the port registers lie from -54.4 to +46.1 ps of the mean, the ``scan_in_port_q`` registers from -33.0 to +16.8 ps (top_18 at the same stage: up to +54.9 ps); the latest are now ``wgt_data_port_q`` behind the weight port gate at +46.1 ps.
The mean insertion at the port registers is 685.7 ps at this stage (top_18: 694.3 ps).

``make top-hold-groups HOLD_GROUPS_STAGE=5_grt``:

.. list-table::
   :header-rows: 1

   * - group
     - top_18
     - top_19
   * - input ports
     - 2,104
     - 2,096
   * - scan
     - 227
     - 227
   * - top internal
     - 1,192
     - 971
   * - drain
     - 223
     - 196
   * - SRAM to tile
     - 45
     - 59
   * - other paths into tiles, scan enable
     - 10
     - 5
   * - all
     - 3,801
     - 3,554

The ``scan_in`` bits fall from 512 to 373 hold cells, but the weight data bits rise from 1,024 to 1,147, so the input ports hold the same; the fall of 221 in the top's own group is mostly the weight SRAMs' write data (554 to 429), which this step did not touch, so it comes with the tree's spread rather than with the branches.

The step ran ``make THREADS=5 top-cts`` and ``make THREADS=5 top-grt`` in a git worktree of commit 08e339d with the step added, in a build folder of its own; its synthesis, floorplan and placement were made again there from top_18's inputs (not compared with top_18's databases), while top_18's ECOs ran beside it.
The step is committed in ``flow/top_port_gates.tcl`` and called from ``flow/top_cts.tcl`` when ``TOP_PORT_BRANCHES`` is 1; it is 0 by default, so the flow builds top_18 unless the setting is given.

Detailed route and ECO
----------------------

``make THREADS=6 top-route`` and then ``make THREADS=6 top-final top-gds``.
The route took 64 minutes on 6 threads, beside top_18's last ECO, and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - hold cells
   * - route's extraction, before the ECO
     - -29.6
     - -0.3 / -28.6
     - 3,554
   * - ECO's session, before legalization
     - +2.3
     - +16.2 / +10.1
     -
   * - ECO's extraction, routed from the guides
     - -14.4
     - +15.1 / +2.7
     - 4,182

top_18 read -20.7 ps and -54.7 ps at FF before its ECO, and 4,374 hold cells after it.
The ECO repaired 53 slew misses, 7 setup endpoints (14 Vt swaps) and 732 hold endpoints, and its route from the guides took 60 minutes with 0 violations.
``make check-hold-cells`` on the ECO's database (``TOP_DB=.../6_1_eco.odb``) counts ``HOLD_CELLS FAIL: 4182 hold cells of 22222 cells (18.8%), target at most 3500``.

So after its first ECO the third attempt holds 192 hold cells fewer than top_18 and its ``scan_in`` port registers lay inside the sign-off window at global route, and the target of 3,500 is still missed by 682.
What is left is in the input ports behind the two port gates (1,662 at global route) and in the weight SRAMs' write data (429), and moving the port gates earlier only moves hold cells to the registers behind them, whose launched hold already misses before any repair.

Last ECO and final database
---------------------------

The chain went on with ``make THREADS=6 top-final top-gds`` and this commit's last ECO (clock drivers resized above 58 ps at SS, route from the guides).
The last ECO resized eleven clock drivers in its first pass and the four SRAM-pair leaves again in its second, made 14 Vt swaps, two upsizes and 21 hold buffers, and placed setup at +24.9 ps and hold at +10.1 ps at FF.
Its route from the guides took 63 minutes with 0 violations, but its extraction reads setup -22.9 ps at SS (hold +6.6 ps at FF), and the final database -33.8 ps: a route of every net from the guides moved setup by 47.8 ps, three times the last ECO's setup margin.
The final database holds 4,203 hold cells (``make check-hold-cells``: ``HOLD_CELLS FAIL: 4203 hold cells of 22255 cells (18.9%), target at most 3500``), against top_18's 4,383.
So top_19 misses setup as it stands; a last ECO that routes every net again cannot promise to converge, since each such route moves the slack it repairs.

Sign-off of top_19's final database (``signoff run signoff/mvu_top.toml -j 9`` in its worktree, whose pending list and record are this run's parent's):

- ``slack`` fails on one endpoint: setup -7.0 ps at SS in ``func``, ``res_ready`` to ``result_flags[3]``; the flow's own report of the same database reads -33.8 ps, because its session reads the SDC before the extraction and so counts the input budgets from another register (traced in runs/top_20.rst).
- ``clocks`` passes, 16 of 16: the ``scan_in`` port registers are inside the window, and no clock pin exceeds 60 ps of slew at TT.
