.. ===========================================================================
.. interface.rst : ports, records and registers of tile and array
.. ===========================================================================

============================================
Thornaby-NBLDPC ports, records and registers
============================================

1 Conventions
=============

Every port of both levels is synchronous to ``core_clk`` except the register
port (``csr_*``), which is synchronous to ``reg_clk``, and the two reset
inputs. A transfer on a valid/ready link happens in a cycle in which both
valid and ready are high. A bus is little-endian: bit 0 of a packed field is
its least significant bit. A list is 120 bits wide and holds 12 entries as
described in the specification, section 2.

2 Array ports
=============

The array (``nbldpc_array``) has the ports in the table below.

===================  ====  =====  ========  ==================================================
Port                 Dir   Width  Clock     Function
===================  ====  =====  ========  ==================================================
core_clk             in    1      .         Decoder clock, 850 MHz
reg_clk              in    1      .         Register port clock, 200 MHz, asynchronous
core_rst_n           in    1      async     Reset of the core_clk domain, active low
reg_rst_n            in    1      async     Reset of the reg_clk domain, active low
frm_valid            in    1      core_clk  Frame beat valid
frm_data             in    128    core_clk  Frame beat, a channel list in bits 119:0
frm_last             in    1      core_clk  Last beat of a frame (beat 255)
frm_ready            out   1      core_clk  Frame beat accepted
ref_valid            in    1      core_clk  Reference beat valid
ref_data             in    64     core_clk  Reference beat, packed symbols
ref_last             in    1      core_clk  Last beat of a frame's reference (beat 23)
ref_ready            out   1      core_clk  Reference beat accepted
host_valid           out   1      core_clk  Record beat valid
host_data            out   128    core_clk  Record beat
host_last            out   1      core_clk  Last beat of a record
host_ready           in    1      core_clk  Record beat accepted
csr_req              in    1      reg_clk   Register request, four-phase
csr_write            in    1      reg_clk   1 for a write, 0 for a read
csr_addr             in    16     reg_clk   Byte address
csr_wdata            in    32     reg_clk   Write data
csr_ack              out   1      reg_clk   Register acknowledge, four-phase
csr_rdata            out   32     reg_clk   Read data, valid while csr_ack is high
trc_row0_in          in    144    core_clk  Trace lane of the northern row, west end
trc_row1_in          in    144    core_clk  Trace lane of the southern row, west end
trc_row0_out         out   144    core_clk  Trace lane of the northern row, east end
trc_row1_out         out   144    core_clk  Trace lane of the southern row, east end
scan_en              in    1      .         Scan shift enable, 0 in functional mode
scan_in              in    9      .         Scan chain inputs
scan_out             out   9      .         Scan chain outputs
===================  ====  =====  ========  ==================================================

Scan chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``reg_clk``.
Chain k (0 to 7) runs through the eight chains of tile k in order and then
through the top's own segment k. The scan outputs are driven low in the RTL
and are connected when the chains are stitched.

2.1 Frame link
--------------

A frame is 256 beats, one channel list per beat for symbols 0 to 255 in order,
with ``frm_last`` on beat 255. Bits 127:120 of a beat are ignored. The array
merges symbol n of the frame's reference into beat n, so a frame beat is taken
only once the reference symbol of that beat has been received. ``frm_ready``
is low while ``run_enable`` (CONTROL bit 0) is clear, while no tile can take a
frame, while the reference symbol is missing, while the core domain is in
reset, and in the cycle in which a register write is forwarded to the tiles.

A frame takes a free tile when its first beat is offered while
``run_enable`` is set, before that beat is accepted and even while its
reference symbol is missing. From then on that tile is not idle.

2.2 Reference link
------------------

The reference of a frame is 24 beats of 64 bits, with ``ref_last`` on beat
23. Symbol n occupies bits 6n+5 to 6n of the 1,536-bit word formed by beat 23
down to beat 0 (beat 0 in bits 63:0). The array holds one frame of reference
(24 beats). ``ref_ready`` depends only on that space, on ``run_enable`` and
on reset, never on the frame link: like ``frm_ready`` it is low while
``run_enable`` is clear, and it follows a change of ``run_enable`` one cycle
later.

