Top route and sign-off
======================

This run takes ``prc_top`` from its floorplan to GDS on the slice's own
views and layout, which the slice flow wrote and its whole sign-off passed.
It is made by ``make top`` and takes about two minutes on four threads. A whole
sign-off run of the top takes 54 minutes, 50 of them in the rule deck.

.. image:: top_final.png
   :width: 100%

The picture is the final layout after the changes of Top closure (``make
top-final-picture``), which replaced the layout this record describes.

Stages
------

=================  ==============================  ===============================================
Stage              Script                          Work
=================  ==============================  ===============================================
``scan``           ``flow/scan_swap.tcl``          flops swapped to scan flops, clock gates opened
``global_place``   ``flow/top_place.tcl``          stage boxes, port buffers, global placement
``stitched``       ``flow/top_scan_chains.py``,    four chains ordered by location and stitched
                   ``flow/stitch.tcl``
``placed``         ``flow/top_detail.tcl``         scan enable tree, setup repair, legalization
``cts``            ``flow/top_cts.tcl``            clock tree, repair at SS and FF
``shift_hold``     ``flow/top_shift_hold.tcl``     hold repair on the shift constraints
``routed``         ``flow/top_route.tcl``          global route, repair, fill, detailed route
``final``          ``flow/top_final.tcl``,         final DEF, netlists, parasitics, GDS
                   ``flow/top_gds.py``
=================  ==============================  ===============================================

Every stage leaves a database and a DEF, and starts again only when the hash of
its inputs changes. The slice's views and GDS are hashed, never made, from the
top's rules. Before this change ``make top-place`` ran the slice's own stages
through the views' rule, and rebuilt the slice's floorplan and grid in its
build folder once.

The scan swap and the stitching are the slice's scripts, run unchanged with
the top's settings (``flow/top_scan.cfg``). The swap script starts from the
grid stage, which at the top is the floorplan, so ``build/top/pdn`` links to
it.

Scan
----

The swap made 7,413 scan flops and opened 895 clock gates to ``scan_en``. The
four chains hold 1,854, 1,853, 1,853 and 1,853 flops on ``scan_in[35:32]``.
The enable reaches 8,337 pins through 418 leaf nets of its tree, with at most
59 loads on one net.

The slice's chain order goes up and down the halves of each strip row by row.
In the spine a strip is up to 367 um long and 30 um high, so every row ended in
a return along the whole strip. We order the top's chains up and down columns
instead, whose width keeps the hops along and across a column alike (1.4 to
3.4 um).

===========  ==================  ===================
Chain        Rows (first order)  Columns
===========  ==================  ===================
32           18.9 mm             1.9 mm
33           79.8 mm             2.9 mm
34           31.0 mm             2.4 mm
35           105.4 mm            3.1 mm
===========  ==================  ===================

Routing the spine
-----------------

The first global routes overflowed. The real slice abstract leaves gaps in its
obstructions where the slice has no wires, and the router threaded the top's
wires through them. M1 to M6 are now blocked over every slice, 0.3 um short of
its pin edges, so only M7 crosses a slice.

The spine still overflowed at the east edge of the ingress box. About 400 read
lines of the ingress queues cross that edge to the scheduler's selection logic,
and the spine has room for about 700 horizontal wires at any x. Widening the box
moved the crowd along with its edge, so the ingress is now left to the placer.

==========================================  ===============  ==================
Global route                                Overflow         Wire length
==========================================  ===============  ==================
Row chains, ingress box, adjustment 0.25    60,293 tracks    1,508 mm
Column chains, ingress box                  4% of the die    not routed
Column chains, no ingress box, 0.25         1,537 tracks     659 mm
Column chains, no ingress box, 0            0                662 mm
==========================================  ===============  ==================

At an adjustment of 0.25, 0.15, 0.1 and 0.05 the router stopped with 1,537,
146, 29 and 24 tracks over the adjusted capacity, and reported free tracks at
every one of them. The adjustment is 0, with the peak at 113% of what the
detailed router can fill. Repair on the global routes buffered 7,271 nets that
run into or over the slices, with 7,094 buffers, and added 1,806 hold buffers.

Clock tree
----------

The tree builder balances the top's registers against the slices' insertion
delay, which their timing views carry. At SS the clock reaches the slice pins at
409 to 425 ps and the top's registers at 617 to 661 ps (mean 640 ps), so the
slices' own registers land among the top's.

===================  ==============
Tree figure          Value
===================  ==============
Buffers              780
Levels               19
Latency              389 to 630 ps
Largest slew         46.7 ps
Wire                 17.2 mm
===================  ==============

Right after the tree, setup missed by 71.9 ps at SS. The worst paths run from
the stream inputs (``coef_valid``, ``lyr_valid``) into the enables of the
ingress clock gates, which the tree clocks well ahead of their registers, and
into ``coef_ready``. Repair on the global routes closed them. The scan enable is repaired there again with its case lifted,
because at sign-off 68 of its leaf pins had a slew of 347 ps against 320 ps
once routed.

Results
-------

Timing by the placer's own extraction, in the functional mode.

