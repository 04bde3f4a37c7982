Salween-PRC specification
=========================

Salween-PRC is the downlink precoder of a 64T64R massive-MIMO radio unit. It takes
four layers of frequency-domain samples from the fronthaul termination, multiplies
each subcarrier's layer vector by a regularized zero-forcing weight matrix, and
drives 64 antenna streams to the IFFT chains. The weights are formed on chip from
channel coefficients that the SRS estimator sends.

The design is one clock domain at 983.04 MHz (1017.25 ps) in ASAP7. It is built as
eight instances of one hardened partition, the slice (``prc_slice``), under a top
level (``prc_top``) that runs as a spine along the south of the die. Slice *n*
owns antennas 8n to 8n+7. Ports, bus encodings and packet fields are tabled in
the interface description; this document gives the behaviour, the arithmetic and
the timing.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - ``prc_ingress``
     - parses both streams, keeps both group tables, finds each subcarrier's
       group, registers each bus item's data, drives the ready signals and the
       status pulses
   * - top
     - ``prc_scheduler``
     - frame commands, forming queue and jobs, set swap, coefficient slots
   * - top
     - ``prc_bcast_stage``
     - one register stage of the broadcast tree (bus, inverse and reset)
   * - top
     - ``prc_gram_reg``
     - register of one slice's Gram partial, next to that slice's Gram pins
   * - top
     - ``prc_gram_add``
     - one adder stage of the Gram reduction tree
   * - top
     - ``prc_inverse``
     - regularization and 4x4 Hermitian inversion (the inversion engine
       description), and the inverse lanes into the root stage
   * - slice
     - ``prc_slice_ctrl``
     - command decode, buffer select, SRAM addresses
   * - slice
     - ``prc_cmac``
     - complex multiply-accumulate, 12-bit by 24-bit operands
   * - slice
     - ``prc_coef_store``
     - coefficient rounding and channel word assembly
   * - slice
     - ``prc_gram_out``
     - partial Gram scaling and output
   * - slice
     - ``prc_weight_form``
     - inverse store, weight rounding and idle buffer writes
   * - slice
     - ``prc_out_stage``
     - four-layer sum register, output conversion, pairing, antenna bus
   * - both
     - ``prc_sram_256x96``
     - three fakeram7_256x32 side by side with shared address and enables
   * - both
     - ``prc_clock_gate``
     - wrapper of the ICG cell, test enable from ``scan_en``

The slice has ``MAC_UNITS`` = 4 complex MAC units, one per layer (see the
trial synthesis record for the choice).

Data formats
------------

Every value is two's complement with I in the low half of its field.

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - layer sample
     - 16-bit I/Q in 32 bits
   * - layer beat
     - layer 2k in bits 31:0, layer 2k+1 in bits 63:32 (beat 0: layers 0 and 1,
       beat 1: layers 2 and 3)
   * - coefficient on the stream
     - 16-bit I/Q, same beat layout as a layer beat
   * - stored coefficient and weight
     - 12-bit I/Q in 24 bits
   * - buffer word (96 bits)
     - one antenna's four layer values, layer *l* in bits 24l+23:24l
   * - buffer address
     - 8g + a for group g and local antenna a
   * - antenna sample
     - 16-bit I/Q in 32 bits
   * - antenna beat
     - local antenna 2k in bits 31:0, 2k+1 in bits 63:32, four beats per
       subcarrier (antennas 0 and 1 first)
   * - Gram and inverse element
     - 24-bit I/Q in 48 bits

The channel of a group is H (4 x 64) with column h_a for antenna a. A slice's
partial Gram matrix is the sum of h_a h_a^H over its eight antennas, the top forms
A = sum of partials + lambda I and its inverse, and the weight row of antenna a is
w_a = h_a^H A^-1 up to a per-group scale.

Streams and packets
-------------------

The layer stream (``lyr_``) and the coefficient stream (``coef_``) carry 64-bit
beats under valid/ready, with ``last`` on the final beat of a packet. A source
must hold valid and the beat unchanged until the beat is accepted. The first
beat of a packet is its header, with a type and an 8-bit slot number that wraps.

.. list-table::
   :header-rows: 1

   * - packet
     - stream
     - beats
     - contents
   * - CONFIG
     - layer
     - 1 + G
     - group count G (1 to 32), then one beat per group with first PRB, last PRB
       and regularization term lambda
   * - SYMBOL
     - layer
     - 1 + 24 N
     - symbol number, first PRB, PRB count N (1 to 273) and the slot start flag,
       then two beats per subcarrier, 12 subcarriers per PRB
   * - SRS
     - coefficient
     - 129
     - group index, then 128 beats for antennas 0 to 63 in order, two beats each
       (layers 0 and 1, then layers 2 and 3)

A SYMBOL packet carries one whole OFDM symbol and must start at PRB 0. Its first
antenna beat is marked by ``antN_first``, and the IFFT chain knows the carrier's
PRB count from its own configuration. A packet with a first PRB other than 0 is
malformed, so the antenna bus never has to say which subcarriers it carries.

