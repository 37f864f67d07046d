.. ===========================================================================
.. array_route.rst : runs 10, 12, 13 and 15, routing the array
.. ===========================================================================

===========================================
Runs 10, 12, 13 and 15: routing the array
===========================================

1 Spine congestion
==================

Global routing of the array first stopped (run 10)::

    [ERROR GRT-0116] Global routing finished with congestion.
    10,140 congested gcells, 8,920 of them horizontal in the spine

At the top level M7 runs north-south and M8 and M9 carry power, so the
11.88 um spine is the only east-west path. It offers about 680 horizontal
tracks on M2, M4 and M6, and about 440 after the router's derating. The
nets whose pins straddle each column gap were counted on the placed
database:

=======================================  =======  =======  =======
Placement                                Gap 1    Gap 2    Gap 3
=======================================  =======  =======  =======
Status bus of all tiles (run 5 netlist)  1,052    .        .
Polled status word, no fences (run 10)   653      676      673
Fences through repair (run 12)           351      347      319
RTL's own nets across the gap            325      319      313
=======================================  =======  =======  =======

Two causes were found. The spine first carried the 32-bit status of every
tile further east, 192 nets at gap 1; it now carries one polled status word
(commit e11147e). Then the placement regions that kept each column's spine
logic in its column were removed before repair, so return-bus muxes and
their buffer chains settled in the next column. Fences that stay through
repair, with new buffers joined to the fence they stand in, brought the
count to within 26 nets of the RTL's own and cleared the overflow.

2 Other faults on the way
=========================

================================================  ===========================================================
Fault seen                                        Fix
================================================  ===========================================================
576 router markers at the lane ports              Lane ports are drawn on the M6 tracks laid through the
(RightWayOnGridOnly)                              tiles' pins, not on the first run of M6 tracks
15 M6 end-of-line markers at tile 1's lane pins   The top grid keeps a halo of 1.08 um around each tile
-25 ps on rst_n and res_grant into tiles 3 and 7  The reset register, which drives the length of the spine
                                                  in one cycle, is clocked one level up its branch
Four slews of up to 339 ps against 320 ps         repair_design at placement with 20% slew and load margin
equiv: the eight tiles' scan inputs rewired       The array's own scan segment follows its tile's chains
clocks: port skew of the reset register 79.5 ps   Clocked one level up instead of two (run 13)
================================================  ===========================================================

3 Figures
=========

The table gives the flow's own figures (SS setup, FF hold) at each stage of
run 12 and of run 13, which is the layout signed off.

======  ==========  ==========  ========  ===========  ========  =========
Run     Stage       Instances   WNS (ps)  Hold (ps)    Overflow  Markers
======  ==========  ==========  ========  ===========  ========  =========
12      place       18,227      +27.2     +0.2         .         .
12      cts         20,535      +10.6     +9.2         .         .
12      route       23,300      +45.7     +8.8         0         0
12      final       23,300      +83.6     +8.6         .         0
13      final       24,379      +20.2     +8.3         .         0
======  ==========  ==========  ========  ===========  ========  =========

Run 12's whole sign-off, stopped once its faults were known, failed three
checks: structure (28 inbound bits that the array never reads, now listed
with their reason), equiv (the scan inputs above) and clocks (the port skew
above). Its slack, routing, power and IR checks passed, with no router
marker.

4 Slew, drop and the stream (run 15)
====================================

Run 13's whole sign-off failed electrical, ir, drc and lvs on the layout::

    FAIL  electrical  slew/func/SS: 8 pins over; worst port_buffer_scan_out_5_58544/A 0.3681 ns
    FAIL  ir          drop/VDD 5.42 % (at most 2), 37.9 mV at u_tile7 (819.666, 76.836)
    FAIL  drc, lvs    gds/cells: u_tile4 (nbldpc_tile) is not at its place in the GDS

Four causes were found, and each was mended in the scripts.

==========================================  ============================================================
Cause                                       Fix
==========================================  ============================================================
Repairs after placement kept no slew        Every stage up to the route keeps a fifth of the 320 ps
margin, and the ports' buffers, added       limit in hand (set_max_transition 256), and the ports'
after placement, were never repaired        buffers are repaired for slew
Scan segments ended far from their          Segment k holds the tile's half of its column's spine
scan_out port, and the ports beside the     stage and a share of the head strip, and ends on the flop
tiles' middles had no row within 106 um     nearest its port; the ports stand at the mouth of the gap
for their buffers and hold cells            west of their tile, beside rows
The drop analysis draws each tile's         M7 and M9 pairs at 9.324 um (24 to a column) straddle the
current at the middle of its M6 straps,     middle of every tile, and M8 straps run every 5.4 um
up to 6 um of M6 from the nearest M7 strap
The stream read the tile's LEF by a path    The tile's LEF is given by its full path
relative to the DEF, found none, and
flipped the southern tiles about their
origin
==========================================  ============================================================

Run 15 took the RTL of commit f57a0e2 (ref_ready waits for run_enable, and
replays leave the error-rate counters) through the flow with the scripts of
commit a5e71fc, after a tile rebuilt from the same RTL. The table gives its
stages with the flow's own figures (SS setup, FF hold). Global routing ended
without overflow, and the router's violations fell from 1,059 to 0 in six
passes.

======  ==========  ========  =========  ========  =======
Stage   Instances   WNS (ps)  Hold (ps)  Overflow  Markers
======  ==========  ========  =========  ========  =======
place   18,908      +19.3     +0.2       .         .
cts     21,421      +1.2      +9.6       .         .
groute  21,421      -75.7     -26.6      0         .
route   24,966      +21.2     +2.7       0         0
final   24,966      +80.0     +8.7       .         0
======  ==========  ========  =========  ========  =======

The GDS now holds the four southern tiles mirrored in place, from 1.08 to
153.9 um, under the northern row from 165.78 to 318.6 um. Sign-off of the
logic, timing, layout and deck groups
(``signoff run signoff/array.toml --only logic,timing,layout,decks``) passed
electrical, lvs, slack, clocks, routing and the rest, and failed only on
the pending rows of electrical, ir, lvs and drc, under which nothing fails any
more::

    FAIL  electrical   13 of 14 items passed, 628 s
            fail pending/*: nothing fails under the pending row array:electrical: remove the row
    FAIL  lvs          7 of 8 items passed, 977 s
            fail pending/*: nothing fails under the pending row array:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 6176 s
            fail pending/*: nothing fails under the pending row array:drc: remove the row
            note: the deck ran on 602 of the die's 3008 windows; --seed draws others

Its figures are given below.

==========  ===============================================================
Check       Result
==========  ===============================================================
slack       setup +89.0 ps (func, SS), hold +7.7 ps (FF), output setup
            +165.2 ps at ``frm_ready``
clocks      core_clk port skew 47.8 ps of 58.8 ps at the reset register
electrical  worst slew 218.7 ps at SS against 320 ps, no pin over
lvs         no open, short or missing label over 28,091 nets, the eight
            tiles in place in the GDS
drc         no marker beyond the rules that stock blocks break, on 602 of
            3,008 windows (the deck's share for a die of this size)
routing     0 router markers, 0 opens, 419,410 um of wire
==========  ===============================================================

That run had no tile run to take the tiles' power from, so its drop
figures counted the array's own cells alone. With the tile's whole run
present (65.08 mW a tile), ``--only ir,power`` gave 1.23% on VDD and 1.52%
on VSS against 2.0%, and 527.8 mW in all.
