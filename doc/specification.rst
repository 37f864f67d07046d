.. ===========================================================================
.. specification.rst : decoder array specification and plan
.. ===========================================================================

=======================================
Thornaby-NBLDPC decoder array datasheet
=======================================

1 Design
========

The decoder array measures the error floor of a storage controller's short
code. Eight identical tiles each decode one frame at a time. A frame is a
codeword of a (2,8)-regular quasi-cyclic code over GF(64) with 256 symbols and
64 checks, which carries a 128-byte line and 16 bytes of metadata. A tile
decodes with extended min-sum (EMS) on a row-layered schedule and stops on a
zero syndrome, following the forward-backward check-node scheme of *Memory
Efficient EMS Decoding for Non-Binary LDPC Codes* (section II.B) with 12-entry
lists and 4-bit LLRs (section III.B).

The top level deals frames from the channel-model block to the tiles, checks
each decision against the reference stream, drains results and captured
failures to the host and serves the register port. The implementation is in
ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C) with 5% OCV. The ports,
records and registers are specified in *Thornaby-NBLDPC ports, records and
registers*.

The design has two levels. The tile (``nbldpc_tile``) is a hardened partition
placed eight times. The array (``nbldpc_array``) contains the tiles, the spine
registers and the interface logic.

2 Code and number formats
=========================

2.1 Field
---------

GF(64) elements are 6-bit vectors in the polynomial basis with the primitive
polynomial x^6 + x + 1. Addition is the bitwise exclusive OR. Multiplication
is the polynomial product reduced by that polynomial.

2.2 Code
--------

The base matrix has 2 block rows (layers, L = 0 or 1) and 8 block columns
(b = 0 to 7). Entry (L, b) holds a shift s(L, b) from 0 to 31 and a nonzero
coefficient h(L, b). Check j (0 to 31) of layer L is check c = 32L + j. Its
edge b joins symbol

    v(L, j, b) = 32b + ((j + s(L, b)) mod 32)

and the check is satisfied when the sum over b of h(L, b) x(v) is zero. Each
symbol has exactly one check in each layer. Rate is 3/4: 192 information
symbols carry 1,152 bits.

2.3 Lists
---------

A list is 12 entries of a 6-bit symbol and a 4-bit LLR, 120 bits in all.
Entry k occupies bits 10k+9 to 10k, with the symbol in bits 10k+5 to 10k and
the LLR in bits 10k+9 to 10k+6. Every list obeys four rules:

- entries are in order of non-decreasing LLR
- entry 0 has LLR 0
- an entry with LLR 15 is absent, and its symbol field is 0
- the symbols of the present entries are distinct

A channel list is the list of the 12 likeliest symbols of one position, given
by the channel-model block. Multiplying a list by a field element multiplies
the symbol of every present entry and keeps the order.

3 Decoding algorithm
====================

The algorithm below is bit-exact. The reference model implements it, and the
RTL and the model must agree on every decision and iteration count.

3.1 Combination
---------------

The combination comb(P, Q) of two lists, used by the variable-node unit, forms
candidates in this order:

1. For each present entry k of P (in index order): the symbol P.sym(k) with the
   sum P.llr(k) + q, where q is the LLR of the present entry of Q with that
   symbol, or 15 if Q has none.
2. For each present entry m of Q (in index order) whose symbol is not the
   symbol of any present entry of P: the symbol Q.sym(m) with the sum
   Q.llr(m) + 15.

The candidates are sorted by sum, ties kept in the order formed. The result
is the first 12 candidates. With s0 the sum of the first, entry r has the LLR
min(sum - s0, 15), and an entry whose LLR is 15 becomes absent (symbol 0).
Missing entries are absent. The subtraction of s0 is the V2C offset: it
normalizes every list so that its first entry has LLR 0. Sums are not
saturated before the subtraction.

A list Q with every entry absent stands for "no message". comb(P, Q) then
returns P unchanged, which is how the first iteration's layer 0 uses the
channel lists alone.

3.2 Elementary operation
------------------------

The elementary operation ecu(A, B) of the check-node unit adds the LLRs of
pairs of entries and keeps the 12 best distinct symbols. It keeps a sorted
list S of up to 12 candidates, each a sum of 5 bits (0 to 30, with 31 marking
an empty slot), an index i into A and an index j into B.

1. S starts as the 12 candidates (A.llr(i) + B.llr(0), i, 0) for i = 0 to 11,
   in index order. Because B.llr(0) is 0 this is A's order.
2. Sixteen pops follow. Each removes the first candidate (s, i, j) of S. If
   j < 11, the candidate (A.llr(i) + B.llr(j + 1), i, j + 1) is inserted
   after every remaining candidate whose sum is less than or equal to its own.
   If j = 11, nothing is inserted and S shrinks by one slot.
