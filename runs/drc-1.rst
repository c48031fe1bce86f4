drc-1: design rules in two further window draws
===============================================

The sign-off command's drc check runs the kit's deck on a sample of the die's
294 windows of 10 um, 59 in each run. Run signoff-4 drew one sample. This run
drew two others on the route-6 layout, whose final DEF, netlist and parasitics
are byte for byte those of the release run signoff-6 (the GDS differs only in
the time stamps of its cells):

.. code-block:: text

   signoff run signoff/imp_mapper.toml --only drc --seed 2 -j 3 --out build/signoff/drc-seed2
   signoff run signoff/imp_mapper.toml --only drc --seed 3 -j 3 --out build/signoff/drc-seed3

Both passed with no marker beyond a stock block's rules, in about 33 minutes
each, side by side:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1959 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 33590 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1961 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 33091 markers lie in 13 rules that stock blocks break too, and are not judged

Markers by rule, counted from each run's ``drc/violations.txt``:

.. list-table::
   :header-rows: 1

   * - rule
     - seed 2
     - seed 3
   * - V5.M6.AUX.2
     - 11,736
     - 11,428
   * - V4.M5.AUX.2
     - 7,749
     - 7,950
   * - V2.M3.AUX.2
     - 3,443
     - 3,615
   * - M4.S.5
     - 2,812
     - 2,853
   * - M1.S.2
     - 2,686
     - 2,525
   * - LIG.S.4-5
     - 2,677
     - 2,541
   * - V7.M8.AUX.2
     - 1,246
     - 1,295
   * - M5.S.5
     - 664
     - 637
   * - LIG.LISD.S.7
     - 418
     - 180
   * - V0.S.1
     - 108
     - 44
   * - GATE.S.1
     - 22
     - 0
   * - M4.S.3
     - 19
     - 17
   * - M4.S.4
     - 9
     - 5
   * - GATE.ACTIVE.S.4
     - 1
     - 1
   * - total
     - 33,590
     - 33,091

Every rule here is one that the command lists as broken by stock blocks too,
so none is judged. ``GATE.ACTIVE.S.4`` did not appear in signoff-4's sample.
Its single marker lies at (74.64, 102.09) um in both draws, which therefore
share that window. Together with the default draw of the whole sign-off runs,
three draws of 59 windows have run, and they may overlap. The die's other
windows were not run.
