Power recovery for release 3.0
==============================

Release 2.1 drew 62.71 mW a slice and 508.66 mW for the die at SS on the
workload run (runs/power.rst). The nine memories took 51.99 mW of the slice:
24.99 mW from the kit's Liberty and the specification's 3 mW for each. The
memory's Liberty has one dynamic term, 1.345 pJ on every edge of ``clk`` with
no condition on ``ce_in``, so every macro drew 2.645 mW whether it was
accessed or not (23.8 mW of the 24.99 mW). In the workload run each weight
buffer is enabled in 41.4% of the cycles and the channel buffer in 4.8%. The
slice's chains were ordered by placement alone, so 2,902 of its 4,183 scan
hops joined registers behind different clock gates, and 1,330 of its 2,604
hold buffers padded them.

Release 3.0 gates each memory wrapper's clock with the buffer's ``ce`` and
orders the slice's chains by clock net. The goals are 48.0 mW for the slice
and 391.0 mW for the die, at SS, before and after the rounding ECO.

Unless a row names another run, the 3.0 figures come from the sign-off runs
of commit b3addb8 with ``--record`` (slice: SIGNOFF PASS, 28 checks; top:
SIGNOFF PASS, 29 checks) and the 2.1 figures from the release run of commit 85ee42b. The
release run of 3.0 (release notes, Release 3.0) gives the same figures.

Memory clock gating
-------------------

``prc_sram_256x96`` now drives its three macros' clock through
``prc_clock_gate``, enabled by ``ce`` and opened by ``scan_en``. ``ce_in``
stays connected, so the kit's macro sees the same enable as before. The
wrapper's unit bench (``make unit-benches``) shows that the read data holds
with the gate closed and that consecutive writes and reads give what ungated
macros give (verification plan, Release 3.0 power recovery).

The flow keeps the macros' early clock. The tree builder would hang the
gates on its leaves, with the registers, so ``flow/cts.tcl`` moves each gate
beside its macros and takes it off the clock while the tree is built. Each
gate then taps the root buffer's net, one level above the branch that
clocked the memories in release 2.1, and each macro has a BUFx12f (SLVT) of
its own below its gate. The gates are ICGx5 (SLVT). Weight buffer 1's last
macro has its clock pin at the far end of the row island, 65 um of wire from
its gate, and that gate is an ICGx8DC. A first trial with ICGx4 (RVT) gates
and RVT buffers clocked the macros 10 to 65 ps later than release 2.1 at the
tree's stage. Trials with ICGx5 and ICGx8DC on every gate left weight buffer
1's last macro 2.7 ps late at FF, or moved the registers 9 ps later.

Clock arrival in ps after ``clk``, late rise, on the final layout with its
extracted parasitics (``make slice-memory-clock``):

.. list-table::
   :header-rows: 1

   * - pin
     - 2.1 SS
     - 3.0 SS
     - 2.1 FF
     - 3.0 FF
   * - channel buffer macros 0, 1, 2
     - 183.9, 184.1, 182.7
     - 152.7, 152.6, 152.9
     - 111.9, 111.7, 110.4
     - 97.3, 97.1, 97.6
   * - weight buffer 0 macros 0, 1, 2
     - 182.3, 183.4, 183.4
     - 151.7, 150.1, 150.6
     - 110.0, 110.9, 111.0
     - 96.4, 94.6, 95.2
   * - weight buffer 1 macros 0, 1, 2
     - 174.6, 175.1, 151.4
     - 138.0, 138.0, 134.4
     - 100.5, 100.9, 84.4
     - 86.8, 86.8, 81.8
   * - registers, least / mean / most
     - 212.8 / 231.5 / 265.6
     - 212.7 / 237.5 / 252.5
     - 113.6 / 124.9 / 145.8
     - 117.4 / 127.3 / 137.8

Every macro is clocked earlier than in release 2.1, at both corners. The
memory inputs need 110 hold buffers on 111 pins, against 375 on 239 pins.