Subcarrier i of a symbol is in PRB i/12 (integer division). ``antN_first`` is
set on the first antenna beat of a symbol even when that subcarrier leaves as
zeros. It is precoded with
the lowest-numbered configured group of the active set whose PRB range
(first to last, inclusive) holds its PRB. A subcarrier whose PRB is in no group,
or any subcarrier while the active set is unconfigured, leaves as zero samples in
its normal place, so the antenna streams keep their timing.

Malformed and dropped packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case below pulses ``sts_error`` once. Beats of a dropped packet are accepted
and discarded up to and including its ``last`` beat.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - unknown type on either stream, or SRS on the layer stream, or CONFIG or
       SYMBOL on the coefficient stream
     - packet dropped
   * - CONFIG with G = 0 or G > 32
     - packet dropped, idle set left unconfigured
   * - CONFIG group beat with first PRB > last PRB or last PRB > 272
     - rest of the packet dropped, idle set left unconfigured
   * - CONFIG whose ``last`` is not on beat G
     - idle set left unconfigured; beats after beat G are dropped
   * - SYMBOL with first PRB not 0, or N = 0, or N > 273
     - packet dropped, no swap, no ``sts_stale``
   * - SYMBOL whose ``last`` falls on beat 0 of a subcarrier
     - that beat is discarded (no partial subcarrier is precoded), packet ends
   * - SYMBOL whose ``last`` falls on beat 1 of a subcarrier other than the final
       one
     - that subcarrier is precoded, packet ends
   * - SYMBOL without ``last`` on beat 1 of its final subcarrier
     - the final subcarrier is precoded, the beats after it are dropped
   * - SRS of an earlier slot (see rule 2)
     - packet dropped
   * - SRS for a group at or above the idle set's G
     - packet dropped
   * - SRS whose ``last`` is not on beat 128
     - group stays unformed and is never queued; beats after beat 128 are dropped
   * - any header with ``last`` set
     - packet ends at once; the header still acts as usual (a CONFIG applies
       rule 1, a SYMBOL swaps or pulses ``sts_stale``, an SRS goes through
       rule 2), and an SRS group is never queued

A malformed CONFIG has already applied rule 1 at its header. A packet gives one
pulse, for its first fault, at most 16 cycles after the beat that shows the
fault is accepted. A waiting SRS header without ``last`` that a set change
drops pulses at most 16 cycles after the beat that made the change. When
faults of both streams fall in the same cycle, the two
pulses leave in different cycles. An SRS packet cancelled by rule 1 gives no
pulse, whatever its length.

Weight sets and the slot sequence
---------------------------------

There are two weight sets, active and idle. A set is a group table at the top
(slot number, group count, PRB ranges and lambda) and one of the two weight
buffers in every slice. Precoding reads only the active set and forming writes
only the idle set. The idle set is unconfigured or configured for one slot, and
each of its groups is formed or unformed. After reset both sets are unconfigured.

1. A CONFIG header for slot s makes the idle set unconfigured, marks every group
   unformed, empties the forming queue, and cancels any SRS packet whose header
   has been accepted (rule 2), whether it is streaming, waiting, or complete
   but not yet written in every slice. A cancelled packet's remaining beats are
   accepted and discarded, and its group is never queued. Forming jobs in
   flight finish but mark nothing formed. When the last beat of a well-formed
   CONFIG is accepted, the idle set is configured for s with its G groups.
