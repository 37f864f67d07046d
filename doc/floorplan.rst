.. ===========================================================================
.. floorplan.rst : tile and array floorplan and power grid
.. ===========================================================================

========================================
Thornaby-NBLDPC floorplan and power grid
========================================

1 Tile
======

1.1 Outline
-----------

The tile is a block 1.4 times as wide as it is tall, with its wide side
east-west. Its core is sized so that the placed standard cells and the
macros fill 52% of it. The first placement of the netlist with four
elementary units (45,063 synthesized cells, 10,912 of them registers) holds
51,433 instances with scan, hold buffers and repair, taps and fill aside,
in 7,334 um2 of cell area. The macros add 9,149 um2, six of 16.72 x 84.0
um and two of 16.72 x 21.6 um. At 52% the core needs 31,698 um2, which is
210.7 x 150.5 um at 1.4:1. This is larger than the planned 193 x 138 um,
because the placed count is above the planned 28,000 instances.

The core is rounded up to whole sites and rows, and the die adds a margin
of 1.08 um (20 sites, 4 rows) on each side for the pins. The placement then
measures 51.9% with 51,386 instances. The outline follows the placed count
until the RTL is frozen.

==================  ====================  =============================
Item                Size                  Derivation
==================  ====================  =============================
Core                210.71 x 150.66 um    3,902 sites of 0.054 um, 558 rows of 0.27 um
Die                 212.87 x 152.82 um    core and 1.08 um on each side
Macro band          84.0 um               height of fakeram_256x128
Logic band          66.4 um               core height less the band
==================  ====================  =============================

1.2 Macros
----------

The six 256x128 macros form a band along the north edge, in three pairs.
The fakeram pins all lie on one edge of the master (M4), so the western
macro of each pair is mirrored (MY) and the two pin edges face a shared
channel of 20.0 um. The pairs stand back to back with no rows between them.
The two forward memories are stacked at the east end of the logic band
beside the check-node unit, with their pins facing west. Every macro lies
on the placement grid and is found by its master and its wrapper's
instance name. The table below gives the lower left corner of each as the
floorplan places it. The clock-tree stage then moves u_chbuf2 and u_c2v0 one
site (0.054 um) east and u_fwd1 one row (0.27 um) north, because back-to-back
macros 20 nm apart break the 72 nm wide-metal spacing of M4.

============  ================  ============  ===========  =============
Instance      Master            Orientation   x (um)       y (um)
============  ================  ============  ===========  =============
u_chbuf0      fakeram_256x128   MY            1.08         67.50
u_chbuf1      fakeram_256x128   R0            37.80        67.50
u_chbuf2      fakeram_256x128   MY            54.54        67.50
u_app         fakeram_256x128   R0            91.26        67.50
u_c2v0        fakeram_256x128   MY            108.00       67.50
u_c2v1        fakeram_256x128   R0            144.72       67.50
u_fwd0        fakeram7_128x64   R0            195.05       12.69
u_fwd1        fakeram7_128x64   R0            195.05       34.29
============  ================  ============  ===========  =============

A channel holds the request and read data registers of its pair (528
registers, 192 um2 in 1,499 um2 of rows), and the middle channel also the
144 registers of the trace lane. Global placement keeps these registers in
their channel, and the forward memories' registers in a 12 um strip west of
them. These regions are removed before repair, because a region keeps out
every cell that is not its member, and hold buffers are not.

Rows are cut 1.08 um from every macro edge. Each fakeram input needs about
50 ps of hold at every corner, some five hold buffers. For the 138 inputs
of a macro that is about 40 um2 of HB1xp67 cells, so a strip of 3.0 um
(252 um2) beside each pin edge is kept free in global placement and left to
repair.

1.3 Pins
--------

The pins are placed by script in the order below, so that the two rows of
the array see the same order. A tile in the southern row is mirrored about
its horizontal axis, so its spine pins face the spine too.

==============  =======  =====  =======================================================
Ports           Edge     Layer  Placement
==============  =======  =====  =======================================================
Spine           south    M5     ``frm_``, ``res_``, ``vrd_``, ``cfg_``, ``rst_n`` and
                                ``scan_en`` in interface order, each bus in bit order,
                                spread evenly over the free tracks
