==========================================================
Run 10: sign-off DRC over the whole die in sampled windows
==========================================================

1. Set-up
=========

The sign-off DRC check of the routed layout of run 09 (DEF MD5
``a8aa8924dcf81eab50090f2676bec5f7``, the layout in ``build/final`` before
the repair margins of run 11) was run twelve times, with seeds 1 to 12, two runs at a time and two threads a run::

    signoff run signoff/oatmeal_stb.toml --only drc --seed N -j 2 \
        --out /var/cache/oatmeal-stb/drc/seed_N

Every run judged the same inputs (GDS SHA-256 ``9b7e5b3ed5efb6fc``, DEF
``ce5071a7189f0a18``). A run took 19.4 to 22.6 minutes and at most 3.3 GB.
The tables below were written by ``scripts/drc_windows.py`` from the twelve
output folders (``python3 scripts/drc_windows.py
/var/cache/oatmeal-stb/drc/seed_{1..12} --rst FILE``).

2. Window grid
==============

The deck runs on windows of a fixed grid over the die. The grid has as many
columns and rows as 10 um steps are needed to cover the die, and divides the
die evenly between them, as the table below gives.

=====  ========  =======  ===========
Axis   Die (um)  Windows  Window (um)
=====  ========  =======  ===========
x      212.112   22       9.6415
y      132.570   14       9.4693
=====  ========  =======  ===========

Windows are named by column and row, counted from the south-west corner of
the die (``c05r11`` is column 5, row 11).

A run draws 62 of the 308 windows (a fifth) and says only how many in its
report. The drawn windows are recorded as the files ``drc/window0.gds`` to
``drc/window61.gds`` of the output folder, each holding every shape that
touches its window grown by about 0.6 um, and no coordinates. The script
takes each file's window as the grid cell that holds most of its vias (67%
to 86% of them in the twelve runs). For seed 1 the centre of each file's via
extent gave the same 62 windows. The markers of all windows are in
``drc/violations.txt``, one rule and box a line. The script places each
marker in the drawn window that holds its centre, or in one within 0.7 um of
it (0.15 um at most in seed 1), and fails on any other. A rule is judged
when the report holds a failed item ``rule/NAME``.

3. Result
=========

Every run passed, with no marker in a judged rule. Lines of the report of
seed 1::

    PASS  drc          3 of 3 items passed, 1261 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 47689 markers lie in 16 rules that stock blocks break too, and are not judged

The table below gives, for each seed, the windows drawn, those that no
earlier seed drew, the union so far, the violations and the markers of the
unjudged rules.

====  =====  ===  =====  ==========  =============
Seed  Drawn  New  Union  Violations  Stock markers
====  =====  ===  =====  ==========  =============
1     62     62   62     0           47689
2     62     39   101    0           48686
3     62     28   129    0           50836
4     62     28   157    0           48563
5     62     23   180    0           47554
6     62     14   194    0           46758
7     62     12   206    0           49213
8     62     8    214    0           48178
9     62     12   226    0           46572
10    62     7    233    0           49535
11    62     8    241    0           47823
12    62     6    247    0           48285
====  =====  ===  =====  ==========  =============

The twelve runs drew 247 of the 308 windows (80.2%). The draw is not
uniform: a window of rows 4 to 9 was drawn 3.4 times on average, one of the
macro rows (0 to 3 and 10 to 13) 1.7 times, and window ``c05r11`` in ten of
the twelve runs. The last four seeds added 12, 7, 8 and 6 windows.

4. Windows never drawn
======================

The map below shows the die with the north edge at the top (``x`` drawn,
``.`` never drawn).

::

    row  0123456789012345678901
     13  ....xxx.xxxxx..xxx.x.x
     12  .xxxxxx...xxxx..xxx...
     11  .xxxxxx...xxxxxxxxx...
     10  xx.xxxxxxxxx.xxxxxxxxx
      9  .xxxxxxxxxxxxxxxxxxxx.
      8  xxxxxxxxxxxxxxxxxxxxxx
      7  xxxxxxxxxxxxxxxxxxxxxx
      6  xxxxxxxxxxxxxxxxxxxxxx
      5  xxxxxxxxxxxxxx.xxxxxxx
      4  xxxxxxxxxxxxxxxxxxxxxx
      3  .xxxxx.xxxxxxxxxxxxxxx
      2  .xx.x...x.xx.xxxxxx...
      1  ..x.xxxx.xxxx.x.xxx.x.
      0  ...xxxx...xxx...xxx.x.

