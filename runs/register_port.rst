.. ===========================================================================
.. register_port.rst : runs 31 to 33, register port change rebuilt and signed off
.. ===========================================================================

======================================
Runs 31 to 33: register port rebuild
======================================

Two faults of the array's register port were reported against the laid-out
design after the RTL freeze (cases S12 and S13 of the design review). Both
are mended in the array's own RTL, in commit 234d5f6, and the tile's RTL is
unchanged. Run 31 rebuilt the three arrays that use this RTL (the frozen
array, its ECO on the updated kit and the 1.0 GHz grade) by new runs of
their flows and began the sign-off of every level. The machine was shut
down before its last array runs ended, and run 32 rebuilt every level from
a clean clone of commit 56ef2b3, byte for byte as run 31, and signed off
the six levels in that one clone. Run 33 signed off the grade again, in a
clean clone of commit 3646e68, after the grade array's recorded cell area
had been renewed.

1 Faults and change
===================

A COMMAND was forwarded through the single configuration slot, which the
frame dealer emptied only between frames, and a tile is taken as soon as a
frame is offered. A COMMAND written during a frame was acknowledged at once
but waited in the slot until the frame ended, and every later write to
CONTROL, BASE or COMMAND waited for the slot. With run_enable cleared the
frame never ends, and the port hung. The dealer now sends a configuration
beat ahead of frame beats, also between two beats of a frame, with
``frm_ready`` low for that cycle. A COMMAND is acknowledged once its beat
has left the slot and the status poll has had its full wait of 15 cycles
since, which covers the beat's way to the farthest tile and the status
word's way back, so a TILE_STATUS read after the acknowledge shows the
command's effect.

``perform`` in ``csr_core`` used the output of the core reset synchronizer,
which falls asynchronously, and decided the next value of the handshake's
state, acknowledge and read data, which only the register port's reset
clears. A core reset asserted inside the perform cycle changed those inputs
between clock edges. The handshake now sees the core reset through a
two-stage synchronizer. ``make reset-reach`` lists every register, clock
gate and tile output that an asynchronously asserted reset reaches through
logic without clearing it:

==================================================  ===========  ===========
Found                                               Before       After
==================================================  ===========  ===========
Handshake state, acknowledge and read data          3            0
Configuration slot fields (tile, address, data)     5            0
Reference FIFO entry clock gates                    24           0
Tile registers and outputs behind the gated grant   5            0
==================================================  ===========  ===========

The dealer's beat fields and the FIFO's entry gates now take the link's
ready without the reset, which only the ports keep, and a tile's grant is no
longer gated by it, because the grant returns through the tile into the
return bus's data register, which has no reset.

2 Bench
=======

Three runs were added (*Testbench runs*, section 3), and one existing run's
timing was changed:

================  ==========================================  ==========================================
Run               RTL before the change                       RTL of commit 234d5f6
================  ==========================================  ==========================================
command_in_frame  BENCH FAIL: two hangs of 2,000 reg_clk      BENCH PASS, every access within five
                  cycles, TILE_STATUS[7] 51010183 for         reg_clk plus 24 core_clk periods
                  71010180 after a release, a third hang
reset_in_perform  No assertion there to fail. With the        BENCH PASS
                  reset put back into perform in a copy,
                  handshake_inputs_clocked fails twice
abandon_held      BENCH PASS                                  BENCH PASS; a copy whose handshake the
                                                              register port's reset leaves alone
                                                              fails (B returns 0, CONTROL 00000052)
reg_abandon       BENCH PASS                                  BENCH PASS once the COMMAND is cut two
                                                              reg_clk cycles in, not twelve
================  ==========================================  ==========================================

The COMMAND that reg_abandon cut twelve reg_clk cycles in had waited for a
frame stalled by its reference, which the change removes, so the cut came
after its acknowledge ("access A acknowledged before the reset") until it
was moved to two cycles, as for the status read. After that, no access waits
long enough for the next request to reach the core domain before it ends at
the bench's clocks, so reg_abandon no longer fails on a copy whose handshake
follows the core reset instead of the register port's, and neither does
abandon_held. That weakness is listed in *Testbench runs*.

The sign-off command's bench check passed the twelve entries (285,980
cycles), with the note "the runs took 70 s in all; over 40 s makes gatesim
and mutants slow", beside a tile sign-off. In run 32 the array's runs took
44 s (frozen array) and 45 s (grade array), each with another array run
beside it, with the same note.

3 Builds
========

The tile's netlists and DEFs came out byte for byte as in runs 27 to 30
(tile c83fac5e and e34819b0, grade tile 00531244 and a88d1d71), and each
ECO DEF equal to its frozen DEF. The arrays are new:

===========  ==============  ============  ==================================
Array        Netlist         DEF           Built
===========  ==============  ============  ==================================
Frozen       4ea90252        d6749e93      3.5 minutes, 14,687 cells
ECO          as frozen       d6749e93      the ECO changed no cell
1.0 GHz      d3e8254c        96d77f0f      5 minutes, ECO round 1 added
                                           four hold buffers and resized
                                           three, round 2 found it met
===========  ==============  ============  ==================================

The grade array at 1.000 ns after its ECO, and the frozen and ECO arrays on
their kits, by the project's own checks of these builds:

=========================================  ============  ============  ============
Check                                      Frozen        ECO           1.0 GHz
=========================================  ============  ============  ============
Sign-off slack alone, setup at SS          +72.1 ps      .             +5.7 ps
Sign-off slack alone, hold at FF           +8.6 ps       .             +4.1 ps
Flat timing, setup at SS                   +63.2 ps      +50.6 ps      +9.7 ps
Flat timing, hold at FF                    +6.9 ps       +7.5 ps       +7.0 ps
core_clk skew over both levels             77.3 ps       82.5 ps       54.4 ps
Array instances                            25,002        25,002        23,280
SLVT share of the array's cells            1.0%          1.0%          3.0%
=========================================  ============  ============  ============

