DRC windows
===========

The sign-off's DRC clips the GDS into the 247 windows of a 19 by 13 grid
(9.66 by 9.41 um each, with a margin of about 0.6 um) and runs the deck on 50
of them in each draw. ``--seed N`` draws others. The check's record keeps the
clipped GDS of each window of a draw, ``drc/windowK.gds``, but does not name
the grid window that it holds, so ``scripts/drc_windows.py`` takes as a clip's
window the one whose centre the most of the clip's layer extents cover. On every draw looked at, the 50
clips fell in 50 different windows.

Which windows a seed draws
--------------------------

A seed takes nearly the same windows on another layout of the same die. The
clips of ``--seed 26`` on the release 1.0 layout and on the layout of release
1.0.1 fell in the same 50 windows, and those of the default draw in 48 of the
same 50. The draw is not uniform over the die. Windows at the die's corners
and along its edges come up far less often than those in the core.

To choose the seeds to run, the windows of the default draw, of seeds 2 to 5
(whole run), and of seeds 1, 6 to 61 and 64 were read on the release 1.0
layout. The last ones were stopped once the 50 clips were written, before the
deck ran, so they found no marker and count for no coverage. Over these 63
draws, 228 of the 247 windows came up at least once. These 19 never did:

.. code-block:: text

   (1,0) (18,0) (1,1) (17,1) (0,2) (1,2) (1,6) (2,6) (0,8) (1,8)
   (18,10) (0,11) (10,11) (13,11) (17,11) (18,11) (4,12) (10,12) (18,12)

Windows are given as (column, row) from the die's south-west corner. The seeds
were then run in the order that adds the most windows not yet checked.

Draws on release 1.0.1
----------------------

The default draw ran in whole sign-off run 9. The layout that the same commit
built in the working tree has the same final DEF (SHA-256
``8c0d120be46eba71...``), and on a copy of it ``signoff run
signoff/sapele_esm.toml --only drc --seed N -j 6`` (``-j 3`` in one of three
runners) ran in full, each into an output folder of its own, for 33 seeds: 1
to 20, 23, 26, 31, 33, 34, 35, 40, 41, 45, 53, 54, 55 and 56. Each draw took
8 to 11 minutes. Every one passed with 3 of 3 items and no marker outside the
rules that stock blocks break. The clips were mapped to windows before they
were deleted.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 3111.79992.3311421.
    11 .238399997.79.294..
    10 999999999739913941.
     9 9316999999199315891
     8 ..16958997899999999
     7 5112757695999799941
     6 2..9779959786267873
     5 9669999999698259895
     4 9599999999995167992
     3 5289774969237116974
     2 ..94999997454119315
     1 ..496799694621493.8
     0 ..2299979622121641.
   226 of 247 windows reached by 34 draws
   not reached: (0,0) (1,0) (18,0) (0,1) (1,1) (17,1) (0,2) (1,2) (1,6) (2,6) (0,8)
                (1,8) (18,10) (0,11) (10,11) (13,11) (17,11) (18,11) (4,12) (10,12) (18,12)

Each digit counts the draws that reached a window (9 for nine or more), and
a dot marks a window that none reached. The 34 draws reached 226 of the 247
windows, and none found a marker. The 21 windows that no draw reached are the
19 that the survey of 63 draws on the release 1.0 layout never took, and
(0,0) and (0,1), which the survey took in draws not run here. Counted in the final DEF, 13 of them hold only fill and tap cells,
three lie over lane 0's register files and hold no cell, and five hold 2 to
60 logic cells, against a median of 313 over the windows that hold any. The
draw seems to favour windows by their content, so further seeds are
unlikely to reach these. They are not checked by the sign-off's deck.

Not run
-------

The seeds of the survey that were not run in full (21, 22, 24, 25, 27 to 30,
32, 36 to 39, 42 to 44, 46 to 52, 57 to 61 and 64) were not run on the
release 1.0.1 layout. No own DRC run of the 21 windows stands in, because the
deck is the sign-off's.

