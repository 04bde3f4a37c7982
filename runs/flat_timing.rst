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

==========================  ==================================================
Target                      What it runs
==========================  ==================================================
``flat-timing``             func and shift at SS, then at FF, 8.13 s to 11.94 s
                            a session on four threads, with a peak of 1168 MB
                            in the logs
``flat-smoke``              the same script on the slice alone with its own
                            constraints, 1.05 s to 1.24 s a session
``flat-timing-negative``    func at SS with the parasitics of ``u_slice3``
                            left out, which must fail
``flat-timing-report``      writes the verdicts, session times, port-register
                            arrivals and input hashes to
                            ``runs/flat_timing.txt``
``flat-timing-eco-report``  the four targets above on the sign-off runs of the
                            ECO configurations, into
                            ``runs/flat_timing_eco.txt``
==========================  ==================================================

Unless a table says otherwise, the figures below come from ``make flat-timing
flat-smoke flat-timing-negative flat-timing-report`` on the final closed
layouts of both levels (the tree at commit a97cc38).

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
annotation      no driver with a load lacks parasitics (174 tie and adder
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
at one level. Flat, the port registers' mean (511.9 ps) and the mean of all
41077 registers (515.0 ps) differ by 3.1 ps at SS.

Results
-------

All 40 checks passed in the four sessions on the final layout. The table
compares the flat figures with each level's sign-off, where the slice is timed
alone and the top sees the slices through their timing views. The slice column
is the slice's whole sign-off run (``make signoff-slice``) and the top column
the whole run of the final closed top (``make signoff-top``). That run failed
only its levels check, which concerns the identity of the slice's GDS and not
timing.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +39.6         +59.0         +39.6
Hold, func, SS        +20.5         +31.4         +20.0
Setup, func, FF       +256.4        +237.1        +239.6
Hold, func, FF        +3.5          +12.1         +8.6
Setup, shift, SS      +5547.6       +5463.8       +5478.8
Hold, shift, FF       +3.5          +12.1         +8.6
====================  ============  ============  ============

TNS is 0 in every session. At SS the worst setup path lies inside the slices,
into ``gen_cmac[3].u_cmac.real_ir[35]`` (+39.6 ps, as on the slice alone).
With the views, the top's worst setup path is its own, at +59.0 ps. At FF the
worst setup endpoint is ``u_ingress.coef_ready``, where sign-off's worst path
from ``coef_valid`` ends too (+237.1 ps).

The worst hold at FF lies inside each slice, on a scan path into
``u_weight_form.store[412]`` (+8.6 ps). The slice's worst hold alone, +3.5 ps
from ``bc_index[2]``, was set by its input budget. On the real wires, hold
into the slices is no worse than +76.5 ps.

The worst hold at SS (+20.0 ps) is the top's input path from ``coef_data[24]``
into ``u_ingress.cin_data[24]``, which sign-off of the top gives +34.3 ps. The
required time is the same in both (577.9 ps flat, 578.0 ps at sign-off), but
flat the data arrives at 597.9 ps against 612.4 ps. The input delay counts from
the mean clock arrival at the registers, and flat that mean takes in the
slices' registers too (515.0 ps, against 529.9 ps at the top's sign-off). That
would account for most of the 14.5 ps; it was not traced further.

Paths across the slice edge:

================  =========  =====================================================
Path              Slack      From, to
================  =========  =====================================================
setup into, SS    +448.0 ps  ``u_bc_leaf5.out_group[3]`` to
                             ``u_slice5/u_ctrl.item_group[3]``
hold into, SS     +173.0 ps  ``u_bc_leaf1.out_inv_valid`` to ``u_slice1/clockgate$_168``
hold into, FF     +76.5 ps   ``u_bc_leaf3.out_inv_valid`` to ``u_slice3/clockgate$_168``
setup out of, SS  +70.6 ps   ``u_slice5/u_gram_out.gram_data[24]`` to
                             ``u_gram_add_l1_2.sum_data[49]``
hold out of, SS   +88.4 ps   ``u_slice2/u_out_stage.ant_data[35]`` to ``ant2_data[35]``
hold out of, FF   +37.8 ps   the same pair
================  =========  =====================================================

