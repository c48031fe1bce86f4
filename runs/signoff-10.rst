signoff-10: release run of the repaired release 2.0, failed on the record
=======================================================================

This run is one whole ``make signoff`` on a clean clone of commit 563575e,
with the requirements' locked files beside it and an empty home folder. It
took 58 minutes, and the machine ran nothing else of weight meanwhile. The
layout of release 2.0 came out as in run v2-route-3 (final DEF MD5
55d463495d0f090ed801bab34ac40905), and release 1.1 was rebuilt byte for
byte.

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 4992, recorded as 4848 (within 0.02)
   SIGNOFF FAIL imp_mapper_v2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   signoff: failed steps: v2-command
   17 passed, 1 failed

Every other check passed, and so did every own check on the layout and
``make v2-check-repair``. The record check compares the run's figures with
``runs/signoff.csv``, whose release 2.0 rows had been written again on the
layout of run v2-route-3 for the bench, size, placement, routing and power
checks only. The count of endpoints under an exception, which the sdc check
gives, rose by 144 (3%), more than the 2% that the record allows. The repair
patch adds registers behind the crossings from ``clk_flx`` (the status
fields of the table copy and the staged status), and the 144 endpoints were
not traced one by one. The figure had not been recorded, because the sdc check takes 45 minutes on
this layout and was left out of the renewal to save time.

Fix: ``signoff run signoff/imp_mapper_v2.toml --only
sdc,constrained,exceptions --record`` on the same layout writes the sdc
figures again, and a new release run follows (signoff-11).

Figures of this run, which the next release run repeats for the same layout:

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +23.9
     - +149.9
     - +220.4
     - +18.2
     - +20.8
     - +9.7
   * - shift
     - +505.2
     - +642.1
     - +717.7
     - +34.3
     - +20.8
     - +9.7
   * - capture
     - +23.9
     - +149.9
     - +220.4
     - +18.2
     - +20.8
     - +9.7

The worst setup path at SS runs from ``req_valid`` to the enable of the
request root gate, as in signoff-9, where it had +34.6 ps. The worst hold at
FF is a scan path inside the look-ahead. Power at TT is 74.55 mW (74.28 mW in
signoff-9), static drop 0.67% on VDD and 0.77% on VSS. ``make
v2-check-clock-tree`` gives an insertion of 320.8 ps on ``clk_odu`` and
296.8 ps on ``clk_flx`` at SS, with a skew of 28.2 ps and 17.2 ps, and the
idle power check 1.890 of 24.772 mW (7.6%). The bench's twelve runs took
21.2 s of the command's 40 s, and the peak memory in use was 34.0 GB.
