Port budgets
============

The slice is timed alone, so every path that crosses its edge is split into
an inside part, which the slice closes, and an outside part, which the top
closes. A port budget is the outside part. Like the top's budgets, it counts
from the mean clock arrival at the slice's own registers, and sign-off takes
it from the slice's configuration and SDC.

The top's budgets are the specification's and are not repeated here. The
slice's budgets are ours. We derive them below from where the spine places
the registers that meet each slice pin, from ASAP7 delays that we measured,
and from allowances for clock skew between the levels.

Geometry
--------

The figures follow the floorplan in the specification, Floorplan.

- Every input of the slice (``bc_*``, ``inv_*``, ``rst_n``) comes straight
  from a register of the leaf broadcast stage in the spine under that slice.
  We take the register at most 40 um to the side of the pin and 20 um below
  it, so 60 um of wire with one driver. For hold, the register sits right
  under the pin and drives its 15 um of wire itself. The top's placement
  holds each leaf stage's bus and inverse registers in boxes that keep this
  reach from every pin they drive.
- ``gram_*`` goes to the Gram register of that slice (``prc_gram_reg``),
  which the top's placement holds under the Gram pins at the east end of the
  slice's south edge, 25 um wide. The first adder of the reduction tree takes
  the registered partials in the next cycle. The wire is at most 25 um across
  and a few um down. For hold, the shortest wire is under 1 um.
- ``ant_*`` leaves the north edge and reaches the top's antenna pin about
  5 um further north, through the top's port buffer and no register.
- ``scan_*`` come from and go to the top's scan ports on the south edge,
  through a port buffer, with 60 um of wire at most and 20 um at least.

Measured delays
---------------

We placed the cells of each case by hand in an OpenROAD session, with the
platform's wire RC from its placement estimate, and timed them with the kit's
NLDM Liberty. Setup figures use RVT cells at SS, the slowest flavour the flow
may map. Hold figures use SLVT cells at FF, the fastest. The adder is a trial
synthesis of a registered 24 plus 24 bit signed add, asked to meet 300 ps,
timed in OpenSTA at SS. Mapped for speed it reached 226 ps and mapped for area
380 ps, so we budget the middle mapping.

.. list-table::
   :header-rows: 1

   * - item
     - SS, RVT (ps)
     - FF, SLVT (ps)
   * - DFFHQNx2 clock to output
     - 80
     - 29
   * - 15 um of wire from that register
     -
     - 0.8
   * - BUFx4 driving 60 um of wire (9.6 fF), then the wire
     - 59 + 8.4
     -
   * - 70 um of wire from a BUFx4 (12.6 fF)
     - 13.7
     -
   * - 10 um of wire from a BUFx4
     -
     - 0.7
   * - 25-bit adder, longest and shortest path
     - 297
     - 6.6
   * - sum register setup, hold
     - 32
     - 8.7
   * - top port buffer BUFx4 with 5 fF, with its wires
     - 50.4
     - 19.2
   * - top scan port buffer into 60 um (SS) or 20 um (FF) of wire
     - 63.3
     - 18.2
   * - 60 um (SS) or 20 um (FF) of wire into a top port buffer with 5 fF
     - 72.1
     - 20.5

The hold time in the table is the RVT one, which is larger than the SLVT one
and so on the safe side.

Allowances
----------

- Outside delays are derated as sign-off derates them, by 1.05 for setup and
  0.95 for hold. Setup and hold times are not derated.
- Clock arrival between the levels is allowed 40 ps either way. Sign-off holds
  the port registers of each level within 30 ps of that level's mean, and we
  allow 10 ps between the top's mean and the slice's because the top's tree is
  balanced against the slice's timing view, not its routed tree.
- A margin of 20 ps is added to every setup budget and 10 ps to every hold
  budget, for detours, pin and register spots that differ from the ones above,
  and the adder's final mapping.

An input delay grows when the launching register in the top is clocked late,
and an output delay grows when the capturing register in the top is clocked
early. Each budget takes the side of the 40 ps that hurts it.

Derivation
----------

Maximum values round up and minimum values round down to 5 ps.

Broadcast, inverse and reset inputs:

- max = 40 + 1.05 x (80 + 59 + 8.4) + 20 = 215 ps
- min = -40 + 0.95 x (29 + 0.8) - 10 = -25 ps

Gram partial outputs, as first derived with the adder taking the pins:

- max = 1.05 x (13.7 + 297) + 32 + 40 + 20 = 420 ps
- min = 0.95 x (0.7 + 6.6) - 8.7 - 40 - 10 = -55 ps

