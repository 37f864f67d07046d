.. ===========================================================================
.. eco_array.rst : runs E3 to E6, array ECO on the updated kit
.. ===========================================================================

===================================================
Runs E3 to E6: array ECO on the updated kit
===================================================

1 Runs
======

The frozen array is the routed array rebuilt from the current RTL, with the
tile of run 17 in place. Run E3 timed it on the installed kit, and run E4 on
the updated kit copy without any change, with the tile's views written from
the tile ECO on the copy (*Runs E1 and E2*). Run E5 took it through the ECO
stage and the ECO's sign-off, and run E6 timed both levels flat. All four
were made on commit 37cb8a3 with the ECO scripts and configurations added,
with six router threads and four sign-off cores::

    signoff run signoff/array.toml -j 4 --only timing --out build/signoff/eco.array_frozen.timing
    signoff run signoff/array_eco.toml -j 4 --only timing \
        -D layout=build/array/final/nbldpc_array --out build/signoff/eco.array_frozen_kit.timing
    make eco-array check-banned-eco slvt-share-eco check-eco-unchanged
    signoff run signoff/array_eco.toml -j 4 --only logic,timing,layout --out build/signoff/eco.array_eco.part
    signoff run signoff/array_eco.toml -j 4 --only power,ir,decks --out build/signoff/eco.array_eco.rest
    make flat-timing CHECKS_DIR=build/checks_eco/frozen_installed
    make flat-timing SET=eco

2 Results
=========

The table below gives the sign-off figures of the three states. Setup is at
SS and hold at FF, with 5% OCV. A figure in parentheses is the worst slack
where no endpoint fails, and hold is the same end in both modes.

=========================  ======  ============  ==========  =============  ===========  ===========  =======
State                      Run     Setup func    TNS func    Setup shift    Hold FF      Worst slew   Cells
                                   (ps)          (ps)        (ps)           (ps)         SS (ps)      changed
=========================  ======  ============  ==========  =============  ===========  ===========  =======
Frozen, installed kit      E3      0 (+86.7)     0           0 (+981.6)     0 (+8.4)     225.5        .
Frozen, updated kit        E4      0 (+82.1)     0           0 (+978.9)     0 (+9.0)     240.7        .
ECO, updated kit           E5      0 (+82.1)     0           0 (+978.9)     0 (+9.0)     240.7        0
=========================  ======  ============  ==========  =============  ===========  ===========  =======

Run 17 gave +89.0 ps, +7.7 ps and 219 ps on the array's earlier layout. The
copy's rules raised the array's own extracted wire capacitance from
69.71 pF to 75.98 pF (x1.090), and setup lost 4.6 ps. The worst setup end
moved from the west trace lane to the reference inputs, and the worst slew
stayed on the spine's idle line, within the 320 ps limit and under the
flow's own 256 ps. Run E4 reported::

    setup/func/SS   0.082129 ns (at least 0), ref_data[25] to u_ref_packer.g_entry[4].word[25]$_DFF_P_/D
    hold/func/FF    0.009047 ns (at least 0), csr_wdata[0] to u_csr_front.write_data[0]$_DFFE_PP_/D
    slew/func/SS    0 pins over; worst u_spine0.idle_out[0]$_DFF_P_/D 0.2407 ns (at most 0.32)
    port_skew/func/SS/core_clk  0.040585 ns (at most 0.0588), u_core_reset.stable$_DFF_PN0_/CLK at 0.6327, mean 0.6733

3 What the ECO changed
======================

The tile ECO changed no cell, so the array's views of the tile differ from
the frozen ones only by the copy's Liberty and wires. The array's stage
counted no banned cell and found no failing end, slew or load, even against
the flow's 256 ps slew margin::

    banned_instances             0
    before_setup_ws_ps           85.1
    before_hold_ws_ps            10.1
    before_slew_ps               243.2 u_spine0.idle_out[0]$_DFF_P_/D
    before_slew_failing          0

    eco: slew repair sees 0 slew and 0 load violations
    eco: repair_timing -setup sees 85.1 ps at SS
    eco: hold repair sees 10.1 ps at FF against a floor of 10.0 ps