3. A popped candidate with s < 15 whose symbol A.sym(i) + B.sym(j) is not yet
   in the output is appended to the output as that symbol with the LLR s,
   while the output holds fewer than 12 entries. An empty slot (sum 31) is never appended.
4. After the sixteenth pop, the output is padded with absent entries.

The first pop is always (0, 0, 0), so entry 0 of the output has LLR 0. The
operation takes exactly 16 cycles in the RTL.

3.3 Check-node update
---------------------

A check of layer L with edges b = 0 to 7 receives the V2C lists U0 to U7 and
produces the C2V lists V0 to V7 by the forward-backward scheme, with these
exact argument orders:

==========  ===============================================================================  =====
Operation   Definition                                                                       Count
==========  ===============================================================================  =====
Forward     F1 = ecu(U1, U0), Fk = ecu(Uk, Fk-1) for k = 2 to 6                              6
Backward    B6 = ecu(U6, U7), Bk = ecu(Uk, Bk+1) for k = 5 to 1                              6
Merge       V1 = ecu(U0, B2), Vk = ecu(Fk-1, Bk+1) for k = 2 to 5, V6 = ecu(U7, F5)          6
Ends        V0 = B1, V7 = F6                                                                 0
==========  ===============================================================================  =====

3.4 Variable-node update
------------------------

The V2C list of edge b of check (L, j) for symbol v = v(L, j, b) is

    U_b = h(L, b) x comb(CH(v), C(1-L, v))

where CH(v) is the channel list and C(1-L, v) is the latest C2V list of v from
the other layer, held in the symbol domain. The C2V list of the edge is
stored as C(L, v) = h(L, b)^-1 x V_b. In the first iteration's layer 0, C(1,
v) is "no message".

When a check of layer 1 completes, each of its symbols gets its a-posteriori
list and hard decision:

    APP(v) = comb(comb(CH(v), C(0, v)), C(1, v))
    d(v)   = symbol of entry 0 of APP(v)

Because comb commutes with multiplication by a field element, the tile forms
APP(v) as h^-1 x comb(U_b, V_b) from the lists that the check used and made.

3.5 Schedule and stop
---------------------

An iteration processes all 32 checks of layer 0 and then all 32 of layer 1.
The result of a layer does not depend on the order of its checks, because the
checks of one layer share no symbol. At the end of each iteration the
syndrome of the hard decisions d(v) is computed. The frame stops as converged
when every check is satisfied, or as not converged when the iteration count
reaches MAX_ITER. The syndrome is not checked before the first iteration, so
every frame takes at least one. The unsatisfied-check mask is the set of
checks not satisfied at the stop.

4 Throughput
============

An elementary operation takes 16 cycles and a check 18 operations. With
``ELEMENTARY_UNITS`` = E, each unit runs one check at a time, so an iteration
takes about 64 x 18 x 16 / E cycles plus the iteration barrier and the stalls
at the layer boundary. The goal is iteration_cycles x E of at most 19,500,
measured by the testbench's workload run as the decoding cycles of a
sustained run of back-to-back frames, from the first frame's start to the
last frame's result, divided by the iterations decoded.

=====  ======================  =========================  ===============
E      Ideal cycles/iteration  Rounds of checks per lane  Budget / E
=====  ======================  =========================  ===============
4      4,608                   16                         4,875
5      3,744 (13 rounds)       12.8                       3,900
6      3,168 (11 rounds)       10.7                       3,250
8      2,304                   8                          2,437
=====  ======================  =========================  ===============

The table shows why the unit count is taken where 64 divides evenly or
nearly: at 6 units the tail of each iteration leaves two units idle for a
whole check, which leaves 82 cycles for the barrier and the boundary.

5 Tile microarchitecture
========================

5.1 Units
---------

The tile contains the units below.

==============  =================================================================================
Unit            Function
==============  =================================================================================
ecu             One elementary operation every 16 cycles: sorter, pop and insert loop, duplicate filter, two result registers
cnu             E lanes, each one ecu with its operation sequence, V2C requests, C2V output, forward memories u_fwd0 and u_fwd1
vnu             V2C requests (read channel and C2V memories, combine, multiply), C2V writes (divide, write queue), APP (combine, divide, write u_app)
sequencer       Base-matrix and MAX_ITER registers, check issue, 256-bit pending mask, iteration count, barrier and stop
syndrome        Hard decisions into 64 check sums, zero test and unsatisfied-check mask
capture         Buffer roles, verdicts, result and capture records, release and replay commands
frame_load      Inbound beats into the LOAD buffer, configuration writes, frame counter
trace_stage     One register stage of the trace lane
==============  =================================================================================

5.2 Memories
------------