With the Gram register at the pins, 25 um of wire (4.9 ps, scaled from the
70 um above) replaces the wire and the adder:

- max = 1.05 x 4.9 + 32 + 40 + 20 = 100 ps
- min = 0.95 x 0.7 - 8.7 - 40 - 10 = -60 ps

The flat run on release 1.1's layouts measured up to 129.5 ps of outside part
at ``u_slice2``, so 100 ps is too small. The register's wire and the skew
between the levels take more than the hand placement gave. The maximum is
the measurement plus the 20 ps margin, and the minimum stays at -55 ps, which
lies 27 ps below the least measured part less 20 ps:

- max = 129.5 + 20 = 150 ps

Antenna outputs, against the specification's 460 ps at the top's antenna
pins and its minimum of 0:

- max = 460 + 1.05 x 50.4 + 40 + 20 = 575 ps
- min = 0 + 0.95 x 19.2 - 40 - 10 = -35 ps

The maximum left out hold buffers behind the top's port buffers. Release
1.1's top had up to three of them on the antenna paths of slices 0 and 1,
98.7 ps at SS on ``u_slice1/ant_data[34]``, and the flat run measured up to
609.0 ps of outside part there. The maximum keeps room for them:

- max = 460 + 1.05 x (50.4 + 98.7) + 40 + 20 = 680 ps

Release 2.0's top has no hold buffer on any antenna path (run record
Release 2.0, Top), so the budget now has about 100 ps to spare.

Scan inputs and the scan enable, against the top's 410 ps in mode ``func``
and 4000 ps in mode ``shift``:

- max = 410 + 1.05 x 63.3 + 40 + 20 = 540 ps in ``func``, 4130 ps in ``shift``
- min = 0.95 x 18.2 - 40 - 10 = -35 ps

The scan enable runs from the top's pin in the middle of the south edge to
every slice and to every scan flop of the top, so its wire is far longer than
a scan input's. The flat run of release 5.0's layouts measured up to 4755.0 ps
of outside part in mode ``shift``, at ``u_slice0``, and 4273.1 ps at
``u_slice4`` beside the pin. Its maximum in ``shift`` is that measurement plus
the 20 ps margin, rounded up, and its minimum is the scan inputs':

- max = 4755.0 + 20 = 4775, taken as 4800 ps in ``shift``

Scan outputs, against the top's 460 ps in ``func`` and 4000 ps in ``shift``:

- max = 460 + 1.05 x 72.1 + 40 + 20 = 600 ps in ``func``, 4140 ps in ``shift``
- min = 0.95 x 20.5 - 40 - 10 = -35 ps

The budgets of the broadcast, Gram and antenna ports are physical delays, so
they hold in both modes. ``scan_en`` is held at 0 by case analysis in mode
``func``. In mode ``shift`` it is timed against its own budget above, so
that its change between shift and capture is checked at the shift clock.

Slice budgets
-------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - way
     - min (ps)
     - max (ps)
   * - broadcast, inverse, reset
     - ``bc_*``, ``inv_*``, ``rst_n``
     - in
     - -25
     - 215
   * - Gram partial
     - ``gram_valid``, ``gram_data``
     - out
     - -55
     - 150
   * - antenna bus
     - ``ant_valid``, ``ant_first``, ``ant_data``
     - out
     - -35
     - 680
   * - scan in, mode ``func``
     - ``scan_en``, ``scan_in``
     - in
     - -35
     - 540
   * - scan out, mode ``func``
     - ``scan_out``
     - out
     - -35
     - 600
   * - scan in, mode ``shift``
     - ``scan_in``
     - in
     - -35
     - 4130
   * - scan enable, mode ``shift``
     - ``scan_en``
     - in
     - -35
     - 4800
   * - scan out, mode ``shift``
     - ``scan_out``
     - out
     - -35
     - 4140

Every slice input is driven by a BUFx4_ASAP7_75t_R. The Gram outputs are
loaded with 13 fF, the wire to the adder and its input, and every other output
with 5 fF.

In mode ``func`` this leaves the slice 772 ps from an input pin to its input
register, 837 ps from a register to a Gram pin and 307 ps from a register to
an antenna pin, after the 30 ps of
setup uncertainty.

Negative minimum delays ask the slice for hold delay behind its inputs and
ahead of its outputs. At the inputs this is 30 to 45 ps, or one or two hold
buffers on each of the 130 or so broadcast and inverse bits. The first
synthesized netlist, timed with ideal clocks at SS, showed 45 ps at the input
register.

Budgets against the layouts
---------------------------

