Release notes
=============

Releases 1.0 to 4.0 of Salween-PRC were built and judged by one ``make
signoff`` from a fresh clone of their commit with an empty build folder, with
the locked limits compared. Release 5.0's runs were made one at a time
(section Release 5.0). A release's figures come from those runs, whose logs,
sign-off excerpts and runs table rows were committed after them, and the
release's README gives its targets against results and the points that were
open at the time.

An older release is built from its own commit. Clone the repository, check
out the commit, link ``build`` to an empty folder and run ``make signoff``.

.. list-table::
   :header-rows: 1

   * - release
     - built from
     - records
     - README
     - ``make signoff``
   * - 5.0
     - 0d11399
     - 2975bc6 to 097bec3
     - 097bec3
     - not run
   * - 4.0
     - 6e390bc
     - 98a68fe
     - f9fc022
     - 6,924 s
   * - 3.0
     - 63f7702
     - 3a8eaca
     - 3a8eaca
     - 7,836 s
   * - 2.1
     - 85ee42b
     - 9e67f87
     - d57b2f5
     - 8,562 s
   * - 2.0
     - 99db15d
     - 978d95e
     - bb10c67
     - 7,636 s
   * - 1.1
     - 2e2a50e
     - 3e30b4b, 37cd52e
     - 08c8770
     - 8,844 s
   * - 1.0
     - ac6ff1c
     - 1f25dbc, 227e321
     - 1f25dbc
     - 8,653 s

Release 5.0
-----------

Release 5.0 adds spare cells to the base layouts of both the slice and the
top, and changes the slice by a metal-only ECO that makes the saturation at
the antenna outputs symmetric. The top's hold ECO and final timing read an
extraction made as the sign-off makes it, and its hold margin is back to
10 ps. The slice's route stage moves a cell off a grid V1 array before it
takes the array out. The top's SRS header handling was mended against rules
1 to 5 and the pulse rule (run record SRS header handling and the scan enable
in release 5.0), and mode ``shift`` now times ``scan_en`` at both levels, with
a slice budget of its own. The specification and the interface say more
where a reader of the ports had to guess. Both levels were laid out again.

.. list-table::
   :header-rows: 1

   * - change
     - record
   * - spare clusters at both levels, placed-design check in CI
     - run record of the spare cells and the metal-only ECO
   * - metal-only ECO, its sign-off configurations, GDS layer comparison
     - the same; ECO patches, section Metal-only ECO
   * - hold ECO on the sign-off's extraction, ``make trunk-parasitics``
     - run record of the hold correlation on the clock trunk
   * - a spare flop in the top's balance belongs to the tree that clocks it;
       spine clusters clear of the trunk risers
     - design review, Spare cells and the metal-only ECO (M5, M7)
   * - SRS headers decided at once; an acceptance stops earlier packets of its
       group from queueing it; new runs and a pulse bench
     - run record SRS header handling and the scan enable in release 5.0;
       verification plan
   * - ``scan_en`` timed in mode ``shift``; its own slice budget
     - the same; port budgets, Derivation
   * - short README; the release history moved here
     - this document

Release 5.0 was not judged by one ``make signoff``. Its sign-off runs were
made one at a time. Every whole run gave SIGNOFF PASS, and the two runs of
figure checks gave SIGNOFF PARTIAL, as runs of some checks do:

- ``signoff/prc_slice.toml`` with ``--record``: SIGNOFF PASS, 28 checks, in
  a fresh clone of commit 1a46a7a (runs/signoff_slice.txt)
- ``signoff/prc_top.toml`` with ``--record``: SIGNOFF PASS, 29 checks, on the
  flow's build of the same inputs (runs/signoff_top.txt)