2. An SRS header is taken into a holding register and compared with the
   reference slot r, which is the idle set's slot when it is configured and
   otherwise the active set's. With d = (s - r) mod 256:

   - idle set configured and d = 0: the header is accepted if the group is below
     G, else the packet is dropped;
   - d from 1 to 127, or both sets unconfigured (no reference slot): the
     packet waits with ``coef_ready`` low and is compared again whenever a set
     changes (a CONFIG header, a CONFIG's last beat, a swap);
   - otherwise (d = 0 with the idle set unconfigured, or d from 128 to 255) the
     packet is dropped.

   An accepted header marks its group unformed and takes it out of the queue,
   and no earlier packet of the group queues it afterwards.
   If the group is in forming, the packet waits with ``coef_ready`` low until
   that job ends; the job then marks nothing formed.
3. Each slice keeps its own 16 beats of an accepted packet in its channel buffer
   at words 8g to 8g+7. The group is queued once its last word has been written
   in every slice.
4. A forming job for group g runs four gram frames in every slice, sums the
   partials in the reduction tree, regularizes and inverts at the top,
   broadcasts the inverse, then runs four weight frames in which every slice
   writes w_a for its eight antennas into the idle buffer. The job marks g
   formed once its last weight word has been written in every slice, unless a
   CONFIG header or an accepted SRS header for g came after the job started.
5. A SYMBOL header for slot s with the slot start flag swaps the sets before its
   first subcarrier if the idle set is configured for s and every one of its G
   groups is formed. The new idle set is then unconfigured. Otherwise nothing
   changes and ``sts_stale`` is high for one cycle, at most 8 cycles after the
   header is accepted. A SYMBOL without the flag never swaps.

The layer stream never waits on the coefficient stream, so these rules cannot
deadlock. A swap needs every configured group formed, so no forming job is in
flight when it happens, and the first precode frame after it reads only words
that have been written.

Frames and the scheduler
------------------------

The top divides time into frames of eight cycles and sends every slice the same
command for each frame. A frame phase counter runs from 0 to 7 at the top; it
is 0 in the first cycle after reset in which the top logic is out of reset. A
frame's command is in the root stage of the broadcast tree in phase 0. Slices
act only on commands and keep no frame count, so the eight slices stay in step.

.. list-table::
   :header-rows: 1

   * - frame
     - bus items (root phase)
     - slice work
   * - precode
     - PRECODE with layer beat 0 (0), LAYER with beat 1 (1)
     - reads the group's eight weight words from the active buffer, one per
       cycle, and computes one antenna per cycle
   * - gram
     - GRAM (0)
     - reads the group's eight channel words and sends one row of its partial
       Gram matrix
   * - weight
     - WEIGHT (0)
     - reads two channel words and writes two weight words into the idle buffer
   * - idle
     - none
     - nothing new; earlier work drains

Coefficient beats travel as COEF items in root phases 2 to 6 of precode and
idle frames only, never in gram or weight frames, so the channel buffer is never
written in a cycle that reads it (section Slice timing).

Layer stream windows
~~~~~~~~~~~~~~~~~~~~

The scheduler grants each frame one frame ahead, in phase 4. While the ingress
is inside a SYMBOL packet with subcarriers to come, the next frame is granted to
precoding unless forming work waits and the three frames before it were precode
frames. Sample beats are accepted only in the two cycles that load a granted
frame, phases 5 and 6 of the frame before it:

- phase 5: ``lyr_ready`` is high if the ingress waits for beat 0 of a
  subcarrier, or for beat 1 of one whose beat 0 it already holds;
- phase 6: ``lyr_ready`` is high only if beat 0 was accepted in phase 5.

So a source that starts in the second cycle of a window is not split: its
beat 0 waits for the next window. In phase 7 the scheduler launches the frame.
With both beats held it sends a precode frame. Otherwise the frame goes to
forming work if any is ready, else it is idle, and a held beat 0 waits for the
next window, which then opens for beat 1 alone.

Headers and CONFIG beats are accepted in any cycle in which the ingress can take
them. Outside the sample beats of a SYMBOL packet, ``lyr_ready`` is low only in
the cycle after a header is accepted. The first window after a SYMBOL header is
in the first phase 5 at least two cycles after the header is accepted, unless
forming takes that frame.

Coefficient stream
~~~~~~~~~~~~~~~~~~

Beats of an accepted SRS packet enter a queue of eight beats at the west end
and leave it into free coefficient slots in order. ``coef_ready`` is a register
output. It is low only in these cases:

- from the cycle after a header is accepted until rule 2 has decided it;
- for one cycle more when rule 2 accepts an SRS header without ``last``, and
  then while its group is in forming;
- while the queue cannot take two more beats.

Forming
~~~~~~~

Forming work is the sequence of frames of the forming jobs. A job takes the
group at the head of the queue when the inversion engine can take a new Gram
matrix, and at most two jobs are in flight. A job runs:

1. four gram frames, rows 0 to 3;
2. the inversion, when its ten Gram sums have reached the engine. Each
   slice's partial is registered at the top next to that slice's Gram pins
   and then passes three adder stages, so element (k, u) of a GRAM item
   launched in cycle L is at the engine's input in cycle L + 22 + u - k;
3. the inverse broadcast on the inverse bus, ten beats in consecutive cycles,
   no earlier than 16 cycles after the previous job's last WEIGHT item left the
   root stage;
4. four weight frames, pairs 0 to 3;
5. formed, 24 cycles after its last WEIGHT item left the root stage.

When both jobs have a frame ready, the older job's weight frame goes first.
With four MAC units a group needs eight forming frames. Precoding therefore never
drops below 3/4 of 122.88 M/s (92.16 M/s) while forming waits, and runs at
122.88 M/s otherwise.

Launch and inverse selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bus item and each inverse beat is selected and registered next to the
storage that holds it, so that no wide read bus crosses the spine.

- The ingress holds beat 0, beat 1 and the coefficient queue, and registers
  the item's 64 data bits next to them, with a COEF item's group, index and
  completion flag, in the cycle in which the scheduler registers the item's
  kind, keep flag and the group and index of the other kinds. The ingress
  chooses the source from its own state and the scheduler's registered
  outputs, so no decision returns from the scheduler in the same cycle. It
  takes beat 0 for an item that is in the root in phase 0, beat 1 for one in
  phase 1, and otherwise the queue head, or the entry after it while the head
  is being popped. The item reaches the
  root in the cycle after the launch, as before.
- PRECODE, LAYER and COEF items carry the data, group and index that the
  launch mux gave before. ``bc_data`` of GRAM and WEIGHT items is don't care.
- The completion flag is set on beat 128 of a packet whose ``last`` is on that
  beat. The scheduler queues a COEF item's group from that flag and group,
  taken in the launch cycle, with the same delay to the channel write as
  before.
- The inversion engine keeps its ten result mantissas in its own output
  register and drives the root's inverse lanes itself. The scheduler sends a
  one-cycle start command under the rules of Forming step 3. The engine puts
  element (0,0) with ``inv_first`` on the lanes in the next cycle and one
  element in each of the nine cycles after it, each from a register in the
  engine. It releases the result when element (3,3) is on the lanes, and a
  new result cannot be written before then. The lanes are low whenever no
  beat is sent.

The timing of both buses at the root is unchanged. The engine's broadcast
state is cleared by the engine's own reset, one cycle after the top logic's.
The root stage, which is reset with the top logic, drops any beat on the lanes
in those cycles.

Slice timing
------------

Slice cycle 0 of a bus item is the cycle in which it is in the slice's input
register. All numbers below are exact unless given as a bound.

.. list-table::
   :header-rows: 1

   * - item
     - slice work
     - cycles
   * - PRECODE (group g, buffer b)
     - reads word 8g+a of weight buffer b in cycle a (a = 0 to 7), or nothing
       when the zero flag is set; antenna beat j (antennas 2j and 2j+1) is on
       ``ant_*`` in cycle 9 + 2j
     - 0 to 15
   * - GRAM (group g, row k)
     - reads channel word 8g+a in cycle a; element (k, u) for u = k to 3 is on
       ``gram_data`` in cycle 14 + u - k
     - 0 to 17
   * - WEIGHT (group g, pair f, buffer b)
     - reads channel words 8g+2f in cycle 0 and 8g+2f+1 in cycle 4; writes their
       weight words into buffer b no later than cycles 12 and 16
     - 0 to 16
   * - COEF (local antenna a, half p, ``bc_keep``)
     - with p = 1 and ``bc_keep``, writes channel word 8g+a in cycle 1, with
       layers 0 and 1 from the last kept item with p = 0
     - 0 to 1
   * - inverse beat e (``inv_first`` on e = 0)
     - stores element e for the next weight frames
     - 0

``ant_valid`` is high only in the four cycles that carry antenna beats, and
``gram_valid`` only in the cycles that carry elements.

Scales and rounding
-------------------

All shifts are arithmetic (toward minus infinity), and I and Q are treated
alike unless stated.

Coefficient rounding (``prc_coef_store``)
   c = sat12((x + 8) >> 4) for each 16-bit component x, where sat12 clamps to
   -2048 to 2047.

Partial Gram element (``prc_gram_out``)
   For row k and column u >= k, S = sum over the slice's antennas a of
   c_a[k] conj(c_a[u]), exact (Re = cI_k cI_u + cQ_k cQ_u,
   Im = cQ_k cI_u - cI_k cQ_u). The slice sends S >> 4 in 24 bits. It cannot
   overflow: each component of S lies in [-2^26, 2^26].

Reduction
   The eight partials are added exactly, giving 27-bit components in
   [-2^25, 2^25].

Regularization and inversion
   A = G + lambda I on the diagonal real parts. The inverse's ten mantissas M
   (24-bit I/Q) follow the inversion engine description. They travel in the
   order of the Gram elements, (0,0), (0,1), (0,2), (0,3), (1,1), (1,2),
   (1,3), (2,2), (2,3), (3,3), with ``inv_first`` on (0,0).

Weight (``prc_weight_form``)
   For antenna a and layer l, S = sum over k of conj(c_a[k]) M[k][l], exact,
   where M[k][l] = conj(M[l][k]) for k > l. Then w = sat12((S + 2^25) >> 26).

   The weights scale with the coefficients, so estimates are expected near
   the 16-bit full scale. Weaker estimates lose weight precision, and with a
   small lambda the truncated partials can leave a pivot at or below 0, which
   gives the group zero weights (inversion engine, Special cases).

Precoding (``prc_cmac``, ``prc_out_stage``)
   For antenna a, P = sum over l of w_a[l] x_l, exact, with
   Re = wI xI - wQ xQ and Im = wI xQ + wQ xI. Each component fits 31 bits, and
   the conversion input register holds all 31 bits of I and Q.

Output conversion (``prc_out_stage``)
   y = P[26:11], two's complement truncation that keeps the low 16 bits of
   P >> 11 (no saturation). The frozen design truncates until the rounding
   ECO, which replaces only the logic between the conversion input register
   and the conversion output register (see Output rounding after the ECO).
   The metal-only ECO then makes the saturation symmetric (see Symmetric
   saturation after the metal-only ECO).

Output rounding after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO on the closed slice changes the output conversion from truncation to
convergent rounding with saturation. The rule is the same for I and Q. With
q = P >> 11 and r = P[10:0]:

   y = sat16(q + u), where u = 1 when r > 1024, or when r = 1024 and
   P[11] = 1, and u = 0 otherwise.

sat16 clamps to -32768 to 32767. This rounds P / 2^11 to the nearest integer,
ties to the even one, and saturates the rounded value, so the tie at 32767.5
saturates while the tie at -32768.5 rounds to -32768 without saturating. The
rule holds for every 31-bit value of the register. Saturation must be
decided on q + u, after the increment, in at least 21 bits. Two wraps are
possible otherwise. An increment of P[26:11] = 7FFF in 16 bits gives -32768
for P from 03FFFC00 to 03FFFFFF, which operation reaches, and q + u reaches
2^19 for the largest sums, one bit beyond the 20 bits of q.

Rounding and saturation sit between the conversion input register (cycle 12
in Pipeline and latency) and the conversion output register (cycle 13). The
registers, the pairing and the antenna bus keep their timing, so the latency
and the antenna beat timing are unchanged. A zero subcarrier still leaves as
zero samples.

The first table gives the rounding cases. P (hex) is the register value in
31 bits and P its signed value. The truncated column is the frozen design's
result and the rounded column the result after the ECO.

============================  ========  =========  =====  =======  =========  =======
case                          P (hex)   P          P[11]  P[10:0]  truncated  rounded
============================  ========  =========  =====  =======  =========  =======
tie                           00000400  1024       0      400      0          0
tie                           00000C00  3072       1      400      1          2
tie                           7FFFFC00  -1024      1      400      -1         0
tie                           7FFFF400  -3072      0      400      -2         -2
tie                           0181CC00  25283584   1      400      12345      12346
tie                           7E7E3400  -25283584  0      400      -12346     -12346
just below a tie              000003FF  1023       0      3FF      0          0
just above a tie              00000401  1025       0      401      0          1
just below a tie              00000BFF  3071       1      3FF      1          1
just above a tie              00000C01  3073       1      401      1          2
just below a tie              7FFFFBFF  -1025      1      3FF      -1         -1
just above a tie              7FFFFC01  -1023      1      401      -1         0
just below a tie              7FFFF3FF  -3073      0      3FF      -2         -2
just above a tie              7FFFF401  -3071      0      401      -2         -1
zero                          00000000  0          0      000      0          0
minus one                     7FFFFFFF  -1         1      7FF      -1         0
upper rail, tie               03FFF400  67105792   0      400      32766      32766
upper rail, last unsaturated  03FFFBFF  67107839   1      3FF      32767      32767
upper rail, first saturated   03FFFC00  67107840   1      400      32767      32767
lower rail, tie               7C000400  -67107840  0      400      -32768     -32768
lower rail, last unsaturated  7BFFFC00  -67109888  1      400      32767      -32768
lower rail, first saturated   7BFFFBFF  -67109889  1      3FF      32767      -32768
============================  ========  =========  =====  =======  =========  =======

The second table covers every combination of P[30:26]. A combination with
P[30] = 0 is taken at its smallest value and one with P[30] = 1 at its
largest, which are the values closest to the 16-bit range, except 00000 and
11111, which are taken at their far ends. The last two rows are the largest
and smallest sums of four 29-bit products.

====================  ========  ===========  =====  =======  =========  =======
P[30:26]              P (hex)   P            P[11]  P[10:0]  truncated  rounded
====================  ========  ===========  =====  =======  =========  =======
00000                 03FFFFFF  67108863     1      7FF      32767      32767
00001                 04000000  67108864     0      000      -32768     32767
00010                 08000000  134217728    0      000      0          32767
00011                 0C000000  201326592    0      000      -32768     32767
00100                 10000000  268435456    0      000      0          32767
00101                 14000000  335544320    0      000      -32768     32767
00110                 18000000  402653184    0      000      0          32767
00111                 1C000000  469762048    0      000      -32768     32767
01000                 20000000  536870912    0      000      0          32767
01001                 24000000  603979776    0      000      -32768     32767
01010                 28000000  671088640    0      000      0          32767
01011                 2C000000  738197504    0      000      -32768     32767
01100                 30000000  805306368    0      000      0          32767
01101                 34000000  872415232    0      000      -32768     32767
01110                 38000000  939524096    0      000      0          32767
01111                 3C000000  1006632960   0      000      -32768     32767
10000                 43FFFFFF  -1006632961  1      7FF      32767      -32768
10001                 47FFFFFF  -939524097   1      7FF      -1         -32768
10010                 4BFFFFFF  -872415233   1      7FF      32767      -32768
10011                 4FFFFFFF  -805306369   1      7FF      -1         -32768
10100                 53FFFFFF  -738197505   1      7FF      32767      -32768
10101                 57FFFFFF  -671088641   1      7FF      -1         -32768
10110                 5BFFFFFF  -603979777   1      7FF      32767      -32768
10111                 5FFFFFFF  -536870913   1      7FF      -1         -32768
11000                 63FFFFFF  -469762049   1      7FF      32767      -32768
11001                 67FFFFFF  -402653185   1      7FF      -1         -32768
11010                 6BFFFFFF  -335544321   1      7FF      32767      -32768
11011                 6FFFFFFF  -268435457   1      7FF      -1         -32768
11100                 73FFFFFF  -201326593   1      7FF      32767      -32768
11101                 77FFFFFF  -134217729   1      7FF      -1         -32768
11110                 7BFFFFFF  -67108865    1      7FF      32767      -32768
11111                 7C000000  -67108864    0      000      -32768     -32768
01111 (largest sum)   3FFFFFFC  1073741820   1      7FC      -1         32767
10000 (smallest sum)  40000000  -1073741824  0      000      0          -32768
====================  ========  ===========  =====  =======  =========  =======

Not every row can occur in operation. A product of a 12-bit weight and a
16-bit sample lies in [-(2^26 - 2^11), 2^26], so the real part of P lies in
[-(2^29 - 2^13), 2^29 - 2^13] and the imaginary part in [-(2^29 - 2^14), 2^29].
P[30] therefore equals P[29], except for an imaginary part of exactly 2^29,
which needs every weight at -2048 - 2048j and every sample at -32768 - 32768j.
The weights that forming writes are smaller again. Each is a sum of four
products of a coefficient (at most 2^11.5 in magnitude) and an inverse element
(at most 2^23, since the inverse is positive definite and its peak is below
2^23), over 2^26, so its magnitude is at most 2^10.5, about 1448. P then stays
within about 2^28 in magnitude, and only the rows with P[30:28] = 000 or 111
occur in the full chain: the whole first table and the rows 00000 to 00011
and 11100 to 11111 of the second. The other 26 rows are checked on the RTL
only by the out stage's own testbench, which is one of the ECO's checks.

Symmetric saturation after the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IFFT chains negate Q, and -32768 has no positive counterpart. A second,
metal-only ECO therefore moves the lower rail of the output conversion to
-32767, for I and Q alike:

   y = max(sat16(q + u), -32767)

with q, u and sat16 as in Output rounding after the ECO. Every q + u at or
below -32768 gives -32767 (8001), and every other value is unchanged. In both
tables of that section a rounded result of -32768 therefore becomes -32767.
Only bit 0 of the rounded word changes: it becomes bit 0 OR (bit 15 AND none
of bits 14 to 1), which sets it on 8000 alone.

The change sits between the conversion input register (cycle 12) and the
conversion output register (cycle 13), like the rounding. The latency, the
antenna beat timing and the zero subcarrier are unchanged.

In the worked cases below, rounded is the result of the rounding ECO and
output the result after the metal-only ECO.

========  ========  =======  ======  ============
P / 2^11  P (hex)   rounded  output  output (hex)
========  ========  =======  ======  ============
-32769    7BFFF800  -32768   -32767  8001
-32768.5  7BFFFC00  -32768   -32767  8001
-32768    7C000000  -32768   -32767  8001
-32767.5  7C000400  -32768   -32767  8001
-32767    7C000800  -32767   -32767  8001
32767     03FFF800  32767    32767   7FFF
32767.5   03FFFC00  32767    32767   7FFF
========  ========  =======  ======  ============

The tie at -32768.5 rounds to the even -32768 and the tie at -32767.5 rounds
to -32768, so both leave as -32767. All seven sums lie within the chain's
reach.

The layout cannot build the change behind the rounded word, whose bits reach
the conversion output registers with about 50 ps to spare at SS. Its detect
reads the conversion input register instead: a rounded result of -32768 or
below is exactly P at most -2^26 + 2^10, which is P[30] set and either not
all of P[29:26] set, or P[25:11] clear with P[10] clear or P[9:0] clear. The
detect is ready long before the rounding and is merged with P[30] beside the
input registers, so that one wire reaches the output registers. Only its last
gate, a NAND2 that takes the place of bit 0's last inverter, stands on the
rounding path, and each input register's output gains one load. It takes 31
spare cells for each of I and Q (16 NAND2, 9 NOR2, 3 AND2, an OR2, an OAI21
and an inverter).

Pipeline and latency
--------------------

Cycle 0 is the cycle in which beat 0 of a subcarrier is accepted, with beat 1
accepted in cycle 1. A value is "in" a register in the cycle that follows the
clock edge that loads it.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0, 1
     - layer beats 0 and 1 accepted at the west end (phases 5 and 6)
   * - 2
     - both beats held in the ingress, frame launched (phase 7)
   * - 3, 4, 5
     - broadcast tree: root, quarter point, leaf
   * - 6
     - slice input register (slice cycle 0), weight word 0 read
   * - 8
     - weight register and both layer beats held; multiply stage 1
   * - 9 to 11
     - multiply stage 2, complex sum, four-layer sum
   * - 12
     - conversion input register (31-bit I and Q)
   * - 13
     - conversion output register
   * - 15, 17, 19, 21
     - antenna beats 0 to 3 on ``ant_*`` (antennas 1 to 7 follow antenna 0 one
       per cycle and leave two per beat)

The last antenna sample of a subcarrier is on the antenna bus 21 cycles after
its beat 0 was accepted, against the specification's limit of 24, in every
slice in the same cycle. This holds for every subcarrier whose beats come back
to back in a window. When beat 1 misses the window, the subcarrier launches one
frame later (or more, if that frame goes to forming), and its latency counts
from its beat 0 as usual.

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the west end,
and the top logic is reset in every cycle in which that register is low. The
inversion engine, the Gram registers and the Gram adders take their reset from
the tree stage next to them, to avoid a long reset wire. The Gram registers
and the first two adder stages take the quarter points' reset, two cycles after
the top logic, and the last adder and the engine take the root's, one cycle
after it. The
broadcast tree carries the reset to every slice through the same three stages as
the bus, so each slice is reset exactly four cycles after the pin and all slices
together.

A reset clears every valid, first and state register: both group tables become
unconfigured, every group unformed, the queue empty, no job in flight, the
holding register empty and the frame phase 0. Beats and subcarriers in flight
are lost, and the SRAM contents are kept but unused, because no set is
configured. Antenna beats of subcarriers already in a slice can leave until the
reset reaches that slice, so the last subcarrier before a reset may be cut
short; ``ant_valid`` is low from the fifth cycle after ``rst_n`` is first low
until the first subcarrier launched after the reset. Every antenna beat due
before the fifth cycle leaves unchanged. The status outputs are low
while the top logic is in reset.

The minimum reset is 16 cycles with ``rst_n`` low. That clears the broadcast
tree, the slices' pipelines and the Gram reduction tree before the top logic
leaves reset, so no partial Gram matrix from before the reset reaches the
inversion engine.

No port accepts a transfer while the logic behind it is in reset:
``lyr_ready`` and ``coef_ready`` are low in every cycle whose previous cycle or
the one before had ``rst_n`` low. Both rise no later than 16 cycles after
``rst_n`` returns high if the streams have work for them.

Clocking, clock gating and test
-------------------------------

The only clock is ``clk``, entering at the middle of the die's south edge.
There is nothing asynchronous.

At the top the clock is built from the data flow. A trunk of fixed buffers
forms an H-tree from ``clk`` to one tap under each slice's clock pin, with
branch points at the root (x = 480 um), the quarter points (240 and 720 um)
and the eighth points (120, 360, 600 and 840 um). Each level has buffers of
one size in a row of its own, and the east cell of every pair mirrors the
west one, so every tap lies at the same wire length from ``clk``. The root
and the half-way buffers run along one row near the spine's top, a drop
buffer above each quarter point takes the clock down to it, and a riser under
each tap takes it up from the eighth points' row. The trunk's nets carry a
non-default rule (double width and spacing on M5 and M6), are routed first
and have their tracks kept by a cut in routing capacity around them. Each tap
is two buffers of one size: one drives the slice's clock pin alone, the other
roots the tap's local tree.

The top's registers and clock gates are grouped by unit, and each group has
a local tree of its own that hangs from the trunk node nearest it through a
root buffer: each slice's leaf broadcast stage and Gram register from that
slice's tap, the first Gram adders from the eighth points, the quarter-point
broadcast stages and second adders from the quarter points, and the broadcast
root, the inversion engine, the last adder and the reset register from the
root. The ingress and the scheduler share one tree from the root, the one
node whose load reaches every slice pin alike. A chain of delay cells right
below each local root balances its group against the slices' registers (the
slice pin's arrival plus the insertion delay of the slice's timing view),
first on global routes and again on the extracted routed design, where the
last cell of each chain takes the size that brings its group nearest. Paths
inside a unit share their clock down to the unit's own tree, and only
registered hops between units cross from one local tree to another.

