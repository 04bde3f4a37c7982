ECO patches
===========

The rounding ECO changes the slice's output conversion from truncation to
convergent rounding with saturation (specification, Output rounding after the
ECO). The frozen RTL, bench, model and vectors stay as they are. The patches
here go into a copy of ``rtl``, ``tb``, ``model``, ``tests`` and ``designs``,
and everything that the ECO builds or checks reads that copy. A metal-only ECO
on top of it makes the saturation symmetric, from the patches in ``metal/``
(section Metal-only ECO).

Order
-----

make applies the patches at the root of the copy with ``patch -p1`` and no
fuzz, in this order:

1. ``rtl.patch``, the RTL change of ``prc_out_stage``
2. ``model_tests.patch``, the model, the vectors and the benches
3. any other patch, in name order

The vectors of every run are then written in the copy, in the rounding mode,
by the generator:

.. code-block:: sh

   python3 model/gen_vectors.py

The regenerated vectors are not kept in the patch, because the expected data
of all runs come to several megabytes. ``python3 -m pytest model/test_model.py``
and ``python3 model/gen_vectors.py --check`` must pass in the copy afterwards.

model_tests.patch
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``model/prc_model.py``
     - output conversion modes ``truncate`` (the default, as in the frozen
       design) and ``round``, taken by ``convert``, ``precode`` and
       ``Subcarrier.beats``
   * - ``model/gen_vectors.py``
     - ``--conversion``, ``round`` by default. The ``idle_latency`` run gains
       a second part after a reset, in which each table row within the
       chain's reach is the I or Q sum of one antenna in one subcarrier
   * - ``model/test_model.py``
     - every table row in both modes, the generator's row list, and the sums
       that the directed subcarriers give
   * - ``tb/prc_tb.sv``
     - ``+cases=DIR`` names the folder of the vectors (``tests/cases`` by
       default)
   * - ``tests/unit/prc_out_stage_tb.sv``
     - new unit bench of the output stage: every table row in I and in Q,
       the same rows under the zero flag, then 4,000 random sums against the
       bench's own reference
   * - ``tests/unit/prc_slice_tb.sv``
     - expects rounded antenna samples

With ``--conversion truncate`` the patched generator writes the frozen vectors
of every run byte for byte, except that ``idle_latency`` gains its second part.
The stimulus of every other run is therefore unchanged, and so are the
throughput and latency figures.

Notes
-----

* The directed rows join ``idle_latency`` rather than a run of their own,
  because the bench already has the twelve runs that sign-off allows.
* The directed part uses one group. Antenna 0 has a full-scale coefficient
  along (1, 1, 1, 1) and the other antennas the three directions orthogonal to
  it, so the inverse is close to rank one and antenna 0's weights reach about
  850 in I and Q. The samples of each subcarrier are solved exactly for its
  row. Rows near zero go to antennas of all eight slices in turn, the large
  ones to antenna 0.
* The chain reaches the whole rounding table and the rows 00000 to 00011 and
  11100 to 11111 of the overflow table, each in I and in Q. The other rows
  need a sum above about 2^28 in magnitude, which formed weights of at most
  about 1448 cannot give. Only the unit bench drives them.
* Sign-off runs the bench from the project's root, where ``tests/cases`` holds
  the frozen vectors. The ECO's design description must therefore add
  ``+cases=`` with the copy's ``tests/cases`` to every run.
* The unit bench of the output stage needs the copy's bench,
  ``tb/ICGx1_ASAP7_75t_R.sv``, ``rtl/prc_clock_gate.sv`` and
  ``rtl/prc_out_stage.sv``, and ends with ``BENCH PASS``. It fails on the
  truncating output stage.

Frozen exceptions
-----------------

The sign-off configuration of the ECO holds the ECO slice against the closed
one, and excepts only the cells that the ECO may take out. These are derived
from the closed slice's netlist by ``flow/eco_frozen.py`` before the ECO stage
runs (``make eco-exceptions``), so that a cell taken out by mistake is never
excepted with the rest.

A cell of the closed netlist belongs to the set when every load of every
output is another cell of the set or the D input of a register that the patch
rewrites (``registers`` in ``flow/prc_slice_eco.cfg``). The walk back from the
D inputs stops at the masters listed as ``sequential``, at macros, tie cells
and ports, and at the clock tree. The netlist carries no do-not-touch marks,
so such a cell would be kept by the ECO stage alone, and would then show in
sign-off as an exception that matches no change. The registers found in the
closed netlist must be those of the patch's cones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``build/eco/slice/patch/exceptions.json``
     - the set with each cell's master, the counts, and the cells just
       outside the set with the reason each is kept
   * - ``build/eco/slice/patch/exceptions.tcl``
     - the set, which the ECO stage reads
   * - ``build/eco/slice/frozen.toml``
     - the ``[frozen]`` table of the ECO configuration with the set as
       ``except``, and a goal that bounds ``cells_removed`` at the set's size

The ECO stage removes the gates whose outputs no longer reach a load, back to
the registers, as before. If one of them is outside the set, the stage stops
with an error before any database is written. Its log gives both counts, for
example ``dead gates: 32 removed, 32 in the derived set``.

In release 2.0 the set holds the 32 inverters between the ``conv_in``
registers' QN outputs and the D inputs of the conversion output registers,
and the ECO stage removes exactly these.

Checks
~~~~~~

