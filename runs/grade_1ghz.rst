.. ===========================================================================
.. grade_1ghz.rst : runs G1 to G18, the 1.0 GHz grade
.. ===========================================================================

=====================================
Runs G1 to G18: the 1.0 GHz grade
=====================================

1 Runs
======

The grade builds the same RTL, outline, pins and macro places as release
1.0 with core_clk at 1.000 ns, on the updated kit copy (``make
kit-update``), with its own constraints in ``constraints/grade_1ghz/``. Every
run used eight router threads. The builds are::

    make grade-tile grade-array
    make grade-array-paths STAGE=final
    make SET=1ghz flat-timing scan-shift targets handoff

===  ===============================================  =========  ======================================
Run  What                                             Commit     Decided
===  ===============================================  =========  ======================================
G1   Placement trial, release 1.0's scripts           3681560    the path classes of section 2
G2   Tile whole sign-off of the trial                 3681560    the workload's period, section 3
G3   Tile power and IR drop of the trial              52d6d06    the grid change, section 3
G4   Array trunk from the pin to the spine's middle   3681560    not kept, section 4
G5   Tile port buffers and grid                       525854c    the tile views, section 3
G6   Tile power and IR drop after the grid change     525854c    the grid change kept, section 3
G7   Array timing ECO, first trial                    01afe02    ECO rounds, section 4
G8   Reset-gated strobes at 500 ps into the tile      52d6d06    the tile budget, section 4
G9   Array ECO with the output hold margin            01afe02    flat hold passes, section 4
G10  Tile whole sign-off of the G8 build              39e41c1    port buffer and slew, section 5
G11  Array checks of the G9 build, no DRC             1aaa762    all passed, section 5
G12  Tile and array rebuilt with those fixes          8372133    flat timing, section 5
G13  Array ECO with the output setup margin           8372133    flat setup passes, section 5
G14  Tile whole sign-off, ``--record``                8372133    section 6
G15  Array whole sign-off, ``--record``               8372133    section 6
G16  Array mutants alone, with the pending row        170f8a4    section 6
G17  Tile DRC draws with seeds 1 and 2                8b101bd    section 6
G18  Array DRC draws with seeds 1 and 2               9160ae6    section 6
===  ===============================================  =========  ======================================

Run G3 timed the build of run G1 with the configuration of commit 52d6d06.
Runs G4 and G7 were made in a folder of their own on a copy of the placed
(G4) or routed (G7) array, and runs G7 and G8 ran the ECO stage before its
output hold margin was added.

2 Placement trial and path classes
==================================

Run G1 synthesized both levels at 1.000 ns on the updated kit and took
them through release 1.0's layout scripts unchanged. The table gives the
worst setup slack of each stage, by ideal clocks before the tree.

=======================  ===========  =============  ===========  ===========
Level                    Synthesis    Placement      Tree         Final
=======================  ===========  =============  ===========  ===========
Tile, cells              45,182       51,467         53,465       54,638
Tile, setup (ps)         -173         +42.4          +26.2        +45.6
Array, cells             14,742       19,561         22,022       .
Array, setup (ps)        .            -129.6         -135.2       -61.4
=======================  ===========  =============  ===========  ===========

The tile met the grade at placement. Its worst class was the one that
bound release 1.0, the VNU's ten-stage chain of full adders
(``u_vnu.q_from_c2v0`` through ``u_combine.s1_p_sum`` and ``s2_p_rank``),
which synthesis at 1.000 ns mapped partly to LVT: of the routed tile's
cells 83.4% stayed RVT, 14.5% were LVT and 2.1% SLVT (88%, 9.7% and 1.7% in
release 1.0).

The array's classes after the tree, by ``scripts/path_classes.py``:

=======  =========  ===============================================
Count    Worst      Class
=======  =========  ===============================================
4        -135.2     ``u_core_reset`` to the tiles' ``res_grant``
18       -115.1     ``ref_valid`` to ``u_ref_packer``
6        -70.7      ``frm_valid`` to ``u_frame_dealer``
4        -51.4      ``u_core_reset`` to the tiles' ``vrd_valid``
2        -48.7      ``u_core_reset`` to the tiles' ``rst_n``
148      -33.4      ``u_core_reset`` to the spine registers
1        -91.5      the tiles' ``cfg_status`` to ``u_spine``
=======  =========  ===============================================

After routing and extraction the array stood at -61.4 ps, set by the
tiles' ``cfg_status`` outputs (section 3), then the host outputs (-17.3
ps, 126 ends), ``frm_ready`` (-7.5 ps) and ``ref_ready`` (-1.7 ps).

3 Tile
======

3.1 Cell choice
---------------

