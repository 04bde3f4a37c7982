Integration notes
=================

Salween-PRC is delivered as the top level ``prc_top`` with eight copies of the
hardened slice ``prc_slice`` inside. These notes say what the chip around it must
provide and what it may rely on.

Stream sources
--------------

- The fronthaul termination sends a slot's CONFIG after the previous slot's first
  SYMBOL, and each OFDM symbol as one SYMBOL packet that starts at PRB 0 and
  covers the carrier's PRBs (273 for a 100 MHz carrier at 30 kHz).
- For full rate, the layer source presents both beats of a subcarrier in
  consecutive cycles. It may start a subcarrier in any cycle; the design takes
  it in its next window, so the source never needs to know the frame phase.
- The SRS estimator may send a slot's SRS packets before that slot's CONFIG
  arrives; they wait. It must not assume that ``coef_ready`` stays high inside a
  packet.
- Both ready outputs are register outputs, and both streams are budgeted at the
  specification's port delays (410 ps for the layer stream, 510 ps for the
  coefficient stream).

Outline
-------

The die is 960.0 x 131.76 um (126,490 um2). The slices (114.0 x 97.74 um
each) stand along its north edge with their origins at x = 2.976 + 120n um
and y = 31.86 um, all in orientation R0, so their north edges lie at
y = 129.6 um. The top's pins are on the south edge (``clk``, ``scan_en`` and
the scan ports), the west edge (both streams, status and ``rst_n``, on M4 and
M6) and the north edge (the antenna buses, on M5). Only the north pins moved
with release 2.0's shorter die, by its height. Their horizontal positions and
order are those of release 1.1.

IFFT side
---------

Slice N drives ``antN_valid``, ``antN_first`` and ``antN_data`` from its north
edge, and the top continues each pin straight north at the same horizontal
position, on M5. Within a bus the pins run from the west in this order:
``antN_first``, ``antN_valid``, then ``antN_data`` from bit 0 (antenna 8N, I)
to bit 63 (antenna 8N+7 in the second half of each beat, Q). The document
Antenna pin order lists every pin with its position, and ``make
pin-order-check`` holds it to the layouts. All 64 antennas carry a subcarrier
in the same cycles, and the IFFT chains need no alignment of their own.

Clock arrival at the ports
--------------------------

``clk`` enters at the middle of the die's south edge. The design has one clock
domain and nothing asynchronous. Every port delay of the top counts from the
mean clock arrival at the top's port registers, not from the ``clk`` pin. A
stream source or IFFT chain that is clocked at that mean has the full budget
of its port, so the chip's clock tree should reach them at that time.

The top's clock is a trunk from ``clk`` to a tap under each slice and local
trees by unit below it (specification, Clocking, clock gating and test). The
chip's target is the measured mean arrival at the top's port registers,
made up as follows.

.. list-table::
   :header-rows: 1

   * - part
     - SS (ps)
     - FF (ps)
     - run
   * - trunk: ``clk`` to the taps' inputs, mean of eight
     - 318.0
     - 194.6
     - ``make top-spine-clock``
   * - pin buffer: tap input to the slice's clock pin, mean
     - 26.9
     - 15.1
     - ``make top-spine-clock``
   * - slice: clock pin to the slice's port registers, mean, flat
     - 227.7
     - 126.3
     - ``make flat-timing``
   * - the slices' port registers, flat
     - 572.6
     - 336.0
     - ``make flat-timing``, ``runs/flat_timing.txt``
   * - the top's registers, flat
     - 590.3
     - 322.2
     - ``make flat-timing``
   * - the top's port registers, against the top's registers
     - +1.7
     - +0.1
     - ``make top-spine-clock``

The chip's tree should reach the top's port registers at 590.3 ps at SS and
322.2 ps at FF after ``clk``: the top's registers' mean in the flat run, from
which the port budgets count, with the port registers within 2 ps of it. All
rows are for release 5.0's closed layouts, times midway between early and
late; the trunk and pin buffer rows come from the top's own session on its
extracted parasitics, the others from the flat run across both levels. TT was
not run. The local trees are balanced at SS against the slice view's latest
register, so the top's registers come 17.7 ps after the slices' port
registers at SS, and 13.8 ps before them at FF. At every corner the slices'
port registers lie within 17.2 ps of their mean in the flat run, against a
limit of 50.9 ps. Release 4.0's tree reached the top's registers at 565.2 ps
at SS and 310.7 ps at FF. Release 5.0's slices take longer, because their
spare flops hang on the slice's tree, so the chip's tree must be matched to
the new arrival.

Not measured: any corner but SS and FF.

Reset length
------------

``rst_n`` is synchronous and active low, and ``clk`` must run while it is low.
It must be held low for at least 16 consecutive cycles. It is timed like a data
input, with 410 ps of input delay in mode ``func``.

- The pin is registered once at the west end, and the broadcast tree carries
  the reset to every slice four cycles after the pin, to all slices in the same
  cycle.
