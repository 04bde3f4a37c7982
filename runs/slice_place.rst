Slice placement
===============

This run takes ``prc_slice`` from the RTL of the design description through
synthesis, floorplan, power grid, scan insertion, global placement, chain
stitching and detailed placement, with placed timing at SS. It is made by
``make slice-ci``, which also runs the placed-design checks, and takes about
half a minute on eight threads. The slice RTL was still changing during the
run, so the figures below are for the RTL as it stood at the last run.

.. image:: slice_placed.png
   :width: 70%

Synthesis
---------

The counts of the first synthesis of the slice RTL, and of the last one, are
below. Both are at SS with RVT, LVT and SLVT cells. Logic excludes buffers and
ties.

===========  =================  ==========
Cells        First synthesis    Last run
===========  =================  ==========
All          22,224             24,574
Logic        22,219             24,569
Flops         3,728              4,183
Clock gates     230                228
Inverters     4,716              4,613
Buffers           4                  4
Ties              1                  1
Macros            9                  9
SLVT share    20.5%               8.9%
===========  =================  ==========

The output stage reads only bits 26:11 of its conversion input register, so the
other bits were first removed as unread. They are now held by the synthesis
settings, and the cell count script fails unless all 31 bits of
``conv_in_re`` and ``conv_in_im`` are present.

Outline
-------

The core is sized from the synthesized netlist, with every flop counted at the
size of its scan flop, because the swap happens after the outline is fixed.

* Cells 3,886 um2, taps 85 um2 (estimate), macros 3,160 um2, so 7,131 um2 at
  56% needs a core of 12,734 um2.
* The die is 114 um wide, so that with the 6 um channel to the next slice the
  pitch is 120 um, ten top-level strap steps of 12 um. The macro row needs
  about 110 um of core (four mirrored pairs, one single macro, five pin
  channels of 4 um, and at least 14 um of rows east of the row, so that those
  rows get taps). The rows there are 16.5 um wide.
* The core top lies on a 2.16 um step, so that it ends on a row and the macro
  pins land on M4 tracks. That gives a core of 112.9 x 111.8 um and a die of
  114.0 x 112.9 um, 56.5% full by the estimate.

Results
-------

Global placement is timing-driven, followed by port buffers and electrical
repair. The chains are stitched from its placement. The last stage builds the
``scan_en`` tree, legalizes, repairs setup and legalizes again. Clocks are
ideal at both points, with 5% OCV, 10% on the memories and 30 ps of setup
uncertainty.

=======================  ==================  ====================
Figure                   Global placement    Detailed placement
=======================  ==================  ====================
Setup WNS (SS)           +39.9 ps            +28.7 ps
Setup TNS (SS)           0                   0
Hold WNS (SS)            -16.0 ps            -41.6 ps
Hold WNS (FF)            -23.6 ps            -44.5 ps
Standard cell area       3,997 um2           3,987 um2
Utilization of the core  57.0%               56.9%
Buffers                  747                 570
SLVT share               10.0%               9.9%
=======================  ==================  ====================

The setup goal of -51 ps is met with 80 ps to spare. Between the two columns
the stitched chains, which load every flop output once more, took setup to
+21.2 ps, and legalization took it to +10.8 ps. The setup repair won back
18 ps. The three worst endpoints are in the complex multipliers:

====================================  ======================================  =======
Start                                 End                                     Slack
====================================  ======================================  =======
``gen_cmac[2].u_cmac.lower_rr[6]``    ``gen_cmac[2].u_cmac.real_rr[35]``      28.7 ps
``gen_cmac[3].u_cmac.lower_ri[6]``    ``gen_cmac[3].u_cmac.real_ri[35]``      32.5 ps
``gen_cmac[2].u_cmac.conj_a``         ``gen_cmac[2].u_cmac.sum_im[36]``       32.8 ps
====================================  ======================================  =======

The worst path is a carry chain of 24 full adders and majority gates, each 25
to 40 ps, with short wires. Synthesis chose the chain because its estimate
gave it the time, so it is the first place to look if the clock tree or
routing takes more than 29 ps::

     3    2.2   39.0   65.2   65.2 v gen_cmac[2].u_cmac.lower_rr[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   50.3   25.0  119.7 ^ _32310_/CON (FAx1_ASAP7_75t_L)
     1    1.8   77.7   37.8  384.4 ^ _32334_/CON (FAx1_ASAP7_75t_L)
     1    1.5   71.9   34.6  625.6 ^ _32372_/CON (FAx1_ASAP7_75t_L)
     1    0.6   12.6   30.9  918.4 ^ _32396_/Y (XOR2x2_ASAP7_75t_L)
                             918.4   data arrival time
                             947.1   data required time
                              28.7   slack (MET)

On the first synthesis of the RTL the worst paths instead started at the
operand select of the slice control (``u_ctrl.k_pipe[3]``), whose net fans out
to all four multipliers, at +45.0 ps.

Checks
------

* ``make slice-ci`` passes. It reads both modes' constraints with every
  warning taken as an error, finds no unconstrained endpoint, and finds the
  macros legal and every cell on VDD and VSS. The floorplan check passes at
  56.9% against 56% +/- 4, with four chains of 1,045 and 1,046 flops and all
  4,183 flops on them.
* ``make check-floorplan-negative`` turns the westmost macro the wrong way, and
  the floorplan check fails on its orientation and pairing as it should.
* The equivalence target proves the placed netlist equal to the RTL, with
  ``scan_en`` held at 0 and the scan outputs left out, in about 14 s.
* The early sign-off run on ``build/slice/early/prc_slice.def`` passes lock,
  taps, exceptions, constrained endpoints and constraints in both modes, with
  18,182 timed endpoints.

Stage times on eight threads were 3 to 5 s for synthesis, under 1.5 s each for
floorplan, power grid, scan swap and stitching, and 6 to 10 s each for global
and detailed placement.

Problems found
--------------

* The scan flops are made anew after the power grid is built, and at first
  had no supply connection. The supply check of ``slice-ci`` found them. Every
  stage now applies the supply connection rules before it saves.
* The blockage of the last pin channel started 10 nm east of the macro edge,
  because the channel was measured from the rounded slot position. The
  floorplan check found it, and the channel now starts at the macro edge.
* The first figures read from the stage reports were taken on wire estimates
  from before the last repair and legalization. The stages now estimate the
  wires again before they report.
* ``scan_en`` is held at 0 by the functional constraints, so the port buffers
  passed it by. It now gets its port buffer by hand, and its tree of 236 nets
  reaches all 4,411 scan and clock-gate enables.
* Hold at the ideal clock misses by up to 44.5 ps at FF. The four worst
  endpoints are the scan inputs of the first flops of the chains, fed from
  ``scan_in`` with a minimum input delay of -35 ps. Next come registers fed
  from the broadcast inputs, at -24 ps. Hold is repaired after the clock tree,
  so it is recorded here and not repaired.

Not checked
-----------

* No global route was run, so congestion in the 4 um pin channels is
  unjudged.
* The placement is not guided to the arrangement of the specification (MAC
  units under the weight buffers, output stage under the middle of the row).
  The placer packs the logic in the middle at a density of 0.70, which leaves
  the west edge under the channel buffer nearly empty.
* The fast library names the XOR and XNOR arcs of one RVT file differently from
  the slow one, so the timer passes over those arcs at FF. Hold at FF is
  therefore slightly optimistic on such cells.
* Shift-mode timing is not reported. Its constraints are read and checked in
  ``slice-ci`` only.