The 61 windows that no seed drew are listed below. Of them 58 lie in the
macro rows and 57 overlap a register-file macro, which the deck sees as its
LEF pins alone. Three lie in the standard-cell rows: ``c14r05``, ``c00r09``
and ``c21r09``.

======  ======  ===  ================  ================
Window  Column  Row  x (um)            y (um)
======  ======  ===  ================  ================
c00r00  0       0    0.00 to 9.64      0.00 to 9.47
c01r00  1       0    9.64 to 19.28     0.00 to 9.47
c02r00  2       0    19.28 to 28.92    0.00 to 9.47
c07r00  7       0    67.49 to 77.13    0.00 to 9.47
c08r00  8       0    77.13 to 86.77    0.00 to 9.47
c09r00  9       0    86.77 to 96.41    0.00 to 9.47
c13r00  13      0    125.34 to 134.98  0.00 to 9.47
c14r00  14      0    134.98 to 144.62  0.00 to 9.47
c15r00  15      0    144.62 to 154.26  0.00 to 9.47
c19r00  19      0    183.19 to 192.83  0.00 to 9.47
c21r00  21      0    202.47 to 212.11  0.00 to 9.47
c00r01  0       1    0.00 to 9.64      9.47 to 18.94
c01r01  1       1    9.64 to 19.28     9.47 to 18.94
c03r01  3       1    28.92 to 38.57    9.47 to 18.94
c08r01  8       1    77.13 to 86.77    9.47 to 18.94
c13r01  13      1    125.34 to 134.98  9.47 to 18.94
c15r01  15      1    144.62 to 154.26  9.47 to 18.94
c19r01  19      1    183.19 to 192.83  9.47 to 18.94
c21r01  21      1    202.47 to 212.11  9.47 to 18.94
c00r02  0       2    0.00 to 9.64      18.94 to 28.41
c03r02  3       2    28.92 to 38.57    18.94 to 28.41
c05r02  5       2    48.21 to 57.85    18.94 to 28.41
c06r02  6       2    57.85 to 67.49    18.94 to 28.41
c07r02  7       2    67.49 to 77.13    18.94 to 28.41
c09r02  9       2    86.77 to 96.41    18.94 to 28.41
c12r02  12      2    115.70 to 125.34  18.94 to 28.41
c19r02  19      2    183.19 to 192.83  18.94 to 28.41
c20r02  20      2    192.83 to 202.47  18.94 to 28.41
c21r02  21      2    202.47 to 212.11  18.94 to 28.41
c00r03  0       3    0.00 to 9.64      28.41 to 37.88
c06r03  6       3    57.85 to 67.49    28.41 to 37.88
c14r05  14      5    134.98 to 144.62  47.35 to 56.82
c00r09  0       9    0.00 to 9.64      85.22 to 94.69
c21r09  21      9    202.47 to 212.11  85.22 to 94.69
c02r10  2       10   19.28 to 28.92    94.69 to 104.16
c12r10  12      10   115.70 to 125.34  94.69 to 104.16
c00r11  0       11   0.00 to 9.64      104.16 to 113.63
c07r11  7       11   67.49 to 77.13    104.16 to 113.63
c08r11  8       11   77.13 to 86.77    104.16 to 113.63
c09r11  9       11   86.77 to 96.41    104.16 to 113.63
c19r11  19      11   183.19 to 192.83  104.16 to 113.63
c20r11  20      11   192.83 to 202.47  104.16 to 113.63
c21r11  21      11   202.47 to 212.11  104.16 to 113.63
c00r12  0       12   0.00 to 9.64      113.63 to 123.10
c07r12  7       12   67.49 to 77.13    113.63 to 123.10
c08r12  8       12   77.13 to 86.77    113.63 to 123.10
c09r12  9       12   86.77 to 96.41    113.63 to 123.10
c14r12  14      12   134.98 to 144.62  113.63 to 123.10
c15r12  15      12   144.62 to 154.26  113.63 to 123.10
c19r12  19      12   183.19 to 192.83  113.63 to 123.10
c20r12  20      12   192.83 to 202.47  113.63 to 123.10
c21r12  21      12   202.47 to 212.11  113.63 to 123.10
c00r13  0       13   0.00 to 9.64      123.10 to 132.57
c01r13  1       13   9.64 to 19.28     123.10 to 132.57
c02r13  2       13   19.28 to 28.92    123.10 to 132.57
c03r13  3       13   28.92 to 38.57    123.10 to 132.57
c07r13  7       13   67.49 to 77.13    123.10 to 132.57
c13r13  13      13   125.34 to 134.98  123.10 to 132.57
c14r13  14      13   134.98 to 144.62  123.10 to 132.57
c18r13  18      13   173.55 to 183.19  123.10 to 132.57
c20r13  20      13   192.83 to 202.47  123.10 to 132.57
======  ======  ===  ================  ================