- ``signoff/prc_slice_eco.toml`` and ``signoff/prc_slice_metal_eco.toml``:
  whole runs with ``--record`` (30 checks each), then with ``--release`` (31
  checks each, the frozen lists' faults among them), in a fresh clone of
  commit 0d11399 (runs/signoff_slice_eco.txt,
  runs/signoff_slice_metal_eco.txt)
- ``signoff/prc_top_eco.toml`` and ``signoff/prc_top_metal_eco.toml``: runs
  of the checks behind their figures with ``--record``, then whole runs with
  ``--release`` (31 checks each) in the same clone (runs/signoff_top_eco.txt,
  runs/signoff_top_metal_eco.txt)

runs/release_5_0.txt lists the runs with their wall times. The top's record
run used the bench vectors from before the last change to ``truncated_srs``,
which the four ECO release runs and CI used.

The fresh clone rebuilt the slice, both slice ECOs and the top, and their
final DEF, GDS and timing views are equal by hash to those of the flow's build
in which the top's run was made. The own checks and flat timing passed in
each of the three states (runs/own_checks.txt, runs/flat_timing.txt,
runs/flat_timing_eco.txt, runs/flat_timing_metal_eco.txt), with all 4,176
slice pin paths within their port budgets. ``make handoff`` wrote 78 files
(runs/handoff_manifest.txt), and the pictures in runs/ were drawn from the
same layouts. The pending list (``signoff/pending``) was empty.

These points were open at the release:

- The slice clock pins lie 18.6 ps apart at SS and 13.3 ps at FF (10.2 and
  7.2 ps in release 4.0, 5 ps planned), and the trunk's double-width rule is
  not drawn in metal (design review, K5 and K6).
- The top's registers are reached at 590.3 ps at SS and 322.2 ps at FF (565.2
  and 310.7 ps in release 4.0), because the slices' spare flops hang on their
  trees. The chip's clock target must follow (integration notes, Clock arrival
  at the ports).
- After the metal-only ECO the spares at the conversion input registers no
  longer hold twice a second change of its size (design review, M8).
- ``check-spares`` and ``check-trunk`` read the placed stage only.
- The slice's global route passes overflow within its kept-back tracks.
- The top's shift hold repair placed 208 buffers for one scan enable end that
  missed by 7.4 ps, since it pads every end below its margin.
- A re-send of a group whose third packet is complete is not run, and the
  16-cycle pulse bound is checked for SRS headers only (verification plan, Not
  covered).
- The points of release 4.0 below that concern the top's clock balance at FF,
  the memory model, the bumps and upper straps, the corners, the DRC windows
  and the mutants still stand.

Release 4.0
-----------

Release 4.0 is release 3.0's design with the top's clock designed from the
data flow. A trunk of fixed buffers forms an H-tree from ``clk`` to two tap
buffers under each slice's clock pin, one for the pin alone and one for the
tap's local tree. The top's registers hang in 17 local trees by unit, each
from the trunk node nearest it, balanced against the slices' registers by a
chain of delay cells below its root (specification, section Clocking, clock
gating and test; run record Spine clock structure for release 4.0). The top's
abstract now carries its supply pins on every M7 strap. The slice, its views
and its port budgets, the RTL of both levels, the testbench, the top's
outline, grid, feed points, pins, modes, constraints and every limit are
release 3.0's. The top was placed and routed again.

The release run of commit 6e390bc took 6,924 s (runs/make_signoff_release.txt)
and gave these results:

- ``signoff/prc_slice.toml``: SIGNOFF PASS, 28 checks passed with ``--record``
  (runs/signoff_slice.txt)
- ``signoff/prc_top.toml``: SIGNOFF PASS, 29 checks passed with ``--record``
  (runs/signoff_top.txt)
- ``signoff/prc_slice_eco.toml``: SIGNOFF PASS, 31 checks passed with
  ``--release``, the frozen list's fault among them
  (runs/signoff_slice_eco.txt)
- ``signoff/prc_top_eco.toml``: SIGNOFF PASS, 31 checks passed with
  ``--release`` (runs/signoff_top_eco.txt)

The project's own checks and flat timing across both levels passed in the same
run before and after the ECO, with every slice pin's outside part within its
port budget. There were thirteen own checks at each state, the supply pins of
the hand-off abstracts among them, and the negative supply-pin test ran too.
``make handoff`` on that build wrote the 52 hand-off files.
runs/handoff_manifest.txt is its manifest as its generator wrote it, with the
commit and the build in its header. The pictures in runs/ were drawn from the
same build by ``make pictures-record``. Their list (runs/pictures.txt) notes
uncommitted changes, and these are the copied pictures and manifest
themselves. The pending list (``signoff/pending``) was empty. The design
review's section Spine clock structure lists what was found in the built tree
and what covers it.

