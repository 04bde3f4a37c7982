Verification plan
=================

The precoder is verified at the ports of ``prc_top`` by one self-checking
testbench, ``prc_tb``. The bench was written from the specification and the
interface description alone. It knows nothing of the RTL beyond its ports, and
its expected results come from the bit-exact model through the vector files.
The same bench runs on the RTL and on the synthesized and routed netlists.

Each run reads three vector files from ``tests/cases/<run>/``. The bench plays
the stimulus records into the layer and coefficient streams, drives the reset,
and compares every antenna beat of every slice, in order, with the expected
records. It also checks the port rules of the specification cycle by cycle and
counts the status pulses.

Bench
-----

The clock period comes from ``+period_ns`` (1.01725 ns by default). The bench
drives its inputs with nonblocking assignments on the rising edge and samples
the outputs on the same edge, so every value it sees was set up in the cycle
before. ``scan_en`` and ``scan_in`` are held at 0.

Each stream source walks the stimulus records in order and skips the records
of the other stream. A beat is offered until it is accepted, and valid never
depends on ready in the same cycle. Both sources meet at every SYNC and RESET
record.

Each slice has its own cursor into the expected records. A beat on
``antN_data`` is compared with the next record of slice N, data and
``antN_first`` both. A probe loop's records are replayed once for every
repetition that did not swap, and the swap records follow.

A run passes only when every check below holds and its last line is
``BENCH PASS``. Any fault prints an ``ERROR`` line with the run, the cycle and
what was expected and seen. The run goes on to collect up to ten faults and then
ends with ``BENCH FAIL`` and ``$error``. Cycle numbers count rising edges from
time zero.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 40 26

   * - run
     - plusargs
     - contents
     - rules (specification)
   * - ``workload``
     - ``+test=workload``
     - 32 groups formed from a measured probe loop, a 273-PRB symbol at full
       rate that starts together with the next slot's 32 SRS packets, a second
       probe swap, then a 273-PRB symbol with no forming waiting. Four groups
       of the first slot have special channels (see Special channels).
     - Frames and the scheduler, Forming, Pipeline and latency, Performance
       figures
   * - ``stalls``
     - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - gaps on both streams from the vectors, including gaps between the two
       beats of a subcarrier, plus random source stalls drawn from the seed
     - Layer stream windows, Coefficient stream
   * - ``errors``
     - ``+test=errors``
     - every case of the malformed packet table on both streams, headers with
       ``last`` set, faults of both streams in one cycle, each followed by good
       traffic. A slot start comes between an SRS packet whose ``last`` is on
       beat 130 and its resend, after the other group has formed, and must give
       ``sts_stale`` and no swap.
     - Malformed and dropped packets, Weight sets and the slot sequence,
       rules 3 and 5
   * - ``slot_rules``
     - ``+test=slot_rules``
     - slot numbers that wrap, SRS packets that wait for a later slot or are
       dropped as earlier, a CONFIG in the middle of an SRS packet, the same
       group sent twice, slot starts that find the idle set not ready, 32
       groups, then a deep forming queue (801 SRS packets for 32 groups that
       fill the queue to 30 groups, the last one a repeat of a group near the
       head of the queue). Then a re-sent group whose header follows the
       completed packet and which a CONFIG for the next slot, and one for the
       same slot, cancels 13 cycles later; a third packet of a group accepted
       while symbols run, 4 cycles before a malformed CONFIG; and a slot
       start one cycle after an SRS header, which must stale.
     - Weight sets and the slot sequence, rules 1 to 5; Where requests meet
   * - ``timing_r2``
     - ``+test=timing_r2``
     - the last SRS beat at every frame phase, each followed by a swap as early
       as the design allows, with a full reset between cases. A second part
       of 34 cases puts the first slot start one cycle before the earliest
       swap or at it (see Forming time).
     - Frames and the scheduler, Slice timing, Forming
   * - ``header_phase``
     - ``+test=header_phase``
     - a SYMBOL header accepted in each of the eight frame phases, once with a
       swap and once without, each followed by subcarriers at full rate
     - Layer stream windows, Weight sets and the slot sequence, rule 5
   * - ``reset_mid``
     - ``+test=reset_mid``
     - a reset while antenna beats are leaving, then a new slot
     - Reset
   * - ``reset_min``
     - ``+test=reset_min``
     - a reset of the minimum 16 cycles that cuts an SRS packet and a SYMBOL
       packet short
     - Reset
   * - ``idle_latency``
     - ``+test=idle_latency``
     - a symbol before any CONFIG (zero samples), then symbols followed by idle
       time, so the last subcarrier must drain without a new frame
     - Streams and packets, Clocking, clock gating and test
   * - ``truncated_srs``
     - ``+test=truncated_srs``
     - an SRS packet cut short, then full packets for the same groups. Then a
       complete packet of group 0, a short packet of group 1, a short re-send
       of group 0 and a complete packet of group 1, 4, 7, 8 and 12 cycles
       apart, after which a slot start must stale because group 0 is unformed.
       This runs in eight slots, with group 0's completing beat queued in a
       different entry of the coefficient queue each time.
     - Malformed and dropped packets, Weight sets and the slot sequence, rules
       2 and 3
   * - ``reset_inverse``
     - ``+test=reset_inverse``
     - 27 cases, each from a full reset: two groups formed, a reset of 16
       cycles whose first cycle in the top logic falls on one of the ten
       inverse beats of the first group or on the cycle before or after the
       broadcast, or meets group 0's row 0 on its way from the slices' Gram
       pins to the engine, then a new slot formed, swapped and precoded
     - Reset, Forming, Launch and inverse selection