The channel-model block must send a frame's reference without waiting for
that frame to be accepted, and may send it up to one frame ahead of the frame.
Frames and references pair in order. A core reset empties the reference
FIFO and drops the frame in flight, so after it the channel-model block
restarts both links at the first beat of one frame, its reference beat 0
and its frame beat 0, before the host sets ``run_enable``; neither link
takes a beat until then.

2.2.1 Framing check
~~~~~~~~~~~~~~~~~~~

Frames are delimited by the beat counts of the two links, not by their last
flags. Each accepted beat's last flag is compared with the count, which
expects ``frm_last`` on frame beat 255 and ``ref_last`` on reference beat 23
only. Every beat whose flag disagrees sets a sticky STATUS bit (bit 2 for the
frame link, bit 3 for the reference link) and adds one to FRM_LAST_ERRORS
or REF_LAST_ERRORS (section 6). A frame with one beat too few or too many
therefore counts two such beats, the one where the flag was expected and the
one where it came.

Nothing else changes. The frame is dealt and decoded by the count, so after a
short or long frame every later frame, or its reference, is shifted by the
missing or extra beats, and its result is counted as usual. The host reads
STATUS bits 2 and 3 with the counters, and a run in which either bit is set
gives no valid error-rate figures from the first misframed frame on. It
recovers by a core reset and a restart of both links as described above.

2.3 Host link
-------------

Records leave in completion order, one at a time, and a record's beats are
never interleaved with another's. ``host_valid`` stays high and
``host_data`` stable until the beat is accepted. The two record types are
described in section 4.

2.4 Register port
-----------------

An access is a four-phase handshake. The host drives ``csr_write``,
``csr_addr`` and ``csr_wdata`` and then raises ``csr_req``, and holds all of
them until ``csr_ack`` rises. The array performs the access, then raises
``csr_ack`` with ``csr_rdata`` valid (zero for a write). The host lowers
``csr_req``, and the array lowers ``csr_ack``. The next request may be raised
once ``csr_ack`` is low. ``csr_rdata`` holds its value while ``csr_ack`` is
high.

No access waits for the frame, reference or host links. A COMMAND write is
acknowledged once the tile has taken it, so a TILE_STATUS read after the
acknowledge shows its effect. Outside a reset, ``csr_ack`` rises at most five
``reg_clk`` periods plus 24 ``core_clk`` periods after ``csr_req``.

2.5 Trace lanes
---------------

Each lane is a 144-bit word per cycle with no flow control. ``trc_row0_out``
equals ``trc_row0_in`` delayed by exactly 6 ``core_clk`` cycles, and likewise
for row 1. Reset does not clear the lane registers' function: a lane carries
whatever its input carried 6 cycles earlier, also during and after a reset
of either domain.

3 Tile ports
============

The tile (``nbldpc_tile``) has the ports below. All are synchronous to
``core_clk``. Every tile port is registered in the array's spine stage of the
tile's column, in both directions.

