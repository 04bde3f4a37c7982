Spine clock structure for release 4.0
=====================================

Release 3.0 built the top's clock with one call of the tree builder over the
whole 960 um spine. The tree was what the builder found: 1,575 buffers, the
slice clock pins 17.7 ps apart at SS, and the top's registers reached 85 ps
earlier than in release 2.1 with no cause on record. Every top port budget
counts from that arrival, so release 4.0 sets it by design. The slice, its
views and its port budgets are release 3.0's.

Unless a row names another run, the 4.0 figures come from the release run of
commit 6e390bc (runs/make_signoff_release.txt; the sign-off record and the
figures below were first taken on the flow's own build, whose final DEF,
database and parasitics equal the release run's by hash), and the 3.0
figures from release 3.0's routed top (commit 63f7702, whose final DEF
equals its release run's). The clock figures are those of ``make
top-spine-clock`` (``flow/spine_clock.tcl``), which times the routed top with
its extracted parasitics in one session a corner and reports arrivals midway
between early and late, as the port budgets count them. It also runs on a
layout without a trunk, which gave the 3.0 column.

Structure
---------

The trunk is an H-tree of fixed, untouchable buffers placed before global
placement by ``flow/top_trunk.tcl``. The script finds the clock pin, the
slices and their clock pins by query and computes every node from them: the
root midway between all slice pins (0.4 um from the clock pin), the quarter
nodes midway between the pins of each half, the eighth nodes midway between
each pair. It places the cells from the taps up, so that each branching
buffer's output pin stands midway between the input pins that it drives, and
mirrors the east cell of every pair. Every tap then lies 498.8 um of
pin-to-pin wire from ``clk`` (spread 0.09 um, ``make check-trunk``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell
     - row (um)
     - drives
   * - root
     - 1
     - BUFx16f
     - 22.68
     - both half-way buffers, along its row
   * - half
     - 2
     - BUFx16f
     - 22.68
     - its drop buffer, along the same row
   * - drop
     - 2
     - BUFx16f
     - 22.68
     - its quarter node, straight down
   * - quarter
     - 2
     - BUFx16f
     - 1.08
     - two eighth nodes
   * - eighth
     - 4
     - BUFx16f
     - 2.16
     - two risers, along its row
   * - riser
     - 8
     - BUFx12f
     - 2.16
     - its tap, straight up
   * - tap
     - 16
     - BUFx12f
     - 30.51
     - slice clock pin alone, or the tap's local tree

Each level's row lies in the band of rows with the fewest M6 tracks taken over
its span in release 3.0's routed top (``make trunk-rows``,
runs/trunk_rows.txt). The eighth nodes' band came first (2.16 to 3.24 um,
9.8% taken), then the quarter nodes' (1.08 to 2.16 um, 14.9%), then the
root's (22.68 to 23.76 um, 15.7%), which is kept 10 um from both because its
span covers only their inner branches. The trunk's nets carry the rule
``clock_trunk`` (double width and spacing on M5 and M6), keep to M5 and M6,
route first under a length limit of 1.1 times their pins' half perimeter,
and have 70% of the global routing capacity cut in a 1.08 um band around
each run.

The top's registers and clock gates are grouped by unit in 17 local trees
(``flow/top_local_roots.tcl``). Each slice's leaf stage and Gram register hang
from the slice's tap, the first Gram adders from the eighth nodes, the
quarter-point broadcast stages and second adders from the quarter nodes, and
the broadcast root, the engine and the last adder from the root node. The
ingress and the scheduler share one tree, ``front``, from the root node, and
the top's reset register has one of its own from there. Synthesis puts the
934 clock gates that it infers at the top of the hierarchy, so each gate goes
with the unit whose registers it clocks. The tree builder builds below the
local roots, and a chain of BUFx4 cells right below each root balances its
group against the slices' registers (the slice pin's late arrival plus the
max clock tree path of the slice's slow view at its slew): on global routes
at the tree's stage, and again on the extracted routed design in the hold
ECO, with whole cells and then the last cell's size or threshold voltage.

Why the trunk has drop buffers and risers
-----------------------------------------