The deep forming queue relies on SRS packets arriving slightly faster than
the inversion engine's 277 cycles a group. Without layer traffic a packet
completes about every 267 cycles, so the queue grows by one group in about
26 packets. It reaches 30 groups some 30 packets before the end and stays
there, because the two groups in forming jobs cannot be queued and a header
for a group in forming waits until its job ends. The queue never holds all
32 groups, since a job takes the head as soon as the engine is free. The
repeated packet then takes a group out near the head of the queue, and the
new packet for it goes to the tail. The queue depth is not visible at the
ports, so the run proves only that every group is formed with its last data.
We read the depth of 30 from the RTL in a copy of the bench.

The resets of ``reset_inverse`` are placed in cycles counted from the first
cycle in which the SRS header of group 0 is offered (cycle 0 below). Without
layer traffic every frame is idle or forming, and the cycles do not depend on
the data.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - event
   * - 243
     - GRAM item of row 3 of group 0 in the root (phase 0)
   * - 246
     - row 3 in the slices' input registers (slice cycle 0)
   * - 260
     - element (3,3) on ``gram_data`` (slice cycle 14)
   * - 264
     - element (3,3) at the engine's input, after the Gram register and three
       adder stages
   * - 542
     - the engine's ``out_valid`` rises, 277 edges after it took element 9
   * - 543
     - start of the broadcast
   * - 544 + e
     - inverse beat e on the root's lanes, e = 0 to 9
   * - w
     - ``rst_n`` first low, for a MIDRESET wait of w
   * - w + 1
     - the top logic and the root stage first in reset
   * - w + 2
     - the inversion engine first in reset

A wait of w = 543 + e therefore puts the top logic's first reset cycle on
beat e, and the run takes e = -1 to 10. Group 1's Gram sums are in the engine
at that time. Fifteen more cases take waits of 230 to 244, so that the reset
meets row 0 of group 0 (launched in cycle 218) at every stage between the
slices' Gram pins and the engine. The count file notes which MIDRESET record
meets which beat or wait.

The slice cycles, the engine's 277 cycles and the reset's path come from the
specification and the inversion engine description. The cycle of the last
GRAM item, the Gram register, the three adder stages and the two cycles from
``out_valid`` to beat 0 were read from the RTL, by watching the root's lanes
and reset in a copy of the bench. The specification keeps the timing at the root, but
the run must be placed again if the SRS path or the forming schedule
changes, because the bench cannot see the lanes.

Forming time
~~~~~~~~~~~~

The second part of ``timing_r2`` holds the time from the last SRS beat to the
first slot start that swaps to the cycle. Each case starts from a full reset
and runs twice. In the first pass its probe loop's first header is accepted
one cycle before the earliest swap and must find the slot stale (flag 1 of
PROBE_BEGIN). In the second pass the header is accepted in the cycle of the
earliest swap and the loop has a limit of one repetition.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - case
     - stimulus
     - header after the streams end
   * - one group
     - one SRS packet, its last beat at each of the eight offsets of the
       first part
     - 406 to 413 cycles
   * - two groups
     - as above, then a second packet whose header is accepted in the cycle
       in which the first group is due to be queued, so that it holds the
       queueing back by a cycle
     - 441 to 444 cycles
   * - drain
     - four groups under a 12-PRB symbol at full rate. Groups 1 and 2 have
       zero channels and lambda 0, so the engine stops at their first pivot.
       Group 2's gram frames wait behind group 1's weight frames, and group
       3, already queued, starts when group 2 leaves the drain.
     - 242 cycles after the symbol's last beat

The case of one group covers the engine's 277 cycles and Forming, steps 3
and 5, together with the slice timing around them. In the case of two groups
the second group waits in the engine's input bank for the first, so its
formed time follows the first group's queueing. The drain case is the only
schedule in the bench in which the drain, and not ``in_ready`` or a free job,
decides when a job starts.

