drc-2: design rules in further window draws
===========================================

The sign-off command's drc check runs the kit's deck on 59 of the die's 294
windows in each run, and ``--seed`` draws others. Run signoff-6 drew the
default sample and run drc-1 drew seeds 2 and 3. This run drew seeds 4 to
15 on the same route-6 layout, two at a time with three threads each. Every
draw read the final DEF of run signoff-6 and the GDS that run drc-1 read (the
same SHA-256 in each ``report.json``, and the GDS differs from the release
run's only in the time stamps of its cells):

.. code-block:: text

   signoff run signoff/imp_mapper.toml --only drc --seed 4 -j 3 --out build/signoff/drc-seed4
   signoff run signoff/imp_mapper.toml --only drc --seed 5 -j 3 --out build/signoff/drc-seed5
   signoff run signoff/imp_mapper.toml --only drc --seed 6 -j 3 --out build/signoff/drc-seed6
   signoff run signoff/imp_mapper.toml --only drc --seed 7 -j 3 --out build/signoff/drc-seed7
   signoff run signoff/imp_mapper.toml --only drc --seed 8 -j 3 --out build/signoff/drc-seed8
   signoff run signoff/imp_mapper.toml --only drc --seed 9 -j 3 --out build/signoff/drc-seed9
   signoff run signoff/imp_mapper.toml --only drc --seed 10 -j 3 --out build/signoff/drc-seed10
   signoff run signoff/imp_mapper.toml --only drc --seed 11 -j 3 --out build/signoff/drc-seed11
   signoff run signoff/imp_mapper.toml --only drc --seed 12 -j 3 --out build/signoff/drc-seed12
   signoff run signoff/imp_mapper.toml --only drc --seed 13 -j 3 --out build/signoff/drc-seed13
   signoff run signoff/imp_mapper.toml --only drc --seed 14 -j 3 --out build/signoff/drc-seed14
   signoff run signoff/imp_mapper.toml --only drc --seed 15 -j 3 --out build/signoff/drc-seed15

All twelve passed with no marker beyond a stock block's rules. Each took 30 to
40 minutes, the later ones slowed by other jobs on the machine. Every run
also noted that the slot buffer macro, which has no layout, was taken as its
LEF pins.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1818 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 31401 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1859 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 31840 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1800 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 32195 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1780 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 30794 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1877 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 31305 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1907 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 34067 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2369 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 32939 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2419 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 32918 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1789 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 30477 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1857 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 32507 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2065 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 33787 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2151 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 33295 markers lie in 15 rules that stock blocks break too, and are not judged

Markers by rule
---------------

The markers were counted from each run's ``drc/violations.txt``. In every
draw the total equals the count in the run's own note of markers in stock
rules, and the figure ``drc_violations`` is 0, so no marker lies in a rule
that stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - rule
     - seed 4
     - seed 5
     - seed 6
     - seed 7
     - seed 8
     - seed 9
   * - V5.M6.AUX.2
     - 9,803
     - 9,936
     - 10,715
     - 9,468
     - 10,097
     - 11,326
   * - V4.M5.AUX.2
     - 7,933
     - 7,894
     - 7,872
     - 8,018
     - 8,276
     - 8,365
   * - V2.M3.AUX.2
     - 3,655
     - 3,636
     - 3,343
     - 3,580
     - 3,426
     - 3,544
   * - LIG.S.4-5
     - 2,737
     - 2,886
     - 2,569
     - 2,826
     - 2,432
     - 2,592
   * - M1.S.2
     - 2,724
     - 2,897
     - 2,555
     - 2,828
     - 2,429
     - 2,558
   * - M4.S.5
     - 2,502
     - 2,577
     - 2,615
     - 2,148
     - 2,517
     - 2,640
   * - V7.M8.AUX.2
     - 1,284
     - 1,245
     - 1,321
     - 1,336
     - 1,365
     - 1,424
   * - M5.S.5
     - 509
     - 451
     - 542
     - 453
     - 448
     - 547
   * - LIG.LISD.S.7
     - 148
     - 202
     - 432
     - 76
     - 202
     - 792
   * - V0.S.1
     - 41
     - 54
     - 108
     - 20
     - 54
     - 201
   * - GATE.S.1
     - 22
     - 22
     - 88
     - 11
     - 22
     - 44
   * - M4.S.3
     - 24
     - 23
     - 20
     - 17
     - 19
     - 20
   * - M4.S.4
     - 12
     - 11
     - 12
     - 13
     - 11
     - 14
   * - V1.S.4
     - 5
     - 5
     - 0
     - 0
     - 5
     - 0
   * - GATE.ACTIVE.S.4
     - 2
     - 1
     - 3
     - 0
     - 2
     - 0
   * - total
     - 31,401
     - 31,840
     - 32,195
     - 30,794
     - 31,305
     - 34,067

.. list-table::
   :header-rows: 1

   * - rule
     - seed 10
     - seed 11
     - seed 12
     - seed 13
     - seed 14
     - seed 15
   * - V5.M6.AUX.2
     - 11,213
     - 10,930
     - 9,576
     - 10,899
     - 11,808
     - 10,993
   * - V4.M5.AUX.2
     - 8,005
     - 8,006
     - 8,404
     - 7,846
     - 8,098
     - 7,967
   * - V2.M3.AUX.2
     - 3,566
     - 3,686
     - 3,315
     - 3,438
     - 3,358
     - 3,587
   * - LIG.S.4-5
     - 2,643
     - 2,608
     - 2,686
     - 2,669
     - 2,611
     - 2,793
   * - M1.S.2
     - 2,660
     - 2,560
     - 2,687
     - 2,662
     - 2,599
     - 2,810
   * - M4.S.5
     - 2,721
     - 2,818
     - 2,099
     - 2,651
     - 2,590
     - 2,687
   * - V7.M8.AUX.2
     - 1,221
     - 1,226
     - 1,202
     - 1,364
     - 1,406
     - 1,242
   * - M5.S.5
     - 626
     - 590
     - 457
     - 585
     - 671
     - 633
   * - LIG.LISD.S.7
     - 164
     - 360
     - 12
     - 210
     - 482
     - 380
   * - V0.S.1
     - 42
     - 92
     - 3
     - 53
     - 122
     - 99
   * - GATE.S.1
     - 55
     - 0
     - 11
     - 88
     - 0
     - 66
   * - M4.S.3
     - 14
     - 22
     - 15
     - 23
     - 23
     - 18
   * - M4.S.4
     - 8
     - 14
     - 9
     - 13
     - 11
     - 12
   * - V1.S.4
     - 0
     - 5
     - 0
     - 5
     - 5
     - 5
   * - GATE.ACTIVE.S.4
     - 1
     - 1
     - 1
     - 1
     - 3
     - 3
   * - total
     - 32,939
     - 32,918
     - 30,477
     - 32,507
     - 33,787
     - 33,295

``V1.S.4`` appeared in no earlier draw. It shows in seeds 4, 5, 8, 11, 13,
14 and 15, and the command counts it with the stock rules, so it is not
judged.

Window coverage
---------------

The runs do not name their windows. Each ``drc`` folder holds
``window0.gds`` to ``window58.gds``, numbered within the draw, every
``window*.log`` reads only ``DECK FINISHED``, and the command lines name the
files alone. The place of each window can still be read from its clip. Every
clip holds the die boundary (130.086 by 206.28 um) and the shapes that meet
its window, and its gate shapes centre on one cell of a grid of 14 columns
by 21 rows, 9.29 by 9.82 um, which are the 294 windows. Two ways of placing
each clip agree for all 885 clips: the cell that holds most of its gate
shapes, and the cell that its gate extent covers most. Each draw gives 59
distinct cells, and every marker lies in a drawn cell or within 1 um of its
edge.

Over 15 draws (the default and seeds 2 to 15), 267 of the 294 windows
were drawn at least once and 27 never. Uniform draws would cover
1 - (1 - 59/294)^15 = 96.5% of the die, or 284 windows. The
draws appear to favour windows with standard cells. Column 2 lies mostly over the slot
buffer macros, and 9 of its 21 windows, each of them over a macro, were never
drawn.

The map gives the number of draws that ran each window, with row 20 at the
top and ``.`` for none. Column c starts at x = 9.29c um and row r at
y = 9.82r um.

.. code-block:: text

   20  2 1 4 2 2 . 3 5 3 2 5 4 2 1
   19  4 2 1 5 6 . 1 7 5 5 8 5 2 1
   18  1 1 . 3 2 3 . 6 4 1 5 8 1 4
   17  . 4 1 4 3 2 . 5 2 4 3 1 1 2
   16  . 1 . 2 5 2 1 3 4 4 3 3 1 2
   15  2 5 4 5 1 2 4 2 4 6 5 1 3 3
   14  1 3 . 1 5 3 2 1 4 3 7 5 2 3
   13  2 1 1 4 3 2 . 2 3 3 6 5 1 .
   12  3 5 . 4 4 1 3 2 3 4 6 6 9 2
   11  2 4 . 3 3 6 3 6 6 5 11 4 6 3
   10  1 3 2 2 2 5 4 2 5 5 3 5 7 2
    9  1 7 . 1 5 1 3 5 8 7 3 1 3 1
    8  4 . . 3 2 . 1 1 2 7 5 5 3 1
    7  1 2 . 5 9 1 2 3 4 2 10 4 2 1
    6  3 1 4 2 5 5 1 8 5 . 7 3 1 1
    5  2 2 3 4 4 2 3 1 4 3 6 6 2 4
    4  6 3 2 3 1 2 . 2 5 5 4 6 . .
    3  2 5 2 5 . 2 4 4 5 2 7 5 2 2
    2  3 3 . 5 4 . 3 3 3 3 2 2 7 1
    1  1 4 2 1 5 1 1 5 4 3 7 2 2 1
    0  . 3 1 1 2 2 3 2 5 2 . 1 5 4
       0 1 2 3 4 5 6 7 8 9 0 1 2 3

What was not drawn
------------------

The deck has not run on these 27 windows, so their rules are unchecked.
Of these, 17 overlap a slot buffer macro, 12 of them by half their area
or more.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - rows never drawn
   * - 0
     - 0.0 to 9.3
     - 0, 16, 17
   * - 1
     - 9.3 to 18.6
     - 8
   * - 2
     - 18.6 to 27.9
     - 2, 7, 8, 9, 11, 12, 14, 16, 18
   * - 3
     - 27.9 to 37.2
     - none
   * - 4
     - 37.2 to 46.5
     - 3
   * - 5
     - 46.5 to 55.8
     - 2, 8, 19, 20
   * - 6
     - 55.8 to 65.0
     - 4, 13, 17, 18
   * - 7
     - 65.0 to 74.3
     - none
   * - 8
     - 74.3 to 83.6
     - none
   * - 9
     - 83.6 to 92.9
     - 6
   * - 10
     - 92.9 to 102.2
     - 0
   * - 11
     - 102.2 to 111.5
     - none
   * - 12
     - 111.5 to 120.8
     - 4
   * - 13
     - 120.8 to 130.1
     - 4, 13

The window boxes above are derived from the clips and not printed by the
command. No run covered the whole die at once.
