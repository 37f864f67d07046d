.. ===========================================================================
.. release_1ghz.rst : run 27, the release run of the 1.0 GHz set
.. ===========================================================================

=============================================
Run 27: release run of the 1.0 GHz grade
=============================================

1 Run
=====

Run 27 is ``make signoff`` with the grade's set alone, from a clean clone of
commit 170f8a4, with seven sign-off cores for each configuration and eight
router threads::

    git clone /path/to/repository release && cd release
    make signoff SIGNOFF_SETS=1ghz SIGNOFF_CORES=7

It made the kit update, synthesized both levels of the grade on it, built
them to GDS with their views, checked the banned cells, ran the four-state
runs, the whole sign-off of ``tile_1ghz``, the grade's own checks and the
whole sign-off of ``array_1ghz``. Both synthesized netlists (tile 00531244,
array 19f3d313) and both final DEFs (tile a88d1d71, array ed2b527b) came
out byte for byte as in the working build of runs G13 to G15.

=======================  ==============  ===========
Step                     Started         Minutes
=======================  ==============  ===========
Builds and four-state    06:06           7
tile_1ghz                06:13           22
Own checks               06:35           2
array_1ghz               06:37           74
=======================  ==============  ===========

The frozen and ECO sets of release 1.0 are the other half of the release
run of 1.1, on the same commit, and were not run here.

2 Results
=========

=============  ==============  ====================================================
Level          Verdict         Open
=============  ==============  ====================================================
tile_1ghz      SIGNOFF PASS    nothing
array_1ghz     SIGNOFF OPEN    mutants ('tool:' row)
=============  ==============  ====================================================

The run took 103 minutes, 71 of them in the array's DRC, and ``make
signoff`` exited with status 2, as it does while any verdict is not SIGNOFF
PASS. The array's figures equal those of run G15: setup +20.5 ps at SS,
hold +6.8 ps at FF, 582.8 mW, and 21 of 30 mutants with control logic at
16 of 20, which stand open on the row ``array_1ghz:mutants``. The tile's
equal those of run G14: +45.3 ps, +10.2 ps, 71.7 mW.

The lock check is N/A in the clone, which has no lock beside it, and the
record check compared every figure with the rows of runs G14 and G15.

The own checks of the set all passed: scan shift through every chain of
both levels, flat timing at SS, TT and FF (setup +23.3 ps, hold +5.5 ps,
skew 63.7 ps), the seven targets and both levels' hand-off views.
