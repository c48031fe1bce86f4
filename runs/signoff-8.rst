signoff-8: release 1.1 run, both levels, SIGNOFF PASS
=====================================================

signoff-8 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FULL_JOBS=8
SIGNOFF_SIDE_BY_SIDE=1`` on a clean clone of commit c99a814 with an empty
build folder, started at 12:16 UTC. It built the release level from
synthesis to GDS and views, built the ECO level on the release database, ran
the two levels' sign-off commands side by side with eight jobs each, and ran
every own check on both final layouts beside them. It is the release run of
release 1.1.

Both levels gave SIGNOFF PASS, and all 22 steps of the target passed:

.. code-block:: text

   SIGNOFF PASS imp_mapper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS imp_mapper_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: peak memory in use 65.1 GB, 18.5 GB of it swapped, at 12:44:22
   signoff: failed steps: none
   22 passed, 0 failed

The whole target took 116 minutes: 11 for both layouts and their views, and
104 for each command, which ran side by side from 12:28 to 14:13. The own
checks ran beside the commands and ended well before them.

Layouts
-------

Both layouts came out as in the runs before, by every figure that the
commands and the flow's logs give: the release level's final stage and
figures equal those of runs route-6 and signoff-6, and the ECO stage's log
and figures equal those of run eco-1 (615 cells added, 639 nets touched, 604
wires removed, 615 new nets, 0 router violations, nothing for the ECO stage
to repair). The file checksums of run route-6 were not kept, so byte for
byte was not compared in this run. For later runs, the first 16 hex digits
of each file's SHA-256 in this run (the commands' ``report.json`` give the
whole sums of the DEFs and GDS files they read):

.. code-block:: text

   6aa7f0280d815ef0  build/imp_mapper/final/imp_mapper.def
   0b12dfe598cfd7fe  build/imp_mapper/final/imp_mapper.v
   c49712cbeb5dd798  build/imp_mapper/final/imp_mapper.spef
   f3feaa1fa0c3e293  build/imp_mapper/14_eco.def
   97397a269dac6459  build/imp_mapper_eco1/final/imp_mapper.def
   a7fe5464f566dde8  build/imp_mapper_eco1/final/imp_mapper.v
   89b50ceea4b845d3  build/imp_mapper_eco1/final/imp_mapper.spef

Memory
------

The two commands side by side took more than the machine's 48 GB. The run
started with 16 GB of swap; at 12:37, with 12 GB of it in use, a second swap
file of 32 GB was added by hand. The peak, 65.1 GB at 12:44 with 18.5 GB in
swap, came while both commands ran their early timing steps beside the clock
tree checks, and it would have exceeded the first swap file alone. From
12:51 on, use stayed between 21 and 46 GB of memory with 7 to 12 GB in swap.
Side by side therefore needs about 66 GB of memory and swap; ``make signoff``
without ``SIGNOFF_SIDE_BY_SIDE`` runs the commands one after the other.

Other jobs on the machine during the run, each with its own build or output
folder: a CI dry run from 12:29 to 12:36 (stopped to save memory) and again
from 13:33 (passed, 34.3 minutes at the lowest priority), the ECO level's
early check from 13:01 (below), and design-rule draws of run drc-3 from
13:31, two at a time with three threads each.

Checks
------

Each command gave these results, besides size, placement, structure, grid,
design, bench (17 items), crossings (15), coverage, macros, lvs, electrical
(19), parasitics, corners (14), gatesim (24) and ir, which passed at both
levels:

.. code-block:: text

   imp_mapper
   PASS  equiv        6 of 6 items passed, 877 s
   PASS  slack        54 of 54 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 2617 s
           note: 33265 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3186 s
   PASS  rtl          7 of 7 items passed, 3363 s
           note: not a full proof: 10 of 40961 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 6190 s
   PASS  goals        5 of 5 items passed, 0 s

   imp_mapper_eco1
   PASS  frozen       6 of 6 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 1262 s
   PASS  slack        54 of 54 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2901 s
           note: 33267 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3352 s
   PASS  rtl          7 of 7 items passed, 3438 s
           note: not a full proof: 10 of 40961 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 6215 s
   PASS  goals        9 of 9 items passed, 0 s

