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