- The 16 cycles clear the broadcast tree, the slices' pipelines and the Gram
  reduction tree before the top logic leaves reset.
- ``lyr_ready`` and ``coef_ready`` are low in every cycle whose previous cycle
  or the one before had ``rst_n`` low, and rise within 16 cycles after
  ``rst_n`` returns high if the streams have work.
- ``antN_valid`` is low from the fifth cycle after ``rst_n`` is first low until
  the first subcarrier launched after the reset. The last subcarrier before a
  reset may be cut short.

The bench's ``reset_min`` test cuts an SRS packet and a SYMBOL with a reset of
16 cycles, and ``reset_mid`` resets while antenna beats are leaving. Both pass
in the top's sign-off (``runs/signoff_top.txt``). The four-state checks find
every control output known in the 41 cycles after a 16-cycle reset, on the
top's RTL (``make check-reset-top``), on the slice's final netlist
(``make check-reset-slice``) and on the top's final netlist with the slice's
netlist in all eight instances (``make check-reset-top-netlist``), the
netlists from X and from a random start (all in ``runs/own_checks.txt``). A
reset of one cycle leaves ``ant0_valid`` unknown (``make
negative-reset-short``). Lengths between 2 and 15 cycles were not tried.

Power feed points
-----------------

The chip grid feeds the top's M7 straps where its M8 straps cross them. The
top's drop was analysed with the M8 straps running east to west across the
whole die, every 24 um for each net, VDD at y = 6 + 24k um from the die's south
edge and VSS 12 um above each. On the die of 131.76 um that is six VDD straps
(y = 6 to 126 um) and five VSS straps (y = 18 to 114 um); the VSS strap at
y = 138 um of the taller die falls off it. The chip's grid must land on these
points, or the drop must be analysed again with the real ones. From release
2.1 the chip's grid must also land on the second straps over the slices, 288
VDD and 320 VSS crossings more than release 2.0. The feed points are listed in
the sign-off configuration (``signoff/prc_top.toml``, ``[power]``). In the
top's hand-off abstract every M7 strap of VDD and VSS, the second straps
included, is a pin shape of its net over its full length and no longer an
obstruction, so each feed point lies on a pin of its own net (``make
check-supply-pins``).

- The top's M7 straps run north to south every 12 um for each net, VDD at
  x = 5.704 + 12k um and VSS at x = 11.704 + 12k um. That is 2.728 um (VDD) and
  8.728 um (VSS) east of each slice's west edge, because the slice pitch of
  120 um is a multiple of 12 um.
- Over each slice, and only there, a second strap of each net lies midway
  between them: VSS at 5.728 um and VDD at 11.728 um east of the slice's west
  edge, then every 12 um, over the slice's full height. They stop at the
  slice's edges, so the spine keeps its tracks.
- The crossings give 768 VDD and 715 VSS feed points (480 and 395 before the
  second straps). The sign-off configurations list them, and ``make
  top-power-sources`` fails where they differ from the layout.
- Each slice is fed only where the top's M7 straps cross its own M6 straps:
  19 VDD columns and 19 VSS columns by 16 rows, 304 points for each net, the
  same in every slice. ``make check-power-sources`` holds the slice's
  configuration to them.
- The north 15.6 um of each slice (top y = 114 to 129.6 um) lies beyond the
  last VSS strap, so its VSS landing points are fed through the M7 straps
  from below only.

Power and drop are analysed at SS (0.63 V, 100 C). Static drop is shared as
1.0% in the slice and 1.5% at the top, at 3 mW for each active SRAM, against
the specification's 2.5% of 0.63 V per rail.

.. list-table::
   :header-rows: 1

   * - rail
     - slice
     - top
     - together
     - north edge
   * - VDD
     - 0.35%
     - 0.88%
     - 1.22%
     - 1.34%
   * - VSS
     - 0.66%
     - 0.69%
     - 1.36%
     - 1.57%

The slice and top figures are those of the sign-off runs of each level at SS
(the slice with the feed points above, the top with each slice counted at the
45.49 mW of its own run), and ``make check-ir`` adds them. The top's analysis
draws each slice's current at one node, and that node is the top's worst point
on both rails (VDD 5.52 mV against 3.35 mV at the top's own worst cell, VSS
4.38 mV against 3.88 mV). The M7 straps and V6 arrays between the chip's M8
straps and the slices' landing points are therefore analysed by ``make
check-north-edge``: it puts the current that the slice's run draws through
each landing point on those straps, fed at the M8 crossings, and adds the
slice's own drop at that point. Its worst points lie in the slices' north half,
VDD at 114.9 um between the straps at 102 and 126 um, VSS at 123.9 um above the
last VSS strap. It leaves out the slice's M5 straps, which run beside the M7
straps and carry part of the current, so its figures are upper estimates. With
one strap per 12 um column it read 18.48 mV (2.93%) on VDD and 22.75 mV
(3.61%) on VSS. The drop with the chip's real bumps and M8 and M9 straps was
not analysed.

Scan chains
-----------

