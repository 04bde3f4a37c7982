Hold correlation on the clock trunk
===================================

Release 4.0's top hold ECO padded every end below 20 ps, because the sign-off
read the trunk's long nets up to 11 ps slower than the flow's timer at FF and
a margin of 10 or 13 ps had left the sign-off's FF hold at +6.5 ps. That
margin took 463 more hold buffers than release 3.0 (1,279).

Cause
-----

Both readings were compared net by net on release 4.0's routed top, the
router's SPEF of the final stage against the sign-off's FF SPEF
(runs/trunk_parasitics_4_0.txt, ``make trunk-parasitics``; release 5.0 in runs/trunk_parasitics_5_0.txt). The resistance
from each driver to each load agrees within 0.3 to 1.3%, so both see the
trunk at the least width with the same vias; the sign-off also sets the cut
layers' resistance, which makes the last percent. The corner plays no part:
the kit has one set of extraction rules, and the sign-off writes the same
wires for every corner. The difference is the capacitance and where it sits:

- The sign-off's extractor keeps a straight run between vias as one
  resistor with all its coupling at the far end, where the router's spreads
  it along the run.
- It reads the long M6 runs 5 to 12% heavier (the quarter nets 27.9 and
  28.9 fF against 25.6 and 26.2 fF) and the risers and short nets 10 to 25%
  lighter.

.. code-block:: text

   net                      load                      R flow    R so  C flow    C so  t flow    t so so-flow
   clknet_trunk_root        clk_trunk_half_1/A        2031.8  2052.9   27.38   28.88   14.84   16.41   +1.57
   clknet_trunk_half_1      clk_trunk_drop_1/A        2096.3  2124.4   14.69   16.50   15.42   17.88   +2.46
   clknet_trunk_quarter_1   clk_trunk_eighth_2/A      1632.1  1638.9   26.23   28.92   11.80   17.64   +5.84

Along the worst branch the wire delays add up. Timed in the flow's timer on
each SPEF, the taps of slices 4 and 5 arrived 11.8 ps later at FF and 15.8 ps
later at SS on the sign-off's wires; the same timer on the sign-off's SPEF
gives the sign-off's own hold report. None of the router's extraction
options moved a sink by more than 0.3 ps (tool notes, Notes on the tools).

``make trunk-parasitics`` (``flow/trunk_parasitics.py``) fails on a missing
file, a trunk net missing from either SPEF, a net whose driver or loads
differ between the two, and a line that its reader does not know. It was
seen failing on the sign-off's SPEF with ``clknet_trunk_eighth_2`` deleted
(``1 trunk nets missing``) and with a line of garbage in a ``*RES`` section.

Fix
---

The top's hold ECO and final stage now time the routed design on an
extraction made as the sign-off makes it (``read_signoff_parasitics`` in
``flow/top_read.tcl``): OpenROAD reads the stage's DEF, sets the via
resistances and extracts with the kit's rules, and the stage reads that SPEF
over its own. Nets that the routed balance changed since the DEF keep the
router's values until the next extraction. Fixing the trunk alone was not
enough: the root tree's long nets then still read 8 ps slower at the
sign-off, and trials at margins of 10 and 14 ps predicted SS hold misses.

.. list-table::
   :header-rows: 1

   * - extraction in the hold ECO, on release 4.0's layout
     - margin
     - hold buffers of the ECO
     - sign-off hold FF / SS
   * - the router's (release 4.0)
     - 20 ps
     - 546
     - +10.6 / +27.5 ps, sign-off
   * - the router's
     - 10 ps
     - 33
     - +6.5 / +9.6 ps, predicted
   * - the sign-off's, trunk nets only
     - 14 ps
     - 121
     - +6.8 / -0.9 ps, predicted
   * - the sign-off's, clock nets only
     - 10 ps
     - 32
     - +8.9 / +11.7 ps, predicted
   * - the sign-off's, whole design
     - 10 ps
     - 48
     - +10.1 / +11.4 ps, sign-off slack check

Predicted figures are the repaired DEF extracted by OpenROAD and timed in
the flow's timer, which on release 4.0's layout gave +10.6 and +27.6 ps
against the sign-off's +10.6 and +27.5 ps. With the fix, resistance,
capacitance and arrival agree on all 78 trunk pins, and the flow reads hold
between registers within 0.25 ps of the sign-off at FF and 0.54 ps at SS.
Port paths read up to 5 ps (FF) and 20 ps (SS) more pessimistic in the flow,
from the two timers' mean clock arrival, not from the wires. The margin is
back to 10 ps, kept as a reserve for later changes to the routed top.

Release 5.0
-----------

On release 5.0's top (the flow's build of commit ed4fef8) the hold ECO added
100 hold buffers, and the top holds 975 in all against release 4.0's 1,279.
``make trunk-parasitics`` on its final SPEF against the sign-off's FF SPEF
finds 36 nets and 60 loads with no difference (+0.00 ps). The sign-off's
slack check on that build gave setup +37.8 ps at SS (release 4.0: +32.4 ps),
hold +10.1 ps at FF (+10.6 ps) and +15.8 ps at SS (+27.5 ps). A build of the
top before the slice's V1 clearance changed, with the same flow, gave setup
+4.6 ps: its worst path ran from ``coef_valid`` into the ingress through four
hold buffers that the input's hold budget put there. The top's setup margin
follows such paths from build to build.