The 3.0 clock figures below were taken by the same scripts on release 3.0's
routed top of commit 63f7702 (run record Spine clock structure for release
4.0). Every other 3.0 figure is from the release run of commit 63f7702.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 4.0
   * - top clock
     - one call of the tree builder over the whole spine
     - an H-tree trunk of 35 fixed buffers (seven of them to a slice pin,
       498.8 um of wire to every tap), 17 local trees by unit, 82 delay
       cells below the local roots, balanced at SS on global routes and again
       on the routed design
   * - slice clock pins, spread at SS / FF
     - 17.7 / 12.5 ps
     - 10.2 / 7.2 ps (plan: 5 ps)
   * - mean arrival at the top's registers, flat at SS / FF
     - 536.9 / 298.0 ps
     - 565.2 / 310.7 ps (integration notes, Clock arrival at the ports)
   * - local trees from their common mean at SS / FF
     - (one tree)
     - within 8.2 / 19.2 ps
   * - top setup, hold at SS / FF (sign-off)
     - +27.4 ps, +21.2 / +8.6 ps
     - +32.4 ps, +27.5 / +10.6 ps
   * - flat setup before the ECO, hold at SS / FF (``make flat-timing``)
     - +26.9 ps, +21.3 / +8.6 ps
     - +33.7 ps, +25.8 / +10.3 ps
   * - port registers from their mean at SS
     - within 22.5 ps
     - within 18.1 ps
   * - top clock tree cells, power at SS
     - 1,575, 2.97 mW
     - 1,367, 3.24 mW (``make top-clock-trace``, by structure and by what
       each cell serves)
   * - top hold buffers
     - 816
     - 1,279 (hold ECO margin 10 -> 20 ps)
   * - top placed cells
     - 29,684
     - 29,937
   * - top power at SS, before / after the ECO
     - 370.50 / 370.65 mW
     - 370.79 / 370.95 mW
   * - top abstract's supply pins
     - 0.032 um ends at the die's edges, the straps obstructions
     - every M7 strap a pin shape of its net (``make check-supply-pins``)
   * - global route of the top
     - no overflow, tightest area 106% before routing
     - no overflow, tightest area 104%, M6 capacity 2.2% lower for the
       trunk's kept tracks
   * - CI
     - no top layout
     - the top placed on the slice's stand-in views and its trunk checked
       (``ci-top-trunk``)

These points were open at the release:

- The trunk's rule (double width and spacing on M5 and M6) stands on its nets
  but not in the metal. The kit's width tables hold no wire twice the least
  width, so the router writes the trunk at the least width and spacing
  (design review, K6). Each stage then takes 25 to 65 ps, the slice pins are
  reached at 336 ps at SS, and the top's registers 28.3 ps at SS (565.2 ps,
  flat) later than release 3.0's tree reached them, where the plan expected
  440 to 460 ps. The next legal width, 0.16 um, cannot pass the grid's M6 via
  pads, 0.27 um apart along every strap column. It was not tried.
- The slice clock pins lie 10.2 ps apart at SS and 7.2 ps at FF against the
  5 ps that the plan expected. Five structures were built (run record Spine
  clock structure for release 4.0). The last leaves the west half 1 to 3 ps a
  level slower, where signal wires lie on the next track along its half-way
  net (design review, K5).
- The local trees are balanced at SS. At FF the taps' groups come 12 to 19 ps
  after the others, and the port registers lie 21.0 ps from their mean
  (7.1 ps in release 3.0), within the 50.9 ps limit (design review, K7).
- The hold ECO pads every end below 20 ps (10 ps in release 3.0), because the
  sign-off reads the trunk's long nets up to 11 ps slower than the flow's
  timer. That takes 1,279 hold buffers, 463 more than release 3.0 (run record
  Spine clock structure for release 4.0).
