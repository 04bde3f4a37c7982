Power at the slow corner
========================

This is the power record of release 2.1. Release 3.0 gates the memories'
clock and orders the slice's chains by clock net. Its figures, compared with
these, are in runs/power_recovery.rst.

The slice holds nine 256 x 32 memories (three 96-bit buffers), four MAC units,
weight forming, the Gram output, the output stage, control and the coefficient
store. The sign-off now takes power and the static drop of both levels at SS
(0.63 V, 100 C), the specification's corner, where release 2.0 took them at TT.
The slice's layout is release 2.0's. The top was placed and routed again with
the second M7 straps over the slices (runs/drop_ss.rst), which changed its
spine's placement slightly and none of its logic.

The SS figures are from the sign-off runs with ``--record`` of each level at
commit 36402e0 (both SIGNOFF PASS, workload run ``test=workload``, mode
func); the release run of 2.1 gives the same (release notes, Release 2.1). The release 2.0 TT
totals are those of its release run of commit 99db15d (runs/signoff.csv at
commit 978d95e), which records the total alone. The slice's TT parts come from
the TT run behind the sign-off record of commit d11bd8a, whose final DEF and
GDS match today's slice by hash. The top's TT parts were not recorded.

Sign-off parts
--------------

Power in mW, from ``report.json`` of each run.

.. list-table::
   :header-rows: 1

   * - part
     - slice, TT (2.0)
     - slice, SS
     - top, TT (2.0)
     - top, SS
   * - total (``power_mw``)
     - 64.92
     - 62.71
     - 527.11
     - 508.66
   * - internal
     - 31.13
     - 29.95
     - not recorded
     - 3.49
   * - switching
     - 5.59
     - 4.30
     - not recorded
     - 3.13
   * - leakage
     - 1.20
     - 1.46
     - not recorded
     - 0.34
   * - clock
     - 2.26
     - 1.79
     - not recorded
     - 3.93
   * - sequential
     - 4.46
     - 3.66
     - not recorded
     - 1.41
   * - combinational
     - 6.20
     - 5.26
     - not recorded
     - 1.63
   * - macro
     - 51.99
     - 51.99
     - not recorded
     - 501.69
   * - drop VDD, VSS
     - 0.535%, 0.516%
     - 0.515%, 0.499%
     - 1.25%, 1.39%
     - 1.21%, 0.96%

The drop rows are those of the grid of release 2.1, with the second straps;
runs/drop_ss.rst compares them with release 2.0's grid at SS. The top's parts
other than macro are its own cells. The top counts each slice with its own
run's power, so its spine drew 527.11 - 8 x 64.92 = 7.74 mW at TT and
508.66 - 8 x 62.71 = 6.97 mW at SS.

The slice draws less at SS. The memories give 51.99 mW at both corners,
because the kit has one typical Liberty view of ``fakeram7_256x32`` (25.0 mW
for the nine) and the configuration adds the specification's 3.0 mW for each
instance (27.0 mW). The standard cells fall from 12.93 to 10.72 mW. Their
internal and switching power scale with the square of the supply (0.81 from
0.7 to 0.63 V), while their leakage rises about seven times (0.042 to
0.299 mW). At the same 160 VDD and 144 VSS landing points the slice's drop in percent
rose at SS (VSS 3.61 mV at TT, 4.01 mV at SS, both at ``u_chbuf.u_bank0``),
because the memories draw the same power from a lower supply; with release
2.1's 304 points for each net it is 3.14 mV.

Slice power by unit
-------------------

``make slice-power-breakdown`` writes the tables below from the run's
``power/instances.tsv``, the final DEF and netlist, and the cells' LEF. Every
instance of the run must be in the final DEF, and the instances must add up to
the run's total, internal, switching and leakage power within 0.5%, or the
target fails. A copy of the run's table cut inside line 40,927 stops it at
that line, and a copy with one memory's internal power doubled stops it at
the total (65.355 against 62.711 mW).

