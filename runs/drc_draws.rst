.. ===========================================================================
.. drc_draws.rst : runs 19 and 25, further draws of the DRC deck
.. ===========================================================================

=================================================
Runs 19 and 25: further draws of the DRC deck
=================================================

1 Runs
======

The sign-off command runs the kit's DRC deck on a draw of the die's 10 um
windows: 36 or a fifth of them, whichever is more, favouring windows with
more signal wire. The default draw of each level is the one of every whole
run. Further draws were made with other seeds on the frozen tile (the layout
of runs 17 and 20) and on the frozen array (run 18, the layout of run 20),
each into its own folder::

    signoff run signoff/tile.toml -j 2 --only drc --seed 1 --out build/signoff/tile.drc_seed1
    signoff run signoff/tile.toml -j 2 --only drc --seed 2 --out build/signoff/tile.drc_seed2
    signoff run signoff/array.toml -j 4 --only drc --seed 1 --out build/signoff/array.drc_seed1

The windows that the draws covered together were counted with
``scripts/drc_windows.py``, which places each window cut by the median of
its small shapes. Two neighbouring cuts can fall on one window, so the
union is a lower bound.

2 Results
=========

The table below gives each draw and its result.

=====  =======  ==================  ==========  ===========================================
Level  Seed     Windows             Time (s)    Result
=====  =======  ==================  ==========  ===========================================
Tile   default  71 of 352           1,157       No marker outside the stock rules (run 17)
Tile   1        71 of 352           1,820       No marker outside the stock rules
Tile   2        71 of 352           1,888       No marker outside the stock rules
Array  default  602 of 3,008        .           See run 20
Array  1        602 of 3,008        .           Stopped, no result
=====  =======  ==================  ==========  ===========================================

Each tile draw reported 33,000 to 34,000 markers in 11 rules that stock
blocks break too, which the command does not judge. The three tile draws
together covered at least 132 of the 352 windows (37.5%)::

    tile: 71 cuts, 70 windows placed
    tile.drc_seed1: 71 cuts, 70 windows placed
    tile.drc_seed2: 71 cuts, 71 windows placed
    union: 132 of 352 windows (37.5%)

The array's draw with seed 1 was stopped after 338 of its 602 windows, to
free memory for the full sign-off run 20, and gave no result. No further
draw of the array was made.

Because the draw favours windows with more wire, further seeds add fewer new
windows each, and the emptier windows at the tile's edges are the least
often checked.

3 Run 25
========

Run 25 made further draws of the same frozen layouts in the clone of the
release run 23 (commit 2253c25), two of the array and two of the tile::

    signoff run signoff/array.toml -j 14 --only drc --seed 1 --out build/signoff/array.drc_seed1
    signoff run signoff/array.toml -j 7 --only drc --seed 2 --out build/signoff/array.drc_seed2
    signoff run signoff/tile.toml -j 4 --only drc --seed 3 --out build/signoff/tile.drc_seed3
    signoff run signoff/tile.toml -j 4 --only drc --seed 4 --out build/signoff/tile.drc_seed4

The table gives each draw and its result.

=====  =======  ==================  ==========  ===========================================
Level  Seed     Windows             Time (s)    Result
=====  =======  ==================  ==========  ===========================================
Array  default  602 of 3,008        5,035       No marker outside the stock rules (run 23)
Array  1        602 of 3,008        2,670       No marker outside the stock rules
Array  2        602 of 3,008        3,929       No marker outside the stock rules
Tile   3        71 of 352           926         No marker outside the stock rules
Tile   4        71 of 352           922         No marker outside the stock rules
=====  =======  ==================  ==========  ===========================================

The array draws reported about 460,000 markers each in 16 rules that stock
blocks break too, and the tile draws 32,000 to 33,000 in 11 or 12 such
rules, which the command does not judge. Counted with
``scripts/drc_windows.py``, the draws together covered at least::

    tile: 71 cuts, 70 windows placed
    tile.drc_seed3: 71 cuts, 71 windows placed
    tile.drc_seed4: 71 cuts, 71 windows placed
    tile.drc_seed1: 71 cuts, 70 windows placed
    tile.drc_seed2: 71 cuts, 71 windows placed
    union: 172 of 352 windows (48.9%)

and for the array::

    array: 602 cuts, 600 windows placed
    array.drc_seed1: 602 cuts, 601 windows placed
    array.drc_seed2: 602 cuts, 602 windows placed
    union: 1248 of 3008 windows (41.5%)

Half of the tile and two fifths of the array have so been checked by the
deck, and the rest of each die has not.
