Own checks
==========

The sign-off command judges timing, layout, power and the bench, but a few
targets of the specification lie outside what it measures. We hold the design
to those with short checks of our own. Each one prints a PASS or FAIL line per
rule and stops make on any failure. A missing input, an unreadable line, a
crash, a simulation over its time limit (300 s) or a bench that does not
finish is a failure too.

``make checks`` runs them all, and ``make checks-negative`` feeds each one a
bad input and passes only if the check fails on it for the expected reason.
Every run writes into ``build/checks``. The simulations use two threads and
take a few seconds. ``make checks-eco`` runs the same checks on the slice after
the rounding ECO (its routed database and the netlist written from it, DEF,
abstract and sign-off reports) into ``build/checks_eco``, and ``make
checks-metal-eco`` after the metal-only ECO into ``build/checks_metal_eco``;
the top's database is the same in all three, since the ECOs change only the
slice.

Checks
------

.. list-table::
   :header-rows: 1

   * - check (make target)
     - the specification's target
     - script
     - reads
     - seen to fail on
   * - scan shift (``check-scan-slice``, ``check-scan-top``)
     - every chain shifts in mode ``shift`` (specification, Clocking, clock
       gating and test)
     - ``scan_shift.py``
     - each level's routed database, else its placed one, and the chain
       description from stitching
     - a chain description one flop too long (31 of 64 bits of chain 1
       wrong), and a netlist with one scan input tied low (32 of 64 wrong)
   * - control outputs after reset (``check-reset-top``, ``check-reset-slice``)
     - no control output is unknown once the minimum reset has ended
       (specification, Reset)
     - ``reset_top_tb.sv``, ``reset_slice_tb.sv``, ``sim_verdict.py``
     - the top RTL, and the slice netlist as above
     - a reset of one cycle (every ``antN_valid`` and ``antN_first`` unknown
       for 4 cycles), and an ingress without the reset of its error counter
       (``sts_error`` unknown from cycle 2)
   * - control outputs of the top netlist after reset
       (``check-reset-top-netlist``)
     - no control output of the top's netlist is unknown once the minimum
       reset has ended (specification, Reset)
     - ``reset_top_tb.sv``, ``sim_verdict.py``
     - the top's final netlist, else its synthesized one, with the slice's
       netlist (final, else placed) in all eight instances, from X and from a
       random start
     - a copy of the top netlist in which bit 0 of the ingress error counter
       holds its own value instead of taking the reset (``sts_error`` unknown
       from cycle 2)
   * - slice area (``check-slice-area``)
     - cells, taps and macros fill 65% +/- 4 of the core, and SLVT cells are at
       most 28% of the cells (specification, Floorplan)
     - ``slice_area.py``
     - the placed and the routed slice DEF, the floorplan plan and the flow
       settings
     - a small DEF with three SLVT cells of four (75%), and one filled to 32.5%
   * - top SLVT share (``check-top-slvt``)
     - SLVT cells are at most 28% of the top's own standard cells; the slices
       and memories are not counted (specification, Floorplan)
     - ``slice_area.py``
     - the top's final DEF, else its placed one
     - the small DEF with three SLVT cells of four (75%)
   * - slice row (``check-slice-row``)
     - the slices stand in one R0 row along the north edge with channels of at
       most 10 um, at a pitch that is a multiple of 12 um (specification,
       Floorplan and Power)
     - ``slice_row.py``
     - the top's final DEF, else its placed one, and the slice LEF
     - a small top DEF with slice 3 moved 12 um east (an 18 um channel and an
       overlap)
   * - static drop (``check-ir``)
     - the drops of both levels add up to at most 2.5% on each rail
       (specification, Power)
     - ``ir_sum.py``
     - both levels' sign-off reports
     - small reports with 0.9% and 1.8% on VDD, and a missing report
   * - north edge (``check-north-edge``)
     - the current that the slice's run draws through each landing point,
       carried on the top's M7 straps and V6 arrays from the chip's M8
       crossings, plus the slice's own drop there, stays within 2.5% of the
       supply on each rail; the landing points draw the slice's power, and the
       slice's run is at 0.63 V (specification, Power)
     - ``north_edge_drop.py``
     - the slice's and the top's sign-off runs, the top's final DEF and its
       feed points
     - a one-slice case that passes, then the same without the feed row at
       y = 114 um, with straps 100 times thinner, with a run at 0.7 V, with
       10% more power than the sources draw, and with no slice run
   * - antenna pins (``check-antenna-pins``)
     - every slice has its antenna pins at the same offsets, and the top's
       ``antN_*`` pins lie straight north of slice N's (specification,
       Floorplan)
     - ``antenna_pins.py``
     - the top's final DEF, else its placed one, the slice LEF and the slice's
       own DEF
     - a small top DEF with ``ant5_data[1]`` moved 0.288 um east
   * - supply pins (``check-supply-pins``)
     - the chip grid can land on the top's abstract at every feed point, and
       the top on the slice's at every landing point (specification, Power)
     - ``supply_pins.py``
     - the feed points of the top's sign-off configuration and the landing
       points of the slice's, and both levels' hand-off abstracts of the same
       state
     - release 3.0's top abstract as the router wrote it (0 of 768 VDD and 0
       of 715 VSS feed points on a pin), a copy of the fixed one with its
       first VDD strap written as an obstruction (6 feed points off their
       pin), and a configuration with the first VDD feed point moved 6 um east
       onto a VSS strap
   * - clock trunk (``check-trunk``, ``check-trunk-negative``)
     - the clock from ``clk`` at the middle of the south edge reaches every
       slice over a balanced trunk (specification, Clocking, clock gating and
       test). The 35 trunk cells are fixed and untouchable, with the
       settings' cell for each level. Each stands within 2 um of its H-tree
       node between the slices' clock pins, in its level's row, with the root
       under ``clk``. The wire from ``clk`` to the eight taps, summed from pin
       to pin, differs by at most 1 um, and the 28 trunk nets carry the
       trunk's rule
     - ``flow/check_trunk.tcl`` in the router, ``flow/tests/break_trunk.tcl``
     - the placed top's database of ``TRUNK_CHECK_BUILD`` (``build/top`` by
       default) and the top's settings
     - copies of the placed top with eighth node 1 moved 5 um east, with half
       node 0 on a ``BUFx8``, and with tap 5 lacking its second buffer, and a
       build folder without a placed top