The lock check had nothing to compare in the clone, which has no locked
limits beside it; ``signoff lock`` in the project's own checkout gave LOCK
PASS on the same commit's limits. The ECO level's frozen check held ports,
pins, pin order, outline, clock trees and placement to the release database
before fill, and its goals bound the change:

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
   * - die area
     - 26,834.14 um2
     - the release's

The mutants of both levels are the same five survivors as in run
signoff-6 (29 of 30 and 16 of 20 caught); at the ECO level their lines lie
in the patched copy. The ten compare points of the rtl check are those that
run equiv-1 names, at both levels.

Slack by mode and corner
------------------------

Worst slack in ps from the slack check, with the parasitics extracted by the
command and 5% OCV. Capture times the same paths as func at the functional
periods, so its figures equal func's.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - release 1.0 setup, hold
     - release 1.1 (ECO level) setup, hold
   * - func, capture
     - SS
     - +35.8, +24.9
     - +35.8, +24.9
   * - func, capture
     - TT
     - +193.8, +20.1
     - +194.0, +23.8
   * - func, capture
     - FF
     - +258.0, +10.2
     - +258.1, +10.2
   * - shift
     - SS
     - +554.1, +35.2
     - +554.1, +39.5
   * - shift
     - TT
     - +674.3, +20.1
     - +674.2, +23.8
   * - shift
     - FF
     - +739.7, +10.2
     - +739.7, +10.2

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sustained output, blocks lost, request latency
     - 3000, 0, 8
     - 3000, 0, 8
   * - power at TT over the workload window
     - 103.66 mW
     - 103.68 mW
   * - static drop, VDD
     - 0.97%
     - 0.97%
   * - design-rule markers beyond a stock block's rules
     - 0 (33,265 in 13 stock rules)
     - 0 (33,267 in 13 stock rules)
   * - placed cells, cell area without macros, taps and fill
     - 95,277, 13,346.4 um2
     - 95,892, 13,400.4 um2
   * - utilization, wire length, vias
     - 61.9%, 808,118 um, 1,159,511
     - 62.1%, 810,021 um, 1,163,625
   * - cells of the command's synthesis count
     - 83,958
     - 83,772
   * - timed endpoints, exceptions
     - 95,022, 27
     - 95,022, 27
   * - lines and branches covered
     - 99.8%, 99.5%
     - 99.8%, 99.5%

``runs/signoff.csv`` now holds both levels' main figures, written by
``--record`` in this run; the release level's rows are unchanged from run
signoff-6.

Own checks
----------

Every own check passed on both final layouts, each with its failing
demonstration where it has one:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - floorplan and scan
     - 14 of 14 items; 32 chains of 400 to 417 flops
     - 14 of 14 items, 0 signal segments above M7; fails on a planted M8
       segment
   * - utilization, routed without fill
     - 61.9%
     - 62.1%
   * - threshold flavours
     - SLVT 0, LVT 28.8%, RVT 71.2%
     - SLVT 0, LVT 28.6%, RVT 71.4%
   * - clock tree, latest insertion at SS, TT, FF and skew
     - ``clk_odu`` 320.1, 236.5, 191.2 ps, skew 18.9, 15.1, 17.5 ps;
       ``clk_flx`` 283.8, 212.8, 174.1 ps, skew 17.1, 14.9, 14.4 ps
     - ``clk_odu`` 320.1, 236.5, 191.2 ps, skew 18.6, 15.0, 17.5 ps;
       ``clk_flx`` as release 1.0
   * - scan shift through all 32 chains of the final netlist
     - pass, 481-bit pattern, 898 shift cycles
     - pass, the same
   * - view checks' failing demonstrations, four-state, idle gates, OCC on
       RTL and final netlist
     - pass
     - pass
   * - idle power of the standard cells at TT
     - 2.024 of 31.446 mW, 6.4%
     - 2.025 of 31.459 mW, 6.4%

ECO level's early check
-----------------------

The early check of the ECO level on its synthesized netlist, which CI runs,
was run again on this build (``signoff run signoff/imp_mapper_eco1.toml -j 4
--early build/imp_mapper_eco1/synth/imp_mapper.v``). It gave the same open
item as before, which ``signoff/pending`` lists as a fault of the command:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 1520 s
   PASS  constrained  26 of 26 items passed, 1520 s
   PASS  sdc          34 of 34 items passed, 1520 s
   SIGNOFF PARTIAL imp_mapper_eco1 (not signed off)

The same constraint files pass the exceptions check in the whole run of the
ECO level above, on the routed layout with its chains.
