.. ===========================================================================
.. release_1ghz.rst : runs 27 to 30, the release runs of 1.1
.. ===========================================================================

======================================
Runs 27 to 30: release runs of 1.1
======================================

The release run of 1.1 is two runs of ``make signoff`` from clean clones of
the release commit 170f8a4, one for each half of the sets: run 27 with the
1.0 GHz grade, and run 28 with the frozen and ECO sets of release 1.0
(sections 1 to 5). Runs 29 and 30 ran ``make signoff`` with all three sets
from clean clones of two later commits, which change only its scheduling
and the records, on a new machine; neither gave all six verdicts
(sections 6 to 8).

1 Run 27, the grade's set
=========================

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
run of 1.1, on the same commit, and were run in run 28 (section 3).

2 Results of run 27
===================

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

3 Run 28, the frozen and ECO sets
=================================

Run 28 is the other half of the release run: ``make signoff`` with the
frozen and ECO sets, from a clean clone of the same commit 170f8a4, with
seven sign-off cores for each configuration and eight router threads::

    git clone /path/to/repository release && cd release
    make signoff SIGNOFF_SETS="frozen eco" SIGNOFF_CORES=7

It synthesized both levels, built the frozen tile and array, the kit update
and both ECOs from the committed files, checked the ECO netlists for banned
cells and the ECO layouts against the frozen ones, ran the four-state runs,
the whole sign-off of tile and tile_eco side by side, the own checks of both
sets, and then the whole sign-off of array and array_eco side by side. Every
synthesized netlist and every final DEF came out byte for byte as in run 23
(tile netlist c83fac5e, array netlist 122ee7b3, tile DEF e34819b0, array
DEF 28291153, each ECO DEF equal to its frozen DEF, 0 cells added, removed,
resized or moved).

=======================  ==============  ===========
Step                     Started         Minutes
=======================  ==============  ===========
Builds and four-state    08:20           6
tile and tile_eco        08:26           25
Own checks, both sets    08:52           5
array and array_eco      08:57           74
array_eco again, alone   10:11           71
=======================  ==============  ===========

Nine minutes after the two array runs started, the kernel's out-of-memory
killer stopped the array_eco run (a process of about 11 GB, at 09:06),
when the 47 GB ran out. Its log ends after the design check with
no verdict line, and ``make signoff`` listed the step as
``array_eco sign-off:`` with an empty verdict. In run 23 the same pair had
peaked at 46.5 GB and finished. The frozen array's run went on to its
verdict, and ``make signoff`` ended after 110 minutes with exit status 2.
The run again alone took 71 minutes and ended with its verdict line.

The array_eco sign-off was then run again alone in the same clone, with the
command that ``make signoff`` runs for it, on the same databases::

    signoff run signoff/array_eco.toml -j 7 --out build/signoff/array_eco

Its result is the array_eco result of run 28 below. Since then ``make
signoff`` signs the pair off one after the other on a machine with less than
64 GB (``SIGNOFF_PAIR_GB``), each with twice ``SIGNOFF_CORES``, and lists a
run that ends without a verdict line with its exit status (commit 87f3a31).
That change came after the release commit and was not used by run 28.

4 Results of run 28
===================

==========  ==============  ===================================================================
Level       Verdict         Open
==========  ==============  ===================================================================
tile        SIGNOFF PASS    nothing (28 passed)
tile_eco    SIGNOFF OPEN    frozen (28 passed)
array       SIGNOFF OPEN    mutants, 21 of 30 caught (28 passed)
array_eco   SIGNOFF OPEN    mutants as for the array, frozen, and levels, which takes the tile
                            ECO's OPEN verdict as open (27 passed)
==========  ==============  ===================================================================

