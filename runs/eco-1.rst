eco-1: read and clear counters on the release database
======================================================

eco-1 is ``make eco-sources eco-synth eco-route`` at commit dfae02f, on the
route-6 database before fill (``build/imp_mapper/14_eco.odb``), which make
rebuilds byte for byte from the frozen scripts. It made ECO 1 (opcode 13,
read and clear counters) with ``flow/eco_counters.tcl`` and then ran the
release's own ECO stage, fill, final layout, GDS merge and views on the
result, in ``build/imp_mapper_eco1``. The whole ECO level took six minutes,
34 seconds of them in the change itself.

The change
----------

The script found every register by its RTL name and added 615 cells (the
plan gives them by group under ECO 1). It gated the 576 counter data inputs,
moved the 4 functional loads of bit 2 of the last opcode to the new decode,
and changed the data inputs of two status bits and of ``out_block0`` bit 62:

.. code-block:: text

   ECO cells: 4 loads of the last opcode's bit 2 read the new decode
   ECO cells: 615 added, 576 counter inputs gated
   ECO cells: farthest new cell lies 68.6 um from a load
   ECO nets: 639 nets touched, 604 wires removed, 615 new nets
   Violations: 0 after the ECO route

The legalizer moved only new cells, with every start cell locked. The
farthest load of a new cell lies 68.6 um from it. The router routed the
changed and new nets in three passes (6, 3, then 0 violations).
The release's ECO stage then found every scene within its margins and saved
the database unchanged:

.. code-block:: text

   ECO before: setup slow 28.7 fast 254.4 shift_slow 552.1 shift_fast 743.2,
               hold slow 29.1 fast 11.9 shift_slow 40.7 shift_fast 11.9, slew 0 capacitance 0 fanout 0
   ECO: nothing to repair, the routed database is saved unchanged

The final layout has 95,892 placed cells and 13,400.4 um2 of cells without
macros, taps and fill, against 95,277 and 13,346.4 um2 in the release.

Sign-off checks of the ECO level
--------------------------------

Two runs of the sign-off command with ``--only`` on this layout, with the
configuration ``signoff/imp_mapper_eco1.toml``, came before the whole run:

.. code-block:: text

   signoff run signoff/imp_mapper_eco1.toml --only frozen,equiv -j 4 --out build/signoff/eco1-equiv
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  frozen       6 of 6 items passed, 310 s

   signoff run signoff/imp_mapper_eco1.toml --only structure,crossings,placement,macros,grid,routing,
     antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 5
     --out build/signoff/eco1-layout
   PASS  slack        54 of 54 items passed, 2033 s

The equivalence check proved the layout equal to the synthesized patched copy
at every output, register, clock, reset and macro input, so the gate-level
change is the RTL change. The frozen check found no change to the ports, pin
shapes, pin order, outline, clock tree or the place of any start cell, and
measured:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO level
     - goal
   * - cells added
     - 615
     - at most 640
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0 removed, 0 moved
   * - nets rerouted
     - 1,224
     - at most 1,300

The router rerouted 5 nets beyond the 1,219 that the script removed or made.

Slack before and after
----------------------

Worst slack in ps from the slack check of run eco1-layout, against the
release run signoff-6, with the parasitics extracted by the command and 5%
OCV. Capture equals func.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release
     - setup, ECO
     - hold, release
     - hold, ECO
   * - func, capture
     - SS
     - +35.8
     - +35.8
     - +24.9
     - +24.9
   * - func, capture
     - TT
     - +193.8
     - +194.0
     - +20.1
     - +23.8
   * - func, capture
     - FF
     - +258.0
     - +258.1
     - +10.2
     - +10.2
   * - shift
     - SS
     - +554.1
     - +554.1
     - +35.2
     - +39.5
   * - shift
     - TT
     - +674.3
     - +674.2
     - +20.1
     - +23.8
   * - shift
     - FF
     - +739.7
     - +739.7
     - +10.2
     - +10.2

Every worst setup slack moves by 0.2 ps at most. The worst hold at TT and
that of shift at SS are 3.7 and 4.3 ps better than in the release. The paths
behind these two changes were not compared. The new cells add one AND gate to
every counter's data path and a clear path of three gates from the response
stage.

What was not run here
---------------------

The design-rule and layout-versus-schematic decks, the RTL equivalence, the
testbench, mutants and coverage of the patched copy and the project's own
checks ran in the whole run that follows, not in eco-1.