Slew repair runs only where the extracted wires break a limit. Run with no
pin failing, it worked from its own wire estimates and length rule,
buffered 24 nets and resized 18 cells, and setup fell to -79.0 ps. Setup
repair ran and found no failing end.

The stage therefore added, resized, moved and removed no cell, and its DEF
and netlist equal the frozen ones byte for byte (``make
check-eco-unchanged``: no cell added, removed, resized or moved, and no
line differing). Its GDS was streamed from the copy's LEF and cell layouts
and merges the tile ECO's GDS. ``make check-banned-eco`` found no banned
cell among the 24,697 instances of the ECO netlist, and its SLVT share is
3.4%.

The stage's timing with both corners in one session gave +85.1 ps, against
+71.2 ps with the slow corner alone. The input budgets count from the mean
clock arrival, which the constraints found at 665.2 ps with both corners
loaded and at 679.2 ps with SS alone, on the same reference input path.
The sessions of one corner each (``build/array_eco/reports/timing.rpt``)
therefore decide, and the make rule of that table fails on any negative
slack after the ECO.

4 Flat timing
=============

The table below gives flat timing across both levels (``scripts/flat_timing.tcl``)
for the frozen databases on the installed kit and for the ECO databases on
the updated kit. The skew limit is 100 ps over every core_clk register.

=========================  ======  ==========  =========  ===================
State                      Run     Setup (ps)  Hold (ps)  core_clk skew (ps)
=========================  ======  ==========  =========  ===================
Frozen, installed kit      E6      +75.7       +6.9       79.1
ECO, updated kit           E6      +62.5       +7.5       84.4
=========================  ======  ==========  =========  ===================

Both pass. Flat setup lost 13.2 ps on the reference inputs, whose port net
fans out to every entry of the reference FIFO::

    u_ref_packer.g_entry[2].word[22]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1708.68 1646.13   62.55 (MET)

5 Sign-off of the ECO
=====================

Of the logic, timing and layout groups, every check passed except
``frozen``, ``power`` and ``ir``::

    ERROR frozen       0 of 1 items passed, 34 s
            error run: frozen.start is the final layout itself
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  slack        42 of 42 items passed, 530 s
    PASS  clocks       16 of 16 items passed, 936 s
    ERROR power        0 of 1 items passed, 583 s
    ERROR ir           0 of 1 items passed, 583 s
    SIGNOFF FAIL array_eco (not signed off): 17 passed; failed: frozen, power, ir; not applicable: antenna

``frozen`` could not run for the reason given in *Runs E1 and E2*, and
``make check-eco-unchanged`` stands in for it while the ECO is empty. Power
and drop take each tile's power from an earlier run of the tile, and the
configuration named the path of a whole tile ECO run that did not exist
yet. That path was taken out, so that sign-off finds the tile's run among
``build/signoff/*/report.json`` by the SHA-256 of the tile's GDS. The
array's first GDS, streamed like the tile's with LEFs by relative path,
was streamed again. Power, drop and the decks then gave::

    PASS  power        4 of 4 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 902 s
    PASS  ir           2 of 2 items passed, 1198 s

``drc`` was stopped after 338 of its 602 windows to free the machine for
other runs, so that run wrote no report, and the figures of power and drop
were not kept.

6 Not run
=========

The function group, the project group and ``drc`` were not run to their
end on the array ECO, so no whole run of ``signoff/array_eco.toml`` exists
yet, and its ``levels`` check needs a whole run of ``signoff/tile_eco.toml``.
The ``frozen`` check stays failed at both levels while the ECO changes no
cell, and stands in the pending list as a ``tool:`` row.