The cycles come from the RTL, by sweeping the wait before the probe in a copy
of the bench, and the generator keeps them in its tables. They do not
depend on the start state. The cases must be measured again whenever the SRS
path, the reduction tree or the forming schedule changes.

Random stalls are added only in runs whose name contains ``stalls``, and never
inside a probe loop. Most beats go out at once, a quarter wait one to three
cycles and about one in 64 waits 10 to 49 cycles.

Special channels
----------------

Four groups of the ``workload`` run's first slot test the arithmetic where
random channels seldom reach. The generator checks the stated property of
each one against the model before it writes the vectors.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - group
     - name
     - channel and lambda
   * - 4
     - rounding ties
     - Antennas 0 to 3 carry layer 0 only. In each pair (0, 1) and (2, 3)
       the squared magnitudes add up to a fixed sum, so G and the inverse do
       not depend on how it is split. The split is chosen so that the
       imaginary part of antenna 0's layer 1 weight and antenna 2's layer 3
       weight lie exactly halfway between two integers and must round up.
   * - 11
     - lambda-dominated
     - A channel about 40 dB weaker than the others, with a Gram diagonal of
       the order of lambda (16 to 63, bit 3 clear). Changing any one of lambda's
       low eight bits changes some weights.
   * - 18
     - not positive definite
     - Layer 3 is layer 0 negated and lambda is 0. The truncation of each
       slice's partial sums makes abs(G03) exceed G00 = G33, the engine meets
       a negative pivot, and every weight of the group is zero.
   * - 25
     - ill-conditioned
     - Layer 3 is 24 dB below the others and lambda is 1000 to 3999. Its
       pivot is between 2^-10 and 2^-8 of the largest diagonal element,
       which puts the engine's last pivot below 2^16.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - check
     - rule
     - cycles
   * - every antenna beat equals the next expected record of its slice, data
       and ``antN_first``
     - model samples
     - after the first reset
   * - no antenna beat when the slice has no record left
     - model samples
     - after the first reset
   * - the four beats of a subcarrier leave in every other cycle
     - Slice timing
     - every subcarrier
   * - all eight ``antN_valid`` equal, and all eight ``antN_first`` equal
     - Pipeline and latency
     - every cycle after the first reset
   * - ``antN_first`` low whenever ``antN_valid`` is low
     - interface description, top level ports
     - every cycle after the first reset
   * - ``antN_valid`` low from the fifth cycle after ``rst_n`` falls until five
       cycles after its last low cycle
     - Reset
     - every reset
   * - ``lyr_ready`` and ``coef_ready`` low in a cycle whose previous cycle or
       the one before had ``rst_n`` low
     - Reset
     - from cycle 1
   * - both ready outputs rise within 16 cycles of ``rst_n`` going high when a
       beat waits from the first cycle
     - Reset
     - every reset
   * - ``lyr_ready`` and ``coef_ready`` low in the cycle after a header is
       accepted on their stream
     - Layer stream windows, Coefficient stream
     - always
   * - beat 0 of a subcarrier accepted only in frame phase 5, beat 1 in
       phase 5 or in phase 6 right after its beat 0
     - Layer stream windows
     - always
   * - latency of at most 24 cycles for a subcarrier whose beats were accepted
       in consecutive cycles
     - Pipeline and latency
     - every subcarrier
   * - no subcarrier still in flight when a full reset reaches the slices
     - bench rule for RESET records
     - every RESET
   * - ``sts_stale`` and ``sts_error`` low while the top logic is in reset
     - Reset
     - every reset
   * - ``sts_stale`` of a probe repetition comes at most 8 cycles after its
       header and lasts one cycle
     - Weight sets, rule 5
     - probe loops
   * - a probe loop that asks for it does not swap at its first header, and one
       with a limit of one swaps at its first header
     - Forming, Weight sets, rule 5
     - the forming cases of ``timing_r2``
   * - cycles with ``sts_error`` high, and with ``sts_stale`` high outside probe
       loops, equal the expected counts
     - model counts
     - end of run
   * - every expected record was seen or dropped by a mid-run reset, and the
       subcarrier count matches
     - model counts
     - end of run
   * - no output is unknown once the reset has reached it
     - Reset
     - four-state simulation

The frame phase is counted from the first cycle in which the top logic is out
of reset, which is the second cycle with ``rst_n`` high. Outputs are not judged
before the first reset has acted, so gate-level runs may start from any state.

Latency is measured for each subcarrier whose beat 0 the vectors mark as
expected. Its acceptance cycle enters a queue, and the cycle in which antenna
beat 3 is on the buses takes the oldest entry out. The queue is emptied at
every reset.

