signoff-11: release run of the repaired release 2.0
===================================================

This run is one whole ``make signoff`` on a clean clone of commit 850662c,
with the requirements' locked files beside it and an empty home folder. It
differs from run signoff-10 only by ``runs/signoff.csv``, whose sdc figures
were written again. It took 60 minutes and passed all 18 of its steps.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS imp_mapper_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: imp_mapper_v2 bench check 149.8 s, its runs 18.0 s (the command allows 40 s for all runs together)
   signoff: peak memory in use 34.4 GB, 0.0 GB of it swapped, at 22:50:16
   signoff: failed steps: none
   18 passed, 0 failed

The layout is that of run v2-route-3 (final DEF MD5
55d463495d0f090ed801bab34ac40905), release 1.1 was rebuilt byte for byte,
and every own check passed on the release 2.0 layout, ``make
v2-check-repair`` among them. The command's figures equal those of
signoff-10: worst setup slack +23.9 ps at SS in func and capture and
+505.2 ps in shift, worst hold +9.7 ps at FF and +18.2 ps at SS, power
74.55 mW at TT, static drop 0.67% on VDD and 0.77% on VSS, 29 of 30 and 16
of 20 mutants caught. The rtl check proved 13,230 of 13,260 next states and
found no difference on the other 30 in 64 random runs of 20,000 cycles.
``make v2-check-clock-tree`` gave an insertion of 320.8 ps (``clk_odu``) and
296.8 ps (``clk_flx``) at SS with a skew of 28.2 ps and 17.2 ps, and the idle
power check 1.890 of 24.772 mW (7.6%).

Not checked in this run: design-rule windows beyond the command's default
draw, and the release 1.0 and 1.1 commands (``SIGNOFF_RELEASE_1`` was not
set).
