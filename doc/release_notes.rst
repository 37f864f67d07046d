.. ===========================================================================
.. release_notes.rst : release 1.0 of the decoder array
.. ===========================================================================

==========================================
Thornaby-NBLDPC decoder array, release 1.0
==========================================

1 Release
=========

Release 1.0 is the decoder array of eight hardened tiles under its top, in
ASAP7 at 850 MHz at SS, as frozen and as re-closed by ECO on the kit update.
The release commit is 2253c25, on which ``make signoff`` was run from a
clean checkout (run 23, ``runs/release.rst``). Its RTL, constraints and
layout scripts are those of the frozen point, commit 7a459f9, which build
the frozen databases and do not change after it. Run 23 built both
netlists and the DEFs of all four databases byte for byte as the earlier
runs 20 to 22 did.

2 Contents
==========

Two sets of databases and hand-off views are released, each for the tile and
for the array. ``make signoff`` builds both, and ``make handoff`` with
``SET=frozen`` or ``SET=eco`` builds the views of one set into
``build/handoff/SET/LEVEL/``.

================  ========================================  ================================================
Set               Kit                                       Databases
================  ========================================  ================================================
Frozen            The installed ASAP7 platform              build/tile/final.odb, build/array/final.odb
ECO               The updated copy made by ``make           build/tile_eco/final.odb,
                  kit-update`` (``eco/README.rst``)         build/array_eco/final.odb
================  ========================================  ================================================

On the updated kit the frozen design met every limit before any change, so
the ECO stages changed no cell, and the ECO databases hold the frozen
layouts. Their timing views, SPEF and GDS are made from the updated kit.

3 Sign-off
==========

The table gives the verdict of each sign-off configuration in run 23.

==========  ==============  =============================================
Level       Verdict         Open
==========  ==============  =============================================
tile        SIGNOFF PASS    nothing
tile_eco    SIGNOFF OPEN    frozen (tool row)
array       SIGNOFF OPEN    mutants (tool row)
array_eco   SIGNOFF OPEN    mutants and frozen (tool rows), and levels,
                            which takes the tile ECO's OPEN as open
==========  ==============  =============================================

The tile is signed off. The array and both ECO configurations are open only
on rows whose cause is the sign-off command's, each with an own check that
stands in. Every own check passed on both sets.

4 Open items
============

Each open item below stands in ``signoff/pending`` with its figure.

=================  ==============================================================================
Item               Figure and cause
=================  ==============================================================================
array:mutants      21 of 30 caught against 26 (runs 22 and 23). The command's proofs for survivors
                   that change no output were not tried on the array ("the design is too large").
                   Every survivor fails an RTL assertion or rests on an invariant that an RTL
                   assertion checks in every bench run (*Testbench runs*, section 6).
array_eco:mutants  The same design and bench as the array, 21 of 30 in run 23.
tile_eco:frozen    The ECO changed no cell, so its DEF equals the frozen DEF, and the check
                   refuses a start equal to the final layout. make check-eco-unchanged stands in.
array_eco:frozen   As for tile_eco.
=================  ==============================================================================

Other limits of this release:

* DRC checks a draw of one fifth of each die's 10 um windows. Further
  draws covered at least 172 of the tile's 352 windows and 1,248 of the
  array's 3,008 (runs 19 and 25).
* The tile holds 53,687 instances against the specification's estimate of
  28,000, at the least unit count the plan accepts.
* The array bench took 36.7 s of its 40 s budget in run 23, beside another
  array run (29.0 s in run 21).
* The ECO changed no cell, so its repair steps have been exercised only on
  planted faults (*Runs E1 and E2*).

5 Release bars
==============

``signoff run --release`` applies the release bars and allows nothing open.
Of the four configurations only the tile has nothing pending. Its run with
the release bars on the release commit, in the clone of run 23, gave
SIGNOFF PASS (run 26), as the earlier one on commit 8832217 had (run 22).
The others were not run with the release bars, since each has open items.
