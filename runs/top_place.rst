Top placement
=============

This run takes ``prc_top`` from its RTL through synthesis with the eight slices
as black boxes, the floorplan, pins and power grid, and placement with repair,
with placed timing at SS. It is made by ``make top-place`` and
``make top-picture`` and takes about half a minute on four threads. The slice
is still a stand-in view, because the slice flow has not written its own views
yet. The flow takes those as soon as they exist.

.. image:: top_placed.png
   :width: 100%

Inputs
------

===============  ==========================================================
Input            Source
===============  ==========================================================
RTL              the top's own units of the design description, as committed
Constraints      the functional mode of the top
Slice outline    stand-in made from the slice's power grid DEF: outline,
                 signal pins, M6 supply straps, M1 to M6 blocked
Slice timing     stand-in made from the slice's port budgets
Cell libraries   SS, with RVT, LVT and SLVT cells
===============  ==========================================================

The stand-in timing view registers every slice port. An input must arrive by
the period less its budget, and may change from its early budget on. An output
leaves at the period less its budget. The top's constraints derate every cell
delay by 5%, so the output arcs are written 5% short and land exactly on the
budget. The stand-in has no clock latency inside the slice.

Synthesis keeps the slices as black boxes bound to that view. It gives 20,903
cells with 7,413 registers.

Floorplan
---------

The die is sized from the slice outline. The slice is 114.0 x 112.86 um, so with
the least channel of 6 um the pitch rounds up to 120 um, ten M7 strap steps.
Every slice then sees the M7 straps at the same place.

=====================  ===============================================
Item                   Value
=====================  ===============================================
Die                    960.000 x 146.880 um
Slice pitch, channel   120 um, 6.0 um
Slice n                x 2.976 + 120 n um, y 31.860 um, all R0
Spine                  110 rows, y 1.080 to 30.780 um (29.7 um)
Gap to the slices      4 rows (1.08 um)
North band             4 rows, y 145.260 to 146.340 um
M7 straps              0.544 um, 12 um pitch for each net, VDD and VSS
                       6 um apart, VDD centres at x 5.976 + 12 k um
=====================  ===============================================

* Slice 0 starts on the M5 track grid, and 120 um is a whole number of M5
  tracks, so every slice pin lines up with a top track.
* In slice coordinates the VDD straps stand at x = 3 + 12 k um and the VSS
  straps at x = 9 + 12 k um. These are the landing points on the slice's M6
  straps.
* The channels get no rows, so no cell stands between the slices.
* Sign-off wants a buffer at every port that switches. The antenna ports are
  driven by slice pins 113 um north of the spine, so their 528 buffers stand
  in a band of rows above the slices. The band is kept for them alone.

The power grid has M1 and M2 rails in the spine and the north band, stacks
from M2 to M7 where the straps cross the rails, and via arrays between the M7
straps and the slices' M6 straps (2,808 of them). The arrays use a cut pitch of
78 nm, because the default arrays put the V6 cuts too close. The straps run
over the whole die. The chip grid's M8 crossings are not part of this run.

======================================  ========  =========  ==========================
Pins                                    Edge      Layer      Place
======================================  ========  =========  ==========================
``antN_*``                              north     M5         above slice N's ``ant_*``
``scan_in[4n+i]``, ``scan_out[4n+i]``   south     M5         below slice n's scan pins
``scan_in[32+k]``, ``scan_out[32+k]``   south     M5         under quarter k of the spine
``clk``, ``scan_en``                    south     M5         middle of the die
``lyr_*``, ``coef_*``, ``sts_*``,       west      M4, M6     along the spine
``rst_n``
======================================  ========  =========  ==========================

The floorplan script stops if an antenna pin stands off its slice pin or a port
has no pin.

Spine height
------------

The plan gave the spine about 20 um. At that height the placed design could not
be routed. The buses that cross the west half of the spine are the ingress to
the scheduler, the broadcast bus from the root to the west quarter point and on
to four leaves, two levels of the Gram reduction, and the 480-bit inverse that
the engine in the middle hands to the scheduler, which the placer puts at
about x = 250 um. We raised the spine in steps and judged each step by the
router's trial of the placed design. These runs used a stand-in top that wires
the same units, made before the top RTL was committed.

============  ==========  =========  =============================================
Spine rows    Height      Setup WNS  Trial routing
============  ==========  =========  =============================================
74            20.0 um     +36.5 ps   fails, 170,085 violations left
96            25.9 um     +34.0 ps   doubtful, 7,801 violations left
104           28.1 um     +48.3 ps   routes, 1,688 violations left, 123% peak
110           29.7 um     +26.1 ps   routes, 117% peak, 2% of the die over 100%
============  ==========  =========  =============================================

