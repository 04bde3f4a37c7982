Design review
=============

The plan was reviewed before design work by reading concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. A second
reading of the plan against the requirements added cases C1 to C5. Each row
names the fix that is now in the specification and the run or check that covers
it. Bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The weight sets were not tied to a slot. A second slot start without a
       CONFIG swapped back to old weights, an SRS that came before its CONFIG
       was formed with the old lambda, an SRS of the next slot re-formed a set
       that waited for its start, and a second SRS for a queued group could
       leave half the slices with new coefficients.
     - serious
     - Every header carries an 8-bit slot. The idle set is configured for one
       slot or none. SRS packets are accepted only for that slot, wait when
       later, and are dropped when earlier. An accepted header marks its group
       unformed and takes it off the queue. A swap needs the slot and every
       group formed.
     - bench run ``slot_rules`` (cases a to d, against the model's samples,
       ``sts_stale`` and ``sts_error``)
   * - R2
     - A channel word or weight word could be read before it was written: the
       last SRS beat in a frame's last cycle with a gram frame right after, and
       a swap right after the last weight frame.
     - serious
     - COEF items only in root phases 2 to 6 of precode and idle frames. A
       group is queued after its last channel write, and formed after its last
       weight write in every slice.
     - bench run ``timing_r2`` (last beat at every frame phase, swap as early
       as the design allows); slice assertions that a buffer is never read and
       written in one cycle; scheduler assertion on GRAM launch timing
   * - R3
     - Truncation let synthesis remove the sum bits that rounding and
       saturation need, so the rounding change would reach back into the MAC
       units.
     - serious
     - The conversion input registers hold all 31 bits of I and Q and are kept
       through synthesis.
     - flow check of the synthesized and placed slice netlists for all 31 bits
       of ``conv_in_re`` and ``conv_in_im``
   * - R4
     - Beats waiting for a frame pushed latency past 24 cycles, and a valid
       that dropped between two beats could precode half a subcarrier.
     - serious
     - Frames are granted one ahead and ``lyr_ready`` opens only in the two
       cycles that load a granted precode frame. Only complete subcarriers are
       launched.
     - ``FIGURE latency_cycles`` of run ``workload`` (full rate with forming);
       bench run ``stalls`` (gap between the two beats)
   * - R5
     - The IR-drop shares did not add up, because each level was fed over all
       its supply pins and the M6 between M7 straps was seen by neither run.
     - serious
     - M7 straps at 12 um per net, slice pitch a multiple of 12 um, chip M8
       crossings every 24 um. Each level is fed at its real feed points.
     - sign-off drop analysis of both levels with those sources (first full
       pass), and the project's script that adds the two drops
   * - R6
     - A ready decided in the same cycle from the header cannot close:
       1017 - 510 - 510 - 30 ps leaves nothing for logic.
     - moderate
     - Both ready signals are register outputs; an SRS header goes into a
       holding register and ``coef_ready`` falls from the next beat.
     - top timing in mode ``func``; bench run ``stalls``
   * - R7
     - A synchronous reset missed registers whose clock gate was off, so
       ``ant_valid`` could stay high through a reset.
     - moderate
     - Valid, first and state registers are never gated.
     - bench run ``reset_mid`` (reset with ``ant_valid`` high); four-state
       simulation after reset
   * - R8
     - Gating by the frame command froze the pipeline that was still draining,
       so a symbol's last subcarrier waited for the next precode frame.
     - moderate
     - Each stage's gate enable is the valid bit that travels with its data.
     - bench run ``idle_latency`` (symbol followed by idle time)
   * - R9
     - Slices that counted their own beats lost step for good after a cut-short
       SRS packet.
     - moderate
     - The leaf stage sends each beat's local index on ``bc_index``; a short
       packet is dropped with ``sts_error``.
     - bench run ``truncated_srs``, checked in every slice
   * - C1
     - An SRS packet still arriving when the next CONFIG comes was queued into
       the new slot's set, so a swap could use the old slot's channel without
       ``sts_stale``.
     - serious
     - A CONFIG header cancels every accepted SRS packet, streaming or waiting.
       Its remaining beats are discarded and its group is never queued.
     - bench run ``slot_rules`` (packet paused mid-way, CONFIG, rest of the
       packet, slot start before the group's new SRS)
   * - C2
     - A repeated SRS lost its unformed mark when the older forming of the same
       group ended, so a swap could use superseded weights.
     - serious
     - A job marks nothing formed when an SRS header for its group was accepted
       after the job started.
     - bench run ``slot_rules`` (all groups, the same group again, slot start at
       once, then a probe swap that must use the second packet)
   * - C3
     - A source that raised valid in the second cycle of a ready window had its
       subcarrier split across two windows, and every later subcarrier too.
     - serious
     - The second cycle of a window opens only if beat 0 was taken in the first.
       A held beat 0 gets a one-cycle window for beat 1. Headers are accepted
       outside windows.
     - bench run ``stalls``; latency assertion in the bench for subcarriers with
       back-to-back beats
   * - C4
     - The antenna bus did not say which subcarriers it carries, so a symbol
       starting at another PRB or sent in two packets was ambiguous to the IFFT
       chain.
     - serious
     - A SYMBOL packet is one whole symbol from PRB 0. Any other first PRB is
       malformed. ``antN_first`` marks its first beat.
     - bench run ``errors`` (first PRB not 0)
   * - C5
     - A coefficient write could meet the first channel read of the next gram or
       weight frame on the single-port macro.
     - serious
     - The slice's channel read and write cycles are fixed, and the scheduler
       sends COEF items only in root phases 2 to 6, so the last write is in
       the frame's last cycle.
     - bench run ``timing_r2``; slice assertion that the channel buffer is
       never read and written in one cycle

Spine boundary
--------------

The boundary between the ingress, the scheduler and the inversion engine was
changed after the first top layout, so that each bus item and inverse beat is
registered next to its storage. The new boundary in the specification was
read against the requirements by the same method before the RTL changed. The
cases that found no fault were beat 0 and beat 1 timing with late and held
beats, a pop meeting a push at the queue head, CONFIG in the decision and
launch cycles, R2 and C5, the 16-cycle quiet rule, two jobs in flight, the
release of the result against a second inversion, and reset during a launch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A COEF item carried no completion flag, so a design that took index 127
       for the last word would queue the group of a packet whose ``last``
       came on beat 130, and a later slot start would swap instead of giving
       ``sts_stale``.
     - moderate
     - The ingress registers a completion flag with each COEF item, and the
       scheduler queues the group from it.
     - bench run ``errors`` (slot start between a too-long packet and its
       resend); scheduler assertion that a queue push follows a launched COEF
       item with the flag set
   * - S2
     - The text said a reset clears the engine's broadcast state with the top
       logic, but the engine takes the root stage's reset one cycle later and
       drives two more beats into the resetting root stage.
     - minor
     - The specification states the engine's own reset and that the root
       stage drops those beats.
     - bench run ``reset_inverse`` (reset at each of the ten inverse beats)
   * - S3
     - The text required GRAM and WEIGHT items to carry the old mux's zero
       data, which would make the ingress clear its register on a decision
       that depends on ``lyr_valid`` in the same cycle.
     - minor
     - PRECODE, LAYER and COEF items carry the old mux's values, and
       ``bc_data`` of GRAM and WEIGHT items is don't care. The ingress selects
       from its own state and the scheduler's registered outputs.
     - assertion at the root that every PRECODE, LAYER and COEF item equals
       the source that the old mux selected
   * - S4
     - The scheduler's assertion on GRAM launch timing (R2) read the queue head
       group, which no longer travels with the item.
     - minor
     - The assertion reads the group from the ingress's item register.
     - the R2 assertion itself, in every bench run

Output rounding
---------------

The rounding section of the specification was read against the requirements
and the out stage's RTL before the RTL patch was written. The rule was
compared with round half to even and clamping for every 31-bit register value,
every table row was recomputed, and the placement of the logic between the
conversion registers, their clock gating, reset and the zero subcarrier were
worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 26 table rows that the whole chain cannot reach were checked only by
       the out stage's testbench, which no make target ran. An out stage that
       adds the rounding bit in 20 bits passed every run that make executed.
     - moderate
     - The ECO's checks run the out stage testbench on the patched copy and
       pass only on its ``BENCH PASS`` line. The specification says which rows
       rest on it.
     - out stage testbench (fails on the truncating stage and on the 20-bit
       increment)
   * - E2
     - The text named only the 20-bit wrap, which operation never reaches, and
       not the 16-bit one at P[26:11] = 7FFF, so a stage that saturates on
       P[30:26] before the increment would meet the text and give -32768 for
       32767.5.
     - minor
     - Saturation is decided on q + u in at least 21 bits, and both wraps are
       named.
     - table rows "upper rail, first saturated" and 00000 in ``idle_latency``
       and the out stage testbench

Gram partial registers
----------------------

Layout showed that the path from a slice's Gram pins through the 24-bit adder
into the first sum register needs about 612 ps against the slice's 420 ps
output budget. The change registers each slice's partial and valid at the top,
next to the slice's Gram pins and ahead of any logic, and raises the
scheduler's drain from 24 to 25 cycles. We read it against the requirements,
the specification and the inversion engine description, and worked the cases
below through the scheduler, the new registers, the adders and the engine's
input bank cycle by cycle. L is the cycle in which a GRAM item is launched
(phase 7), so element (k, u) of its row is on the slice's pins in cycle
L + 18 + u - k.

The review's assertions sit in the simulation-only checks of ``prc_top`` and
``prc_gram_reg``, because the sign-off's design check refuses a bind in the
bench's files. They run in every bench run, and each was seen to fail on the
fault named in its row, in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Element (k, u) now reaches the engine's input in cycle L + 22 + u - k,
       one cycle later than before. For two jobs back to back, the ten sums of
       a job still fill the input bank in element order, with element 0 while
       ``in_ready`` is high, and the next job's first element comes at least
       25 cycles after the drain ends. For row 3 the last element is at the
       engine in L + 22, ``in_ready`` answers in L + 24, and a drain of 25
       ends in L + 26, which keeps the two cycles of margin that the scheduler
       states. A drain of 24 would leave one. No fault: the drain is margin
       above the handshake, and every run also passes with no drain at all.
     - none
     - none needed
     - assertions on every element at the engine (its cycle, its slot in the
       bank, ``in_ready`` at element 0, one group in each fill) and on the
       drain ending four cycles after the last element, in every run; fail
       with a drain of 24 and with the Gram registers bypassed
   * - G2
     - Two jobs in flight. The younger job starts only after the older one's
       drain has ended and ``in_ready`` was seen high, so its GRAM frames
       follow the older job's row 3 and its sums cannot meet the older sums
       in the bank. Job order, the inverse broadcast (oldest inverting job,
       after ``out_valid``) and the weight frames (older job first) do not
       depend on the Gram latency. No fault.
     - none
     - none needed
     - the scheduler's assertions on job order and on the inverse bus, and
       the assertion on one group in each fill of the bank, in runs
       ``workload`` and ``slot_rules`` (deep queue); the latter fails when a
       job's rows 2 and 3 carry another group
   * - G3
     - No run resets while a partial is on its way. In all twelve runs no
       reset falls while an element is on a slice's Gram pins, in a Gram
       register or in an adder, and a Gram register whose valid has no reset
       passes every run. The RTL itself is safe: with ``rst_n`` first low in
       cycle P, the registers and the first adders are in reset from P + 3
       and the slices from P + 4, so partials that the slices still send are
       dropped there, and the engine drops whatever reaches it during its own
       reset. The registers leave reset a cycle before the slices. The
       16-cycle minimum still clears the Gram path.
     - moderate
     - Run ``reset_inverse`` gains 15 cases whose 16-cycle reset begins 12
       to 26 cycles after the GRAM item of group 0's row 0 is launched, so
       that the reset meets that row at every stage between the slice pins
       and the engine.
     - run ``reset_inverse`` with those cases; assertions that a Gram
       register's valid is low after a reset cycle (fails on a register
       without reset) and that no element from before the last reset reaches
       the bank (fails with a one-cycle reset)
   * - G4
     - Run ``reset_inverse`` is placed by the old timing. Inverse beat 0 of
       group 0 is now on the root's lanes 544 cycles after the first SRS
       header instead of 543, so the twelve resets meet beats -2 to 9 instead
       of -1 to 10. The cycle after the broadcast is no longer tested, and the
       run still passes.
     - moderate
     - The vector generator places beat 0 at 544 and the run's vectors are
       written again. The verification plan's cycle table moves
       by one from the engine's input on (264, 542, 543, 544 + e, and a wait
       of 543 + e).
     - run ``reset_inverse``, placed again; its resets then meet beats -1 to
       10, as seen on the root's lanes in a copy of the bench
   * - G5
     - Clock gating and scan of the new registers. The data register is gated
       by ``in_valid``, the valid that arrives with the data, as in the adders
       and the broadcast stages, and the valid register is never gated and
       takes the reset. The gate's test enable is ``scan_en``, so the gated
       flops shift. The scan swap turns the 392 new flops into scan flops of
       the top's four chains and leaves the eight gates as they are, since
       their test enable is already ``scan_en``. No fault.
     - none
     - none needed
     - assertions that each Gram register's valid follows its input by one
       cycle and its data is the partial that came with it (fails when the
       gate takes the registered valid); the top's scan shift check on the
       next top netlist
   * - G6
     - The specification gives no latency for the Gram path, although the
       scheduler's drain and the placement of run ``reset_inverse`` rest on
       it. Its Reset section names only the engine and the adders as units
       with a later reset, and its Floorplan places no Gram registers.
     - minor
     - Forming now states that each partial is registered next to its
       slice's Gram pins and passes three adder stages, so element (k, u) of
       a GRAM item launched in cycle L is at the engine's input in cycle
       L + 22 + u - k. Reset states that the Gram registers and the first two
       adder stages take the quarter points' reset, two cycles after the top
       logic, and the last adder and the engine take the root's, one cycle
       after it. Floorplan places the Gram registers under each slice's Gram
       pins.
     - assertion on the cycle of every element at the engine, which fails
       on the RTL without the Gram registers
   * - G7
     - The slice's Gram output budgets were derived with the 24-bit adder
       between the pins and the first register. With the register at the
       pins, the outside part for hold is 0.95 x 0.7 - 8.7 - 40 - 10 =
       -58.0 ps (-60 ps once rounded down), so the slice's -55 ps leaves
       up to 5 ps to the top. The 420 ps setup budget now has ample room.
     - minor
     - The port budgets derive the Gram outputs from a register at the
       pins as well. The closed slice keeps its budgets, and the top's hold
       repair supplies the difference where the wire does not.
     - top hold at FF in sign-off (+14.5 ps, worst on
       ``u_gram_reg7.out_data[0]``) and the outside part of every Gram pin
       in the flat run on the final layouts (port budgets), in the release
       run; no bench run can cover it
   * - G8
     - Latency, throughput and forming time with the extra cycle. Run
       ``workload`` gives 21 cycles of latency, 8.000 cycles a subcarrier,
       96.35 M/s loaded and 698 forming cycles, the same as before the
       change. The engine's ``out_valid`` rises a cycle later, which the
       frame grid absorbed in that run, and it can move a job's weight frames
       by one frame. The change adds 392 flops and eight clock gates to the
       top, and the data flops are clocked only in the ten cycles of each job
       that carry an element. No fault.
     - none
     - none needed
     - ``FIGURE`` lines of run ``workload``

