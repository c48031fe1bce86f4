signoff-3: sign-off of the route-5 layout, stopped
==================================================

signoff-3 is ``make signoff SIGNOFF_RECORD=1`` (the whole ``signoff run`` with
six jobs and ``--record``) on the layout of run route-5, at commit 6907eac,
with the pending rows and testbench of that commit. It was stopped after 77
minutes, while the timing audits of the clocks, sdc, constrained and
exceptions checks were running, because its drc and ir checks had already
shown that three pending rows had to go. A whole run with stale rows can't
pass, so the run was started again on the corrected rows as signoff-4.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, placement, grid, macros
     - pass
   * - bench, coverage, gatesim
     - pass (17, 5 and 24 items)
   * - crossings, equiv, rtl, lvs
     - pass (12, 6, 7 and 7 items)
   * - parasitics, electrical, routing, slack, corners
     - pass (3, 19, 5, 54 and 14 items)
   * - power
     - pass (5 items)
   * - mutants
     - pass, 27 of 30 and 16 of 20 with the testbench of that commit
   * - drc
     - no marker of M6.W.2 or V6.S.1-2-3; the 32,971 markers lie in 13 rules
       that stock blocks break too. The check failed only on the pending rows
       ``imp_mapper:drc:rule/M6.W.2`` and ``imp_mapper:drc:rule/V6.S.1-2-3``,
       under which nothing failed any more
   * - ir
     - VDD 0.97% (6.82 mV), VSS 0.93% (6.54 mV, at macro 1), each fed over
       its 12 M9 pin shapes. The check failed only on the pending row
       ``imp_mapper:ir:drop/VSS``
   * - clocks, sdc, constrained, exceptions, goals, faults, record
     - not reported, the run was stopped
   * - antenna, rebuilt, frozen
     - not applicable (no antenna rules in the kit, no committed view, nothing
       frozen)

The report lines of the two checks that decided the restart:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3562 s
           fail pending/rule/M6.W.2: nothing fails under the pending row imp_mapper:drc:rule/M6.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row imp_mapper:drc:rule/V6.S.1-2-3: remove the row
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   FAIL  ir           2 of 3 items passed, 3632 s
           fail pending/drop/VSS: nothing fails under the pending row imp_mapper:ir:drop/VSS: remove the row
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 and 2b (route-4)
     - signoff-3 (route-5)
   * - M6.W.2 markers, V6.S.1-2-3 markers
     - 106, 6,958
     - 0, 0
   * - static drop on VSS, on VDD
     - 3.104% (21.7 mV), within 3%
     - 0.93% (6.54 mV), 0.97% (6.82 mV)

The drc deck runs on a sample of 59 of the 294 windows of the die, drawn by
the command, so the markers are those of the sampled windows. The project's own
checks of ``make signoff`` did not run, because the run was stopped inside the
command.
