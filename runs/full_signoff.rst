.. ===========================================================================
.. full_signoff.rst : run 17, make signoff from a clean checkout
.. ===========================================================================

============================================
Run 17: make signoff from a clean checkout
============================================

1 The run
=========

Commit cee3430 was cloned into an empty folder, and ``make signoff`` was
run there with ten sign-off cores (``SIGNOFF_CORES=10``). It synthesized
both levels, took the tile and then the array through every layout stage
to GDS, ran the whole sign-off of each level, and then scan shift, the
four-state runs, flat timing, the targets and the hand-off views. The clone
has no copy of the locked limits beside it, so the lock check gave N/A;
the limits it holds are the locked ones, which the CI run compares.

The layout stages took 2.1 minutes for the tile and 2.2 minutes for the
array, and wrote final DEFs and netlists identical, byte for byte, to the
build of runs 15 and 16.

2 Tile
======

The tile's whole run gave SIGNOFF PASS in 21 minutes::

    PASS  drc          3 of 3 items passed, 1157 s
    PASS  mutants      2 of 2 items passed, 1235 s
    SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table gives its main figures.

==========  ===============================================================
Check       Result
==========  ===============================================================
slack       setup +120.1 ps (func, SS), hold +7.8 ps (FF)
ir          0.89% on VDD and 0.76% on VSS against 1.0%
power       65.08 mW on the workload run
coverage    100% of 1,085 lines and 469 branches
mutants     26 of 30 caught, and 19 of 20 in control logic
gatesim     every run passes on both netlists from three random starts and
            from all ones
record      every figure within 2% of runs/signoff.csv
==========  ===============================================================

3 Array
=======

The array's whole run, after the tile's, gave SIGNOFF OPEN in 59 minutes:
every check passed except mutants, which stands in the pending list::

    OPEN  mutants      1 of 2 items passed, 1551 s
    PASS  drc          3 of 3 items passed, 3431 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN array (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The table gives its main figures.

==========  ===============================================================
Check       Result
==========  ===============================================================
slack       setup +89.0 ps (func, SS), hold +7.7 ps (FF)
ir          1.23% on VDD at u_tile0 and 1.52% on VSS at u_tile4, against
            2.0%, with each tile's 65.08 mW from its own run
power       527.8 mW on the workload run
drc, lvs    clean, with the eight tiles' GDS in place; the deck ran on 602
            of the die's 3,008 windows
levels      the tile's whole run of the same GDS and RTL says PASS
coverage    99.9% of 1,624 lines (two lines of the verdict queue's third
            entry uncovered)
mutants     21 of 30 caught against 26, and 16 of 20 in control logic
gatesim     every run passes on both netlists from three random starts and
            from all ones
==========  ===============================================================

The nine surviving mutants were each traced, and none can show at a port
(*Testbench runs*, section 6). They remain a listed miss.

4 Own scripts
=============

Scan shift passed every chain of both levels, the four-state runs found no
unknown control output, flat timing passed both modes at SS and FF with
the figures of run 16, the targets passed, and the hand-off views were
built. ``make signoff`` ended with exit status 1, listing the array's open
verdict as its only failed step::

    signoff: failed steps:
      array sign-off: SIGNOFF OPEN array (not signed off): 28 passed; open: mutants; ...

The whole ``make signoff`` took 86 minutes.
