.. ===========================================================================
.. README.rst : kit update, updated kit copy and ECO stages
.. ===========================================================================

==========
Kit update
==========

1 Update
========

After the frozen sign-off, the ASAP7 kit is updated in two ways. Every SLVT
sequential cell and the weakest drive of every SLVT combinational function
are withdrawn, and unit wire capacitance rises by 10% on M1 to M5 and by 6% on
M6 and M7. The change applies to the placement estimates and to extraction
alike. Outlines, pins and macros are not affected.

``eco/kit_update.py`` applies the update to a run-time copy of the installed
platform. The installed kit is only read. The copy has the layout of the
platform folder, so the flow takes it in place of the kit through
``PLATFORM_DIR``, and sign-off takes its files by path.

The withdrawn cells are dont-use in the flow from the first synthesis on, and
a netlist that holds one fails ``make check-banned``. The script derives the
set again from the SLVT Liberty at each corner and stops unless the set is the
same at every corner and equal to ``flow/banned_cells.txt``.

2 Running
=========

The copy is built by make into ``build/kit/asap7``::

    make kit-update

The rule deletes the old copy first, because the script refuses a folder that
it has already updated. The script can also be run by hand::

    python3 eco/kit_update.py --kit $FLOW_HOME/platforms/asap7 --out build/kit/asap7

Its options are listed in the table below.

================  ===============================  ============================================
Option            Default                          Meaning
================  ===============================  ============================================
``--kit``         ``$FLOW_HOME/platforms/asap7``   Installed platform, read only
``--out``         ``build/kit/asap7``              New or empty folder for the updated copy
``--banned``      ``flow/banned_cells.txt``        List that the removed set must equal ('' skips)
``--signal-mix``  M2 0.10, M3 0.27, M4 0.23,       Signal wire share by layer
                  M5 0.21, M6 0.19
``--clock-mix``   M4 0.68, M5 0.23, M6 0.09        Clock wire share by layer
================  ===============================  ============================================

The script exits with status 1 and changes nothing when the kit folder lacks
SLVT Liberty for a corner, ``setRC.tcl``, ``rcx_patterns.rules`` or a cell
LEF, when the output folder holds a manifest, is not empty or lies inside the
installed kit, ``$FLOW_HOME``, ``$PDK_ROOT`` or ``/opt``, when a layer of the
update has no capacitance in ``setRC.tcl`` or no table in the extraction
rules, or when the removed sets disagree. It works in a ``.partial`` folder
and renames it only when every step has passed.

3 Changes
=========

The copy differs from the installed platform in the files of the table below.
Everything else, GDS and Verilog models included, is copied unchanged.