The flat run on the final layouts (``make flat-timing``, both levels'
netlists with the parasitics of their sign-off runs) measures the outside part
of every pin of every slice instance, by ``flow/flat_budgets.py``. For each pin
it takes the worst setup path through it at SS and the worst hold path at FF,
in both modes, and counts from the mean clock arrival at that instance's
registers, early or late as the slice's sign-off counts a port delay. The net
that crosses the edge is counted wholly on the side that makes the check
harder, so each figure is a bound by the length of that net. The scan enable
is held by case analysis in mode ``func`` and has no path there. In mode
``shift`` it is measured against its own budget. The run fails when an outside
part exceeds its budget or a pin has no path.

The tables give the worst pin of each interface and instance. Every outside
part lies within its budget. They come from release 5.0's flat timing on the
closed layouts and are written again with the run record (``make
flat-timing-report``).

.. include:: budgets_flat.rst

After the rounding ECO the same measurement gives:

.. include:: budgets_flat_eco.rst

After the metal-only ECO:

.. include:: budgets_flat_metal_eco.rst

Two budgets were exceeded on release 1.0's final layouts, and one more was
found by the measurement on release 1.1's.

- Gram outputs. The first adder took the pins, and the outside part reached
  about 612 ps against 420 ps. Each slice's partial is now registered next to
  its Gram pins (specification, Forming).
- Broadcast inputs. ``bc_valid`` into ``u_slice1`` took about 252 ps against
  215 ps, because the leaf stage's box sat 56 um from the pin and repair
  buffered the wire. The top's placement now holds each leaf's bus and
  inverse registers in boxes within reach of every pin they drive.
- Antenna outputs. Hold buffers behind the port buffers of slices 0 and 1
  took the outside part to about 610 ps against 575 ps, and the maximum was
  raised to 680 ps.

Release 1.1's measurements set the budgets of release 2.0, by the rule that
each maximum is at least the worst outside part plus 20 ps and each minimum at
most the least one less 20 ps:

.. list-table::
   :header-rows: 1

   * - interface
     - worst setup part (ps)
     - max (ps)
     - least hold part (ps)
     - min (ps)
   * - broadcast, inverse
     - 194.9
     - 215
     - 39.2
     - -25
   * - reset
     - 174.0
     - 215
     - 47.8
     - -25
   * - Gram partial
     - 129.5
     - 150
     - -7.6
     - -55
   * - antenna bus
     - 609.0
     - 680
     - 10.0
     - -35
   * - scan in, ``func`` / ``shift``
     - 498.9 / 4088.9
     - 540 / 4130
     - 11.9
     - -35
   * - scan out, ``func`` / ``shift``
     - 532.9 / 4073.0
     - 600 / 4140
     - 11.2
     - -35

The broadcast maximum has 0.1 ps beyond the rule's margin. The slice is laid
out and signed off against these budgets, which the mode files hold and the
hand-off's constraints carry.

Static drop
-----------

The supply is split the same way. The specification allows 2.5% of 0.63 V
(15.75 mV) per rail at SS. The slice keeps 1.0% (6.30 mV) from its landing
points to its cells, and the top keeps 1.5% (9.45 mV) from the chip's M8
crossings to its own cells and to the node at which it draws each slice's
current. The slice's share is measured with the landing points as ideal
sources, so the two shares add up only along one path. The path that neither
level's analysis sees, from the M8 crossings down the M7 straps to each
landing point, is summed with the slice's own drop by ``make
check-north-edge`` and held to the whole 2.5%.

.. list-table::
   :header-rows: 1

   * - rail
     - slice (1.0%)
     - top (1.5%)
     - north edge (2.5%)
   * - VDD
     - 2.18 mV (0.35%)
     - 5.52 mV (0.88%)
     - 8.43 mV (1.34%)
   * - VSS
     - 4.18 mV (0.66%)
     - 4.38 mV (0.69%)
     - 9.87 mV (1.57%)

The figures are those of release 3.0's sign-off runs of each level at SS and
of the north-edge check on them (integration notes, Power feed points).

What is not covered
-------------------

- The derivation rests on hand-placed cells and the placement estimate of
  wire RC. The measurement above replaces it for the final layouts only. It
  was run at SS and FF, not at TT.
- Each instance's reference is the mean over all of its registers, the SRAMs
  included. The slice's sign-off counts from the register nearest that mean,
  which can differ from it by a few ps.
- In mode ``shift`` the clock gates' test enable is held at 1, and OpenSTA
  then passes no clock edge through the ICG cells. A timing session of our own
  therefore reports the gated registers as unconstrained in that mode (1009 in
  the first slice netlist). Sign-off times them, so the mode is judged there.