Synthesis at the grade's clock was the whole fix for the tile's own paths.
The routed tile of run G5 met setup by +65.8 ps and hold by +4.6 ps in the
flow's own timing, with 2.8% of its cells in SLVT against the cap of 35%.

3.2 Output views
----------------

The array's worst path in run G1 started at ``u_tile6/cfg_status[27]``,
whose timing view gave a clock-to-output arc of 728 ps at SS where the
tile's own timing of the same path gave 470 ps. The three outputs with such
an arc (``cfg_status[1]``, ``[23]`` and ``[27]``) are driven by the last
register of a scan chain, and the tree stage's port buffer had gone between
that register and both its loads, so each output passed through the
``scan_out`` buffer and shared the port's net. The router's view writer
then gave the output a second arc about 330 ps too long. The grade's tree
stage (``flow/tile_1ghz/cts.tcl``) puts the buffer of such an output between
the port and the rest of the net. The views then give ``cfg_status[27]``
386 and 404 ps at SS, and the array path went positive.

3.3 Power grid
--------------

Run G2 failed power because the workload ran at release 1.0's period; the
grade's configurations now pass the bench the 1.000 ns period. Run G3 then
gave 72.0 mW and a static drop of 1.22% on VDD and 1.14% on VSS, against
1.0%::

    fail drop/VDD: 1.2154 % (at most 1), 8.51 mV at clkbuf_leaf_172_core_clk (89.64, 150.93)
    fail drop/VSS: 1.1441 % (at most 1), 8.01 mV at clkbuf_leaf_172_core_clk (89.64, 151.2)

The map (``scripts/drop_map.py`` on the sign-off's voltage files, 3 um
windows, blue to red over 0 to 1.2%) shows two causes. The worst window is
the top of the middle channel by its eastern macro: the regular M5 pair at
x = 90.37 um falls into the macro's row-free halo, meets no rail and ends at
the top M6 strap, so the channel's eastern rows drew their current over
5 um of M1 and M2 rail from the pair at 84.97 um. The eastern channel has
the same gap. The second (0.77%) is the row under the western macro, where
the trace lane's port buffers gather next to the lane pins, 2 to 3 um from
the first strap.

.. image:: images/tile_1ghz_drop_ir28.png
   :alt: Drop map of run G3, hot at the top of the middle channel and under the western macro

.. image:: images/tile_1ghz_drop_ir29.png
   :alt: Drop map of run G6, with no window over 0.66%

The grade's grid (``flow/tile_1ghz/pdn.tcl``) adds one M5 pair just west of
the halo in each channel whose last pair falls into it (at 89.63 and
143.09 um) and one along the core's west edge (1.24 um). The M6 straps,
which are the tile's supply pins, are unchanged. Run G6:

=======================  ============  ============
Figure                   Run G3        Run G6
=======================  ============  ============
Power                    72.0 mW       71.8 mW
Static drop, VDD         1.22%         0.66%
Static drop, VSS         1.14%         below VDD's
Worst window             channel top   forward memories' registers
=======================  ============  ============

4 Array
=======

4.1 Clock trunk
---------------

Run G4 tried the designed trunk: six BUFx24 buffers every 96 um from the
``core_clk`` pin to the middle of the spine, each net on a double-width
rule, and the tree built from there. It raised the insertion by about 43 ps
at SS and 41 ps at FF, because the head strip is then reached from the
middle (about 400 ps back west), and port paths pay the 5% derates on the
whole insertion with no reconvergence credit. The figures, on the placed
array of run G1 before the tile views were mended:

=============================  ==================  ==================
Figure                         Stock tree          Trunk
=============================  ==================  ==================
SS registers, min to max       577 to 646 ps       621 to 686 ps
FF registers, min to max       357 to 404 ps       401 to 440 ps
SS skew, FF skew               68.1, 46.7 ps       64.6, 39.5 ps
Final setup, TNS               -61.4, -645 ps      -45.9, -372 ps
Flat setup, SS                 -29.9 ps            -63.9 ps
Flat skew, SS                  80.3 ps             101.7 ps
=============================  ==================  ==================

Ten variants of buffer, spacing and root moved the final slack between
-170.9 and -17.5 ps with no trend, and flat timing got worse on setup and
over the 100 ps skew target. The head strip's port registers were already
within -18 to +8 ps of the mean arrival at SS and -6 to +7 ps at FF with the
stock tree. The trunk was not kept.

4.2 Reset-gated strobes
-----------------------

