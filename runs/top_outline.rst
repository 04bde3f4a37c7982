Top on the shorter die
======================

Release 2.0's top is 960 x 131.76 um, 15.12 um lower than release 1.1's,
because the slices are shorter. The spine keeps its 29.7 um, the slices their
pitch of 120 um and their pins' horizontal positions. The top flow runs in
about two minutes on four threads (``make top``).

.. image:: top_final.png
   :width: 100%

The routed top of the release run. The spine's logic now spreads over its
height and from about x = 180 um to 800 um.

Global route
------------

Release 1.1's top ended its global route 6 tracks over the adjusted capacity,
and the route stage allowed up to 8. On the shorter die the same flow ended
21 tracks over, after the repair on global routes. The overflowing edges
were single tracks beside the M7 straps, at x = 570 to 641 um and y = 5 to
8.5 um. A density map of the placed spine (bins of 20 x 3 um) showed why:

- The boxes that hold each leaf broadcast stage and Gram register near its
  slice pins spanned y = 11.9 to 30.8 um, the upper two thirds of the spine,
  across nearly its whole length. The placer keeps every other cell out of a
  box, even an inclusive one, so the ingress, the scheduler and the inversion
  engine sat in the lower 11 um at 40 to 60% density, and their long
  horizontal buses crossed the straps there. The east end of the spine was
  empty.
- Hold repair kept slack in hand at ends that met its margin. On global
  routes it added 3,217 buffers for a handful of ends that missed, most of
  them in the crowded band.
- The strap vias down to the M2 rails take horizontal tracks in every gcell
  that a strap crosses, so these edges are the first to fill.

We tried the following, each judged at global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow after repair (tracks)
     - finding
   * - release 1.1's flow on the new die
     - 21
     - the band under the boxes
   * - placement density 0.55 to 0.40 alone
     - 20
     - the logic stays under the boxes
   * - a box for the inversion engine at the east end
     - 9 (14 at the first route with the changes below)
     - the broadcast stage at x = 720 um becomes the spot
   * - a skew limit of 30 ps for the tree
     - 17
     - more clock buffers, setup -50 ps at global route, few fewer hold
       buffers
   * - chains ordered by clock net
     - 14
     - hold buffers at the tree 1,754 to 654
   * - boxes 5.4 um tall, density 0.55 or 0.40
     - 10 or 4
     - the logic now rises through the spine
   * - and density 0.30
     - none, but 1,986 hold buffers on global routes for 2 ends that missed
     - taken
   * - and hold repair that pads only ends that miss
     - 0 at the first route, 1 after repair
     - taken
   * - and the same at the tree
     - none
     - taken

The flat run then found two port budgets broken (see Port budgets below), and
their fixes put the route back at 1 to 3 single tracks beside the straps. Two
more measures cleared them at their cause:

- The repaired design is routed again incrementally, so that only the nets
  that repair touched get new routes.
- For global placement, a partial blockage caps the cell density at 40% in a
  column 2 um wide under each M7 strap (159 columns, found from the grid).

Both routes then end without overflow, and the route stage stops on any
overflow again. The tightest area is (593.9, 12.5) to (596.2, 14.8) um, at
99% of what detailed routing can fill, and the detailed route left no marker.
The same flow with another placement seed also routed without overflow, so
the result is not one lucky draw. The margin is thin, though.

Cells by repair step
--------------------

The top placed 33,314 cells in release 1.1 against 21,186 from synthesis. The
tables count the cells after each stage by the step that added them, from the
stage DEFs (``make top-cell-growth``). Timing repair includes the logic that
it rebuilt, so synthesis's own count falls where that count grows.

.. include:: top_cells_1_1.rst

.. include:: top_cells_2_0.rst

- Hold, 4,510 to 430. In the first run on the new die, 318 of the 382 ends
  that missed hold at the tree were scan inputs of the top's own flops. The tree is about 600 ps deep at SS, and the 5% derates then
  cost a short path between two flops on different branches up to 100 ps of
  hold, which the common part of the clock path does not give back. The
  chains were ordered by place alone, so neighbours often hung under
  different clock gates. They are now ordered by clock net first, so that a
  neighbour shares its clock path down to the gate. The rest were slack kept
  in hand by the repair at the tree (702), on global routes (1,986) and at
  the routed ECO (1,413); every repair now pads only the ends that miss.
- Timing repair, 6,049 to 5,026. The placer's own repair passes left about
  5,000 buffers sized for a placement still in motion, of which the repair
  after legalization took out only part. The placer now leaves the netlist
  alone, and the repair after legalization buffers what the placed design
  needs.
- Clock tree, 916 to 1,709, and design repair, 583 to 1,190. The spine's
  logic now spreads over much more of the spine, so the tree and the slew
  repair have longer wires to drive. We did not break these groups down
  further.