Clock gates are instantiated through ``prc_clock_gate`` on register groups that
share an enable, and synthesis infers more from enables. A pipeline stage's
enable is the valid bit that travels with its data, never the current frame's
command, so a draining pipeline keeps its clock. Valid, first and state
registers are never gated, so the synchronous reset reaches them. The gate's
test enable is ``scan_en``.

Scan is full, with mux-D scan flops. Each slice has four chains on its
``scan_in[3:0]`` and ``scan_out[3:0]``; at the top, chain i of slice n uses
``scan_in[4n+i]`` and ``scan_out[4n+i]``, and the top's own four chains use
``scan_in[35:32]`` and ``scan_out[35:32]``. Chains are stitched after the
first global placement, at both levels by clock net: the flops behind one clock
gate follow each other in placement order, so only the ends of those runs join
registers on different branches of the tree. Mode ``func`` holds ``scan_en`` at
0. Mode ``shift`` runs ``clk`` at 10 ns and times ``scan_en`` as an input, with
the scan inputs' delays at the top and its own budget in the slice (Port
budgets, Slice budgets), so both inputs of every scan flop and the test enable
of every clock gate are timed at the shift clock.

Each memory wrapper gates its macros' clock with the buffer's ``ce``. The gate
taps the slice's tree one level below its root, and each macro has a buffer of
its own below the gate, so the macros are clocked ahead of the registers that
launch into them, as their 50 ps input hold needs. The gate's enable is timed
against the gate's own clock.

