signoff-12: release run of release 2.0 with the ring check and the frame's wait
===============================================================================

This run is one whole ``make signoff`` on a clean clone of commit 49f5624,
with the requirements' locked files beside it and an empty home folder. The
commit carries ``v2/v2_repair.patch`` with the ring check and the frame's
wait (run repair-2) and the figures that run repair-2's record step wrote on
the layout of run v2-route-4. It took 71 minutes and passed all 18 of its
steps.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 329 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS imp_mapper_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: imp_mapper_v2 bench check 150.9 s, its runs 23.4 s (the command allows 40 s for all runs together)
   signoff: peak memory in use 36.7 GB, 0.0 GB of it swapped, at 02:28:19
   signoff: failed steps: none
   18 passed, 0 failed

The layout is that of run v2-route-4 (final DEF MD5
c3b310b2e767e7c9575585d78946e8fe, the same from the clean clone), release
1.1 was rebuilt byte for byte, and every own check passed on the release 2.0
layout, ``make v2-check-repair`` among them (13 runs failing without the
repair patch and passing with it).

The command's figures: worst setup slack +36.6 ps at SS in func and capture
and +569.2 ps in shift, worst hold +11.7 ps at FF and +27.9 ps at SS, power
74.70 mW at TT, static drop 0.68% on VDD and 0.64% on VSS, 29 of 30 and 16
of 20 mutants caught (survivors 5, 90, 95, 105 and 108, as before), 99.8% of
lines and 99.0% of branches covered. The rtl check proved 13,305 of 13,331
registers' next states and found no difference on the other 26 in 64 random
runs of 20,000 cycles. The crossings check found every crossing listed, the
pass marks' among them, taken on its reason.

``make v2-check-clock-tree`` gave a latest insertion of 334.4 ps
(``clk_odu``) and 300.4 ps (``clk_flx``) at SS with a skew of 26.0 ps and
15.3 ps; the idle power check gave 1.986 of 24.953 mW (8.0%); the VT check
0% SLVT and 34.5% LVT.

Not checked in this run: design-rule windows beyond the command's default
draw, and the release 1.0 and 1.1 commands (``SIGNOFF_RELEASE_1`` was not
set).