Each tile has eight single-port SRAMs behind two wrappers, ``sram_256x128``
(macro fakeram_256x128) and ``sram_128x64`` (macro fakeram7_128x64). Each
wrapper registers the request (enable, write, address, data) and the read
data next to the macro. A read requested in cycle t returns its data in
cycle t+3. A write requested in cycle t is in the macro after cycle t+1.

==============  ========  ============================================================================
Instance        Size      Contents and access
==============  ========  ============================================================================
u_chbuf0..2     256x128   Channel list (119:0) and reference symbol (125:120) of symbol v at address v. Port by role: LOAD to frame_load, DECODE to vnu, DONE, HOLD and WAIT to capture
u_app           256x128   APP(v) at address v. Written by vnu, read by capture for the result record
u_c2v0, u_c2v1  256x128   C(0, v) and C(1, v) at address v. Read and written by vnu
u_fwd0, u_fwd1  128x64    Forward lists F1 to F5 of lane n at address 16n + k - 1, bits 63:0 in u_fwd0 and 119:64 in u_fwd1
==============  ========  ============================================================================

The simulation models of both macros are the project's own: a write
overwrites the word, a read returns the word one cycle later, and the output
is unknown after a cycle without a read.

Every list written to a memory has its entries in LLR order, LLR 0 in its
first entry and symbol 0 in every absent entry. No memory is accessed while
its tile is in reset. The units see a core reset behind the tile's port
register and clear their enables at its second core_clk edge, so the enable
at the macro is low from the third edge until the release.

5.3 Elementary unit
-------------------

The sorter holds 12 slots of a 5-bit sum, the LLR of the A entry, the A index
(binary) and the B index (one-hot). In each cycle the first slot is popped,
the LLR of B at the next index is added to the popped A LLR, the sum is
compared with the 11 remaining slots, and the new candidate is inserted. This
loop closes in one cycle. The duplicate filter compares the popped symbol with
the entries already appended to the result register in the same cycle, so
every entry of the result is final at the end of the cycle that appends it.

The unit has two result registers, W0 and W1, each with an entry count;
entries at or beyond the count read as absent. From the second cycle of
an operation, those entries of the register being filled hold LLR 15 and
symbol 0. Between operations the sorter's slots hold their values. The B
input of an operation is one of them. An external B list is loaded into the
result register that the operation reads, at the start of the operation.
Because the initial sorter needs only A (B's entry 0 has LLR 0), the next
operation can chain on a result whose last entries are still being appended:
the entry with B index j+1 is first needed by the pop after the one that
reaches index j. The A list is held in a register for the whole operation,
and the next A list is staged beside it.

5.4 Check-node unit
-------------------

Each lane runs the 18 operations of one check in the fixed order below, so
each chained B is the result register written one or two operations before.

====  ==========  ====================  ==========  ========  ===============
Step  Operation   A                     B           Result    Output
====  ==========  ====================  ==========  ========  ===============
1     F1          U1                    U0 into W1  W0        F1 to memory
2     F2          U2                    W0          W1        F2 to memory
3     F3          U3                    W1          W0        F3 to memory
4     F4          U4                    W0          W1        F4 to memory
5     F5          U5                    W1          W0        F5 to memory
6     F6          U6                    W0          W1        V7
7     V6          U7                    W0 (F5)     W1        V6
8     B6          U6                    U7 into W0  W1        .
9     V5          F4 from memory        W1 (B6)     W0        V5
10    B5          U5                    W1          W0        .
11    V4          F3 from memory        W0 (B5)     W1        V4
12    B4          U4                    W0          W1        .
13    V3          F2 from memory        W1 (B4)     W0        V3
14    B3          U3                    W1          W0        .
15    V2          F1 from memory        W0 (B3)     W1        V2
16    B2          U2                    W0          W1        .
17    V1          U0                    W1 (B2)     W0        V1
18    B1 = V0     U1                    W1          W0        V0
====  ==========  ====================  ==========  ========  ===============

A result is copied out in the first cycle of the next operation, before the
next operation's first append (which always writes entry 0 and resets the
count). Output lists go to the lane's output buffer with their edge, and for
layer 1 with the U list of the same edge, which is the lane's current A at
that moment except for V0, whose U0 the lane keeps from step 17. The check
and layer of V0 are taken when step 18 ends and held until the next step 18
ends.

A lane asks for the lists of its next operation during the current one and
starts an operation only when its inputs are staged. A lane takes its next
check from the sequencer during step 18, so checks follow each other without
a gap when the inputs are ready.

5.5 Variable-node unit
----------------------