===================  ====  =====  ==================================================
Port                 Dir   Width  Function
===================  ====  =====  ==================================================
core_clk             in    1      Decoder clock
rst_n                in    1      Synchronous reset, active low (the array's synchronized core reset)
frm_valid            in    1      Inbound beat for this tile
frm_cfg              in    1      1: the beat is a configuration write, 0: a frame beat
frm_last             in    1      Last beat of a frame
frm_data             in    128    Frame beat or configuration write
frm_free             out   1      The tile takes a whole frame starting in the next cycle
res_request          out   1      A record is ready and not yet started
res_grant            in    1      The tile may send record beats
res_valid            out   1      Record beat valid
res_last             out   1      Last beat of a record
res_data             out   128    Record beat
vrd_valid            in    1      Verdict for the oldest decoded frame awaiting one
vrd_capture          in    1      1: capture the frame, 0: free its buffer
cfg_status           out   32     Tile status, see section 5.3
trc_west             in    144    Trace lane input
trc_east             out   144    Trace lane output, registered once
scan_en              in    1      Scan shift enable
scan_in              in    8      Scan chain inputs
scan_out             out   8      Scan chain outputs
===================  ====  =====  ==================================================

3.1 Inbound beats
-----------------

A frame at the tile is 257 beats. Beat 0 is a header with the frame's
sequence number in bits 47:16. Beats 1 to 256 hold the channel list of
symbols 0 to 255 in bits 119:0 and the reference symbol in bits 125:120, and
``frm_last`` marks beat 256. The beats of one frame arrive in order and may
have gaps, because the frame link and the reference link can pause. A frame beat is only sent while ``frm_free`` has been seen high, and
the array allows for the spine delay: ``frm_free`` falls within one cycle of
the header beat and the array sends no second frame until it has seen
``frm_free`` low and high again.

A configuration write is one beat with ``frm_cfg`` high: bits 7:0 hold the
tile register address and bits 39:8 the data. BASE and MAX_ITER writes never
occur inside a frame. A COMMAND write can arrive between any two beats of a
frame, also at the tile that is loading it, and is taken at once while the
load goes on.

3.2 Record beats
----------------

``res_request`` is high while the tile has a record that it has not started.
It falls in the cycle after the record's first beat. The tile sends a beat
only in a cycle in which ``res_grant`` is high, and may pause inside a record
while ``res_grant`` is low. After the last beat of a record, the tile sends no
beat until it has seen ``res_grant`` low. The array therefore never lowers
and raises a grant again once the tile may have sent the record's last beat:
a grant paused for buffer room is raised again only while fewer beats than
the record's length have been received or are in flight.

3.3 Verdicts
------------

Each result record of a frame that is not a replay gets exactly one verdict,
in record order. The array sends it after the record's last beat has reached
the checker. A verdict pulse when no frame awaits one is ignored.

4 Records
=========

4.1 Header beat
---------------

Both record types start with the header beat below.

=======  ==================================================================
Bits     Field
=======  ==================================================================
3:0      Record type: 1 result, 2 capture
6:4      Tile index (0 from the tile, set by the array)
7        Replay: the result of a replay of the held frame
8        Converged: the syndrome was zero at the last iteration
12:9     Iterations decoded, 1 to 15
15:13    Zero
47:16    Frame sequence number, from 0 after reset, one per frame accepted on the frame link
127:48   Zero
=======  ==================================================================

4.2 Result record at the tile
-----------------------------

A tile's result record is 25 beats. Beat 0 is the header. For k from 0 to 11,
beat 2k+1 carries bits 128k+127 to 128k of the 1,536-bit word of hard
decisions, and beat 2k+2 the same bits of the word of reference symbols. In
both words symbol n occupies bits 6n+5 to 6n. Beat 24 carries ``res_last``.

4.3 Result record at the host
-----------------------------

The host's result record is 14 beats: the header with the tile index, the 12
beats of hard decisions, and a trailer beat.

=======  ==================================================================
Bits     Trailer field
=======  ==================================================================
8:0      Symbol errors: decisions that differ from the reference, 0 to 256
10:9     Class: 0 correct (converged, no error), 1 miscorrected (converged with errors), 2 failed (not converged)
11       Capture verdict sent for this frame
12       Replay (copy of the header bit)
127:13   Zero
=======  ==================================================================

A frame's verdict follows CONTROL bits 1 and 2 as they are when its result
record's last beat reaches the checker, before the host takes the trailer.

A replay's record is classified like any other, and no verdict is sent for
it. It counts only in REPLAYS, never in RESULTS, CORRECT, MISCORRECTED,
FAILED, SYMBOL_ERRORS or ITERATIONS, so that those count each frame of the
channel once and give its error rate.

4.4 Capture record
------------------

A capture record is 258 beats at the tile and at the host. Beat 0 is the
header (type 2). Beats 1 to 256 hold the held buffer's words for symbols 0 to
255 as loaded (channel list in bits 119:0, reference symbol in bits 125:120,
other bits zero). Beat 257 holds the frame's unsatisfied-check mask in bits
63:0, where bit c is set when check c (32 x layer + check index) was not
satisfied by the last hard decisions. It carries ``last``.

5 Tile behaviour
================

5.1 Buffer roles
----------------

The three channel-list buffers each hold one of the roles below.

=========  =====================================================================
Role       Meaning
=========  =====================================================================
FREE       Empty
LOAD       Frame beats are being written
READY      Loaded, waiting to be decoded
DECODE     Being decoded
DONE       Decoded, result record pending or sent, waiting for the verdict
HOLD       Captured failed frame, kept for replay
WAIT       Captured while HOLD was occupied, waiting to become HOLD
=========  =====================================================================

Frames are decoded in the order loaded. A verdict of 0 frees the DONE buffer.
A verdict of 1 turns it into HOLD when no HOLD exists, and otherwise into
WAIT. Only a release command frees HOLD. When HOLD is released and a WAIT
buffer exists, the oldest WAIT buffer becomes HOLD at once and its capture
record is sent. Every time a buffer becomes HOLD, its capture record is
queued. ``frm_free`` is low while any buffer is WAIT, so no failed frame is
lost.

5.2 Tile registers
------------------

Tile registers are written by configuration beats. They are reset to the
values given.

=======  ==============  =======  ==========================================================
Address  Name            Reset    Function
=======  ==============  =======  ==========================================================
0x00-0F  BASE[k]         0        Entry k = 8 x layer + block column: shift in bits 4:0, coefficient in bits 13:8
0x10     MAX_ITER        8        Maximum iterations in bits 3:0, where 0 is taken as 1
0x11     COMMAND         .        Bit 0 release HOLD, bit 1 replay HOLD, bit 2 clear sticky status bits
=======  ==============  =======  ==========================================================

Every BASE entry holds coefficient 0 and shift 0 after a reset. A
coefficient of 0 multiplies every symbol on its edge by 0, so while every
coefficient is 0 the V2C, C2V and APP lists hold no symbol but 0 and every
check sum is 0. A frame decoded before any entry is written therefore stops
after one iteration as converged, with every hard decision 0 and an empty
unsatisfied-check mask. At the host its trailer counts each nonzero
reference symbol as a symbol error and gives class 1, or class 0 for an
all-zero reference, and the capture policy applies as usual. A matrix in
which only some coefficients are 0 is not a code, and its decode outcome is
not specified. Writes to other addresses are ignored.

A release is taken when HOLD exists, its capture record has been sent in full,
and no replay of it is queued or decoding. Draining ends when the tile has
sent the record's last beat (TILE_STATUS bit 1), which can be before the host
has taken it. Otherwise it is refused and sets
status bit 5. A replay is taken when HOLD exists, its capture record has been
sent in full, and no replay is queued or decoding. Otherwise it is refused and
sets status bit 4. A taken replay is decoded after the decode in progress, ahead
of any READY frame. A command with several bits set performs the clear first,
then the release, then the replay.

5.3 Tile status
---------------

``cfg_status`` has the fields below. It shows the tile's state one cycle
late, and reads 0x60000080 (idle, three FREE buffers) from the first cycle
after a reset until the tile's state changes.

=======  ===================================================================
Bits     Field
=======  ===================================================================
0        HOLD exists
1        The capture record of HOLD has been sent in full
2        A buffer is WAIT
3        A replay is queued or decoding
4        Replay refused (sticky)
5        Release refused (sticky)
6        Decoding
7        Idle: no buffer in LOAD, READY, DECODE or DONE, no record pending, and no replay queued or decoding
15:8     Frames loaded, modulo 256
23:16    Frames decoded (replays included), modulo 256
27:24    Iterations of the last decode
28       The last decode converged
30:29    Buffers in role FREE, 0 to 3
31       A record is queued or being sent
=======  ===================================================================

6 Array registers
=================

Registers are 32 bits at byte addresses. Only the addresses in the table are
mapped. Every other address, an unaligned one included, is unmapped. Reads of
unmapped addresses return zero, and writes to them or to read-only registers
are ignored. Bits that the table does not name read as zero and are ignored
on write. A read of COMMAND returns zero.

=============  ===============  ======  ========  ==========================================================
Address        Name             Access  Reset     Function
=============  ===============  ======  ========  ==========================================================
0x0000         ID               RO      4E424C44  Identification
0x0004         CONTROL          RW      0x86      Bit 0 run_enable, bit 1 capture failed frames, bit 2 capture miscorrected frames, bits 7:4 maximum iterations
0x0008         STATUS           RO/W1C  1         Bit 0 all tiles idle, bit 1 configuration write refused, bit 2 frame link misframed, bit 3 reference link misframed (bits 3:1 sticky, write 1 to clear)
0x0010         COMMAND          WO      .         Bits 2:0 tile, bit 8 release, bit 9 replay, bit 10 clear the tile's sticky status
0x0020         FRAMES           RO      0         Frames accepted on the frame link
0x0024         RESULTS          RO      0         Result records sent to the host, replays excluded
0x0028         CORRECT          RO      0         Results of class 0, replays excluded
0x002C         MISCORRECTED     RO      0         Results of class 1, replays excluded
0x0030         FAILED           RO      0         Results of class 2, replays excluded
0x0034         CAPTURES         RO      0         Capture records sent to the host
0x0038         REPLAYS          RO      0         Results of replays
0x003C         SYMBOL_ERRORS    RO      0         Sum of the trailers' symbol errors, replays excluded
0x0040         ITERATIONS       RO      0         Sum of the iterations of the results, replays excluded
0x0044         FRM_LAST_ERRORS  RO      0         Frame beats whose frm_last disagrees with beat 255 of the count
0x0048         REF_LAST_ERRORS  RO      0         Reference beats whose ref_last disagrees with beat 23 of the count
0x0100-013C    BASE[k]          RW      0         Base-matrix entry k, as the tile's BASE[k]
0x0200-021C    TILE_STATUS[t]   RO      .         cfg_status of tile t
=============  ===============  ======  ========  ==========================================================

Counters are 32 bits, wrap, and are cleared only by a reset of the core
domain. RESULTS to ITERATIONS, CAPTURES and REPLAYS count a record when the
host takes its last beat.

A write to BASE[k], or one that changes CONTROL bits 7:4, is forwarded to all
tiles only while run_enable, as it was before the write, is clear and all
tiles are idle. Otherwise the whole register, run_enable included, keeps its
old value and STATUS bit 1 is set. A write to CONTROL that
sets run_enable takes effect for the next frame beat. COMMAND is forwarded to
the tile named in bits 2:0 as a write of its COMMAND register.

7 Resets
========

The two reset inputs are asserted asynchronously and released synchronously
by a synchronizer of two stages in each domain. The table gives the state of
the ports in and after each reset.

======================================  ====================================================================
Case                                    Outcome
======================================  ====================================================================
core_rst_n low                          frm_ready, ref_ready and host_valid are low from the moment of assertion, without waiting for a clock edge. Tiles, dealer, reference FIFO, checker, drain, counters and configuration return to their reset values. Records and frames in flight are lost.
core_rst_n high again                   The synchronizer releases the domain on the second core_clk edge after the input rises. frm_ready and ref_ready stay low until run_enable is set; ref_ready rises in the cycle after the write that sets it. The links restart at the first beat of one frame (section 2.2). The first frame accepted has sequence number 0.
reg_rst_n low                           csr_ack and csr_rdata are low from the moment of assertion, without waiting for a clock edge. The register handshake state of both domains returns to idle. Decoding, links and counters continue unchanged.
reg_rst_n high again                    The reg_clk domain is released on the second reg_clk edge. A request raised in the first reg_clk cycle after the release is served.
Register access during a core reset     A request that reaches the core domain while it is in reset is held and performed after the release, so a read returns the register's reset value and a write takes effect. A write performed before the reset asserts is then cleared by it. For a write raised less than one reg_clk period plus four core_clk periods before the reset asserts, either order is possible. An acknowledge that was already high stays high until the host lowers csr_req. Every access is acknowledged exactly once.
Register access during a reg reset      A request raised while reg_rst_n is low is not seen until the release. An access that was in progress when reg_rst_n fell is abandoned: a write may or may not have been performed.
======================================  ====================================================================

8 Ordering
==========

Where two requests meet on one resource, the outcome is as below.

================================================  ===================================================================
Case                                              Outcome
================================================  ===================================================================
Replay while HOLD's capture record is draining    Refused, status bit 4
Release while HOLD's capture record is draining   Refused, status bit 5
Release while a replay is queued or decoding      Refused, status bit 5
Release while a replay's result record is read    Taken; the buffer takes no frame until the record has read it
Replay while another replay is queued             Refused, status bit 4
Capture verdict while HOLD exists                 The buffer becomes WAIT and the tile takes no frame until the release
Release while a buffer is WAIT                    HOLD is freed and the oldest WAIT buffer becomes HOLD at once
Records of several tiles ready together           Sent one whole record at a time, in an order that is free
Results of frames in several tiles                Leave in completion order, which is free between tiles
COMMAND while a frame is loading at the tile      Taken at once between two frame beats, and the load goes on
BASE or MAX_ITER write and a frame at a tile      Never together: these writes are forwarded only while no frame is open
Reference beat ahead of its frame beat            Held in the reference FIFO, up to one frame
================================================  ===================================================================
