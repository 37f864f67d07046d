.. ===========================================================================
.. release.rst : runs 20 to 23, the release sign-off
.. ===========================================================================

=======================================
Runs 20 to 23: sign-off of release 1.0
=======================================

1 Run 23, the release run
=========================

Run 23 is ``make signoff`` from a clean clone of commit 2253c25, with seven
sign-off cores for each configuration and eight router threads::

    git clone /path/to/repository release && cd release
    make signoff SIGNOFF_CORES=7

It synthesized both levels, built the frozen tile and array, the kit update
and both ECOs from the committed files, ran the four-state runs, the whole
sign-off of tile and tile_eco side by side, the own checks of both sets, and
then the whole sign-off of array and array_eco side by side. Every
synthesized netlist and every final DEF came out byte for byte as in runs 20
to 22 (tile netlist c83fac5e, array netlist 122ee7b3, tile DEF e34819b0,
array DEF 28291153, the ECO DEFs equal to the frozen ones).

=======================  ==============  ===========
Step                     Started         Minutes
=======================  ==============  ===========
Builds and four-state    17:43           9
tile and tile_eco        17:52           25
Own checks, both sets    18:17           4
array and array_eco      18:21           84
=======================  ==============  ===========

The whole run took 122 minutes. Array DRC took 5,035 s of it on 602
windows. The memory in use peaked at 46.5 GB of 47 GB ten minutes after
the two array runs started, with 1.8 GB left, and no process was stopped.
The clone has no copy of the locked limits beside it, so the lock check gave
N/A; the limits it holds are the locked ones, which CI compares.

2 Results of run 23
===================

The table gives each configuration's verdict. Every item left open is a
'tool:' row of ``signoff/pending``.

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

