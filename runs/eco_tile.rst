.. ===========================================================================
.. eco_tile.rst : runs E1 and E2, tile ECO on the updated kit
.. ===========================================================================

===============================================
Runs E1 and E2: tile ECO on the updated kit
===============================================

1 Runs
======

The frozen tile is the routed tile of run 17, whose DEF has not changed
since (SHA-256 ``e34819b0...``). Run E1 timed it on the updated kit copy
without any change, through the ECO configuration with the frozen layout
named under ``[vars]``. Run E2 took it through the ECO stage and the ECO's
sign-off. Both were made on commit 37cb8a3 with the ECO scripts and
configurations added, with six router threads and four sign-off cores::

    make kit-update
    signoff run signoff/tile_eco.toml -j 4 --only timing \
        -D layout=build/tile/final/nbldpc_tile --out build/signoff/eco.tile_frozen_kit.timing
    make eco-tile eco-tile-views check-eco-unchanged
    signoff run signoff/tile_eco.toml -j 4 --only logic,timing,layout --out build/signoff/eco.tile_eco.part
    signoff run signoff/tile_eco.toml -j 4 --only decks --out build/signoff/eco.tile_eco.decks
    signoff run signoff/tile_eco.toml -j 4 --only layout --out build/signoff/eco.tile_eco.layout

2 Results
=========

The table below gives the sign-off figures of the three states. Setup is at
SS and hold at FF, with 5% OCV. A figure in parentheses is the worst slack
where no endpoint fails, and hold is the same end in both modes.

=========================  ======  ============  ==========  =============  ===========  ===========  =======
State                      Run     Setup func    TNS func    Setup shift    Hold FF      Worst slew   Cells
                                   (ps)          (ps)        (ps)           (ps)         SS (ps)      changed
=========================  ======  ============  ==========  =============  ===========  ===========  =======
Frozen, installed kit      17      0 (+120.1)    0           0 (+5,745.5)   0 (+7.8)     232.1        .
Frozen, updated kit        E1      0 (+114.4)    0           0 (+5,745.2)   0 (+8.4)     243.5        .
ECO, updated kit           E2      0 (+114.4)    0           0 (+5,745.2)   0 (+8.4)     243.5        0
=========================  ======  ============  ==========  =============  ===========  ===========  =======

The copy's rules raised the tile's extracted wire capacitance from
81.05 pF to 88.58 pF (x1.093). The worst setup path stayed the same and
lost 5.7 ps, and hold rose by 0.65 ps, because the update slows wires only.
The worst slew and load are on the same pins as before, well within their
limits. Run E1 reported::

    setup/func/SS   0.1144 ns (at least 0), u_vnu.u_combine.s1_q_only[0]$_DFF_P_/QN to u_vnu.u_combine.s2_q_rank[9][3]$_DFF_P_/D
    hold/func/FF    0.008403 ns (at least 0), u_cnu.g_lane[2].u_lane.u0_kept[10]$_DFFE_PP_/QN to u_cnu.g_lane[0].u_lane.u_ecu.a_current[14]$_DFFE_PP_/SI
    slew/func/SS    0 pins over; worst remap9833/B 0.2435 ns (at most 0.32)
    capacitance/func/SS  0 pins over; worst _051227_/Y 12.08 fF (at most 23.04)

The loss is smaller than the 13.8 to 24.4 ps that the placement runs of
*Kit update margin* gave for a fixed layout, and the frozen margin of at
least 25 ps was not needed.

3 What the ECO changed
======================

The stage counted the banned cells by a query of the frozen database, timed
it with the copy's extraction, and found nothing to repair, as its report
(``build/tile_eco/reports/eco.rpt``) and its log show::

    banned_listed                122
    banned_instances             0
    before_setup_ws_ps           102.1
    before_hold_ws_ps            7.5
    before_slew_failing          0
    before_cap_failing           0
    setup_ends                   0 (under 0.0 ps)

    eco: 0 banned cells swapped to LVT
    eco: slew repair sees 0 slew and 0 load violations
    eco: repair_timing -setup sees 102.1 ps at SS
    eco: hold repair sees 7.5 ps at FF against a floor of 7.5 ps