The first builds had the half-way buffers drive the quarter nodes directly and
the eighth nodes drive their taps. Each multi-pin net then left the router a
choice of where to turn, and the results were unlike from half to half and
from run to run. The final structure keeps every branching net along one row
and lets only single-load nets change rows.

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - slice pins, spread at SS (ps)
     - cause found
   * - 1
     - eighth nodes drive their taps directly
     - 13.8
     - the router shared one rise between two taps on some eighth nets (M5 28.6 to 53.5 um)
   * - 2
     - a riser under each tap
     - 3.5, then 14.1 and 16.3 on other placements
     - the half-way nets turned along the quarter row beside the inner branches, 2 fF and 6 ps more than the outer ones
   * - 3
     - half-way buffers above their quarter nodes
     - 12.8
     - the root's branches, 240 um each, 150 to 163 ps slew, 8 ps apart
   * - 4
     - drop buffers, the root's row for root, half and drop
     - 11.0
     - the west half slower, by about 1 to 3 ps a level
   * - 5
     - rows from ``make trunk-rows``, capacity cut around the runs
     - 10.2
     - signal wires on the next M6 track at eleven places on the west half-way net and two on the east one (design review K5)

Figures against release 3.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 4.0
     - run
   * - slice clock pins, mean at SS / FF (ps)
     - 316.7 / 180.0
     - 336.1 / 203.6
     - ``make top-spine-clock``
   * - slice clock pins, spread at SS / FF (ps)
     - 17.7 / 12.5
     - 10.2 / 7.2
     - ``make top-spine-clock``
   * - top's registers, mean at SS / FF (ps)
     - 523.1 / 289.5
     - 557.0 / 305.0
     - ``make top-spine-clock``
   * - top's registers, mean at SS / FF, flat (ps)
     - 536.9 / 298.0
     - 565.2 / 310.7
     - ``make flat-timing``
   * - top's registers after the slices' port registers, flat at SS / FF (ps)
     - +1.7 / -3.8
     - +16.4 / -13.2
     - ``make flat-timing``
   * - slices' port registers, spread of instance means, flat at SS / FF (ps)
     - 19.6 / 13.7
     - 13.0 / 9.9
     - ``make flat-timing``
   * - local trees, farthest from the common mean at SS / FF (ps)
     - (one tree)
     - +8.2 / +19.2
     - ``make top-spine-clock``
   * - port registers, farthest from the mean at SS / FF (ps)
     - 17.2 / 7.1
     - 25.0 / 21.0
     - ``make top-spine-clock`` (limit 50.9)
   * - top setup slack at SS (ps)
     - +27.4
     - +32.4
     - sign-off
   * - top hold slack at SS / FF (ps)
     - +21.2 / +8.6
     - +27.5 / +10.6
     - sign-off
   * - clock tree cells
     - 1,575
     - 1,367
     - ``make top-cell-growth``
   * - clock tree power at SS (mW)
     - 2.97
     - 3.24
     - ``make top-clock-trace``
   * - hold buffers
     - 816
     - 1,279
     - ``make top-cell-growth``
   * - all cells but taps and fill
     - 29,684
     - 29,937
     - ``make top-cell-growth``
   * - global route overflow, first and after repair
     - none, none
     - none, none
     - route stage log
   * - tightest area before routing
     - 106% at (839.0, 27.4) um
     - 104% at (360.2, 26.2) um
     - placement stage, the router's estimate
   * - M6 capacity for global routing / its use
     - 833,866 / 27.8%
     - 815,606 / 28.6%
     - route stage congestion report
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - route stage

The trunk reaches the taps' inputs at about 310 ps at SS, where the plan
expected 150 to 200 ps, and the slice pins and the top's registers 19 and 34 ps
later than release 3.0's tree reached them. The kit's M5 and M6 width tables
hold no wire twice the least width (M6 goes 0.032, 0.16, 0.288 um), so the
router writes every trunk wire at the layer's least width and spacing
(``DRT-9973``, 1,828 um as taper), as it did the builder's root rule in
release 3.0. Each 120 um run then has about 2.1 kOhm and jogs past the grid's
via pads on up to 60 vias, and each of the seven buffers to a slice pin takes
25 to 65 ps. The next legal width, 0.16 um, cannot pass the grid's M6 via
pads, which stand 0.27 um apart in y along every strap column, so no rule on
M6 widens the trunk in this grid; it was not tried.

The hold ECO pads every end below 20 ps (10 in release 3.0). The sign-off reads
the trunk's long nets up to 11 ps slower than the flow's timer at FF, so a hop
from a tree high on the trunk into a tap's tree holds that much less there: at
a margin of 10 or 13 ps the sign-off's hold was +6.5 ps at FF on such a hop
(``u_bc_east`` into ``u_bc_leaf5``), where the flow read +15.8 ps. The margin
of 20 ps gives +10.6 ps at 1,279 hold buffers, 463 more than release 3.0. The
local trees are balanced at SS; at FF the taps' groups, clocked mostly through
trunk wire, come 12 to 19 ps after the others, clocked mostly through cells
(design review K7).

