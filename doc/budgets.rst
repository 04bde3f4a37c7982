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
  under the pin and drives its 15 um of wire itself.
- ``gram_*`` goes to the first adder stage of the reduction tree. It sits in
  the spine under the channel between slices 2j and 2j+1 and adds their two
  partials with a 24-bit add for I and for Q. With the Gram pins in the middle
  of the south edge, the wire is 60 um across and 10 um down. For hold, the
  shortest wire is 10 um.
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

Gram partial outputs:

- max = 1.05 x (13.7 + 297) + 32 + 40 + 20 = 420 ps
- min = 0.95 x (0.7 + 6.6) - 8.7 - 40 - 10 = -55 ps

Antenna outputs, against the specification's 460 ps at the top's antenna
pins and its minimum of 0:

- max = 460 + 1.05 x 50.4 + 40 + 20 = 575 ps
- min = 0 + 0.95 x 19.2 - 40 - 10 = -35 ps

Scan inputs and the scan enable, against the top's 410 ps in mode ``func``
and 4000 ps in mode ``shift``:

- max = 410 + 1.05 x 63.3 + 40 + 20 = 540 ps in ``func``, 4130 ps in ``shift``
- min = 0.95 x 18.2 - 40 - 10 = -35 ps

Scan outputs, against the top's 460 ps in ``func`` and 4000 ps in ``shift``:

- max = 460 + 1.05 x 72.1 + 40 + 20 = 600 ps in ``func``, 4140 ps in ``shift``
- min = 0.95 x 20.5 - 40 - 10 = -35 ps

The budgets of the broadcast, Gram and antenna ports are physical delays, so
they hold in both modes. ``scan_en`` is held by case analysis in both modes
and takes the scan inputs' budget only so that every input has one.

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
     - 420
   * - antenna bus
     - ``ant_valid``, ``ant_first``, ``ant_data``
     - out
     - -35
     - 575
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
     - ``scan_en``, ``scan_in``
     - in
     - -35
     - 4130
   * - scan out, mode ``shift``
     - ``scan_out``
     - out
     - -35
     - 4140

Every slice input is driven by a BUFx4_ASAP7_75t_R. The Gram outputs are
loaded with 13 fF, the wire to the adder and its input, and every other output
with 5 fF.

In mode ``func`` this leaves the slice 772 ps from an input pin to its input
register, 567 ps from a register to a Gram pin and 412 ps from a register to
an antenna pin, after the 30 ps of setup uncertainty.

Negative minimum delays ask the slice for hold delay behind its inputs and
ahead of its outputs. At the inputs this is 30 to 45 ps, or one or two hold
buffers on each of the 130 or so broadcast and inverse bits. The first
synthesized netlist, timed with ideal clocks at SS, showed 45 ps at the input
register.

Budgets against the layouts
---------------------------

The closed layouts time the slice edge in three ways:

- the slice alone against its budgets, by sign-off (``make signoff-slice``,
  recorded in ``runs/signoff_slice.txt``)
- the top with each slice as its timing view, by sign-off, in the whole run
  on the first routed top layout and in a run on the final one (the final
  layout's whole run in the release ``make signoff`` is recorded in
  ``runs/signoff_top.txt``)
- both levels flat on extracted wires (``make flat-timing``), on the first
  routed top layout; ``runs/flat_timing.txt`` now holds the run on the final
  layouts

The table gives the worst slack of the paths through each group of slice pins,
as setup at SS and hold at FF, in ps. For the slice alone it is the slack
against the budget, and for the others the slack of the whole path across the
edge. The sign-off figures are read from the timing tables that each run
writes, which keep the worst path to every endpoint. The slice's tables are
those of ``signoff run signoff/prc_slice.toml --only slack,clocks`` on the
recorded layout, whose worst setup (+39.6 ps) and hold (+3.5 ps) equal those
of the recorded run.

