signoff-6: release run, SIGNOFF PASS
====================================

signoff-6 is ``make signoff SIGNOFF_RECORD=1`` with eight jobs
(``SIGNOFF_FULL_JOBS=8``) on a clean clone of commit 854f568 with an empty
build folder. It built the block from synthesis to GDS and all hand-off views,
ran the whole sign-off command with ``--record`` and then every check of the
project's own. It is the release run of the block.

The layout came out byte for byte as that of run route-6 (final DEF, netlist
and parasitics; the GDS differs only in the time stamps of its cells). The
ECO stage found nothing to repair. ``make views`` wrote the nine Liberty
models, the SDC of each mode and the chain description, and every view check
passed. The command took 123 minutes, 89 of them in the three timing audits
of func, shift and capture at SS, which ran side by side.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 515 s
   PASS  equiv        6 of 6 items passed, 927 s
   PASS  lvs          7 of 7 items passed, 1080 s
   PASS  routing      5 of 5 items passed, 1893 s
   PASS  slack        54 of 54 items passed, 2032 s
   PASS  power        5 of 5 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2606 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 33265 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2635 s
   PASS  mutants      2 of 2 items passed, 2969 s
   PASS  rtl          7 of 7 items passed, 3201 s
           note: not a full proof: 10 of 40961 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 7369 s
   PASS  clocks       21 of 21 items passed, 7369 s
   PASS  sdc          34 of 34 items passed, 7372 s
   PASS  constrained  26 of 26 items passed, 7372 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS imp_mapper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: size, structure, placement, grid, design, bench
(17 items), macros, coverage, parasitics, electrical (19), corners (14) and
gatesim (24). The goals include the die area of the frozen outline, 26,834.14
um2. The lock check had nothing to compare, because the clean clone has no
locked limits beside it to compare with. The checks frozen, rebuilt, levels
and faults had nothing to judge, the kit has no antenna rules, and record
wrote the run's figures to ``runs/signoff.csv`` instead of comparing them.

Slack by mode and corner
------------------------

Worst slack in ps from the slack check, with the parasitics extracted by the
command and 5% OCV. Capture times the same paths as func at the functional
periods, so its figures equal func's. The figures of signoff-4 are in
brackets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup, hold
   * - func, capture
     - SS
     - +35.8 (+32.6)
     - +24.9 (+29.0)
     - +207.5, +120.5
   * - func, capture
     - TT
     - +193.8 (+177.9)
     - +20.1 (+20.1)
     - +317.7, +77.2
   * - func, capture
     - FF
     - +258.0 (+246.9)
     - +10.2 (+11.3)
     - +382.0, +52.4
   * - shift
     - SS
     - +554.1 (+549.5)
     - +35.2 (+35.2)
     - +605.1, +181.9
   * - shift
     - TT
     - +674.3 (+673.1)
     - +20.1 (+20.1)
     - +716.5, +118.7
   * - shift
     - FF
     - +739.7 (+737.5)
     - +10.2 (+11.3)
     - +781.0, +82.9

The worst setup path at SS runs from the look-ahead's slot positions to the
read scheduler's probe flags, the worst hold path at FF along a scan link
between two look-ahead payload flops. In shift, ``scan_en`` is now timed at
all 13,163 scan enables and the six root gates' test enables, which raised
the timed endpoints from 81,853 to 95,022. Its worst path has over 4 ns of
setup slack, and it does not set the shift mode's worst hold. The settling
time of its tree, 1.50 ns at SS, comes from the final stage of the same
layout (run route-6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-6
   * - sustained output, blocks lost, request latency
     - 3000, 0, 8
     - 3000, 0, 8
   * - power at TT over the workload window
     - 103.6 mW
     - 103.7 mW
   * - of it registers, logic, clock network
     - 16.47, 6.60, 7.54 mW
     - 16.47, 6.69, 7.54 mW
   * - of it macros, by their Liberty and at 4 mW each
     - 72.96 mW
     - 72.96 mW
   * - static drop, VDD and VSS
     - 0.97%, 0.93%
     - 0.97%, 0.93%
   * - design-rule markers beyond a stock block's rules
     - 0
     - 0 (33,265 in 13 stock rules)
   * - placed cells, cell area without macros, taps and fill
     - 94,858, 13,279 um2
     - 95,277, 13,346 um2
   * - timed endpoints, exceptions
     - 81,853, 26
     - 95,022, 27
   * - mutants, all and in control logic
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - lines and branches covered
     - 99.8%, 99.5%
     - 99.8%, 99.5%

Own checks
----------

The project's own checks of ``make signoff`` followed on the same layout, each
with its failing demonstration where it has one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - 14 of 14 items; 32 chains of 400 to 417 flops, 13,163 scan flops,
       13,170 loads on ``scan_en`` through its buffer tree
   * - utilization
     - 54.1% at the floorplan, 60.5% placed, 61.9% routed without fill
   * - threshold flavours
     - SLVT 0 cells, LVT 28.8%, RVT 71.2%
   * - clock tree, latest insertion and skew at SS, TT, FF
     - ``clk_odu`` 320.1, 236.5, 191.2 ps, skew 18.9, 15.1, 17.5 ps;
       ``clk_flx`` 283.8, 212.8, 174.1 ps, skew 17.1, 14.9, 14.4 ps
   * - scan shift through all 32 chains of the final netlist
     - pass, 481 bits compared on each chain
   * - view checks' failing demonstrations
     - each view check fails on its planted fault, as it must
   * - four-state after reset, idle gates
     - pass
   * - OCC pulses on the RTL and on the final netlist
     - pass, with the trigger protocol of the integration notes
   * - idle power of the standard cells at TT, clock trees and root gates
       included
     - 2.024 mW idle against 31.446 mW at full load, 6.4%

.. code-block:: text

   check-idle-power: standard cells at TT (mW)                idle  full load
   check-idle-power: registers                               0.836     17.119
   check-idle-power: logic                                   0.412      6.670
   check-idle-power: clock network                           0.777      7.656
   check-idle-power: root clock gates, counted above         0.002      0.014
   check-idle-power: OCC cells, counted above                0.020      0.020
   check-idle-power: total                                   2.024     31.446
   signoff: failed steps: none
   11 passed, 0 failed

The whole target took 167 minutes: about 17 for the layout and the views,
123 for the command and 27 for the own checks, one after another.
