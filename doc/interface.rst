Shoreline-MVU interface
=======================

This document describes everything that can be seen at the ports of ``mvu_top`` and in the registers of its configuration ring.
It is written so that a testbench can be built from it alone. Internal timing is not specified, except where it shows at a port.

All core-domain ports are sampled and driven on the rising edge of ``clk``.
The ring ports belong to ``ring_clk``.
A stream transfers one beat at every rising ``clk`` edge at which its valid and ready are both high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``wgt_data``
     - in
     - 256
     - weight beat
   * - ``wgt_last``
     - in
     - 1
     - last beat of a weight block
   * - ``wgt_valid``
     - in
     - 1
     - weight beat offered
   * - ``wgt_ready``
     - out
     - 1
     - weight beat accepted
   * - ``act_data``
     - in
     - 128
     - activation row beat or bias beat
   * - ``act_bias``
     - in
     - 1
     - the beat carries biases
   * - ``act_last``
     - in
     - 1
     - last row beat of a pass
   * - ``act_valid``
     - in
     - 1
     - activation beat offered
   * - ``act_ready``
     - out
     - 1
     - activation beat accepted
   * - ``res_data``
     - out
     - 256
     - result beat
   * - ``res_last``
     - out
     - 1
     - last result beat of a pass
   * - ``res_valid``
     - out
     - 1
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - result beat accepted
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 10 ns, asynchronous to ``clk``. ``ring_clk`` may run slower or stop, and the ring's figures count ``ring_clk`` cycles
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``ring_in``
     - in
     - 1
     - serial data from the previous engine on the ring
   * - ``ring_shift``
     - in
     - 1
     - shift the ring register by one bit
   * - ``ring_update``
     - in
     - 1
     - copy the ring register into the control register
   * - ``ring_out``
     - out
     - 1
     - serial data to the next engine on the ring
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: reset synchronizers bypassed, clock gates open during shift
   * - ``scan_in``
     - in
     - N
     - scan chain inputs
   * - ``scan_out``
     - out
     - N
     - scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held low.
The scan chain count ``N`` is given in the specification, section Test.

In test, ``scan_en`` may change only while ``clk`` is stopped, and the next rising ``clk`` edge must come at least six ``clk`` periods after the change.
Chain ``i`` below 128 runs through chain ``i mod 8`` of tile ``i / 8`` and holds two flip-flops more than that tile chain, a register beside each of its two pins.
A bit shifted into ``scan_in[i]`` leaves ``scan_out[i]`` after as many rising ``clk`` edges as the chain holds flip-flops, inverted when that number is odd.

Numbers and results
-------------------

Weights and activations are BF16 (1 sign bit, 8 exponent bits, 7 fraction bits).
Biases and results are IEEE 754 binary32 (FP32).
Each result lane is a 37-bit word, an FP32 value in bits 31:0 and five sticky flags above it.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - raised when
   * - 32
     - inexact (NX)
     - the rounded result differs from the exact one, or overflow
   * - 33
     - underflow (UF)
     - the result is tiny after rounding and inexact
   * - 34
     - overflow (OF)
     - the rounded result would exceed the largest finite FP32 value
   * - 35
     - divide by zero (DZ)
     - never raised by this operation
   * - 36
     - invalid (NV)
     - infinity times zero, infinities of opposite sign added, or a signaling NaN operand

A context starts a pass holding its bias with all flags clear.
Every fused operation computes ``acc = round(acc + a * w)`` with one rounding to nearest, ties to even, and ORs its flags into the context's flags.
The arithmetic follows IEEE 754 binary32 with these choices:

- Subnormal inputs (BF16 or FP32) are used at their value and subnormal results are delivered, never flushed.
- Tininess is detected after rounding.
- Every NaN result is the canonical quiet NaN, ``0x7FC00000``.
- Infinity times zero raises invalid and gives the canonical NaN even when the accumulator is a quiet NaN.
- A signaling NaN in any operand raises invalid. A quiet NaN raises nothing.
- An exact zero sum of operands of opposite sign is +0. The sum of two zeros of the same sign keeps that sign.

The reference model in ``model/`` is the arbiter of every result bit.

Streams
-------

Passes and blocks
~~~~~~~~~~~~~~~~~

