.. ===========================================================================
.. release_notes.rst : releases 1.0 to 1.2 of the decoder array
.. ===========================================================================

========================================================
Thornaby-NBLDPC decoder array, releases 1.0, 1.1 and 1.2
========================================================

1 Release
=========

Release 1.0 is the decoder array of eight hardened tiles under its top, in
ASAP7 at 850 MHz at SS, as frozen and as re-closed by ECO on the kit update.
The release commit is 2253c25, on which ``make signoff`` was run from a
clean checkout (run 23, ``runs/release.rst``). Its RTL, constraints and
layout scripts are those of the frozen point, commit 7a459f9, which build
the frozen databases and do not change after it. Run 23 built both
netlists and the DEFs of all four databases byte for byte as the earlier
runs 20 to 22 did. Release 1.2 (section 7) changes the array's RTL after
that point and supersedes the arrays of releases 1.0 and 1.1.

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

The table gives the verdict of each sign-off configuration in run 23, which
run 28 gave again on the release commit of 1.1 (section 6.1).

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

6 Release 1.1, the 1.0 GHz grade
================================

6.1 Release
-----------

Release 1.1 adds a faster speed grade of the tile and the array: the same
RTL, outline, pins and macro places as release 1.0, with core_clk at
1.000 ns (1.0 GHz) at SS with 5% OCV, built on the updated kit copy. Every
other target of the specification is unchanged. The grade changes no RTL,
and release 1.0's RTL, constraints and layout scripts, and its databases,
stay as they were. The grade has its own constraints
(``constraints/grade_1ghz/``), its own scripts where a stage differs
(``flow/tile_1ghz/``, ``flow/array_1ghz/``) and its own build folders
(``build/tile_1ghz``, ``build/array_1ghz``). *Runs G1 to G18* record how it
was closed.

The release commit of 1.1 is 170f8a4. Its release run is two runs of
``make signoff`` from clean checkouts of it (``runs/release_1ghz.rst``):

* Run 27, ``SIGNOFF_SETS=1ghz``, built the grade byte for byte as the
  working build of runs G13 to G15 and gave the verdicts of section 6.3. It
  repeated the figures of the whole runs G14 and G15: the array met setup by
  +20.5 ps at SS and hold by +6.8 ps at FF, drew 582.8 mW and dropped 1.36%
  on VDD and 1.67% on VSS, against 2%.
* Run 28, ``SIGNOFF_SETS="frozen eco"``, rebuilt release 1.0's four
  databases byte for byte as run 23 (tile netlist c83fac5e, array netlist
  122ee7b3, DEFs e34819b0 and 28291153, each ECO DEF equal to its frozen
  DEF), passed every own check of both sets, and gave the verdicts and
  figures of run 23 (section 3). The kernel stopped its array_eco sign-off,
  which ran beside the array's on the 47 GB machine, for want of memory;
  that step was run again alone on the same clone and databases and gave
  run 23's verdict and figures. ``make signoff`` has since run the two
  arrays one after the other on a machine under 64 GB (commit 87f3a31,
  after the release commit).

Runs 29 and 30 ran ``make signoff`` with all three sets from clean checkouts
of two later commits, which change only its scheduling and the records, on a
new 15-core, 47 GB machine (*Runs 27 to 30: release runs of 1.1*, sections 6
to 8). Both built all eight netlists and DEFs byte for byte as runs 27 and
28. Run 29 was stopped after the kernel stopped its ECO tile's sign-off for
want of memory, with three tile runs and a CI run side by side; commit
1970675 runs the grade's tile after the other two on such a machine. Run 30,
of commit 1970675, gave tile, tile_eco and tile_1ghz the verdicts and
figures of runs 27 and 28, passed every own check of the three sets, and
signed off the frozen array, one after the other with the ECO array and
without a memory stop, with run 28's verdict and figures. The array_eco
sign-off was stopped by hand in its DRC, after all 602 windows had been
drawn and every other group had given run 28's results, before its verdict
line, and the grade's array was not started, so run 30 gave no whole release
run.

6.2 Changes from release 1.0
----------------------------

========================================  ======================================================
Change                                    Reason, from the report that found it
========================================  ======================================================
Synthesis at 1.000 ns on the updated kit  The grade's clock; the tile then met it at placement
Trace lane budgets 540 ps in the tile     The shorter hop at 1,000 ps (*Tile port budgets*, 7)
Strobe and reset budgets 500 ps           The array's reset reached the far column 477 ps
                                          after the mean arrival
Shared outputs buffered on the port side  The router's view gave three outputs 330 ps too much
Port buffers kept, slew mended with       Setup repair took a port buffer out, and hold repair
``scan_en`` free                          left 535 ps of slew on the ``scan_en`` tree
Three more M5 pairs in the tile           1.22% of static drop at 1.0 GHz, 0.66% after
Timing ECO rounds on the routed array     Estimates and extraction differed by tens of ps
Output margins in the array ECO           Flat timing's mean lay 30 to 40 ps from the array's
========================================  ======================================================

6.3 Sign-off
------------

==========  ==============  =============================================
Level       Verdict         Open
==========  ==============  =============================================
tile_1ghz   SIGNOFF PASS    nothing (runs G14 and 27)
array_1ghz  SIGNOFF OPEN    mutants ('tool:' row, run 27; run G15 ended
                            FAIL on it before its row existed)
==========  ==============  =============================================

