Runs
====

Each row is one run of the flow that decided something, failed ones too.
Up to placement, timing is at SS (0.63 V, 100 C) in func mode with 5% OCV and
the setup uncertainty, ideal clocks and placement parasitics, as the router's
timer reports it after the named stage. From the clock tree on, clocks are
propagated and setup is the worst slack at SS, hold the worst slack at FF over
the functional and shift modes, with parasitics extracted after detailed
routing. Every figure rests on the macro's typical-only timing view, derated by
10%, so it is an estimate. A run's TNS column gives setup TNS at SS.

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 15 10 8 8 8 14

   * - run
     - RTL
     - stage reached
     - WNS clk_odu / clk_flx (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - first whole RTL
     - synthesis
     - -235 (estimate)
     - -65,309
     - n/a
     - n/a
     - n/a
     - 13,910 with macros
   * - `place-1 <place-1.rst>`_
     - first whole RTL
     - placement, chains stretched
     - -5.3 / +138
     - -10.7
     - n/a
     - n/a
     - n/a
     - about 15,500
   * - `place-2 <place-2.rst>`_
     - read side's first commit
     - placement
     - +28.7 / +180.7 (-81.9 at global placement)
     - 0
     - n/a
     - n/a
     - n/a
     - 15,544
   * - `place-3 <place-3.rst>`_
     - read side cut to 13,153 flops
     - placement, 32 chains of at most 416
     - +37.0 / +201.3 (-55.4 at global placement)
     - 0
     - n/a
     - n/a
     - n/a
     - 15,275
   * - `route-1 <route-1.rst>`_
     - read side's first commit
     - GDS
     - +16.4 (worst of both)
     - 0
     - +10.6
     - none
     - 0
     - 13,548 without macros, taps and fill
   * - `route-2 <route-2.rst>`_
     - commit cec54fa
     - detailed route, failed
     - +19.0 at global route
     - 0
     - +9.8 at global route
     - none
     - 2,171
     - 15,716 placed
   * - route-3 (see `route-2 <route-2.rst>`_)
     - commit b097997
     - GDS
     - +27.9 (worst of both)
     - 0
     - +11.2
     - none
     - 0
     - 13,388 without macros, taps and fill
   * - `signoff-1 <signoff-1.rst>`_
     - commit b097997, layout route-3
     - sign-off, stopped after 52 minutes
     - slack check passed 54 of 54
     - 0
     - passed
     - n/a
     - wells fault, slew fault
     - n/a
   * - `route-4 <route-4.rst>`_
     - commit 27491f4, six root gates
     - GDS and views
     - +22.4 (worst of both)
     - 0
     - +10.9
     - none
     - 0
     - 13,354 without macros, taps and fill
   * - `signoff-2 <signoff-2.rst>`_
     - commit 27491f4, layout route-4
     - whole sign-off, with signoff-2b
     - slack check passed 54 of 54
     - 0
     - passed
     - none
     - 7,064 grid via markers
     - 13,354 without macros, taps and fill
   * - `route-5 <route-5.rst>`_
     - commit 442659c, power grid reworked
     - GDS and views
     - +26.5 (worst of both)
     - 0
     - +11.4
     - none
     - 0
     - 13,279 without macros, taps and fill
   * - `signoff-3 <signoff-3.rst>`_
     - commit 6907eac, layout route-5
     - sign-off, stopped after 77 minutes
     - slack check passed 54 of 54
     - 0
     - passed
     - none
     - no marker beyond a stock block's
     - 13,279 without macros, taps and fill
   * - `signoff-4 <signoff-4.rst>`_
     - commit e3637e7, layout route-5
     - whole sign-off, SIGNOFF PASS
     - +32.6 at SS (sign-off)
     - 0
     - +11.3 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,279 without macros, taps and fill
   * - `route-6 <route-6.rst>`_
     - commit 6f253ea, scan_en timed in shift, ECO stage
     - GDS
     - +28.7 (worst of both)
     - 0
     - +11.9
     - none
     - 0
     - 13,346 without macros, taps and fill
   * - `signoff-5 <signoff-5.rst>`_
     - commit 0b3b2d6, layout route-6
     - sign-off, stopped after 9 minutes
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 13,346 without macros, taps and fill
   * - `signoff-6 <signoff-6.rst>`_
     - commit 854f568 (release 1.0), layout route-6
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +35.8 at SS (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,346 without macros, taps and fill
   * - `eco-1 <eco-1.rst>`_
     - commit dfae02f, ECO 1 on the route-6 database
     - GDS and views of the ECO level
     - +35.8 at SS (sign-off, slack check only)
     - 0
     - +10.2 at FF (sign-off, slack check only)
     - none
     - 0 router violations
     - 13,400 without macros, taps and fill
   * - `signoff-7 <signoff-7.rst>`_
     - commit f953cad, both levels from a clean checkout
     - whole sign-off of both levels, cut off when the machine was shut down
       in the timing audits; no verdict
     - n/a
     - n/a
     - n/a
     - none
     - no marker beyond a stock block's at either level
     - as route-6 and eco-1, byte for byte
   * - `signoff-8 <signoff-8.rst>`_
     - commit c99a814 (release 1.1), both levels from a clean checkout
     - whole sign-off of both levels, SIGNOFF PASS at each
     - +35.8 at SS at both levels (sign-off)
     - 0
     - +10.2 at FF at both levels (sign-off)
     - none
     - no marker beyond a stock block's at either level
     - 13,346 and 13,400 without macros, taps and fill
   * - `v2-route-1 <v2-route-1.rst>`_
     - release 2.0 at commit ded0220, clock gates on macros and banks
     - GDS and views, laid out anew on release 1.1's outline
     - +20.0 (flow)
     - 0
     - +12.3 (flow)
     - none
     - 0
     - 13,216 without macros, taps and fill
   * - `v2-signoff-1 <v2-signoff-1.rst>`_
     - the v2-route-1 layout
     - whole sign-off of release 2.0, SIGNOFF FAIL on the frozen pins
     - +24.0 at SS (sign-off)
     - 0
     - +12.0 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,216
   * - `v2-route-2 <v2-route-2.rst>`_
     - commit 4f5e728, release 1.0's pins copied
     - GDS and views
     - +27.5 (flow)
     - 0
     - +11.7 (flow)
     - none
     - 0
     - 13,229 without macros, taps and fill
   * - `signoff-9 <signoff-9.rst>`_
     - commit 3973b7f (release 2.0), from a clean checkout
     - whole sign-off of release 2.0, SIGNOFF PASS, lock, frozen, record and
       the power goal passed
     - +34.6 at SS (sign-off)
     - 0
     - +11.5 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,229
   * - `v2-route-3 <v2-route-3.rst>`_
     - release 2.0 with ``v2/v2_repair.patch`` (run `repair-1 <repair-1.rst>`_)
     - GDS and views
     - +16.6 (flow)
     - 0
     - +10.0 (flow)
     - none
     - 0
     - 13,195 without macros, taps and fill
   * - `signoff-11 <signoff-11.rst>`_
     - commit 850662c (repaired release 2.0), from a clean checkout
     - whole sign-off of release 2.0, SIGNOFF PASS, lock, frozen, record and
       the power goal passed
     - +23.9 at SS (sign-off)
     - 0
     - +9.7 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,195
   * - `signoff-10 <signoff-10.rst>`_
     - commit 563575e (repaired release 2.0), from a clean checkout
     - whole sign-off, SIGNOFF FAIL on the record alone (excepted endpoints
       4,992 against 4,848 recorded)
     - +23.9 at SS (sign-off)
     - 0
     - +9.7 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,195
   * - `v2-route-4 <v2-route-4.rst>`_
     - release 2.0 with the ring check and the frame's wait in
       ``v2/v2_repair.patch`` (run `repair-2 <repair-2.rst>`_)
     - GDS and views
     - +28.0 (flow)
     - 0
     - +12.0 (flow)
     - none
     - 0
     - 13,841 without macros, taps and fill
   * - `signoff-12 <signoff-12.rst>`_
     - commit 49f5624 (release 2.0 with the ring check and the frame's
       wait), from a clean checkout
     - whole sign-off of release 2.0, SIGNOFF PASS, lock, frozen, record and
       the power goal passed
     - +36.6 at SS (sign-off)
     - 0
     - +11.7 at FF (sign-off)
     - none
     - no marker beyond a stock block's
     - 13,841

Design rules outside the default sample of the drc check are in runs
`drc-1 <drc-1.rst>`_ (seeds 2 and 3), `drc-2 <drc-2.rst>`_ (seeds 4 to
15) and `drc-3 <drc-3.rst>`_ (seeds 16 to 45), each draw of 59 windows on
the release layout with no marker beyond a stock block's rules. The 45
draws reached 289 of the 294 windows. Run
`equiv-1 <equiv-1.rst>`_ names the ten compare points that the RTL
equivalence of run signoff-6 left to random cycles, with the reason for each.
Run `drc-4 <drc-4.rst>`_ holds the design-rule draws on the release 2.0
layout, run `equiv-2 <equiv-2.rst>`_ the project's own equivalence step on
the clock-gated netlist, which gives no answer, and run
`v2-power-1 <v2-power-1.rst>`_ the power by unit and kind before and after
the clock gates.

``runs/signoff.csv`` holds the main figures of run signoff-6 for the release
level and of run signoff-8 for the ECO level, written by ``make signoff
SIGNOFF_RECORD=1`` (``signoff run --record``); signoff-8 wrote the release
level's rows again unchanged. The release 2.0 rows were written on the
layout of run v2-route-4 by ``signoff run signoff/imp_mapper_v2.toml --only
... --record`` with every check but lock and frozen, which need the
requirements' locked files and release 1.1's layout beside the tree (the
record step of run repair-2). Later whole runs compare their figures with
them, within 2%.

Power runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - idle, full load (mW)
     - idle share
   * - `idle-1 <idle-2.rst>`_
     - placed, commit 07e16b2
     - 3.761, 9.580
     - 39.3%
   * - `idle-2 <idle-2.rst>`_
     - placed, six root gates
     - 1.101, 11.300
     - 9.7%
   * - `signoff-9 <signoff-9.rst>`_
     - release 2.0 final, macro and bank gates
     - 1.913, 24.468
     - 7.8%
