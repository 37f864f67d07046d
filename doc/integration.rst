.. ===========================================================================
.. integration.rst : notes for chip integration of the decoder array
.. ===========================================================================

===============================
Decoder array integration notes
===============================

1 Hand-off views
================

The array is handed over as one hardened block, ``nbldpc_array``, with the
eight tiles inside it, in three sets. The frozen set is made on the
installed ASAP7 platform. The ECO set is made on the updated kit copy that
``make kit-update`` builds (*Kit update*, section 1), from the ECO
databases. The ECO changed no cell, so both sets hold the same layout, and
they differ in their timing views, SPEF and cell libraries. The 1.0 GHz set
is release 1.1, the faster speed grade, built again on the updated kit copy
from the same RTL with core_clk at 1.000 ns (section 6). ``make handoff
SET=frozen``, ``SET=eco`` and ``SET=1ghz`` build the views below for each
level, into ``build/handoff/SET/LEVEL/``. Each Liberty view
is written in a session of its own with one corner loaded, from the
functional constraints without their input driving cells, so that the fast
view keeps its own clock-to-output delays.

============  ===================================================================
View          Contents
============  ===================================================================
GDS           Layout with the kit's cells as instances; the array's has the tiles merged
LEF           Abstract with pins, obstructions and the supply straps
Liberty       SS, TT and FF timing views of the block's ports
Netlist       The routed Verilog netlist, scan stitched
SPEF          Parasitics of the routed database, one file for every corner
SDC           The functional and scan-shift constraints of the level
============  ===================================================================

The kit has a single set of interconnect values, one extraction rule file
and one wire RC table, with no minimum or maximum RC corner. The sign-off
timing of every corner is extracted with that one set, so one SPEF,
``nbldpc_array.spef`` (``nbldpc_tile.spef`` for the tile), is handed over and
serves SS, TT and FF alike. Only the cell corner differs between them.

The SRAM macros have typical-only timing views in the kit, so every figure
on a path through an SRAM is an estimate, and their power (4 mW per 256x128
and 1.5 mW per 128x64) is the specification's estimate.

2 Clocks and resets
===================

``core_clk`` (850 MHz, or 1.0 GHz in the grade of section 6) enters on the
west edge at the spine and ``reg_clk`` (200 MHz) on the west edge beside the
register port. The two are asynchronous, and the only crossing is the
four-phase register handshake. Both resets are asynchronous inputs, each
released inside the block by a two-stage synchronizer. The chip must hold
each reset for at least two cycles of its clock while the clock runs.

In scan shift, both clocks run at 100 MHz, ``scan_en`` is held at 1, and
chains 0 to 7 (core_clk) and chain 8 (reg_clk) shift on ``scan_in[8:0]`` and
``scan_out[8:0]``.

3 Pins and floorplan
====================

The frame, reference, host, register, clock and reset pins are on the west
edge, beside the head strip that holds the interface logic. The two trace
lanes enter on the west edge and leave on the east edge at the height of the
tiles' lanes, so the log writer's lanes can continue straight across. The
block routes signals on M1 to M7. Its supplies (VDD and VSS) are an M8 and
M9 mesh over the whole die, fed from the chip grid above.

4 Timing at the boundary
========================

Budgets count from the mean clock arrival at the block's registers. The
chip's paths to and from the block must meet them, so the chip's clock tree
must reach the ``core_clk`` pin earlier than its own registers by the
block's insertion delay. The table gives the arrival at the ``core_clk``
registers of both levels after the pin, from the flat timing of run 31
(*Run 31: register port rebuild*).

===========  ==================  ==================
Set          SS                  FF
===========  ==================  ==================
Frozen       608 to 686 ps       385 to 428 ps
ECO          623 to 705 ps       394 to 440 ps
===========  ==================  ==================

======================================  ===========  ===========
Ports                                   Input        Output
======================================  ===========  ===========
frm_*, ref_* (and host_ready)           470 ps       .
host_* (and frm_ready, ref_ready)       .            640 ps
trc_*                                   590 ps       590 ps
csr_* (reg_clk)                         2.0 ns       2.0 ns
scan_* (mode shift)                     4.0 ns       4.0 ns
======================================  ===========  ===========

Every input is characterized with a BUFx4_ASAP7_75t_R driver and every output
with a 4 fF load. The link protocols, the reference contract and the
register map are specified in *Thornaby-NBLDPC ports, records and registers*.

5 Sign-off status
=================

The sign-off verdicts and the open items of each set are given in the
release notes, and each open item stands in ``signoff/pending`` with its
figure. DRC runs on a draw of one fifth of the die's 10 um windows (602 of
3,008 for the array, 71 of 352 for the tile). Further draws covered at
least 172 of the tile's windows and 1,248 of the array's without a marker
outside the stock rules. The rest of each die is not checked by the deck.

6 The 1.0 GHz grade
===================

The grade (release 1.1) is a layout of its own, made on the updated kit
copy, with core_clk at 1.000 ns (1.0 GHz) and every other target of the
specification unchanged. Its outline, pins (shapes, layers and order), macro
places and supply straps on the block's top layers are those of release
1.0, so it takes the same place in the chip floorplan. The cells, the
clock tree and the routing inside differ, and the tile's grid has three more
M5 strap pairs inside the tile.

At the array's ports nothing differs but the clock. The budgets of
section 4 are absolute and hold at 1.000 ns as they are, the register port
and reg_clk are unchanged, and scan shift runs at 100 MHz as before. The
chip's tree must meet the grade's insertion, which the table below gives
as the arrival at the ``core_clk`` registers of both levels after the pin
(flat timing of run 31).

=========  ==================
Corner     Arrival
=========  ==================
SS         664 to 718 ps
TT         498 to 538 ps
FF         401 to 438 ps
=========  ==================

Inside the block, the tile's budgets for its trace lanes fell to 540 ps and
those of its reset-gated strobes rose to 500 ps (*Tile port budgets*,
section 7), which the chip does not see. The grade's power at the tile is
71.8 mW in the workload at 1.0 GHz, against 65.3 mW at 850 MHz on the same
kit.