Slice outline at 65%
--------------------

Release 2.0 shortens the slice to 114.0 x 97.74 um and the die to
960 x 131.76 um, with one set of port budgets and new feed points. The change
was read against the requirements and the specification (area and pins
against the outline, port budgets and hold across the boundary, power feed,
the ECO on the denser slice), on the layouts as they stood during the work.
Each case below gives what was found and the run that covers it in the
release run. S1 to S9 are the findings of that reading, and S10 to S13 the
cases that the outline change is judged on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``bc_valid`` into ``u_slice0`` took 225.5 ps of outside part against
       215 ps (253.1 ps into ``u_slice7`` on an earlier top). The leaf
       register's output also fed a scan input 44 um away, and the boxes
       were too narrow for each register to stand near its pin. The rule
       (194.9 + 20 against 215) left 0.1 ps.
     - high
     - Leaf boxes span the whole reach again, and a buffer beside the
       register takes each scan hop longer than 10 um (run record Top on
       the shorter die, Port budgets).
     - ``make flat-timing`` and ``make flat-timing-eco``, port budgets
   * - S2
     - Flat hold failed by up to 11.5 ps at SS on the coefficient stream's
       input registers. The flat session counted the top's port delays from
       the register nearest the mean of all registers, slices included,
       about 20 ps earlier than the top's sign-off.
     - high
     - The flat run counts them from the top's own register nearest the
       mean of the top's registers.
     - ``make flat-timing`` and ``make flat-timing-eco``, hold at SS and FF
   * - S3
     - A top sign-off run whose slice run lay elsewhere counted every slice
       at 0 W, so its drop (0.48% and 0.41%) left out the slices. Only the
       levels check showed it.
     - high
     - None in the design. The release run signs off the slice first in its
       own folder, where the top's run finds it.
     - levels, power and ir of the top's release runs
   * - S4
     - The north 15.6 um of each slice is fed VSS only through the top's M7
       straps from the chip's strap at y = 114 um. The top's analysis puts
       each slice's current on one node at its centre, so neither level
       analyses the strip as it is fed. A hand estimate gives about 6.5 mV
       on M7 above the strap.
     - moderate
     - Open (release notes, Release 4.0). Superseded by P2.
     - not covered
   * - S5
     - The committed pin order named the die's north edge at 146.880 um.
     - moderate
     - Written again from the layouts.
     - ``make pin-order-check``
   * - S6
     - The specification, port budgets, integration notes and README
       described release 1.1 (feed points 480 and 474, 180 and 171 per
       slice).
     - minor
     - Brought up to date.
     - reading only; ``make top-power-sources`` and ``make
       check-power-sources`` hold the configurations to the layouts
   * - S7
     - The frozen list is now the set of cells that the ECO took out, so a
       wrongly removed buffer would pass the frozen check, and equivalence
       would not see it.
     - moderate
     - A goal bounds ``cells_removed`` at 40. A single extra removal within
       that bound is still not caught. Superseded in release 2.1: the
       exceptions are derived from the closed netlist before the ECO, the ECO
       stage stops on any other removal, and a fault plants one.
     - goals of the ECO slice's release run; from release 2.1 its frozen
       check, faults and ``make eco-frozen-negative``
   * - S8
     - No run record held the figures of the change.
     - minor
     - Run records Slice outline at 65% and Top on the shorter die.
     - record check of every configuration
   * - S9
     - The slice's synthesized netlist differs from release 1.1's with the
       same RTL. Synthesis reads the functional constraints, whose Gram and
       antenna budgets changed, so the netlist changed with them. Two
       syntheses of the same inputs give the same netlist.
     - none
     - none needed
     - ``synth_cells`` in the record check
   * - S10
     - Routing demand over the shorter logic region. The first global route
       ended 4 tracks over, in the band under the macro row.
     - high
     - A density cap in that band for global placement.
     - run record Slice outline at 65%, Global route; the route stage stops
       on any overflow
   * - S11
     - The Gram budget against the measured outside parts: 150 ps against
       129.5 ps measured on release 1.1 and up to 157.8 ps on an early 2.0
       top.
     - high
     - Gram boxes only as wide as their cells (S1's run record).
     - flat per-pin check, ``make flat-timing``
   * - S12
     - The feed points on the shorter die: 160 VDD and 144 VSS landing points
       in the slice, 480 VDD and 395 VSS M8 crossings at the top, with the
       chip's VSS strap at y = 138 um off the die.
     - moderate
     - New feed sets in both configurations (integration notes).
     - both ir checks and ``make check-ir`` (summed drop); S4 stays open
   * - S13
     - The spine height. The spine stays 29.7 um; the top's global route
       ended without overflow only after its causes were found.
     - moderate
     - Placement changes at those causes (run record Top on the shorter
       die, Global route); the spine's height is unchanged.
     - the top's route stage, which stops on any overflow

Power at SS
-----------

Release 2.1 takes power and static drop at SS (0.63 V, 100 C). On release
2.0's grid both the top's own analysis and the north-edge check failed there.
The change adds a second M7 strap of each net over every slice, midway between
the top's straps (VSS at 5.728 + 12k um and VDD at 11.728 + 12k um from the
slice's west edge), over the slice's full height and with the same V6 arrays
onto the slice's M6 pins. Each slice then has 304 VDD and 304 VSS landing
points, and the top 768 VDD and 715 VSS feed points. We read the change
against the requirements and the specification on the routed top with the
second straps, the slice's sign-off run with the new points and a power and
ir run of the changed top at SS. P1 to P4 are the cases that the change is
judged on, and P5 to P10 are faults found in it; P7, P9 and P10 were mended
before the release run, and P5 and P6 stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The drop of each level at SS. On release 2.0's grid the top gave
       1.66% (10.46 mV) on VSS against its 1.5% share, at the node where it
       draws the current of ``u_slice0`` (59.976, 78.9 um), and 1.49% on VDD.
       Its own worst cell was at 9.42 mV (VSS, north band, y = 130.68 um).
     - high
     - The second straps. The changed top gives 1.21% (7.60 mV) on VDD and
       0.96% (6.03 mV) on VSS, both at the slices' nodes, and 5.31 mV at its
       own worst cell (VSS, north band). The slice fed at 304 points per net
       gives 0.51% and 0.50% (0.571% and 0.637% at 160 and 144 points), so
       the levels add to 1.72% and 1.46%.
     - ir of the slice's, the top's and both ECO release runs, and ``make
       check-ir`` in ``make checks`` and ``make checks-eco``
   * - P2
     - The north edge. The north 15.6 um of each slice lies beyond the chip's
       last VSS strap (y = 114 um), and the landings over the memories draw
       1.6 to 1.9 mA each against a mean of 0.69 mA. ``make
       check-north-edge`` gave 22.75 mV (3.61%) on VSS at ``u_slice7``
       (863.704, 123.9), 18.87 mV of it on M7, and 18.48 mV (2.93%) on VDD at
       ``u_slice0`` (41.704, 114.9), against 2.5% summed.
     - high
     - The second straps about halve the current of each landing. The check
       gives 13.99 mV (2.22%) on VSS at the same landing (M7 10.67 mV, V6
       0.18 mV at 1.06 mA, slice 3.14 mV) and 12.42 mV (1.97%) on VDD at
       ``u_slice0`` (5.704, 114.9). It takes each M7 strap alone and the M8
       crossings as ideal. The slice's M5 and M6 straps and the cell rails
       join the landings in parallel and can only lower the peak.
     - ``make check-north-edge`` in ``make checks`` and ``make checks-eco``
       of the release run
   * - P3
     - DRC of the second straps. Every M7 strap of either net stands 3.000 um
       from the next (6.000 um across a channel, where only the top's VSS
       strap runs), 2.456 um edge to edge against 0.072 um of wide-metal
       spacing. The second straps end on the slice's south and north edges
       (y = 31.86 and 129.6 um), at least 1.7 um beyond the nearest V6 array.
       The M6 keep-clear cut-outs lie within 0.104 um of the slice's edges,
       at least 1.6 um from any landing. Each landing has one 7 by 7 array
       (2,432 per net over the eight slices). The second straps are off the
       M7 track grid, as the top's own straps are, because 12 um is not a
       multiple of 0.064 um.
     - none
     - none needed
     - drc and lvs of the top's and the ECO top's release runs (not yet run
       on this layout), and the router, which left no marker
   * - P4
     - Routing over the slices. The top routes no net over a slice on M7. Its
       M7 wiring lies below the slices, and the north band's nets and the
       antenna buses use M2 to M5. A 0.544 um strap with 0.072 um of spacing
       takes about 11 of the 0.064 um M7 tracks, so the straps now take about
       24% of the 1,781 tracks over a slice instead of 12%. The top was placed
       and routed again, and its global route's tightest area is 101% of
       what detailed routing can fill, from (120.8, 27.4) to (123.1, 29.6) in
       the spine under the channel between slices 0 and 1 (99% elsewhere
       before), with no overflow and no router marker.
     - minor
     - The strap caps of global placement skip straps that do not reach the
       spine, so the spine keeps its 159 columns.
     - the top's route stage, which stops on any overflow, and drc of the
       top's release run
   * - P5
     - The top's share at the north edge. The top's own analysis draws each
       slice's current at one node and gives 0.96% on VSS, but the M7 and V6
       part at the VSS north edge is 10.84 mV (1.72%), and 9.45 mV (1.50%) on
       VDD. ``make check-north-edge`` holds only the sum, which passes at
       2.22% because the slice drops 0.50% at that landing. A slice that used
       its whole 1.0% there would give 2.72% while each level's own sign-off
       passed, so the split no longer lets either level be signed off alone.
     - moderate
     - Open (release notes, Release 4.0).
     - not covered. ``make check-north-edge`` prints the parts but holds
       none of them to its level's share.
   * - P6
     - The feed. Both levels' drop now rests on V7 arrays at all 768 VDD and
       715 VSS crossings, 288 and 320 of them on second straps that stop at
       the slice's edges. The top's VDD and VSS pins are only the 0.032 um
       ends of its own straps at the die's south and north edges (160 and
       158 shapes), and release 2.0's abstract writes every strap as an
       obstruction on M7. The second straps have no pin shape at all, so a
       chip grid that connects to the abstract's pins lands on none of the
       feed points.
     - high
     - Open (release notes, Release 4.0).
     - not covered. ``make top-power-sources`` holds the configurations to
       the top's DEF, not to the abstract.
   * - P7
     - The integration notes (Power feed points) say that release 2.1 asks
       nothing more of the chip grid than release 2.0, yet the grid must now
       land V7 arrays on 288 VDD and 320 VSS crossings more, on straps that
       stop at the slice's edges and show no pin (P6). The README's feed row
       and open points still describe release 2.0 (S4, tightest area 99%).
       A chip grid drawn from these documents would miss the second straps.
     - moderate
     - The integration notes (Power feed points) give the second straps and
       ask the chip's grid to land on every crossing, 288 VDD and 320 VSS more
       than release 2.0; the README gives release 2.1's feed points.
     - reading only
   * - P8
     - The top was placed and routed again with the change. Setup at its
       final stage fell from +55.7 to +48.1 ps, and hold is +10.5 and
       +10.1 ps. Neither the flat run, whose per-pin check holds every slice
       port to its budget (S1, S11), nor sign-off timing has run on the
       changed top.
     - moderate
     - None in the change.
     - ``make flat-timing`` and ``make flat-timing-eco`` (port budgets, hold
       at SS and FF) and the top's timing checks in the release run
   * - P9
     - The north-edge check splits each top cell's current between the two
       nearest straps of its net, the second straps included, although these
       stop at y = 31.86 um. Spine cells under a second strap are drawn
       through M7 that does not exist, and the check gives 2.52 mV (VDD,
       ``u_slice5`` at 614.704, 36.9) and 1.29 mV (VSS) from the top's cells
       at south landings, against 0.004 and 0.215 mV before the change. The
       worst points are not touched (0.000 and 0.014 mV from the cells), but
       the current is taken off the top's own straps, which carry it. The
       check's negative cases have one strap for each column.
     - minor
     - The check loads a cell only on the straps that reach it, so the
       spine's current stays on the top's own straps.
     - ``make check-north-edge`` and ``make negative-north-edge``, which has
       no case with a strap that stops short of the spine
   * - P10
     - The second straps are drawn at a fixed offset (5.728 um) that fits the
       top's own straps only as the grid generator lays them now, 2.728 um
       east of each slice's west edge, while the settings give 3.0 um and
       the floorplan summary prints VDD centres at 5.976 um instead of
       5.704 um. The V6 array is copied from the first V6 in the net's
       wiring, and the M2 to M7 stacks hold V6 too (7 cuts on 54 nm of M6,
       against 49). Today every landing has 49 cuts and every strap stands
       3 um from the next. A mirrored slice stops the floorplan, and a
       landing without a strap of its net stops the north-edge check, but a
       7-cut array would pass every check.
     - minor
     - The second straps' offsets follow from the top's straps (a quarter
       pitch east of each), the summary prints the straps' real centres, and
       the V6 array is copied from one that lies on a slice.
     - the cut count of the worst landing in ``make check-north-edge``, and
       lvs of the top's release run