The scripts are in ``flow/checks``, and the small bad inputs in
``tests/cases/checks``.

Notes
-----

* The scan bench is written for the level at hand from the netlist's ports and
  the chain description, so the top's chains need only their own description
  with ``scan_in``, ``scan_out``, ``length`` and ``output_inverted`` for each
  chain. Each chain gets a marker (``11101000``) and then 0011 repeated at a
  phase of its own. We compare 64 bits at each scan output, so a chain one
  flop longer or shorter, or two crossed chains, cannot pass.
* ASAP7 scan flops have only QN, so a bit changes sign at every flop. The
  chain description says whether a chain's output is inverted.
* The simulations run on the kit's cell models. The kit models only RVT
  cells, so the LVT and SLVT names are read from renamed copies made in the
  build folder at run time.
* The top's netlist runs on the kit's models alone. The bench's clock gate
  model, which the RTL run needs, would replace the kit's ``ICGx1`` model
  there, and the slice netlist has larger clock gates for which only the kit
  has models.
* The area check leaves fill and decap cells out of the utilization, which
  counts only cells, taps and macros.
* The pin checks take the positions within 0.02 um, which keeps both pins of a
  pair on one M5 track.
* A feed or landing point passes the supply pin check only if it lies inside
  or on the edge of a pin rectangle of its own net on its own layer. A point
  on the other net's pin or on an obstruction alone fails. The check reads the
  abstracts in ``build/handoff``, and ``make checks`` writes them with the
  hand-off rules when they are missing (three router sessions for the top,
  about 25 s).

Results
-------

On release 5.0's layouts (runs/own_checks.txt) all 13 checks passed in each
of the three states: the closed layouts (``make checks``), the slice after the
rounding ECO (``make checks-eco``) and after the metal-only ECO (``make
checks-metal-eco``), the first on the flow's build and the
other two in a fresh clone of commit 0d11399 after the ECO configurations'
release runs. The supply pins' negative test and the
other negative tests failed as they should. The scan shift passes through the
four chains of the routed slice (1,058, 1,058, 1,058 and 1,057 flops, chain 3
inverted) and the four chains of the routed top (1,990 flops each), from X and
from a random start. The control outputs are known in all 41 cycles after
reset at the top (RTL), in the routed slice netlist and in the top's final
netlist with the slice's netlist in all eight instances. The slice fills
66.8% of its core after placement and 68.5% after routing, with SLVT shares
of 11.4% and 10.3%. The top's SLVT share is 9.5% of its 29,841 cells. The
slice row, the antenna pins and the slice frame pass on the final layouts.
The static drop adds up to 1.43% on VDD and 1.15% on VSS, and the north edge
reads 1.34% and 1.57%. The hand-off abstracts put all 1,483 feed points of
the top and 608 landing points of the slice on pins of their own nets.
``make check-trunk`` and ``make check-spares`` are not
part of ``make checks``; CI runs them on placed layouts.