Memories
--------

Each slice holds nine fakeram7_256x32 (8.36 x 42.0 um, single port, pins on the
west edge on M4) in three ``prc_sram_256x96`` wrappers: weight buffers 0 and 1
and the channel buffer. A wrapper drives its three macros with one address and
enables and splits the 96-bit word into bits 31:0, 63:32 and 95:64. The
wrapper's clock gate, enabled by ``ce`` and opened by ``scan_en``, lets a macro
see a clock edge only in a cycle that reads or writes it. Read data is
registered before any logic, one cycle after the read, when the gate may be
closed again. Without a clock edge the macro keeps ``rd_out``, and no buffer
is written in the cycle after it is read, so the capture sees the word that
was read. A read and a write never meet on one buffer:
weight buffers are read only by precode frames of the active set and written
only by weight frames of the idle set, and the channel buffer is written only in
the cycles given above. The macro's only timing view is typical, so its timing
is derated by 10% and its figures are estimates. The project uses its own
simulation model of the macro, because the kit's model ORs writes.

Floorplan
---------

The slice is a rectangle of 114.0 x 97.74 um, sized from the first synthesis
so that cells, taps and macros fill 65% of its core of 112.914 x 96.66 um. The
nine macros stand in one row along its north edge, mirrored in pairs so that
two pin edges share one channel; the width is what the row and the 14 um row
island at its east end need. The logic region under the row is 53.6 um tall.
Every horizontal route between the west end, the pin channels' mouths and the
row island passes through the band right under the row, so global placement
holds the 12 um under the row to a cell density of 55%. The placer arranges
the logic by its connections: the MAC units between the channel buffer's and
the weight buffers' read registers and under the weight buffers, forming and
control towards the south pins, the output stage in the row island next to the
antenna pins, and the Gram output at the east end. The antenna bus leaves
through the north edge in antenna order from the west, crossing the macro row
on M5. Every other pin is on the south edge. Signals and supplies stay on M1
to M6. At each level SLVT cells are at most 28% of the standard cells; the
slices and memories are not counted in the top's share.

