Flat timing across both levels
==============================

This run times ``prc_top`` and its eight slices as one design, on extracted
wires at both levels. The top's final netlist is linked with the slice's final
netlist as a module, so ``u_slice0`` to ``u_slice7`` are timed through their
own cells and not through the slice's timing view. The top's parasitics are
read once, and the slice's once for each instance under its path. Both come
from each level's sign-off extraction. ASAP7 has one set of extraction rules,
so the SS and FF files of a level are the same.

Each session covers one mode at one corner, with the top's constraints for
that mode, propagated clocks and the clock tree taken as built. The SRAM's only
view is typical, so the session derates it by 10% as the slice's constraints
do. The router's timing engine runs the script (``flow/flat_timing.tcl``, called
through the make include in ``tools/``).

========================  ====================================================
Target                    What it runs
========================  ====================================================
``flat-timing``           func and shift at SS, then at FF, about 11 s each on
                          four threads and 1.25 GB, 46 s in all
``flat-smoke``            the same script on the slice alone with its own
                          constraints, 5 s in all
``flat-timing-negative``  func at SS with the parasitics of ``u_slice3`` left
                          out, which must fail
========================  ====================================================

Checks
------

Every line of a session is PASS or FAIL, and ``build/flat/top/summary.txt``
collects them. A missing input, a crash, a time-out (900 s) or a session that
ends without its closing line also fails.

==============  =============================================================
Check           Passes when
==============  =============================================================
link            all eight instances are bound to the slice netlist and hold
                cells, and every leaf cell has a timing view
spef            every instance got the slice's parasitics
annotation      no driver with a load lacks parasitics (178 tie and adder
                outputs without a load are left out)
setup, hold     the worst slack over all paths is at least 0
into, out of    the worst path through the slice pins ``bc_*`` and
                ``inv_*``, and through ``ant_*`` and ``gram_*``, has a slack
                of at least 0
port skew       every port register is within the larger of 5% of the period
                and 30 ps of the mean over all port registers of the slices
==============  =============================================================

The port registers are those behind ``bc_*`` and ``inv_*`` and in front of
``ant_*`` and ``gram_*``, 243 in each slice. Their arrival is midway between
early and late. Sign-off counts the same limit from the mean of all registers
at one level. Flat, the two means differ by 1.3 ps at SS.

Results
-------

Every check passed in all four sessions. The table compares the flat figures
with each level's sign-off, where the slice is timed alone and the top sees the
slices through their timing views.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +39.6         +31.7         +31.0
Hold, func, SS        +20.5         +25.4         +20.5
Setup, func, FF       +256.4        +189.8        +192.1
Hold, func, FF        +3.5          +9.4          +8.6
Setup, shift, SS      +5547.6       +5437.9       +5444.2
Hold, shift, FF       +3.5          +9.4          +8.6
====================  ============  ============  ============

TNS is 0 in every session. The worst setup path is the top's own
(``u_inverse.accumulator[54]``) and the worst hold path lies inside each slice,
on a scan path into ``u_weight_form.store[412]`` (+8.6 ps at FF). The slice's
worst hold alone, +3.5 ps from ``bc_index[2]``, was set by its input budget. On
the real wires, hold into the slices is no worse than +66.3 ps.

Paths across the slice edge:

================  =========  =====================================================
Path              Slack      From, to
================  =========  =====================================================
setup into, SS    +478.5 ps  ``u_bc_leaf1.out_valid`` to ``u_slice1/clockgate$_76``
hold into, SS     +138.9 ps  ``u_bc_leaf4.out_inv_valid`` to ``u_slice4/clockgate$_168``
hold into, FF     +66.3 ps   the same pair
setup out of, SS  +48.0 ps   ``u_slice7/u_gram_out.gram_data[0]`` to
                             ``u_gram_add_l1_3.sum_data[23]``
hold out of, SS   +80.3 ps   ``u_slice5/u_out_stage.ant_data[35]`` to ``ant5_data[35]``
hold out of, FF   +33.7 ps   ``u_slice6/u_out_stage.ant_data[35]`` to ``ant6_data[35]``
================  =========  =====================================================

The Gram output into the first adder stage has the least margin. Inside the
slice that path runs through five buffers of the slice's hold repair (172 ps
together), which the minimum output budget of -55 ps asked for::

                   23.4    0.3  656.8 ^ u_slice7/u_gram_out.gram_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3   36.3   87.4  744.2 ^ u_slice7/u_gram_out.gram_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    0.6   11.5   34.1  778.3 ^ u_slice7/hold3830/Y (BUFx2_ASAP7_75t_R)
   ...
        1    0.5   14.9   38.9  930.0 v u_slice7/hold3722/Y (BUFx4_ASAP7_75t_R)
        1    3.7   26.9   39.4  969.3 v u_slice7/output1928/Y (BUFx2_ASAP7_75t_R)
   ...
                               1538.1   data arrival time
   ...
                                 48.0   slack (MET)

If the Gram tree needs setup margin later, that budget is where to find it.

Port-register skew at func, in ps:

==========  ==========  ==========  ==================
Corner      Mean        Worst off   Spread of means
==========  ==========  ==========  ==================
SS          625.0       24.9        12.4 (617.0 to 629.3)
FF          349.5       17.3        8.7 (345.2 to 353.9)
==========  ==========  ==========  ==================

Within each slice the port registers span 32.1 ps at SS and 20.4 ps at FF,
the same in every slice. The limit is 50.9 ps. ``u_slice5`` is the earliest
slice at SS and ``u_slice1`` the latest, and the worst register is
``u_slice1/u_out_stage.ant_data[5]``. The shift mode gives the same arrivals
against a limit of 500 ps.

Negative test
-------------

With the parasitics of ``u_slice3`` left out, the session fails on the files
read and on annotation, as it should::

   FAIL  spef func SS: 7 of 8 block files read, none for u_slice3
   FAIL  annotation func SS: 32087 loaded drivers without parasitics (at most 0), 178 unloaded, 0 partly annotated
   PASS  setup func SS: WNS 31.0 ps, TNS 0.0 ps
   FAIL  hold func SS: WNS -30.7 ps

Setup still passes there, so without the annotation check the unread slice
would have gone unseen in that figure.

Open timer
----------

The func SS session was also run in OpenROAD's ``sta`` on the same inputs.
It took 7 min 24 s and 6.5 GB, and gave a worst setup of +31.7 ps (against
+31.0 ps) and the same worst hold (+20.5 ps). It listed the drivers of nets
that cross the slice edge (``u_slice0/hold2362/Y`` on ``gram_data[16]`` and
others) as without parasitics, so it did not join the slice's part of such a
net to the top's. It then stopped with a segmentation fault while reporting
the paths through the slice pins. The router's timing engine
joins the two parts (the net behind ``gram_data[25]`` carries 0.06 fF from the
slice and 1.71 fF from the top).

Not run or not checked
----------------------

- TT, and the recovery, removal, pulse-width, slew and load limits, which
  sign-off judges at each level.
- The open timer's figures for paths across the slice edge.
- On port paths the router's timing engine was more pessimistic than
  sign-off's timer on the slice alone: 15 ps at func FF and 30 ps at shift SS,
  on the path to ``scan_out[2]``. It takes the reference register's early
  clock arrival for the required time. Flat slack at the top's ports may carry
  the same difference.
- A new sign-off run of either level empties its folder first. A flat run
  started meanwhile fails on the missing netlist or parasitics, and must be
  run again once they are written.