Release 1.1
-----------

The layout of release 1.1 (final DEF ``37f565c870ee6ad9...``, whole sign-off
runs 10 and 11) is new, so its windows were drawn afresh. The default draw of
run 11 and the draws of seeds 1 to 8, each ``signoff run
signoff/sapele_esm.toml --only drc --seed N -j 6`` in the clone of run 11 into
an output folder of its own, two at a time, all passed with 3 of 3 items.
Each draw took 8.5 to 10.5 minutes. The clips were mapped to windows before
they were deleted.

.. code-block:: text

    12 ...112313......2...
    11 ...1623221.21..21..
    10 2213231152.23.1211.
     9 3342425132.231.2223
     8 1....12463451512312
     7 ...111433133411542.
     6 ...3334513.41.12211
     5 3115444323132123421
     4 514435452334125423.
     3 1122331222..3213223
     2 2.4.246431..2..21.1
     1 .123.24322..1.15..2
     0 ..11334.211....2211
   185 of 247 windows reached by 9 draws

The other 62 windows were not reached by these nine draws. No further seeds
were run, so they are unchecked by the sign-off's deck on release 1.1. Over
the 34 draws of release 1.0.1, most of those windows came up on the layout of
that release.

Release 1.2
-----------

Release 1.2 has two layouts, the base (final DEF ``2ea670911e7b2349...``)
and the metal-only change made on it (final DEF ``bee2984f80a6d46d...``),
which moves no cell. Counted in the final DEF with ``drc_windows.py cells``,
228 of the 247 windows hold logic cells (1 to 476, median 278). Seven hold
only fill and tap cells, and 12 lie under the register files with no other
cell centre in them. Both layouts give the same counts.

The seeds were chosen from a prediction of the windows that each seed takes
on these layouts. Every draw's clips, mapped to their windows as before,
matched the prediction, so no draw was run only to survey its windows. The
prediction takes the same windows on both layouts for every seed used here,
and 49 of the same 50 for the default draw, which the whole sign-off runs.
Windows with few signal wires come up far less often than busy ones, which
is why the die's corners and the register files were so rarely drawn before.

The candidates were the seeds 1 to 200,000, and those up to 2,200,000 that
take at least two of the 19 windows with logic that come up in fewer than 3%
of draws. Seed 1 was taken first. Then the seed that adds the most windows
with logic not yet reached was added, one at a time, with each window
weighted by the inverse of how often it comes up. This gave ten seeds that
reach all 228 windows with logic. The plain count of new windows needed 12.
Five more seeds, picked by the plain count among the 16 windows that the
ten leave, were run on the base layout and one of them on the change as time
allowed.

Each draw ran as ``signoff run signoff/sapele_esm.toml --only drc --seed N
-j 3`` (``signoff/sapele_esm_eco.toml`` for the change), two at a time, each
into an output folder of its own. Seed 1 ran alone on each layout with ``-j
5``. The clips were mapped to windows before those over 10 MB were deleted.