The die is 960.0 x 131.76 um. The slices stand in one row along its north
edge, all in orientation R0, at a pitch of 120 um with channels of 6 um (at
most 10 um). The spine below them is 29.7 um tall, set by the routing of the
broadcast buses and, in the first layout, of the 480-bit inverse result: a
trial route failed at 20 um and routed cleanly at 29.7 um. A band of four
rows above the slices holds only the buffers of the antenna ports. The
placement leaves the ingress, the scheduler and the inversion engine to the
placer, which spreads them along the spine at a density of at most 30%, the
ingress towards the west end where both stream inputs enter. The tree stages
sit at the quarter points and under each slice. Each leaf broadcast stage
keeps its registers within 40 um to the side of the slice pins that they
drive and 20 um below them, and each slice's Gram register sits under that
slice's Gram pins, each group in a box 5.4 um tall right under the slice and
only as wide as its cells need. The top's antenna pins continue the slices'
pins straight north.

Power
-----

The slice uses M1 rails and M5 and M6 straps, with its supply pins on M6, and
M5 straps over the macros join their M4 pins. The top adds M7 straps over the
whole die at a pitch of 12 um for each net, and over each slice a second strap
of each net midway between them, all joined to the slices' M6 straps. The
slice pitch (width plus channel) is a multiple of 12 um, so every slice sees
the same M7 landing points: 304 for VDD and 304 for VSS. The chip grid above
feeds the M7 straps where its M8 straps cross them, every 24 um for each net;
on the die of 131.76 um that is six VDD straps and five VSS straps (integration
notes).

