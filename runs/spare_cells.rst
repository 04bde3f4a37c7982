Spare cells and the metal-only ECO for release 5.0
===================================================

Release 4.0's layouts held no spare cells, so no functional change could be
made once their base layers were made. Release 5.0 puts spare clusters into
both levels' base layouts and makes the symmetric saturation of the antenna
samples (specification, Symmetric saturation after the metal-only ECO) as a
metal-only change of the rounding ECO's slice. The release 4.0 figures come
from its release run (commit 6e390bc); the release 5.0 figures here come from
the flow's build of commit ed4fef8 and the sign-off runs on it. Release 5.0
was then laid out again with the SRS header change and the scan enable timed
in mode ``shift``, and its signed-off figures are in that run record (SRS
header handling and the scan enable in release 5.0).

Spare clusters
--------------

A stage after global placement (``flow/spares.tcl``, ``flow/top_spares.tcl``)
creates each cluster's 18 cells as fixed cells in two rows at a computed
point, ties every input, keeps gates and ties dont_touch and hangs the spare
flop on an ungated leaf of the balanced tree and on the scan enable, so that
the stitcher puts it in a chain. The flavour is RVT at both levels, the one
that each level's logic uses most.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - points
   * - slice
     - 48 (864 cells)
     - 4 x 4 grid over the logic under the macro row; 15 about the mean
       place of each group of 31 conversion input registers; one about each
       group of 16 conversion output registers
   * - top
     - 26 (468 cells)
     - every 40 um along the spine's middle row, clear of the trunk risers'
       bands; beside the mean place of the inversion engine's and the
       scheduler's registers

``make check-spares`` (103 rules) and ``make check-spares-top`` (30 rules)
pass on the placed designs and fail on a moved and on a missing spare.

The change's trial (M1)
-----------------------

The plan put the island at the conversion output registers and built the
detect on their D nets, bit 0 OR (bit 15 AND NOT bits 14 to 1), about 15
two-input cells four levels deep for each of I and Q. Before the island was
fixed, the change was mapped onto the island's spares of the rounding ECO's
routed slice and timed at SS:

.. list-table::
   :header-rows: 1

   * - trial
     - island
     - conversion paths' setup at SS
   * - detect on the rounded bits' D nets
     - 7 clusters at each group of output registers
     - 51.3 ps before, -237.3 ps after
   * - detect on the input registers, last gate pulled to its inputs
     - 15 at each group of input registers, 2 at each group of output
       registers
     - 51.3 ps before, +12.1 ps after
   * - the same, last gate beside its register
     - as above
     - 51.3 ps before, +43.8 ps after

The rounded bits reach the output registers with about 50 ps to spare, and
four more stages of xp5 gates took 270 ps. The detect therefore reads the
conversion input registers: a rounded result of -32768 or below is exactly P
at most -2^26 + 2^10, which is ready some 700 ps before the rounding. The
island moved to the input registers with 15 clusters for each group, which
hold twice the 15 NAND2 that the detect needs there. The review of the built
change (design review, Spare cells and the metal-only ECO, M6) then found
that P[30]'s wire ran to the last gate at the output registers, 93 um and
285 ps of slew; an OR2 at the input registers now merges it, and a NAND2
beside the register takes bit 0's last inverter, so one cluster at each group
of output registers is enough.

The metal-only ECO
------------------

``flow/metal_eco.tcl`` starts from the rounding ECO's final slice, maps 31
gates for each of I and Q onto the nearest free spares, takes their inputs off
the ties, clears dont_touch on those cells only, and routes the touched nets
(incremental global route, detailed route, antenna jumpers). It stops on any
cell that differs from its start. ``make metal-eco-record`` reads the DEF
before and after:

.. code-block:: text

   cells added 0, removed 0, moved 0, resized 0
   conversion paths, setup at SS: 42.3 ps before, 37.5 ps after
   conversion paths, hold at FF: 49.1 ps before, 52.3 ps after
   spares taken: 62 (6 AND2x2, 2 INVx1, 32 NAND2xp5, 18 NOR2xp33, 2 OAI21xp5, 2 OR2x2)
   spare gates left: 658 in 48 clusters (grid 231, re_in 198, im_in 201, re_out 14, im_out 14)
   nets new 62, gone 0, rerouted 110 (touched by the change 106, neighbours moved by the router 4)