Every own check of the grade passed on the build of run G13: scan shift
through every chain, flat timing at SS, TT and FF (+23.3 ps setup and +5.5
ps hold, 63.7 ps of skew), the targets (SLVT 3.2% of the tile's cells and
1.5% of the array's), no banned cell, and both levels' hand-off views.

6.4 Open items
--------------

One item of the grade stands in ``signoff/pending``:

==================  ==============================================================================
Item                Figure and cause
==================  ==============================================================================
array_1ghz:mutants  21 of 30 caught against 26, with control logic at 16 of 20 (run G15), as for
                    release 1.0's array, whose RTL and bench the grade keeps. The report printed
                    the same line, "survivors were not tried for differences that no output uses:
                    the design is too large". The row was added after run G15 had read the list,
                    so that run ended SIGNOFF FAIL on this item alone; run G16, the mutants
                    alone with the row, gave it as open. The RTL assertions and invariants of
                    array:mutants stand in (*Testbench runs*, section 6).
==================  ==============================================================================

Other limits of the grade:

* The release commit's ``make signoff`` signs off the frozen and the ECO
  array side by side, which needs more than the 47 GB of the machine it ran
  on: in run 28 one of the two was stopped for want of memory and was run
  again alone. The scheduling was changed after the release commit
  (commits 87f3a31 and 1970675), and no run of ``make signoff`` has yet
  given all six verdicts from one clean checkout: run 30, with the new
  scheduling, signed off the three tiles and the frozen array, and was
  stopped by hand in the ECO array's DRC, before its verdict.
* On the machine of runs 29 and 30 the array bench's runs took 45.6 s
  (array) and 52 s (array_eco), each alone, against 31.7 to 37.2 s on the
  machine of runs 27 and 28; the command advises at most 40 s, and its bench
  check passed with the note "over 40 s makes gatesim and mutants slow".
  The bench is locked and unchanged.
* The port paths of the array keep 5 to 25 ps in flat timing, and the ECO
  reaches them with output margins that estimate the flat run's mean.
* DRC checks the deck's draw of one fifth of each die's windows, as in
  release 1.0. Further draws covered at least 132 of the tile's 352 windows
  (run G17) and 1,260 of the array's 3,008 (run G18), all clean outside the
  rules that stock blocks break too.

7 Release 1.2, the register port change
=======================================

7.1 Release
-----------

Release 1.2 mends two faults of the array's register port that were found
in the laid-out design (cases S12 and S13 of the design review). A COMMAND
written during a frame no longer waits for the frame, and no register access
waits for the frame, reference or host links. A COMMAND is acknowledged
once the tile has taken it. The register handshake sees the core reset only
through a synchronizer, and no register that a reset leaves alone is reached
by that reset through logic (``make reset-reach``). The interface document
gives the new rules: a COMMAND can reach a tile between two beats of a
frame, ``frm_ready`` is low in the cycle in which a register write is
forwarded, and ``csr_ack`` rises at most five ``reg_clk`` plus 24
``core_clk`` periods after ``csr_req`` outside a reset.

The change is in the array's RTL alone (commit 234d5f6). The frozen array,
its ECO on the updated kit and the 1.0 GHz grade's array were rebuilt by new
runs of their flows from it, with the layout scripts, constraints and ECO
scripts of releases 1.0 and 1.1 unchanged. Every ECO script still runs in
the new builds: on the updated kit the frozen array again met every limit,
so its ECO changed no cell, and the grade array's timing ECO took one round
of seven cells (four hold buffers added, three cells resized) where it had
taken 90. The tiles' RTL, netlists and layouts are unchanged, byte for
byte. *Runs 31 to 33: register port rebuild* records the runs.

7.2 Sign-off
------------

The table gives the verdict of each level on the databases of commit
234d5f6's RTL: the grade's in run 33, after the grade array's recorded cell
area was renewed, and the others in run 32. Run 33 rebuilt the grade's
layouts byte for byte as run 32.

==========  ==============  =============================================
Level       Verdict         Open
==========  ==============  =============================================
tile        SIGNOFF PASS    nothing
tile_eco    SIGNOFF OPEN    frozen (tool row)
array       SIGNOFF OPEN    mutants (tool row)
array_eco   SIGNOFF OPEN    mutants and frozen (tool rows), and levels from
                            tile_eco's OPEN
tile_1ghz   SIGNOFF PASS    nothing
array_1ghz  SIGNOFF OPEN    mutants (tool row)
==========  ==============  =============================================

Every own check of the three sets passed on these databases: scan shift
through every chain, the four-state runs, flat timing and skew (setup
+63.2, +50.6 and +9.7 ps, hold +6.9, +7.5 and +7.0 ps, skew 77.3, 82.5
and 54.4 ps for the frozen, ECO and 1.0 GHz sets), the targets, banned
cells, the ECO layouts against the frozen ones, the reset reach, and the
hand-off views of each set.

7.3 Open items
--------------

The rows of sections 4 and 6.4 stand, with the figures of run 32: 21 of 30
mutants on the three arrays, with the same line from the command, and the
frozen check of both ECO levels. Other limits of this release:

* The grade array's recorded cell area was renewed after the change: in
  run 32 its record check failed alone, on a cell area 3.3% under the
  figure recorded before it (3,687.4 against 3,814.4 um2). Run 33 passed
  the record check on the renewed figure.
* The array bench takes longer than the 40 s that the command advises
  when another run shares the machine: 44 to 48 s in the array sign-offs
  of run 32, and 59 to 70 s beside a tile run in run 31. The grade array's
  sign-off alone on 14 cores took 29.5 s (run 33). The runs of cases S12 and S13 add 34,562 cycles to its
  251,181.
* The grade's array keeps +5.7 ps of setup at SS on a trace lane's input
  port in the sign-off's own timing, and +9.7 ps in flat timing, against
  +20.5 and +23.3 ps before the change.
* The arrays of commit 234d5f6 have had only the deck's own draw of DRC
  windows, one fifth of the die.