Power recovery
--------------

Release 3.0 gates the clock of each memory buffer's three macros with the
buffer's ``ce``, and ``scan_en`` opens the gate for test. The three gates
stand beside their macros and tap the root buffer's net, one level above
release 2.1's memory branch, and each macro has a BUFx12f_ASAP7_75t_SL of its
own below its gate. The slice's chains run by clock net, and the top is built
again on the new slice views. We read the change against the requirements, the
specification and release 2.1's power record, on the layouts of commit
88b5370: the slice's sign-off run (SIGNOFF PASS, 45.51 mW), ``make
flat-timing`` on the top that the flow built from that slice, and timing
sessions of our own on copies of the final layouts of both levels and both
releases, with their extracted parasitics. Q1 to Q3 are the findings of the
plan's review, judged on the change, and Q4 to Q16 the cases that we worked
through it. Q8 and Q10 were mended in the flow after this reading, and Q1,
Q13, Q14 and Q16 stay open. The later slice tree limit of 55 ps moves the slice's
registers to 237.5 ps at SS, and every macro is still clocked earlier than in
release 2.1. The top's sign-off and both ECO configurations had not run on
release 3.0 when this was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The spine's tree sets the reference of every top port budget and the
       arrival asked of the chip's tree, so the plan leaves it unchanged. The
       change builds the top again on the new slice views, whose clock tree
       paths are 14 to 17 ps shorter at SS, and the tree builder gives another
       tree: 1,626 buffers instead of 1,574, 8 to 16 levels deep instead of 12
       to 20. The flat run on the change counts the top's port budgets from
       536.7 ps at SS and 297.6 ps at FF, against 621.9 and 343.6 ps in release
       2.1 (integration notes, Clock arrival at the ports). A later build on
       the newer slice gives 1,575 buffers, 9 to 16 levels and 352 to 604 ps at
       the tree stage, against 445 to 695 ps in release 2.1. The clock trace
       taken from release 2.1's run describes a tree that the release no longer
       has.
     - high
     - Open (release notes, Release 4.0). The rebuilt top closes in the flat run
       (setup +29.2 ps, hold +22.5 ps at SS and +8.1 ps at FF, port registers
       within 24.2 ps of their mean).
     - ``clocks`` and port checks of the top's release run, ``make
       flat-timing`` and ``make flat-timing-eco``. ``make top-clock-trace``
       reads the top's last sign-off run.
   * - Q2
     - An ICGx1 on release 2.1's tap would have clocked the macros 56 to 93 ps
       later at SS and could not drive three macro clock pins, so the spare
       hold would have gone on all 378 memory inputs. With the change every
       macro is clocked earlier than in release 2.1, at 134.2 to 151.9 ps at SS
       against 151.4 to 184.1 ps, and at 82.3 to 97.3 ps at FF against 84.4 to
       111.9 ps (``make slice-memory-clock``), while the registers' mean stays
       at 232.6 and 124.5 ps. In our session on the final layout the worst hold
       at a memory input is +24.3 ps at FF (``u_wbuf0.u_bank0/wd_in[4]``,
       +20.8 ps in release 2.1), and the hold buffers on memory inputs fall
       from 375 to 134. Of these, 116 pad the channel buffer's write data,
       because the coefficient store's registers are clocked at FF only about
       4 ps after the macros (``u_coef_store.low_half[10]`` at 101.5 ps against
       97.3 ps).
     - moderate
     - Each gate taps the net one level above release 2.1's memory branch, each
       macro keeps a buffer of its own below it, and weight buffer 1's gate is
       an ICGx8DC_ASAP7_75t_SL.
     - hold in the slack check of the slice's release run at SS and FF (the
       change's slice run gives +27.5 ps and +10.9 ps), and ``make
       slice-memory-clock``, which prints the arrivals and holds none of them
       to a limit
   * - Q3
     - The top goal of 391.0 mW allows eight slices at 48.0 mW and a spine of
       7.0 mW. The change's slice run gives 45.51 mW, so eight slices take
       364.1 mW. The power step of a top sign-off run on the change's layout,
       which was started again before it ended, counts 6.52 mW for the spine's
       own cells, 3.05 mW of it in the 1,626 tree buffers, about 370.6 mW in
       all. A top run that does not find the slice's own run counts every slice
       at 0 W (S3) and would pass the goal by far.
     - low
     - The goal is 391.0 mW for prc_top and prc_top_eco.
     - goals of prc_top and prc_top_eco in the release run, with the top's
       ``levels`` check for S3
   * - Q4
     - The gate's enable is ``ce``, decoded in the same cycle from the slice's
       input register, while the gate is clocked from the root net about 170 ps
       ahead of the registers that launch it. In our session on the final
       layout the enable meets setup at SS with 235.8 ps at weight buffer 0 and
       234.5 ps at weight buffer 1, whose ICGx8DC needs 85 ps of setup, from
       ``u_ctrl.item_kind[2]`` clocked at 226.4 ps. It meets hold at FF with
       168.7 ps. At the tree stage, before repair, weight buffer 1's enable was
       the slice's worst setup endpoint, since the gates are moved beside the
       macros after placement.
     - none
     - none needed
     - setup and hold of the gates in the slack check of the slice's release
       run at SS and FF
   * - Q5
     - A read's data is captured in the next cycle, when the gate may be
       closed. Without an edge the macro keeps ``rd_out`` in both the project's
       model and the kit's. The kit's model also loads ``rd_out`` on a write
       (with the old word) and makes it unknown on an edge with ``ce_in`` low,
       which behind the gate happens only in shift. No capture meets such an
       edge, because no buffer is written in the cycle after it is read. The
       channel buffer is read in gram and weight frames and written only in
       cycles 3 to 7 of precode and idle frames, and a weight buffer is read
       only while it is active and written only while it is idle. Write then
       read of one buffer in consecutive cycles does occur (a COEF write in
       cycle 7 of a precode frame before a gram frame), and the gate is open in
       both cycles.
     - none
     - none needed
     - ``make unit-benches`` (memory wrapper bench, every consecutive case
       against ungated macros of the project's model), and the gate-level runs
       of the testbench in the slice's release run. The kit's model is not
       simulated, since it ORs writes.
   * - Q6
     - Reset, power-up and shift. The read and write enables are built only
       from registers that the reset clears (``item_valid``, the run flags,
       ``write_valid``, ``coef_write``), so every memory gate is closed from
       the cycle after the slice's reset is first low until the first item
       after it. Before the first reset edge the gate's latch is unknown, and
       an edge with ``ce`` unknown writes nothing in the project's model. With
       ``scan_en`` high every gate is open, and the macros take each shift edge
       with the enables, address and data of the shifting flops, so shifting
       overwrites words in all three buffers, as release 2.1's ungated macros
       did. The step of ``scan_en`` was timed in neither mode, as at the 228
       other gates. Release 5.0 times it in mode ``shift``.
     - none
     - none needed
     - bench runs ``reset_mid`` and ``reset_min`` on the RTL and netlists of
       the release run, the four-state simulation, the scan shift simulation
       through every chain, and the wrapper bench's 400 cycles of random
       ``scan_en``. The memory contents after shift are not checked, and no
       requirement asks for them.
   * - Q7
     - Clock slew and drive, in our session on the final layout at SS. The root
       buffer's net now has seven loads and 33.2 to 39.2 fF (16.1 to 18.5 fF in
       release 2.1), and the channel buffer's gate lies 81.8 um from the root
       buffer. The gates' clock pins see 75 to 78 ps of slew. Each gate drives
       its three macro buffers and 2.9 to 8.8 fF of wire with 27.6 to 30.2 ps.
       The macros' clock pins see 53.8 to 57.5 ps (27.2 ps at
       ``u_wbuf1.u_bank2``), against 61.1 to 64.9 ps in release 2.1 and the
       227 ps of the memory's Liberty. The registers' mean arrival moved by
       1.1 ps at SS.
     - none
     - none needed
     - the ``electrical`` check of the slice's release run. Its ``clocks``
       check holds the slew at the 4,183 register clock pins to 60 ps and does
       not read the macros' pins.
   * - Q8
     - Weight buffer 1's gate takes ICGx8DC_ASAP7_75t_SL because its last
       macro's buffer stands at the far end of the row island, 65 um away. The
       settings name the instance (``u_wbuf1.u_gate.u_icg``) instead of
       measuring that distance, and the tree stage goes on without a message
       when no gate has that name, so a renamed wrapper or another macro order
       would leave the far buffer on an ICGx5.
     - minor
     - The tree stage now stops when the setting names no memory gate. A
       chosen gate is still named, not found by its distance.
     - the tree stage of every slice build; seen to stop on a misspelt name
   * - Q9
     - Chains by clock net. Hops between registers behind different clock gates
       fall from 2,902 to 228 of 4,183 (29 of them padded), hold buffers on
       scan inputs from 1,400 to 94, and all hold buffers in the final DEF from
       2,604 to 1,030 (netlists of both final layouts). The chains keep 1,046,
       1,046, 1,046 and 1,045 flops, and shift hold is +10.9 ps at FF in the
       change's slice run. The memory gates clock no flop, so no hop passes
       them.
     - none
     - none needed
     - the slack check of the slice's release run in mode ``shift``, the flow's
       check of the chains (balance, ports, every scan flop), and the scan
       shift simulation through every chain
   * - Q10
     - The chains by clock net start and end where the cuts fall. Chain 3 ended
       on ``u_out_stage.ant_data[62]`` at (106.8, 95.6 um), 143.8 um from
       ``scan_out[3]``, whose output also feeds the antenna logic, and chain 0
       started 91.5 um from ``scan_in[0]``. The slice's own timing passed, but
       the flat run's per-pin budgets put ``scan_out[3]`` of ``u_slice2`` and
       ``u_slice3`` outside 600 ps by 3.7 and 10.2 ps in mode ``func`` at SS,
       and by 3.4 and 10.7 ps in mode ``shift``. ``scan_out[3]`` also followed
       the antenna data in mode ``func``.
     - high
     - Each chain runs up its western half and down its eastern half, so it
       starts and ends near its ports, and each scan output has a port buffer
       at its pin. The slice built that way ends its chains 11.6 to 73.0 um
       from their ports.
     - per-pin budgets of ``make flat-timing`` and ``make flat-timing-eco`` in
       the release run, not yet run on the mended slice
   * - Q11
     - The estimate of 6.95 mW of gated clock power holds only if the sign-off
       sees the gated clock at the macros. Its power check simulates the
       workload on the final netlist and annotates all 101,395 pins, clock pins
       included. In the change's slice run each macro of a weight buffer draws
       1.095 mW of internal power (2.645 mW x 0.414) and each of the channel
       buffer 0.127 mW (x 0.048), 6.95 mW in all. The macro part falls from
       51.99 to 35.16 mW, of which 27.00 mW is the specification's 3 mW for
       each memory, and the slice from 62.71 to 45.51 mW against its goal of
       48.0 mW. The gates and the nine macro buffers draw 0.063 mW.
     - none
     - none needed
     - power and goals of the slice's and the ECO slice's release runs (so far
       the slice's alone)
   * - Q12
     - The power figure rests on the workload's enables, 41.4% for each weight
       buffer and 4.8% for the channel buffer. Precoding in every frame enables
       the active buffer in every cycle, 7.93 mW against the 6.57 mW that both
       weight buffers draw on the workload. The slice would then draw about
       46.9 mW and the die about 382 mW with 7.0 mW of spine, both within their
       goals. One forming frame in four gives less (about 7.4 mW for all nine
       macros' clocks).
     - none
     - none needed
     - not covered. Only the workload run is measured.
   * - Q13
     - The drop and the power keep 3 mW on each of the nine memories. In the
       RTL a weight frame writes its two words 10 and 14 cycles after its item,
       so the second write falls in cycle 6 of the next frame. When that frame
       is a precode frame with a COEF item in root phase 5, the item writes the
       channel buffer in the same cycle 6, while the precode reads antenna 6
       from the active buffer, and all nine macros are accessed in one cycle.
       The specification gives the precode reads in cycles 0 to 7 (Slice
       timing) and COEF items in root phases 2 to 6 of precode frames (Frames
       and the scheduler), but the weight writes only as no later than cycles
       12 and 16, so it allows the case without showing it.
     - minor
     - The 3 mW stays on all nine memories. The exact write cycles are open
       (release notes, Release 4.0).
     - ir of the slice's and the top's release runs, ``make check-ir`` and
       ``make check-north-edge``. No run holds the write cycles.
   * - Q14
     - In the change's slice run the VSS drop rose from 0.499% to 0.628%
       (3.96 mV at ``clkbuf_leaf_5__04482_``, 101.52, 18.36 um) while its power
       fell by 27%, and release 2.1 gave 0.22 to 0.30 mV along the same rail.
       The routing stage's V1 clearance took the grid's V1 arrays at x =
       100.04, 102.04 and 104.04 um off that VSS rail (553 arrays taken out in
       all, 523 in release 2.1), so 8 um of rail under MAC unit 3's leaf
       buffers and clock gates hangs on the arrays at 98.04 and 106.04 um. The
       drop stays within the slice's 1.0%, and the slice's worst point is no
       longer at a memory.
     - minor
     - Open (release notes, Release 4.0).
     - ir of the slice's release run and ``make check-ir``. No check bounds the
       arrays taken out along one rail.
   * - Q15
     - All of the saving, 17.2 mW in each slice and about 138 mW on the die,
       comes from the one dynamic term of the kit's memory Liberty, 1.345 pJ on
       each clock edge whatever ``ce_in`` is, and 27.0 mW of the slice's
       45.51 mW is the specification's 3 mW for each memory, which no activity
       changes. A compiled memory that stops its own clock when it is not
       selected would draw little on idle edges with or without the gate, so
       the goals are met on the kit's model alone.
     - moderate
     - None in the design. The power and drop figures of release 3.0 are
       estimates on the kit's memory model.
     - reading only. The ``power`` check of every release run notes that the
       memories' power is an estimate.
   * - Q16
     - The plan also moves the load of the ingress item register to the valid
       bit. The change leaves ``prc_ingress`` as released, and ``item_data``
       with its group, index and completion flag still loads in every cycle.
     - minor
     - Open (release notes, Release 4.0).
     - power of the top's release run, which counts the spine either way. No
       run holds the register's load.

The released layouts differ from the ones read here by the chain ends, the
scan output buffers (Q10) and the slice's tree skew limit of 55 ps. On them
every macro is clocked at 134.4 to 152.9 ps at SS and 81.8 to 97.6 ps at FF,
the registers' mean is 237.5 and 127.3 ps, memory inputs carry 110 hold
buffers and the slice 1,166 in all, the slice draws 45.49 mW and the die
370.50 mW, and the slice's worst VSS drop is 4.18 mV (0.66%) at a MAC unit's
clock gate (85.3, 17.3 um). The flat run on them passes with every slice pin
within its budget, the top's registers at 536.9 ps (SS) and 298.0 ps (FF)
(runs/power_recovery.rst).

Spine clock structure
---------------------

The top's clock now runs on a trunk of fixed buffers from ``clk`` to two tap
buffers under each slice's clock pin. Each unit has a local tree from its
trunk node through a root buffer of its own, and a chain of delay cells below
each root balances the group against the slices' registers at SS. We read the
flow's scripts and settings for the trunk, the local trees, their balance, the
trunk's routing and the routed hold repair, and on the final layout that they
build its ``make top-spine-clock`` figures, ``make check-trunk`` on its placed
stage (153 rules pass), the router's log and DEF, and a sign-off slack and
electrical check (both pass). We also ran timing sessions of our own on this
layout and release 3.0's at SS and FF. K1 to K4 are the plan review's
findings, judged on the built tree, and K5 to K11 the cases that we worked
through it. After this reading the hold ECO's margin went from 10 to 20 ps
(K7, K10), which puts the sign-off's hold at +27.5 ps at SS and +10.6 ps at
FF with 1,279 hold buffers, and the settings' note on the rule was corrected
(K6). K3 is answered by the integration notes' clock table from the release
run. The rest stays open. In release 5.0 the hold ECO times on the sign-off's
own extraction and its margin is back to 10 ps, with 975 hold buffers (run
record of the hold correlation on the clock trunk).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Fixed-x columns split units across trees. The flow groups by unit into
       17 trees, an inferred clock gate going with the unit that it clocks.
       Each of the 951 clock nets at stitching clocks one tree only.
     - high
     - Built as planned.
     - ``make top-spine-clock`` (62 pairs of trees)
   * - K2
     - A tap net shared by slice pin and local tree. Each pin buffer drives its
       slice pin alone, yet the pins spread by 10.2 ps at SS and 7.2 ps at FF
       against 5 ps (3.9 and 4.4 ps within each half, K5). Release 3.0 gave
       17.7 and 12.5 ps.
     - moderate
     - Built as planned.
     - ``make check-trunk``, ``make top-spine-clock`` (no limit held)
   * - K3
     - The chip's target. The integration notes (Clock arrival at the ports)
       still give release 3.0's 536.9 and 298.0 ps. The top's registers are
       now at 557.0 ps (SS) and 305.0 ps (FF), its port registers 0.9 and
       0.6 ps later. The tap inputs are reached at 309.8 ps (SS), the pin
       buffer adds 25.2 to 26.2 ps, and the slice's view gives 226.9 ps (SS)
       and 125.8 ps (FF) of insertion.
     - moderate
     - Mended after this reading: the integration notes (Clock arrival at
       the ports) give the release run's mean arrival at the top's port
       registers by corner, with the trunk, the pin buffer and the slice's
       insertion.
     - ``make top-spine-clock`` and ``make flat-timing`` in the release run
   * - K4
     - No free layer for the trunk. It routes first on M6 in bands with spare
       tracks, but eighth net 3 runs 49.2 um beside quarter net 1 in one band
       at a 96 nm edge gap, and the west half has no such run.
     - low
     - Partly built (see K6).
     - not covered. No check reads the routed trunk.
   * - K5
     - The west half is late. The quarter nodes are 7.1 ps apart at SS. The
       half-way nets are 124.1 and 123.0 um long but carry 17.07 and 14.69 fF,
       since signal wires lie on the next M6 track (32 nm edge gap) at eleven
       places along the west net and two along the east one.
     - moderate
     - Open. Prerouted mirrored trunk wires with blocked neighbouring tracks.
     - ``make top-spine-clock``. No check holds the 5 ps.
   * - K6
     - The rule is not in the metal. All 28 trunk nets (1,828 um) are tapered
       to the layers' least width over 93% to 100% of their length, and the
       router's log says that the rule's spacing goes too, although the
       settings say that it is kept. ``make check-trunk`` reads only the
       rule's assignment in the placed stage.
     - moderate
     - Open. Try a rule of the layers' own width with double spacing, and
       fail the check on tapered trunk wire.
     - not covered. The figures are on the tapered wires.
   * - K7
     - FF is not balanced. At SS every group lies within -5.9 and +8.2 ps of
       the mean (557.0 ps), at FF the taps' groups +12.5 to +19.2 ps (mean
       305.0 ps), as they are clocked mostly through trunk wire and the others
       through cells. A late tap capturing from an early tree costs hold. The
       sign-off's worst hold, +6.5 ps at FF, runs from ``u_bc_east`` to
       ``u_bc_leaf5``.
     - moderate
     - Open. Balance at both corners, or raise the FF hold margin between
       trees.
     - the top's sign-off slack check (hold at FF)
   * - K8
     - The front tree hangs from the root node (x = 477.9 um), while the
       ingress spans x = 56 to 431 um. Its registers arrive from 534.1 to
       592.1 ps at SS, and its paths to other trees share only the root
       buffer (8.6 ps of reconvergence credit in our session). The figures'
       tightest hold between trees, 12.4 ps at SS and FF, is into the front.
     - moderate
     - Open. A dummy load on quarter node 1 would let the front hang from
       quarter node 0, which the settings turn down for slice pin skew.
     - ``make top-spine-clock`` (pairs), our session at SS
   * - K9
     - ``rst_q`` stands 265 um west of its root buffer, 24 um from quarter
       node 0, behind 11 delay cells and 3 tree buffers. It lies +8.2 ps from
       the mean at SS and -8.7 ps at FF.
     - minor
     - Open. Hang it from quarter node 0.
     - ``make top-spine-clock``
   * - K10
     - Scan chains cross trees 86 times, because the runs of each clock net
       follow location, not tree. The netlist has 78 scan hop and 831 hold buffers (58
       and 816 in release 3.0). The sign-off's worst hold at SS, +9.5 ps in
       both modes, is such a hop (``u_gram_reg6`` into ``u_inverse`` on SI).
     - moderate
     - Open. Chain each tree's flops in one run.
     - the top's sign-off slack check (mode ``shift``)
   * - K11
     - All 82 delay cells survive to the final netlist and are untouchable, but
       are placed, not fixed. The routed balance sized the last cells on an
       extraction in which 17 changed nets were open. Routed again, every
       group lies within -8.0 and +3.8 ps of the slices' late target at SS.
     - minor
     - None needed here. No check reads the chains.
     - our session at SS

The figures' hold lies about 9 ps above the sign-off's on the same pairs of
trees (18.7 against 9.5 ps at SS, 15.8 against 6.5 ps at FF). Not checked: TT,
paths between the top's trees and the slices (flat run), drc and lvs of the
routed trunk, and the power of the deeper trees.

Spare cells and the metal-only ECO
----------------------------------

Release 5.0 puts spare cells into both base layouts and makes the symmetric
saturation as a metal-only change of the slice. A stage after global
placement creates fixed clusters of 18 cells, 48 in the slice (a 4 x 4 grid
over the logic, 15 at each group of conversion input registers and one at
each group of conversion output registers) and 26 at the top (24 along the
spine, one beside the inversion engine and one beside the scheduler). The ECO
maps a 31-cell detect for each of I and Q onto the nearest free spares of the
rounding ECO's routed slice. We read the change's scripts, settings and
patches, and on its build the placed, final and ECO databases of both levels,
the ECO's record (``make metal-eco-record``), its equivalence proof (``make
metal-eco-equiv``), the layer comparison (``make metal-eco-layers-slice`` and
``make metal-eco-layers-top``), ``make check-spares`` and ``make
check-spares-top``, the logs of the top's clock balance and the sign-off run
of ``prc_slice`` on this build (SIGNOFF PASS). We also evaluated the mapped
detect from the final DEF and ran timing sessions of our own on copies of the
databases of this build and of release 4.0. M1 to M4 are the plan review's
findings, judged on the built change, and M5 to M10 the cases that we worked
through it. The reading was made on a build with 50 slice clusters, the
detect's last gate an OAI21 beside the output register, and the spine's
clusters placed regardless of the trunk. M5, M6 and M7 were mended after it,
each by a change whose commit names the finding's case, and the fix and
covered-by columns give the state of release 5.0; M8 stays open.