- The ingress and the scheduler share a tree from the root node, so their
  paths to other trees share only the root buffer (design review, K8). The
  top's scan chains cross local trees 86 times (K10).
- The saving rests on the kit's memory model, which charges a full access on
  every clock edge. With a compiled memory that stops its own clock when it is
  not selected the gates would save less (design review, Q15).
- Weight buffer 1's gate takes the largest cell by its instance name in the
  settings, not by a measured distance (design review, Q8).
- The specification does not give the weight writes' exact cycles, only that
  they come no later than cycles 12 and 16. The drop and the power keep 3 mW
  on every memory (design review, Q13).
- The slice's worst VSS drop moved from a memory to a MAC unit's clock gate
  (0.66%, 0.50% in release 2.1), where the route stage's V1 clearance took
  rail vias off one VSS rail (design review, Q14). It is within the slice's
  1.0% share.
- The slice's hold repair pads every endpoint under its 11 ps margin. With the
  chains by clock net 33 of the 228 hops between clock gates carry a hold
  buffer. A trial with the top's mode, which pads only the ends that miss,
  left 781 hold buffers instead of 1,166 with hold at +4.2 ps by the flow's
  timer. It was not signed off (run record Power recovery for release 3.0).
- The ingress item register still loads in every cycle. The plan's change to
  its load was left out, since releases 3.0 and 4.0 keep the RTL frozen beyond
  the memory wrapper (design review, Q16).
- The north-edge check takes each of the top's M7 straps alone and the chip's
  M8 crossings as ideal feeds, so its figures are upper estimates, and it
  holds only the sum to 2.5%. Its M7 and V6 part is now 7.83 mV (1.24%) at the
  worst VSS point and 6.51 mV (1.03%) at the worst VDD point, within the
  top's 1.5% share (design review, P5).
- The chip's real bumps and M8 and M9 straps were not analysed.
- Flat timing ran at SS and FF only, not at TT. Power and drop ran at SS only.
- The sign-off DRC deck runs on a draw of the die's windows in each run. The
  other windows were not checked.
- Mutants that survive are explained in the verification plan, section
  Mutation results. None has a test that catches it.
- The ECO's frozen list and its bound follow from the derived set, so a patch
  that reached further would raise its own bound. No fixed ceiling remains.
- The engine's assertion against a store during a broadcast cannot be reached
  from the top ports and was seen to fail only in its unit bench.
- The route stage and the ECO stage call the router's own check commands from
  ``flow/``, which a change of router would touch.

Release 4.0 is built from commit 6e390bc, and its README is that of commit
f9fc022.

Release 3.0
-----------

Release 3.0 is release 2.1's design with its power recovered at the cause that
release 2.1's power record found. Each memory wrapper gates its three macros'
clock with the buffer's ``ce``, since the kit's memory model charges a full
access on every clock edge. The slice's scan chains run by clock net, which
removes most of the hold buffers that padded hops between clock gates. The
slice draws 45.49 mW at SS on the workload run (62.71 mW in release 2.1, goal
48.0 mW) and the die 370.50 mW (508.66 mW, goal 391.0 mW), with every memory
clocked earlier than in release 2.1 (run record Power recovery for release
3.0). The testbench, its workload, the outline, pins, grid, feed points and
every other limit are release 2.1's. The RTL changed in the memory wrapper
alone. Both levels were placed and routed again. The top's clock tree, built
by the same script on the new slice views, reached the top's registers
85.0 ps earlier at SS and 45.6 ps earlier at FF than in release 2.1
(integration notes, Clock arrival at the ports, and design review, Q1).

