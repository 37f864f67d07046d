.. ===========================================================================
.. budgets.rst : port budgets of the tile, derived from the array
.. ===========================================================================

=================
Tile port budgets
=================

1 Basis
=======

Every port of the tile meets a register of the array or of the next tile
within one core_clk cycle of 1,176 ps. A tile port budget is the part of that
cycle spent outside the tile, counted from the mean clock arrival at the
tile's registers, as every port budget of the project is. The inside part
must then fit in the period less the budget and the 35 ps setup
uncertainty.

The figures below are taken from the kit's SS Liberty (RVT, 0.63 V, 100 C)
with 5% on-chip variation, for the flops and buffers that the flow places at
the boundary.

=================================================  ==========
Quantity                                           Value
=================================================  ==========
Scan flop clock to output, SDFHx1                  71 ps
Scan flop setup at its data input                  40 ps
Buffer stage (BUFx4) driving a short wire          45 ps
OR of two tiles and the upstream spine register    30 ps
Wire across a channel of 12 um                     10 ps
core_clk skew across both levels (target)          100 ps
=================================================  ==========

The skew target bounds the spread of all core_clk registers of both levels,
so a register of the array can arrive up to 100 ps away from the tile's own
registers. Each budget below carries that skew once.

2 Spine interface
=================

Every spine port (``frm_*``, ``res_*``, ``vrd_*``, ``cfg_status`` and
``rst_n``) is registered in the spine stage of the tile's column, in the
12 um spine next to the tile's south edge.

An inbound signal leaves a spine register, which drives the pins of both
tiles of the column through one buffer stage and across the spine:

    71 + 45 + 10 + 100 = 226 ps, budgeted as 250 ps.

An outbound signal crosses the spine and the OR that merges the return bus of
the column into the spine register:

    45 + 10 + 30 + 40 + 100 = 225 ps, budgeted as 250 ps.

This leaves the tile 1,176 - 250 - 35 = 891 ps inside, which covers the
units along the south edge that receive and send these signals.

3 Trace lane
============

The lane register of each tile stands in the middle channel of its macro
band, about half a tile width (97 um) from either edge. A hop runs from one
tile's register across the east half of that tile, the channel of at most
12 um and the west half of the next tile to its register. Each tile owns the
half of the hop on its side of the channel, so the input budget of
``trc_west`` and the output budget of ``trc_east`` are equal.

With an input budget B_in and an output budget B_out, the inside of one tile
gets at most 1,176 - 35 - B_out and the inside of the next at most
1,176 - 35 - B_in. The whole hop meets the cycle when

    B_in + B_out >= 1,176 - 35 + 10 + 100 = 1,251 ps,

where the channel and the skew between the two tiles are added. Split evenly,
each budget is 626 ps, taken as 630 ps. The inside then gets
1,176 - 35 - 630 = 511 ps for a clock-to-output of 71 ps and about 97 um of
buffered wire on M6.

4 Scan
======

The scan ports take 40% of the period each way in both modes, 4,000 ps in
mode shift and 470 ps in mode func. In mode func the chains carry no data,
but their ports are timed at that share so that no exception is needed.

5 Summary
=========

The tile's constraints use the budgets in the table below, with a minimum
delay of 0 ps on every port.

====================================================  ==========  ==========
Ports                                                 Input       Output
====================================================  ==========  ==========
``rst_n``, ``frm_*``, ``res_grant``, ``vrd_*``        250 ps      .
``frm_free``, ``res_*``, ``cfg_status``               .           250 ps
``trc_west``                                          630 ps      .
``trc_east``                                          .           630 ps
``scan_in``, ``scan_out``                             40%         40%
====================================================  ==========  ==========

Whether the array's own side of each spine path fits its part is shown by
the flat timing across both levels, not by these budgets alone.

6 Margin for the kit update
===========================

The kit update raises unit wire capacitance by 10% on M1 to M5 and 6% on M6
and M7, and its ECO may not move placed cells. The tile placed on the
updated estimates lost 24.4 ps of setup slack on an unchanged layout (run
record *ECO margin*), so the frozen sign-off of each level keeps at least
25 ps of setup slack at SS with 5% OCV. No frozen netlist holds a banned cell,
so the update adds no cell swap to that figure.

7 Budgets of the 1.0 GHz grade
==============================

The grade runs core_clk at 1,000 ps with the same delays at the boundary,
so the spine budgets of section 2 stand as they are for the data ports. The
inside of the tile then gets 1,000 - 250 - 35 = 715 ps on those.

The strobes ``frm_valid``, ``res_grant`` and ``vrd_valid`` and the reset
``rst_n`` are different, because the spine stage gates each strobe with the
array's synchronized core reset, and that reset comes from one register in
the head strip. In the first routed array of the grade it reached the gate of
the farthest column 477 ps after the mean clock arrival, and the path missed
by 14 ps against the tile's input setup at 250 ps. These four inputs are
therefore budgeted at 500 ps, which leaves the tile 465 ps inside.

The trace lane hop of section 3 meets the shorter cycle when

    B_in + B_out >= 1,000 - 35 + 10 + 100 = 1,075 ps.

Split evenly, each budget is 538 ps, taken as 540 ps, which leaves the inside
of each tile 1,000 - 35 - 540 = 425 ps for the lane register's
clock-to-output and its half of the wire. The scan ports keep 40% of the
period, 400 ps in mode func. The array's own port budgets are absolute in the
specification and do not change with the period.

The table below lists the grade's tile budgets, in
``constraints/grade_1ghz/tile_ports.tcl``.

==========================================================  ==========  ==========
Ports                                                       Input       Output
==========================================================  ==========  ==========
``frm_cfg``, ``frm_last``, ``frm_data``, ``vrd_capture``    250 ps      .
``rst_n``, ``frm_valid``, ``res_grant``, ``vrd_valid``      500 ps      .
``frm_free``, ``res_*``, ``cfg_status``                     .           250 ps
``trc_west``                                                540 ps      .
``trc_east``                                                .           540 ps
``scan_in``, ``scan_out``                                   40%         40%
==========================================================  ==========  ==========
