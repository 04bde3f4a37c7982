Slice clock tree, routing and sign-off
======================================

This run takes ``prc_slice`` from its placed database through the clock tree,
hold repair in both modes, routing and fill to the final database, netlist,
GDS and the views for the top, and then through the whole sign-off. The stages
are ``make slice-cts``, ``slice-shift-hold``, ``slice-route``, ``slice-final``
and ``slice-views``. On eight threads they take about 40 s together after
placement, and the sign-off took 10 to 13 minutes.

.. image:: slice_final.png
   :width: 70%

Flow
----

The tree is built on the registers alone, with a skew bound of 30 ps and the
clock wires estimated on M5. The nine memories are then hung on the tree, each
through a buffer of its own at its clock pin, from the nearest net two levels
below the root. After the tree the functional constraints are read again, so
that the port delays count from the mean clock arrival, and setup and hold are
repaired at SS and FF together. A second session on the shift constraints
repairs hold on the scan paths, and found nothing left to do.

Signals are routed on M2 to M6 and the clock on M4 to M6. The stage stops if
global routing ends with overflow. Timing is repaired once more on the global
routes, the rows are filled with decap and filler cells of each threshold
voltage, and the detailed route follows. The final timing is read on extracted
wires.

=======================  ===========  ==========  ============  ==========  ==========
Figure                   Placed       Tree        Global route  Routed      Sign-off
=======================  ===========  ==========  ============  ==========  ==========
Setup WNS (SS)           +34.7 ps     +29.6 ps    +28.8 ps      +34.6 ps    +39.6 ps
Hold WNS (SS)            -40.8 ps     +21.7 ps    +22.9 ps      +23.1 ps    +20.5 ps
Hold WNS (FF)            -44.2 ps     +10.9 ps    +11.2 ps      +9.3 ps     +3.5 ps
Overflow                                          0             0
Router violations                                               0           0
Standard cell area       3,974 um2    4,149 um2                 4,193 um2   4,193 um2
Buffers                  644          2,193                     2,733
=======================  ===========  ==========  ============  ==========  ==========

Placed figures are at the ideal clock, the others with the tree and a hold
margin of 11 ps in the flow. The tree has 194 buffers, a latency of 209 to 222 ps at SS and 13 ps of skew by
its own estimate, and 48 ps between registers by the timer with derates. Hold
repair added 1,924 buffers, most of them on scan paths between
registers under different clock gates and into the first flops of the chains.

Problems found
--------------

**Memory clock.** Hung on the nearest leaf, a memory clock pin was 50 to 66 um
from its driver, up the pin channel on M4. The pin saw a slew of 312 ps and a
latency of 443 ps, against 210 ps at the registers, and hold repair into the
memories took 3,150 buffers. The memories now take a buffer of their own from
a net two levels down. Their clock arrives at about 145 ps at SS, so hold into
them has 37 to 48 ps to spare and setup into them still 268 ps.

**Macro spacing.** The macro width (8.36 um) is no whole number of sites, so
back-to-back memories stood 10 nm apart. Their obstructions on M1 to M4 broke
the wide-metal spacing, and the router ended with 12 markers that it could not
cure. The outline now leaves 72 nm between such pairs, which moves the macros
of the east pairs by up to 0.43 um and leaves the die as it was.

**V1 corner spacing.** The first sign-off failed ``drc`` with 40 markers of
V1.S.3 (30 nm between V1 corners without an M2 end cap) in the 36 windows it
checked. All of them lay at the grid's V1 arrays under the M5 straps, 34 beside
a signal via and 6 beside a scan flop's own V1. The technology LEF gives the
router only 18 nm, and the grid is laid before the cells. The route stage now
takes out each grid V1 array within 30 nm of a cell's V1 (554 of 15,560,
with a stack left in every other strap along the rail), and keeps the router
12 nm further off the rest for the detailed route. A search of the whole GDS
then found no V1 pair under 30 nm, and ``drc`` passed.

**Drop.** With the sources at the top's M7 landing points only, the first
sign-off read 1.66% on VDD and 1.43% on VSS, against 1.0%. The worst points
were the memory supply pins and the rows above the last M6 strap near the
north edge. The grid was then compared by a quick drop estimate of our own,
with the same feed points and the memories at 3 mW:

======================================  ========  ========
Grid                                    VDD       VSS
======================================  ========  ========
M5 0.12 um every 6 um, M6 0.288 um      1.79%     1.14%
M6 widened to 0.576 um                  1.54%     0.99%
M5 every 3 um                           1.02%     0.76%
M5 every 3 um, M6 0.576 um              0.84%     0.66%
M5 every 2 um, M6 0.576 um              0.62%     0.47%
======================================  ========  ========

We took the last row, which routed clean and kept setup. Sign-off then read
0.66% on VDD and 0.64% on VSS.

Feed points
-----------

The top lays its M7 straps 0.544 um wide at 12 um for each net. As its
floorplan lays them, VSS lies 2.728 um and VDD 8.728 um east of each slice's
west edge (die x of 5.704 and 11.704 um for ``u_slice0``). The comment in the
top's floorplan puts VDD 3.0 um from the edge, so the script and its comment
disagree by the strap's half width and by the order of the nets. We used the
straps as laid. ``flow/power_sources.py`` lists every crossing of those
straps with the slice's own M6 straps of the same net, 162 for VDD and 190 for
VSS, and ``make check-power-sources`` fails when the configuration no longer
agrees with the final DEF.

Sign-off
--------

The last run passed every check::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS prc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst hold was 3.5 ps at FF, from ``bc_index[2]`` to the control
register that takes it. With a flow margin of 5 ps the run before read 2.4 ps,
from ``scan_in[0]`` to the first flop of its chain, and the broadcast inputs
at 3.5 to 5.2 ps. Sign-off reads these port paths about 6 ps worse than the
flow does, so raising the margin to 11 ps gained only 1 ps there. At FF the
five worst hold paths all start at ports. Inside the slice the worst is 15 ps
at TT and 20 ps at SS. The three runs took 615,
667 and 769 s on seven cores shared with other runs.

Not checked
-----------

* ASAP7 has no antenna rules, so both antenna checks found nothing to find.
* The kit has no layout of the memory. The GDS holds an empty cell for it,
  which the layout checks take as a black box with the pins of its LEF.
* ``drc`` checks 36 of the 144 windows of the die. The V1 search above covered
  all of it, for that one rule only.
* Power and drop use the memories at the specification's 3 mW and no glitch
  power.
* The routed netlist was not run through the equivalence target of the flow.
  Sign-off's own ``equiv`` and ``rtl`` checks passed with ``scan_en`` at 0.