.. list-table::
   :header-rows: 1

   * - interface
     - budget min, max
     - slice alone
     - top, first routed
     - top, final
     - flat
   * - broadcast, inverse
     - -25, 215
     - +515.3, +3.5
     - +477.1, +67.0
     - +456.1, +77.5
     - +478.5, +66.3
   * - reset
     - -25, 215
     - +224.8, +18.4
     - +242.2, +76.3
     - +243.8, +97.3
     - not timed
   * - Gram partial
     - -55, 420
     - +230.9, +59.3
     - +40.8, +59.3
     - +14.7, +83.1
     - +48.0, not separated
   * - antenna bus
     - -35, 575
     - +135.5, +34.2
     - +204.2, +78.9
     - +170.3, +75.5
     - not separated, +33.7
   * - scan in, ``func``
     - -35, 540
     - +188.7, +5.1
     - +169.1, +33.3
     - +188.8, +37.5
     - not timed
   * - scan out, ``func``
     - -35, 600
     - +104.8, +63.2
     - +180.6, +103.8
     - +176.0, +106.3
     - not timed
   * - scan in, ``shift``
     - -35, 4130
     - +5581.5, +5.1
     - +5561.9, +33.3
     - +5581.5, +37.5
     - not timed
   * - scan out, ``shift``
     - -35, 4140
     - +5547.6, +63.2
     - +5623.3, +103.8
     - +5618.7, +106.3
     - not timed

The flat run reports the Gram and antenna outputs as one group. Its worst
output setup path ends in a Gram adder and its worst output hold path at an
antenna pin, so the other figure of each bus is only known to be no worse. At
TT, and in mode ``shift`` at every corner, each group has positive slack in
the sign-off runs of both levels.

The Gram outputs are the tightest crossing. On the final top layout the path
from ``u_slice1/gram_data[25]`` to ``u_gram_add_l1_0.sum_data[48]`` is the
top's worst setup path at +14.7 ps.

The slack hides that two budgets are exceeded on the real spine. Where the
slice alone and the flat run time the same path, the difference of their
slacks is what the real outside part takes beyond its budget:

- From ``bc_valid`` to ``clockgate$_76`` of ``u_slice1``, setup is +515.3 ps
  alone and +478.5 ps flat. The outside part takes 36.8 ps more than the
  215 ps input budget. Repair put two buffers and an inverter on that wire,
  where the derivation counted one buffer.
- From ``gram_data[0]`` of ``u_slice7`` to ``u_gram_add_l1_3``, setup is
  +240.0 ps alone and +48.0 ps flat. The outside part takes 192 ps more than
  the 420 ps output budget, about 612 ps in all. From the slice pin the path
  needs 568.8 ps through one buffer and the 24-bit adder, where the
  derivation counted 13.7 ps of wire and a 297 ps adder.

Hold agrees or favours the layout. ``ant_data[35]`` has +34.2 ps alone and
+33.7 ps flat at FF, and ``inv_valid`` into ``clockgate$_168`` has +56.4 ps
alone and +138.9 ps flat at SS.

The 40 ps allowed between the levels' clocks held. At SS the slices'
port-register means lie 3.7 to 16.0 ps below the top's port-register mean of
633.0 ps (flat timing against the top's whole run, both on the first routed
layout).

What is not covered
-------------------

- The derivation rests on hand-placed cells and the placement estimate of
  wire RC. Flat timing with extracted parasitics has since shown positive
  slack across the edge, but the input and Gram budgets are exceeded on the
  worst paths (above). Neither budget has been raised.
- The excess of the outside part is known for the two paths above only. It
  was not measured pin by pin.
- The flat run covers ``bc_*``, ``inv_*``, ``ant_*`` and ``gram_*``, not
  ``rst_n`` or the scan ports, and has not been run on the final top layout.
- Any change of the slice, the ECO included, must keep its own setup slack
  above the excess shown above (192 ps on the Gram outputs, 37 ps on the
  broadcast inputs at SS), or flat timing will fail although the slice meets
  its budgets.
- In mode ``shift`` the clock gates' test enable is held at 1, and OpenSTA
  then passes no clock edge through the ICG cells. A timing session of our own
  therefore reports the gated registers as unconstrained in that mode (1009 in
  the first slice netlist). Sign-off times them, so the mode is judged there.