The verdict lines were::

    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tile_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN array (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN array_eco (not signed off): 27 passed; open: mutants, frozen, levels; not applicable: lock, antenna, rebuilt, faults

The verdicts and the open items are those of run 23. The mutant and frozen
items are 'tool:' rows of ``signoff/pending``, and each report printed the
line that its row quotes again with the command's version 1.6d: "survivors
were not tried for differences that no output uses: the design is too
large" for both arrays, and "frozen.start is the final layout itself" for
both ECO configurations.

==========================  ==============  ==============  ==============  ==============
Figure                      tile            tile_eco        array           array_eco
==========================  ==============  ==============  ==============  ==============
Setup, func, SS             +120.1 ps       +114.4 ps       +86.7 ps        +82.1 ps
Hold, FF                    +7.8 ps         +8.4 ps         +8.4 ps         +9.0 ps
IR drop, VDD and VSS        0.89%, 0.76%    0.92%, 0.78%    1.23%, 1.52%    1.23%, 1.52%
Power                       65.08 mW        65.28 mW        527.9 mW        529.7 mW
Mutants, all and control    26/30, 19/20    26/30, 19/20    21/30, 16/20    21/30, 16/20
Gate simulation runs        16 of 16        16 of 16        24 of 24        24 of 24
Line coverage               100%            100%            99.9%           99.9%
DRC windows                 71 of 352       71 of 352       602 of 3,008    602 of 3,008
Bench, all runs             14.6 s          12.6 s          37.2 s          31.7 s
==========================  ==============  ==============  ==============  ==============

Every figure but the bench times equals run 23's. The bench times are sums
of the runs' walltimes on a shared machine. The frozen array's 37.2 s, with
the array_eco run beside it for its first nine minutes, is 2.8 s under the
40 s that the command allows for all runs together; array_eco's 31.7 s came
from its run alone.

The own checks passed on both sets: scan shift through every chain, the
four-state runs, flat timing and skew, the seven targets, banned cells of
the ECO netlists, the ECO layouts against the frozen ones, and both sets of
hand-off views. Flat timing gave the figures of run 23, and TT, which flat
timing has run since the grade, adds the typical insertion:

==================  ==========  =========  ==========  ====================================
Set                 Setup (ps)  Hold (ps)  Skew (ps)   Insertion, SS, TT and FF (ps)
==================  ==========  =========  ==========  ====================================
Frozen, installed   +75.7       +6.9       79.1        571 to 650, 443 to 500, 368 to 415
ECO, updated kit    +62.5       +7.5       84.4        584 to 669, 453 to 515, 377 to 427
==================  ==========  =========  ==========  ====================================

5 The release run against the README
====================================

Between them, runs 27 and 28 built all six databases of release 1.1 from
committed files, byte for byte as the working builds (tile 1.0 GHz DEF
a88d1d71, array 1.0 GHz DEF ed2b527b, and the four of release 1.0 above),
and gave every configuration the verdict and the figures that the README's
targets table and status give, the bench walltimes aside, which move with
the machine's load: SIGNOFF PASS for tile and tile_1ghz, and
SIGNOFF OPEN on 'tool:' rows alone for tile_eco, array, array_eco and
array_1ghz. The lock check was N/A in both clones, which have no lock
beside them; CI compares the limits with the lock. One step of run 28, the
array_eco sign-off, had to be run again alone after the out-of-memory stop
of section 3, on the same clone and databases.

6 Run 29, all three sets, stopped
=================================

Run 29 was ``make signoff SIGNOFF_CORES=7`` with all three sets, from a
clean clone of commit 99403b9, on a new 15-core, 47 GB machine. A CI run of
the same commit (``.ci/run`` from another clean clone, with an empty home
folder) ran beside it from its start and passed in 40 minutes.

The builds of all three sets took 20 minutes and came out byte for byte as
the netlists and DEFs of runs 27 and 28: tile netlist c83fac5e, array
netlist 122ee7b3, tile DEF e34819b0, array DEF 28291153, each ECO DEF equal
to its frozen DEF, 1.0 GHz tile netlist 00531244 and DEF a88d1d71, 1.0 GHz
array netlist 19f3d313 and DEF ed2b527b. The four-state runs passed. The
three tile sign-offs (tile, tile_eco and tile_1ghz) then started side by
side at 13:58, seven cores each, as that commit's ``make signoff`` ran them.

Used memory rose from 3 GB to the whole 47 GB in ten minutes, with the
CI run's array check and benches beside the three tiles. At 14:07 the
kernel's out-of-memory killer stopped the tile_eco sign-off's own process
(7.0 GB resident); its log ends after the structure group, with no verdict
line. The run was stopped by hand at 14:36, when the tile and tile_1ghz
sign-offs had passed 22 and 23 groups, since its release run could no
longer be whole. It gave no verdict.

The cause is the tiles' memory: in run 30, two tile sign-offs side by side
alone peaked at 39 GB. Since commit 1970675 the grade's tile runs after
the frozen and the ECO tile on a machine under ``SIGNOFF_PAIR_GB``, alone
with twice ``SIGNOFF_CORES``, and run 30 had nothing running beside it.

7 Run 30, all three sets
========================

Run 30 is ``make signoff SIGNOFF_CORES=7`` with all three sets, from a
clean clone of commit 1970675, on the machine of run 29, with nothing else
running beside it::

    git clone /path/to/repository release && cd release
    make signoff SIGNOFF_CORES=7

That commit's ``make signoff`` signs off the frozen and the ECO tile side
by side with seven cores each, then the grade's tile alone with fourteen,
the own checks of the three sets, and then the frozen, the ECO and the
grade's array one after the other with fourteen cores each, since the
machine has less than 64 GB. All eight netlists and DEFs came out byte for
byte as in runs 27 to 29, and each ECO DEF equal to its frozen DEF.

=======================  ==============  ===========
Step                     Started         Minutes
=======================  ==============  ===========
Builds and four-state    14:37           20
tile and tile_eco        14:57           42
tile_1ghz, alone         15:39           22
Own checks, three sets   16:01           14
array, alone             16:15           77
array_eco, alone         17:32           75, stopped
array_1ghz, alone        not started     .
=======================  ==============  ===========

Used memory peaked at 39.1 GB with the two tiles side by side and at
29.1 GB in the array runs, and the kernel stopped nothing.

The run did not end. The array_eco sign-off was stopped by hand at 18:47,
75 minutes in and a few minutes before its end, since the wait set for its
verdict line was too short. Its DRC had drawn all 602 windows, and every
other group had ended as in run 28: 24 passed, three were not applicable,
and the frozen and mutant items were open on their 'tool:' rows, with the
lines that the rows quote; the bench passed 16 of 16 with the note "the runs
took 52 s in all". It left no verdict line and no report. The grade's array
was then not started: alone on this machine an array takes about 76
minutes, which would have ended after the time left to record the run. Its
sign-off on the same databases, byte for byte, is run 27's.

The steps took longer than on the machine of runs 27 and 28: the tile pair
took 42 minutes against 25, and the grade's tile alone with fourteen cores
took as long as it had alone with seven there.

8 Results of run 30
===================

==========  ==============  ===================================================================
Level       Verdict         Open
==========  ==============  ===================================================================
tile        SIGNOFF PASS    nothing (28 passed)
tile_eco    SIGNOFF OPEN    frozen (28 passed)
tile_1ghz   SIGNOFF PASS    nothing (28 passed)
array       SIGNOFF OPEN    mutants, 21 of 30 caught (28 passed)
array_eco   no verdict      stopped by hand in its DRC (section 7)
array_1ghz  not run         stopped before its start (section 7)
==========  ==============  ===================================================================

The verdict lines were::

    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tile_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN array (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The open items are 'tool:' rows of ``signoff/pending``, and each log
printed again the line its row quotes: "frozen.start is the final layout
itself" for the ECO configurations and "survivors were not tried for
differences that no output uses: the design is too large" for the arrays.

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      tile            tile_eco        tile_1ghz       array           array_eco
==========================  ==============  ==============  ==============  ==============  ==============
Setup, func, SS             +120.1 ps       +114.4 ps       +45.3 ps        +86.7 ps        .
Hold, FF                    +7.8 ps         +8.4 ps         +10.2 ps        +8.4 ps         .
IR drop, VDD and VSS        0.89%, 0.76%    0.92%, 0.78%    0.66%, 0.61%    1.23%, 1.52%    .
Power                       65.08 mW        65.28 mW        71.73 mW        527.95 mW       .
Mutants, all and control    26/30, 19/20    26/30, 19/20    26/30, 19/20    21/30, 16/20    21/30, 16/20
Gate simulation runs        16 of 16        16 of 16        16 of 16        24 of 24        24 of 24
Line coverage               100%            100%            100%            99.9%           .
DRC windows                 71 of 352       71 of 352       71 of 352       602 of 3,008    .
Bench, all runs             19.4 s          19.0 s          18.6 s          45.6 s          52 s
==========================  ==============  ==============  ==============  ==============  ==============

Every figure but the bench times equals that of runs 27 and 28. The
array_eco column holds only what its log printed before it was stopped,
since the command writes its figures into the report at the end. The bench
times are sums of the runs' walltimes, and all are longer on this machine.
The array's runs took 45.6 s and array_eco's 52 s, each alone on the
machine, over the 40 s that the command advises; both bench checks passed,
with the note "the runs took 46 s in all; over 40 s makes gatesim and
mutants slow" (52 s for array_eco). On the machine of runs 27 and 28 the
same runs took 31.7 to 37.2 s.

The own checks passed on all three sets: scan shift through every chain,
the four-state runs, flat timing and skew, the seven targets, banned cells
and the ECO layouts against the frozen ones, and the three sets of hand-off
views. Flat timing gave the figures of runs 27 and 28:

==================  ==========  =========  ==========
Set                 Setup (ps)  Hold (ps)  Skew (ps)
==================  ==========  =========  ==========
Frozen, installed   +75.7       +6.9       79.1
ECO, updated kit    +62.5       +7.5       84.4
1.0 GHz grade       +23.3       +5.5       63.7
==================  ==========  =========  ==========