Synthesis keeps the hierarchy only in the names of registers, clock gates and
memories. Its 20,516 numbered cells count for the unit whose registers capture
their output (20,224 cells). Where several units capture it, or only ports and
scan pins do, the cell counts for the unit that launches its inputs (290
cells). A reset inverter and a tie cell are left over. The 205 clock gates
that synthesis adds count for the unit of most of the registers behind them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - TT mW
     - SS mW
     - SS share
   * - MAC units 0, 1, 2, 3
     - 4,981, 4,976, 4,984, 4,985
     - 2.163, 2.107, 2.141, 2.138
     - 1.812, 1.776, 1.786, 1.794
     - 11.4%
   * - weight forming
     - 1,843
     - 0.255
     - 0.218
     - 0.3%
   * - Gram output
     - 798
     - 0.040
     - 0.036
     - 0.1%
   * - output stage
     - 891
     - 0.555
     - 0.459
     - 0.7%
   * - control
     - 690
     - 0.316
     - 0.257
     - 0.4%
   * - SRAM interface (coefficient store, read registers and their gates)
     - 777
     - 0.238
     - 0.223
     - 0.4%
   * - SRAM macros (Liberty, then 9 x 3.0 mW added)
     - 9
     - 24.993 + 27.000
     - 24.993 + 27.000
     - 82.9%
   * - clock tree (183 tree buffers, 9 memory clock buffers)
     - 192
     - 1.931
     - 1.500
     - 2.4%
   * - hold buffers
     - 2,604
     - 0.314
     - 0.250
     - 0.4%
   * - timing repair
     - 1,035
     - 0.686
     - 0.568
     - 0.9%
   * - design repair
     - 4
     - 0.002
     - 0.002
     - 0.0%
   * - port buffers (with the scan enable's)
     - 245
     - 0.043
     - 0.036
     - 0.1%
   * - taps and fill
     - 26,496
     - 0
     - 0
     - 0
   * - total
     - 55,512
     - 64.922
     - 62.711
     - 100%

The sign-off's clock part at SS (1.792 mW) is the tree's buffers (1.500 mW)
and the 228 clock gates (0.292 mW), and its sequential part (3.664 mW) is the
flops. In the table the gates and flops stay with their units. Outside the
memories the MAC units take two thirds of the slice's power, and the clock
tree the next largest part. The 2,604 hold buffers take 0.250 mW, 2.3% of the
standard cells' power.

Leakage by threshold voltage
----------------------------

Standard cells without taps and fill, 29,007 in all.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - TT mW
     - SS mW
     - SS per cell (nW)
   * - SRAM macros
     - 9
     - 1.160
     - 1.160
     - 128,900
   * - SLVT
     - 2,737
     - 0.031
     - 0.190
     - 69.4
   * - LVT
     - 8,022
     - 0.008
     - 0.076
     - 9.4
   * - RVT
     - 18,248
     - 0.002
     - 0.034
     - 1.8

At SS the SLVT cells, 9.4% of the standard cells, carry 63% of their leakage.
The memories' leakage is Liberty's typical value at both corners.

Slice cells by step
-------------------

``make slice-cell-growth`` counts the cells of each stage's DEF by the step
that added them (the memories left out, as in the sign-off's count). The
totals leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - stage
     - synthesis
     - port buffers
     - design repair
     - timing repair
     - clock tree
     - hold
     - total
   * - floorplan, pdn, scan
     - 25,056
     - 0
     - 0
     - 0
     - 0
     - 0
     - 25,056
   * - global_place
     - 24,965
     - 245
     - 1
     - 1,166
     - 0
     - 0
     - 26,377
   * - stitched
     - 24,961
     - 245
     - 1
     - 1,166
     - 0
     - 0
     - 26,373
   * - placed
     - 24,961
     - 245
     - 2
     - 1,166
     - 0
     - 0
     - 26,374
   * - cts, shift_hold
     - 24,927
     - 245
     - 4
     - 1,035
     - 192
     - 2,136
     - 28,539
   * - routed, final
     - 24,927
     - 245
     - 4
     - 1,035
     - 192
     - 2,604
     - 29,007

Release 2.0 had the same 2,604 hold buffers in 29,007 cells. The steps are
these:

- Timing-driven global placement runs its own electrical repair (GPL-0107,
  +2.75% of area), which took out 91 inverters of synthesis and left 1,166
  buffers. The top has dropped these passes since release 2.0. The port
  buffers are 129 inputs, 115 outputs and the scan enable.
- Stitching the chains took out the four buffers that tied ``scan_out`` low.
- At the tree, setup repair removed 299 buffers and inserted 133, by its log.
  Between the placed and the tree's DEF, 259 of the placer's buffers and 34
  cells of synthesis are gone and 128 buffers are new. The tree has 183
  buffers, and each memory has a clock buffer of its own.
- The functional session's hold repair at the tree found 1,192 endpoints,
  worst -108.5 ps at ``gen_cmac[2].u_cmac.lower_ri[14]$_DFF_P_/SI``, and
  inserted 2,105 buffers, after 31 during setup repair.
- The shift session found no endpoint under the margin (hold +15.1 ps at SS,
  +11.0 ps at FF), since the SI pins had been padded in the functional session.
- After global route the worst hold slack was +7.8 ps at FF, so no endpoint
  failed. Repair found 17 and then 29 endpoints under the 11 ps margin of the
  slice's settings (``clock.hold_margin``). It inserted 11 buffers during
  setup repair and 457 after it, and resized 447 cells.

Hold buffers
------------

From the final netlist, each hold buffer by the pins that its output reaches
through logic, at SS. The pins column counts the distinct pins padded.

.. list-table::
   :header-rows: 1

   * - pin padded
     - at cts
     - at routed
     - buffers
     - pins
     - SS mW
   * - scan input, from a register behind another clock gate
     - 1,032
     - 298
     - 1,330
     - 988
     - 0.173
   * - register data, from an input port
     - 525
     - 30
     - 555
     - 196
     - 0.031
   * - memory input
     - 373
     - 2
     - 375
     - 239
     - 0.003
   * - output port
     - 100
     - 72
     - 172
     - 89
     - 0.016
   * - register data, from a register or memory
     - 31
     - 60
     - 91
     - 85
     - 0.017
   * - scan input, from a register behind the same clock gate
     - 40
     - 3
     - 43
     - 43
     - 0.006
   * - scan input, from a scan port
     - 24
     - 3
     - 27
     - 4
     - 0.000
   * - pins of several kinds
     - 11
     - 0
     - 11
     - 16
     - 0.004

The chains are ordered by placement alone, so 2,902 of the 4,183 hops join
registers behind different clock gates. Of those hops 990 carry a hold
buffer, against 46 of the 1,277 hops between registers behind the same gate.
The tree log gives the spread that the chains cross:

.. code-block:: text

   [WARNING CTS-0927] clk reaches a clock gate or divider 98.1 ps before its last register.
   [WARNING CTS-0928] By the timer the registers of clk lie 57.9 ps apart, over all ways and edges, derates included.

The other groups follow from the constraints and the memories' Liberty:

- The port budgets let the inputs (``bc_*``, ``inv_*``, ``rst_n``) change
  25 ps before the mean clock arrival, so each input path needs that much
  delay more than a path between registers.
- The output budgets hold ``gram_*`` 55 ps and ``ant_*`` 35 ps after the
  clock.
- The memory's Liberty asks 50 ps of hold on every input, and its write data
  comes straight from the forming registers and the coefficient store. Most
  of the 375 buffers pad ``wd_in``.
- Every repair pads to the 11 ps margin at SS and FF, since sign-off reads
  port paths about 6 ps worse than the flow's estimate.

Top
---

``make top-power-breakdown`` reads the top's run with its own copy of the
layout. Power at SS in mW.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SS mW
   * - slices (8 x 62.71)
     - 8
     - 501.680
   * - inversion engine
     - 8,372
     - 0.876
   * - broadcast stages
     - 3,014
     - 0.725
   * - ingress
     - 5,713
     - 0.613
   * - scheduler
     - 1,814
     - 0.130
   * - Gram adders, Gram registers
     - 1,148, 408
     - 0.035, 0.022
   * - clock tree
     - 1,574
     - 3.455
   * - timing repair, design repair
     - 5,179, 1,185
     - 0.809, 0.108
   * - port buffers
     - 730
     - 0.176
   * - hold buffers
     - 621
     - 0.011
   * - scan hop buffers, not attributed
     - 33, 37
     - 0.004, 0.002
   * - total
     - 143,424 (with taps and fill)
     - 508.645 (run 508.656)

The clock tree is half of the spine's 6.97 mW. The slices' row takes the
rounded 62.71 mW that the run's note gives, hence the 0.011 mW gap to the
run's total. Against release 2.0's top at SS (from a run of power and drop
alone on its layout: 1,709 clock tree cells at 2.971 mW, 430 hold buffers,
508.15 mW in all), the placement with the second straps has a clock tree of
fewer cells that draws 0.48 mW more, and 191 more hold buffers.

The top's chains follow the clock nets, and 145 of its 1,008 scan hops
between registers behind different clock gates carry a hold buffer, against
29 of 6,921 behind the same gate (66 of 1,018 on release 2.0's top at SS).
Release 1.1's top, whose chains were ordered by placement, had a hold buffer
on 1,772 of its 3,989 hops between different gates (a TT run of its layout,
33,314 cells, 4,510 hold buffers), the same cause as in today's slice.

Not checked
-----------

- Glitch power is not counted, since the workload runs without cell delays.
- The memories' power is Liberty's typical view and the specification's
  3.0 mW estimate at every corner.
- The units of the numbered cells follow from connectivity, not from
  synthesis, so logic that serves two units counts for one of them.
- The routed stage's hold repair names 29 endpoints under the margin but
  inserts 457 buffers. The log does not say which endpoints they serve.
- Release 2.0's top at SS was measured by a run of power and drop alone,
  on a layout that matches its release's top by the cells of each step, not
  by a hash of the release's DEF.
