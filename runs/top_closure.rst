Top closure
===========

This record covers the changes that took ``prc_top`` from 160 router markers
and 11 LVS shorts to a clean detailed route. Figures come from the stage logs
of ``make top`` (``build/top/logs``) unless a sign-off run is named.

Slice abstract
--------------

The router's abstract of the slice covered all 254 signal pins with
obstructions on their own layer (M5). ``flow/slice_abstract.py`` now clears
each pin, and the via pads onto it on M4 and M6, by the wide spacing of the
table (0.072 um) out to the slice edge. SIZE and every PIN section stay
byte-identical, which ``make check-slice-frame`` holds against the committed
frame. The top blocks M1 to M6 over each slice as the outline less the same
keep-clear rectangles. On the same netlist the route went from 88 markers, all
at slice pins, to 0. Only M5 enters a slice, one piece per pin, ending on it.

Crosstalk cures
---------------

Repair on global routes buffered 7,271 nets into or over the slices (RSZ-9972,
7,094 buffers). These are the router's crosstalk cures, which no limit asks
for. With them turned off by the tool set's repair settings, the same
placement took 5 buffers, and the wire length fell from 662 mm to 561 mm.
With the new netlist below, repair on global routes inserted 2 buffers in 2
nets, both to meet a slew limit on the ingress's error flags, so there are no
20 longest repaired nets to read.

Spine boundary
--------------

Global routing put its tightest area beside the root at 113% of what the
detailed router fills. The engine's 480-bit result went west to the
scheduler and came back 48 bits at a time, and the ingress queue's read lines
crossed to the scheduler's launch mux. The RTL now registers each selection
next to its storage (specification, Launch and inverse selection). On the new
netlist, at an adjustment of 0, the tightest area read 105%, setup before
repair on global routes was +4.0 ps against -199.0 ps, and the route had no
marker.

Layer adjustment
----------------

Global routes of the new netlist at adjustments of 0.05, 0.10, 0.15 and 0.20
put the tightest area at 104%, 101%, 98% and 96% of what the detailed router
fills, with 20, 19, 40 and 53 gcell edges one track over. Every such edge lay
beside an M7 strap, where the stacked vias from the M2 rails leave the fewest
horizontal tracks. The placer swelled cells only until demand met capacity,
which left these edges a track short. The adjustment is now 0.10 on M2 to M7,
read by the placer too, and the placer aims at 0.9 of capacity. The global
route then ends with no overflow and the tightest area at 99%. A lower
density (0.45, 0.40) moved the edges but did not clear them.

Release 2.0 found the causes of the edges beside the straps and sets the
spine's density target to 0.30 (run record Top on the shorter die, Global
route). The hold ECO there pads only the ends below its margin.

Hold after the detailed route
-----------------------------

Without the crosstalk buffers the detailed route took up to 28 ps of hold at
SS, from the stream inputs to the ingress's input registers (``coef_data`` to
``cin_data``, -0.5 ps). Raising the hold margin on global routes added hold
buffers that overflowed one gcell edge again. A scripted hold ECO on the
routed design (``flow/top_hold_eco.tcl``) now pads every end below 10 ps,
moves only the new buffers and their neighbours, and routes the 1,786 touched
nets again.

Results
-------

==========================  ================  ===================
Figure                      Before            After
==========================  ================  ===================
Router markers              160 (131 at pins)  0
Tightest area, global       113%              99% at 0.10
Setup before repair, GR     -199.0 ps         +24.0 ps
Buffers of repair on GR     7,094             2
Hold buffers                1,806             1,030 and 895 (ECO)
Setup SS, routed            +14.7 ps          +48.9 ps
Hold SS, FF, routed         +26.0, +9.9 ps    +32.8, +12.8 ps
==========================  ================  ===================

The first whole run of this layout (``--record``, 2,673 s) passed every
check but ``levels``: the slice's GDS had been merged again after a fresh
checkout, with new timestamps in its header, so no slice run had judged those
bytes. The GDS merges now write no timestamps, and the same layout always gives
the same file. In ``make signoff`` from a fresh clone with an empty build
folder (commit ac6ff1c) the top then gave SIGNOFF PASS (29 checks, 3,711 s,
``runs/signoff_top.txt`` and ``runs/make_signoff_release.txt``), with setup
+59.0 ps at SS, hold +31.4 ps at SS and +12.1 ps at FF, no router marker, no
DRC marker on the deck's 288 windows, and a static drop of 1.18% on VDD with
each slice counted at the 64.65 mW of its own run. The pending list is empty.

Gram registers and pin boxes
----------------------------

Release 1.1 registers each slice's Gram partial in the top next to its Gram
pins (``prc_gram_reg``), and the top's placement holds those registers and
each leaf broadcast stage's bus and inverse registers in boxes found from the
slice pins they meet (``flow/top_place.tcl``). The boxes keep every leaf
register within 40 um to the side of its pin and 20 um below it, and the Gram
registers under the 25 um of Gram pins. After global placement the registers
lay in the upper third of the spine.

.. image:: top_placed_release_1_1.png
   :width: 100%

The placed top of release 1.1 (release run, commit 2e2a50e, ``make
top-picture``). The odd slices' Gram registers went to
the west end of their box and the even slices' to the east end, each toward
its first adder.

The first global route of this netlist ended 6 tracks over the adjusted
capacity, on 6 gcell edges beside M7 straps in the inversion engine's cells
(tightest area 101% at x = 616 um), and reported free tracks on each. The old
placement script on the new netlist gave 4 such edges, and a placer target of
0.85 or 0.8 moved them (3 and 4 edges) without clearing them, so the
placement target stays at 0.9. The route stage now lets the detailed route
take up to 8 tracks over the adjusted capacity (``route_overflow_limit``);
the detailed route had no marker.

In the release ``make signoff`` (commit 2e2a50e, fresh clone, empty build
folder) the closed top gave SIGNOFF PASS (29 checks, 3,593 s,
``runs/signoff_top.txt``). Its worst hold at FF is now on a Gram register,
``u_gram_reg7.out_data[0]``, a short wire from the slice's output register.

==========================  ====================  ====================
Figure                      Release 1.0           Release 1.1
==========================  ====================  ====================
Global route overflow       0                     6 tracks, free tracks
Router markers              0                     0
Placed cells                30,871                33,314
Setup SS (sign-off)         +59.0 ps              +53.2 ps
Hold SS, FF (sign-off)      +31.4, +12.1 ps       +34.3, +14.5 ps
Static drop VDD, VSS        1.18%, 1.13%          1.18%, 1.13%
Power (TT, workload)        524.56 mW             524.96 mW
==========================  ====================  ====================

Of the 2,443 more cells, 392 are the Gram register flops and 1,873 are
buffers (counts of the final DEF by ``flow/cell_counts.py``, against the
release 1.0 row of runs/runs.csv). Which repair step placed the extra buffers
was not traced.