A block is 128 input rows for four tokens. A pass is one or more blocks that accumulate into the same 64 x 4 contexts (16 tiles of four lanes, four tokens).
The weight stream carries one block after another, with nothing to mark passes.
The n-th weight block pairs with the n-th activation block.
The activation stream carries for each pass:

1. the 64 row beats of its first block,
2. 16 bias beats, tile 0 first,
3. the 64 row beats of each later block.

``act_last`` is set on the last row beat of the pass, which is always the 64th row beat of a block.
For every lane of every tile and for every token, the engine computes the chain of fused operations over rows 0 to 127 of the first block, in row order, then over the rows of each later block, starting from the lane's bias.

Weight beats
~~~~~~~~~~~~

A weight block is 512 beats. Beat ``i`` of a block holds input row ``i / 4`` for tiles ``4q`` to ``4q+3`` with ``q = i mod 4``.

.. list-table::
   :header-rows: 1

   * - bits of ``wgt_data``
     - content
   * - ``64j+16l+15 : 64j+16l``
     - weight of lane ``l`` of tile ``4q+j`` (``j``, ``l`` from 0 to 3)

``wgt_last`` must be set on beat 511 of every block and on no other beat.

Activation beats
~~~~~~~~~~~~~~~~

A row beat (``act_bias`` low) carries two input rows. Beat ``k`` of a block holds rows ``2k`` and ``2k+1``.

.. list-table::
   :header-rows: 1

   * - bits of ``act_data``
     - content
   * - ``16t+15 : 16t``
     - activation of token ``t`` in row ``2k``
   * - ``64+16t+15 : 64+16t``
     - activation of token ``t`` in row ``2k+1``

A bias beat (``act_bias`` high) carries the four FP32 biases of one tile, lane ``l`` in bits ``32l+31 : 32l``.
The bias applies to all four token contexts of that lane.
``act_last`` must be low on a bias beat.

Result beats
~~~~~~~~~~~~

A pass gives 64 result beats, one for each tile and token, in the order tile 0 token 0, tile 0 token 1, and so on to tile 15 token 3.
Passes leave in the order they were sent.

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - content
   * - ``37l+36 : 37l``
     - result of lane ``l`` (``l`` from 0 to 3): flags in the top five bits, FP32 below
   * - ``151:148``
     - tile
   * - ``153:152``
     - token
   * - ``255:154``
     - zero

``res_last`` is high on the beat of tile 15, token 3.
Once ``res_valid`` is high, ``res_data``, ``res_last`` and ``res_valid`` hold until the beat is taken, except when a core reset begins.

Flow control
~~~~~~~~~~~~

The producers may raise and drop valid at any cycle, and may change data while ready is low.
The engine takes exactly the beats on which valid and ready are both high.

- ``wgt_ready`` stays high in steady state, so that a producer sending one beat a cycle sustains 512 cycles a block.
  It drops when the weight memories hold every row that the engine cannot yet overwrite.
- ``act_ready`` takes at most three beats in any four consecutive cycles.
  It also drops when both activation halves hold unread rows, and while a bias beat waits for its tile's contexts to drain.
- ``res_valid`` may be low between beats. Backpressure on results delays the next pass but never drops or repeats a beat.

With both producers sending without gaps and ``res_ready`` high on at least half of the cycles of every window of 512 cycles, a pass of one or more blocks runs at 512 cycles a block (64 fused operations a cycle) in steady state.

Framing error
~~~~~~~~~~~~~

The engine counts beats and uses one marker, ``act_last`` on the 64th row beat of a block, to end the pass.
A fault in any other marker never changes how beats are used.
It sets the sticky framing error in the status when

- ``wgt_last`` is set on a beat other than beat 511 of a block, or is low on beat 511,
- ``act_last`` is set on a bias beat or on a row beat other than the 64th of its block,
- ``act_bias`` does not match the kind of beat that the count expects.

``framing_error`` is set within two ``clk`` cycles of the check, which is the transfer for a weight beat and the move out of the port register for an activation beat.
An activation beat can wait there while the engine is stalled.

Configuration ring
------------------

The ring register is 32 bits wide. ``ring_out`` is bit 0 of the ring register.
At every rising ``ring_clk`` edge, out of ring reset:

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - action
   * - 1
     - any
     - shift: bit ``i`` takes bit ``i+1``, bit 31 takes ``ring_in``
   * - 0
     - 1
     - update: the control field takes bits 0 of the ring register, which itself holds
   * - 0
     - 0
     - capture: the ring register takes the current control and status fields