The unit accepts one request a cycle from a fixed-latency pipeline: address
computation, memory read (3 cycles), symbol matching, ranking of the 24
candidates, selection, normalization and multiplication. V2C requests read
the DECODE buffer and the C2V memory of the other layer. C2V outputs are
divided by the edge coefficient in a path of their own and written through a
write register. Each C2V memory has an arbiter that gives writes priority, so
a V2C request that reads a memory with a write in the same cycle waits at the
input of the pipeline. Because writes have priority and come at most one a
cycle, the write queue never holds more than one entry. A symbol's pending
bit clears in the cycle that its write request goes to the memory wrapper,
which keeps requests in order. A read can never hit a queued write, because
a check whose symbols are pending is not issued. An assertion in the unit
checks this in every simulation. For layer
1, the APP of each edge is combined in the same pipeline, divided, written to
u_app and passed to the syndrome unit as a hard decision. APP writes wait
while capture still reads the previous frame's decisions.

5.6 Sequencer
-------------

The sequencer keeps each BASE coefficient with its inverse, which is 0 for
coefficient 0, also after a reset. It issues the checks of the current
layer, lowest index first, to a lane that can take one. A check issues only
when none of its symbols is pending. Every check of layer 0 of an iteration
is issued before any of layer 1. The boundary between iterations is a
barrier: no check of iteration k+1 issues until all 256 APP writes of
iteration k are done and the syndrome is known. No work is cancelled.

5.7 Syndrome
------------

Each hard decision d(v) is multiplied by h(0, b) and h(1, b) and added into
the sums of the two checks of v. The sums are cleared at the start of each
iteration. After the 256th decision of the iteration the zero test and the
unsatisfied-check mask are ready.

5.8 Capture and frame load
--------------------------

frame_load writes beats 1 to 256 of a frame to the LOAD buffer at addresses 0
to 255 and keeps the header's sequence number for the buffer. capture owns
the roles of the three buffers, each buffer's sequence number and 64-bit
unsatisfied-check mask, the verdict queue and the two record generators.
A result record reads u_app and the DONE buffer in step, so decision beat k
and reference beat k leave together. A frame's buffer is DECODE in every
cycle from the one after its decode is accepted until the decode ends, while
a replay leaves HOLD in place. u_app is read during the next frame's
layer 0, which writes no APP.

6 Array microarchitecture
=========================

The array's units are listed below.

==============  ========================================================================================
Unit            Function
==============  ========================================================================================
frame_dealer    Picks the next tile whose frm_free is high, prepends the header, merges reference symbols
ref_packer      FIFO of 24 reference beats, one symbol per frame beat
spine_stage     One register stage per column on the outbound and return buses and the tile controls
checker         Compares decisions with reference symbols, classifies, sends the verdict, forms the trailer
host_drain      Grants one tile at a time, buffers the return bus, drives the host link
csr_front       reg_clk side of the register port
csr_core        Registers, counters, configuration writes to the tiles
trace_end       Top register of a trace lane at each end
reset_sync      Asynchronous-assert, synchronous-release reset of one domain
==============  ========================================================================================

Tiles 0 to 3 form the northern row (columns 0 to 3 from west to east) and
tiles 4 to 7 the southern row. The outbound bus and the tile controls pass
one spine register per column eastward, and the return bus one per column
westward, so no spine wire spans more than one tile width in a cycle.

7 Clocks, resets and modes
==========================

The clocks and modes are fixed as below. The SDC clock names are the port
names.

=========  ===========  =======================  =================  ==============================================
Clock      Port         Mode func                Mode shift         Domain
=========  ===========  =======================  =================  ==============================================
core_clk   core_clk     1.176 ns (850 MHz)       10.0 ns            Tiles, spine, dealer, checker, drain, csr_core
reg_clk    reg_clk      5.0 ns, asynchronous     10.0 ns            csr_front
=========  ===========  =======================  =================  ==============================================

Uncertainty is 35 ps for setup and 8 ps for hold on every clock in both
modes. The register request crosses to core_clk through a two-flop
synchronizer with address and data held stable, and the acknowledge returns
the same way. These are the only crossings.

Each domain has a reset synchronizer. A third synchronizer brings reg_rst_n
into core_clk for the core-side registers of the register handshake, so a
core reset never cuts an acknowledge short. All other registers use a
synchronous reset or none, because the kit's scan flops have no asynchronous
reset. frm_ready, ref_ready, host_valid and the tiles' inbound strobes are
also gated by the asynchronously asserted output of the core reset
synchronizer, so no beat is taken at the first edge of a reset. The dealer's
outbound beat is cleared at that edge, so the spine sees no beat from the
second cycle of a reset until the release.

Scan uses muxed scan flops swapped in after the floorplan and stitched after
placement. Each chain has one clock. ``scan_en`` selects shift and drives
every clock gate's test enable. Mode func holds ``scan_en`` at 0 and mode shift
at 1.