=====================  =========  =========  ========  ========
Stage                  Setup SS   Setup FF   Hold SS   Hold FF
=====================  =========  =========  ========  ========
placed (ideal clocks)  +8.9 ps    not run    not run   not run
cts                    -71.9 ps   +137.7 ps  +22.3 ps  +7.6 ps
global route           -199.0 ps  +171.5 ps  +24.0 ps  +3.8 ps
global route repaired  +3.6 ps    +183.1 ps  +25.7 ps  +5.5 ps
routed                 +14.7 ps   +199.9 ps  +26.0 ps  +9.9 ps
=====================  =========  =========  ========  ========

The detailed route ended with 100 markers. Of these, 72 lie on slice pins,
where the slice abstract's obstruction covers the pin on its own layer. All 254
of its signal pins are covered so. The other 28 lie in the spine where global
routing reached 113% of what the detailed router fills. Routing the nets of
those markers again gave 131. Blocking M4 and M6 right up to the slice's edge,
so that the pins would be reached along M5 alone, gave 204, because the router
still put vias on the pins.

The three routes of this session differ in their last changes only, and their
marker counts vary with them.

=========================================  =======  ==============  ===========
Route                                      Markers  On slice pins   LVS shorts
=========================================  =======  ==============  ===========
first, judged by the whole sign-off run    81       78              1
scan enable repaired on global routes      68       64              not run
V6 cut pitch in the spine (the final one)  100      72              11
=========================================  =======  ==============  ===========

Power feed points
-----------------

The integration notes give the chip's M8 straps every 24 um for each net across
the die, but not their direction or place. We take them as horizontal, with
VDD at y = 6 + 24 k um and VSS 12 um above each VDD strap. The top is fed
where these cross the top's M7 straps of the same net. That gives 480 VDD and
474 VSS points on six straps each. The sign-off configuration lists them, and
``make top-power-sources`` fails where the two lists differ. The M7 straps stand at x = 5.704 + 12 k um (VDD)
and 11.704 + 12 k um (VSS), that is 2.728 and 8.728 um east of each slice's west
edge. The floorplan summary prints the VDD centre 0.272 um too far east.

Sign-off
--------

The whole run (54 minutes) judged the first routed layout. It passed slack,
clocks, bench, gate-level simulation, equivalence, mutants, IR drop and the
levels check against the slice's passing run, and failed routing, lvs, drc,
electrical and record. The last two routes answer electrical and the V6
markers of drc. A run of the layout checks on the final layout followed, with
its own output folder. A run of drc alone on the final layout was stopped after
155 of its 288 windows, for lack of time.

==========================  =====================  =====================
Check                       First routed layout    Final layout
==========================  =====================  =====================
Setup SS, FF                +31.7 ps, +189.8 ps    +14.7 ps, +195.3 ps
Hold SS, FF                 +25.4 ps, +9.4 ps      +24.5 ps, +9.4 ps
Clock skew, port skew       59 ps, 32 ps           48 ps, 22 ps
IR drop VDD, VSS            1.18%, 1.13%           1.18%, 1.13%
Power                       526 mW                 526 mW
Scan enable slew            347 ps (320 allowed)   passes
Routing markers             120                    160, 131 on slice pins
LVS shorts                  1                      11
DRC                         36,631 V6, 60 at pins  no V6, pins as before
==========================  =====================  =====================

The verdict is FAIL. The misses stand in the pending list. Slack in the shift
mode is +5.44 ns for setup, and hold as in the functional mode. Power counts the
slices' own runs (517 mW of the 526). The worst drop lies inside slice 6 at
8.25 mV, with the feed points taken as above.

The 64 markers on the antenna pins at the slices' north edge appear in the
sign-off's routing check only, not in the router's own count.

In the 155 windows that both drc runs checked, the 78 nm cut pitch removed every
V6 spacing marker. The spacing markers at slice pins stay (M4.S.1, M6.S.1,
V3.S.2 and V4.S.1-2-3), and the final layout adds two M4.S.2 and three M3.A.1
markers in the spine, which the rule deck judges.

Open points
-----------

* The slice abstract covers each signal pin with an obstruction on the pin's
  own layer. The markers at the pins, and the 60 drc markers there, need an
  abstract whose obstructions stop short of the pins, and a check in the merged
  layout that the top's vias at the pins keep clear of the slice's wires.
* The spine's densest gcells leave 29 markers and 11 shorts. The placement
  density around the scheduler and the engine, or a halo for the ingress's read
  logic, are the next things to try.
* Repair on the global routes adds 7,094 buffers on nets into or over the
  slices, which no limit asks for, and 1,806 hold buffers. The cell area grows
  from 5,079 to 5,879 um2.
* The drc check has run on 155 of the 288 windows of the final layout only.
* The whole run was made without ``--record``.
* The slice's power sources put VDD at x = 8.728 + 12 k um and VSS at 2.728 +
  12 k um in slice coordinates. The top's M7 straps land the other way round.
* Utilization in the stage table of ``runs.csv`` is the cell and tap area over
  the area of the spine's and the north band's rows.