.. list-table:: Draws on release 1.2
   :header-rows: 1

   * - Seed
     - Windows with logic added
     - Windows added
     - Base
     - Change
   * - 1
     - 50
     - 50
     - PASS, 10.5 min
     - PASS, 10.7 min
   * - 1364613
     - 42
     - 42
     - PASS, 12.0 min
     - PASS, 13.1 min
   * - 756673
     - 36
     - 37
     - PASS, 13.6 min
     - PASS, 13.4 min
   * - 1597018
     - 22
     - 22
     - PASS, 13.3 min
     - PASS, 13.6 min
   * - 1438298
     - 28
     - 28
     - PASS, 12.8 min
     - PASS, 12.1 min
   * - 1551528
     - 16
     - 17
     - PASS, 13.5 min
     - PASS, 12.5 min
   * - 434731
     - 10
     - 10
     - PASS, 14.0 min
     - PASS, 13.5 min
   * - 1736522
     - 13
     - 13
     - PASS, 12.9 min
     - PASS, 13.2 min
   * - 713387
     - 5
     - 5
     - PASS, 13.7 min
     - PASS, 13.4 min
   * - 1310471
     - 6
     - 7
     - PASS, 14.3 min
     - PASS, 13.4 min
   * - 8627
     - 0
     - 4
     - PASS, 13.8 min
     - PASS, 13.4 min
   * - 27784
     - 0
     - 4
     - PASS, 13.2 min
     - not run
   * - 26802
     - 0
     - 3
     - PASS, 12.8 min
     - not run
   * - 173068
     - 0
     - 3
     - PASS, 14.4 min
     - not run
   * - 17734
     - 0
     - 2
     - PASS, 13.1 min
     - not run

Every draw passed with 3 of 3 items, and found no marker outside the 15 or
16 rules that stock blocks break (69,962 to 80,607 such markers a draw). Each
draw of the change reached the same 50 windows as the base's draw of its
seed. A draw took 10.5 to 14.4 minutes, the longer ones two at a time beside
another sign-off run.

The first ten draws reach all 228 windows with logic on each layout, and 231
of the 247 in all. The 16 that they leave hold no logic cell. Seven hold
fill and tap cells alone, two of them partly under a register file, and
nine lie under lane 0's or lane 1's register files. On the base layout the
five more draws reach these too, so all 15 draws reach every window.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 1111644262111122111
    11 1211544552144115311
    10 3224455451155233311
     9 5346354451154312341
     8 2112234372664854614
     7 2111156525515625223
     6 1114576244346112321
     5 1535434736431235421
     4 6236567453432326531
     3 3124276354124234261
     2 3133425462121116221
     1 1243376745111123111
     0 1113353243111132311
   247 of 247 windows reached by 15 draws
   not reached:

On the change, the ten draws and seed 8627 reach 235 of the 247 windows.
The 12 left hold no logic cell, and the sign-off's deck has not checked them
on this layout.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 1...323142.11.221..
    11 1111434331143114311
    10 3112443251.25113211
     9 4324232341142212221
     8 1111233352643553414
     7 2111135422214525222
     6 1112345242334111111
     5 1322422535221234221
     4 4124346333322314331
     3 3123254152124222241
     2 1132412451.11.15111
     1 1131244633111122111
     0 1.13242232.11112111
   235 of 247 windows reached by 11 draws
   not reached: (1,0) (10,0) (10,2) (13,2) (10,10) (1,12) (2,12) (3,12) (10,12) (13,12) (17,12) (18,12)

   $PYTHON_EXE scripts/drc_windows.py cells final.def draws.json
   not reached:
     (1,0) no logic, 2787 fill and tap
     (10,0) no logic, 2 register files
     (10,2) no logic, 2 register files
     (13,2) no logic, 2 register files
     (10,10) no logic, 2 register files
     (1,12) no logic, 2782 fill and tap
     (2,12) no logic, 2767 fill and tap
     (3,12) no logic, 2785 fill and tap
     (10,12) no logic, 2 register files
     (13,12) no logic, 2 register files
     (17,12) no logic, 1581 fill and tap, 1 register files
     (18,12) no logic, 2449 fill and tap

Seeds 27784, 26802, 173068 and 17734 were not run on the change. The default
draw, which the whole sign-off runs, is not counted here.

Release 2.0
-----------

