.. ===========================================================================
.. array_framing.rst : run 18, array rebuilt with the framing check
.. ===========================================================================

===================================================
Run 18: array rebuilt with the links' framing check
===================================================

1 Run
=====

Commit 6f4d742 added the framing check of both input links to the array
(design review case S6): the dealer and the reference FIFO compare each
accepted beat's last flag with their beat count, and the register block
gains two sticky STATUS bits and two counters. Only the array's RTL
changed, so the tile's netlist and layout are those of run 17. The array
was synthesized and laid out again with the unchanged scripts, and its
sign-off groups were run on the result::

    make tile-gds tile-views tile-final array-gds array-final
    signoff run signoff/array.toml -j 4 --only timing,layout --out build/signoff/array.tl
    signoff run signoff/array.toml -j 3 --only logic --out build/signoff/array.logic

Synthesis, placement, the tree and routing took under two minutes, with no
router marker. The later RTL assertions of commit f6bd02c leave both
netlists byte for byte as in this run (SHA-256 ``c83fac5e...`` for the
tile and ``122ee7b3...`` for the array), so this layout is also the
frozen point's.

2 Results
=========

Every check of the three groups passed, structure included, now that
``frm_last`` and ``ref_last`` are read and have left the unread-input
allowance. The table below compares the array with run 17.

=======================  ==============  ==============
Figure                   Run 17          Run 18
=======================  ==============  ==============
Placed instances         24,966          24,689
Cell area (um2)          3,719           3,771
Setup at SS (ps)         +89.0           +86.7
Hold at FF (ps)          +7.7            +8.4
Worst slew at SS (ps)    218.7           225.5
Router markers           0               0
=======================  ==============  ==============

The worst paths are the same kinds as before::

    setup/func/SS   0.08666 ns (at least 0), trc_row0_in[37] to u_trace_west0.lane_out[37]$_DFF_P_/D
    hold/func/FF    0.008385 ns (at least 0), csr_wdata[0] to u_csr_front.write_data[0]$_DFFE_PP_/D
    slew/func/SS    0 pins over; worst u_spine0.idle_out[0]$_DFF_P_/D 0.2255 ns (at most 0.32)

The power and drop of this run are estimates without the tile's own power,
because no whole tile run of the same GDS was in the build folder, and are
not quoted. The bench, mutants, gate simulation and decks ran in the full
sign-off (run 20).