The release run of commit 63f7702 took 7,836 s. The slice and the top passed
with ``--record`` (SIGNOFF PASS, 28 and 29 checks) and both ECO configurations
with ``--release`` (SIGNOFF PASS, 31 checks each, the frozen list's fault
among the slice's). The own checks (twelve at each state) and flat timing
passed before and after the ECO, with every slice pin within its port budget.
The pending list was empty. The design review's section Power recovery lists
what was found and what covers it. Release 3.0's README gave 54 hand-off
files, but its hand-off had 52, and the manifest committed with it was
release 2.1's.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - memory clocks
     - each macro on a buffer of its own, from a depth-2 branch of the slice's
       tree, clocked on every edge
     - each buffer's three macros behind a clock gate enabled by ``ce``, which
       taps the root buffer's net, with a buffer per macro below it; every
       macro clocked earlier than before at SS and FF
   * - slice power at SS (``power_mw``)
     - 62.71 mW (memories 51.99 mW)
     - 45.49 mW (memories 35.16 mW, of it 27.0 mW the specification's 3 mW
       for each)
   * - die power at SS
     - 508.66 mW
     - 370.50 mW
   * - slice scan chains
     - by placement, 2,902 of 4,183 hops between different clock gates
     - by clock net and placement, 228 such hops, each chain starting and
       ending near its ports, a port buffer on each ``scan_out``
   * - slice hold buffers
     - 2,604 (375 on memory inputs, 1,330 on scan hops across gates)
     - 1,166 (110 and 42)
   * - slice tree skew limit
     - 30 ps
     - 55 ps, which keeps release 2.1's insertion delay (registers at
       237.5 ps mean at SS, 231.5 ps before)
   * - slice routed utilization
     - 68.7%
     - 67.4%
   * - slice setup between registers and on the antenna outputs, hold at SS /
       FF (sign-off)
     - +35.5 ps and +100.9 ps, +19.5 / +10.0 ps
     - +34.5 ps and +72.5 ps, +25.8 / +5.0 ps
   * - top setup, hold at SS / FF (sign-off)
     - +60.9 ps, +10.0 / +7.2 ps
     - +27.4 ps, +21.2 / +8.6 ps
   * - flat setup before the ECO, hold at SS / FF (``make flat-timing``)
     - +35.5 ps, +10.3 / +7.2 ps
     - +26.9 ps, +21.3 / +8.6 ps
   * - static drop summed VDD / VSS, north edge VDD / VSS, at SS
     - 1.72% / 1.46%, 1.97% / 2.22%
     - 1.22% / 1.36%, 1.34% / 1.57%
   * - mean clock arrival at the top's registers, flat at SS
     - 621.9 ps
     - 536.9 ps (integration notes, Clock arrival at the ports)
   * - top clock tree
     - 1,574 buffers, 3.46 mW at SS
     - 1,575 buffers, 2.97 mW at SS, traced by what each buffer serves
       (``make top-clock-trace``)

Release 3.0 is built from commit 63f7702, and its README is that of commit
3a8eaca.

Release 2.1
-----------

Release 2.1 is release 2.0's design with its power and static drop analysed
at SS (0.63 V, 100 C), the specification's corner for every target, where
release 2.0 took them at TT (0.70 V, 25 C). At SS the top's drop on VSS
(1.66%) was over its 1.5% share. The M7 straps between the chip's M8 straps
and the slices' north half, which neither level's analysis covers, dropped up
to 3.61% with the slice's own drop added. The top now has a second M7 strap of
each net over every slice, so each slice is fed at 304 landing points for each
net and the top at 768 VDD and 715 VSS crossings of the chip's M8 straps (run
record Static drop at SS and the second straps). The RTL, the testbench, the
slice's layout, the clock, modes, port names and pin orders are release 2.0's.
The top was placed and routed again with the new straps. The ECO's frozen list
is derived from the closed netlist before the ECO runs.

