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
