Shoreline-MVU specification
===========================

Shoreline-MVU multiplies BF16 weights by BF16 activations and accumulates into FP32, for the matrix-vector products of our inference accelerator.
It is delivered as an ASAP7 hard macro, ``mvu_top``, that runs at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.
The macro holds 16 copies of one hardened tile, ``mvu_tile``, with four lanes each, so it completes 64 fused multiply-adds a cycle.
A block of 128 input rows for four tokens takes 512 cycles.

What is seen at the ports is in the interface document (Shoreline-MVU interface). This document covers how the engine is built and why.

Arithmetic
----------

Every lane computes ``acc = round(acc + a * w)``, where ``a`` is the BF16 activation, ``w`` the lane's BF16 weight and ``acc`` an FP32 context.
The product of two 8-bit significands is exact in 16 bits, so the only rounding is the one of the sum.
The choices that make results bit-exact (canonical NaN, tininess after rounding, the five sticky flags) are listed in the interface document, section Numbers and results.

The product uses a shared table of multiples.
For significands ``a`` and ``b`` (hidden bit included, 0 for a subnormal), ``a * b = (a * b_hi) * 16 + a * b_lo``, where ``b_hi`` and ``b_lo`` are the high and low nibbles of ``b``.
A tile forms the 16 multiples ``a * d`` (``d`` from 0 to 15, 12 bits each) once for the broadcast activation.
Each lane then selects two of them with its weight's nibbles and adds them into the exact 16-bit product.
This is the shared-multiple product of the report "Does a shared product table improve the timing of a complete FMA tile?" (section Which computation is shared).
We take its arithmetic and none of its targets.

Each context is a 37-bit word: FP32 in bits 31:0 and the flags NX, UF, OF, DZ, NV in bits 32 to 36.

Tile
----

Tile pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - T1
     - port registers for ``bc_*``, ``wt_*``, ``pre_*`` and ``drn_*``
   * - T2
     - the 16 multiples of the activation significand, the activation's exponent and class, registered once for the tile
   * - T3
     - in each lane, two 16:1 selections by the weight's nibbles, the exact product, the product exponent and class
   * - L1 to L4
     - the accumulate loop: read the context, align, add, normalize, round, write back

The loop is exactly four cycles, and the four token contexts of a bank are used in turn, so an operation reads its context in the cycle after the previous operation on that context wrote it.
No bypass is needed.
More stages would need more contexts and a larger file, so the loop is never lengthened.

Tile ports
~~~~~~~~~~

``mvu_tile`` has the parameter ``LANES`` (4, allowed 3 or 4). Every port is on one short edge of the tile.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized at the top
   * - ``bc_valid``
     - in
     - 1
     - the slot carries an operation
   * - ``bc_act``
     - in
     - 16
     - BF16 activation
   * - ``bc_ctx``
     - in
     - 2
     - token context
   * - ``bc_bank``
     - in
     - 1
     - context bank of the pass
   * - ``wt_load``
     - in
     - 1
     - load ``wt_data``; set with the slot of token 0 of each row
   * - ``wt_data``
     - in
     - 16 x ``LANES``
     - BF16 weights of the row, lane 0 in bits 15:0
   * - ``pre_valid``
     - in
     - 1
     - preload write
   * - ``pre_bank``
     - in
     - 1
     - bank to preload
   * - ``pre_lane``
     - in
     - 2
     - lane to preload, below ``LANES``
   * - ``pre_data``
     - in
     - 32
     - FP32 bias
   * - ``drn_valid``
     - in
     - 1
     - drain read
   * - ``drn_bank``
     - in
     - 1
     - bank to read
   * - ``drn_ctx``
     - in
     - 2
     - context to read
   * - ``drn_lane``
     - in
     - 2
     - lane to read, below ``LANES``
   * - ``drn_data``
     - out
     - 37
     - registered drain data, zero in cycles without a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - ``TILE_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``TILE_CHAINS``
     - scan chain outputs, tied low in the RTL and driven by the stitched chains

Tile timing
~~~~~~~~~~~

Cycle numbers count from the cycle in which a request is at the tile's pins.