Figures
-------

The bench prints these lines at the end of a run, in decimal. Only
``latency_cycles`` comes from every run. The others are printed when the
vectors ask for them, which the ``workload`` run does.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - line
     - measured
     - goal
   * - ``FIGURE subcarrier_cycles X``
     - cycles from the first to the last accepted beat 0 of the marked
       symbol, divided by its subcarrier count less one, three decimals
     - at most 8.0
   * - ``FIGURE loaded_msps X``
     - 512 divided by the time from the first to the 512th accepted beat 0 of
       the marked symbol plus one frame (8 cycles) at ``+period_ns``, in
       subcarriers per microsecond, two decimals
     - at least 91.7
   * - ``FIGURE latency_cycles N``
     - largest latency of any subcarrier in the run, from the acceptance of
       its beat 0 to the cycle of its last antenna beat
     - at most 24
   * - ``FIGURE forming_cycles N``
     - cycles from the acceptance of the last SRS beat with ``last`` before the
       swap to the acceptance of the probe header that swaps
     - at most 40000

When a run marks several symbols or probe loops, the worst value is printed.

Vector format
-------------

All three files are plain hexadecimal, one word a line, with ``//`` comment
lines, and their first line says that the model's vector generator wrote them.
A record index in a bench message counts the words of a file from 0, without
the comment lines.

Stimulus records (``stim.hex``) are 80 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 79:76
     - operation
   * - 75:72
     - flags
   * - 71:64
     - zero
   * - 63:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - op
     - name
     - meaning
   * - 1
     - LYR
     - layer beat. Flag 0 is ``last``, flag 1 marks beat 0 of a subcarrier
       that is expected on the antenna buses, flag 2 marks its beat 1.
   * - 2
     - COEF
     - coefficient beat. Flag 0 is ``last``.
   * - 3
     - LGAP
     - the layer stream keeps valid low for data[31:0] cycles.
   * - 4
     - CGAP
     - the coefficient stream keeps valid low for data[31:0] cycles.
   * - 5
     - SYNC
     - each stream finishes its earlier records, both wait for each other and
       then wait data[31:0] cycles more.
   * - 6
     - RESET
     - a barrier like SYNC, then ``rst_n`` low for data[31:0] cycles. Beats are
       offered again from the first cycle with ``rst_n`` high. The first record
       of every run is a RESET.
   * - 7
     - MIDRESET
     - layer record. Once its earlier layer beats are accepted, the bench waits
       data[15:0] cycles and then drives ``rst_n`` low for data[31:16] cycles.
       Both streams drop valid and go on after the matching RESUME.
   * - 8
     - RESUME
     - end of the records that a MIDRESET skips, in both streams.
   * - A
     - PROBE_BEGIN
     - the layer records up to PROBE_END form one SYMBOL packet with the slot
       start flag. It is sent again until a repetition swaps, at most
       data[15:0] times. Flag 0 asks for ``forming_cycles``, and flag 1
       fails the run if the first repetition swaps.
   * - B
     - PROBE_END
     - end of a probe loop.
   * - C
     - MARK
     - data[3:0] = 1 measures ``subcarrier_cycles`` and 2 measures
       ``loaded_msps`` over the next SYMBOL packet.
   * - F
     - END
     - last record. The bench lets the pipeline drain for 200 cycles and then
       checks the counts.

A repetition swaps when ``sts_stale`` stays low in the 12 cycles after its
header is accepted. The next repetition starts once the previous packet has
been accepted and its 12 cycles have passed. If no repetition swaps, the run
fails.

A MIDRESET drops the expected beats before its RESUME that have not appeared
by the end of the reset. Beats that do appear before then must still match in
order. Reset lengths below the specification's 16 cycles are refused.

Expected records (``exp.hex``) are 80 bits wide, with the slice index in bits
71:64 and the operation and flags as above.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - op
     - name
     - meaning
   * - 1
     - ANT
     - one antenna beat of slice n in bus order. Flag 0 is ``antN_first``. A
       subcarrier is written as slice 0 beats 0 to 3, then slice 1 and so on
       to slice 7.
   * - 7, 8
     - MIDRESET, RESUME
     - the places of the stimulus markers of the same name
   * - A
     - PROBE_STALE_BEGIN
     - the records up to D are the outputs of one repetition that does not
       swap, replayed for each such repetition
   * - D
     - PROBE_SWAP
     - the records up to B are the outputs of the repetition that swaps
   * - B
     - PROBE_END
     - end of a probe loop
   * - F
     - END
     - last record

The counts (``stat.hex``) are four 64-bit words.