The slice's tree skew limit went from 30 to 55 ps. The builder keeps about
45 ps back for what legalizing and routing add (CTS-0911 in the tree's log),
so at 30 ps it padded whole branches to balance them: with the chains by clock
net the tree became two levels deeper, and the registers' mean arrival rose
to 255.6 ps at SS. At 55 ps, the limit its log names, the tree has 176
buffers with a skew of 29.1 ps by its own estimate, and the registers' mean
is 6 ps later than in release 2.1.

The gates' enables are timed against the gates' own clock. The slice's
sign-off timing passes at SS and FF in both modes (setup +33.6 ps, hold
+5.4 ps).

Slice scan chains by clock net
------------------------------

``flow/scan_chains.py`` now puts the flops of each clock net in a run of
their own, runs from west to east, and cuts them into four chains of equal
length (1,046, 1,046, 1,046 and 1,045 flops). Within each chain the runs go
up its western half and down its eastern half, so that the chain starts and
ends near its ports on the south edge. Each ``scan_out`` pin gets a BUFx4 at
the pin: without it the last flop of chain 3 (an output stage register in the
far corner, whose output also feeds logic) drove the pin through 100 um of
wire, and flat timing put the outside part of ``scan_out[3]`` 3.7 and 10.7 ps
over the slice's budget on two slices. The scan shift check runs through all
four chains of every slice (own checks).

.. list-table::
   :header-rows: 1

   * - scan hop
     - 2.1 hops
     - 2.1 with a hold buffer
     - 3.0 hops
     - 3.0 with a hold buffer
   * - behind the same clock gate
     - 1,277
     - 46
     - 3,951
     - 51
   * - behind another clock gate
     - 2,902
     - 990
     - 228
     - 33
   * - from a port or macro
     - 4
     - 4
     - 4
     - 4

Hold buffers by the pin that they pad
-------------------------------------

From ``make slice-power-breakdown`` on each run, at SS. Each hold buffer
counts for the pins that its output reaches through logic.

.. list-table::
   :header-rows: 1

   * - pin padded
     - 2.1 buffers
     - 2.1 pins
     - 3.0 buffers
     - 3.0 pins
   * - scan input, from a register behind another clock gate
     - 1,330
     - 988
     - 42
     - 33
   * - register data, from an input port
     - 555
     - 196
     - 578
     - 189
   * - memory input
     - 375
     - 239
     - 110
     - 111
   * - output port
     - 172
     - 89
     - 182
     - 91
   * - register data, from a register or memory
     - 91
     - 85
     - 175
     - 158
   * - scan input, from a register behind the same clock gate
     - 43
     - 43
     - 53
     - 51
   * - scan input, from a scan port
     - 27
     - 4
     - 24
     - 4
   * - pins of several kinds
     - 11
     - 16
     - 2
     - 4
   * - total
     - 2,604
     -
     - 1,166
     -

With the chains by clock net the scan inputs that miss hold are mostly the
228 run ends: 33 of them carry a hold buffer, against 51 of the 3,951 hops
behind one gate. The slice's hold repair still pads every endpoint under its
11 ps margin at the tree and after global route. A trial build of the released slice with
the top's mode, which pads only the ends that miss the margin
(``-hold_missed_only``, at the tree, in shift mode and after global route),
left 781 hold buffers instead of 1,166, with hold at +4.2 ps and setup at
+27.0 ps by the flow's own timer on the final layout. The sign-off reads hold
on the port paths about 6 ps worse than the flow, so that slice would need a
sign-off run of its own. It was not signed off and is not released.

The routed utilization fell from 68.7% to 67.4% (design area 7,361 um2 in the
core of 10,914 um2), inside the target's 65% +/- 4 with 1.6 points to spare.

Power
-----

.. list-table::
   :header-rows: 1

   * - part, SS, mW
     - slice 2.1
     - slice 3.0
     - top 2.1
     - top 3.0
   * - total (``power_mw``)
     - 62.71
     - 45.49
     - 508.66
     - 370.50
   * - internal
     - 29.95
     - 12.89
     - 3.49
     - 3.19
   * - switching
     - 4.30
     - 4.13
     - 3.13
     - 2.95
   * - leakage
     - 1.46
     - 1.47
     - 0.34
     - 0.41
   * - clock
     - 1.79
     - 1.68
     - 3.93
     - 3.38
   * - macro (memories, or the slices at the top)
     - 51.99
     - 35.16
     - 501.69
     - 363.95
   * - drop VDD, VSS
     - 0.515%, 0.499%
     - 0.346%, 0.663%
     - 1.21%, 0.96%
     - 0.88%, 0.69%

The memories' Liberty power fell from 24.99 to 8.16 mW a slice (internal
6.95 mW, leakage 1.16 mW), in line with the estimate of 6.95 mW of gated clock
pin power (6 x 2.645 x 0.414 + 3 x 2.645 x 0.048). The standard cells draw
10.34 mW (10.72 mW in 2.1). The slice is 2.5 mW under its goal and the die
20.5 mW under its goal, with 6.55 mW in the spine's own cells (6.97 mW in 2.1).