The release run of commit 85ee42b took 8,562 s. The slice and the top passed
with ``--record`` (SIGNOFF PASS, 28 and 29 checks) and both ECO configurations
with ``--release`` (SIGNOFF PASS, 31 checks each, the frozen list's fault
among the slice's). The own checks (twelve at each state, the north-edge drop
among them) and flat timing passed before and after the ECO, with every slice
pin within its port budget. The pending list was empty. The run records of
the change are Static drop at SS and the second straps and Power at the slow
corner, and the design review's section Power at SS lists what was found and
what covers it.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - power and drop corner
     - TT (0.70 V, 25 C), drop as a share of 0.70 V
     - SS (0.63 V, 100 C), drop as a share of 0.63 V
   * - M7 straps over a slice, for each net
     - one every 12 um (the top's straps)
     - two every 12 um: the top's, and a second one midway over the slice only
   * - feed points (slice, top)
     - 160 VDD and 144 VSS; 480 VDD and 395 VSS
     - 304 VDD and 304 VSS; 768 VDD and 715 VSS
   * - the straps from the chip's M8 to the slices' landing points
     - not analysed
     - ``make check-north-edge``, at most 2.5% summed with the slice's drop
   * - static drop summed VDD / VSS
     - 1.79% / 1.91% (TT)
     - 1.72% / 1.46% (SS), north edge 1.97% / 2.22%
   * - power after the ECO, slice and top with its slices (``power_mw``)
     - 64.95 mW and 527.31 mW (TT)
     - 62.73 mW and 508.84 mW (SS)
   * - top setup, hold at SS / FF (sign-off)
     - +66.7 ps, +20.1 / +5.3 ps
     - +60.9 ps, +10.0 / +7.2 ps
   * - top global route, tightest area
     - 99% of what detailed routing can fill
     - 101%, no overflow, no router marker
   * - top cells after routing
     - 29,693 (430 hold buffers)
     - 29,828 (621 hold buffers)
   * - mean clock arrival at the top's registers, flat at SS
     - 557.2 ps
     - 621.9 ps (integration notes, Clock arrival at the ports)
   * - port registers from their mean at SS
     - within 31.7 ps
     - within 38.0 ps
   * - ECO frozen list
     - the cells that the ECO stage took out, at most 40
     - derived from the closed netlist before the ECO (32 cells); the stage
       stops on any other removal, and a fault plants one
   * - power records
     - total only
     - parts, units and flavours at both levels, cells by step in the slice
       (run record Power at the slow corner)

Release 2.1 is built from commit 85ee42b, and its README is that of commit
d57b2f5. Its limits files lack the power goals that the locked limits hold
since release 3.0, so its lock check fails against them. This was read from
the files and not run.

Release 2.0
-----------

Release 2.0 is release 1.1's design on a shorter slice and die. The slice is
at 65% utilization, 114.0 x 97.74 um (11,142 um2, from 12,866), and the die
960 x 131.76 um (126,490 um2, from 141,005). The RTL, the testbench, the
clock, modes, port names and pin orders are release 1.1's.

The release run of commit 99db15d took 7,636 s. The slice and the top passed
with ``--record`` (SIGNOFF PASS, 28 and 29 checks) and both ECO configurations
with ``--release`` (SIGNOFF PASS, 30 and 31 checks). The own checks (eleven
at each state) and flat timing passed before and after the ECO, with every
slice pin within its port budget. The pending list was empty. The run records
of the change are Slice outline at 65% and Top on the shorter die, and the
design review's section Slice outline at 65% lists what was found and what
covers it. Release 2.0's power and drop figures were taken at TT.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - slice outline (utilization target)
     - 114.0 x 112.86 um (56%)
     - 114.0 x 97.74 um (65%), a density cap of 55% in the 12 um under the
       macro row for global placement
   * - slice utilization, placed and routed
     - 56.8% and 58.6%
     - 66.2% and 68.7%
   * - die
     - 960 x 146.88 um
     - 960 x 131.76 um
   * - slice port budgets
     - Gram 420 ps, antenna 575 ps in the layout and 680 ps at sign-off from
       a file of their own
     - one set in the mode files: Gram 150 ps, antenna 680 ps
   * - feed points (slice, top)
     - 180 VDD and 171 VSS; 480 VDD and 474 VSS
     - 160 VDD and 144 VSS; 480 VDD and 395 VSS
   * - static drop summed VDD / VSS
     - 1.78% on each rail
     - 1.79% / 1.91%
   * - top global route
     - 6 tracks over the adjusted capacity, up to 8 allowed
     - no overflow, none allowed
   * - top placement
     - boxes at the slice pins over two thirds of the spine, density 0.55,
       the placer's repair buffers kept
     - boxes 5.4 um tall, density 0.30, caps under the M7 straps, the
       placer's netlist left alone, scan hop buffers at leaf registers
   * - top scan chains, hold repair
     - by place; slack kept in hand
     - by clock net, then place; only ends that miss are padded
   * - top cells after routing
     - 33,314 (4,510 hold buffers)
     - 29,693 (430 hold buffers)
   * - top setup, hold at SS / FF (sign-off)
     - +53.2 ps, +34.3 / +14.5 ps
     - +66.7 ps, +20.1 / +5.3 ps
   * - flat setup before the ECO, hold at SS / FF
     - +39.6 ps, +20.5 / +8.6 ps
     - +35.5 ps, +19.6 / +5.3 ps
   * - port registers from their mean at SS
     - within 29.4 ps
     - within 31.7 ps
   * - ECO frozen list
     - names written by hand
     - written by the ECO stage from the closed database, count bounded
   * - flat port reference
     - nearest the mean of all registers
     - the top's own register nearest the mean of the top's registers

Release 2.0 is built from commit 99db15d, and its README is that of commit
bb10c67, which notes that the commits after 99db15d up to it changed only
records and documents. Its configurations hold the limits of their time, so
its lock check fails against the locked limits of release 2.1 and later, on
the two limits files, which set the power corner to SS since release 2.1.

Release 1.1
-----------

Release 1.1 is the design after the rounding ECO, with the Gram partials
registered at the top next to each slice's Gram pins, and the slice's port
budgets measured pin by pin on the final layouts.

The release run of commit 2e2a50e took 8,844 s. Every step passed but one.
The ECO top's release run failed its record check alone, because
runs/signoff.csv still held release 1.0's figures for the ECO top. The record
was renewed from the checks behind those figures (commit 3e30b4b), and ``make
signoff-top-eco`` was run again on the same build (SIGNOFF PASS, 31 checks,
3,169 s). The slice's ECO configuration passed with ``--release`` (SIGNOFF
PASS, 30 checks), and the closed design passed at both levels (28 and 29
checks). The own checks and flat timing passed before and after the ECO, with
every slice pin within its port budget. The pending list was empty. The run
record of the top is Top closure.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - slice setup (sign-off)
     - +39.6 ps
     - +39.6 ps between its registers, +29.6 ps on the antenna outputs
       against their re-derived budget
   * - top setup, hold at SS / FF (sign-off)
     - +59.0 ps, +31.4 / +12.1 ps
     - +53.2 ps, +34.3 / +14.5 ps
   * - flat setup, hold at SS / FF
     - +39.6 ps, +20.5 / +8.6 ps after the ECO (+39.6, +20.0 and +8.6 ps
       before it)
     - +39.6 ps, +20.5 / +8.6 ps before and after the ECO
   * - top placed cells
     - 30,871
     - 33,314
   * - port registers from their mean at SS
     - within 26.2 ps
     - within 29.4 ps
   * - mutants caught at the top
     - 27 of 30 and 18 of 20
     - 28 of 30 and 19 of 20
   * - top coverage of lines and branches after the ECO
     - 98.5% and 98.0%
     - 98.7% and 98.1%

Release 1.1 is built from commit 2e2a50e, and its README is that of commit
08c8770. Against release 2.0's locked limits only its lock check failed, on
the two limits files with release 1.1's area goals. This was checked on a
clone of 2e2a50e, and its whole ``make signoff`` was not run again.

Release 1.0
-----------

Release 1.0 is the design after the rounding ECO on a die of 960 x 146.88 um,
with outlines of 12,866 um2 for the slice and 141,005 um2 for the top. The
release run from a fresh clone of commit ac6ff1c took 8,653 s. Both ECO
configurations passed with ``--release`` (SIGNOFF PASS, 30 and 31 checks) and
the closed design passed at both levels (28 and 29 checks). The own checks and
flat timing passed before and after the ECO. The pending list was empty.

The slice's setup was +39.6 ps with hold +20.5 ps at SS and +3.5 ps at FF,
and the top's setup +59.0 ps with hold +31.4 ps at SS and +12.1 ps at FF.
Its README is that of commit 1f25dbc. Release 1.1's README names release 1.0
by commit 227e321, the last of its records, and calls it superseded. No later
build of release 1.0 is on record.