Scan is full, with mux-D scan flops, and there are 36 chains. Chain i of slice
n runs from ``scan_in[4n+i]`` to ``scan_out[4n+i]``, and the top's own four
chains from ``scan_in[35:32]`` to ``scan_out[35:32]``. In mode ``shift``
``scan_en`` is held high and ``clk`` runs at 10 ns. The clock gates open while
``scan_en`` is high. Sign-off times ``scan_en`` in mode ``shift`` as an input,
with the scan inputs' delays at the top and its own budget in the slice (Port
budgets, Slice budgets), so the capture cycle may follow the last shift
directly.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - output
   * - slice chain 0, 1, 2 (``scan_in[4n]`` to ``[4n+2]``)
     - 1058
     - as shifted in
   * - slice chain 3 (``scan_in[4n+3]``)
     - 1057
     - inverted
   * - top chains 32 to 35
     - 1990
     - as shifted in

A full load takes 1990 shifts, 19.90 us at 10 ns. Every count includes the
spare flops. The lengths and the inverted
outputs come from the stitching stages (``make slice-stitch``, ``make
top-stitch``), which order each chain by placement and write the cell order
that test generation needs. The top's chains take the flops of one clock net
together, so that chain neighbours share their clock path.

``make check-scan-slice`` shifts 64 bits through each chain of the final slice
netlist, and ``make check-scan-top`` through the top's four chains of the placed
top, from X and from a random start (``runs/own_checks.txt``). Not simulated:
the slices' chains through the top's ports, and the top's chains on the routed
top. Sign-off times mode ``shift`` at both levels; the README's Targets and
results gives the present layout's setup slack in that mode.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layouts, so that a late change
can be made in the metal and via layers alone. A cluster holds two INVx1,
BUFx2, two NAND2xp5, two NOR2xp33, AND2x2, OR2x2, AOI21xp5, OAI21xp5,
AOI22xp5, OAI22xp5, XOR2xp5, XNOR2xp5, a scan flop SDFHx1 and its own TIELO
and TIEHI, all of the RVT flavour. Cells are named
``spare_CLUSTER_KIND_INDEX``, for example ``spare_grid_21_nand2xp5_1``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - where
   * - slice
     - 48
     - 16 on a 4 x 4 grid under the macro row (``grid_RC``), 15 at each
       group of conversion input registers (``re_in_N``, ``im_in_N``) and
       one at each group of conversion output registers (``re_out_0``,
       ``im_out_0``)
   * - top
     - 26
     - 24 along the spine every 40 um (``spine_N``), one beside the
       inversion engine (``engine``) and one beside the scheduler
       (``scheduler``)

The metal-only ECO of release 5.0 takes 62 spare gates of each slice
(32 NAND2, 18 NOR2, 6 AND2, 2 OR2, 2 OAI21 and 2 inverters, ``make
metal-eco-record``) and leaves 658 spare gates and all 48 spare flops. Its
GDS differs from the rounding ECO's on M2 to M6 and V1 to V5 only, at both
levels (``make metal-eco-layers-slice`` and ``make metal-eco-layers-top``);
these are the masks that change. The top's spares are untouched.

A later change takes spares as ``flow/metal_eco.tcl`` does. A gate is free
while every input sits on its cluster's tie (NAND2, AND2, AOI and OAI
inputs on the high tie, the rest on the low one) and its output is
unconnected. The change clears dont_touch on the cells that it takes, moves
their inputs off the ties, routes only the touched nets with the base layers
frozen, and leaves a gate whose output it frees in place, unread. A spare
flop is clocked from an ungated leaf and sits in a scan chain with D on the
low tie, so a change that takes it rewires only its D input and what its
output drives. Each new configuration needs the sign-off's ``[frozen]`` table
with ``base_layers`` against the previous layout.

Hand-off files
--------------

``make handoff`` writes both levels in three states, closed
(``closed``), after the rounding ECO (``eco``) and after the metal-only ECO
(``metal_eco``), to ``build/handoff/LEVEL/STATE`` and lists every file with
its size and SHA-256 in ``build/handoff/MANIFEST.txt``. ``make
handoff-closed`` writes the closed state alone. Both ECOs keep the top's DEF
and netlists, so only the top's GDS and timing views change with them.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``DESIGN.gds``
     - the merged layout
   * - ``DESIGN.lef``
     - the abstract
   * - ``DESIGN_CORNER.lib``
     - the timing view at slow, typical and fast, written from the
       functional constraints without port drivers, one session a corner
   * - ``DESIGN.v``, ``DESIGN_physical.v``
     - the netlist without and with tap and fill cells
   * - ``DESIGN_CORNER.spef``
     - parasitics extracted with the platform's rules, one session a corner
   * - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``, ``DESIGN.func_undriven.sdc``
     - the constraints of both modes, and the one that the timing views were
       written from

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same wires. The constraints take their port delays from the
sign-off tool's ``at_mean_arrival``, which must be available where they are
read. The SRAM has no layout in the kit and stays an empty cell in both GDS
files.