Power and static drop are analysed at SS (0.63 V, 100 C), the corner of every
other target. The static drop limit of 2.5% of 0.63 V per rail is shared as
1.0% in the slice and 1.5% at the top, at 3 mW for each active SRAM. Both the
drop and the power take 3 mW for each of the nine memories at once, because a
precode read of the active weight buffer, a weight write into the idle buffer
and a coefficient write into the channel buffer can fall in one cycle: a
precode frame reads in its cycles 0 to 7, a weight frame writes its words up to
16 cycles after it starts, into the next frames (section Slice timing), and
COEF items travel in phases 2 to 6 of precode frames (section Frames and the
scheduler). The power goals are 48.0 mW for the slice and 391.0 mW for the
die, at SS on the workload run.

The memories' clock gates save power only because the kit's memory model
charges a full access on every clock edge, whether the macro is enabled or
not. A compiled memory that stops its own clock when it is not selected would
draw little on idle edges, so the gates would save less with it. Each level
is fed in sign-off only where the chip feeds it: the slice at the M7 landing
points on its M6 straps, and the top at the M8 crossings. The top's analysis
draws each slice's current at one node, so the M7 straps between the M8
crossings and the slices' landing points are analysed by an own check that
loads them with each landing point's current from the slice's run and adds the
slice's own drop there (``make check-north-edge``); it is held to the same 2.5%.

Performance figures
-------------------

The testbench's workload prints these lines, which the specification's goals
read.

.. list-table::
   :header-rows: 1

   * - line
     - measured over
     - goal
   * - ``FIGURE subcarrier_cycles X``
     - cycles from the first to the last accepted beat 0 of a 273-PRB symbol at
       full input rate with no forming waiting, divided by the subcarrier count
       less one
     - at most 8.0
   * - ``FIGURE loaded_msps X``
     - 512 divided by the time, at the run's clock period, from the acceptance
       of the first subcarrier's beat 0 to eight cycles after the acceptance of
       the 512th, in a 273-PRB symbol at full input rate that starts together
       with the SRS packets of a slot's 32 groups
     - at least 91.7
   * - ``FIGURE latency_cycles N``
     - largest latency of any subcarrier in the run, in cycles from the
       acceptance of its beat 0 to the cycle in which its last antenna beat is
       on the bus
     - at most 24
   * - ``FIGURE forming_cycles N``
     - cycles from the acceptance of the last beat of a slot's last SRS packet
       to the acceptance of the first SYMBOL header of that slot that swaps;
       probe headers follow each other as closely as their symbols allow, so
       the figure is an upper bound on the time to the last weight write
     - at most 40000