The grade's array keeps less setup margin than before (+20.5 ps in run 27,
+23.3 ps flat). Its worst setup path in the sign-off's timing is a trace
lane's input port into the first lane register (``trc_row0_in[140]``), with
5.7 ps left of its budget.

4 Sign-off
==========

Run 31 signed off the tiles (tile and tile_eco in a clone of commit
7a9d419 whose tile inputs are those of commit 56ef2b3, tile_1ghz in a clone
of 56ef2b3) with the verdicts of run 32 below. Its first array run, in the
clone of 56ef2b3, failed ``levels`` and ``record`` alone, because the
tiles' runs had been made in the other clone: the array clone had streamed
the tile's GDS again, which differs in its time stamps alone, and had no
tile run under ``build/signoff``, so the tiles counted no power (7.28 mW
against the recorded 527.78 mW). Its second array run and the grade
array's run were cut off when the machine was shut down, and the ECO array
was not reached.

Run 32 was the steps of ``make signoff`` in one clean clone of commit
56ef2b3, on 15 cores and 47 GB, ordered by hand: both build chains side by
side (all eight netlists and DEFs in 16 minutes, the DEFs byte for byte as
run 31's: tile e34819b0, grade tile a88d1d71, array d6749e93, grade array
96d77f0f, each ECO DEF equal to its frozen DEF), the four-state runs, the
three tiles, the own checks of the three sets, the frozen and the grade
array side by side at 7 cores each (8 GB of memory left at the least), and
the ECO array alone at 14 cores.

==========  =====  =====  ========  ================================================
Level       Cores  Start  Minutes   Verdict
==========  =====  =====  ========  ================================================
tile_1ghz   6      11:25  39        SIGNOFF PASS
tile        4      11:25  52        SIGNOFF PASS
tile_eco    4      11:25  52        SIGNOFF OPEN, frozen ('tool:' row)
array       7      12:17  108       SIGNOFF OPEN, mutants ('tool:' row)
array_1ghz  7      12:17  108       SIGNOFF FAIL, record alone; mutants open
                                    ('tool:' row)
array_eco   14     14:05  57        SIGNOFF OPEN, mutants and frozen ('tool:'
                                    rows), and levels from the tile ECO's OPEN
==========  =====  =====  ========  ================================================

The grade array's ``record`` failed on its cell area, 3,687.4 um2 against
the 3,814.4 recorded in run G15 (2% allowed): the new netlist's timing ECO
took seven cells where the old one took 90. Its placement and design
checks were run again with ``--record`` (``--only placement,design``),
which renewed that figure in ``runs/signoff.csv``; no whole run of the
grade array was made in run 32.

Run 33 was the steps of ``make signoff SIGNOFF_SETS=1ghz SIGNOFF_CORES=7``
in a clean clone of commit 3646e68, whose RTL, constraints and scripts are
those of 56ef2b3 and whose record holds the renewed figure, on the same
machine with nothing else running. It built the grade's tile and array in
3 minutes, byte for byte as run 32 (tile DEF a88d1d71, array DEF
96d77f0f), ran the four-state runs, the grade tile's sign-off alone at 14
cores, the grade's own checks and the grade array's sign-off alone at 14
cores, 47 minutes from start to end:

==========  =====  =====  ========  ================================================
Level       Cores  Start  Minutes   Verdict
==========  =====  =====  ========  ================================================
tile_1ghz   14     15:58  9         SIGNOFF PASS
array_1ghz  14     16:08  33        SIGNOFF OPEN, mutants ('tool:' row); record
                                    PASS, 19 of 19 items
==========  =====  =====  ========  ================================================

Its figures equal run 32's in the table below, but for the bench: 29.5 s
for the grade array's runs with no other run beside them, against 44.8 s
in run 32. The grade's own checks passed with the figures of section 3.
Excerpt of the grade array's sign-off log in run 33 (lines cut at 100
characters)::

    PASS  slack        42 of 42 items passed, 464 s
    PASS  ir           2 of 2 items passed, 1065 s
    OPEN  mutants      1 of 2 items passed, 1500 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent); see buil
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN array_1ghz (not signed off): 28 passed; open: mutants; not applicable: lock, fr

5 Results
=========

The sign-off command's figures of run 32 (setup at SS, hold at FF, static
IR drop of the worse rail, the bench's walltime):

==========  =========  ========  =======  ========  =====================
Level       Setup      Hold      IR       Bench     Mutants (full, control)
==========  =========  ========  =======  ========  =====================
tile        +120.1 ps  +7.8 ps   0.89%    19.3 s    26 of 30, 19 of 20
tile_eco    +114.4 ps  +8.4 ps   0.92%    21.0 s    26 of 30, 19 of 20
tile_1ghz   +45.3 ps   +10.2 ps  0.66%    19.1 s    26 of 30, 19 of 20
array       +72.1 ps   +8.6 ps   1.52%    43.6 s    21 of 30, 16 of 20
array_eco   +66.2 ps   +9.4 ps   1.52%    48.2 s    21 of 30, 16 of 20
array_1ghz  +5.7 ps    +4.1 ps   1.67%    44.8 s    21 of 30, 16 of 20
==========  =========  ========  =======  ========  =====================

DRC found no marker outside the stock rules on the deck's draw (71 of 352
windows on the tiles, 602 of 3,008 on the arrays). The own checks gave the
figures of section 3 again, and the scan shift passed every chain of the
three sets.