The derivation stops when no register matches the list, when a match is not a
register or has no D connection, when the registers differ from the patch's
cones, when a net has two drivers and when a cone reaches a net that nothing
drives. ``make eco-frozen-negative`` breaks one input at a time and expects
each step to stop with its own message:

* the register list without the ``conv_out_im`` registers
* the closed netlist with the D input of ``conv_out_re[0]`` undriven
* a derived set without the first cell that the ECO stage removes, for which
  the stage must also leave no routed database

The sign-off configuration adds a fault that takes one inverter of the closed
slice outside the set out of the ECO's final DEF. The frozen check must fail
on it (``frozen:placement``).

Metal-only ECO
--------------

After the rounding ECO the antenna samples saturate at -32768 and 32767. The
IFFT chains negate Q, and -32768 has no positive counterpart, so a second ECO
moves the lower rail to -32767 (specification, Symmetric saturation after the
metal-only ECO). It changes only bit 0 of each rounded component and will be
made in metal on the routed slice, from spare cells. The patches in ``metal/``
carry the function: RTL, model, vectors and benches.

Order
~~~~~

``make metal-eco-tree`` copies the rounding ECO's copy (``build/eco/tree``,
made first by ``make eco-tree``) into ``build/metal_eco/tree`` and applies
there, with ``patch -p1`` and no fuzz:

1. ``metal/rtl.patch``, the output stage
2. ``metal/model_tests.patch``, the model, the vectors and the benches

The generator then writes the vectors of every run in the copy in its new
default mode, ``symmetric``, and the model's tests and ``gen_vectors.py
--check`` must pass. The design descriptions in ``build/metal_eco/designs``
name the copy's RTL, bench and vectors, with ``+cases=`` as for the rounding
ECO.

Patches
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/prc_out_stage.sv``
     - ``symmetric_sample``, which sets bit 0 of a rounded word that is 8000,
       between the rounding and the conversion output registers
   * - ``model/prc_model.py``
     - conversion mode ``symmetric``; ``convert`` still truncates by default
   * - ``model/gen_vectors.py``
     - ``symmetric`` as the default of ``--conversion``, and the sums at the
       rails in the directed part of ``idle_latency``
   * - ``model/test_model.py``
     - the worked cases in both modes, every rounding row in the symmetric
       mode, the generator's rows and default mode, and the sums that the
       directed subcarriers give
   * - ``tests/unit/prc_out_stage_tb.sv``
     - the table's results with the lower rail at -32767, three more rows
       (sums of -32769, -32767 and 32767, so that every worked case is
       driven in I and in Q), and the reference's lower rail
   * - ``tests/unit/prc_slice_tb.sv``
     - the reference's lower rail at -32767

Synthesis of the patched RTL is the reference of the equivalence check, and
its gates are not the ones that the layout takes. The layout's change is
built from spare cells by ``flow/metal_eco.tcl`` as a detect on the
conversion input registers (specification, Symmetric saturation after the
metal-only ECO), and the check compares the two register by register.

Directed cases
~~~~~~~~~~~~~~

The directed part of ``idle_latency`` places every row of the rounding tables
and every worked case that the chain can reach on one antenna, once in I and
once in Q. Four worked cases were rows already (-32768.5, -32768, -32767.5 and
32767.5), and the sums -32769, -32767 and 32767 (P = 7BFFF800, 7C000800 and
03FFF800) are new. All seven are within the chain's reach and go to antenna 0.
The part grows from 60 to 66 directed subcarriers, in six PRBs instead of
five. The vectors of every other run are those of the rounding ECO byte for
byte, because no sum there reaches the lower rail.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - check
     - command
     - result
   * - patched copy
     - ``make eco-tree metal-eco-tree``
     - both patches apply; 193 model tests pass, vector check PASS
   * - synthesis
     - ``make metal-eco-synth``
     - ``build/metal_eco/slice/synth/prc_slice.v``
   * - unit benches
     - ``make metal-eco-unit-benches``
     - output stage and slice: BENCH PASS (2,058 antenna beats at the
       output stage)
   * - unit bench, negative
     - ``make metal-eco-unit-negative``
     - the rounding ECO's output stage on the metal bench: BENCH FAIL, 1,791
       errors
   * - top bench
     - sign-off bench check on a configuration like
       ``signoff/prc_slice_eco.toml`` without its layout parts, with
       ``build/metal_eco/designs/prc_slice.json`` as its design
     - all 12 runs pass, 6.0 s of simulation; latency 21 cycles
   * - top bench, negative
     - the same with the rounding ECO's ``prc_out_stage.sv``
     - ``idle_latency`` fails at its first directed sum at the lower rail
       (8000 where 8001 is expected), the other 11 runs pass
   * - design, coverage
     - the same configuration
     - design passes; lines 288 of 288 and branches 97 of 97 covered
   * - mutants
     - the same configuration
     - 27 of 30 and 19 of 20 caught, with the closed slice's four survivors
       (verification plan, Mutation results) and none in the output stage

An output stage that gives 8001 only where q + u is below -32768, and so
keeps 8000 at exactly -32768, fails both benches as well: the top bench on the
four directed sums with q + u = -32768 in I and in Q (-32768.5, -32768,
-32767.5 and P = 7BFFFFFF).

``make metal-eco-equiv`` proves the metal ECO's final netlist equal to the
synthesized patched RTL, and the sign-off configuration
``prc_slice_metal_eco`` runs the bench, gate-level simulation, coverage,
mutants and equivalence on the copy.

