Static drop at SS and the second straps
=======================================

Release 2.1 takes power and static drop at SS (0.63 V, 100 C), the corner of
the specification's other targets, where release 2.0 took them at TT
(0.70 V, 25 C). The logic draws less at SS, the memories draw the same 51.99 mW
per slice at both corners (Liberty's typical view plus 3 mW each), and the
drop is now a share of 0.63 V, so every level's drop in percent rose.

Cause
-----

We ran the sign-off's power and drop at SS on release 2.0's layouts first
(slice: its whole run with ``--record``; top: ``--only power,ir`` into a
folder of its own, with each slice at its own run's 62.71 mW).

.. code-block:: text

   slice   VDD 3.60 mV 0.57 %   VSS 4.01 mV 0.64 %   (160 and 144 landing points)
   top     VDD 9.42 mV 1.49 %   VSS 10.46 mV 1.66 %  (480 and 395 feed points)
   FAIL  ir  1 of 2 items passed   (top, VSS over its 1.5% share)

The top's worst VSS node is the one at which its analysis draws the whole
current of ``u_slice0`` (59.976, 78.9 um), 1.04 mV above the top's own worst
cell (9.42 mV, north band at y = 130.68 um, beyond the last VSS strap at
y = 114 um). On VDD the slice's node lies at 9.42 mV, and the top's own worst
cell at 3.46 mV (spine). So the top's worst figure sits at the slices' nodes on
both rails, and it does not show how the slices are really fed.

The new own check (``make check-north-edge``) puts the current that the
slice's run draws through each of its landing points on the top's M7 straps
and V6 arrays, fed at the chip's M8 crossings, and adds the slice's own drop
there. On release 2.0's grid it failed on both rails:

.. code-block:: text

   FAIL  VDD: 18.48 mV, 2.93% of 0.63 V, at u_slice0 (41.704, 114.900): M7 14.64 mV, V6 0.269 mV, slice 3.57 mV
   FAIL  VSS: 22.75 mV, 3.61% of 0.63 V, at u_slice7 (863.704, 123.900): M7 18.87 mV, V6 0.313 mV, slice 3.56 mV

The landing points over the memories draw 1.6 to 1.9 mA each, against a mean
of 0.69 mA, and each column of 12 um had one M7 strap of each net, 0.544 um
wide at 0.401 ohm a square (0.74 ohm/um). The worst VSS point lies 9.9 um
north of the last VSS strap at y = 114 um, the worst VDD point midway between
the straps at y = 102 and 126 um. So the drop is in the M7 straps between the
chip's M8 straps and the landing points, not in the landing vias (49 cuts,
0.3 mV) nor at the chip's rows. M7 is at most 0.544 um wide in this kit (its
width table), so the straps cannot be widened.

Fix
---

Over each slice, and only there, the top draws a second M7 strap of each net
midway between its own (VSS 5.728 um and VDD 11.728 um east of the slice's
west edge, every 12 um), over the slice's full height, with the same 7 by 7 V6
arrays on every M6 pin of the slice. Each strap then carries half of its
column's current. The second straps stop at the slice's edges because in the
spine their stacks down to M2 would take horizontal tracks from the buses;
placement's caps under the straps stay on the 159 straps that reach the spine.
The landing points grow to 304 for each net in the slice, and the feed points
to 768 VDD and 715 VSS at the top. The design review's section Power at SS
lists what was found in the change (P1 to P10).

Cost in tracks: a 0.544 um strap with 0.072 um of spacing either side takes
about 11 of the 0.064 um M7 tracks. Over a slice (1,781 tracks) the straps
now take about 24% of M7 instead of 12%. The top routes no net over a slice
on M7, so no wire moved for it, but the placer's congestion estimate saw the
smaller capacity and placed the spine slightly differently: the global
route's tightest area is now 101% of what detailed routing can fill at
(120.8, 27.4)-(123.1, 29.6) um (99% at (593.9, 12.5) before), with no
overflow and no router marker, and setup at the top's final stage fell from
+55.7 to +48.1 ps.

Before and after
----------------

Release 2.0's figures are those of its release run at TT (commit 99db15d).
Release 2.1's are those of the sign-off runs at SS of the commit that
changed the grid (907d57b): the slice's whole run, the top's power and drop
run, and the north-edge check on them. The release run of 2.1 is given in the
release notes, section Release 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 at TT
     - 2.0 grid at SS
     - 2.1 at SS
   * - slice ``power_mw`` (internal, switching, leakage)
     - 64.92 (31.13, 5.59, 1.20)
     - 62.71 (29.95, 4.30, 1.46)
     - 62.71 (29.95, 4.30, 1.46)
   * - slice clock, sequential, combinational, macro
     - 2.26, 4.46, 6.20, 51.99
     - 1.79, 3.66, 5.26, 51.99
     - 1.79, 3.66, 5.26, 51.99
   * - top ``power_mw`` with its slices (internal, switching, leakage of
       its own cells)
     - 527.11 (parts not recorded)
     - 508.15 (3.15, 2.98, 0.32)
     - 508.66 (3.49, 3.13, 0.34)
   * - top clock, sequential, combinational, macro
     - not recorded
     - 3.42, 1.42, 1.62, 501.69
     - 3.93, 1.41, 1.63, 501.69
   * - slice drop VDD, VSS
     - 0.535%, 0.516%
     - 0.57%, 0.64%
     - 0.51%, 0.50%
   * - top drop VDD, VSS
     - 1.25%, 1.39%
     - 1.49%, 1.66% (fail)
     - 1.21%, 0.96%
   * - summed VDD, VSS
     - 1.79%, 1.91%
     - 2.06%, 2.30%
     - 1.72%, 1.46%
   * - north edge VDD, VSS
     - not analysed
     - 2.93%, 3.61% (fail)
     - 1.97%, 2.22%
   * - M7 tracks over a slice taken by straps
     - 12%
     - 12%
     - 24%

The top's power rose by 0.51 mW with the new placement: its clock tree
and repair differ, and the slices are unchanged.

Not checked
-----------

- The north-edge check takes each M7 strap alone. The slice's M5 and M6
  straps join its landing points in parallel and would lower the peak, so its
  figures are upper estimates. It holds only the sum to 2.5%: the M7 and V6
  part at the worst VSS point is 10.85 mV (1.72%), more than the top's 1.5%
  share, and 9.45 mV (1.50%) on VDD (design review, P5).
- The chip's own bumps and M8 and M9 straps were not analysed; the M8
  crossings are ideal feeds.
- The top's abstract has no pin shapes at the feed points (design review, P6).