.. list-table::
   :header-rows: 1

   * - word
     - count
   * - 0
     - ``sts_error`` pulses in the run
   * - 1
     - ``sts_stale`` pulses outside probe loops
   * - 2
     - subcarriers on the buses outside probe loops
   * - 3
     - 0

A missing or unreadable file, a record with an unknown operation, a file
without END, a subcarrier cut short in the expected records, or counts that do
not match the expected records all fail the run before the first clock. The
bench holds at most 262,144 stimulus records and 1,048,576 expected records.

Limits of a run
---------------

.. list-table::
   :header-rows: 1

   * - limit
     - value
   * - cycles to END
     - 20,000 plus 16 a beat, every gap and wait in the records, every random
       stall, and for each probe loop its repetition limit times 16 cycles a
       beat plus 64
   * - cycles one beat may wait for ready
     - 50,000
   * - faults before the run stops
     - 10

Running the bench
-----------------

The bench runs from the project's root, so that ``tests/cases`` is found. The
RTL carries no time scale, so the build gives it 1 ns / 1 ps. The RAM macro
takes the project's own model in ``tb/``, and the clock gate cell takes the
kit's cell model, whose timing blocks Verilator ignores with a warning.

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module prc_tb --timescale 1ns/1ps \
       -Wno-fatal -Mdir build/bench/obj tb/fakeram7_256x32.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       <RTL files of the design description> tb/prc_tb.sv
   build/bench/obj/Vprc_tb +test=workload +period_ns=1.01725

The team simulator runs the same file list, and its command line belongs in
``tools/`` with the other tool commands. The bench uses no DPI, writes no file,
takes no parameter overrides and never looks inside ``dut``.
Verilator's default lint is clean on the bench. Under ``-Wall`` only style
warnings remain (blocking assignments and initial values in the clocked
process, unused bits of record variables, and the unused ``scan_out``).

Every bench variable has a start value, so the random start of gate-level runs
reaches only the design.

Mutation results
----------------

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic at each level, and simulates every bench run on each. A
survivor is answered with a better test, never with a change to the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26)
     - control logic (bar 14)
   * - ``prc_top``
     - 28 of 30
     - 19 of 20
   * - ``prc_slice``
     - 27 of 30
     - 19 of 20

The figures are from the sign-off's design, bench, coverage and mutants
checks of each configuration, on the RTL with the Gram partial registers at
the top. Before the forming cases and the longer deep queue were added, the
same draw gave 27 of 30 and 17 of 20 at the top, and the slice's figures
were the same as now.

On release 5.0's RTL the top's draw (sign-off run of the top with
``--record``) left 27 of 30 and 19 of 20, and one survivor was in the new
logic: a constant address bit inverted in the clear of a queue entry's
completion flag, so that an acceptance clears entry k^2 instead of k. The
runs then held the superseded packet's completing beat in entry 2 only, and
copies of the RTL with that fault on each of the eight entries passed all but
entry 2. ``truncated_srs`` now repeats the case with the beat in every entry,
and each of the eight copies fails it.

Every check stands at the ports. The sign-off's design check counts a
``bind`` in a bench file as reaching inside the design, so the bench has no
bound checkers.

The newer checks hold these rules and catch these mutants.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - check
     - rule
     - mutant caught
   * - forming cases of ``timing_r2``, one group
     - inversion engine description, section Latency and throughput
       (``out_valid`` 277 edges after element 9), and the specification,
       section Forming, steps 3 and 5
     - ``prc_inverse.sv:788``, ``index`` not cleared in HOLD, so the result
       is ready 6 cycles late and the group is formed 8 cycles late
   * - forming cases of ``timing_r2``, two groups
     - specification, section Weight sets and the slot sequence, rule 3, and
       the queueing delay of the scheduler's boundary assertion (at most 6
       cycles after the completed COEF item)
     - ``prc_scheduler.sv:351``, enqueue timer bit 1 stuck at 1 while idle,
       so a push that an SRS header holds back comes two cycles later. Both
       groups are then formed 8 cycles late at offsets 5 and 6.
   * - deep forming queue of ``slot_rules``, 30 groups queued
     - specification, section Streams and packets (up to 32 groups), and
       section Weight sets and the slot sequence, rules 3 and 4
     - ``prc_scheduler.sv:400``, queue entry 25 written only by a removal.
       A group is lost from the queue and the final probe never swaps.

The repeat commands of mutants 22, 92 and 108 end with these lines.

.. code-block:: text

   22:  BENCH FAIL timing_r2: probe loop at stim.hex record 7479 did not swap
        in 1 repetitions (last header 658 cycles after the last SRS beat)
   92:  BENCH FAIL timing_r2: probe loop at stim.hex record 10701 did not swap
        in 1 repetitions (last header 441 cycles after the last SRS beat)
   108: BENCH FAIL slot_rules: probe loop at stim.hex record 109223 did not
        swap in 576 repetitions (last header 57115 cycles after the last SRS beat)

