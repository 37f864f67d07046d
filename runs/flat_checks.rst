.. ===========================================================================
.. flat_checks.rst : runs 14 and 16, flat timing, scan shift and targets
.. ===========================================================================

===========================================================
Runs 14 and 16: flat timing, skew, scan shift and targets
===========================================================

1 Run 14
========

The project's own scripts ran on the routed tile of run 9 and the routed
array of run 13 (``make flat-timing scan-shift targets``).

Flat timing links both levels' final netlists, reads the array's SPEF and
the tile's under each of the eight instances, and times each mode with one
corner loaded. The table gives its figures.

==========  ========  ===========  ===========  =============  ===========
Mode        Corner    Setup WS     Hold WS      Register skew  SRAM skew
==========  ========  ===========  ===========  =============  ===========
func        SS        +64.9 ps     .            65.9 ps        35.2 ps
func        FF        .            +6.9 ps      38.3 ps        23.4 ps
shift       SS        +946.7 ps    .            65.9 ps        35.2 ps
shift       FF        .            +6.9 ps      38.3 ps        23.4 ps
==========  ========  ===========  ===========  =============  ===========

All 92,313 core_clk registers of both levels and the 64 SRAM clock pins are
within 65.9 ps of each other, against the 100 ps target. Every net carries
parasitics. The earliest register is the array's reset register, which is
clocked one level up its branch (run record *routing the array*).

The scan shift simulation traced and shifted every chain: the tile's 8
chains of 1,350 or 1,351 flops, and the array's 9 chains (8 of 11,538 or 11,539
flops through the tiles and one of 67 flops on reg_clk), each with 0 of 128
bits wrong. The four-state runs of both levels' RTL (``make four-state``) found
no unknown control output after reset. The targets the sign-off command does not measure all
passed::

    tile utilization 52%           PASS   51.6%
    SLVT share of the tile 35%     PASS   1.7%
    SLVT share of the array 35%    PASS   1.3%
    channels between tiles 12 um   PASS   within
    core_clk skew 100 ps           PASS   65.9 ps
    banned cells in the tile       PASS   0
    banned cells in the array      PASS   0

2 Run 16, on the layout of run 15
=================================

The scripts ran again on the routed tile and array of run 15
(``make flat-timing scan-shift four-state targets handoff``). Flat timing
now also gives the worst path to an output port and the clock's arrival at
the register that launches it.

==========  ========  ===========  ===========  =============  ===========  ==================
Mode        Corner    Setup WS     Hold WS      Register skew  SRAM skew    Worst output path
==========  ========  ===========  ===========  =============  ===========  ==================
func        SS        +68.3 ps     .            78.5 ps        35.8 ps      +121.0 ps
func        FF        .            +6.9 ps      49.7 ps        15.4 ps      +13.8 ps (hold)
shift       SS        +952.1 ps    .            78.5 ps        35.8 ps      +5,653.9 ps
shift       FF        .            +6.9 ps      49.7 ps        15.4 ps      +13.8 ps (hold)
==========  ========  ===========  ===========  =============  ===========  ==================

The 92,314 core_clk registers of both levels are reached 562.0 to 640.4 ps
after the clock pin at SS, and 351.3 to 401.1 ps at FF. The worst output at
SS is ``frm_ready``, launched 677.6 ps after the pin (late arrival with the
derate), and at FF ``host_data[56]``. The skew of 78.5 ps is 12.6 ps more
than run 14's, from the array's new scan segments and their repair, and
stays within the 100 ps target.

Scan shift passed every chain with 0 of 128 bits wrong: the tile's 8
chains of 1,350 or 1,351 flops, and the array's chains of 11,544 and
7 x 11,538 flops through the tiles and 67 flops on reg_clk. The four-state
runs found no unknown control output after reset (the array's: 101,635
output samples in 24,000 cycles). The targets passed::

    tile utilization 52%           PASS   51.6%
    SLVT share of the tile 35%     PASS   1.7%
    SLVT share of the array 35%    PASS   1.8%
    channels between tiles 12 um   PASS   within
    core_clk skew 100 ps           PASS   78.5 ps
    banned cells in the tile       PASS   0
    banned cells in the array      PASS   0

The hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
and the SDC of each mode) were built for both levels.