``core_clk``    south    M5     middle of the edge
Scan chain k    south    M5     ``scan_in[k]`` at the west quarter and ``scan_out[k]``
                                at the east quarter of the slice of chain k
``trc_west``    west     M6     bit 0 lowest, on every sixth M6 track clear of the
                                straps, centred on the macro band
``trc_east``    east     M6     bit i at the height of ``trc_west[i]``
==============  =======  =====  =======================================================

The trace lane crosses the macro band on M6, which the macros leave free,
and its register stage stands in the middle channel. Signals route on M2 to
M6.

1.4 Power grid
--------------

The grid has M1 and M2 rails on every row and M5 and M6 straps, and its M6
straps are the tile's supply pins. The macros' M4 supply pins meet the M5
straps above them.

=====  ============  ===========  ===========  =========  ==================
Layer  Direction     Width (um)   Pitch (um)   Pair gap   Use
=====  ============  ===========  ===========  =========  ==================
M1     east-west     0.018        0.54         rows       cell rails
M2     east-west     0.018        0.54         rows       rails, over M1
M5     north-south   0.120        5.40         0.072      straps
M6     east-west     0.288        10.80        0.096      straps, supply pins
=====  ============  ===========  ===========  =========  ==================

M6 is the busiest signal layer over the macro band, so its straps are half
as dense as those on M5. The static drop is estimated for 90 mW at 0.70 V
(76 mW by a vectorless estimate at the placement with the Liberty view of
the SRAMs, and 27 mW for the SRAMs by their power estimate), which is 4.0
uA/um2 over the core. Fed from every M6 strap, the rails between M5
straps drop 0.1 mV, the via stack from M2 to M5 0.3 mV, the M5 straps
between M6 straps 1.2 mV and the M5 to M6 vias 0.7 mV. The sum, 2.3 mV, is
0.33% of the supply against the tile's share of 1.0%.

2 Array
=======

2.1 Outline
-----------

The array places the eight tiles in two rows of four. The northern row is
R0 and the southern row MX, so both face the spine between them. The
channels between tiles are under the 12 um limit, and the spine is one of
them. The interface logic stands in a head strip west of column 0, next to
the frame, reference, host and register pins on the west edge, and the east
trace registers in a narrow strip at the east end.

==================  ===========  ===========================================
Item                Size (um)    Derivation
==================  ===========  ===========================================
Tile                212.87       width of the tile's die, 4 columns
Column pitch        223.78       tile and 10.8 um, rounded up to 0.432 um
Column gap          10.91        under 12 um
Spine               11.88        44 rows, under 12 um
Head strip          40.50        interface logic at about a quarter of its rows
East strip          8.10         two trace registers of 144 bits
Core                933.12       sum of the widths, on a 0.432 um grid
Core height         317.52       two tiles and the spine
Die                 935.28       core and 1.08 um on each side
Die height          319.68
==================  ===========  ===========================================

Columns start on multiples of 0.432 um, so the tiles' M5 pins fall on the
array's tracks. The die follows the tile and is larger than the planned
850 x 300 um for the same reason. The gaps between the tiles of a row are
kept free in global placement and carry the array's wires. Fences hold
each column's spine stage in its own segment of the spine, the interface
units and the reset synchronizers in the head strip and the east trace
registers in the east strip, from the first placement to the route
(section 2.2).

Each row's trace lane enters on the west edge and leaves on the east edge
at the height of the lane pins of that row's tiles, on M6. The M6 tracks
are laid through the tiles' lane pins, and the lane ports are drawn on the
same tracks. The other interface ports are spread over the west edge on
M4, with ``core_clk`` at the spine. The scan ports of chain k (0 to 7)
stand on the north or south edge at the mouth of the gap west of tile k
(the head strip for column 0), because the chain passes through that tile
and the gap's rows hold the ports' buffers and hold cells beside the pins.
The core grid keeps 1.08 um from the tiles, so that its M6 straps in the
gaps stay clear of the lane pins.

2.2 Spine
---------

The tiles block M2 to M6 and M7 runs north-south, so the spine is the
array's only east-west channel. Every net between columns runs through it,
except the trace lanes, which hop across the gaps within a row. The table
below sets the nets that the RTL needs across the gap between columns 0
and 1 against the spine's east-west tracks.