=========================================  ==========================================================
File                                       Change
=========================================  ==========================================================
``lib/NLDM/*_SLVT_{SS,TT,FF}_*.lib*``      122 cells removed at each corner: 42 sequential and the 80
                                           weakest drives of 77 functions. The SEQ and DFFHQN*X SLVT
                                           libraries are left with no cell.
``lef/asap7sc7p5t_28_SL_1x_220121a.lef``   113 macros removed, 99 left
``lef/asap7sc7p5t_DFFHQN*X.lef``           The 3 SLVT macros of each removed
``setRC.tcl``                              ``set_layer_rc`` capacitance scaled by layer,
                                           ``set_wire_rc`` capacitance x1.0924 (signal) and
                                           x1.0964 (clock)
``rcx_patterns.rules``                     Coupling and fringe columns of the OVER, UNDER, DIAGUNDER
                                           and OVERUNDER tables of Metal 1 to 7 scaled by layer
``manifest.json``                          New: what was changed
=========================================  ==========================================================

Resistance is not changed anywhere. The RESOVER tables of the rules hold two
spacings and a resistance per row and are left as they are.

The single ``set_wire_rc`` values stand for a mix of layers, so each is scaled
by the mean of the layer factors weighted by the wire share of each layer. The
shares were taken from the tile's global route after the clock tree. Signal
shares are the router's demand on M2 to M6, and clock shares are the guide
lengths of the tree's nets on M4 to M6, its routing layers. The signal
estimate is what placement repair sees. Clocks are ideal at placement, and the
clock tree stage sets its estimate from the M5 layer values, which the copy
scales by 1.10.

4 Use in the flow and at sign-off
=================================

A stage runs on the updated kit with ``PLATFORM_DIR=build/kit/asap7``, as
``make tile-place-updated`` does. Extraction in the router takes the copied
rules as its only model::

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file build/kit/asap7/rcx_patterns.rules

Sign-off uses one set of extraction rules for every ASAP7 corner, the
platform's ``rcx_patterns.rules``. The ``rcx`` key of a ``[[corner]]`` entry
replaces it with the path of the copy. Such a path may not contain
``spef_extractor``, and a name with ``.min.``, ``.nom.`` or ``.max.`` in it must
match the corner's RC, so the copy keeps the kit's file name. The ``lib`` key
replaces the kit's Liberty of that corner, so it lists the five groups of
every flavour in use. At FF the kit holds two SIMPLE RVT files, one a link to
the other, and a pattern that takes both defines those cells twice. The
pattern below leaves the second one out. The ECO configuration adds, for each
of SS, TT and FF::

    [[corner]]
    name = "SS"
    lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2[12]*.lib*"]
    rcx  = "build/kit/asap7/rcx_patterns.rules"

    [platform]
    lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
           "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
    gds = ["build/kit/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

The macros keep their own ``[[macro]]`` views.

5 Manifest
==========

``manifest.json`` in the copy records the source kit, the removed cells by
name and kind, the cells removed and left in each Liberty and LEF file, the
factor of each layer, the ``set_wire_rc`` factors with their layer shares,
and the number of extraction tables scaled on each layer.

6 ECO stages
============

Each level is closed again on the updated copy by a script of its own,
``eco/tile_eco.tcl`` and ``eco/array_eco.tcl``, which starts from the frozen
routed database (``build/tile/final.odb``, ``build/array/final.odb``). The
frozen RTL, constraints and layout scripts are not changed, so make still
rebuilds the frozen databases from them. The stages are run by make::

    make kit-update
    make eco-tile eco-tile-views
    make eco-array
    make check-banned-eco slvt-share-eco check-eco-unchanged

A stage runs in one router session with the copy as ``PLATFORM_DIR``, in
this order:

1. The frozen database is read with the copy's views, and its wires are
   extracted with the copy's rules.
2. Banned cells are counted by a query of the database against
   ``flow/banned_cells.txt``, and timing, slew and load are reported with the
   worst paths and the failing setup ends by class.
3. Each class is repaired at its cause, with the platform's
   ``DONT_USE_CELLS`` barred as well, and the log gives what each repair
   saw. A banned cell becomes the LVT cell of the same function, of the same
   drive where that is allowed. Setup is repaired by sizes and buffers
   without rebuilding logic or removing buffers. Slew and load are repaired
   at the drivers only where the extracted wires break a limit, because the
   repair also buffers by its own estimates, and hold only where an end has
   fallen under the frozen figure, because the repair also pads ends that
   meet it narrowly. Hold is repaired with ``scan_en`` free, as in the flow.
4. New and resized cells are legalized while every other cell is locked,
   and only the nets on changed or moved cells are routed again. Fill is
   placed again, and the database, DEF, netlist and SPEF are written.
5. The stage reports the counts and timing again and stops with an error on
   a banned cell, a failing end, or hold under the frozen figure.

Timing before and after the change is also taken in one session for each
mode and corner (``eco/eco_timing.tcl``), and the figures are collected in
``reports/timing.rpt``. These figures decide, because with both corners
loaded the port budgets count from another mean clock arrival (14 ps
earlier at the array's reference inputs). The rule fails on any negative
slack, slew or load after the change.

The array's stage and timing take the tile ECO's views. The tile's LEF is
the frozen one, copied once a LEF written from the tile ECO database shows
the same outline and pins (``scripts/lef_pins.py``). Each corner's Liberty
view is written again from the tile ECO in a session of its own.

The files of a stage are listed in the table below, for the tile in
``build/tile_eco/`` and for the array in ``build/array_eco/``.

===============================  ============================================
File                             Contents
===============================  ============================================
``final.odb``                    ECO database
``final/``                       ECO DEF, netlist, SPEF and GDS
``abstract/`` (tile)             Frozen LEF and the ECO's Liberty views
``before.spef``                  Frozen wires, extracted with the copy's rules
``eco.log``                      Session log, with what each repair saw
``reports/eco.rpt``              Banned count, figures, classes and paths,
                                 before and after
``reports/changes.rpt``          Cells added, resized, removed and moved, by
                                 kind
``reports/drc.rpt``              Router violations after the ECO's route
``reports/timing.rpt``           Setup, hold, slew and load for each state,
                                 mode and corner, from ``reports/timing/``
===============================  ============================================

7 Sign-off of the ECO
=====================

``signoff/tile_eco.toml`` and ``signoff/array_eco.toml`` include the locked
limits of their level, take the corners and platform files of section 4,
and compare the ECO layout with the frozen DEF under ``[frozen]``. The
layout under test is the ``layout`` entry of ``[vars]``, so the same
configuration times the frozen layout on the updated kit::

    signoff run signoff/tile_eco.toml --only timing -D layout=build/tile/final/nbldpc_tile

The ECO's own targets are checked by ``make check-banned-eco`` (no banned
cell in either ECO netlist) and ``make slvt-share-eco`` (the SLVT share of
each ECO netlist within the specification's limit).

Where the ECO changes no cell, its DEF is the frozen DEF byte for byte, and
sign-off's ``frozen`` check stops with "frozen.start is the final layout
itself". ``make check-eco-unchanged`` stands in for it then: it compares
each ECO DEF and netlist with the frozen ones
(``scripts/eco_unchanged.py``), prints the cells added, removed, resized
and moved and the differing lines, and fails on any difference.