The array's mutants check and the array ECO's levels check read::

    OPEN  mutants      1 of 2 items passed, 3081 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
    OPEN  levels       0 of 1 items passed, 0 s
            fail nbldpc_tile: build/signoff/tile_eco/report.json says OPEN [open: listed at the block's level]

The nine survivors of the full draw are those of runs 17 and 22, each
answered in *Testbench runs*, section 6. The control draw caught 16 of 20
(80%, bar 70%). The frozen checks of both ECO configurations stopped as in
run 21 ("frozen.start is the final layout itself"), since each ECO DEF
equals its frozen DEF.

The table gives the main figures of each configuration.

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
Bench, all runs             13.8 s          14.0 s          36.7 s          34.7 s
==========================  ==============  ==============  ==============  ==============

The bench times are the sum of the runs' walltimes on the shared machine.
The array's 36.7 s, against 29.0 s in run 21, is close to the 40 s
that the sign-off command allows for all runs together.

The own checks passed on both sets: scan shift through every chain, the
four-state runs, flat timing and skew, the targets, banned cells of the ECO
netlists (0 in each), the ECO layouts against the frozen ones, and both
sets of hand-off views. Flat timing gave:

==================  ==========  =========  ===================  =========================
Set                 Setup (ps)  Hold (ps)  core_clk skew (ps)   Insertion, SS and FF (ps)
==================  ==========  =========  ===================  =========================
Frozen, installed   +75.7       +6.9       79.1                 571 to 650, 368 to 415
ECO, updated kit    +62.5       +7.5       84.4                 584 to 669, 377 to 427
==================  ==========  =========  ===================  =========================

``make signoff`` ended with exit status 2, as it must while a verdict is
not SIGNOFF PASS, and listed the three OPEN verdicts as its failed steps.

3 Runs 20 to 22
===============

Run 20 is ``make signoff`` from a clean clone of commit e5d7348, with seven
sign-off cores for each configuration and eight router threads::

    git clone /path/to/repository release && cd release
    make signoff SIGNOFF_CORES=7

It built the frozen tile and array, the kit update and both ECOs from the
committed files, ran the own checks of both sets, and ran the sign-off
command on the four configurations, tile and tile_eco side by side and then
array and array_eco side by side.

Two of its four sign-off runs were lost to faults outside the design, and
were made again as run 21:

* While stopping another run on the same machine, a process pattern that
  named the folder ``build/signoff/tile_eco/`` also matched the clone's
  tile_eco run and stopped its extraction, so its timing checks ended in
  ERROR. That run was then stopped.
* The array and array_eco runs were killed by the kernel for want of memory
  about 20 minutes in, while the own checks and two other sign-off runs
  shared the machine (2 GB left at the worst point). Neither wrote a
  verdict.

Run 21 ran the lost configurations alone or in pairs, each whole. The
array ran again in the clone of run 20 (five cores). tile_eco and array_eco,
whose first whole runs must write their figures to ``runs/signoff.csv``,
ran with ``--record`` on the working copy at commit 5131723, whose design,
constraints, scripts and configurations equal e5d7348's::

    signoff run signoff/array.toml -j 5 --out build/signoff/array
    signoff run signoff/tile_eco.toml -j 4 --record --out build/signoff/tile_eco
    signoff run signoff/array_eco.toml -j 5 --record --out build/signoff/array_eco

Run 21's array run failed gate simulation. From a random start state the
new RTL assertions (commit f6bd02c) fired before any reset had reached the
tiles. Commit 7a459f9 makes each unit's checks wait for a reset, and run 22
ran the gate simulation of both levels again on it, together with the
array's mutants check on the restored capture_replay (commit d44391d) and
the tile's release bars::

    signoff run signoff/array.toml -j 3 --only gatesim --out build/signoff/lead.array.gatesim
    signoff run signoff/tile.toml -j 3 --only gatesim --out build/signoff/lead.tile.gatesim
    signoff run signoff/array.toml -j 6 --only mutants --out build/signoff/lead.array.mutants
    signoff run signoff/tile.toml -j 2 --release --out build/signoff/tile.release

Results of runs 20 to 22:

The table below gives the verdict of each configuration in the run that
judged it whole, and what it left open.

==========  ======  =======  ==============  ====================================================
Level       Run     Commit   Verdict         Open or failed
==========  ======  =======  ==============  ====================================================
tile        20      e5d7348  SIGNOFF PASS    nothing
tile_eco    21      5131723  SIGNOFF OPEN    frozen (tool row)
array       21      e5d7348  SIGNOFF FAIL    gatesim, record; mutants open (20 of 30)
array_eco   21      5131723  SIGNOFF FAIL    gatesim, mutants, levels; frozen open
==========  ======  =======  ==============  ====================================================

Run 20's figures of the tile equal run 17's (setup +120.1 ps at SS, hold
+7.8 ps at FF, drop 0.89%, 65.08 mW, mutants 26 of 30 and 19 of 20), since
its RTL changed only in assertions and its netlist and layout are the same
bytes. The tile ECO on the updated kit gave setup +114.4 ps, hold +8.4 ps,
drop 0.92% and 65.28 mW. Its only open check is the frozen comparison::

    OPEN  frozen       0 of 1 items passed, 20 s
    SIGNOFF OPEN tile_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The own checks of run 20 passed on both sets: scan shift through every
chain, the four-state runs, flat timing and skew, the targets, banned
cells of the ECO netlists, the ECO layouts against the frozen ones, and
both sets of hand-off views. Flat timing gave:

==================  ==========  =========  ===================  =========================
Set                 Setup (ps)  Hold (ps)  core_clk skew (ps)   Insertion, SS and FF (ps)
==================  ==========  =========  ===================  =========================
Frozen, installed   +75.7       +6.9       79.1                 571 to 650, 368 to 415
ECO, updated kit    +62.5       +7.5       84.4                 584 to 669, 377 to 427
==================  ==========  =========  ===================  =========================

Run 22 gave these results on the later commits:

* Gate simulation passed on both levels at commit 7a459f9 (24 of 24 runs
  of the array, and the tile's runs), where run 21's array had failed
  every run with ``forward_list_written`` firing before the first reset.
* The array's mutants check caught 21 of 30 with capture_replay at
  MAX_ITER 2 (commit d44391d), against 20 in run 21. The nine survivors are
  those of run 17, each answered in *Testbench runs*, section 6::

      OPEN  mutants      1 of 2 items passed, 1057 s
              fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
              note: survivors were not tried for differences that no output uses: the design is too large

* The tile's run with the release bars, whose first attempt a memory guard
  stopped after five minutes, was made again alone at commit 8832217, on
  the 7a459f9 RTL, and gave SIGNOFF PASS with all 29 checks passed::

      signoff run signoff/tile.toml -j 12 --release --out build/signoff/tile.release
      SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before run 23, no whole run of the array or the array ECO had been made
on commit 7a459f9 or later. The array ECO's run 21 judged a mix: its RTL files changed to the
7a459f9 guards during the run, and its bench was the one before d44391d.
It failed gate simulation for the cause that run 22 mended, mutants with
20 of 30 caught before its pending row existed, and levels, because the
tile ECO's run 21 is older than the 7a459f9 RTL::

    FAIL  levels       0 of 1 items passed, 0 s
            fail nbldpc_tile: build/signoff/tile_eco/report.json says OPEN, but changed since: rtl/common/sram_128x64.sv, ...
    SIGNOFF FAIL array_eco (not signed off): 26 passed; failed: mutants, gatesim, levels; open: frozen

Its other checks passed on the updated kit, among them setup +82.1 ps,
hold +9.0 ps, drop 1.23% and 1.52% with the tile ECO's 65.28 mW, DRC on
602 of 3,008 windows and LVS. The array's run 21 gave setup +86.7 ps, hold
+8.4 ps, drop 1.23% and 1.52%, 527.9 mW, DRC and LVS, levels against the
tile's run 20, and coverage of 99.9% of lines and 99.6% of branches.

4 Run 24, a trial of a shorter array bench
==========================================

Run 24 looked for cycles that the array bench could lose without a check,
on copies of the bench at commit 0f6ddc6. Markers in capture_replay timed
its phases (*Testbench runs*, section 3), and each ends in a decode that a
check reads. The one change that kept every check chained each tile's
second replay to the record of its first. It passed every run and caught
again, on run 23's mutated netlist, each of the 37 mutants that run 23
caught, and none of the 13 survivors::

    signoff run signoff/array.toml -j 3 --only design,bench --out build/signoff/benchF.bench
    PASS  bench        16 of 16 items passed
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    capture_replay: 77,589 cycles, against 79,294

The 41 s were taken beside a DRC draw of the array (run 25) on all other
cores. The
change saved 1,705 of 251,181 cycles, about 0.2 s, so it was not kept, and the
bench is unchanged from run 23.

5 Run 26, the tile's release bars on the release commit
========================================================

Run 26 applied the release bars to the tile in the clone of run 23, on
commit 2253c25, while other runs shared the machine::

    signoff run signoff/tile.toml -j 8 --release --out build/signoff/tile.release
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1190 s
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 23's. The lock check is N/A in the clone, which has
no lock beside it, and it passed in run 22's release-bar run in the
working copy.

6 Not run or not met
====================

* Only the tile is signed off. The array and both ECO configurations are
  OPEN on 'tool:' rows alone: the array's mutants (the command's proofs
  were not tried on the array) and the ECO configurations' frozen check
  (it refuses a layout equal to its start). ``make check-eco-unchanged``
  and the RTL assertions of *Testbench runs*, section 6, stand in.
* No run with the release bars was made on the array or the ECO
  configurations, since each has open items.
* The array bench took 36.7 s of its 40 s in run 23, with two array runs
  on the machine.
* DRC checks a draw of one fifth of each die's windows (71 of 352 for the
  tile, 602 of 3,008 for the array). All draws together covered at least
  172 and 1,248 of them (runs 19 and 25).
* The lock check was N/A in the clone, which has no lock beside it.