The layout of release 2.0 (final DEF ``c85f1a78e6ab20c4...``, built alike in
the working tree of commit 525c2c8 and in whole sign-off run 14) holds logic
cells in 228 of the 247 windows, as release 1.2 did. Its wires differ, and so
do the windows that a seed takes: the ten seeds that reached every window
with logic on release 1.2 reached 195 of the 247 windows here, and left 27
windows with logic. The prediction used for release 1.2 was not run again.
Instead, survey runs were started for seeds 2 to 14, 22, 42 to 48, 100 to 103
and 110 to 113, and stopped once the 50 clips were written; the clips of one
such survey (seed 4) fell in the same 50 windows as its whole draw. Seeds
were chosen from the surveys, one at a time, by the most windows with logic
not yet reached, and drawn in full in three rounds: 4, 3, 8 and 42; 44, 14
and 2; 110, 111, 113 and 46.

Each draw ran as ``signoff run signoff/sapele_esm_1350.toml --only drc --seed
N -j 3`` (``-j 2`` in the last two rounds) on the working tree's layout, two
to four at a time beside other runs, each into an output folder of its own.
All 21 seeded draws passed with 3 of 3 items and no marker outside the 15
rules that stock blocks break, in 12 to 23 minutes. With the default draw of
run 14 they reach 222 of the 228 windows with logic and 227 of the 247 in all:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 2.21856133.12.241..
    11 1119979765159216411
    10 4213774496.662294.1
     9 5978545663174219812
     8 2137553474376999715
     7 312555947338845861.
     6 1784555456359494361
     5 2478513638488799972
     4 9245425796989977861
     3 63555664951465797..
     2 2..1654461.34.192.1
     1 2112656941.59.58111
     0 1.1.598133124.15324
   227 of 247 windows reached by 22 draws

   $PYTHON_EXE scripts/drc_windows.py cells final.def draws.json
     (3,0) 22 logic cells, 2609 fill and tap
     (1,2) 2 logic cells, 3125 fill and tap
     (2,2) 1 logic cells, 3119 fill and tap
     (17,3) 32 logic cells, 2552 fill and tap, 1 register files
     (18,3) 7 logic cells, 2684 fill and tap
     (18,7) 8 logic cells, 2757 fill and tap
   222 of 228 windows holding logic reached by 22 draws, 227 of 247 in all

The command exits with 1 while a window with logic is not reached, so the
target is missed on this layout. The six windows left lie along the die's
west, south and east edges and hold 1 to 32 logic cells among 2,500 to 3,100
fill and tap cells, and none of the 29 surveys reached them. The sign-off's
deck has not checked these six windows on this layout.

Release 2.0, the six windows left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

More survey runs were made on a copy of the layout files of whole sign-off
run 15 (the same final DEF), in a clone of their own: seeds 200 to 362, 163 surveys, each
``signoff run signoff/sapele_esm_1350.toml --only drc --seed N -j 1`` into an
output folder of its own, stopped once its 50 clips were written and mapped
with ``drc_windows.py windows``. Five of the six windows came up:

.. list-table:: Surveys that reached the six windows
   :header-rows: 1

   * - Window
     - Logic cells
     - Seeds whose survey reached it
   * - (3,0)
     - 22
     - 210, 234, 272, 279, 318, 341
   * - (17,3)
     - 32
     - 218, 241, 285, 324, 351
   * - (1,2)
     - 2
     - 283
   * - (2,2)
     - 1
     - 282
   * - (18,3)
     - 7
     - 358
   * - (18,7)
     - 8
     - none of the 163; 408 in the further surveys below

Seeds 210, 218, 282, 283 and 358 were drawn in full, each ``--only drc
--seed N -j 2`` into its own output folder, beside other runs. Each draw's
clips fell in the windows of its survey, and each passed with 3 of 3 items
and no marker outside the rules that stock blocks break:

.. code-block:: text

   seed 210  PASS drc 3 of 3, 2342 s; 81617 markers in 17 stock rules; reaches (3,0)
   seed 218  PASS drc 3 of 3, 2322 s; 80891 markers in 15 stock rules; reaches (17,3)
   seed 282  PASS drc 3 of 3, 2291 s; 81564 markers in 16 stock rules; reaches (2,2)
   seed 283  PASS drc 3 of 3, 2169 s; 77976 markers in 15 stock rules; reaches (1,2)
   seed 358  PASS drc 3 of 3, 2166 s; 77161 markers in 15 stock rules; reaches (18,3)