Figures worse than release 3.0's
--------------------------------

- The top's registers are reached 28.3 ps later at SS (565.2 against
  536.9 ps, flat) and 12.7 ps later at FF. The cause is the trunk's tapered
  wire above; the plan's 440 to 460 ps assumed a double-width trunk.
- The top's registers come 16.4 ps after the slices' port registers at SS
  (1.7 ps in release 3.0). The balance aims at the slice view's max clock
  tree path, its latest register with the late derate (226.9 ps at the pins'
  slew), while the slices' port registers come 212.7 ps after the pin.
- The port registers lie up to 21.0 ps from their mean at FF (7.1 ps), and
  the local trees up to 19.2 ps from theirs, since the balance holds at SS
  only: the taps' groups are clocked mostly through trunk wire, whose delay
  falls less from SS to FF than that of the other groups' delay cells.
- The tree draws 3.24 mW at SS (2.97 mW). The front and root trees hang from
  the root node and reach out over 400 um of the spine (1.34 and 1.09 mW),
  and the delay chains take 0.22 mW.
- 1,279 hold buffers (816), from the hold ECO's margin of 20 ps above.

Paths between local trees
-------------------------

62 pairs of local trees have paths between them. Each pair shares the trunk
down to the node above both, and the 5% derate acts below it. The ten pairs
with the tightest hold at either corner, in ps, by ``make top-spine-clock`` on
the release build (its timer reads hold about 9 ps above the sign-off's on
these pairs):

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - shared node
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - quarter_1
     - tap_5
     - quarter_1
     - 441.0
     - 85.6
     - 700.6
     - 20.3
   * - quarter_1
     - tap_6
     - quarter_1
     - 366.7
     - 87.6
     - 651.9
     - 20.3
   * - front
     - root
     - root
     - 125.1
     - 64.8
     - 519.9
     - 20.5
   * - quarter_0
     - tap_1
     - quarter_0
     - 449.3
     - 94.8
     - 738.2
     - 20.9
   * - tap_1
     - front
     - root
     - 627.2
     - 31.5
     - 799.3
     - 22.5
   * - tap_2
     - eighth_1
     - eighth_1
     - 124.5
     - 33.7
     - 484.8
     - 22.8
   * - tap_4
     - eighth_2
     - eighth_2
     - 114.6
     - 30.0
     - 472.4
     - 23.0
   * - eighth_0
     - front
     - root
     - 706.6
     - 55.3
     - 842.2
     - 23.1
   * - tap_5
     - quarter_1
     - quarter_1
     - 763.3
     - 41.9
     - 871.0
     - 23.8
   * - tap_3
     - front
     - root
     - 710.9
     - 45.4
     - 831.9
     - 24.4

The whole list at both corners is in runs/spine_clock_ss.txt and
runs/spine_clock_ff.txt, generated by ``make top-spine-clock`` on the release
build.

What failed on the way
----------------------

- The first balance used the placement estimate, which takes every clock
  wire as a thin M5 wire, and added chains that the routed design showed 80 to
  140 ps too long. The balance then moved to global routes, and a second one
  to the extracted routed design.
- The tree builder given the local roots alone leaves the nets behind clock
  gates unbuffered (534 ps slew at registers), and given every gate's net as
  well it balances each gate's net apart from its parent (400 ps spread in
  the ingress). It builds below the fixed trunk when given nothing, which the
  flow now does.
- Synthesis's clock gates sat at the top of the hierarchy, so the first
  grouping put 900 of them in the root's tree, with the ingress's registers
  behind them.
- The first sign-off slack check failed hold by 100 to 112 ps: the trunk's
  nets and delay cells had the same names as their cells, and the sign-off's
  reader of parasitics took such a net for the cell and left its wire out
  (``STA-1652``). Nets are now named ``clknet_*``.
- A rule of double spacing alone, and rows with a track that a double-width
  wire could pass between the via pads, routed no better: the router kept
  the least width and jogged as before.
- The global route twice stopped with one track over the adjusted capacity on
  one gcell edge while it still gained; the route stage now runs a fixed 100
  rounds and lets through only an overflow within the tracks that the layer
  adjustment keeps back.