Setup repair ran and found no failing end. Slew and hold repair run only
where something fails: run anyway, hold repair padded 379 ends that meet
hold narrowly with 342 buffers, which no limit asks for.

The stage therefore added, resized, moved and removed no cell and routed no
net again. The fill was placed again exactly as before, so the ECO's DEF
and netlist equal the frozen ones byte for byte, as ``make
check-eco-unchanged`` reports::

    build/tile_eco/final/nbldpc_tile: cells_added              0
    build/tile_eco/final/nbldpc_tile: cells_removed            0
    build/tile_eco/final/nbldpc_tile: cells_resized            0
    build/tile_eco/final/nbldpc_tile: cells_moved              0
    build/tile_eco/final/nbldpc_tile: def_lines_differing      0
    build/tile_eco/final/nbldpc_tile: netlist_lines_differing  0

On a copy of the DEF with one inverter moved by four sites (0.216 um) the
same check reported ``cells_moved 1`` and 2 differing lines, and failed. Its GDS was streamed from the copy's LEF and
cell layouts. The LEF written from the ECO database kept all 607 pins of
the frozen LEF, which the array ECO takes unchanged, and the SS, TT and FF
timing views were written again from the ECO on the updated kit, each in a
session of its own. ``make check-banned-eco`` found no banned cell among the
53,695 instances of the ECO netlist, and its SLVT share is 1.7%.

The stage's repairs were tried on planted inputs in a scratch folder.
With three INVxp33 cells changed to the banned SLVT cell, it counted
``banned_instances 3`` and made them INVx1_ASAP7_75t_L, because the same
drive is on the platform's dont-use list, and routed their 6 nets again
without a violation. With two AND2x2 cells and one SDFHx1 changed to SLVT,
it made them LVT of the same drive. A first version kept the wires of such
swaps and skipped the detailed route, and extraction then stopped on 11
open nets, because the incremental global route had dropped their wires.
The detailed route now runs after any change, and that case ended with no
violation and no banned cell. With the period cut to 1,060 ps (WNS -13.9 ps
at 11 ends), setup repair resized 13 cells, mostly to LVT, and reached
+5.9 ps with hold unchanged at +7.5 ps. One NOR2 that grew moved by 0.1 um
in legalization, and 3 nets were routed again. With the period cut to
900 ps the stage stopped with ``setup, slew or load still failing``.

4 Sign-off of the ECO
=====================

Of the logic, timing and layout groups, every check passed except
``frozen``, which could not run::

    ERROR frozen       0 of 1 items passed, 30 s
            error run: frozen.start is the final layout itself
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  rtl          7 of 7 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1004 s
    SIGNOFF FAIL tile_eco (not signed off): 19 passed; failed: frozen; not applicable: antenna

The check compares the final DEF with ``frozen.start`` and refuses a pair
that is the same file content, which an ECO that changes nothing gives. It
stands in the pending list as a ``tool:`` row, and ``make
check-eco-unchanged`` stands in for it while the ECO is empty.

The first GDS of the ECO failed lvs, with all 568,188 cells off their
places and 1,214,364 wires and vias missing. The stream named the copy's
LEFs by relative paths, which the DEF reader takes from the DEF's folder,
so every cell lost its LEF with only a warning. ``eco/eco.mk`` now gives
them in full, and the decks then passed on the new GDS::

    PASS  lvs          7 of 7 items passed, 184 s
    PASS  drc          3 of 3 items passed, 1166 s

The layout group was run again on that GDS and passed. Power on the
workload rose from 65.08 mW to 65.28 mW, and the static drop from 0.89% to
0.92% against 1.0%.

5 Not run
=========

The function and project groups (bench, gate simulation, coverage,
mutants, lock, levels, goals, record) were not run on the ECO, so no whole
run of ``signoff/tile_eco.toml`` exists yet. The ``frozen`` check stays
failed while the ECO changes no cell.