The early probes were seen to fail on a copy of the RTL whose jobs are formed
one cycle early (``FINISH_CYCLES`` of 23), and the drain case on a copy whose
drain is three cycles longer (``DRAIN_CYCLES`` of 28).

The survivors below are left because no run at the ports can show them. One
changes a drain that decides nothing in the bench's schedules, one acts only
under a reset shorter than the specification allows, and the others need a
state that the design does not reach or change values that no output uses.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - level
     - place and change
     - why no short test reaches it
   * - top
     - ``prc_slice_ctrl.sv:238``, reset value of ``gram_pipe[4]`` set
       (slice 2)
     - It adds one sum and one accumulation just after reset. Every Gram and
       weight frame starts its accumulation with a clear, and precoding
       reloads the sum register, so no output changes.
   * - top
     - ``prc_scheduler.sv:218``, drain timer of job slot 1 not loaded after
       Gram row 3
     - The drain then lasts whatever the slot's timer last counted down to,
       1 to 32 cycles instead of 26. A drain decides when the next job starts
       only if a group waits and the engine and a job slot are free at its
       end. The drain case of ``timing_r2`` builds that schedule, but its
       draining job has moved up to slot 0 by then. Even there a drain moves
       the next gram frame only if it lasts 29 cycles or more, because the
       start falls in frame phase 2 and the gram frame is decided in phase 6.
       A slot 1 drain that decides a start needs the older job to end within
       the younger job's drain, after its last gram frame, and no run reaches
       that.
   * - top, control
     - ``prc_gram_out.sv:24``, reset of ``gram_valid`` lost (slice 1)
     - Without its reset ``gram_valid`` follows the element count, which is
       still reset, so it can stay high for one cycle after the slice's
       reset starts. The slice's Gram register at the top is reset one cycle
       before the slice and for as long, so it drops that element. Only a
       reset shorter than three cycles, below the specification's 16, lets
       it through.
   * - slice
     - ``prc_weight_form.sv:106``, positive clamp of the weight rounding
       never taken
     - The clamp cannot be reached (see below).
   * - slice
     - ``prc_slice_ctrl.sv:156``, ``slot_busy`` stuck at 1
     - The slot counter runs freely, but frames come every 8 cycles from
       reset in step with it, so each frame still starts at slot 0.
   * - slice
     - ``prc_cmac.sv:203``, bit 32 of the imaginary cross term inverted
       while ``conj_a`` is low (MAC unit 3)
     - Only precode and gram frames have ``conj_a`` low. Precoding uses bits
       28 to 0 of the sum and the Gram output bits 27 to 4 of the
       accumulator, and carries move only upward.
   * - slice, control
     - ``prc_slice_ctrl.sv:207``, channel buffer read in every cycle of a
       weight frame
     - The extra reads return the word that was just read, because the
       address changes only at cycle 4, and no COEF write falls in a weight
       frame.

The weight clamp is unreachable for this reason. For antenna a and layer l,
S is the product of the row c_a with column l of M. The row has four complex
12-bit entries, so its squared norm is at most 8 times 2048^2, which is 2^25.
M is a normalized multiple of the inverse of a positive definite matrix. Its
elements are below 2^23 and its off-diagonal magnitudes obey
abs(M[k][l])^2 <= M[k][k] M[l][l] < 2^46, so the column norm is below 2^24.
Then abs(S) < 2^12.5 x 2^24 = 2^36.5, which is about 0.71 times 2^37, and the
rounded weight stays within 1449 of zero. The clamp acts only at 2048. The
rounding errors of the computed inverse are a few units in 2^23 and do not
close this margin.

Boundary assertions
-------------------

These assertions in the RTL watch the boundary between the ingress, the
scheduler and the inversion engine in every bench run. Each was seen to fail on
a fault planted in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - rule
   * - ``prc_top`` (simulation only)
     - every PRECODE, LAYER and COEF item at the root equals what the launch
       mux of the first layout would have selected, and every inverse beat
       equals that layout's element mux
   * - ``prc_scheduler``
     - a queue push follows a launched COEF item with the completion flag
       for the same group, at least 5 cycles before; such an item is queued
       within 6 cycles; no second flagged item comes before the push
   * - ``prc_scheduler``
     - GRAM launch timing (R2) reads the group from the ingress's item
       register
   * - ``prc_inverse``
     - a broadcast starts only with a held result, the result is not released
       during its broadcast, and no store happens during it
   * - ``prc_top`` (simulation only)
     - every Gram element reaches the engine's input in cycle L + 22 + u - k
       of its GRAM item's launch L, in its slot of the input bank, with
       ``in_ready`` high at element 0 and one group in each fill, unless a
       reset came between; a job's drain ends at least four cycles after the
       last element (design review, Gram partial registers)
   * - ``prc_gram_reg`` (simulation only)
     - the valid follows the slice's valid a cycle later and is low after a
       reset cycle, and the data is the partial that came with it