5. Cause and fix
================

No run found a marker in a judged rule, so no change to the flow is
proposed. The markers of the 16 unjudged rules are counted below, each
marker once however many seeds drew its window. One marker of the largest
rule, V5.M6.AUX.2 at (55.07, 108.88), lies on a VIA56 of the technology LEF
that the router placed on net ``_007633_``.

============  ================
Stock rule    Distinct markers
============  ================
GATE.S.1      99
LIG.LISD.S.7  1436
LIG.S.4-5     15828
LIG.SDT.S.8   8
M1.S.2        15795
M4.S.3        83
M4.S.4        55
M4.S.5        12379
M5.S.5        2735
V0.S.1        571
V1.S.4        48
V2.M3.AUX.2   13327
V4.M5.AUX.2   28874
V5.M6.AUX.2   42488
V6.M7.AUX.2   21217
V7.M8.AUX.2   27314
============  ================

6. Frozen database
==================

The same check then ran on the frozen database of run 12 (DEF MD5
``b30bd988fa1466559876c5d89724a0dc``), with seeds 1 to 23, seven runs at a
time. The draw follows the layout's content, so a seed draws nearly but not
exactly the same windows on both layouts (seed 1 differs in a few windows).
No run found a violation. The table below was written by
``scripts/drc_windows.py`` from the 23 output folders.

====  =====  ===  =====  ==========  =============
Seed  Drawn  New  Union  Violations  Stock markers
====  =====  ===  =====  ==========  =============
1     62     62   62     0           48587
2     62     43   105    0           48479
3     62     33   138    0           52916
4     62     24   162    0           49378
5     62     22   184    0           49225
6     62     11   195    0           48366
7     62     11   206    0           49234
8     62     5    211    0           49541
9     62     10   221    0           47790
10    62     5    226    0           51275
11    62     6    232    0           53164
12    62     7    239    0           50436
13    62     2    241    0           51278
14    62     3    244    0           47795
15    62     4    248    0           49786
16    62     3    251    0           50569
17    62     0    251    0           50149
18    62     2    253    0           47505
19    62     2    255    0           48941
20    62     1    256    0           50617
21    62     1    257    0           49890
22    62     2    259    0           51632
23    62     1    260    0           51755
====  =====  ===  =====  ==========  =============

The map shows the drawn windows (x) by column and row, row 13 at the top.

::

    row  0123456789012345678901
     13  ....xxx.xxxxxx.xxx.x.x
     12  .xxxxxx.xxxxxx.xxxx...
     11  .xxxxxxx.xxxxxxxxxx...
     10  .xxxxxxxxxxxxxxxxxxxx.
      9  xxxxxxxxxxxxxxxxxxxxxx
      8  xxxxxxxxxxxxxxxxxxxxxx
      7  xxxxxxxxxxxxxxxxxxxxxx
      6  xxxxxxxxxxxxxxxxxxxxxx
      5  .xxxxxxxxxxxxx.xxxxxxx
      4  xxxxxxxxxxxxxxxxxxxxxx
      3  .xxxxxxxxxxxxxxxxxxxxx
      2  .xxxxx.xxxxx.x..xxx...
      1  ..x.xxxx.xxxxxx.xxx.x.
      0  ..xxxxx..xxxx...xxx.x.