So a read shifts out the captured word, bit 0 first, and a write shifts in 32 bits, bit 0 first, then pulses ``ring_update`` for one ``ring_clk`` cycle.
Several engines are chained from ``ring_out`` to ``ring_in``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - after ring reset or core reset
   * - 0
     - ``enable``: start new passes
     - read, write
     - 1 (ring reset)
   * - 7:1
     - reserved
     - read as 0
     - 0
   * - 8
     - ``busy``: a pass is running, a result is pending, or a beat has been taken and not yet used
     - read
     - 0 (core reset)
   * - 9
     - ``framing_error``, sticky
     - read
     - 0 (core reset)
   * - 14:10
     - ``result_flags``: OR of the flags of every result lane taken, bit 10 inexact to bit 14 invalid, sticky
     - read
     - 0 (core reset)
   * - 15
     - reserved
     - read as 0
     - 0
   * - 31:16
     - ``passes_done``: passes whose last result beat was taken, modulo 65,536
     - read
     - 0 (core reset)

The status fields are copied from the core at least once every 12 ``ring_clk`` cycles out of ring reset and core reset, so a capture shows the core's state of at most 12 ``ring_clk`` cycles before (after a ring reset see Ring reset).
That state follows the ports within two ``clk`` cycles (``framing_error``: see Framing error).
A written ``enable`` reaches the core within 12 ``ring_clk`` cycles and takes effect at the next pass boundary: a pass that has started always runs to its end, and with ``enable`` low no new pass starts.
Beats keep being taken until the engine's buffers are full.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is sampled on rising ``clk`` edges through a two-stage synchronizer, for assertion and release alike.
Call ``E`` the first rising edge at which ``rst_n`` is seen low. Then

- ``wgt_ready``, ``act_ready`` and ``res_valid`` change only on ``clk`` edges. They are low from the edge ``E+1`` on, so a beat can still transfer at ``E+1`` and none transfers at ``E+2`` or later.
- The core's registers are cleared at the edge ``E+2``, and the tiles' one cycle later. Every pass in flight is aborted, the weight and activation memories are taken as empty, and beats taken up to ``E+1`` are discarded.
- ``rst_n`` must stay low for at least three ``clk`` cycles.

Call ``R`` the first rising edge at which ``rst_n`` is seen high again.
The core leaves reset at ``R+1`` and fetches a copy of the configuration from the ring (the core reset itself can start the request).
``wgt_ready`` and ``act_ready`` rise once the copy has arrived, at most 48 ``clk`` cycles after ``R``, or after the ring runs out of reset if that is later, with ``ring_clk`` at 100 MHz.
Both producers must then start at the beginning of a pass: weight beat 0 of a block and the first row beat of a pass.
The status fields are cleared. The configuration in the ring is not changed.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is sampled on rising ``ring_clk`` edges through a two-stage synchronizer, as ``rst_n`` is.
It must stay low for at least three ``ring_clk`` edges.
Call ``E`` the first ``ring_clk`` edge at which ``ring_rst_n`` is seen low and ``R`` the first at which it is seen high again.
``ring_out`` is low from ``E+1`` until ``R+1``, and ``ring_shift`` and ``ring_update`` are ignored at the edges ``E+2`` to ``R+1``.
The edge ``R+2`` is the first that shifts, updates or captures.
The ring register and the ring's copy of the status are cleared, and the control field returns to its default (``enable`` = 1), which the core takes at its next pass boundary.
A capture shows the core's status again from the twelfth ``ring_clk`` edge after ``R`` on, and may read the status fields as zero before it.
The core keeps running, and no stream is affected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ``ring_update`` and ``ring_shift`` at one edge
     - the shift is done and the update is not
   * - ``ring_update`` while a pass runs
     - the core takes the new ``enable`` at the next pass boundary, never within a pass
   * - ring reset while the core is copying the configuration
     - the core receives either the old or the default configuration, and requests again until it holds the current one
   * - core reset while the status is being copied to the ring
     - the ring keeps the last complete copy until a new one arrives, and shows the cleared status from the twelfth ``ring_clk`` cycle after ``R`` on
   * - a beat in the cycle in which ``rst_n`` falls
     - taken or not by the rule above, and discarded in either case

Inside the engine, the requests that meet on one memory or register are resolved as the specification describes (Accumulator file, Weight memories). None of them shows at the ports.