Not covered
-----------

- Scan shift and capture are not run. ``scan_en`` stays at 0 in every run.
- Slice-internal rules (channel buffer never read and written in one cycle)
  are not visible at the top ports and belong to the slice's own assertions.
  GRAM launch timing is checked by a scheduler assertion.
- ``sts_error`` is counted over the run, not matched to the packet that caused
  it. Its 16-cycle bound is checked only by the unit bench
  ``prc_srs_pulse_tb`` (``make unit-benches``), for an SRS header dropped
  right after a completed packet of its group (the last beat held back 0 to
  3 cycles) and for a waiting SRS header with ``last``.
- A re-send of a group whose third packet is complete, after a short packet of
  another group, is not run. The runs hold only the case with a short third
  packet.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. All bench runs
together reach 98.2% of the RTL's lines and 97.4% of its branches at the top
(sign-off coverage check, no exclusions), against bars of 90%, and coverage
runs in CI from here on. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

One such change followed. The Gram partial registers at the top (design
review, Gram partial registers) were added because the first adder missed the
slice's Gram output budget on the final layout (port budgets, Budgets against
the layouts). Its review assertions are simulation-only checks in the RTL,
and the bench, mutants, coverage and both equivalence checks were run again
in the release run. Coverage there is 98.5% of lines and 97.6% of branches
at the top (98.7% and 98.1% after the ECO), and 100% in the slice.

A second change mends the SRS header handling at the top, where rule 2 waited
on an earlier packet of the last accepted group and a swap could meet an
acceptance (specification, Weight sets and the slot sequence). The cases that
showed it were added to ``slot_rules`` and ``truncated_srs`` through the
model, and the pulse times to the unit bench ``prc_srs_pulse_tb``. Each of
them failed on the RTL before the change and passes after it.

After the rounding ECO
----------------------

The rounding ECO (specification, Output rounding after the ECO) leaves this
bench, its vectors and the frozen RTL as they are. Its patches, described in
``eco/README.rst``, go into a copy of the tree, where the model gains the
rounding mode and the vectors of every run are written again in it. In that
copy:

- every run above expects rounded antenna samples, with the stimulus of each
  run unchanged, so that the throughput and latency figures are compared with
  those of the frozen design;
- ``idle_latency`` gains a second part after a reset, in which each row of the
  specification's case table within the chain's reach is the I or Q sum of one
  antenna in one subcarrier: the whole rounding table, and the overflow rows
  00000 to 00011 and 11100 to 11111. The rows between need a sum that formed
  weights cannot give;
- a unit bench of the output stage, ``prc_out_stage_tb``, drives every row of
  the table in I and in Q, the same rows under the zero flag, and 4,000 random
  sums against its own reference (``make eco-unit-benches``). It fails on the
  truncating output stage.

The sign-off configuration of the ECO slice runs the patched bench on the
patched RTL and on the ECO's netlists. The ECO's bench was not run on the
frozen RTL, where it must fail on every antenna sample that rounds away from
the truncated value.

Release 3.0 power recovery
--------------------------

Release 3.0 gates each memory wrapper's clock by the buffer's ``ce``
(specification, Memories). The testbench, its workload and vectors are those
of release 2.1 and were not changed. The RTL changed in the wrapper alone,
for the reason that the power record gives (runs/power_recovery.rst), and the
bench, mutants, coverage and equivalence of both levels were run again in the
release run.

A unit bench of the wrapper, ``prc_sram_256x96_tb`` in ``make unit-benches``,
runs the gated wrapper beside three macros clocked directly by ``clk`` with the
same inputs, over 4,388 cycles: 256 writes that fill the memory, each
consecutive case once, 3,000 random cycles with directed bursts and hold
windows, and 400 cycles with a random ``scan_en``. It checks that

- ``rd`` holds the last word read in every cycle with ``ce`` low (2,993
  cycles, the longest run 65 cycles, 219 captures one cycle after a read with
  the gate closed);
- ``rd`` equals the ungated macros' output after every cycle, with write then
  read of one address (96 times), read then write (49), write then read of
  another address (116), back-to-back reads (270) and writes (393);
