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

Release 2.1
-----------

The release ``make signoff`` of commit 85ee42b ran ``make flat-timing`` and
``make flat-timing-eco`` on the sign-off runs with the top placed and routed
again beside its second M7 straps (runs/flat_timing.txt,
runs/flat_timing_eco.txt). All 40 checks passed before and after the ECO, and
every slice pin's outside part lay within its budget. The new tree reaches
the top's registers later (621.9 ps at SS against 557.2 ps), and the port
registers lie within 38.0 ps of their mean (31.7 ps in release 2.0).

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +35.4         +60.9         +35.5
Hold, func, SS        +19.5         +10.0         +10.3
Setup, func, FF       +191.1        +238.8        +239.2
Hold, func, FF        +9.6          +7.2          +7.2
Setup, shift, SS      +5480.0       +5487.8       +5487.6
Hold, shift, FF       +9.6          +7.2          +7.2
====================  ============  ============  ============

Release 2.0
-----------

The release ``make signoff`` of commit 99db15d ran ``make flat-timing``
and ``make flat-timing-eco`` on the sign-off runs of the shorter slice and die
(runs/flat_timing.txt, runs/flat_timing_eco.txt). All 40 checks passed before
and after the ECO, and every slice pin's outside part lay within its budget.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +35.4         +66.7         +35.5
Hold, func, SS        +19.5         +20.1         +19.6
Setup, func, FF       +284.5        +254.5        +254.3
Hold, func, FF        +9.6          +5.3          +5.3
Setup, shift, SS      +5480.0       +5461.3       +5458.0
Hold, shift, FF       +9.6          +5.3          +5.3
====================  ============  ============  ============

The top's port delays now count from the top's own register nearest the mean
of the top's registers, as the top's sign-off does at one corner. Read flat,
the top's constraints had taken the register nearest the mean of every
register in the session, slices included, and on the first 2.0 layout that
reference stood about 20 ps before the top's own. The coefficient stream's
input registers then read -11.5 ps of hold at SS flat against +9.0 ps in the
top's sign-off. Each session names its reference in its report.

The rest of this record is of release 1.1.

Unless a table says otherwise, the figures below come from ``make flat-timing
flat-smoke flat-timing-negative flat-budgets-negative flat-timing-report`` on
the sign-off runs of the release ``make signoff`` (release 1.1, commit
2e2a50e), on the final closed layouts of both levels. Earlier figures of
release 1.0 are named as such.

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

All 40 checks passed in the four sessions on the final layouts, and every
slice pin's outside part lies within its port budget (4,160 pin paths; the
tables are in the port budgets document). The table compares the flat figures
with each level's sign-off in the same run, where the slice is timed alone
and the top sees the slices through their timing views.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +30.5         +53.2         +39.6
Hold, func, SS        +20.5         +34.3         +20.5
Setup, func, FF       +171.0        +250.6        +250.7
Hold, func, FF        +3.5          +14.5         +8.6
Setup, shift, SS      +5547.6       +5451.1       +5459.0
Hold, shift, FF       +3.5          +14.5         +8.6
====================  ============  ============  ============

TNS is 0 in every session. The slice's worst setup alone (+30.5 ps) is on its
antenna outputs against their re-derived budget; between its registers it is
+39.6 ps, the flat figure, into ``gen_cmac[3].u_cmac.real_ir[35]``. At SS the
worst hold, flat and alone, is the slices' own scan path into
``gen_cmac[0].u_cmac.sum_im[14]`` (+20.5 ps).

