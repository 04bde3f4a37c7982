Slice outline at 65%
====================

Release 2.0 takes the slice from 114.0 x 112.86 um to 114.0 x 97.74 um. The
outline's utilization target rose from 0.56 to 0.65, and the outline rule kept
the width that the macro row and its 14 um row island need. The whole cut came
out of the logic region under the macro row, which is now 53.6 um tall instead
of 68.7 um. The RTL, the pins' horizontal positions, edges and layers, and the
macro row are those of release 1.1. The flow runs in about a minute on eight
threads (``make slice-final``).

.. image:: slice_final.png
   :width: 70%

The routed slice, drawn from a build whose final DEF is byte-identical to the
release run's. The band under the macro row holds about
the same density as the rest of the region, and the row island at the east
end holds the output stage.

Port budgets
------------

The mode files now carry the one set of port budgets that the slice is laid
out and signed off against (port budgets, Derivation). The Gram maximum fell
from 420 to 150 ps and the antenna maximum rose from 575 to 680 ps. Synthesis
reads the functional constraints, so the netlist changed with them: 25,056
cells against 24,520.

Global route
------------

With the new netlist the first route ended 4 tracks over the adjusted
capacity, on M2 and M4, at x = 51 to 56 um and y = 43 to 49 um. That is 6 to
12 um under the macro row, below the pin channel of the second weight buffer's
banks 1 and 2. The overflowing nets were the channel buffer's read registers
to the MAC operand logic, the forming registers and the control's sample
registers: horizontal traffic from the west end to the MAC units further east
and to the row island, which has to pass under the macro row because the
macros block M1 to M4 above it.

We tried each of the following at global route, from the same netlist:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow (tracks)
     - finding
   * - as released (density 0.70)
     - 4
     - the spot under the second weight buffer
   * - a region holding the MAC units' registers under the weight buffers
     - 46,142
     - the placer keeps every other cell out of a region, and the MAC logic
       outside it was pulled apart
   * - another placement seed
     - 1
     - the same area, so the spot is not a chance of the draw
   * - one outline step taller (core 98.82 um, the fallback)
     - 1
     - the same area again, so the height alone does not cure it
   * - density caps of 40% in 8 um under each pin channel's mouth
     - 2
     - the channels' own nets are not the cause
   * - a density cap of 55% in the 12 um under the whole macro row
     - 0
     - taken

The band under the row carries the horizontal traffic, and the cells' own pins
took the M2 and M4 tracks that it needed. The flow now caps the cell density
in that band at 55% during global placement (``band_density`` and
``band_height`` in the slice's settings). The cap is a partial placement
blockage found from the macros' positions, and it is taken off again before
legalization, because the legalizer would treat it as hard over the taps.

Both routes then ended without overflow. The tightest area after repair is
(87.8, 80.9) to (90.1, 83.2) um, over the macro row at 90% of what detailed
routing can fill, and the detailed route left no marker and no antenna fault.

Placement by data flow
----------------------

The placer sets the units out by their connections. The registers' centres
after the final stage are below (um from the slice's south-west corner).

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - centre x
     - centre y
   * - MAC unit 0
     - 559
     - 26.9
     - 25.3
   * - MAC unit 1
     - 559
     - 86.3
     - 16.2
   * - MAC unit 2
     - 559
     - 52.4
     - 17.0
   * - MAC unit 3
     - 559
     - 102.9
     - 54.5
   * - channel buffer reads
     - 96
     - 38.2
     - 41.0
   * - weight buffer 0 and 1 reads
     - 192
     - 47.5 and 52.0
     - 50.6 and 48.1
   * - forming
     - 824
     - 57.2
     - 32.8
   * - control
     - 363
     - 39.1
     - 36.3
   * - Gram output
     - 195
     - 99.4
     - 23.9
   * - output stage
     - 201
     - 97.3
     - 70.3

The weight buffers span x = 33.8 to 96.2 um. Two MAC units sit under them,
one at the west end near the channel buffer and one in the row island. The
output stage sits in the row island, next to the antenna pins, and not under
the middle of the row. A plan that holds units in regions did not route
(table above), so the placement is left to the placer.

Release 1.1 against 2.0
-----------------------

Figures of the closed slice, before the ECO. Sign-off figures come from the
whole sign-off runs of each release's ``make signoff`` (release 1.1: commit
2e2a50e; release 2.0: commit 99db15d).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - die (um2)
     - 114.0 x 112.86 (12,866)
     - 114.0 x 97.74 (11,142)
   * - utilization placed, routed
     - 56.8%, 58.6%
     - 66.2%, 68.7%
   * - tightest area after repair, overflow
     - 79%, none
     - 90%, none
   * - wire length (sign-off)
     - 160,893 um
     - 169,230 um
   * - cells after synthesis, routed
     - 24,520, 27,604
     - 25,056, 29,007
   * - buffers routed (of which hold)
     - 2,733 (1,924)
     - 3,510 (2,604)
   * - setup at SS, between registers and at the antenna outputs
     - +39.6 ps, +30.5 ps (680 ps budget)
     - +35.4 ps, +100.4 ps
   * - hold at SS, FF
     - +20.5 ps, +3.5 ps
     - +19.5 ps, +9.6 ps
   * - drop VDD, VSS
     - 0.605%, 0.651%
     - 0.535%, 0.516%
   * - power (``power_mw``)
     - 64.65 mW
     - 64.92 mW

The drop fell although the slice is denser. The feed points are the 160 VDD
and 144 VSS landing points of the top's M7 straps on the shorter slice. We did
not trace which part of the grid gained.

Open
----

- The routed utilization, 68.7% (68.8% after the ECO), lies 0.2 to 0.3
  points inside the upper edge of the target's tolerance (65% +/- 4).
  Synthesis grew with the new budgets and routing added 2.5 points.
- Hold repair adds 2,604 buffers. A trial that pads only the ends that miss
  the margin, as the top now does, left 2,088 with hold at +6.1 ps and setup
  at +22.9 ps in the flow's own timing. It was not taken, because the closed
  slice keeps more margin.
- The region trial held registers alone. A region with each unit's logic
  cones, as the top's boxes take, was not tried.
