signoff-4: whole sign-off of the route-5 layout
===============================================

signoff-4 is ``make signoff SIGNOFF_RECORD=1`` (the whole ``signoff run``
with six jobs, ``patience = 8`` and ``--record``, then the project's own
checks) at commit e3637e7, on the layout of run route-5. It is the first
whole run in which every check reported. The command took 186 minutes, most of
it in the timing audits of the clocks, sdc, constrained and exceptions checks,
which ran single-threaded for about 80 minutes in each of func, shift and
capture at SS.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 881 s
   PASS  lvs          7 of 7 items passed, 1172 s
   PASS  slack        54 of 54 items passed, 2319 s
   PASS  ir           2 of 2 items passed, 3465 s
   PASS  drc          3 of 3 items passed, 3590 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 32971 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4116 s
   PASS  exceptions   3 of 3 items passed, 11133 s
   PASS  clocks       21 of 21 items passed, 11133 s
   PASS  constrained  26 of 26 items passed, 11134 s
           note: timed by set_max_delay alone, with no port budget: occ_trigger_flx, occ_trigger_odu, rst_flx_n, rst_odu_n
   PASS  sdc          34 of 34 items passed, 11135 s
   SIGNOFF PASS imp_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, design, structure, grid,
placement, macros, bench (17 items), coverage, electrical (19), parasitics,
corners (14), routing (5), power, rtl (7), gatesim (24) and goals (3). The
checks frozen, rebuilt, levels and faults had nothing to judge (nothing
frozen, no committed view, no hardened block inside, no project fault listed),
the kit has no antenna rules, and record wrote the run's 21 figures to
``runs/signoff.csv`` instead of comparing them.

The project's own checks of ``make signoff`` followed on the same layout and
all passed (10 steps, 210 minutes for the whole target):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - 14 of 14 items; 32 chains of 400 to 417 flops, 13,163 scan flops
   * - utilization
     - 54.1% at the floorplan, 60.5% placed, 61.7% routed without fill
   * - threshold flavours
     - SLVT 0 cells, LVT 28.7%, RVT 71.3%
   * - clock tree, latest insertion and skew at SS, TT, FF
     - ``clk_odu`` 320.6, 237.2, 191.6 ps, skew 19.0, 15.6, 16.8 ps;
       ``clk_flx`` 283.2, 212.5, 174.0 ps, skew 16.3, 14.4, 14.0 ps
   * - scan shift, four-state after reset, idle gates, OCC pulses
     - pass, each with its fault twin failing as it must
   * - idle power of the standard cells at TT
     - 2.016 mW idle against 31.357 mW at full load, 6.4%

Slack by mode and corner
------------------------

Worst slack in ps from the slack check, with the parasitics extracted by the
command and 5% OCV. Capture mode times the same paths as func at the
functional periods, so its figures equal func's.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup, hold
   * - func, capture
     - SS
     - +32.6
     - +29.0
     - +197.5, +121.5
   * - func, capture
     - TT
     - +177.9
     - +20.1
     - +310.6, +77.9
   * - func, capture
     - FF
     - +246.9
     - +11.3
     - +377.1, +53.4
   * - shift
     - SS
     - +549.5
     - +35.2
     - +596.1, +182.3
   * - shift
     - TT
     - +673.1
     - +20.1
     - +709.8, +119.4
   * - shift
     - FF
     - +737.5
     - +11.3
     - +775.9, +84.0

The worst setup path at SS runs from a fill-count synchronizer's output to the
read scheduler's fill register, the worst hold path at FF along a scan link
between two synchronizer flops of the fill tracker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sustained output, blocks lost, request latency
     - 3000 blocks per 1000 cycles, 0, 8 cycles
   * - power at TT over the workload window
     - 103.6 mW, with each macro at 4 mW
   * - static drop (each macro at 4 mW, fed over the 12 M9 pins of each net)
     - VDD 0.97%, VSS 0.93%
   * - design-rule markers beyond a stock block's rules
     - 0 (59 of 294 windows drawn by the command)
   * - synthesized cells, cell area
     - 83,958, 13,279 um2
   * - timed endpoints, exceptions, endpoints under an exception
     - 81,853, 26, 4,848
   * - mutants
     - 28 of 30, 16 of 20 in control logic

Design-rule markers
-------------------

The markers that the drc check found in the 59 sampled windows all lie in
rules that stock ASAP7 blocks break too, so none is judged:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, V7.M8.AUX.2
     - 10,583, 8,341, 3,402, 1,365
   * - LIG.S.4-5, LIG.LISD.S.7
     - 2,803, 370
   * - M1.S.2, M4.S.5, M5.S.5, M4.S.3, M4.S.4
     - 2,788, 2,598, 518, 14, 6
   * - V0.S.1, GATE.S.1
     - 95, 88