With the tile views mended (run G5), the array's worst class became the
synchronized core reset to the tiles' ``res_grant`` (-14.0 ps after
routing), which the spine stage gates with that reset. The reset comes from
one register in the head strip and reached the farthest column 477 ps
after the mean arrival, while the tile's view asked for its setup from a
250 ps budget. Inside the tile, ``res_grant`` reached its register through
435 ps of logic with 200 ps to spare. Run G8 gave the four reset-gated
inputs a budget of 500 ps (*Tile port budgets*, section 7), so that the tile
closes its side in 465 ps, and the array class went to +10.5 ps.

4.3 Timing ECO
--------------

The flow repairs against placement and global-route estimates, which
differed from the extracted array by tens of picoseconds on the port paths
(-12.5 ps at routing against +10.5 ps extracted in run G8). The grade's ECO
stage (``flow/array_1ghz/eco.tcl``) repairs on the extracted wires, routes
the changed cells and extracts again, one session a round. Run G7 tried it
on run G5's routed array:

=======  ==============  ==========================================
Round    Setup (ps)      Change
=======  ==============  ==========================================
start    -37.7           ``ref_valid`` through a NOR3xp33 at 249 ps slew
1        -1.7            11 cells resized, 16 nets routed again
2        -3.2            4 nets routed again
3        +0.3            4 nets routed again
=======  ==============  ==========================================

A repair margin of 10 ps in one round made the repairer take back all it
had done (-70.4 ps in full timing), so rounds are repeated instead.

Flat timing of run G8 then failed hold on ``host_data`` by 12.0 ps, where
the array's own timing held it by +19.1 ps: the flat run takes the mean
arrival over the tiles' registers too, which lies later at FF. Run G9 holds
the host and trace outputs 35 ps beyond their budget inside the ECO session
only (153 HB2 to HB4 buffers in one round). A first try that also held
``frm_ready`` and ``ref_ready`` downsized two of their buffers and failed
flat setup on ``frm_ready`` by 9.8 ps, so those two, which held by 36.8 and
49.9 ps already, are left out.

=========================  ===========  ===========  ===========
Figure                     Run G8       Run G9       Limit
=========================  ===========  ===========  ===========
Array setup, SS            +10.5 ps     +10.5 ps     0
Array hold, FF             +8.5 ps      +8.3 ps      0
Flat setup, SS             +3.4 ps      +8.2 ps      0
Flat hold, FF              -12.0 ps     +3.9 ps      0
Flat skew, SS              61.8 ps      61.8 ps      100 ps
=========================  ===========  ===========  ===========

5 Fixes found by sign-off
=========================

Run G10, the tile's whole sign-off on the build of run G8, failed two
electrical items::

    fail slew/func/SS: 9 pins over; worst rebuffer5434/A 0.5354 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: vrd_valid

Both came from the tree stage's repairs. With the 500 ps budget on
``vrd_valid``, setup repair took out the port buffer that the stage had put
there. Hold repair, run with ``scan_en`` free so that the shift paths get
their buffers, sized an inverter of the ``scan_en`` tree from INVx2 down to
INVxp33, which then drove eight loads at 535 ps of slew. In mode func
``scan_en`` is constant, so no later repair saw the slew. The grade's tree
and route stages now take out no buffer in setup repair, and mend slew and
load with ``scan_en`` free. In the route stage that repair runs ahead of
hold repair, because after it, it undid 14 ps of hold at ``frm_data[124]``
(-4.1 ps). Run G10 was stopped after its electrical item.

Run G11 ran every check of the array but power, IR drop, DRC, levels and
mutants on the build of run G9, and all passed, ``clocks`` among them (16
of 16, port registers within the limit of 5% of the period). It was stopped
before its mutants, since the tile was to be built again.

Run G12 built both levels with those fixes. Flat timing then found 8 nets
without parasitics, one in each tile: ``res_last`` had become a shared
output, and its net kept the port's name in the database and the
parasitics but not in the netlist. A shared output now keeps its net under
the port's name, and the driver and the inner loads move to a new net.

Run G13 rebuilt with that. The array met setup by +17.8 ps, but flat timing
put ``ref_ready`` at -20.6 ps, where the array's own timing gave +19.1 ps: at
SS the flat run's mean arrival lay about 40 ps from the array's own on the
output paths. The ECO now also repairs the outputs to budgets 40 ps longer
in its own session. It took four rounds (84 cells added and 3 resized in
the first, 2 added in the second). The table gives run G13 without and with
that margin:

=========================  ===========  ===========  ===========
Figure                     No margin    Margin       Limit
=========================  ===========  ===========  ===========
Tile setup, SS             +33.6 ps     +33.6 ps     0
Tile hold, FF              +5.6 ps      +5.6 ps      0
Array setup, SS            +17.8 ps     +17.8 ps     0
Array hold, FF             +5.5 ps      +5.5 ps      0
Flat setup, SS             -20.6 ps     +23.3 ps     0
Flat hold, FF              +5.5 ps      +5.5 ps      0
Flat setup, TT             +88.0 ps     +102.0 ps    0
Flat skew, SS              63.7 ps      63.7 ps      100 ps
=========================  ===========  ===========  ===========