The 22 draws above left six windows with logic; these five draws reach five
of them, so the 27 draws reach 227 of the 228 windows that hold logic cells.
Window (18,7), at the east edge with 8 logic cells among 2,757 fill and tap
cells, came up in none of 192 surveys (29 before, 163 here) and in no draw.
Further surveys of seeds 363 to 427 (65) were run in the same way, and the
survey of seed 408 reached it. Seed 408 was drawn in full (``-j 8``), its
clips fell in the windows of its survey, and it passed:

.. code-block:: text

   seed 408  PASS drc 3 of 3, 541 s; 81395 markers in 16 stock rules; reaches (18,7)

The 28 draws, the default of run 14 and 27 seeds, reach all 228 windows that
hold logic cells on the layout of release 2.0, with no marker outside the
rules that stock blocks break. Before seed 408 was found, window (18,7) stood
in ``signoff/pending`` with a reason that started with 'tool:', and the
project's own run of the platform's deck stood in for it, as below; the row
was then taken out.

Standing in for the sign-off's deck, ``drc_windows.py deck`` ran the platform's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on that window and on
(18,3), judged against the rules that draws 210 and 218 name in their
``violations.txt`` (``runs/drc_stock_rules.txt``, written by
``drc_windows.py stock``). Each window was clipped with a 1 um border and
flattened, and the latch-up rule (``ACTIVE.LUP.1``), which looks 30 um round
a device for a substrate contact, was taken from a second run on a clip with
a 31 um border that holds only the layers that rule reads. On the 1 um clip
alone the latch-up rule marks devices whose contacts the clip cut off, as it
did in window (1,2); with the 31 um clip of (1,2) it marked nothing. Each run
took about 23 minutes beside other runs, most of it the latch-up rule:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py deck final.gds runs/drc_stock_rules.txt OUT 18,3
   pass (18,3): 1217 markers in the window, 1217 in 6 rules of rules.txt
   PASS deck on 1 windows, 0 failed
   $PYTHON_EXE scripts/drc_windows.py deck final.gds runs/drc_stock_rules.txt OUT 18,7
   pass (18,7): 1225 markers in the window, 1225 in 6 rules of rules.txt
   PASS deck on 1 windows, 0 failed

With ``--inject``, which puts an M2 sliver 9 nm wide at the window's centre,
the same command fails:

.. code-block:: text

   FAIL (18,3): 1219 markers in the window, 1217 in 6 rules of rules.txt; in other rules: M2.W.1 2; latch-up run left out, since --inject only shows the check failing
   FAIL deck on 1 windows, 1 failed

This stand-in is the project's own run of the platform's deck, not the
sign-off: its clip, border and judgement are the project's, and it is no
proof that the sign-off's deck would pass the window.

Release 2.1
-----------

The layout of release 2.1 (final DEF ``729f4698c3a0c405...``, built alike in
the working tree of commit dcfe76d and in whole sign-off run 16) holds logic
cells in 227 of the 247 windows. Its clock tree and hold buffers differ from
release 2.0's, so the seeds were surveyed again on a copy of the working
tree's layout, each ``signoff run signoff/sapele_esm_1350.toml --only drc
--seed N -j 1`` into an output folder of its own, stopped once its 50 clips
were written and mapped with ``drc_windows.py windows``: the default draw and
the 27 seeds of release 2.0, which reached 223 of the 227 windows with logic,
and seeds 500 to 540, which added none of the four left. Seeds were then
chosen from the 69 surveys, one at a time, by the most windows with logic
not yet reached, starting from the default draw, which the whole sign-off
runs.