The last eight seeds added one or two windows each. The 48 windows that no
seed drew on the frozen database lie along the die's edges, most of them in
the macro rows and the corner columns: ``c00r00``, ``c01r00``, ``c07r00``, ``c08r00``, ``c13r00``, ``c14r00``, ``c15r00``, ``c19r00``, ``c21r00``, ``c00r01``, ``c01r01``, ``c03r01``, ``c08r01``, ``c15r01``, ``c19r01``, ``c21r01``, ``c00r02``, ``c06r02``, ``c12r02``, ``c14r02``, ``c15r02``, ``c19r02``, ``c20r02``, ``c21r02``, ``c00r03``, ``c00r05``, ``c14r05``, ``c00r10``, ``c21r10``, ``c00r11``, ``c08r11``, ``c19r11``, ``c20r11``, ``c21r11``, ``c00r12``, ``c07r12``, ``c14r12``, ``c19r12``, ``c20r12``, ``c21r12``, ``c00r13``, ``c01r13``, ``c02r13``, ``c03r13``, ``c07r13``, ``c14r13``, ``c18r13``, ``c20r13``. Their coordinates
follow from the grid of section 2 (column times 9.6415 um, row times
9.4693 um).

7. ECO database
===============

The ECO database of run 13 (DEF MD5 ``9b0e447caec3c1c9bf63d7c3ddf77c42``),
the release, was checked with its own configuration
(``signoff run signoff/oatmeal_stb_eco.toml --only drc --seed N``), seeds 1
to 16. No run found a violation.

====  =====  ===  =====  ==========  =============
Seed  Drawn  New  Union  Violations  Stock markers
====  =====  ===  =====  ==========  =============
1     62     62   62     0           48603
2     62     43   105    0           48501
3     62     33   138    0           52904
4     62     24   162    0           49352
5     62     22   184    0           49219
6     62     11   195    0           48379
7     62     11   206    0           49207
8     62     5    211    0           49539
9     62     10   221    0           47794
10    62     5    226    0           51217
11    62     6    232    0           53162
12    62     7    239    0           50367
13    62     2    241    0           51223
14    62     3    244    0           47799
15    62     4    248    0           49761
16    62     3    251    0           50545
====  =====  ===  =====  ==========  =============

::

    row  0123456789012345678901
     13  ....xxx.xxxxxx.xxx.x.x
     12  .xx.xxx.xxxxxx.xxxx...
     11  .xxxxxxx..xxxxxxxxx...
     10  .xxxxxxxxxxxxxxxxxxxx.
      9  .xxxxxxxxxxxxxxxxxxxx.
      8  xxxxxxxxxxxxxxxxxxx.xx
      7  xxxxxxxxxxxxxxxxxxxxxx
      6  xxxxxxxxxxxxxxxxxxxxxx
      5  .xxxxxxxxxxxxx.xxxxxxx
      4  xxxxxxxxxxxxxxxxxxxxxx
      3  .xxxxx.xxxxxxxxxxxxxxx
      2  .xxxxx..x.xx.x..xxx...
      1  ..x.xxxx.xxxxxx.xxx.x.
      0  ..xxxxx...xxx...xxx.x.

The 57 windows that no seed drew on the ECO database are ``c00r00``, ``c01r00``, ``c07r00``, ``c08r00``, ``c09r00``, ``c13r00``, ``c14r00``, ``c15r00``, ``c19r00``, ``c21r00``, ``c00r01``, ``c01r01``, ``c03r01``, ``c08r01``, ``c15r01``, ``c19r01``, ``c21r01``, ``c00r02``, ``c06r02``, ``c07r02``, ``c09r02``, ``c12r02``, ``c14r02``, ``c15r02``, ``c19r02``, ``c20r02``, ``c21r02``, ``c00r03``, ``c06r03``, ``c00r05``, ``c14r05``, ``c19r08``, ``c00r09``, ``c21r09``, ``c00r10``, ``c21r10``, ``c00r11``, ``c08r11``, ``c09r11``, ``c19r11``, ``c20r11``, ``c21r11``, ``c00r12``, ``c03r12``, ``c07r12``, ``c14r12``, ``c19r12``, ``c20r12``, ``c21r12``, ``c00r13``, ``c01r13``, ``c02r13``, ``c03r13``, ``c07r13``, ``c14r13``, ``c18r13``, ``c20r13``.

8. Not checked
==============

The 61 windows of section 4 on the layout of run 09, the 48 windows of
section 6 on the frozen database and the 57 windows of section 7 on the ECO
database were drawn by no seed, so the deck has not run on them there. On
the layout of run 09 seeds 13 and up were not run. On the frozen database the
last eight seeds added one or two windows each, so further seeds were not
run. The register-file macros have no layout, so nothing inside them was
checked beyond their LEF pins. The 16 rules that stock blocks break too are
not judged by sign-off and were not judged here.