.. list-table::
   :header-rows: 1

   * - request at the pins in cycle ``c``
     - effect
   * - ``bc_valid``
     - the context ``{bc_bank, bc_ctx}`` of every lane is read in cycle ``c+3`` and written at the edge that ends cycle ``c+6``
   * - ``wt_load``
     - the weights apply to the operation of cycle ``c`` and to later ones until the next ``wt_load``
   * - ``pre_valid``
     - the four contexts of bank ``pre_bank`` in lane ``pre_lane`` take ``{5'b0, pre_data}`` at the edge that ends cycle ``c+1``
   * - ``drn_valid``
     - the entry is read in cycle ``c+1`` and ``drn_data`` shows it in cycle ``c+2``

An operation for a context must not be issued within four cycles of the previous one on the same context.
A drain read and a preload of the same entry at the pins in the same cycle return the value from before the preload.
An accumulate write and a preload write never address the same entry in one cycle.
The top guarantees it by the bank rules below, and the tile's RTL asserts it.

Accumulator file
~~~~~~~~~~~~~~~~

Each lane has eight 37-bit entries in two banks of four token contexts, built from flip-flops.
It has four ports: accumulate read (8:1, in L1), accumulate write (end of L4), drain read (8:1, into the tile's drain register) and preload write.
Each entry has its own clock gate, enabled by its decoded accumulate or preload write, because the live bank is written every cycle and a gate per bank would never open and close usefully.
The entries have no reset: a bank is always preloaded before a pass uses it.

Every lane pipeline has its own clock gates, one for each stage, enabled by the valid of the operation entering that stage.
All clock gates are one wrapper, ``mvu_clock_gate``, around the kit's integrated clock gate, with the test enable tied to ``scan_en``.

Lane datapath
~~~~~~~~~~~~~

Each lane keeps every operand in flight as a sign, an exponent and a significand with the hidden bit written out.
Exponents are biased as in FP32, and a subnormal is exponent 1 with a zero hidden bit, so the loop treats both kinds of number alike.
Only the accumulator file holds packed FP32 words.

The weight register of a lane is loaded one cycle after ``wt_load``, from the port register.
A subnormal weight is normalized as it is loaded, so its leading one sits at bit 7 and its exponent can go down to -6.
T2 gives the leading zeros of the activation's significand along with the multiples (0 for a normal activation).
T3 adds the two selected multiples into the 16-bit product, shifts it left by the activation's zeros and, if bit 15 is still clear, by one more place.
The product's leading one is therefore always at bit 15, and both candidate exponents are formed in parallel with the add.
The product exponent is that of bit 23 once the product is widened to 24 bits (``{product, 8'h00}``).
It ranges from -139 to 382, so it is carried as a 10-bit two's complement number.

The loop then works as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - stage
     - work
     - registers at the end of the stage
   * - L1
     - 8:1 read of the context, unpack, exponent difference both ways, NaN and infinity cases
     - ``l1_big`` and ``l1_small`` (24 bits each), ``l1_exp`` (9 bits, exponent of the leading operand, at least 1), ``l1_shift`` (5 bits), sign, effective subtraction, NaN, infinity, flags
   * - L2
     - align ``l1_small``, add or subtract
     - ``l2_magnitude`` (29 bits), exponent, sign, effective subtraction, NaN, infinity, flags
   * - L3
     - leading zero count and left shift
     - ``l3_significand`` (24 bits), ``l3_guard``, ``l3_round``, ``l3_sticky``, ``l3_exp`` (10 bits), sign, NaN, infinity, flags
   * - L4
     - round to nearest even, pack, flags, write back
     - the 37-bit file entry

Every stage also carries the valid bit, the bank and the context of its operation.
The context's flags are read in L1, invalid is ORed in there, and the rest are ORed in L4.

The operand with the larger exponent leads, and the context leads on a tie.
A zero product never leads, because its exponent would otherwise push the context into the sticky bit.
The distance is clamped to 31, since beyond 27 the smaller operand falls wholly into the sticky bit.

The alignment window is 28 bits: the 24 significand bits, three exact bits below them (guard, round and one more) and a sticky bit.
The third exact bit is needed because a one-place left shift after a subtraction moves it into the round position, and tininess after rounding reads the round bit.
The adder is 29 bits wide to keep the carry of an addition.
The difference of the two operands can only be negative when the exponents are equal or the context is subnormal, and it is then exact.
L2 forms both differences and keeps the positive one, so that no negation follows.

L3 places a marker bit at position 28 minus ``l2_exp`` before counting leading zeros.
This caps the left shift so that the exponent never drops below 1, and a result under the normal range comes out of L3 already denormalized.
L4 therefore never shifts right.
It rounds by incrementing the 31-bit word of exponent field and fraction, so a carry out of the fraction raises the exponent, turns a subnormal into the smallest normal and turns the largest finite value into infinity without further logic.

Tininess is decided in L4 from the unrounded result.
A result with a clear hidden bit is tiny unless its fraction is all ones and both its guard and round bits are set, because only then would rounding to 24 bits with an unbounded exponent reach 2\ :sup:`-126`.
For example, a context of ``0x007FFFFF`` plus a product of 2\ :sup:`-150` (``0x1A00`` times ``0x1A00``) has guard 1 and round 0.
It rounds up to ``0x00800000`` but is tiny, so it raises UF and NX.
With a product of 1.5 times 2\ :sup:`-150` (``0x1A40`` times ``0x1A00``), the round bit is set and only NX is raised.

Clock gates
~~~~~~~~~~~

Every gate is an ``mvu_clock_gate`` whose test enable is ``scan_en``.
The valid bits are never gated and are the only registers with a reset.
The port registers and the drain register are not gated. A gate would add its delay to the clock of the flops at the tile's edge, where the port budgets apply, and the drain register has to return to zero in the cycle after a read.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - ``multiples.stage_gate``
     - valid of the operation in T1
     - T2 (multiples, exponent, shift, sign, class, bank, context)
   * - ``lanes[i].lane.weight_gate``
     - ``wt_load`` from the port register
     - the lane's weight register
   * - ``lanes[i].lane.t3_gate``
     - valid of the operation in T2
     - T3
   * - ``lanes[i].lane.l1_gate``, ``l2_gate``, ``l3_gate``
     - valid of the operation in T3, L1 and L2
     - L1, L2 and L3
   * - ``lanes[i].lane.file.entry[e].entry_gate``
     - accumulate or preload write decoded for entry ``e``
     - entry ``e``

A tile of four lanes thus holds 53 gates (one for T2 and 13 for each lane).

Accumulator file ports
~~~~~~~~~~~~~~~~~~~~~~

Entry ``e`` of ``mvu_acc_file`` holds bank ``e / 4`` and context ``e mod 4``.
Both read ports are combinational 8:1 selections.
A preload write is placed on the four entries of its bank, and a write to an entry does not show on a read port until the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, gated per entry inside the file
   * - ``rst_n``
     - in
     - 1
     - used only by the write conflict assertion
   * - ``scan_en``
     - in
     - 1
     - test enable of the entry gates
   * - ``acc_read_bank``, ``acc_read_ctx``
     - in
     - 1, 2
     - entry read by L1, from the T3 registers
   * - ``acc_read_data``
     - out
     - 37
     - the context read by L1
   * - ``acc_write_valid``
     - in
     - 1
     - L4 writes ``acc_write_data`` at the end of the cycle
   * - ``acc_write_bank``, ``acc_write_ctx``
     - in
     - 1, 2
     - entry written by L4
   * - ``acc_write_data``
     - in
     - 37
     - the new context
   * - ``drain_read_bank``, ``drain_read_ctx``
     - in
     - 1, 2
     - entry read for the drain register, from the port registers
   * - ``drain_read_data``
     - out
     - 37
     - the entry, selected by lane and registered in ``drn_data``
   * - ``pre_write_valid``
     - in
     - 1
     - preload write of this lane, from the port registers
   * - ``pre_write_bank``
     - in
     - 1
     - bank whose four entries take ``{5'b0, pre_write_data}``
   * - ``pre_write_data``
     - in
     - 32
     - FP32 bias

The loop's registers are found as ``lanes[*].lane.l1_*``, ``l2_*``, ``l3_*`` and ``lanes[*].lane.file.entry[*].value``, and the accumulate loop path group is built from them.

Top
---
``mvu_top`` holds the 16 tiles, the 17 SRAMs and the control that keeps the tiles busy.
Weights and activations enter at the west end of the spine and are written to their memories.
The sequencer reads one input row every four cycles and broadcasts its four tokens to every tile in consecutive cycles.
When a pass ends, its bank is drained along the spine to the collector at the east end, and the biases of a later pass are preloaded into the bank behind the drain.
All logic runs on ``clk`` except the ring register, which runs on ``ring_clk``.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - unit
     - module (instance)
     - work
   * - weight ingress
     - ``mvu_weight_ingress`` (``u_weight_ingress``)
     - port register, one-beat staging register, write scheduling for the four SRAM groups, fill position, ``wgt_last`` check
   * - weight memories
     - ``mvu_sram`` (``tiles[t].u_wgt_mem``)
     - one ``fakeram_256x64`` per tile and its read register, which drives the tile's ``wt_data``
   * - activation ingress
     - ``mvu_act_ingress`` (``u_act_ingress``)
     - port register, split register, two row writes per beat, beat count and framing, half state, bias beats to the preload engine
   * - activation memory
     - ``mvu_sram`` (``u_act_mem``)
     - rows for four tokens, two halves of 128 rows
   * - sequencer
     - ``mvu_sequencer`` (``u_sequencer``)
     - slot counter, row decision, block and pass counts, bank select, SRAM read slots, broadcast source
   * - broadcast
     - ``mvu_broadcast`` (``u_broadcast``)
     - one register stage at mid-spine, then one copy per tile column
   * - drain addressing
     - ``mvu_drain`` (``u_drain``)
     - write-back delay, drain order, credits
   * - preload
     - ``mvu_preload`` (``u_preload``)
     - four preload writes per bias beat, ordered behind the drain
   * - spine bus
     - ``mvu_drain_bus`` (``u_drain_bus``)
     - drain and preload requests and the drain data, one register stage per column
   * - collector
     - ``mvu_collector`` (``u_collector``)
     - beat assembly, FIFO, result port, credit return, result flags and pass count
   * - ring
     - ``mvu_ring`` (``u_ring``)
     - ring register, control field, ring side of both crossings
   * - crossings
     - ``mvu_handshake`` (``u_handshake``), ``mvu_sync``, ``mvu_reset_sync``
     - core side of both crossings, every two-stage synchronizer
   * - tiles
     - ``mvu_tile`` (``tiles[t].u_tile``)
     - tile ``t`` sits in column ``t mod 8``, north row for ``t`` below 8

Instance names
~~~~~~~~~~~~~~

The floorplan finds macros by master and by the first index in the instance path.

.. list-table::
   :header-rows: 1

   * - object
     - instance path
   * - tile ``t``
     - ``tiles[t].u_tile``
   * - weight SRAM of tile ``t``
     - ``tiles[t].u_wgt_mem.u_ram``, with its read register ``tiles[t].u_wgt_mem.rdata``
   * - activation SRAM
     - ``u_act_mem.u_ram`` (the only SRAM without an index)
   * - input port registers
     - ``u_weight_ingress.wgt_{data,last,valid}_port_q``, ``u_act_ingress.act_{data,bias,last,valid}_port_q``, ``scan_in_port_q[i]``
   * - output port registers
     - ``u_weight_ingress.wgt_ready_port_q``, ``u_act_ingress.act_ready_port_q``, ``u_collector.res_{data,last,valid}_port_q``, ``scan_out_port_q[i]``
   * - ring port registers
     - ``u_ring.ring_word_q[31]`` takes ``ring_in``, ``u_ring.ring_word_q[0]`` drives ``ring_out``
   * - synchronizers
     - every ``mvu_sync`` instance, with flops ``sync_stage1_q`` and ``sync_stage2_q``
   * - clock gates
     - ``u_port_gate``, ``u_stage_gate``, ``u_split_gate``, ``u_read_gate`` in every ``mvu_sram``, and the collector's lane, entry and port gates

``res_data[255:154]`` is tied to zero, so only bits 153:0 have port registers.
The ready outputs and ``res_valid`` each pass through one AND gate with the reset synchronizer output.

Row windows
~~~~~~~~~~~

The sequencer counts slots 0 to 3 without stopping.
In slot 3 it decides whether the next window carries a row, and a row that is not ready leaves its whole window empty, so every context keeps its four-cycle spacing.
Group ``q`` (tiles ``4q`` to ``4q+3``, the tiles of weight beats ``i`` with ``i mod 4 = q``) is read in slot ``q``.
Counting from slot 0 of a window (cycle 0), a row moves as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - -1
     - decision, ``issue_q`` set for the window
   * - 0 to 3
     - group ``q`` SRAMs read in cycle ``q``, activation SRAM read in cycle 1
   * - ``q+2`` to ``q+5``
     - read register of group ``q`` holds the row
   * - 3 to 6
     - token 0 to 3 enters broadcast stage 1, selected from the activation read register
   * - 5 to 8
     - token 0 to 3 at the tile pins, ``wt_load`` with token 0 in cycle 5
   * - 8 to 11
     - contexts read
   * - 11 to 14
     - contexts written back

Cycle 5 is the only cycle in which all four groups' read registers hold the same row, so the read slots and the broadcast depth fix each other.
The read register loads only on a real read, so an empty window leaves the previous row in place.
Weight SRAM ``q`` is written in any slot except ``q``, and the activation SRAM in any slot except 1.

Weight memories
~~~~~~~~~~~~~~~

Every weight SRAM holds two halves of 128 rows, and block ``b`` uses half ``b mod 2``.
The ingress keeps the count of beats written as a block number modulo 4 and a beat number, and the sequencer keeps the count of rows read the same way.
Writes are in beat order, so row ``r`` of a block has been written once the beat count has passed ``4r + 3``.

A row of block ``b`` is written when the reader's block is ``b`` or ``b - 1``, or when the reader is in block ``b - 2`` and has finished that row.
A row is read once it has been written.
For example, while the reader works on row 40 of block 6 in half 0, the writer may fill all of block 7 in half 1 and then rows 0 to 39 of block 8 in half 0.
Row 40 of block 8 is written in the slot after the window that read row 40 of block 6.
In the runs below, with a producer sending one beat a cycle, the writer stayed about half a block ahead of the reader and ``wgt_ready`` never fell.

A beat that meets its group's read slot goes to the staging register and is written in the next cycle, which is never that group's slot.
If the stream is aligned so that every beat meets its slot, every beat passes through the staging register and the writes run one cycle late without a gap.
``wgt_ready`` is a register, set when the staging register will be empty in the next cycle or will be written in it.
It therefore falls only when the writer has caught up with rows still to be read.

The port register loads in every cycle in which ``wgt_ready`` is high, whether a beat is taken or not, and ``wgt_valid_port_q`` marks the cycles that took one.
Its clock gate is thus enabled from registers and not from the ``wgt_valid`` pin.
The gate is clocked about 250 ps ahead of the registers it feeds, and with the enable taken from the pin the path missed setup at SS by 58.7 ps in run top_04.
The extra loads are harmless because a high ``wgt_ready`` means that the staging register is free or is being written, so the port never holds a beat that must be kept.

Activation memory
~~~~~~~~~~~~~~~~~

The split register writes the lower row of a beat and then the upper row, in free slots.
A half is written whole, then marked full together with whether its block ends a pass (``act_last`` on its 64th row beat).
The sequencer reads a half only when it is full and frees it after the window of row 127.
``act_ready`` is set when the port register or the split register will be free in the next cycle.
As in the weight ingress, the port register loads in every cycle in which ``act_ready`` is high, so that its clock gate is enabled from registers and not from the ``act_valid`` pin.
A high ``act_ready`` means that the port register is empty or hands its beat to the split register at that edge.
Every row beat needs two of the three write slots in a window, so the port takes about one beat in 2.6 cycles (the 64 row beats of a block in 167 cycles in simulation) and never took more than two beats in any four cycles, inside the three that the interface allows.

Passes
~~~~~~

A pass starts when its first block's weights and activations are ready, its biases are all written, and the copy of ``enable`` in the core is set.
The sequencer counts passes started and compares them with the count of passes whose biases are complete.
That count reaches the sequencer two cycles after the last preload leaves the west end, which leaves two cycles of margin over the nine the preload needs to reach tile 15.
Pass ``p`` uses bank ``p mod 2``, and the bank bit travels with every operation through the broadcast.

Drain and collector
~~~~~~~~~~~~~~~~~~~

A pass end pulse comes out of the sequencer in cycle 4 of the pass's last window and is delayed ten cycles.
The first drain read is then in the west-end register in cycle 16 and reaches column 0 in cycle 17, three cycles after the last write-back at the end of cycle 14.
Banks are drained in pass order, tile 0 to 15, token 0 to 3, lane 0 to 3 (lane fastest), one entry a cycle.

Requests and drain data both move east through one register per column.
A read in the west-end register in cycle ``y`` reaches column ``c`` in cycle ``y + c + 1``, the tile shows the entry in ``y + c + 3``, and the entry moves on through the remaining column registers to arrive at the collector in ``y + 11`` for every column.
Entries from different columns therefore never meet on the bus, and each column simply ORs its two tiles' drain data into the chain.

A result beat takes a credit in the cycle ``x`` in which its first read is issued, and that read is in the west-end register in ``x + 1``.
The fourth entry of the beat arrives at the collector in ``x + 15`` and is queued, moves to the result port register in ``x + 16``, and its credit can be used again in ``x + 19`` after two register stages along the spine.
A beat is started every four cycles, so five credits are the least that keep one read a cycle (19 / 4, rounded up).
The FIFO holds six beats (six credits), and the spare covers short result stalls.
With four credits the drain lost 135 cycles on the ``random`` case, and with five or six it lost none, also with ``res_ready`` low on half of the cycles.

Preload
~~~~~~~

The bank of pass ``p`` was last used by pass ``p - 2``.
A bias beat for tile ``j`` is sent only when pass ``p - 2`` never ran since reset, or when the drain of pass ``p - 2`` has moved past tile ``j``.
The four lanes then leave the west end in consecutive cycles on the same chain as the drain reads, so a preload reaches a tile no earlier than the last drain read of that tile.
The drain of pass ``p - 2`` starts only after its last write-back, and pass ``p`` starts only after all its preloads have landed, so a preload never meets an accumulate write of its bank.
``mvu_top`` asserts this in simulation, in addition to the tile's own assertion.

Ring and crossings
~~~~~~~~~~~~~~~~~~

The ring register and control field follow the interface document.
``ring_update`` sets a changed level in the ring domain, as does a ring reset.
The core pulls a copy of ``enable`` with a toggle handshake: it makes ``cfg_request`` differ from the acknowledge it last saw, and the ring copies ``enable`` into its hold register, clears the changed level and toggles ``cfg_acknowledge``.
The core takes the hold register once the synchronized acknowledge equals its request.
It requests once after every core reset and whenever the synchronized changed level is high.

The ring pulls the status the same way, one request after another.
The core's acknowledge follows the synchronized request.
In a cycle in which the two differ out of reset, the core copies ``{passes_done, result_flags, framing_error, busy}`` into its hold register, and the ring takes the hold register into its status fields when it sees the new acknowledge.
In simulation the status fields were refreshed every 3 ``ring_clk`` cycles.

Only the request, the acknowledge and the changed level cross through ``mvu_sync``.
Hold registers change only when the other side cannot be sampling them, and they have no reset, so a reset on either side never changes a value that is being taken.
A reset of one side alone never makes that side write its hold register while the other side takes it:

- The status acknowledge has no reset and keeps following the request during a core reset, so the ring takes the copy held from before the reset, and no answer is pending when the reset ends.
- After a ring reset the ring discards its first status copy, which may answer a request from before the reset.
- The ring writes the configuration hold register only at the ``ring_clk`` edge at which it toggles ``cfg_acknowledge``. The core takes the register within three ``clk`` cycles of that toggle, well before the next ``ring_clk`` edge. A core reset that requests again (``cfg_request`` returns to 0) is answered the same way.

``make check-crossing`` sweeps 200 core resets against ``ring_clk`` and 200 ring resets against ``clk`` in a timed simulation, and fails on any take less than one ``clk`` period after a write of its hold register.
``busy`` is the OR of every unit's occupancy (port and staging registers, written rows not yet read, full activation halves, a pass in flight, a bank waiting for or in its drain, entries on the bus, FIFO and result port), registered once.

Resets
~~~~~~

``rst_n`` goes through ``mvu_reset_sync`` (two plain flops, bypassed when ``scan_mode`` is high).
Its output gates ``wgt_ready``, ``act_ready`` and ``res_valid`` directly and resets every top register synchronously, except the synchronizers, the hold registers and the status acknowledge (see Ring and crossings).
The tiles get their reset through one register per column, so a tile enters and leaves reset one cycle after the top, and the minimum of three cycles low is kept.
In ``scan_mode`` the tile resets follow ``rst_n`` directly.
``ring_rst_n`` has its own ``mvu_reset_sync`` on ``ring_clk``, whose output also gates ``ring_out``.

Latencies at the ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - latency
   * - ``rst_n`` first seen low at edge ``E``
     - ready and ``res_valid`` low after ``E + 1``, core cleared at ``E + 2``
   * - ``rst_n`` first seen high at edge ``R``
     - ``wgt_ready`` and ``act_ready`` rise 4 to 32 cycles after ``R``, within the interface's 48
   * - ``ring_update``
     - new ``enable`` in the core after 6 ``ring_clk`` cycles (measured), applied at the next pass start
   * - last row window of a pass
     - first result beat of the pass offered 32 cycles after the window's slot 0, with the result port free
   * - last weight beat of a pass, weights arriving late
     - first result beat 35 to 38 cycles after the beat is taken
   * - steady state
     - 512 cycles a block, also across pass boundaries, with ``res_ready`` high on at least half of the cycles of every window of 512 cycles

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - weight beat and its group's read slot
     - the beat waits one cycle in the staging register, ``wgt_ready`` stays high
   * - staged beat and a new beat in one cycle
     - both are written in that cycle, to different groups
   * - weight write to a row the reader has not passed
     - held until the window that reads the row has ended
   * - activation write and the read slot
     - the write waits for the next slot
   * - accumulate write and preload write of one entry
     - never happens, because a bank is preloaded only after its drain has read the tile, and a pass starts only after its preloads have landed
   * - drain read and preload of one entry
     - the preload leaves the west end at least one cycle after the read and travels the same chain, so the drain reads the old value
   * - result stall and drain
     - reads stop when the credits run out, and nothing in flight is lost
   * - ring update and pass boundary
     - the sequencer uses the copy of ``enable`` held in the core at its decision, so an update in that cycle takes effect at the following pass start
   * - ring update and configuration response in one ``ring_clk`` cycle
     - the core gets the old ``enable``, the changed level stays set, and the core requests again
   * - core reset while the status is copied
     - the core's acknowledge keeps following the request, so the ring takes the hold register written before the reset, and the core writes a new copy only in answer to a request made after the reset

Floorplan
---------

Size
~~~~

The first synthesis of the tile at four lanes (``LANES`` = 4) gave 25,342 cells, 2,371 of them flip-flops, against the plan of about 25,000.
A trial synthesis at three lanes, with ABC's stock speed script rather than the flow's, gave 14,398 cells, so four lanes is the size nearest the plan and the one built.
The top's own logic synthesizes to 12,930 cells besides its 16 tiles and 17 SRAMs, against the plan of 14,000.
The engine then holds about 16 x 25,342 + 12,930 = 418,000 cells before the clock trees and repair buffers.

The figures come from the run tile_05 of the tile flow (``make tile``) on the tile RTL as it stands, at four lanes.

Tile outline
~~~~~~~~~~~~

Synthesis maps the tile to LVT cells at SS and gives 25,342 cells and 2,922 um2, of which 691 um2 are flip-flops.
The scan swap turns each of the 2,371 ``DFFHQN`` flops into the ``SDFH`` of the same size, which adds 0.073 um2 a flop, so the tile holds 3,094.9 um2 of cells.

Two outlines are derived from that figure in the same way.
The specification's starting utilization of 62% is the figure of release 1.0, which was built and signed off at it.
Release 1.1 recovers area with an outline of its own that starts at 70%.
A denser start is stricter on area and changes no timing, power or routing target, and release 1.0 had 141 ps of setup slack and a routed utilization of 63.1% to give.
The core is the cell area over the starting utilization at 1:1.4, rounded to a width of eight sites (0.432 um, also nine M5 tracks) and to whole rows:

.. list-table::
   :header-rows: 1

   * - release
     - start
     - core area needed (um2)
     - core (um)
     - die (um)
     - die area (um2)
   * - 1.0
     - 62%
     - 4,992
     - 59.616 x 83.700 (310 rows)
     - 59.616 x 84.240
     - 5,022.1
   * - 1.1
     - 70%
     - 4,421
     - 56.160 x 78.570 (291 rows)
     - 56.160 x 79.110
     - 4,442.8

The die has one row more above and below the core, because pdngen drops the vias of a rail that lies on the die edge (PDN-0195).
The utilization at floorplan is 62.02% for 1.0 and 70.14% for 1.1, taps and end caps aside, and ``make check-floorplan`` holds the outline being built to its own starting figure within one point.
The make variables ``TILE_UTILIZATION`` and ``TILE_CORE`` fix the outline, so that later RTL changes can no longer move it.
The global placer stops when the movable area exceeds the free area at its target density (GPL-0302), so at 70% the placement density is 0.78 and the lane regions' density 0.72, both above the uniform 70.4% of the free area.

Tile placement
~~~~~~~~~~~~~~

Every port is on the bottom edge, which faces the spine in both rows of tiles (the south row is the north row mirrored about the x axis).
The port strip along that edge holds the port registers (T1), the multiples table (T2) and the drain register.
Above it the four lanes sit in a 2 x 2 arrangement, lane 0 bottom left, lane 1 bottom right, lane 2 top left and lane 3 top right.
The strip's height follows from its cell area at the starting utilization, and the lanes share the rest of the core equally.

The requirement that every file entry lies within 20 um of its lane's adder is met with three placement regions in the middle of each lane.
The add stage, defined as the cells in the fan-in of the lane's ``l2_magnitude`` registers up to the registers before them, gets a square at the lane regions' density (0.72 in release 1.1, 0.70 in 1.0).
The entries of bank 0 (``file/entry[0]`` to ``entry[3]``, with their clock gates) get a region of the same height to its left, and bank 1 one to its right.
The regions are inclusive, so the rest of the lane, the read and write multiplexers included, is placed around and into them.
The flow reports for every lane the largest distance from an entry flop to the centre of its adder's cells, and to the nearest adder cell.

Tile pins
~~~~~~~~~

Pins are on M5, the first vertical layer above the cells' own, after the power grid so that the pin placer avoids the M5 straps.
Each half of the bottom edge is divided among its interfaces by pin count, from left to right, with ``clk`` in a 1.2 um gap at the centre.
The table gives the ranges on the 56.160 um edge of release 1.1.
The pin placer orders the pins inside each interface's range by the cells that they reach.

.. list-table::
   :header-rows: 1

   * - from x (um)
     - to x (um)
     - pins
   * - 0.00
     - 4.15
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4.15
     - 20.74
     - ``wt_data[15:0]`` and ``wt_data[47:32]`` (lanes 0 and 2)
   * - 20.74
     - 27.48
     - ``rst_n``, ``bc_valid``, ``bc_bank``, ``bc_ctx``, ``bc_act[7:0]``
   * - 27.78
     - 28.38
     - ``clk``
   * - 28.68
     - 30.61
     - ``wt_load``, ``bc_act[15:8]``
   * - 30.61
     - 37.48
     - ``wt_data[31:16]`` and ``wt_data[63:48]`` (lanes 1 and 3)
   * - 37.48
     - 45.21
     - ``pre_*``
   * - 45.21
     - 54.44
     - ``drn_*``, beside the drain register
   * - 54.44
     - 56.16
     - ``scan_in[7:4]``, ``scan_out[7:4]``

Tile scan chains
~~~~~~~~~~~~~~~~

The chains are stitched after global placement.
The flops are cut into eight vertical stripes of equal count from left to right, and chain ``i`` runs up the left half of stripe ``i`` and down its right half, so it starts and ends near the port edge, where ``scan_in[i]`` and ``scan_out[i]`` are.
The eight chains hold 296 or 297 flops.
``SDFH`` has only an inverted output, so the chain inverts at every flop: a bit shifted in at ``scan_in[i]`` leaves ``scan_out[i]`` inverted when the chain length is odd.

Tile power grid
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (VDD and VSS rows)
     - rails along the rows
   * - M5
     - vertical
     - 0.120
     - 5.4, VSS 0.192 um after VDD
     - straps feeding the rails
   * - M6
     - horizontal
     - 0.288
     - 5.4, VSS 0.384 um after VDD
     - straps across the tile, and its only supply pins

M6 runs horizontally across the whole tile width, and M7 is vertical.
Any M7 strap that the top lays over a tile therefore crosses every M6 strap, and lands on each one of its own net, at any M7 pitch and offset and in either orientation of the tile.
A top M7 pitch of P gives each tile about 59.6 / P feed points on every M6 strap of a net.
The only conditions on the top are that its M7 straps alternate VDD and VSS and that at least one of each net crosses every tile.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port except ``drn_data`` is driven by a top register one cycle away across the spine, and ``drn_data`` goes to a top register of the drain bus.
The spine crossing is about 80 um, with one repeater.
The budgets are computed at SS and FF from the kit's LVT Liberty, with OpenSTA on a register, a ``BUFx4`` and a register:

.. list-table::
   :header-rows: 1

   * - part of the crossing
     - SS (ps)
     - FF (ps)
   * - clock to output of the top's register (``DFFHQNx2``)
     - 56
     - 30
   * - ``BUFx4`` driving 80 um of wire (13.9 fF) and a pin
     - 52
     - 25
   * - the 80 um of wire (32 ohm/um, 0.17 fF/um, half of RC)
     - 18
     -
   * - setup of the receiving register (``DFFHQNx1``)
     - 16
     -
   * - hold of the receiving register
     -
     - 8

Each sum is derated by 5% and then allows 30 ps of clock arrival between the top's register and the tile's mean arrival, which is the window that sign-off holds port registers to on ASAP7.

.. list-table::
   :header-rows: 1

   * - ports
     - delay
     - derivation (ps)
     - value (ps)
   * - inputs, maximum
     - ``set_input_delay -max``
     - (56 + 52 + 18) x 1.05 + 30 = 162
     - 170
   * - inputs, minimum
     - ``set_input_delay -min``
     - (30 + 25) x 0.95 - 30 = 22
     - 20
   * - ``drn_data``, maximum
     - ``set_output_delay -max``
     - (52 + 18 + 16) x 1.05 + 30 = 120
     - 130
   * - ``drn_data``, minimum
     - ``set_output_delay -min``
     - 25 x 0.95 - 8 - 30 = -14
     - -15

The inputs are ``rst_n``, ``bc_*``, ``wt_*``, ``pre_*``, ``drn_valid``, ``drn_bank``, ``drn_ctx`` and ``drn_lane``.
The scan ports take 40% of the period in both modes, with a minimum of 0.
In mode ``shift`` (``clk`` at 10 ns) the functional ports take 40% of the period as well, with the same minimums.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.
The delays count from the mean clock arrival at the tile's registers (``at_mean_arrival clk``), so they stay right once the tree is built.

The inside of the tile has ample room against these budgets, because every port has its register next to its pin.
At placement (tile_05) every path from an input has at least 606 ps of slack and every path to an output at least 520 ps.

The scripts derive the outline from the tile's LEF, so it follows the tile when the tile changes.
The figures below are those of release 1.1, with the tile of run tile_13 (56.160 x 79.110 um); release 1.0's outline, with the 59.616 x 84.240 um tile, is given where it differs.

Top outline
~~~~~~~~~~~

The top is laid out along the data flow.
Weights and activations enter on the west edge, results leave on the east edge, and the tiles sit in two rows of eight on either side of a horizontal spine.
The spine holds the activation SRAM at its west end and the 16 weight SRAMs, two per tile column.

Along x, from west to east:

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - why
   * - port band
     - 15.66
     - the west pins and their registers over the full height, and a row piece of at least 14 um west of the activation SRAM after its 1.08 um halo
   * - eight tile columns
     - 8 x 56.160 + 7 x 4.32 = 479.52
     - tile width plus a 4.32 um channel between tiles; the column pitch of 60.48 um is 140 M5 tracks
   * - east end
     - 20.034
     - drain collector, the 154 result registers and the east pins; the die width is rounded up to whole sites
   * - die
     - 515.214
     - 9,541 sites

In release 1.0 the activation SRAM and its 16.74 um logic gap stood west of the tile columns over the full height, a west end of 49.12 um of which only the spine part held cells, and the die was 576.288 um wide.
Release 1.1 moves them into the spine, so the west end is only the port band.

Along y, from south to north:

.. list-table::
   :header-rows: 1

   * - region
     - height (um)
     - why
   * - edge row
     - 0.27
     - the core stops one row short of the die edge, so that no rail lies on the edge and loses its vias
   * - south tiles
     - 79.11
     - mirrored about the x axis (MX), port edge up
   * - spine
     - 42.00 + 2 x 12.21 = 66.42
     - SRAM height plus a band above and below for the east-west buses, 246 rows
   * - north tiles
     - 79.11
     - unrotated (R0), port edge down
   * - edge row
     - 0.27
     -
   * - die
     - 225.18
     -

The die is therefore 515.214 x 225.180 um (0.1160 mm2), against 576.288 x 231.660 um (0.1335 mm2) in release 1.0, 13.1% less.
The macros cover 83,023 um2 (16 x 4,443 um2 of tiles and 17 x 702 um2 of SRAM), 71.6% of the die.
Release 1.0's spine had 10.32 um bands (62.64 um); at that height the 1.1 spine overflowed east-west over the SRAMs (run top_17), so the bands are 12.21 um, which the area target of 116,100 um2 still allows.

The tile channel carries nothing, because every tile port faces the spine.
It only keeps the two abstracts apart, and at 4.32 um it is well inside the limit of 10 um.
Rows are cut at every macro with a 1.08 um halo, and any row piece narrower than 14 um is removed, so the channels and the backs of the SRAM pairs hold no untapped cells.
The 0.27 um strips between the core and the north and south die edges are obstructed on M1 to M6 from the first tile to the last, because the router otherwise leads nets round the spine through them, where no buffer can be placed.

Spine
^^^^^

The spine under the tile columns is 479.52 um long and holds, from west to east:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - why
   * - activation SRAM
     - 16.72
     - ``fakeram_256x64`` upright, pins facing east (MY)
   * - activation gap
     - 16.74
     - activation read register and broadcast stage 1, a row piece of 14.58 um after two halos
   * - eight weight SRAM pairs
     - 8 x (2 x 16.72 + 18.537) = 415.82
     - each pair's two SRAMs face each other across a logic channel
   * - seven gaps between pairs
     - 7 x 4.32 = 30.24
     - the backs of two pairs, no rows
   * - total
     - 479.52
     -

The logic channel is what is left, (479.52 - 17 x 16.72 - 16.74 - 30.24) / 8 = 18.537 um, or 16.38 um of rows after the halos.
It holds the 128 read-register flops of the pair (about 47 um2 as SDFHx1) and room for about five hold buffers on each SRAM input (146 inputs, about 53 um2 as BUFx2), some 20% of its rows, and ``make check-top-floorplan`` holds it to at least 14.04 um.
Column ``c``'s pair is the ``c``-th from the west, so the pairs no longer sit under their tile columns: a pair's centre lies 31.3 um east of its column's centre in column 0 and 2.1 um east in column 7, 4.18 um less for every column.
In release 1.0 each pair spanned its tile's width exactly, with a 26.176 um channel.

The bands above and below the SRAMs are 12.21 um tall.
The SRAMs block M1 to M4, so the buses along the spine use M4 only in the bands and M6 across the whole spine height.

Macro placement
^^^^^^^^^^^^^^^

Tiles and SRAMs are found by master (``mvu_tile``, ``fakeram_256x64``) and ordered by the first index in their instance path.
Tile ``t`` sits in column ``t mod 8``, north row for ``t < 8``.
The weight SRAM with index ``t`` belongs to tile ``t``, and the only SRAM without an index is the activation SRAM.
The pair of column ``c`` holds the SRAMs ``c`` (west, MY) and ``c + 8`` (east, R0).
Every macro is placed with ``place_macro``, which puts its pins on the routing tracks (mirrored copies included), and is then fixed.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - from south to north
   * - west (M4)
     - chains of the south tiles and half the top's chains, ``wgt_data[127:0]``, ``act_data[63:0]``, ``act_bias``, ``act_last``, then ``clk`` and ``rst_n`` on the spine axis, then ``act_valid``, ``act_ready``, ``act_data[127:64]``, ``wgt_data[255:128]``, ``wgt_last``, ``wgt_valid``, ``wgt_ready``, ``scan_en``, ``scan_mode`` and the remaining chains
   * - east (M4)
     - chain outputs of the south tiles, ``res_data[127:0]``, then ``res_valid``, ``res_ready``, ``res_last`` on the spine axis, then ``res_data[255:128]`` and the remaining chain outputs
   * - north (M5)
     - the six ring pins, above the west end

The activation pins lie within the spine's height, next to the activation SRAM.
Every port register is placed on the free site nearest its pin before global placement and is held there until legalization.
A port register is a register named ``*_port_q``, or any register within two buffers or inverters of a port.
In run top_02, 549 registers were placed this way, none farther than 0.82 um from its pin, and 155 inverters and buffers between them and their pins went beside the pins too.

Top power grid
~~~~~~~~~~~~~~

The top's grid is one mesh from M1 to M9.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails, following the rows
   * - M5
     - 0.12
     - 2.7
     - feeds the rails in the spine and the ends, half the tile's pitch
   * - M6
     - 0.288
     - 2.7
     - as M5
   * - M5 over SRAMs
     - 0.12
     - 2.7
     - the SRAMs' own straps, clear of the macro edges, landing on their M4 supply bars
   * - M7
     - 0.544
     - 5.4
     - over everything, landing on the tiles' M6 supply straps
   * - M8
     - 1.6
     - 6.4
     - mesh, supply only
   * - M9
     - 1.6
     - 6.4
     - mesh and the macro's supply pins

The spine carries two SRAMs per column (6 mW at 3 mW each) beside its logic, so M5 and M6 are laid at half the tile's pitch there.
M8 and M9 carry no signals, so they are wide and cover half of each layer.
The cut pitch is 0.078 um between M6 and M7 and 0.114 um between M8 and M9, where pdngen's default arrays break the cut spacing rules.

Bumps
^^^^^

Each rail has bumps on a 50 um grid, with one row on the spine axis and one column at the middle of the die.
The VSS grid sits 25 um east of the VDD grid, so the two rails alternate along each row.
A bump feeds every M9 strap of its net under its 16 um pad, at the bump's y.
On the 515.214 x 225.180 um die that gives 55 VDD bumps with 145 feed points and 50 VSS bumps with 135 feed points (release 1.0: 55 with 150 and 60 with 165).

``scripts/power_sources.tcl`` reads the power-grid database and writes these points as ``[power] sources`` in ``scripts/power_sources.toml``, and ``make top-power-sources`` rebuilds it.
The sign-off configuration includes that file beside the limits, for example ``include = ["signoff/mvu_top.limits.toml", "scripts/power_sources.toml"]``.

Static drop
^^^^^^^^^^^

The top's share of the drop is 1.5% (10.5 mV at 0.70 V).
An estimate with OpenROAD's own analysis on the placed top of run top_02, with every tile drawing 20 mW and bumps on a 50 um grid under 16 um pads, gave 0.25% on both rails (0.66% with the smaller stand-in tile of run top_01).
The cells ran at an input activity of 0.1 and the SRAMs at their Liberty's power without the 0.6 mW that the limits add, so it is an estimate until the tile's own power is known.

Clocks and resets
-----------------

``clk`` enters on the west edge at the spine axis. One tree from it reaches the top's registers, the 17 SRAMs and the 16 tile clock pins, balanced against the tiles' own insertion delay.
``ring_clk`` has a small tree of its own by the north edge. The two clocks are asynchronous.

Port budgets count from the mean clock arrival at the port registers, and those registers sit next to their pins.
The chip's tree must therefore start the macro's ``clk`` pin early by the macro's insertion delay, which the timing model carries.
We budget that insertion at 400 ps at SS. For example, ``act_ready`` must leave the macro within 1,176 - 35 - 590 = 551 ps of the mean arrival at its register, and its clock-to-output, reset gate and pin buffer take about 150 ps of that.
The port registers get an early branch of the tree that is balanced on its own, so that the farthest tile's flops do not set their arrival.

Each reset acts on its own domain.
``rst_n`` and ``ring_rst_n`` each pass through a two-stage synchronizer of plain flip-flops, for assertion as well as release.
The last stage gates ``wgt_ready``, ``act_ready`` and ``res_valid`` directly, so these outputs change only on ``clk`` edges and fall at the same edge at which the internal reset takes effect.
An asynchronously cleared synchronizer would pull them low between edges, and with 470 to 590 ps of the path outside the macro the producer could miss the change or sample it in its setup window.
The rest of the logic resets synchronously, which also suits ASAP7's scan flip-flops, none of which has an asynchronous reset.
``scan_mode`` bypasses both synchronizers.

Every crossing between ``clk`` and ``ring_clk`` is a request and acknowledge handshake through one synchronizer wrapper, ``mvu_sync``, with its data held from request to acknowledge.
Each crossing is bounded by a ``set_max_delay`` of one core period, because the data must settle before the synchronized request can select it.

Clock tree and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge at the spine axis.
One tree reaches the top's registers, the 17 SRAM clock pins and the 16 tile clock pins.
Each tile pin is driven early by the tile's own insertion delay, so that the tile's registers are clocked with the top's.
The SRAMs hang on the register tree and not on a separate macro tree.

The tile pins do not get a tree of their own.
Each one takes a branch off the register tree, at the latest node from which a chain of ``BUFx16f`` can still reach the pin early enough, so that a tile and the top registers it talks to share most of their clock path.
On-chip variation then acts only on the part after the branch point, and an error in the wire estimate moves both sides alike.
The target of a tile pin is the mean arrival of the top registers on its data paths less the tile's insertion (``max_clock_tree_path`` in its SS view).
The two tiles of the east column are too far from every early node, so their branches start at the ``clk`` port.
After a global route, a stage of its own measures every tile pin on the routed parasitics and adds or takes away ``BUFx2`` delay buffers until the pin is within about one buffer of its target.
For example, in run top_07 the tile pins ended between 8.8 ps early and 7.3 ps late against targets of 473 to 522 ps.

The port budgets count from the mean clock arrival at the top's registers.
Inside the macro, a port path therefore has the period less the setup uncertainty and the outside budget, counted from that mean:

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside, from the mean arrival (ps)
   * - activations (``act_*``)
     - 590
     - 1176 - 35 - 590 = 551
   * - weights (``wgt_*``)
     - 530
     - 611
   * - results (``res_*``)
     - 470
     - 671
   * - scan (``scan_*``, func)
     - 470.4
     - 670.6

For example, ``act_ready`` must leave within 551 ps of the mean arrival.
With the register next to its pin, clock to QN of an SDFHx1 (about 80 ps at SS) and one AND gate and buffer (about 40 ps) leave about 430 ps, so its register may be clocked up to about 430 ps after the mean for setup.
An input register such as ``act_data_port_q`` may be clocked up to about 470 ps before the mean for setup.
Hold bounds the other side, because the outside minimum is 0 ps: an input register clocked later than the mean, or an output register clocked more than about 30 ps before it, fails hold at the port.
The port registers therefore get a branch of their own, balanced to the mean arrival within 30 ps, which also keeps them inside sign-off's limit on the skew of port registers.

Top constraints
~~~~~~~~~~~~~~~

``constraints/mvu_top.sdc`` serves both modes, chosen by ``SIGNOFF_MODE`` (``func`` unless set).

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period
     - 1,176 ps
     - 10,000 ps
   * - ``ring_clk`` period
     - 10,000 ps
     - 10,000 ps
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1
   * - stream ports
     - their budgets above
     - 4,000 ps
   * - ``rst_n``
     - bounded to one core period, no hold check
     - 4,000 ps
   * - ring ports
     - 4,500 ps against ``ring_clk``
     - 4,500 ps against ``ring_clk``
   * - scan ports
     - 40% of the period against ``clk``
     - 40% of the period against ``clk``

Every delay counts from the mean clock arrival (``at_mean_arrival``).
Crossings between ``clk`` and ``ring_clk`` are bounded to one core period with the clock latencies ignored, and have no hold check.
Cells and nets are derated by 5% each way, and the SRAM, which has a typical view only, by 10%.

The place and route flow sets ``TOP_TEST_FREE``, which leaves ``scan_en`` free so that repair buffers it and sees the shift paths.
Its paths then get six core periods, because ``scan_en`` changes only around shift.
The interface document states this as a rule for the tester (section Ports), and the scan shift testbench asserts it.

Scan chains
^^^^^^^^^^^

Each of the 128 tile chains passes through two registers of the top, ``scan_in_port_q[i]`` beside its ``scan_in`` pin and ``scan_out_port_q[i]`` beside its ``scan_out`` pin.
They run on ``clk`` without reset.
The far tiles sit up to 530 um from the west edge, and the scan ports are timed at 40% of the period in ``func`` as well, so a chain wired straight to its tile missed setup by up to 48.0 ps after the clock tree of run top_04.
The stitch ties the ``SI`` of each of these registers to the net on its ``D``, so the register shifts its chain's data in ``shift`` exactly as it passes it in ``func``, and it joins none of the top's own chains.
A tile chain is therefore two flops longer at the top than in the tile, 298 or 299.
Its polarity does not change, because the inverter after each register's ``QN`` belongs to the function and serves the shift path as well.
Synthesis renames the output register after its port (``scan_out[i]``), so the stitch finds both registers from the pins through the port buffers and inverters, not by name.

The top's own flops go on the 12 chains that the RTL leaves unconnected (``scan_in[139:128]``), stitched by location after global placement.
The ``clk`` flops are cut into 11 bands of equal count from south to north, and each chain runs west to east through its band, from its ``scan_in`` pin to its ``scan_out`` pin.
The ``ring_clk`` flops form the last chain, so ``scan_in[139]`` and ``scan_out[139]`` are timed against ``ring_clk`` (40% of 10 ns).
No chain ends on a synchronizer's first stage, and each chain pin has a buffer beside it.
In run top_02 the 4,114 ``clk`` flops made 11 chains of 374, and the ring chain held 67 flops.

Test
----

Scan is full and multiplexed. Chains hold at most 500 flip-flops, are stitched by placement and never end on a synchronizer's first stage.
The ``ring_clk`` flip-flops form a chain of their own.
In ``shift`` mode ``clk`` runs at 10 ns, ``scan_mode`` bypasses the reset synchronizers and every clock gate is held open by ``scan_en`` on its test enable.
Each tile has eight chains (``TILE_CHAINS``), each reaching its own pair of top scan ports through a port register at either end, and the top has 11 chains on ``clk`` and one on ``ring_clk``.
So ``N`` = 16 x 8 + 12 = 140.

Verification
------------

The reference model (``model/mvu_model.py``) is the arbiter of every result bit.
It computes each fused operation exactly with integers and rounds once, and a second implementation in the way the hardware works is compared with it on 323,212 directed and random operands by ``model/check_model.py``.
The generator ``model/gen_cases.py`` writes the streams and expected results of five scenarios into ``tests/cases/``.
The directed scenario (``ieee``) is checked at generation to show each of 68 arithmetic events in the final results of every one of the 64 lane instances.
Two of its seven passes exercise the lane's datapath rather than a rule of IEEE 754.
In one, every lane normalizes by each count from 0 to 25 places, which is every count that L3 can apply to a nonzero sum.
In the other, every lane takes an infinite weight and keeps the infinity to its result, because the NaN weights of the first pass meet contexts that are already infinite. It also adds an infinity of the same sign to an infinite context, which must not raise invalid.

The top-level testbench (``tb/mvu_tb.sv``) drives the streams from those files with seeded valid and ready timing and compares every result beat exactly.
Its runs and the design review findings they cover are listed in the design review table.
The tile is tested where it stands, inside the top.
Its RTL ports are also checked alone, at three and at four lanes (``scripts/tile_ports.sh``), because the bench runs on the stitched netlists as well, where ``scan_out`` comes from the last flip-flop of each chain and not from the RTL's tie.

The run ``reset_phase`` covers a case that the other runs do not reach.
A core reset leaves the L3 registers of every lane holding the operation that was in L3, with its valid cleared.
In normal traffic the first operation of pass 0 replaces it before the biases of pass 1 arrive, so only bank 0 is preloaded in the meantime.
If the weights arrive late, bank 1 is preloaded as well, and a write back that ignored its valid would overwrite one of its biases.
The run uses the first four passes of ``ieee`` and resets four times during pass 3 (bank 1), one cycle later against the row windows each time, so that every token context is caught in L3 once.
After each reset the weights wait until the biases of passes 0 and 1 are in, and the results of pass 1 show any overwritten bias.

A second bench of the top, the stream bench (``tb/mvu_stream_tb.v``), holds one producer back on purpose in two runs, in Icarus (``make check-stream-bench``) and in the sign-off command's mutant and coverage runs.
In ``weight_hold`` the activations wait at the start while the weights come one beat a cycle, so the weight memories fill with blocks 0 and 1, and block 2 must stop in the port and staging registers, 1,024 to 1,026 beats taken.
A beat enters the staging register only when it meets its group's read slot, and the port register's own row check is used only in the other slot phases, so the hold is repeated after core resets, with the stream starting at each of four consecutive cycles after the release.
The run then completes the ``multiblock`` case and compares every result.
In ``framing_reset`` the first row beats of pass 0 carry ``act_bias`` set, which must set ``framing_error``, and eight core resets then fall one ``clk`` cycle apart among such beats, each followed by a read in which the status must be clear.
``framing_error`` is registered as a beat moves out of the activation port register, and the moves follow the activation memory's write slots, which repeat every eight cycles, so one of the eight resets meets a move.

``signoff run --only faults`` plants three one-line faults from ``tests/cases/faults/`` in copies of the project and requires the check named for each to fail with its line: the activation ingress keeping ``framing_error`` through a core reset (``framing_reset``), the weight port register's row check reading the wrong index bits (``weight_hold``), and the tile's ``scan_out`` tied high (``scripts/tile_ports.sh``).
The stream bench sends only the ``act_bias`` fault, and ``act_last`` on a wrong beat is not sent.
The two sweeps meet their cycle by stepping through every phase, so after a change of the RTL's timing only the faults check shows that some phase still meets it.
The sign-off command counts the stream bench in its mutant and coverage figures but not at a release, where the main bench alone binds, and with the present draw it adds no caught mutant and no covered line.
Its stimulus timing is fixed, with both producers sending in every cycle and ``res_ready`` low one cycle in three.
It has been run on the RTL only, and not yet on the synthesized or routed netlists.

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - ``scripts/xcheck.sh``
     - a four-state Icarus run in which no control output is unknown once reset has acted
   * - ``scripts/stream_bench.sh``
     - the stream bench's two runs in Icarus, ``weight_hold`` and ``framing_reset``
   * - ``scripts/tile_ports.sh``
     - a four-state Icarus run of ``mvu_tile`` at three and four lanes under random inputs, in which ``scan_out`` is low and ``drn_data`` is zero without a read in every cycle
   * - floorplan check (``make check-floorplan``)
     - utilization, pin sides, keep-outs, supply layers and scan chains against their targets
   * - file distance report
     - every file entry within 20 um of its lane's adder
   * - insertion delay at the port registers, after the top's clock tree
     - the ``clk`` insertion at SS within the 400 ps budget, so that the port budgets hold for a chip tree that starts the macro early by that amount
   * - scan shift simulation
     - a pattern shifted through every chain of the netlist, through the tiles' own netlists at the top, arrives intact, and no ``clk`` edge comes within six periods of a change of ``scan_en``
   * - flat timing
     - both netlists with each tile's parasitics, at SS and FF in both modes
   * - Vt mix, channels, SRAM power
     - SLVT at most 35% of cells at each level, channels at most 10 um, each SRAM at 3 mW or more