===================  ============  ===========================================
Item                 Nets, tracks  Derivation
===================  ============  ===========================================
Outbound bus         133           valid, cfg, last, bcast, 3 tile bits,
                                   126 data bits
Return bus           130           valid, last, 128 data bits
Grant and verdict    9             2 valid bits, 2 x 3 tile bits, capture
Status word          35            32 bits and the 3-bit select
Free, request, idle  18            3 bits for each tile further east
Nets                 325           fewer at the gaps further east
M2 tracks            264           0.036 um pitch, less the rails
M4 tracks            247           0.048 um pitch
M6 tracks            173           0.064 um pitch, less the straps
Routable tracks      460           after the adjustments of 0.45 on M2 and
                                   0.25 on M4 and M6
===================  ============  ===========================================

The nets fit only if every unit stays in its own column. A return-bus merge
placed in the next column, or interface logic spread east of the head
strip, doubles its bus across a gap. The fences therefore hold from the
first global placement through repair, the clock tree and legalization.
Cells that synthesis named anew join the unit of the tile pins that they
meet, or the unit of most of their neighbours, so that the merge of a
column's return bus stays with the column's tiles. Cells that repair adds
join the fence they stand in, or stay in a gap between tiles. The fences
are lifted while the clock tree is built, because the tree builder would
push its buffers out of them. After placement, 354, 346 and 320 nets cross
the three gaps in the spine, about three quarters of the routable tracks,
and global routing ends without overflow.

2.3 Power grid
--------------

The array's grid is an M8 and M9 mesh, whose M9 straps are its supply pins,
with M7 straps of its own over the whole die. The tiles' M6 straps run
east-west like M8, so they are joined by the M7 straps that cross them,
whatever the tile's orientation. Rails and M5 and M6 straps feed the
array's own cells, and the core grid keeps 1.08 um from the tiles. Vias
from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um, to
keep the via arrays within the spacing rules. The table below lists the
layers of the grid.

=====  ============  ===========  ===========  ==============================
Layer  Direction     Width (um)   Pitch (um)   Use
=====  ============  ===========  ===========  ==============================
M1-M2  east-west     0.018        0.54         rails of the array's rows
M5     north-south   0.120        5.40         straps over the array's cells
M6     east-west     0.288        10.80        straps over the array's cells
M7     north-south   0.544        9.324        straps over everything, onto
                                               the tiles' M6
M8     east-west     1.200        5.40         mesh
M9     north-south   0.544        9.324        mesh, supply pins
=====  ============  ===========  ===========  ==============================

Sign-off's drop analysis draws each tile's current, 65 mW or 93 mA, at the
middle of its M6 supply straps, where thin M6 would carry it to the nearest
M7 strap. The M7 and M9 pairs therefore straddle the middle of every tile,
at a pitch of 9.324 um that fits 24 times in the column pitch and so stays
in step from column to column. The current meets an M7 strap within
0.3 um and climbs to M9 through M8 straps every 5.4 um. The analysis of
the tiles' current gives 1.23% on VDD and 1.52% on VSS, against the
array's share of 2.0%.

3 Scan chains
=============

Scan flops (SDFH, QN output) replace the flops after the floorplan, and the
chains are stitched by location after a first global placement. Each chain
has one clock, and a synchronizer's first stage never ends a chain.

===========  ======  =====  ==========================================================
Level        Chains  Clock  Order
===========  ======  =====  ==========================================================
Tile         8       core   1,364 flops each, in equal slices west to east; each runs
                            north through the west half of its slice and back south
                            through the east half
Array 0-7    8       core   tile k's eight chains, which the netlist joins, then array
                            segment k (about 740 flops): a share of the head strip,
                            nearest first from the tile's scan output, then the tile's
                            half of its column's spine stage, ending on the flop nearest
                            ``scan_out[k]``
Array 8      1       reg    the register port's own 67 flops
===========  ======  =====  ==========================================================

``scan_en`` reaches every scan flop and clock gate through a buffer tree that
placement repair builds, 730 nets in the tile with no more than 61 loads on
any. The flow leaves ``scan_en`` free, so that the shift paths get hold repair
together with the functional ones.
