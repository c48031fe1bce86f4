signoff-7: release 1.1 run, both levels
=======================================

signoff-7 is ``make signoff SIGNOFF_RECORD=1`` with six jobs a command
(``SIGNOFF_FULL_JOBS=6``) on a clean clone of commit f953cad with an empty
build folder, started at 08:21 UTC. It built the release level from synthesis
to GDS and views, the ECO level on the release database (run eco-1 gives the
change), started both sign-off commands side by side, and ran every own check
on both final layouts.

Both layouts came out byte for byte as before: the release level's final
DEF and parasitics as those of run route-6, and the ECO level's ``14_eco``
and final DEF, netlist and parasitics as those of run eco-1. The release
layout and views took 24 minutes and the ECO level 13 more.

What failed
-----------

Two steps failed, neither on the layout:

- The ECO level's command was stopped by the kernel at 09:08, 10 minutes
  after it started, when the machine ran out of memory. The two commands,
  the own checks and other jobs on the machine (design-rule draws and a
  trial of the ECO level's early check) took 46.2 GB of its 48 GB at that
  minute, and the kernel killed the process with the largest share, the ECO
  command at 7.5 GB. It had passed size, structure, design, placement and
  grid by then.

  .. code-block:: text

     Out of memory: Killed process 14549 (python3) total-vm:12050100kB, anon-rss:7503616kB

  The command was started again at 10:17 on the same build, alone with the
  release command's last timing audits, with eight jobs and ``--record``
  (``signoff run signoff/imp_mapper_eco1.toml -j 8 --record``), after 16 GB
  of swap had been added to the machine. ``make signoff`` now runs the two
  commands one after the other, beside the own checks (commit e0266b3), or
  side by side with ``SIGNOFF_SIDE_BY_SIDE=1`` on a machine with swap (commit
  c99a814).

- The ECO level's floorplan check stopped with a script error: on a routed
  layout it asked the database for a wire's shapes by a call that does not
  exist (``Invalid method`` at ``check_floorplan.tcl`` line 210). The check
  had only read placed layouts before. Commit c281ace counts the routed
  segments above M7 from the DEF instead, and adds a planted segment on M8
  on which the check must fail. The fixed check passed on the ECO layout of
  run eco-1, which is byte for byte this run's, and failed on the planted
  segment:

  .. code-block:: text

     PASS layers/wires: 0 routed signal segments above M7
     PASS scan/chains: 32 chains of 400 to 417 flops, 13163 of 13163 scan flops
     FAIL layers/wires: 1 routed signal segments above M7
     The check failed on the segment above M7, as it must

How the run ended
-----------------

The run did not end. The machine was shut down after 11:55 UTC, while the
two commands were still in their timing audits at SS, and the build folder
and logs went with it. What follows was read from the logs before then; no
verdict was given at either level, so the run signs nothing off. Run
signoff-8 repeats it.

By 11:55 the release level's command had passed every check up to its
timing audits, as in run signoff-6, with 33,265 design-rule markers, all in
stock rules, as there. Its audit of capture mode at SS was running.

The ECO level's second command had passed every check up to its timing
audits. These lines are the ones that were read:

.. code-block:: text

   frozen      6 of 6 items passed
   equiv       passed, the same ten compare points left to random cycles
   lvs         passed
   bench       17 of 17 runs passed
   mutants     29 of 30 and 16 of 20 caught, the five survivors of release 1.0
   gatesim     24 of 24 runs passed
   slack       54 of 54 items passed
   ir          VDD 0.97%, VSS 0.93%
   drc         passed, 33,267 markers in 13 stock rules
   rtl         passed

Its configuration at commit f953cad had no goals on the size of the change;
they came in commit e844723, so this run judged none.

Every own check had ended, and all passed on both layouts but the ECO
level's floorplan check (above). On the ECO layout, the clock tree check
gave insertion delays of 320.1, 236.5 and 191.2 ps for ``clk_odu`` at SS, TT
and FF with skews of 18.6, 15.0 and 17.5 ps, and 283.8, 212.8 and 174.1 ps
for ``clk_flx`` with skews of 17.1, 14.9 and 14.4 ps. Idle power came to
2.025 of 31.459 mW, 6.4%.