Release 1.0 read +20.0 ps there. The worst hold at SS was then the top's
input path from ``coef_data[24]`` into ``u_ingress.cin_data[24]``, which
sign-off of the top gave +34.3 ps. The required time was the same in both
(577.9 ps flat, 578.0 ps at sign-off), but flat the data arrived at 597.9 ps
against 612.4 ps. The top's input delays count from the register nearest the
mean clock arrival of all registers in the session. We traced the path again
on the release 1.0 layouts, rebuilt from commit 227e321 at the same thread
count, where the flat session gives the same +20.0 ps. Flat, that register
was ``u_slice7/u_weight_form.store[367]``, whose early clock arrival at SS is
472.2 ps, and the input's external delay starts there. The top's own sign-off
counts from a register of the top. The path after the port has the same cells
and wires in both, so the 14.5 ps is the difference of the two reference
arrivals (472.2 ps flat, 486.7 ps at the top's sign-off). The path was the
top's own, seen with another reference, and not a slice path seen worse flat.
On the release 1.1 layouts the flat reference is a Gram register of the top
(``u_gram_reg5.out_data[33]``, 538.9 ps), and the same input path has
+135.7 ps of hold.

Paths across the slice edge:

================  =========  =====================================================
Path              Slack      From, to
================  =========  =====================================================
setup into, SS    +469.9 ps  ``u_bc_leaf5.out_inv_valid`` to
                             ``u_slice5/u_weight_form.element_first``
hold into, SS     +154.2 ps  ``u_bc_leaf5.out_inv_data[10]`` to
                             ``u_slice5/u_weight_form.element_data[10]``
hold into, FF     +66.3 ps   the same pair
setup out of, SS  +134.9 ps  ``u_slice4/u_out_stage.ant_valid`` to ``ant4_valid``
hold out of, SS   +93.9 ps   ``u_slice0/u_out_stage.ant_data[35]`` to ``ant0_data[35]``
hold out of, FF   +40.8 ps   the same pair
================  =========  =====================================================

With the Gram registers at the top, the Gram outputs no longer have the least
margin across the edge (+70.6 ps into the first adder in release 1.0); the
antenna outputs have it now.

Port-register skew at func, in ps:

==========  ==========  ==========  ==================
Corner      Mean        Worst off   Spread of means
==========  ==========  ==========  ==================
SS          581.5       29.4        18.6 (571.7 to 590.3)
FF          327.1       17.0        7.6
==========  ==========  ==========  ==================

Within each slice the port registers span 32.1 ps at SS and 20.4 ps at FF,
the same in every slice. The limit is 50.9 ps. ``u_slice1`` is the earliest
slice at SS and ``u_slice7`` the latest, and the worst register is
``u_slice7/u_out_stage.ant_data[5]``. The shift mode gives the same arrivals
against a limit of 500 ps.

Negative test
-------------

With the parasitics of ``u_slice3`` left out, the session fails on the files
read, on annotation and on hold, as it should::

   FAIL  spef func SS: 7 of 8 block files read, none for u_slice3
   FAIL  annotation func SS: 32087 loaded drivers without parasitics (at most 0), 295 unloaded, 0 partly annotated
   PASS  setup func SS: WNS 39.6 ps, TNS 0.0 ps
   FAIL  hold func SS: WNS -41.3 ps
   FAIL  hold out of prc_slice func SS: -41.3 ps, u_slice3/u_out_stage.ant_data[6]$_DFFE_PP_ to ant3_data[6]

Setup still passes there, so without the annotation check the unread slice
would have gone unseen in that figure.

The port budgets fail as they should (``make flat-budgets-negative``) with a
Gram budget of 100 ps in place of 420 ps (4 of the 4,160 pin paths over it)
and with the FF session's file missing.

After the rounding ECO
----------------------

The same targets were run on the sign-off runs of the ECO configurations in
the release run (``make flat-timing-eco-report``,
``runs/flat_timing_eco.txt``). The slice column is the slice's ECO run and the
top column the top's closed run, since the ECO keeps the top's netlist and
wires. All 40 checks of the flat sessions and all 40 of the slice alone
passed, every slice pin's outside part lies within its budget (the second
table set in the port budgets document), and the negative tests failed as
before.

====================  ============  ============  ============
Worst slack (ps)      Slice alone   Top, views    Flat
====================  ============  ============  ============
Setup, func, SS       +29.6         +53.2         +39.6
Hold, func, SS        +20.5         +34.3         +20.5
Setup, func, FF       +171.0        +250.6        +251.2
Hold, func, FF        +3.5          +14.5         +8.6
Setup, shift, SS      +5546.8       +5451.1       +5456.6
Hold, shift, FF       +3.5          +14.5         +8.6
====================  ============  ============  ============

The paths across the slice edge move by at most 5 ps: setup out of the slices
at SS is +131.3 ps (``u_slice7/u_out_stage.ant_valid`` to ``ant7_valid``) and
hold out of them at FF +41.4 ps. The port registers keep their means
(581.5 ps at SS, 327.1 ps at FF), their spread of means (18.6 ps and 7.6 ps)
and their worst offsets (29.4 ps and 17.0 ps). The negative test reports
32174 loaded drivers without parasitics and a worst hold of -10.1 ps.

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
  clock arrival for the required time. Flat, the top's port delays also
  count from another reference register than at the top's sign-off (Results),
  so flat slack at the top's ports is not sign-off's.
- A new sign-off run of either level empties its folder first. A flat run
  started meanwhile fails on the missing netlist or parasitics, and must be
  run again once they are written.