The cases that found no fault were the polarity of the QN nets, spare inputs
(none floats, and the ties hold 10 to 20 loads after the ECO), dont_touch
(cleared on the 60 taken cells only), the base layers (no cell added,
removed, moved or resized, and the GDS files differ on M2 to M6 and V1 to V5
only), antennas on the new nets (none after jumpers, the longest net
71.6 um), hold at FF on the new paths (+50.0 ps at least), the router's
neighbours (two nets moved), routing around the islands (the slice's global
route ends without overflow, although its first pass overflows 1,649 tracks
against 1,396 in release 4.0) and the top's clusters against its trunk rows
and pin boxes. Sign-off's frozen base layers compare each cell's master,
place and orientation, which is all that the layers below M1 hold, so they
see what the GDS comparison sees there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - q + u = -32768 leaves as 8000 and must give 8001. The new bit 0
       depends on all 16 rounded bits, which reach the conversion output
       registers with about 50 ps to spare at SS. With the detect on the
       output registers' D nets and 7 clusters per group there, the change's
       trial on this build missed setup by 237.3 ps at SS.
     - moderate
     - The detect reads the conversion input registers (P at most
       -2^26 + 2^10) in 16 NAND2, 9 NOR2, 3 AND2, an OR2, an OAI21 and an
       inverter for each component, and only its last NAND2 stands beside
       bit 0's register (M6). Our evaluation of the 60 mapped cells of the
       OAI21 form from the final DEF
       matches the specification on about 60,000 sums in each of I and Q:
       both tables, the seven worked cases, -2^26 + 2^10 and the sums on
       either side, zero, positive and random sums. A zero subcarrier clears
       the input register, so the detect stays low.
     - ``make metal-eco-equiv`` (equivalent), ``make metal-eco-record``
       (conversion paths' setup and hold before and after), ``make
       check-spares``, the frozen, slack and equiv checks of
       ``prc_slice_metal_eco`` in the release run. The trials are in the run
       record of the spare cells and the metal-only ECO.
   * - M2
     - A dont_touch spare flop stops the chain stitcher and the tree
       builder.
     - high
     - Built as planned. Gates and ties are dont_touch and the flops only
       fixed. In the final layouts all 50 slice and 26 top spare flops hang
       on ungated leaves and sit in chains with D on their low tie, and
       shift hold into them is +13.5 ps at FF at least (our session). They
       have no reset and hold 0 from the first clock edge in functional
       mode.
     - ``make check-spares`` and ``make check-spares-top`` in CI, each after
       its negative test (a moved and a missing spare), sign-off of
       ``prc_slice`` and ``prc_top`` in the release run (structure,
       equivalence, clocks).
   * - M3
     - Synthesis sweeps clusters written in the RTL, since their outputs are
       unread.
     - moderate
     - Built as planned. The flow creates 864 spare cells in the slice and
       468 at the top after global placement, and synthesis gives 24,871
       cells as in release 4.0.
     - ``make check-spares`` and ``make check-spares-top`` (cells by kind in
       each cluster), sign-off of ``prc_slice`` (size)
   * - M4
     - Bench, model and specification are not patched with the RTL, and a
       design that keeps 8000 at -32768 survives the bench.
     - moderate
     - Patches carry the RTL, model, vectors, benches and specification, and
       ``idle_latency`` drives the seven worked sums in I and in Q. The ECO
       patches' notes (section Metal-only ECO) now name the equivalence
       proof among the checks.
     - ``make metal-eco-unit-benches`` (BENCH PASS, 2,058 beats), ``make
       metal-eco-unit-negative`` (1,791 errors), the bench, gate-level and
       mutation checks of ``prc_slice_metal_eco`` in the release run.
   * - M5
     - The top's clock balance and spine clock figures take a register's
       tree from its unit. A spare flop has no unit, so the settings put all
       26 in the reset group, although they hang on the front, root and tap
       trees. The group's first-round mean went from 253.8 ps (``rst_q``
       alone in release 4.0) to 536.3 ps, its chain from 11 delay cells to
       3, and the routed balance reports it 2.0 ps from the slices.
       ``rst_q`` is clocked at 322.3 ps against 597.3 ps for all 7,959
       registers (late arrival at SS, our session) and at 151.0 ps at FF.
       Its path from ``rst_n`` keeps 130.7 ps of setup (308.6 ps in release
       4.0), and six hold buffers were added behind it. It takes a port, so
       sign-off holds it within 50.9 ps of the mean.
     - high
     - Mended. The balance and the spine clock figures class a spare flop
       with the local tree that clocks it, found by walking up its clock
       net to a local root. The reset group's first round then sees
       ``rst_q`` alone again and gets 9 delay cells.
     - the top's sign-off in the release run (clocks, port registers),
       ``make top-spine-clock`` on the release build
   * - M6
     - The specification has only the last OAI21 on the rounding path. The
       detect also loads the input registers' QN nets, which start every
       rounding path, and P[30]'s QN runs on to the OAI21 at the output
       register. In the ECO's reports ``conv_in_im[11]`` to
       ``conv_out_im[8]``, whose gates did not change, went from 51.5 to
       43.8 ps. In our session at SS bit 0 went from 92.5 to 51.1 ps in I and
       from 81.5 to 46.1 ps in Q, and ``conv_in_im[30]``'s QN net from 29.2
       to 93.3 um and 6.5 to 18.2 fF, with a slew of 284.8 ps against
       320 ps.
     - minor
     - Mended as proposed. An OR2 at the input registers merges P[30] with
       the detect and a NAND2 beside the register takes bit 0's last
       inverter, so one wire crosses and each input register's output gains
       one load. The specification says so.
     - ``make metal-eco-record`` (worst conversion path only), the sign-off
       slack and electrical checks of ``prc_slice_metal_eco`` in the release
       run. No run reports bit 0 alone.
   * - M7
     - The spine's 40 um pitch is a third of the slice pitch, so 8 of the
       24 spine clusters (``spare_spine_1``, 4, 7 and so on to 22) lie under
       the M5 riser of a trunk tap. A later change on them routes inside the
       band kept around the riser, where neighbouring signal wires load
       trunk nets (K5).
     - low
     - Mended. The spare stage keeps every cluster out of the band of
       columns kept around each riser, from the riser to its tap, so the
       eight clusters stand beside the band.
     - ``make check-spares-top`` holds every cluster out of the risers'
       bands, and failed on the layout read here with all eight named.
   * - M8
     - Each island stands at the mean of its register group, while the
       registers span about 20 um. The mapping took 7 cells from grid
       clusters 12, 22 and 23 and 3 of Q's from I's island. Left are 15 of
       30 NAND2, 22 NOR2 and 12 AND2 at I's input registers, 19, 23 and 12
       at Q's, one OAI21 at each group of output registers and no NAND2 in
       grid clusters 12 and 23. A second change of this size at the input
       registers no longer finds twice its cells.
     - minor
     - Open (listed only here). A later change is planned against the
       record's counts.
     - ``make metal-eco-record`` (spares left by cluster). No check holds
       what is left.
   * - M9
     - The spare flops are clocked in every cycle. The slice's sign-off
       gives 45.75 mW against 45.49 mW in release 4.0 (clock 1.68 to
       1.80 mW, sequential 3.57 to 3.66 mW, leakage 1.473 to 1.490 mW),
       about 2.1 mW for eight slices. Cell area went from 4,168.7 to
       4,256.8 um2 (80.2 um2 of spares), utilisation from 67.4% to 68.3%,
       and the tree from 176 to 201 cells. Hold buffers fell from 1,166 to
       1,144, six of them on scan hops at spare flops. The top holds 41.7 um2
       of spares and 1,294 hold buffers against 1,279.
     - minor
     - None needed. The slice stays below its 48.0 mW goal.
     - sign-off of ``prc_slice`` on this build (power, size). The top's
       power has not run on this layout.
   * - M10
     - Each tie cell holds a whole cluster's inputs, 20 on a TIEHIx1 and 14
       on a TIELOx1. The repair steps warn about all 100 slice ties and 52
       top ties and leave them, since their loads are dont_touch.
     - none
     - None needed.
     - sign-off of ``prc_slice``, electrical (worst capacitance 3.8 fF of
       23.04 fF, not on a tie), ``make check-spares`` (each input on its tie)

At the time of the reading the sign-off of ``prc_slice_metal_eco``,
``prc_top`` and ``prc_top_metal_eco``, flat timing and the own checks with
the spare flops had not run on the build; the release run covers them. The
figures of M8 to M10 are those of the build that was read, and the run
record of the change gives the release's.