- the macros' clock is high in the clock's high phase exactly when ``ce`` or
  ``scan_en`` is high (378 cycles opened by ``scan_en`` alone), and changes
  only at an edge of ``clk`` in the same direction.

Each case must occur at least once, or the bench fails. It was seen to fail
in both simulators on six broken copies of the wrapper, none of them
committed: the enable stuck at 0, the gate left out, an AND gate with a late
enable (a glitch), ``ce_in`` tied high, the test enable tied low and the gate
on the inverted clock.

Release 4.0 spine clock
-----------------------

Release 4.0 changes the top's clock and its hand-off abstract and nothing
that the testbench sees: the RTL of both levels, the testbench, its workload
and its vectors are release 3.0's. The bench, mutants, coverage, gate-level
simulation and equivalence of both levels ran again in the release run on
the new layouts.

The trunk is held to the plan by ``make check-trunk`` on the placed top (153
rules: every trunk cell present, fixed, untouchable and of its level's
master, every node where the plan puts it, each level in its row, equal
wire length from ``clk`` to every tap within 1 um, the rule on every trunk
net). CI runs it on a top placed on the slice's stand-in views
(``ci-top-trunk``), with its negative test, which must see it fail on a moved,
a resized and a missing trunk buffer and on a missing placement. The check
reads the placed stage only, so it does not see the router taper the trunk's
wires (design review, K6).

The clock's balance is a figure, not a check: ``make top-spine-clock``
reports each local tree's mean register arrival at SS and FF, which the
sign-off's slack check and flat timing judge through the timing of every
path. The clock trace (``make top-clock-trace``) fails on a tree cell missing
from the power table, a master that differs between netlist and layout, a
slice pin that the walk does not reach and a delay cell that hangs from no
root of its group (``make top-clock-trace-negative``).

``make check-supply-pins`` holds every feed point of the top's sign-off
configuration and every landing point of the slice's to a pin shape of its
own net in the hand-off abstracts, before and after the ECO.
``negative-supply-pins`` sees it fail on a strap written back as an
obstruction and on a feed point moved onto the other net; it needs the top's
hand-off abstract, which CI does not build, so it runs in the whole sign-off.

Release 5.0 spare cells and metal-only ECO
------------------------------------------

Release 5.0 adds spare cells to both base layouts and makes the symmetric
saturation of the antenna samples (specification, Symmetric saturation after
the metal-only ECO) as a metal-only change of the rounding ECO's slice. The
RTL of both levels, the frozen testbench and its vectors are release 4.0's;
the change's own RTL, model, vectors and benches are patches applied after
the rounding patches in a copy of the tree (ECO patches, Metal-only ECO).

The function is checked as the rounding ECO's is:

- The model's tests and the generator's check pass in the copy, in the new
  default mode, and the directed part of ``idle_latency`` drives the seven
  worked sums in I and in Q.
- ``make metal-eco-unit-benches`` runs the output stage's and the slice's
  unit benches on the copy, and ``make metal-eco-unit-negative`` sees the
  output stage bench fail on the rounding ECO's output stage.
- The sign-off configuration ``prc_slice_metal_eco`` runs the bench,
  gate-level simulation, coverage, mutants and equivalence on the copy. A
  design that keeps 8000 at exactly -32768 fails the top bench on the four
  directed sums with q + u = -32768 (ECO patches, Checks).
- ``make metal-eco-equiv`` proves the ECO's final netlist equal to the
  synthesized patched RTL, register by register. Synthesis builds the change
  otherwise than the layout does, which the proof does not need.

The layout is checked by the sign-off's ``[frozen]`` table of
``prc_slice_metal_eco`` (base layers, pins, pin order and outline of the
rounding ECO's final DEF, with goals of 0 cells added, removed, moved and
resized and a fault that adds one cell), by the ECO stage itself, which stops
on any cell that differs from its start, and by ``make
metal-eco-layers-slice`` and ``make metal-eco-layers-top``, which compare the
GDS before and after layer by layer and fail when a layer other than M1 to
M9 and V1 to V8 differs (``make gds-layers-negative`` sees the comparison fail
on a GDS with one cell moved by a site).

The spare clusters are held to their plan on the placed design by ``make
check-spares`` and ``make check-spares-top``: the clusters by role, every
cell by kind, master, place within its cluster and fixed state, every gate
input on its cluster's tie, dont_touch on gates and ties and not on the flop,
the flop's D on the low tie, its clock traced through buffers to ``clk`` with
no gate on the way, its scan input and output on a chain, each island
cluster within 10 um of a register of its group and each group holding twice
the cells of every kind that the change needs there. CI runs both, the
slice's on its placement and the top's in ``ci-top-trunk``, each after a
negative test that must see the check fail on a spare moved out of its
cluster and on a missing one.