Each chosen seed was drawn in full, ``--only drc --seed N -j 2`` into its own
output folder on the same copy, three to six at a time beside other runs.
Every draw passed with 3 of 3 items, its clips fell in the windows of its
survey, and its ``violations.txt`` names only rules that ``runs/drc_stock_rules.txt``
lists:

.. code-block:: text

   seed 1364613  PASS drc 3 of 3, 2391 s; 70305 markers in 15 stock rules
   seed 713387   PASS drc 3 of 3, 2651 s; 79926 markers in 15 stock rules
   seed 8        PASS drc 3 of 3, 2745 s; 81725 markers in 16 stock rules
   seed 506      PASS drc 3 of 3, 2352 s; 82333 markers in 16 stock rules
   seed 1438298  PASS drc 3 of 3, 2099 s; 74912 markers in 15 stock rules
   seed 1310471  PASS drc 3 of 3, 2207 s; 76838 markers in 16 stock rules
   seed 756673   PASS drc 3 of 3, 2310 s; 77962 markers in 16 stock rules
   seed 1597018  PASS drc 3 of 3, 2359 s; 78906 markers in 15 stock rules
   seed 434731   PASS drc 3 of 3, 2395 s; 78431 markers in 16 stock rules
   seed 1551528  PASS drc 3 of 3, 2675 s; 76506 markers in 15 stock rules
   seed 1        PASS drc 3 of 3, 2918 s; 81722 markers in 16 stock rules
   seed 1736522  PASS drc 3 of 3, 2885 s; 79394 markers in 16 stock rules
   seed 283      PASS drc 3 of 3, 1967 s; 78538 markers in 15 stock rules

The default draw ran in whole sign-off run 16 for each grade and passed
(``drc`` 3 of 3 items in each), and its 50 clips fell in the windows of the
default survey. With it the 14 draws reach these windows:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 1....16252.21.221..
    11 1121125141147116311
    10 4467545365.45116231
     9 3311331351143212322
     8 2.12342443534434512
     7 2112533433234634642
     6 1135545234343142231
     5 224463476623136543.
     4 5235339465452225241
     3 5375424273123122251
     2 3334845572.11.15111
     1 ..43264763.12.12111
     0 1.24484321.11.131.3
   226 of 247 windows reached by 14 draws
   not reached: (1,0) (10,0) (13,0) (17,0) (0,1) (1,1) (10,1) (13,1) (10,2) (13,2) (18,5) (1,8) (10,10) (1,12) (2,12) (3,12) (4,12) (10,12) (13,12) (17,12) (18,12)

   $PYTHON_EXE scripts/drc_windows.py cells final.def draws.json
   223 of 227 windows holding logic reached by 14 draws, 226 of 247 in all
     (0,1) 11 logic cells, 2738 fill and tap
     (1,1) 12 logic cells, 3092 fill and tap
     (18,5) 8 logic cells, 2749 fill and tap
     (1,8) 3 logic cells, 3126 fill and tap

The command exits with 1 while a window with logic is not reached, as here.

The four windows that no survey and no draw reached lie at the die's west and
east edges and hold 3 to 12 logic cells among 2,700 to 3,100 fill and tap
cells. Each stands in ``signoff/pending`` with a reason that starts with
'tool:', and ``drc_windows.py deck`` ran the platform's deck on each in its
place, as for release 2.0:

.. code-block:: text

   pass (0,1): 1252 markers in the window, 1252 in 9 rules of runs/drc_stock_rules.txt
   pass (1,1): 1383 markers in the window, 1383 in 8 rules of runs/drc_stock_rules.txt
   pass (18,5): 1243 markers in the window, 1243 in 8 rules of runs/drc_stock_rules.txt
   pass (1,8): 1371 markers in the window, 1371 in 6 rules of runs/drc_stock_rules.txt

