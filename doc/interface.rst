Salween-PRC interface
=====================

This is what is seen at the ports of both levels, bit by bit. Behaviour and
timing are in the specification. All buses are two's complement with I in the
low half of a field, and every port is synchronous to ``clk``.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 16 cycles
   * - ``lyr_valid``, ``lyr_ready``
     - in, out
     - 1, 1
     - layer stream handshake; a beat moves in a cycle with both high;
       ``lyr_ready`` is a register output
   * - ``lyr_data``
     - in
     - 64
     - layer stream beat
   * - ``lyr_last``
     - in
     - 1
     - final beat of a packet
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - coefficient stream handshake; ``coef_ready`` is a register output
   * - ``coef_data``
     - in
     - 64
     - coefficient stream beat
   * - ``coef_last``
     - in
     - 1
     - final beat of a packet
   * - ``antN_valid`` (N = 0 to 7)
     - out
     - 1
     - antenna beat of slice N on ``antN_data``; no backpressure
   * - ``antN_first``
     - out
     - 1
     - first antenna beat of a symbol; low whenever ``antN_valid`` is low
   * - ``antN_data``
     - out
     - 64
     - antennas 8N+2k (bits 31:0) and 8N+2k+1 (bits 63:32) of beat k
   * - ``sts_stale``
     - out
     - 1
     - one-cycle pulse: a slot start found the idle set not ready
   * - ``sts_error``
     - out
     - 1
     - one-cycle pulse for each dropped or malformed packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - scan chains: 4n+i is chain i of slice n, 32 to 35 the top's own

Each antenna sample on ``antN_data`` (and on the slice's ``ant_data``) is a
16-bit I and Q pair, whose range depends on the state of the slice
(specification, Scales and rounding):

.. list-table::
   :header-rows: 1

   * - slice
     - I and Q of an antenna sample
   * - frozen design
     - P[26:11] truncated, any 16-bit value
   * - after the rounding ECO
     - rounded and saturated, -32768 to 32767
   * - after the metal-only ECO
     - rounded and saturated, -32767 to 32767; 8000 never appears

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the reset after the broadcast tree (four cycles after the pin)
   * - ``bc_valid``
     - in
     - 1
     - a bus item is on ``bc_*``
   * - ``bc_kind``
     - in
     - 3
     - item kind (table below)
   * - ``bc_group``
     - in
     - 5
     - group g of PRECODE, COEF, GRAM and WEIGHT items
   * - ``bc_index``
     - in
     - 4
     - per-kind index (table below)
   * - ``bc_data``
     - in
     - 64
     - layer beat or coefficient beat
   * - ``bc_keep``
     - in
     - 1
     - COEF only: the beat belongs to this slice's antennas
   * - ``inv_valid``, ``inv_first``
     - in
     - 1, 1
     - one inverse element; ``inv_first`` on element 0
   * - ``inv_data``
     - in
     - 48
     - inverse mantissa, 24-bit I/Q
   * - ``gram_valid``
     - out
     - 1
     - one partial Gram element on ``gram_data``
   * - ``gram_data``
     - out
     - 48
     - partial Gram element, 24-bit I/Q
   * - ``ant_valid``, ``ant_first``, ``ant_data``
     - out
     - 1, 1, 64
     - antenna bus, as ``antN_*`` at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

Broadcast items
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - item
     - ``bc_index``
     - ``bc_data``
   * - 0
     - PRECODE
     - bit 0 buffer b, bit 1 first subcarrier of a symbol, bit 2 zero output
       (no group), bit 3 0
     - layer beat 0
   * - 1
     - LAYER
     - 0
     - layer beat 1
   * - 2
     - COEF
     - bits 3:1 local antenna a, bit 0 half p (0: layers 0 and 1)
     - coefficient beat
   * - 3
     - GRAM
     - bits 1:0 row k
     - don't care
   * - 4
     - WEIGHT
     - bits 1:0 pair f, bit 2 buffer b
     - don't care
   * - 5 to 7
     - none; ignored by the slice
     - don't care
     - don't care

A slice ignores ``bc_keep`` except on COEF items, and ``bc_*`` other than
``bc_valid`` while ``bc_valid`` is low.

Packet fields
-------------

Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - beat
     - field
     - bits
   * - every header
     - type: 1 CONFIG, 2 SYMBOL, 3 SRS
     - 3:0
   * - every header
     - slot number
     - 15:8
   * - CONFIG header
     - group count G
     - 21:16
   * - CONFIG group beat g
     - first PRB, last PRB, lambda (unsigned)
     - 8:0, 24:16, 47:32
   * - SYMBOL header
     - symbol number (carried, not used)
     - 19:16
   * - SYMBOL header
     - first PRB, PRB count N, slot start flag
     - 32:24, 48:40, 56
   * - SRS header
     - group index
     - 20:16

State set by packets
--------------------

The design has no register interface. Its configuration is written by CONFIG
packets and is seen only through its effect on the antenna samples and on
``sts_stale``.

.. list-table::
   :header-rows: 1

   * - state
     - written by
     - read by
   * - idle group table (slot, G, first and last PRB, lambda of 32 groups)
     - CONFIG
     - SRS acceptance, forming (lambda), swap
   * - active group table
     - swap
     - subcarrier group lookup, SRS slot comparison when the idle set is
       unconfigured
   * - formed flags of the idle set
     - forming jobs; cleared by CONFIG, accepted SRS headers and swaps
     - swap
   * - active buffer select
     - swap
     - PRECODE and WEIGHT items

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - requests of the two streams
     - take effect in the order in which their beats are accepted. The order
       is free for beats accepted in one cycle, and for a layer header
       accepted in the cycle after a CONFIG's last beat that releases a
       waiting SRS header
   * - CONFIG header and an accepted SRS packet, streaming, waiting, or
       complete but not yet written in every slice
     - the SRS packet is cancelled and its group never queued
   * - CONFIG header and an SRS header waiting for a later slot
     - the waiting header is compared again once the set changes
   * - accepted SRS header for g and a forming job of g
     - the packet waits until the job ends; the job marks nothing formed
   * - accepted SRS header for g and g in the queue
     - g leaves the queue
   * - accepted SRS header for g and an earlier packet of g not yet written
       in every slice
     - that packet never queues g
   * - SYMBOL slot start and forming jobs in flight
     - no swap while any configured group is unformed, so they never meet
   * - coefficient write and channel read in a slice
     - never in one cycle: COEF items only in precode and idle frames, root
       phases 2 to 6
   * - weight write and precode read
     - different buffers (idle and active)
   * - inverse broadcast and the previous job's weight frames
     - at least 16 cycles apart
   * - PRB in two groups
     - the lower group number is used
   * - error events of both streams in one cycle
     - two ``sts_error`` pulses in different cycles
   * - ``sts_stale`` and ``sts_error`` in one cycle
     - both are high
   * - reset and a stream transfer
     - the ready outputs are low (specification, Reset)