We took 110 rows. Holding the scheduler in a box beside the roots, so that the
inverse bus stays short, made routing worse at 74 and 96 rows, so the scheduler
and the engine are left to the placer.

Placement
---------

The ingress and every tree stage are held in boxes during global placement.
Only the registers keep their module names after synthesis, so each box takes
the registers of its unit and the logic in their fan-in cones, up to other
registers, ports and the slices. Each box is sized for its cells at 50%. The
boxes are taken away after global placement, before repair.

===================  ==============================  ==========================
Unit                 Box                             Registers placed (x, um)
===================  ==============================  ==========================
``u_ingress``        west end, whole spine height    1.2 to 73.8
``u_bc_leaf<n>``     under slice n, upper third      54.9 to 63.0 (leaf 0),
                                                     896.0 to 903.1 (leaf 7)
``u_gram_add_l1_j``  under the channel of slices     116.2 to 122.7 (j = 0),
                     2j and 2j+1, upper third        836.1 to 842.9 (j = 3)
``u_bc_west``        west quarter point, middle      235.2 to 243.5
``u_bc_east``        east quarter point, middle      715.5 to 723.2
``u_gram_add_l2_i``  quarter points, lower third     236.5 to 242.5,
                                                     716.4 to 722.4
``u_bc_root``        middle, middle third            467.0 to 487.6
``u_gram_add_l3``    middle, lower third             476.2 to 482.7
===================  ==============================  ==========================

The registers of every stage lie within 5.1 um of their target x, but for the
root's, which spread 13 um, because its box also holds the scheduler's output
logic. Most registers of the inversion engine ended at x = 463 to 583 um, and
those of the scheduler at x = 89 to 263 um.

Three things went wrong on the way.

* Repair puts its buffers into the box group of the register that drives the
  net, and the legalizer then moved them into that box, up to 238 um. Setup
  fell from +40 ps to -103 ps. The boxes are now removed before repair.
* A box that held the ingress registers alone left their logic to pile up at
  the box's edge, and routing failed there. The fan-in cones fixed that.
* Clock gates of the ingress drifted into the north band rows above slice 0,
  and their wires crossed the slice. The north band is now closed to all cells
  but the antenna buffers.

Results
-------

Clocks are ideal, with 5% OCV and 30 ps of setup uncertainty, on wires estimated
from the placement.

==========================  ==============
Figure                      Placed
==========================  ==============
Setup WNS (SS)              +56.4 ps
Setup TNS (SS)              0
Hold WNS (SS)               +30.6 ps
Cell area, taps included    4,486 um2
Spine utilization           15.6%
North band utilization      4.8%
Slew, load, fanout misses   0
==========================  ==============

The setup goal of -51 ps is met with 107 ps to spare. The worst paths are inside
the inversion engine (``s1_b`` to ``s2_digit0``, +56.4 ps), then slice 7's
partial Gram element into ``u_gram_add_l1_3`` (+58.2 ps), then the antenna buses
(+58.9 ps). A Gram output of an odd slice leaves from the slice's east end and
runs about 100 um back to its adder before the add, so it is the tightest path
that the floorplan sets. Three runs that differed only in the stand-in's slew
thresholds and in which supply takes the first M7 strap read -1.3, +38.8 and
+56.4 ps, so these slacks move by some 50 ps from one small change to the next.

========================  =========  ===========
Port paths                Budget     Slack
========================  =========  ===========
Layer stream in           410 ps     +113.4 ps
Layer ready out           410 ps     +349.7 ps
Coefficient stream in     510 ps     +133.0 ps
Coefficient ready out     510 ps     +170.1 ps
Antenna buses out         460 ps     +58.9 ps
Status out                460 ps     +287.3 ps
Scan out                  460 ps     +68.9 ps
========================  =========  ===========

The router's trial of the placed top finds it routable, with 1,571 violations
left after a first detailed pass and a peak of 124% near the ingress's east
edge at the top of the spine.

An early sign-off run on the placed DEF passed its checks of taps, constraints
and exceptions. It judged no path into or out of the slices, which have no
views there yet.

Open points
-----------

* The slice views are stand-ins. Slice clock latency, real output slews and
  hold at the slice pins are not in these figures.
* No clock tree, no routing and no fast corner. Hold is from ideal clocks only.
* The top's own scan chains are not stitched, and its flops are not swapped to
  scan flops yet.
* The routing estimate runs only where the tool set names a script for it.
* The power grid has not been analysed, and the chip's M8 feed points are not
  modelled.