The first runs of the stand-in on this layout failed (0,1) on 8 markers of
LIG.LISD.S.7 and 1 of a rule with a blank name. Both are stock rules that the
sign-off reports in ``violations.txt`` of the draws that passed: the
platform's deck writes LIG.LISD.S.7 with its name and description run
together and M1.S.2 with a blank name, and the script now names both as the
sign-off does (commit 2997583). With ``--inject`` the script still fails on
the M2 sliver:

.. code-block:: text

   FAIL (0,1): 1254 markers in the window, 1252 in 9 rules of runs/drc_stock_rules.txt; in other rules: M2.W.1 2; latch-up run left out, since --inject only shows the check failing
   FAIL deck on 1 windows, 1 failed

This stand-in is the project's own run of the platform's deck, not the
sign-off, and it is no proof that the sign-off's deck would pass these
windows.

Release 2.2
-----------

The layout of release 2.2 (final DEF ``c612130776249cf4...``, built alike in
the working tree and in whole sign-off run 17) holds logic cells in 225 of the
247 windows. ``make gds THREADS=8`` built it again from scratch in the working
tree of commit 840bede, to the same final DEF. Six draws ran on that copy, each
``signoff run signoff/sapele_esm_1350.toml --only drc -j 2`` into an output
folder of its own, six at a time: the default draw, which the whole sign-off
runs, and seeds 73, 46, 67, 100 and 24. Each passed with 3 of 3 items, and its
``violations.txt`` line count is given:

.. code-block:: text

   default   PASS drc 3 of 3, 1878 s; 79027 lines in violations.txt
   seed 73   PASS drc 3 of 3, 1990 s; 80092
   seed 46   PASS drc 3 of 3, 1976 s; 79977
   seed 67   PASS drc 3 of 3, 2054 s; 82117
   seed 100  PASS drc 3 of 3, 2003 s; 79966
   seed 24   PASS drc 3 of 3, 1933 s; 78619

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py coverage draws.json
    12 ....111131......1..
    11 1..1123121.21..11..
    10 1..3231212.21.13...
     9 222421.141121..12..
     8 1.11111431222.23212
     7 ..1.12211111311122.
     6 ....321223111.1121.
     5 1111212323221.21222
     4 412324321141..11.12
     3 1.22233331.12....42
     2 1241223132.1...31..
     1 1122122212.11.11..1
     0 1.12.11122.1...1..1
   176 of 247 windows reached by 6 draws
   not reached: (1,0) (4,0) (10,0) (12,0) (13,0) (14,0) (16,0) (17,0) (10,1) (13,1) (16,1) (17,1) (10,2) (12,2) (13,2) (14,2) (17,2) (18,2) (1,3) (10,3) (13,3) (14,3) (15,3) (16,3) (12,4) (13,4) (16,4) (13,5) (0,6) (1,6) (2,6) (3,6) (13,6) (18,6) (0,7) (1,7) (3,7) (18,7) (1,8) (13,8) (6,9) (13,9) (14,9) (17,9) (18,9) (1,10) (2,10) (10,10) (13,10) (16,10) (17,10) (18,10) (1,11) (2,11) (10,11) (13,11) (14,11) (17,11) (18,11) (0,12) (1,12) (2,12) (3,12) (10,12) (11,12) (12,12) (13,12) (14,12) (15,12) (17,12) (18,12)

   $PYTHON_EXE scripts/drc_windows.py cells final.def draws.json
   176 of 225 windows holding logic reached by 6 draws, 176 of 247 in all

The other 49 windows with logic stand in ``signoff/pending``, each with its
cell count and a reason that starts with 'tool:'. The seeds were picked from
100 survey runs made on an earlier copy of the same layout, whose results
were lost with that machine; further draws of the seeds picked there (4, 2,
26, 34, 87 and more) were not run again, and the platform's deck was not run
on the 49 windows by ``drc_windows.py deck``. No DRC result covers these
windows on release 2.2's layout.