- 35 buffers on long scan hops from leaf registers (see Port budgets).

Antenna ports
-------------

Release 1.1 had up to three buffers behind the port buffers of slices 0 and
1 (98.7 ps at SS on ``u_slice1/ant_data[34]``). They were not the answer to
early clocks. The slices' clock pins arrived within 16.4 ps of each other at
SS (403.0 to 419.4 ps, top timing on the final layout's parasitics), and on
that layout an antenna port of slice 1 without a buffer kept +42.1 ps of hold
at FF. All 20 came from the repair on global routes, which kept slack in
hand on estimated wires. So the tree has nothing to cure there.

In release 2.0 slices 0 and 1 have none. The slices' clock pins arrive within
10.8 ps of each other (338.2 to 349.0 ps at SS), and the least antenna hold
at FF is +33.4 ps (slice 1). Slices 2 and 3 carry 47 buffers on 34 antenna
paths, added by the repairs at the tree and on global routes, whose estimates
showed those ends missing hold against that stage's reference register. On
the extracted layout the other antenna ports of these slices keep about
30 ps without a buffer. We left them.

Port budgets
------------

The first flat run on a closed 2.0 top found two budgets broken.

- ``bc_valid`` into ``u_slice0`` took 225.5 ps against 215 ps. The leaf
  register's only output drives its slice pin and the next flop of its chain,
  and that flop stood 44 um away in the inverse box. The 5.4 um boxes were
  also only as wide as their cells, under the middle of the pins, so some
  registers sat 24 um from their own pin. The leaf boxes now span each
  leaf's whole reach again, and a buffer beside the register takes each scan
  hop longer than 10 um (35 of them).
- ``gram_valid`` of slices 0, 1 and 3 took up to 157.8 ps against 150 ps, at
  the enable of the Gram register's clock gate. Spread over the whole span of
  its pins, the Gram register got a clock buffer below its gate, so the gate
  took the clock about 50 ps before its registers. The Gram boxes are again
  only as wide as their cells.

Flat timing then counted every outside part within its budget (doc/budgets,
Budgets against the layouts).

The flat run also failed hold by 11.5 ps at SS on the coefficient stream's
input registers. Read flat, the top's constraints took their port reference
from the register nearest the mean of every register in the session, slices
included, about 20 ps earlier than the top's own sign-off. The flat run now
counts the top's port delays from the top's own register nearest the mean
of the top's registers, as the top's sign-off does at one corner.

Release 1.1 against 2.0
-----------------------

Figures of the closed top, before the ECO, from each release's ``make
signoff`` (release 1.1: commit 2e2a50e; release 2.0: commit 99db15d).
Summed drops add the slice's and the top's worst drop on each rail.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - die (um2)
     - 960 x 146.88 (141,005)
     - 960 x 131.76 (126,490)
   * - spine utilization placed, routed
     - 17.5%, 18.6%
     - 17.3%, 17.9%
   * - tightest area after repair, overflow
     - 98%, 6 tracks
     - 99%, none
   * - wire length (sign-off)
     - 506,940 um
     - 575,074 um
   * - cells routed (hold, clock, timing repair, design repair, port buffers)
     - 33,314 (4,510, 916, 6,049, 583, 701)
     - 29,693 (430, 1,709, 5,026, 1,190, 730)
   * - setup at SS; hold at SS, FF (top sign-off)
     - +53.2 ps; +34.3 ps, +14.5 ps
     - +66.7 ps; +20.1 ps, +5.3 ps
   * - flat setup at SS; hold at SS, FF
     - +39.6 ps; +20.5 ps, +8.6 ps
     - +35.5 ps; +19.6 ps, +5.3 ps
   * - drop VDD, VSS: top; summed with the slice
     - 1.18%, 1.13%; 1.78%, 1.78%
     - 1.25%, 1.39%; 1.79%, 1.91%
   * - power (``power_mw``, slices included)
     - 524.96 mW
     - 527.11 mW

The top's hold at FF fell to +5.3 ps, on the coefficient stream's input
registers, because hold repair now pads only the ends that miss its 5 ps
margin and the routed ECO only those below 10 ps in its own timing. The VSS
drop rose with one chip VSS strap fewer on the die.

Open
----

- The global route's tightest area is at 99% of what detailed routing can
  fill. A placement change of a few cells could bring back a single track of
  overflow beside a strap.
- The 47 antenna hold buffers of slices 2 and 3 answer estimated wires and
  were not traced further.
- The north 15.6 um of each slice is fed VSS only through the top's M7 straps
  from the chip's strap at y = 114 um. The top's drop analysis puts each
  slice's current on one node at its centre, so that strip is not analysed as
  it is fed. A hand estimate gives about 6.5 mV on M7 above the strap, against
  10.5 mV for the top's share. It is not a measurement.