The own checks of the grade on the build of run G13 all passed: scan shift
through every chain of both levels, seven targets (tile utilization 51.8%,
SLVT 3.2% of the tile's cells and 1.5% of the array's, channels, skew 63.7
ps, no banned cell in either netlist), the banned cells of both routed
netlists and both levels' hand-off views.

6 Sign-off
==========

.. image:: images/array_1ghz_routed.png
   :width: 700
   :alt: Routed array of the 1.0 GHz grade, the same outline and tile places as release 1.0

*The routed array of run G13 (``make grade-array`` on commit 8372133), whose
outline, pins and tile places are release 1.0's.*


Runs G14 and G15 signed off the build of run G13 with seven and eight
cores, each with ``--record``, the tile first, since the array counts each
tile with the power of the tile's own run. A first start of run G15 beside
the unfinished tile run counted the tiles' power from their Liberty alone
and was stopped. The tile's run took 28 minutes and the array's 67.

==============================  ==================  ==================
Figure                          tile_1ghz (G14)     array_1ghz (G15)
==============================  ==================  ==================
Verdict                         SIGNOFF PASS        SIGNOFF FAIL
Checks passed                   28                  28, mutants failed
Setup at SS, hold at FF         +45.3 ps, +10.2 ps  +20.5 ps, +6.8 ps
Power                           71.7 mW             582.8 mW
Static drop                     0.66%               1.36% VDD, 1.67% VSS
Mutants, full and control       26 of 30, 19 of 20  21 of 30, 16 of 20
Bench, all runs                 12.4 s              36.2 s
Clock skew, port skew           19.3 ps, 9.4 ps     66.4 ps, 45.3 ps
Iteration time                  4,663 ns            4,751 ns
==============================  ==================  ==================

The array's mutant check printed the same line as release 1.0's::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

so the item stands as the same 'tool:' row (``array_1ghz:mutants``). The row
was added a minute after run G15 had read the list, which therefore ended
FAIL on that item alone. Run G16 ran the mutants alone with the row and
gave ``OPEN  mutants``, with the same 21 of 30. The port skew of 45.3 ps is
within the 50 ps (5% of the period) that sign-off allows at 1.000 ns.

Run G17 drew two more sets of the tile's DRC windows (``--only drc --seed
1`` and ``--seed 2``), both clean outside the stock rules. With run G14's
draw they covered at least 132 of the tile's 352 windows
(``scripts/drc_windows.py``)::

    build/signoff/tile_1ghz: 71 cuts, 70 windows placed
    build/signoff/tile_1ghz.drc_seed1: 71 cuts, 70 windows placed
    build/signoff/tile_1ghz.drc_seed2: 71 cuts, 71 windows placed
    union: 132 of 352 windows (37.5%)

Run G18 drew two more sets of the array's windows on the layout of runs
G15 and 27 (DEF ed2b527b), each alone on the machine. It ran from a
working tree whose sign-off configuration and limits were those of commit
9160ae6, the table's commit::

    signoff run signoff/array_1ghz.toml -j 14 --only drc --seed 1 --out build/signoff/array_1ghz.drc_seed1
    signoff run signoff/array_1ghz.toml -j 14 --only drc --seed 2 --out build/signoff/array_1ghz.drc_seed2

Both passed, with no marker outside the 16 rules that stock blocks break
too, in 2,236 s and 2,022 s. A first start of the two side by side at four
cores each was stopped after about 100 windows each, since it would have
run past the time left to record it, and gave no result. With the deck's
own draw of run G15 they covered at least 1,260 of the array's 3,008 windows
(41.9%)::

    build/signoff/array_1ghz: 602 cuts, 600 windows placed
    build/signoff/array_1ghz.drc_seed1: 602 cuts, 601 windows placed
    build/signoff/array_1ghz.drc_seed2: 602 cuts, 602 windows placed
    union: 1260 of 3008 windows (41.9%)

7 Not checked
=============

The array's port paths keep margins of 5 to 25 ps in flat timing, and the
ECO's margins on the outputs are estimates of the flat run's mean, not
constraints. The trunk of run G4 was judged on one placement with ten
variants; a trunk with the head strip on a branch of its own was not
tried. Small changes to the tile move the array's routed slack by 10 to 40
ps from one build to the next, which the ECO rounds absorb; the path
classes of section 2 were taken on the first build and not again on each.
