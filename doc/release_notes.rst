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
The release commit is 7a459f9, the frozen point: its RTL, constraints and
layout scripts build the frozen databases, and they do not change after it.
``make signoff`` from a clean checkout was run once, at commit e5d7348
(run 20, ``runs/release.rst``). The release commit differs from e5d7348 in
simulation-only RTL assertion guards, the ECO stage's logging, the unit
benches and one run of the array bench (capture_replay), and both netlists
and the DEFs of all four databases are byte for byte the same. The configurations that
run 20 lost or that these changes touch were run again (runs 21 and 22).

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

The table gives the verdict of each sign-off configuration.

==========  ===========  ==============  =============================================
Level       Run          Verdict         Open or failed
==========  ===========  ==============  =============================================
tile        20           SIGNOFF PASS    nothing
tile_eco    21           SIGNOFF OPEN    frozen (tool row)
array       21, 22       SIGNOFF FAIL    gatesim and record in run 21, both passed in
                                         run 22; mutants open (tool row)
array_eco   21, 22       SIGNOFF FAIL    gatesim, mutants and levels in run 21; gatesim
                                         and mutants as for the array in run 22; levels
                                         needs a tile ECO run on the 7a459f9 RTL; frozen
                                         open (tool row)
==========  ===========  ==============  =============================================

Only the tile is signed off. The array and the array ECO were not judged
whole on the release commit: their gate simulation and record figures were
mended after run 21 and checked alone in run 22.

4 Open items
============

Each open item below stands in ``signoff/pending`` with its figure.

=================  ==============================================================================
Item               Figure and cause
=================  ==============================================================================
array:mutants      21 of 30 caught against 26 (run 22). The command's proofs for survivors that
                   change no output were not tried on the array ("the design is too large").
                   Every survivor fails an RTL assertion or rests on an invariant that an RTL
                   assertion checks in every bench run (*Testbench runs*, section 6).
array_eco:mutants  The same design and bench as the array, 20 of 30 in run 21 before
                   capture_replay was restored.
tile_eco:frozen    The ECO changed no cell, so its DEF equals the frozen DEF, and the check
                   refuses a start equal to the final layout. make check-eco-unchanged stands in.
array_eco:frozen   As for tile_eco.
=================  ==============================================================================

Other limits of this release:

* DRC checks a draw of one fifth of each die's 10 um windows; further draws
  of the tile covered 132 of its 352 windows, and no further draw of the
  array finished.
* The tile holds 53,687 instances against the specification's estimate of
  28,000, at the least unit count the plan accepts.
* The array bench takes about 30 to 35 s of its 40 s budget on a loaded
  machine.
* The ECO changed no cell, so its repair steps have been exercised only on
  planted faults (*Runs E1 and E2*).

5 Release bars
==============

``signoff run --release`` applies the release bars and allows nothing open.
Of the four configurations only the tile has nothing pending. Its run with
the release bars, on commit 8832217 with the release commit's RTL, gave
SIGNOFF PASS (run 22).
The others were not run with the release bars, since each has open items.