Nine of the 62 cells came from grid clusters 12, 22 and 23, which lie nearer
the detect's inputs than the far end of the island. The router moved four
neighbouring nets, among them a tie net of the output cluster. The GDS before
and after differ on M2 to M6 and V1 to V5 only, at both levels (``make
metal-eco-layers-slice``, ``make metal-eco-layers-top``); M1, the vias below
it and every base layer are unchanged. ``make metal-eco-equiv`` proves the
final netlist equal to the synthesized patched RTL.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - slice
     - release 4.0
     - release 5.0
   * - placed cells (sign-off)
     - 27,448
     - 28,507
   * - cell area
     - 4,168.7 um2
     - 4,274.0 um2
   * - utilization
     - 67.4%
     - 68.4%
   * - leakage at SS
     - 1.473 mW
     - 1.466 mW
   * - clock power at SS
     - 1.681 mW
     - 2.110 mW
   * - power at SS
     - 45.49 mW
     - 45.95 mW
   * - setup, hold at SS, hold at FF
     - +33.6, +25.8, +5.4 ps
     - +37.0, +21.8, +9.9 ps
   * - clock latency at SS
     - 214.0 ps
     - 238.9 ps
   * - static drop VDD, VSS
     - 0.35%, 0.66%
     - 0.54%, 0.45%
   * - hold buffers
     - 1,166
     - 1,253
   * - global route
     - no overflow, tightest area 85%
     - one track over the adjusted capacity on one edge, on a kept-back
       track; tightest area 90%

The slice's figures come from its whole sign-off run with ``--record`` on the
flow's build of commit ed4fef8 (SIGNOFF PASS). The spare flops are clocked in
every cycle, which with the tree's larger fan-out adds 0.43 mW of clock power
in each slice and 25 ps of insertion delay. The slice's global route after
repair ended one track over on one gcell edge within the share that the
layer adjustment keeps back, and the route stage now lets such a case
through, as the top's does; the detailed route is clean.

The first whole sign-off of the slice with its spares failed the drop limit
on VSS, 1.02% at a clock buffer. Three grid V1 arrays in a row had been taken
out beside flops' own V1 cuts, which left 8 um of rail without a via under
four clock buffers. The route stage now moves such a cell up to four sites
along its row, before fill, and takes an array out only where no free site
clears it: 435 cells moved, 148 arrays taken out against 569, and the drop
fell to 0.54% on VDD and 0.45% on VSS.

.. list-table::
   :header-rows: 1

   * - top (its own cells)
     - release 4.0
     - release 5.0
   * - placed cells (sign-off)
     - 29,937
     - 30,525
   * - cell area
     - 5,254.8 um2
     - 5,306.2 um2
   * - utilization
     - 75.79%
     - 75.83%
   * - leakage at SS
     - 0.381 mW
     - 0.401 mW
   * - clock power at SS
     - 3.754 mW
     - 3.735 mW
   * - power at SS, with the slices
     - 370.79 mW
     - 374.48 mW
   * - setup, hold at SS, hold at FF
     - +32.4, +27.5, +10.6 ps
     - +37.8, +15.8, +10.1 ps
   * - mean clock arrival at the port registers, SS
     - 565.2 ps
     - 601.1 ps
   * - hold buffers
     - 1,279
     - 975
   * - global route
     - no overflow, tightest area 103%
     - no overflow, tightest area 98%

The top's figures come from its whole sign-off run with ``--record`` on the
same build (SIGNOFF PASS). Its 468 spare cells take 51 um2 and 0.02 mW of
leakage; the top's own clock power fell a little with the hold ECO's smaller
margin (run record of the hold correlation on the clock trunk). The
registers' mean arrival moved 35.9 ps later: the slice's insertion delay grew
by 24.9 ps with its spare flops, and the balance aims the top's trees at the
slices' registers. The chip's clock target moves with it (integration notes,
Clock arrival at the ports), to be read from the release run's flat timing.

Checks on the flow's build
--------------------------

On the same build the 13 own checks passed before and after each ECO
(``make checks``, ``make checks-eco``, ``make checks-metal-eco``; for the two
ECO tops after a sign-off run of their power, drop and slack, since the
figure runs leave the drop out), and flat timing kept all 4,160 slice pins
within their budgets before and after each ECO: setup +31.7 ps and hold
+16.0 ps at SS, hold +9.9 ps at FF, port skew 14.9 ps at SS and 15.2 ps at
FF in all three states. The top's registers are reached at 601.1 ps at SS
and 326.5 ps at FF in the flat run (release 4.0: 565.2 and 310.7 ps).
CI passed 15 of 15 steps on commit 8b1c3d0. A fresh clone of commit
41c07a6 with an empty build folder ran every build step of ``make signoff``
short of the sign-off runs (598 s), and its final DEFs of the slice, the
rounding ECO, the metal-only ECO and the top equal this build's.

These layouts were replaced before release. On release 5.0's layouts the
metal-only ECO took the same 62 spares, left the same 658, added, removed,
moved and resized no cell, and rerouted 110 nets (4 of them neighbours). The
conversion paths had 50.4 ps of setup at SS before it and 42.5 ps after
(``make metal-eco-record`` in the fresh clone of commit 1a46a7a).