The Gram output into the first adder stage has the least margin. Inside the
slice that path runs through four buffers of the slice's hold repair, which
take it from 658.1 ps to 812.6 ps and which the minimum output budget of
-55 ps asked for::

                   23.5    0.2  541.1 ^ u_slice5/u_gram_out.gram_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    2.0   46.9   94.1  635.2 ^ u_slice5/u_gram_out.gram_data[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1    1.0   22.1   22.9  658.1 v u_slice5/_29106_/Y (INVx1_ASAP7_75t_R)
        1    0.5   14.9   43.4  701.5 v u_slice5/hold2331/Y (BUFx4_ASAP7_75t_R)
        1    0.6   15.0   40.6  742.1 v u_slice5/hold2332/Y (BUFx4_ASAP7_75t_R)
        1    0.6   15.0   40.7  782.7 v u_slice5/hold3758/Y (BUFx4_ASAP7_75t_R)
        1    0.6   10.7   29.9  812.6 v u_slice5/hold3853/Y (BUFx2_ASAP7_75t_R)
        1    5.0   34.3   41.2  853.8 v u_slice5/output1944/Y (BUFx2_ASAP7_75t_R)
   ...
                               1424.1   data arrival time
   ...
                                 70.6   slack (MET)

If the Gram tree needs setup margin later, that budget is where to find it.

Port-register skew at func, in ps:

==========  ==========  ==========  ==================
Corner      Mean        Worst off   Spread of means
==========  ==========  ==========  ==================
SS          511.9       26.2        11.6 (505.9 to 517.5)
FF          292.1       16.1        8.0 (287.3 to 295.3)
==========  ==========  ==========  ==================

Within each slice the port registers span 32.1 ps at SS and 20.4 ps at FF,
the same in every slice. The limit is 50.9 ps. ``u_slice7`` is the earliest
slice at SS and ``u_slice4`` the latest, and the worst register is
``u_slice4/u_out_stage.ant_data[5]``. At FF ``u_slice5`` is the earliest,
``u_slice0`` the latest, and the worst register is
``u_slice0/u_out_stage.ant_data[5]``. The shift mode gives the same arrivals
against a limit of 500 ps.

Negative test
-------------

With the parasitics of ``u_slice3`` left out, the session fails on the files
read, on annotation and on hold, as it should::

   FAIL  spef func SS: 7 of 8 block files read, none for u_slice3
   FAIL  annotation func SS: 32087 loaded drivers without parasitics (at most 0), 174 unloaded, 0 partly annotated
   PASS  setup func SS: WNS 39.6 ps, TNS 0.0 ps
   FAIL  hold func SS: WNS -29.8 ps
   FAIL  hold out of prc_slice func SS: -29.8 ps, u_slice3/u_out_stage.ant_data[6]$_DFFE_PP_ to ant3_data[6]

Setup still passes there, so without the annotation check the unread slice
would have gone unseen in that figure.

After the rounding ECO
----------------------

The same targets were run on the sign-off runs of the ECO configurations
(``make flat-timing-eco-report``, ``runs/flat_timing_eco.txt``). The slice
column is the slice's ECO run (``make signoff-slice-eco``) and the top column
the top's ECO run (``make signoff-top-eco``), and both runs passed. All 40
checks of the flat sessions and all 40 of the slice alone passed, and the
negative test failed as before.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +39.6         +59.0         +39.6
Hold, func, SS        +20.5         +31.4         +20.5
Setup, func, FF       +256.4        +237.1        +240.5
Hold, func, FF        +3.5          +12.1         +8.6
Setup, shift, SS      +5546.8       +5463.8       +5479.4
Hold, shift, FF       +3.5          +12.1         +8.6
====================  ============  ============  ============

The ECO keeps the top's netlist and wires, and the top's slacks with the views
are those of the closed top. At SS the worst hold is now the slices' own, on a
scan path into ``gen_cmac[0].u_cmac.sum_im[14]`` (+20.5 ps). The paths across
the slice edge move by at most 4.5 ps, and only the hold out of the slices at
FF has a new pair:

================  =========  =====================================================
Path              Slack      From, to
================  =========  =====================================================
setup into, SS    +448.0 ps  ``u_bc_leaf5.out_group[3]`` to
                             ``u_slice5/u_ctrl.item_group[3]``
hold into, SS     +173.0 ps  ``u_bc_leaf1.out_inv_valid`` to ``u_slice1/clockgate$_168``
hold into, FF     +76.5 ps   ``u_bc_leaf3.out_inv_valid`` to ``u_slice3/clockgate$_168``
setup out of, SS  +70.7 ps   ``u_slice5/u_gram_out.gram_data[24]`` to
                             ``u_gram_add_l1_2.sum_data[49]``
hold out of, SS   +89.2 ps   ``u_slice2/u_out_stage.ant_data[35]`` to ``ant2_data[35]``
hold out of, FF   +42.3 ps   ``u_slice4/u_out_stage.ant_data[35]`` to ``ant4_data[35]``
================  =========  =====================================================

The port registers keep their means (511.9 ps at SS, 292.1 ps at FF), their
spread of means (11.6 ps and 8.0 ps) and their worst offsets (26.2 ps and
16.1 ps). The negative test reports 32174 loaded drivers without parasitics
and a worst hold of -29.9 ps.

Open timer
----------

On the first routed layout of the top, before its closure, the func SS
session was also run in OpenROAD's ``sta`` on the same inputs. It took 7 min
24 s and 6.5 GB, and gave a worst setup of +31.7 ps (against +31.0 ps from the
router's timing engine on that layout) and the same worst hold (+20.5 ps). It
listed the drivers of nets that cross the slice edge (``u_slice0/hold2362/Y``
on ``gram_data[16]`` and others) as without parasitics, so it did not join the
slice's part of such a net to the top's. It then stopped with a segmentation
fault while reporting the paths through the slice pins. The router's timing
engine joins the two parts (on that layout the net behind ``gram_data[25]``
carried 0.06 fF from the slice and 1.71 fF from the top).

Not run or not checked
----------------------

- TT, and the recovery, removal, pulse-width, slew and load limits, which
  sign-off judges at each level.
- The open timer was run only on the first routed layout, not on the final
  layout or after the ECO, and its figures for paths across the slice edge
  were never obtained.
- On port paths the router's timing engine was more pessimistic than
  sign-off's timer on the slice alone: 15 ps at func FF and 30 ps at shift SS,
  on the path to ``scan_out[2]``. It takes the reference register's early
  clock arrival for the required time. Flat slack at the top's ports may carry
  a similar difference, as the input path into ``u_ingress.cin_data[24]``
  does at SS.
- A new sign-off run of either level empties its folder first. A flat run
  started meanwhile fails on the missing netlist or parasitics, and must be
  run again once they are written.
