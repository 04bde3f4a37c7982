SRS header handling and the scan enable in release 5.0
======================================================

Release 5.0 mends the top's handling of SRS headers against the
specification's rules 1 to 5 (Weight sets and the slot sequence) and its pulse
rule (Malformed and dropped packets), and times ``scan_en`` in mode
``shift`` at both levels. Both levels were laid out again and every
configuration was signed off on the result.

SRS headers
-----------

An SRS header used to wait, undecided and with ``coef_ready`` low, while beats
of the last accepted packet's group were still in the west queue, the holding
stage or the pending enqueue. The wait kept that packet from queueing the
group again, but it looked at one group only and it delayed rule 2:

- A packet of another group in between hid an earlier packet of the header's
  group, whose completion flag then queued the group after the new header
  had taken it out of the queue. A superseded packet formed its group, and a
  slot start swapped where it had to stale.
- Rule 2 acted late, and against set changes that came after the header: a
  dropped header pulsed 17 to 20 cycles after it was accepted, a CONFIG that
  should have cancelled an accepted packet made it dropped or formed the new
  configuration's group with it, and with symbols running the hold lasted
  until a later CONFIG.
- A slot start one cycle after an SRS header both swapped and accepted the
  packet, because the acceptance cleared the group's formed flag only at the
  end of the swap's decode cycle.
- A waiting SRS header with ``last`` pulsed only when it was decided.

The header now waits only for a layer header's decode. Its registered
acceptance clears the completion flag of every queue entry of its group,
masks it in the item register, stops an item of the group that leaves in that
cycle and drops a pending enqueue of the group. It also masks the group in the
swap's formed test for the cycle before the flag clears. A header with
``last`` pulses in its first holding cycle and not again.

Each case was added to the testbench and failed on the RTL before the change
(the testbench's own messages):

.. list-table::
   :header-rows: 1

   * - case
     - where
     - before the change
   * - superseded packet forms its group (c, c+4, c+7, c+8, c+12)
     - ``truncated_srs``
     - antenna mismatch at exp.hex record 3459 (a swap with no ``sts_stale``)
   * - accepted re-send, CONFIG for the next slot 13 cycles later
     - ``slot_rules``
     - ``sts_error`` high in 1 cycle, expected 0
   * - the same with a CONFIG for the same slot
     - ``slot_rules``
     - antenna mismatch at exp.hex record 771 (a swap with no ``sts_stale``)
   * - third packet held while symbols run, malformed CONFIG 4 cycles later
     - ``slot_rules``
     - antenna mismatch at exp.hex record 11154
   * - slot start one cycle after an SRS header
     - ``slot_rules``
     - antenna mismatch at exp.hex record 771
   * - dropped header right after a completed packet, four spacings
     - unit bench ``prc_srs_pulse_tb``
     - pulses 17, 19, 18 and 17 cycles after the header
   * - waiting header with ``last``, CONFIG 60 cycles later
     - unit bench ``prc_srs_pulse_tb``
     - no pulse within 16 cycles, the next 69 cycles after the header

The three ``slot_rules`` cases after the first stop the run on the old RTL at
the first of them, so each was also run alone on a short base. All passed
after the change, with every other run. The runs grew by 10,344 cycles
(``slot_rules``) and 5,120 cycles (``truncated_srs``), and the unit bench runs
4,271 cycles. The report's case 2d held the third header 31 cycles before the
CONFIG; the hold on the old RTL lasted 11 to 26 cycles in these runs, so the
test puts the CONFIG 4 cycles after the header. A re-send whose third packet
is complete was not run.

The first top layout of the change missed setup at SS by 50.8 ps on the path
from ``coef_valid`` to ``coef_ready`` (and 1.1 ps to ``cmode``), through five
levels of mode decode. ``coef_ready``'s next value is now decoded from the
present mode, the same function, so that ``coef_valid`` passes only the
acceptance gates. The flow's final top then had +42.8 ps.

Scan enable
-----------

Both shift constraint files held ``scan_en`` at 1, so no mode timed the
enable. It is now an input of mode ``shift``. The slice's shift hold repair
then found 40 scan enable ends short, up to 51.4 ps at FF
(``gen_cmac[2].u_cmac.lower_ir[24]``), and placed 25 buffers. The top's found
one end 7.4 ps short at SS (``u_bc_leaf4.out_inv_first``) and placed 208
buffers, padding every end below its margin.

The first flat run put every slice's ``scan_en`` pin outside the scan inputs'
budget of 4130 ps, from 4273.1 ps at ``u_slice4`` beside the top's pin to
4755.0 ps at ``u_slice0``, because the enable crosses half the die. The pin
now has a budget of its own, 4800 ps (port budgets, Derivation).

Results
-------

Both levels were built again from the committed flow, and a fresh clone
rebuilt every final layout equal by hash. The slice's RTL did not change, so
its layout moved only by the scan enable's hold buffers. The figures below
compare release 5.0's sign-off runs (runs/signoff.csv) with the whole runs on
the flow's build of commit ed4fef8, the last layout before these changes.

.. list-table::
   :header-rows: 1

   * - figure
     - ed4fef8
     - release 5.0
   * - slice setup, hold at SS and FF
     - +37.0, +21.8, +9.9 ps
     - +35.2, +23.4, +10.0 ps
   * - slice cell area, power at SS
     - 4,274 um2, 45.95 mW
     - 4,283 um2, 45.94 mW
   * - slice setup in mode ``shift`` at SS
     - (``scan_en`` not timed)
     - +3.66 ns, from ``scan_en``
   * - top cells after synthesis, placed cells, flops
     - 21,223, 30,525, 7,959
     - 21,372, 29,841, 7,960
   * - top setup, hold at SS and FF
     - +37.8, +15.8, +10.1 ps
     - +42.9, +17.3, +8.6 ps
   * - top cell area, power at SS
     - 5,306 um2, 374.48 mW
     - 5,270 um2, 374.35 mW
   * - top setup in mode ``shift`` at SS
     - (``scan_en`` not timed)
     - +4.90 ns, from ``scan_en``
   * - flat setup, hold at SS and FF
     - +31.7, +16.0, +9.9 ps
     - +35.1, +15.8, +8.9 ps

The top's worst hold end at SS is now the path from ``coef_valid`` to
``u_ingress.cin_beat`` (+17.3 ps). Not run: a capture cycle in simulation
(``scan_en`` stays at 0 in every bench run), and flat timing at TT.
