.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=========================
Design review of the plan
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, in three
parts: ordinary operation, limits and errors, and the budgets. Findings R1 to
R12 come from that review. Findings D1 to D8 were found while the
specification, the RTL and the layout were made. Cases S1 to S5 come from a
second review of the plan, made later by reading alone, and each was run on
the design as it then stood. Cases S6 to S13 were reported against the built
design. The table gives each failing case,
its severity, the fix, and the test or run that covers it. Runs are named as
BENCH:RUN (see *Testbench runs*) and flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame F stops and F+1 starts at once; F+1's first layer-1 APP writes overwrite u_app before F's 256 decisions are read, so F's record carries F+1 symbols.
     - High
     - u_app is written only when a layer-1 check completes; F is read during F+1's layer 0; APP writes wait while the readout runs (app_hold).
     - tile_tb:app_readout
   * - R2
     - With no drain at the iteration boundary, 6 to 9 checks of iteration k+1 are in flight when iteration k converges.
     - High
     - Barrier at the iteration boundary only; the layer boundary keeps its overlap.
     - Cycle model; tile_tb:workload and array_tb:workload (FIGURE iteration_cycles)
   * - R3
     - Around the layer boundary, layer-1 checks read u_c2v0 while the last layer-0 checks write it; single-port accesses collide.
     - High
     - Arbiter per C2V memory with write priority, write queue, pending bit cleared when the write reaches the macro. A read cannot hit a queued write because a check with a pending symbol is not issued, so no bypass is needed; an RTL assertion checks it.
     - tile_tb:workload and tile_tb:failures against the model; mutants on the arbiter
   * - R4
     - A drain frees HOLD and a replay decodes the next frame; or a failing replay waits for a drain that already happened.
     - High
     - HOLD is freed only by a release command; a replay is taken only while HOLD exists and is drained; a replay returns no verdict.
     - tile_tb:hold_replay, tile_tb:release_readout, array_tb:capture_replay
   * - R5
     - A one-beat reference packer makes ref_ready wait for frame beats; a whole reference sent before its frame deadlocks both links.
     - High
     - Reference FIFO of one frame; ref_ready depends only on its space and on run_enable; the contract lets the reference lead by one frame.
     - array_tb:ref_early, array_tb:ref_trailing
   * - R6
     - A core reset just after the acknowledge clears it, so reg_clk catches it with about 24% probability.
     - High
     - The core-side handshake registers reset with the register domain; a request not yet performed waits for the end of the core reset.
     - array_tb:csr_core_reset, array_tb:reg_abandon
   * - R7
     - At the first edge of a reset a beat is taken or half a record offered; after reset, frames decode before the base matrix is loaded.
     - High
     - frm_ready, ref_ready, host_valid and the tiles' inbound strobes are gated by the asynchronously asserted reset; frm_ready and ref_ready stay low until run_enable is set.
     - array_tb:core_reset, array_tb:ref_realign
   * - R8
     - The kit's 256x128 model ORs a write into the old word, so a rewritten C2V list diverges from the model.
     - High
     - Own models of both macros (overwrite, one-cycle read, unknown after an idle cycle), named for gate-level simulation.
     - tile_tb:workload and tile_tb:failures against the model over several iterations
   * - R9
     - 39 SLVT functions have only the banned weakest drive; a late swap costs about 22% on the critical loop.
     - Medium
     - Every banned cell is dont-use from the first synthesis; a script holds every netlist to the list; the frozen margin is sized from a placement with the updated wire capacitance.
     - make check-banned on every netlist; placement run with the update (runs/)
   * - R10
     - Sizing the unit count to 28,000 synthesized cells overshoots the placed count.
     - Medium
     - ELEMENTARY_UNITS is set from the first placed instance count.
     - First placement record in runs/
   * - R11
     - M6 and M8 both run east-west, so an M8 mesh meets a tile's M6 straps only where they overlap.
     - Medium
     - The top drops through M7 straps of its own over each tile; the IR share is 1.0% tile and 2.0% top.
     - signoff ir at both levels
   * - R12
     - A 30 um spine breaks the 12 um channel limit.
     - High
     - The spine holds only the spine registers and buses; the interface logic is in a head strip west of column 0.
     - Floorplan check in CI
   * - D1
     - At 6 units the 64 checks of an iteration leave two lanes idle for a whole check at the end: 3,168 cycles before the barrier, leaving 82 of the 3,250 allowed.
     - Medium
     - The unit count is chosen from the placed count and the budget table of the specification, section 4; the bench measures the figure at the chosen count.
     - tile_tb:workload (FIGURE iteration_cycles)
   * - D2
     - A chained operation (Fk from Fk-1) cannot wait for its B list to be complete without a gap between operations.
     - High
     - The sorter starts from A alone (entry 0 of every list has LLR 0), and the duplicate filter appends in the pop cycle, so entry j+1 is final before it is needed.
     - ECU unit bench against the model's vectors; tile_tb:workload
   * - D3
     - A stale frm_free seen through the spine registers lets the dealer send a second frame to a tile that has just taken one.
     - High
     - The dealer sends no second frame to a tile until it has seen its frm_free low and high again.
     - array_tb:workload
   * - D4
     - A stale res_grant after the last beat of a record makes a tile start its next record under the old grant.
     - Medium
     - After a last beat the tile waits for res_grant low; the drain drops the grant for at least a cycle between records.
     - array_tb:workload, array_tb:backpressure
   * - D5
     - The APP of edge 0 needs U0, which the lane used four steps before V0 is ready.
     - Medium
     - The lane keeps U0 from step 17 for the APP of V0.
     - tile_tb:workload against the model's decisions
   * - D6
     - A base-matrix write while frames are decoding changes the code under a running decode.
     - Medium
     - The array forwards BASE and MAX_ITER writes only while run_enable is clear and all tiles are idle, and otherwise refuses them with STATUS bit 1.
     - array_tb:backpressure
   * - D7
     - Each spine stage carried the 32-bit status of every tile further east, 192 nets at column 1, which with the two 128-bit buses overflowed the spine's horizontal tracks (10,140 congested gcells).
     - High
     - The spine carries an 8-bit idle vector and one polled 32-bit status word; a TILE_STATUS read waits 15 cycles for it.
     - array_tb runs that read TILE_STATUS; runs 10 and 12 in runs/
   * - D8
     - The array's own scan segment ahead of each tile rewired the tile's scan input, which equivalence compares at the macro pins.
     - Low
     - The segment follows the tile's chains, so the tile's scan input stays on its port as in the RTL.
     - Array equiv in sign-off; scan shift simulation
   * - S1
     - A release during HOLD's capture drain, or while a replay is decoding or its result record is read, frees the buffer, and a new frame overwrites what the record still reads.
     - High
     - None needed. A release is refused (status bit 5) until the capture record has been sent and while a replay is queued or decoding; after the replay's decode a release is taken, but the buffer is offered to no frame until the record has read it.
     - tile_tb:release_readout, which failed on a copy that offers the released buffer at once
   * - S2
     - After a core reset alone the reference FIFO takes the next frame's reference while frm_ready waits, so the resumed frame and every later one pair with wrong symbols.
     - High
     - ref_ready waits for run_enable as frm_ready does, and the link contract has the source restart both links at the first beat of one frame before run_enable is set.
     - array_tb:ref_realign, which failed on the RTL before the fix
   * - S3
     - Replays of failed frames were counted as results, so the failure count, and the error rate taken from it, grew with every replay.
     - Medium
     - Replay results count only in REPLAYS; RESULTS, CORRECT, MISCORRECTED, FAILED, SYMBOL_ERRORS and ITERATIONS take each channel frame once.
     - array_tb:capture_replay, which failed on the RTL before the fix
   * - S4
     - A register-port reset alone during a long access lets that access's completion acknowledge the next request.
     - High
     - None needed. The core-side handshake registers reset with the register port, the access in progress is dropped, and tile status comes from the polled word, so nothing returns late.
     - array_tb:abandon_held, which fails on a copy whose handshake the register port's reset no longer clears, by cutting an access that a core reset holds. array_tb:reg_abandon cuts accesses that wait for the status poll or a COMMAND's forwarding. Since no access waits for a link (S12), these end before the next request reaches the core at the bench's clocks, so a copy whose handshake follows the core reset instead now passes both runs.
   * - S5
     - Counted from the edge at the core_clk pin, the clock's route from the west edge leaves under 40 ps of the host outputs' 501 ps.
     - Low
     - None needed. The budgets count from the mean clock arrival at the block's registers, as the integration notes state, and the chip's tree allows for the block's insertion, which the notes give. After the tree the worst output path has 121 ps of setup slack at SS.
     - Flat timing's output figures (run 15)
   * - S6
     - A source that drops one beat of a frame, or adds one, shifts every later frame against its reference, and every later decode counts as a failure or a miscorrection with nothing to show why, because frm_last and ref_last were never read.
     - Medium
     - Each link's last flag is compared with the beat count that the dealer and the reference FIFO keep. A disagreement sets STATUS bit 2 or 3 (sticky) and counts in FRM_LAST_ERRORS or REF_LAST_ERRORS. Framing still follows the count, and the host restarts the run after a core reset.
     - array_tb:misframed, which failed on the RTL before the change
   * - S7
     - The hand-off held the same extraction three times under the names of the three corners, which suggests corner-specific parasitics that do not exist.
     - Low
     - One SPEF per level is handed over, and the integration notes say that the kit's single set of interconnect values serves every corner.
     - make handoff in the full sign-off run
   * - S8
     - The CI entry point and the lint folder named the synthesis, layout, simulation and equivalence tools outside the tools folder.
     - Low
     - The check for installed tools is a make target in the tools folder, and the lint stamps have neutral names.
     - CI run on the landing commit
   * - S9
     - Each DRC result covers one fifth of the die's 10 um windows, which the results did not state.
     - Low
     - The coverage stands beside every DRC result in the README and the integration notes, and further draws of the deck on the frozen tile and array are recorded.
     - DRC draws of run 19 in the run records
   * - S10
     - A decode after a reset with BASE never written was unspecified, so no run could judge a tile that keeps its coefficient inverses through a reset.
     - Low
     - The interface states the outcome (every coefficient 0, every decision 0, converged after one iteration) and the model reproduces it. The outcome does not depend on the inverses, so the RTL assertion sequencer_inverse_held checks them after every reset.
     - array_tb:unwritten_base, which failed on a copy that keeps BASE through a reset; the assertion failed on a copy that keeps the inverses
   * - S11
     - Nine of the array's surviving mutants were argued unobservable at the ports, but nothing checked the invariants that the arguments rest on.
     - Low
     - Fifteen RTL assertions check those invariants in every run of both benches, each seen to fail once on a copy of the RTL that breaks it (Testbench runs, section 6).
     - Every array and tile bench run
   * - S12
     - A COMMAND written while a frame is in flight, even one whose tile is taken but whose reference is missing, waits in the configuration slot until the frame ends, and every later CONTROL, BASE or COMMAND write waits behind it. With run_enable cleared the frame never ends and the port hangs. The COMMAND is also acknowledged before the tile has it, so a TILE_STATUS read right after it can miss its effect.
     - High
     - A configuration beat goes ahead of frame beats, also between two beats of a frame, with frm_ready low for that cycle. A COMMAND is acknowledged only after the status poll's full wait from its beat's departure, which covers the way to the farthest tile, so no access waits for a link.
     - array_tb:command_in_frame, which failed on the RTL before the change
   * - S13
     - A core reset that asserts in the cycle in which a register access is performed changes perform between clock edges, and perform drives handshake registers that only the register port's reset clears. The handshake can split, leaving the port hung until reg_rst_n, or acknowledge with mixed read data.
     - High
     - The handshake sees the core reset through a two-stage synchronizer. The same was done where the asynchronously asserted core reset reached other registers without a reset by logic: the dealer's outbound beat fields, the reference FIFO's entry clock gates, and the return bus's data through a tile's grant.
     - RTL assertion handshake_inputs_clocked in every array run, with array_tb:reset_in_perform, which fails with it on a copy that puts the reset back into perform. make reset-reach, which lists 37 registers, clock gates and tile outputs on the RTL before the change (32 in the array's own logic, 5 in the tile behind the gated grant), and none after it.
