drc-3: design rules in thirty further window draws
==================================================

This run drew seeds 16 to 45 of the drc check on the release layout, built
again by run signoff-8 at commit c99a814, two to six draws at a time with
three threads each, while and after the sign-off commands of signoff-8 ran:

.. code-block:: text

   signoff run signoff/imp_mapper.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN

Every draw read the same final DEF and GDS (SHA-256 beginning 6aa7f0280d81
and ed952fd0d1c6 in each ``report.json``), passed, and took 806 to 1,342
seconds. In each, the figure ``drc_violations`` is 0, so no marker lies in
a rule beyond a stock block's, and every draw noted that the slot buffer
macro, which has no layout, was taken as its LEF pins.

Window coverage
---------------

``scripts/drc_windows.py`` places each draw's 59 window clips on the die's
grid of 14 columns by 21 rows (9.29 by 9.82 um) by the two placements of
run drc-2, and adds the map of the default draw and seeds 2 to 15 of runs signoff-6,
drc-1 and drc-2 (``runs/drc-2-windows.txt``):

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --prior runs/drc-2-windows.txt build/signoff/drc-seed*/drc

Every clip was placed with both of its placements agreeing, and every draw
gave 59 distinct windows. Over 45 draws, 289 of the 294 windows were drawn
at least once. The map gives the draws that ran each window, with row 20 at
the top and ``.`` for none. Column c starts at x = 9.29c um and row r at y =
9.82r um.

.. code-block:: text

    20  4 4 8 5 9 2 11 9 7 7 11 10 8 7
    19  11 10 5 10 15 7 4 19 13 12 19 15 11 4
    18  3 3 1 5 9 7 1 14 11 6 11 18 6 10
    17  2 8 2 8 15 4 2 9 11 7 6 7 5 5
    16  3 10 . 5 14 3 5 7 10 9 13 10 9 7
    15  7 15 7 19 4 5 15 13 13 15 13 10 11 9
    14  6 12 6 6 16 11 8 6 11 9 18 12 8 6
    13  4 8 2 18 4 6 3 9 11 11 11 9 4 5
    12  10 12 . 7 10 5 6 11 10 13 23 15 19 8
    11  6 10 1 11 13 14 6 11 14 12 21 12 13 6
    10  3 15 10 15 10 12 20 19 20 16 13 9 16 9
     9  4 12 2 3 10 5 5 19 18 13 8 2 7 6
     8  9 5 1 7 9 5 1 8 10 17 11 13 5 5
     7  2 3 . 14 19 8 2 12 14 10 17 12 5 1
     6  5 5 7 8 13 15 3 17 17 10 16 14 7 5
     5  7 7 8 11 11 10 8 7 10 10 11 13 9 7
     4  9 11 3 11 12 8 3 7 12 12 12 18 5 3
     3  7 9 4 15 8 5 6 14 16 8 17 13 6 9
     2  6 7 . 10 16 4 5 8 8 10 7 12 16 8
     1  3 12 6 12 14 6 6 10 17 8 18 8 7 5
     0  . 8 8 10 5 7 10 12 9 5 5 1 7 6

The five windows never drawn are (0, 0), the die's south-west corner, and
(2, 2), (2, 7), (2, 12) and (2, 16). Each of the last four lies over one of
the west column's slot buffer macros (8.36 by 33.6 um from x = 17.23 um),
which leave only a strip of about 2.3 um for standard cells in their
windows. The draws favour windows with standard cells, as run drc-2 found,
so more seeds are unlikely to reach them soon. The windows beside them in
column 2 were drawn one to ten times.

The script fails on an input that it cannot place. With a gate layer that
the clips do not hold, it stopped on every clip, as it must:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --gate 99/0 build/signoff/drc-seed16/drc
   ERROR build/signoff/drc-seed16/drc/window0.gds: no gate shapes on 99/0
   drc-windows: 59 errors

Markers by rule
---------------

Over the thirty draws, counted by the same script from each draw's
``drc/violations.txt``, with the number of draws in which each rule has a
marker and the least and most markers a draw. Every total equals the count
in the draw's own note of markers in stock rules.

.. code-block:: text

   rule               draws   least    most
   V5.M6.AUX.2           30    8847   12749
   V4.M5.AUX.2           30    7268    8417
   V2.M3.AUX.2           30    3304    3683
   LIG.S.4-5             30    2495    2994
   M1.S.2                30    2477    2949
   M4.S.5                30    2008    3022
   V7.M8.AUX.2           30    1170    1446
   M5.S.5                30     435     828
   LIG.LISD.S.7          30      92     652
   V0.S.1                30      25     162
   GATE.S.1              23       0     121
   M4.S.3                30       7      30
   M4.S.4                30       3      22
   V1.S.4                17       0      10
   GATE.ACTIVE.S.4       25       0       3
   total                 30   29984   35127

The rules are the fifteen of run drc-2, and no other.

ECO level
---------

The ECO level's final layout of run signoff-8 was drawn with seeds 2 to 5,
16, 18, 19 and 31, besides the default sample of its whole run, with its own
configuration (``signoff run signoff/imp_mapper_eco1.toml --only drc --seed
N -j 3 --out build/signoff/eco1-drc-seedN``). Every draw read the ECO level's
final DEF and GDS (SHA-256 beginning 97397a269dac and 9a549461aa70), passed,
and gave ``drc_violations`` 0, with its markers in the same fifteen stock
rules (31,411 to 33,473 a draw).

The 615 cells of ECO 1 lie in 19 windows (by their origins in the final
DEF), in columns 11 to 13 and rows 0 to 9. After the default sample and
seeds 2 to 5, seven of them had not been drawn. Seeds 18, 19 and 31 were chosen because their draws on the release
layout held those seven, and on the ECO layout they drew the same windows as
on the release layout. Seed 16, drawn to compare, differed in one window of
59. The nine draws of the ECO level reached 243 of the 294 windows, all 19
windows with ECO cells among them.
