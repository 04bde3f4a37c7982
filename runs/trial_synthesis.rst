Trial synthesis and the MAC unit count
======================================

The first synthesis of the full RTL decides ``MAC_UNITS`` and checks the cell
estimates of the plan (26,000 per slice, 17,000 at the top). All counts are at
SS with RVT, LVT and SLVT cells, registers kept, before scan and placement.

Slice
-----

The slice was synthesized with four MAC units. A unit synthesized alone, with
hierarchy kept, counts 4,805 to 4,853 cells, so a fifth unit adds about 4,830
cells plus its share of the operand routing.

==================  ============  ===========================
MAC_UNITS           cells         distance from 26,000
==================  ============  ===========================
4 (synthesized)     24,574        1,426 below
5 (4 + one unit)    about 29,400  about 3,400 above
==================  ============  ===========================

Four units come nearest the estimate, and four is also the smallest count that
precodes a subcarrier in eight cycles, so ``MAC_UNITS`` stays at 4. The first
synthesis of an earlier RTL counted 22,224 cells; the count above is for the
RTL as committed.

By unit (hierarchy kept, same run settings):

===================  ======  =====
unit                 cells   flops
===================  ======  =====
``prc_cmac`` (x4)    19,321  2,220
``prc_weight_form``   2,777    822
``prc_slice_ctrl``      939    363
``prc_out_stage``       853    199
slice top               785    288
``prc_gram_out``        766    195
``prc_coef_store``      314     96
===================  ======  =====

Top
---

The top was synthesized with the slices as black boxes.

=====================  ======  =====
unit                   cells   flops
=====================  ======  =====
``prc_inverse``        11,483  2,583
``prc_ingress``         7,966  2,697
``prc_bcast_stage``     2,929  1,428
(11 stages)
``prc_gram_add``        2,386    365
(7 stages)
``prc_scheduler``       1,949    321
=====================  ======  =====

The top comes to about 27,000 cells against the plan's 17,000. The plan left
out two things. The ingress holds both group tables (1,664 flops) and an 8-deep
coefficient queue (616 flops) in registers, and the inversion engine keeps an
input bank, the working matrix and the held result in registers (2,583 flops)
around its 56-bit accumulator. We correct the planned top size to 28,000 cells
at first synthesis. That stays under the 34,000 cells that the specification's limits plan for the top, so
no limit changes. With inferred clock gating the engine falls to about 9,400
cells, which the flow uses.