The static drop keeps 3 mW on each of the nine memories, because a precode
read, a weight write into the idle buffer and a coefficient write can fall in
one cycle (specification, Power). The slice's worst VSS point moved from the
channel buffer's macro (3.14 mV) to a MAC unit's clock gate at (85.3,
17.3 um) with 4.18 mV, 0.66% against the slice's 1.0% share.

The saving rests on the kit's memory model, which charges a full access on
every clock edge, enabled or not. A compiled memory that stops its own clock
when it is not selected would draw little on idle edges, and the gates would
save less with it.

Top clock tree
--------------

The spine's tree is not changed in this release. Its buffers are traced by
what lies below them (``make top-clock-trace``, power at SS from each run's
instance power):

.. list-table::
   :header-rows: 1

   * - class
     - serves
     - 2.1 cells
     - 2.1 mW
     - 3.0 cells
     - 3.0 mW
   * - trunk
     - slice clock pins and spine registers below
     - 38
     - 0.255
     - 29
     - 0.232
   * - slice branch
     - slice clock pins alone
     - 14
     - 0.054
     - 9
     - 0.040
   * - delay
     - one tree cell and nothing else, spine registers below
     - 155
     - 0.327
     - 98
     - 0.168
   * - spine branch
     - several tree cells, spine registers below
     - 174
     - 0.620
     - 110
     - 0.259
   * - leaf
     - register and clock gate clock pins
     - 1,193
     - 2.199
     - 1,329
     - 2.268
   * - total
     -
     - 1,574
     - 3.455
     - 1,575
     - 2.968

Each slice's clock pin lies 12 tree cells from the port in 2.1 and 9 in
3.0, the top's registers 17 to 20 and 14 to 15. The top is
placed and routed again on the slices' new views, and its tree, built by the
same script, is another tree: it reaches the top's registers 85.0 ps earlier
at SS (536.9 against 621.9 ps, flat) and 45.6 ps earlier at FF (298.0 against
343.6 ps), with fewer delay cells. The top's timing closes on it (setup
+27.4 ps, hold +21.2 ps at SS and +8.6 ps at FF in its sign-off, flat timing
with every slice pin within its budget), and the new arrivals are in the
integration notes. The plan had left the tree unchanged (design review, Q1).

Not checked
-----------

- Glitch power is not counted, since the workload runs without cell delays.
- The memories' figures rest on the kit's typical Liberty and the
  specification's 3 mW, at every corner.
- The gates' saving with a real compiled memory was not estimated.
- The clock arrival at the macros is the flow's own timer on the final
  layout, not the sign-off's.
