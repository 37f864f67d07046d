// ============================================================================
// array_tb.sv : self-checking testbench of the decoder array
// ============================================================================

`timescale 1ns / 1ps

module array_tb;

  import bench_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS  = 1.3;
  localparam int  TRACE_LATENCY = 6;

  real    period_ns;
  string  test;
  string  runs [$];
  int     cycle_limit;
  int     stall_limit;
  logic   verbose;
  longint run_start_cycle = 0;

  // +test takes a comma-separated list of runs, which follow each other in
  // one simulation, each from its own start_run
  initial begin
    int start;
    verbose     = $test$plusargs("verbose");
    period_ns   = 1.176;
    test        = "workload";
    cycle_limit = 120000;
    stall_limit = 40000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    start = 0;
    for (int k = 0; k <= test.len(); k++) begin
      if (k == test.len() || test[k] == ",") begin
        runs.push_back(test.substr(start, k - 1));
        start = k + 1;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk  = 1'b0;
  logic   reg_clk   = 1'b0;
  longint cycle     = 0;
  longint reg_cycle = 0;

  initial begin
    #0.5;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts with an offset, so its edges sweep across the
  // core clock's phases.
  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n   = 1'b1;
  logic         reg_rst_n    = 1'b1;
  logic         frm_valid    = 1'b0;
  logic [127:0] frm_data     = '0;
  logic         frm_last     = 1'b0;
  logic         frm_ready;
  logic         ref_valid    = 1'b0;
  logic [63:0]  ref_data     = '0;
  logic         ref_last     = 1'b0;
  logic         ref_ready;
  logic         host_valid;
  logic [127:0] host_data;
  logic         host_last;
  logic         host_ready   = 1'b0;
  logic         csr_req      = 1'b0;
  logic         csr_write    = 1'b0;
  logic [15:0]  csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [143:0] trc_row0_in  = '0;
  logic [143:0] trc_row1_in  = '0;
  logic [143:0] trc_row0_out;
  logic [143:0] trc_row1_out;
  logic         scan_en      = 1'b0;
  logic [8:0]   scan_in      = '0;
  logic [8:0]   scan_out;

  nbldpc_array dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .frm_valid    (frm_valid),
    .frm_data     (frm_data),
    .frm_last     (frm_last),
    .frm_ready    (frm_ready),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .ref_last     (ref_last),
    .ref_ready    (ref_ready),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .host_last    (host_last),
    .host_ready   (host_ready),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .trc_row0_in  (trc_row0_in),
    .trc_row1_in  (trc_row1_in),
    .trc_row0_out (trc_row0_out),
    .trc_row1_out (trc_row1_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  case_library cases ();

  // Both resets fall before the first clock edge, so the synchronizers
  // reset at once whatever state the simulation starts from.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
  end

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int errors      = 0;
  int error_limit = 5;

  initial begin
    void'($value$plusargs("errors=%d", error_limit));
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Links, with the beats of each frame and reference as sent
  frame_t      frame_queue       [$];
  int          frame_beats_queue [$];
  frame_t      ref_queue         [$];
  int          ref_beats_queue   [$];
  int          ref_mode;
  int          ref_stop_beat;
  logic        frame_gaps;
  int          host_mode;
  int          limit_written;

  // Frames accepted since the last core reset
  frame_t      accepted         [logic [31:0]];
  longint      first_beat_cycle [logic [31:0]];
  logic        result_seen      [logic [31:0]];
  logic [31:0] frames_accepted;
  int          results_awaited;

  // Per tile, as the host sees them
  logic        hold_valid          [TILES];
  logic [31:0] hold_number         [TILES];
  logic        hold_sent           [TILES];
  logic [31:0] wait_numbers        [TILES][$];
  logic [31:0] capture_expected    [TILES][$];
  int          replays_outstanding [TILES];
  logic        sticky_replay       [TILES];
  logic        sticky_release      [TILES];
  int          tile_loaded         [TILES];
  int          tile_decoded        [TILES];
  int          tile_last_iter      [TILES];
  logic        tile_last_conv      [TILES];
  logic [31:0] tile_last_number    [TILES];
  logic        tile_has_number     [TILES];
  longint      tile_first_cycle    [TILES];
  longint      tile_last_cycle     [TILES];
  logic        auto_release;

  // Counters as the bench tallies them
  int          count_results;
  int          count_class       [3];
  int          count_captures;
  int          count_replays;
  int          count_symbol_errors;
  int          count_iterations;

  // Registers as the bench expects them
  logic [31:0] control;
  logic [15:0] base_model [16];
  logic        refused_sticky;
  logic        run_enable_possible;
  realtime     ref_ready_rise;

  longint      progress_cycle;

  function automatic void clear_core_state();
    frame_queue.delete();
    frame_beats_queue.delete();
    ref_queue.delete();
    ref_beats_queue.delete();
    accepted.delete();
    first_beat_cycle.delete();
    result_seen.delete();
    frames_accepted = 0;
    results_awaited = 0;
    for (int t = 0; t < TILES; t++) begin
      hold_valid[t]          = 1'b0;
      hold_number[t]         = '0;
      hold_sent[t]           = 1'b0;
      wait_numbers[t].delete();
      capture_expected[t].delete();
      replays_outstanding[t] = 0;
      sticky_replay[t]       = 1'b0;
      sticky_release[t]      = 1'b0;
      tile_loaded[t]         = 0;
      tile_decoded[t]        = 0;
      tile_last_iter[t]      = 0;
      tile_last_conv[t]      = 1'b0;
      tile_has_number[t]     = 1'b0;
      tile_last_number[t]    = '0;
      tile_first_cycle[t]    = -1;
      tile_last_cycle[t]     = 0;
    end
    count_results       = 0;
    count_class[0]      = 0;
    count_class[1]      = 0;
    count_class[2]      = 0;
    count_captures      = 0;
    count_replays       = 0;
    count_symbol_errors = 0;
    count_iterations    = 0;
    control             = CONTROL_RESET;
    for (int k = 0; k < 16; k++) begin
      base_model[k] = '0;
    end
    refused_sticky      = 1'b0;
    run_enable_possible = 1'b0;
    ref_ready_rise      = -1.0;
    limit_written       = int'(CONTROL_RESET[7:4]);
  endfunction

  initial begin
    clear_core_state();
    ref_mode       = 0;
    ref_stop_beat  = -1;
    frame_gaps     = 1'b0;
    host_mode      = 0;
    auto_release   = 1'b1;
    progress_cycle = 0;
  end

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  // Edges of each clock since its reset input last rose, saturating at 8.
  // They change after the edge, so every check of an edge sees the count of
  // the edges before it: 0 and 1 are still in reset, 2 is the first cycle
  // after the release.
  int     core_edges    = 0;
  int     reg_edges     = 0;
  int     reg_low_edges = 0;
  logic   checking      = 1'b0;
  longint core_reset_count = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges <= 0;
    end else if (core_edges < 8) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges     <= 0;
      reg_low_edges <= reg_low_edges + 1;
    end else begin
      reg_low_edges <= 0;
      if (reg_edges < 8) begin
        reg_edges <= reg_edges + 1;
      end
    end
  end

  // Reset is asserted from the test sequence at any time. The links go
  // quiet from that moment, so the bench drops its own traffic with them.
  task automatic assert_core_reset();
    if (verbose) $display("%0.3f ns: core reset asserted", $realtime);
    core_rst_n = 1'b0;
    core_reset_count++;
    clear_core_state();
    abandon_links();
    clear_link_counts();
    #0.01;
    if (checking && (frm_ready !== 1'b0 || ref_ready !== 1'b0 || host_valid !== 1'b0)) begin
      fail($sformatf("at core reset assertion: frm_ready %b ref_ready %b host_valid %b", frm_ready, ref_ready, host_valid));
    end
  endtask

  task automatic release_core_reset();
    if (verbose) $display("%0.3f ns: core reset released", $realtime);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Frame and reference links
  // ==========================================================================

  logic   frame_active  = 1'b0;
  int     frame_beat    = 0;
  int     frame_length  = SYMBOLS;
  frame_t frame_now;
  int     frame_ordinal = 0;
  int     frames_begun  = 0;
  logic   ref_active    = 1'b0;
  int     ref_beat      = 0;
  int     ref_length    = REF_BEATS;
  frame_t ref_now;
  int     ref_ordinal   = 0;
  int     refs_begun    = 0;
  int     ref_count [int];

  // The array's framing, by the beat count of each link. A frame or
  // reference is aligned when every beat of it is the beat of the same
  // number of the frame or reference sent in the same place.
  int            counted_frame_beat = 0;
  logic          counted_frame_aligned;
  logic [119:0]  counted_lists [SYMBOLS];
  int            counted_ref_beat = 0;
  int            counted_refs     = 0;
  int            counted_ref_beats   [int];
  logic          counted_ref_aligned [int];
  logic [1535:0] counted_ref_word    [int];
  int            composed_frames = 0;

  // Last-flag errors and the sticky STATUS bits as the array must count them
  int            frm_last_errors = 0;
  int            ref_last_errors = 0;
  logic          frm_misframed   = 1'b0;
  logic          ref_misframed   = 1'b0;

  function automatic void abandon_links();
    frame_active  = 1'b0;
    ref_active    = 1'b0;
    frame_beat    = 0;
    ref_beat      = 0;
    frames_begun  = 0;
    refs_begun    = 0;
    frame_ordinal = 0;
    ref_ordinal   = 0;
    ref_count.delete();
  endfunction

  // A core reset restarts the count of both links
  function automatic void clear_link_counts();
    counted_frame_beat = 0;
    counted_ref_beat   = 0;
    counted_refs       = 0;
    counted_ref_beats.delete();
    counted_ref_aligned.delete();
    counted_ref_word.delete();
    composed_frames = 0;
    frm_last_errors = 0;
    ref_last_errors = 0;
    frm_misframed   = 1'b0;
    ref_misframed   = 1'b0;
  endfunction

  function automatic void count_ref_beat();
    logic [1535:0] word;
    if (ref_last !== (counted_ref_beat == REF_BEATS - 1)) begin
      ref_last_errors++;
      ref_misframed = 1'b1;
    end
    if (counted_ref_beat == 0) begin
      counted_ref_beats[counted_refs]   = 0;
      counted_ref_aligned[counted_refs] = 1'b1;
      counted_ref_word[counted_refs]    = '0;
    end
    if (ref_ordinal != counted_refs || ref_beat != counted_ref_beat) begin
      counted_ref_aligned[counted_refs] = 1'b0;
    end
    word                              = counted_ref_word[counted_refs];
    word[64 * counted_ref_beat +: 64] = ref_data;
    counted_ref_word[counted_refs]    = word;
    counted_ref_beats[counted_refs]++;
    counted_ref_beat++;
    if (counted_ref_beat == REF_BEATS) begin
      counted_ref_beat = 0;
      counted_refs++;
    end
  endfunction

  // A frame that is not aligned, or whose reference is not, is decoded by
  // the bench's model as the tile takes it: the lists and reference symbols
  // that the count put together.
  function automatic void compose_counted(logic [31:0] number);
    logic [127:0] words [SYMBOLS];
    for (int n = 0; n < SYMBOLS; n++) begin
      words[n] = {2'b00, counted_ref_word[int'(number)][6 * n +: 6], counted_lists[n]};
    end
    cases.compose_frame(composed_frames, words, base_model, effective_max_iter(int'(accepted[number].max_iter)));
    accepted[number].set   = 2'(SET_GENERATED);
    accepted[number].index = 8'(composed_frames);
    composed_frames++;
  endfunction

  function automatic void count_frame_beat();
    logic [31:0] number;
    if (frm_last !== (counted_frame_beat == SYMBOLS - 1)) begin
      frm_last_errors++;
      frm_misframed = 1'b1;
    end
    if (counted_frame_beat == 0) begin
      number                   = frames_accepted;
      frame_now.number         = number;
      frame_now.max_iter       = 4'(limit_written);
      accepted[number]         = frame_now;
      first_beat_cycle[number] = cycle;
      frames_accepted++;
      results_awaited++;
      counted_frame_aligned = 1'b1;
    end
    number = frames_accepted - 1;
    if (!counted_ref_beats.exists(int'(number)) ||
        counted_ref_beats[int'(number)] < last_ref_beat_of(counted_frame_beat) + 1) begin
      fail($sformatf("frame beat %0d taken before its reference symbol", counted_frame_beat));
    end
    if (frame_ordinal != int'(number) || frame_beat != counted_frame_beat) begin
      counted_frame_aligned = 1'b0;
    end
    counted_lists[counted_frame_beat] = frm_data[119:0];
    counted_frame_beat++;
    if (counted_frame_beat == SYMBOLS) begin
      counted_frame_beat = 0;
      if (!counted_frame_aligned || !counted_ref_aligned[int'(number)]) begin
        compose_counted(number);
      end
    end
  endfunction

  function automatic logic [127:0] frame_beat_data(frame_t frame, int beat, int ordinal);
    logic [127:0] word;
    word          = cases.word(int'(frame.set), int'(frame.index), beat);
    word[127:120] = 8'(beat * 37 + ordinal * 11 + 5);
    return word;
  endfunction

  function automatic logic frame_may_start();
    if (ref_mode == 1) begin
      return ref_count.exists(frames_begun) && ref_count[frames_begun] == REF_BEATS;
    end
    return 1'b1;
  endfunction

  function automatic logic ref_beat_may_go();
    if (ref_stop_beat >= 0 && ref_beat >= ref_stop_beat) begin
      return 1'b0;
    end
    if (ref_mode == 2) begin
      return frame_active && frame_ordinal == ref_ordinal && last_ref_beat_of(frame_beat) >= ref_beat;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    logic frame_take;
    logic ref_take;

    frame_take = frm_valid === 1'b1 && frm_ready === 1'b1;
    ref_take   = ref_valid === 1'b1 && ref_ready === 1'b1;

    // Transfers of the cycle just ended
    if (ref_take && ref_active) begin
      count_ref_beat();
      ref_count[ref_ordinal]++;
      ref_beat++;
      progress_cycle = cycle;
      if (ref_beat == ref_length) begin
        ref_active = 1'b0;
      end
    end
    if (frame_take && frame_active) begin
      progress_cycle = cycle;
      count_frame_beat();
      frame_beat++;
      if (frame_beat == frame_length) begin
        frame_active = 1'b0;
      end
    end

    // Next reference beat
    if (!ref_active && ref_queue.size() > 0) begin
      ref_now     = ref_queue.pop_front();
      ref_length  = ref_beats_queue.pop_front();
      ref_active  = 1'b1;
      ref_beat    = 0;
      ref_ordinal = refs_begun;
      ref_count[ref_ordinal] = 0;
      refs_begun++;
    end

    // Next frame beat
    if (!frame_active && frame_queue.size() > 0 && frame_may_start()) begin
      frame_now     = frame_queue.pop_front();
      frame_length  = frame_beats_queue.pop_front();
      frame_active  = 1'b1;
      frame_beat    = 0;
      frame_ordinal = frames_begun;
      frames_begun++;
    end

    // A long frame or reference repeats its first beats after the end
    if (!frame_active) begin
      frm_valid <= 1'b0;
      frm_last  <= 1'b0;
    end else if (!(frm_valid === 1'b1 && !frame_take) && frame_gaps && $urandom_range(0, 5) == 0) begin
      frm_valid <= 1'b0;
    end else begin
      frm_valid <= 1'b1;
      frm_data  <= frame_beat_data(frame_now, frame_beat % SYMBOLS, frame_ordinal);
      frm_last  <= (frame_beat == frame_length - 1);
    end

    if (ref_active && ref_beat_may_go()) begin
      ref_valid <= 1'b1;
      ref_data  <= cases.ref_beat(int'(ref_now.set), int'(ref_now.index), ref_beat % REF_BEATS);
      ref_last  <= (ref_beat == ref_length - 1);
    end else if (!(ref_valid === 1'b1 && !ref_take)) begin
      ref_valid <= 1'b0;
      ref_last  <= 1'b0;
    end
  end

  // ==========================================================================
  // Host link
  // ==========================================================================

  logic [127:0] host_record [CAPTURE_BEATS];
  int           host_beats     = 0;
  logic         host_waiting   = 1'b0;
  logic [128:0] host_held;
  longint       host_reset_seen;
  int           stall_left     = 0;
  logic         stall_on       = 1'b0;

  always @(posedge core_clk) begin
    logic host_take;
    host_take = host_valid === 1'b1 && host_ready === 1'b1;

    if (!core_rst_n || core_edges < 2) begin
      host_beats   = 0;
      host_waiting = 1'b0;
      if (checking && host_valid !== 1'b0) begin
        fail("host_valid high while the core domain is in reset");
      end
    end else if (checking) begin
      if ($isunknown({host_valid, frm_ready, ref_ready})) begin
        fail($sformatf("unknown link control: host_valid %b frm_ready %b ref_ready %b", host_valid, frm_ready, ref_ready));
      end
      if (host_waiting && host_reset_seen == core_reset_count &&
          (host_valid !== 1'b1 || {host_last, host_data} !== host_held)) begin
        fail("host beat withdrawn or changed before it was accepted");
      end
      host_waiting    = host_valid === 1'b1 && !host_take;
      host_held       = {host_last, host_data};
      host_reset_seen = core_reset_count;

      if (host_take) begin
        progress_cycle = cycle;
        if (host_beats >= CAPTURE_BEATS) begin
          fail("host record longer than a capture record");
          host_beats = 0;
        end
        host_record[host_beats] = host_data;
        host_beats++;
        if (host_last) begin
          check_host_record();
          host_beats = 0;
        end
      end
    end

    // Readiness of the host
    if (stall_left == 0) begin
      stall_on   = !stall_on;
      stall_left = stall_on ? $urandom_range(100, 1500) : $urandom_range(5, 300);
    end else begin
      stall_left--;
    end
    case (host_mode)
      1: host_ready <= ($urandom_range(0, 1) == 1);
      2: host_ready <= !stall_on && ($urandom_range(0, 3) != 0);
      default: host_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Record checks
  // ==========================================================================

  function automatic void apply_capture(int tile, logic [31:0] number);
    if (!hold_valid[tile]) begin
      hold_valid[tile]  = 1'b1;
      hold_number[tile] = number;
      hold_sent[tile]   = 1'b0;
      capture_expected[tile].push_back(number);
    end else begin
      wait_numbers[tile].push_back(number);
    end
  endfunction

  function automatic void check_result(logic [127:0] header);
    int            tile;
    logic [31:0]   number;
    logic          replay;
    frame_t        frame;
    outcome_t      outcome;
    logic [127:0]  trailer;
    logic [1535:0] decisions;
    logic [1535:0] reference;
    logic [127:0]  status;
    int            symbol_error_count;
    int            frame_class;
    logic          capture;

    tile   = int'(header_tile(header));
    number = header_sequence(header);
    replay = header_replay(header);
    if (replay) begin
      if (replays_outstanding[tile] == 0 || !hold_valid[tile] || hold_number[tile] != number) begin
        fail($sformatf("replay record of frame %0d from tile %0d not expected", number, tile));
        return;
      end
      replays_outstanding[tile]--;
      count_replays++;
    end else begin
      if (!accepted.exists(number)) begin
        fail($sformatf("result record of frame %0d, which was not accepted since reset", number));
        return;
      end
      if (result_seen.exists(number)) begin
        fail($sformatf("second result record of frame %0d", number));
        return;
      end
      if (tile_has_number[tile] && number <= tile_last_number[tile]) begin
        fail($sformatf("tile %0d: result of frame %0d after frame %0d", tile, number, tile_last_number[tile]));
      end
      result_seen[number]    = 1'b1;
      tile_has_number[tile]  = 1'b1;
      tile_last_number[tile] = number;
      tile_loaded[tile]++;
      results_awaited--;
      if (tile_first_cycle[tile] < 0 || first_beat_cycle[number] < tile_first_cycle[tile]) begin
        tile_first_cycle[tile] = first_beat_cycle[number];
      end
    end

    frame     = accepted[number];
    outcome   = cases.outcome(int'(frame.set), int'(frame.index), int'(frame.max_iter));
    status    = cases.status(int'(frame.set), int'(frame.index));
    reference = cases.reference_word(int'(frame.set), int'(frame.index));
    trailer   = host_record[HOST_RESULT_BEATS - 1];
    for (int k = 0; k < DECISION_BEATS; k++) begin
      decisions[128 * k +: 128] = host_record[k + 1];
    end

    if (header_iterations(header) != int'(outcome.iterations)) begin
      fail($sformatf("frame %0d: %0d iterations, expected %0d", number, header_iterations(header), outcome.iterations));
    end
    if (header_converged(header) != outcome.converged) begin
      fail($sformatf("frame %0d: converged %0b, expected %0b", number, header_converged(header), outcome.converged));
    end
    if (outcome.exact && decisions !== cases.decisions(int'(frame.set), int'(frame.index))) begin
      for (int k = 0; k < DECISION_BEATS; k++) begin
        if (host_record[k + 1] !== cases.decisions(int'(frame.set), int'(frame.index))[128 * k +: 128]) begin
          fail($sformatf("frame %0d from tile %0d: decision beat %0d is %h, expected %h", number, tile, k + 1,
                         host_record[k + 1], cases.decisions(int'(frame.set), int'(frame.index))[128 * k +: 128]));
          break;
        end
      end
    end

    symbol_error_count = symbol_errors(decisions, reference);
    frame_class        = class_of(header_converged(header), symbol_error_count);
    capture            = !replay && capture_of(frame_class, control[1], control[2]);
    if (outcome.exact && (symbol_error_count != expected_errors(status) || frame_class != expected_class(status))) begin
      fail($sformatf("frame %0d: %0d symbol errors class %0d, expected %0d class %0d", number,
                     symbol_error_count, frame_class, expected_errors(status), expected_class(status)));
    end
    if (trailer[8:0] !== 9'(symbol_error_count) || trailer[10:9] !== 2'(frame_class) ||
        trailer[11] !== capture || trailer[12] !== replay || trailer[127:13] !== '0) begin
      fail($sformatf("frame %0d: trailer %h, expected errors %0d class %0d capture %0b replay %0b", number,
                     trailer, symbol_error_count, frame_class, capture, replay));
    end

    // A replay counts only in REPLAYS
    if (!replay) begin
      count_results++;
      count_class[frame_class]++;
      count_symbol_errors += symbol_error_count;
      count_iterations    += header_iterations(header);
    end
    tile_decoded[tile]++;
    tile_last_iter[tile]  = header_iterations(header);
    tile_last_conv[tile]  = header_converged(header);
    tile_last_cycle[tile] = cycle;
    if (trailer[11] === 1'b1) begin
      apply_capture(tile, number);
    end
  endfunction

  function automatic void check_capture(logic [127:0] header);
    int          tile;
    logic [31:0] number;
    frame_t      frame;
    outcome_t    outcome;

    tile   = int'(header_tile(header));
    number = header_sequence(header);
    if (capture_expected[tile].size() == 0 || capture_expected[tile][0] != number) begin
      fail($sformatf("capture record of frame %0d from tile %0d not expected", number, tile));
      return;
    end
    void'(capture_expected[tile].pop_front());
    frame   = accepted[number];
    outcome = cases.outcome(int'(frame.set), int'(frame.index), int'(frame.max_iter));
    if (header_replay(header) || header_iterations(header) != int'(outcome.iterations) ||
        header_converged(header) != outcome.converged) begin
      fail($sformatf("capture record of frame %0d: header %h", number, header));
    end
    for (int v = 0; v < SYMBOLS; v++) begin
      if (host_record[v + 1] !== cases.word(int'(frame.set), int'(frame.index), v)) begin
        fail($sformatf("capture record of frame %0d: word of symbol %0d is %h, expected %h", number, v,
                       host_record[v + 1], cases.word(int'(frame.set), int'(frame.index), v)));
        break;
      end
    end
    if (outcome.exact &&
        host_record[CAPTURE_BEATS - 1][63:0] !== expected_mask(cases.status(int'(frame.set), int'(frame.index)))) begin
      fail($sformatf("capture record of frame %0d: mask %h, expected %h", number, host_record[CAPTURE_BEATS - 1][63:0],
                     expected_mask(cases.status(int'(frame.set), int'(frame.index)))));
    end
    count_captures++;
    if (hold_valid[tile] && hold_number[tile] == number) begin
      hold_sent[tile] = 1'b1;
      if (auto_release) begin
        tile_command(tile, COMMAND_RELEASE);
      end
    end
  endfunction

  function automatic void check_host_record();
    logic [127:0] header;
    string        fault;
    header = host_record[0];
    fault  = header_fault(header);
    if (fault != "") begin
      fail($sformatf("host record header %h: %s", header, fault));
      return;
    end
    case (header_type(header))
      TYPE_RESULT: begin
        if (host_beats != HOST_RESULT_BEATS) begin
          fail($sformatf("host result record of %0d beats", host_beats));
        end else begin
          check_result(header);
        end
      end
      TYPE_CAPTURE: begin
        if (host_beats != CAPTURE_BEATS) begin
          fail($sformatf("host capture record of %0d beats", host_beats));
        end else begin
          check_capture(header);
        end
      end
      default: fail($sformatf("host record header %h: unknown type", header));
    endcase
  endfunction

  // ==========================================================================
  // Link checks around a core reset
  // ==========================================================================

  always @(posedge core_clk) begin
    if (checking) begin
      if (!core_rst_n || core_edges < 2) begin
        if (frm_ready !== 1'b0 || ref_ready !== 1'b0) begin
          fail($sformatf("frm_ready %b ref_ready %b while the core domain is in reset", frm_ready, ref_ready));
        end
      end
      if (frm_ready === 1'b1 && !run_enable_possible) begin
        fail("frm_ready high before run_enable was set");
      end
      if (ref_ready === 1'b1 && !run_enable_possible) begin
        fail("ref_ready high before run_enable was set");
      end
      if (ref_ready === 1'b1 && ref_ready_rise < 0.0) begin
        ref_ready_rise = $realtime;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int START_NORMAL       = 0;
  localparam int START_AT_RELEASE   = 1;
  localparam int START_DURING_RESET = 2;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  start;
    logic [15:0] id;
  } access_t;

  access_t     csr_queue [$];
  logic [31:0] csr_result    [int];
  logic        csr_complete  [int];
  logic        csr_abandoned [int];
  realtime     csr_rise_time [int];
  realtime     csr_ack_time  [int];
  realtime     csr_raise_after = 0.0;
  int          csr_next_id    = 0;
  int          csr_state      = 0;
  access_t     csr_now;

  always @(posedge reg_clk) begin
    // An access under way is abandoned by a reset, one only set up waits
    if (!reg_rst_n && csr_state >= 2 && csr_now.start != 2'(START_DURING_RESET)) begin
      csr_abandoned[int'(csr_now.id)] = 1'b1;
      csr_req   <= 1'b0;
      csr_state = 0;
    end

    // The next access is set up in the edge that sees the acknowledge fall
    if (csr_state == 3 && csr_ack === 1'b0) begin
      csr_complete[int'(csr_now.id)] = 1'b1;
      csr_state = 0;
    end

    case (csr_state)
      0: begin
        if (csr_queue.size() > 0 && (reg_rst_n || csr_queue[0].start != 2'(START_NORMAL))) begin
          csr_now = csr_queue.pop_front();
          csr_write <= csr_now.write;
          csr_addr  <= csr_now.address;
          csr_wdata <= csr_now.data;
          if (csr_now.start == 2'(START_DURING_RESET)) begin
            csr_req   <= 1'b1;
            csr_rise_time[int'(csr_now.id)] = $realtime;
            csr_state = 2;
          end else begin
            csr_state = 1;
          end
        end
      end
      1: begin
        if (csr_now.start == 2'(START_AT_RELEASE) ? (reg_rst_n && reg_edges == 1)
                                                  : (reg_rst_n && reg_edges >= 2 && $realtime >= csr_raise_after)) begin
          csr_req   <= 1'b1;
          csr_rise_time[int'(csr_now.id)] = $realtime;
          csr_state = 2;
        end
      end
      2: begin
        if (csr_ack === 1'b1) begin
          if (verbose) begin
            $display("%0.3f ns: access %0d %s %h data %h raised %0.3f acknowledged, rdata %h", $realtime, csr_now.id,
                     csr_now.write ? "write" : "read", csr_now.address, csr_now.data, csr_rise_time[int'(csr_now.id)], csr_rdata);
          end
          csr_result[int'(csr_now.id)]   = csr_rdata;
          csr_ack_time[int'(csr_now.id)] = $realtime;
          if (csr_now.write && csr_rdata !== '0) begin
            fail($sformatf("csr_rdata %h with the acknowledge of a write", csr_rdata));
          end
          csr_req   <= 1'b0;
          csr_state = 3;
        end
      end
    endcase
  end

  // Handshake rules
  logic        ack_before   = 1'b0;
  logic [31:0] rdata_before = '0;
  int          acks_in_request = 0;
  int          ack_rises       = 0;

  always @(posedge reg_clk) begin
    if (checking) begin
      if (!reg_rst_n || reg_edges < 2) begin
        acks_in_request = 0;
      end else begin
        if ($isunknown({csr_ack, csr_rdata})) begin
          fail($sformatf("unknown register port output: csr_ack %b csr_rdata %h", csr_ack, csr_rdata));
        end
        if (csr_ack && !ack_before) begin
          acks_in_request++;
          ack_rises++;
          if (!csr_req) fail("csr_ack rose without csr_req");
          if (acks_in_request > 1) fail("second csr_ack within one request");
        end
        if (!csr_ack && ack_before && csr_req) begin
          fail("csr_ack fell while csr_req was high");
        end
        if (csr_ack && ack_before && csr_rdata !== rdata_before) begin
          fail("csr_rdata changed while csr_ack was high");
        end
        if (!csr_req && !csr_ack) begin
          acks_in_request = 0;
        end
      end
    end
    ack_before   = csr_ack;
    rdata_before = csr_rdata;
  end

  // Reset leaves the handshake outputs low from its first edge on
  always @(posedge reg_clk) begin
    if (checking && !reg_rst_n && reg_low_edges >= 1 && (csr_ack !== 1'b0 || csr_rdata !== '0)) begin
      fail($sformatf("csr_ack %b csr_rdata %h while reg_rst_n is low", csr_ack, csr_rdata));
    end
  end

  function automatic int csr_push(logic write, logic [15:0] address, logic [31:0] data, int start);
    access_t access;
    access.write   = write;
    access.address = address;
    access.data    = data;
    access.start   = 2'(start);
    access.id      = 16'(csr_next_id);
    csr_next_id++;
    csr_queue.push_back(access);
    if (write && address == REG_CONTROL && data[0]) begin
      run_enable_possible = 1'b1;
    end
    return int'(access.id);
  endfunction

  task automatic csr_wait(int id);
    while (!csr_complete.exists(id) && !csr_abandoned.exists(id)) begin
      @(negedge reg_clk);
    end
  endtask

  // Returns with the acknowledge, so that the next access is queued while
  // this one's handshake ends
  task automatic csr_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    int id;
    id = csr_push(write, address, data, START_NORMAL);
    while (!csr_result.exists(id) && !csr_abandoned.exists(id)) begin
      @(negedge reg_clk);
    end
    result = csr_result.exists(id) ? csr_result[id] : 'x;
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] result);
    csr_access(1'b0, address, '0, result);
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] result;
    csr_read(address, result);
    if (result !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, result, expected));
    end
  endtask

  // Writes update the bench's register model as the array must
  task automatic csr_store(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    apply_write(address, data);
    csr_access(1'b1, address, data, result);
    if (address == REG_CONTROL && !control[0]) begin
      run_enable_possible = 1'b0;
    end
  endtask

  logic tiles_busy = 1'b0;

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    logic locked;
    locked = control[0] || tiles_busy;
    if (address == REG_CONTROL) begin
      if (data[7:4] != control[7:4] && locked) begin
        refused_sticky = 1'b1;
      end else begin
        control       = data;
        limit_written = int'(data[7:4]);
      end
    end else if (address >= REG_BASE && address < REG_BASE + 16'h40) begin
      if (locked) begin
        refused_sticky = 1'b1;
      end else begin
        base_model[4'((address - REG_BASE) >> 2)] = data[15:0];
      end
    end else if (address == REG_STATUS) begin
      if (data[1]) refused_sticky = 1'b0;
      if (data[2]) frm_misframed = 1'b0;
      if (data[3]) ref_misframed = 1'b0;
    end
  endfunction

  // Tile commands go through COMMAND without waiting for the acknowledge
  function automatic void tile_command(int tile, logic [31:0] bits);
    logic drained;
    void'(csr_push(1'b1, REG_COMMAND, 32'(tile) | (bits << 8), START_NORMAL));
    if (bits[2]) begin
      sticky_replay[tile]  = 1'b0;
      sticky_release[tile] = 1'b0;
    end
    drained = hold_valid[tile] && hold_sent[tile] && replays_outstanding[tile] == 0;
    if (bits[0]) begin
      if (drained) begin
        hold_valid[tile] = 1'b0;
        if (wait_numbers[tile].size() > 0) begin
          apply_capture(tile, wait_numbers[tile].pop_front());
        end
      end else begin
        sticky_release[tile] = 1'b1;
      end
    end
    drained = hold_valid[tile] && hold_sent[tile] && replays_outstanding[tile] == 0;
    if (bits[1]) begin
      if (drained) begin
        replays_outstanding[tile]++;
      end else begin
        sticky_replay[tile] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Trace lanes
  // ==========================================================================

  logic [287:0] lane_history [TRACE_LATENCY + 1];
  int           lane_cycles = 0;

  always @(posedge core_clk) begin
    for (int stage = TRACE_LATENCY; stage > 0; stage--) begin
      lane_history[stage] = lane_history[stage - 1];
    end
    lane_history[0] = {trc_row1_in, trc_row0_in};
    if (lane_cycles > TRACE_LATENCY + 2 && {trc_row1_out, trc_row0_out} !== lane_history[TRACE_LATENCY]) begin
      fail($sformatf("trace lanes: out %h %h, expected the inputs of %0d cycles before, %h", trc_row1_out, trc_row0_out,
                     TRACE_LATENCY, lane_history[TRACE_LATENCY]));
    end
    lane_cycles++;
    trc_row0_in <= 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    trc_row1_in <= 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  end

  always @(reg_rst_n) begin
    if (verbose) $display("%0.3f ns: reg_rst_n %b", $realtime, reg_rst_n);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (cycle - run_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (checking && !quiet() && cycle - progress_cycle > stall_limit) begin
      fail($sformatf("watchdog: no link beat for %0d cycles (frames queued %0d, results awaited %0d)",
                     stall_limit, frame_queue.size(), results_awaited));
      finish_run();
    end
  end

  // ==========================================================================
  // Sequence helpers (on the falling edge of core_clk)
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic captures_pending();
    for (int t = 0; t < TILES; t++) begin
      if (capture_expected[t].size() > 0 || replays_outstanding[t] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic quiet();
    return frame_queue.size() == 0 && ref_queue.size() == 0 && !frame_active && !ref_active &&
           results_awaited == 0 && host_beats == 0 && !captures_pending() && csr_queue.size() == 0 && csr_state == 0;
  endfunction

  task automatic wait_quiet();
    while (!quiet()) tick();
    tick(40);
  endtask

  // Links and register port idle, decodes and records may go on
  task automatic wait_links();
    while (frame_queue.size() > 0 || ref_queue.size() > 0 || frame_active || ref_active || csr_queue.size() > 0 ||
           csr_state != 0) begin
      tick();
    end
  endtask

  function automatic void queue_reference(frame_t frame, int beats = REF_BEATS);
    ref_queue.push_back(frame);
    ref_beats_queue.push_back(beats);
  endfunction

  function automatic void drop_references();
    ref_queue.delete();
    ref_beats_queue.delete();
  endfunction

  // A frame and its reference, with the number of beats each is sent with
  task automatic send(int set, int index, int frame_beats = SYMBOLS, int ref_beats = REF_BEATS);
    frame_t frame;
    outcome_t outcome;
    outcome = cases.outcome(set, index, limit_written);
    if (!outcome.usable) begin
      fail($sformatf("bench: frame %0d of set %0d has no known outcome at MAX_ITER %0d", index, set, limit_written));
    end
    frame.set      = 2'(set);
    frame.index    = 8'(index);
    frame.number   = '0;
    frame.max_iter = 4'(limit_written);
    frame_queue.push_back(frame);
    frame_beats_queue.push_back(frame_beats);
    queue_reference(frame, ref_beats);
  endtask

  task automatic send_set(int set);
    for (int index = 0; index < cases.count(set); index++) begin
      send(set, index);
    end
  endtask

  task automatic send_one_iteration(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      for (int index = 0; index < cases.count(SET_WORKLOAD) && sent < count; index++) begin
        if (expected_iterations(cases.status(SET_WORKLOAD, index)) == 1) begin
          send(SET_WORKLOAD, index);
          sent++;
        end
      end
    end
  endtask

  // Entries that already hold the set's value are not written again
  task automatic configure(int set, logic run);
    tiles_busy = 1'b0;
    for (int k = 0; k < 16; k++) begin
      if (base_model[k] != cases.matrix(set, k)) begin
        csr_store(REG_BASE + 16'(4 * k), {16'd0, cases.matrix(set, k)});
      end
    end
    csr_store(REG_CONTROL, (32'(cases.max_iter(set)) << 4) | (control & 32'h6));
    if (run) begin
      csr_store(REG_CONTROL, control | 32'h1);
    end
  endtask

  // Both resets from the start, then the register domain and the core domain
  task automatic start_run();
    assert_core_reset();
    reg_rst_n = 1'b0;
    tick(6);
    checking = 1'b1;
    #0.3;
    reg_rst_n = 1'b1;
    tick(4);
    #0.2;
    release_core_reset();
    tick(6);
    progress_cycle = cycle;
  endtask

  // Core reset for some cycles from the middle of the current cycle
  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    tick(cycles);
    #(period_ns / 4.0);
    release_core_reset();
    tick(3);
    progress_cycle = cycle;
  endtask

  // run_enable set after a core reset, with the reference FIFO empty, so
  // ref_ready must rise between the request and its acknowledge
  task automatic enable_after_reset(string where);
    int id;
    apply_write(REG_CONTROL, control | 32'h1);
    id = csr_push(1'b1, REG_CONTROL, control, START_NORMAL);
    csr_wait(id);
    if (!csr_complete.exists(id)) begin
      fail($sformatf("%s: run_enable write not completed", where));
    end else if (ref_ready_rise < csr_rise_time[id] || ref_ready_rise > csr_ack_time[id]) begin
      fail($sformatf("%s: ref_ready rose at %0.3f ns, expected between the run_enable request at %0.3f ns and its acknowledge at %0.3f ns",
                     where, ref_ready_rise, csr_rise_time[id], csr_ack_time[id]));
    end
  endtask

  task automatic check_tiles(string where);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] result;
    for (int t = 0; t < TILES; t++) begin
      expected                     = '0;
      expected[STATUS_HOLD]        = hold_valid[t];
      expected[STATUS_HOLD_SENT]   = hold_valid[t] && hold_sent[t];
      expected[STATUS_WAIT]        = wait_numbers[t].size() > 0;
      expected[STATUS_REPLAY]      = replays_outstanding[t] > 0;
      expected[STATUS_REPLAY_REF]  = sticky_replay[t];
      expected[STATUS_RELEASE_REF] = sticky_release[t];
      expected[STATUS_IDLE]        = 1'b1;
      expected[15:8]               = 8'(tile_loaded[t]);
      expected[23:16]              = 8'(tile_decoded[t]);
      expected[27:24]              = 4'(tile_last_iter[t]);
      expected[28]                 = tile_last_conv[t];
      expected[30:29]              = 2'(3 - int'(hold_valid[t]) - wait_numbers[t].size());
      mask = (tile_decoded[t] > 0) ? 32'hFFFF_FFFF : 32'hE0FF_FFFF;
      csr_read(REG_TILE_STATUS + 16'(4 * t), result);
      if ((result & mask) !== (expected & mask)) begin
        fail($sformatf("%s: TILE_STATUS[%0d] %h, expected %h under mask %h", where, t, result, expected, mask));
      end
    end
  endtask

  task automatic check_counters(string where, logic frames = 1'b1);
    if (frames) begin
      csr_expect(REG_FRAMES, frames_accepted, {where, ", FRAMES"});
    end
    csr_expect(REG_RESULTS, 32'(count_results), {where, ", RESULTS"});
    csr_expect(REG_CORRECT, 32'(count_class[CLASS_CORRECT]), {where, ", CORRECT"});
    csr_expect(REG_MISCORRECTED, 32'(count_class[CLASS_MISCORRECTED]), {where, ", MISCORRECTED"});
    csr_expect(REG_FAILED, 32'(count_class[CLASS_FAILED]), {where, ", FAILED"});
    csr_expect(REG_CAPTURES, 32'(count_captures), {where, ", CAPTURES"});
    csr_expect(REG_REPLAYS, 32'(count_replays), {where, ", REPLAYS"});
    csr_expect(REG_SYMBOL_ERRORS, 32'(count_symbol_errors), {where, ", SYMBOL_ERRORS"});
    csr_expect(REG_ITERATIONS, 32'(count_iterations), {where, ", ITERATIONS"});
    csr_expect(REG_FRM_LAST, 32'(frm_last_errors), {where, ", FRM_LAST_ERRORS"});
    csr_expect(REG_REF_LAST, 32'(ref_last_errors), {where, ", REF_LAST_ERRORS"});
  endtask

  function automatic logic [31:0] status_expected(logic idle);
    return {28'd0, ref_misframed, frm_misframed, refused_sticky, idle};
  endfunction

  task automatic final_checks(string where);
    wait_quiet();
    check_counters(where);
    csr_expect(REG_STATUS, status_expected(1'b1), {where, ", STATUS"});
    csr_expect(REG_CONTROL, control, {where, ", CONTROL"});
    check_tiles(where);
  endtask

  // Every access must be acknowledged within five reg_clk periods plus 24
  // core_clk periods of its request, whatever the frame and reference links
  // do. One still waiting after ACK_HANG_CYCLES reg_clk cycles is taken as hung.
  localparam int ACK_BOUND_REG  = 5;
  localparam int ACK_BOUND_CORE = 24;
  localparam int ACK_HANG_CYCLES = 2000;

  task automatic await_ack(int id, int cycles, string what, output logic acknowledged);
    realtime start;
    realtime limit;
    start = $realtime;
    while (!csr_result.exists(id) && !csr_abandoned.exists(id)) begin
      limit = (csr_rise_time.exists(id) ? csr_rise_time[id] : start) + cycles * REG_PERIOD_NS;
      if ($realtime > limit) break;
      @(negedge reg_clk);
    end
    acknowledged = csr_result.exists(id);
    if (!acknowledged) begin
      fail($sformatf("%s: no csr_ack within %0d reg_clk cycles of csr_req", what, cycles));
    end
  endtask

  // Register write through the model, waited for
  task automatic store_within(logic [15:0] address, logic [31:0] data, int cycles, string what,
                              output logic acknowledged);
    int id;
    apply_write(address, data);
    id = csr_push(1'b1, address, data, START_NORMAL);
    await_ack(id, cycles, what, acknowledged);
    if (address == REG_CONTROL && !control[0]) begin
      run_enable_possible = 1'b0;
    end
  endtask

  // Tile command through the model, waited for
  task automatic command_within(int tile, logic [31:0] bits, int cycles, string what, output logic acknowledged);
    int id;
    id = csr_next_id;
    tile_command(tile, bits);
    await_ack(id, cycles, what, acknowledged);
  endtask

  // Accesses first to last - 1, none of them across a core reset
  function automatic void check_ack_times(int first, int last, string where);
    realtime span;
    for (int id = first; id < last; id++) begin
      if (csr_abandoned.exists(id)) continue;
      if (!csr_ack_time.exists(id)) begin
        fail($sformatf("%s: access %0d not acknowledged", where, id));
        return;
      end
      span = csr_ack_time[id] - csr_rise_time[id];
      if (span > ACK_BOUND_REG * REG_PERIOD_NS + ACK_BOUND_CORE * period_ns + 0.01) begin
        fail($sformatf("%s: access %0d raised at %0.3f ns acknowledged %0.3f ns later, more than %0d reg_clk and %0d core_clk periods",
                       where, id, csr_rise_time[id], span, ACK_BOUND_REG, ACK_BOUND_CORE));
        return;
      end
    end
  endfunction

  // One tile against the model. A tile loading a frame is not idle and has
  // a buffer in LOAD, and whether it has counted that frame as loaded yet
  // is left unchecked.
  task automatic check_tile_now(int t, logic loading, logic [31:0] mask, string where);
    logic [31:0] expected;
    logic [31:0] result;
    expected                     = '0;
    expected[STATUS_HOLD]        = hold_valid[t];
    expected[STATUS_HOLD_SENT]   = hold_valid[t] && hold_sent[t];
    expected[STATUS_WAIT]        = wait_numbers[t].size() > 0;
    expected[STATUS_REPLAY]      = replays_outstanding[t] > 0;
    expected[STATUS_REPLAY_REF]  = sticky_replay[t];
    expected[STATUS_RELEASE_REF] = sticky_release[t];
    expected[STATUS_IDLE]        = !loading;
    expected[15:8]               = 8'(tile_loaded[t]);
    expected[23:16]              = 8'(tile_decoded[t]);
    expected[27:24]              = 4'(tile_last_iter[t]);
    expected[28]                 = tile_last_conv[t];
    expected[30:29]              = 2'(3 - int'(hold_valid[t]) - wait_numbers[t].size() - int'(loading));
    if (loading) mask[15:8] = '0;
    if (tile_decoded[t] == 0) mask[28:24] = '0;
    csr_read(REG_TILE_STATUS + 16'(4 * t), result);
    if ((result & mask) !== (expected & mask)) begin
      fail($sformatf("%s: TILE_STATUS[%0d] %h, expected %h under mask %h", where, t, result, expected, mask));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint span;
    longint elapsed;
    int     iteration_cycles;
    start_run();
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_set(SET_WORKLOAD);
    final_checks("end of workload");

    // Each tile's span from its first frame's first beat to its last result
    span = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_first_cycle[t] >= 0) begin
        span += tile_last_cycle[t] - tile_first_cycle[t];
      end
    end
    elapsed = 0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_last_cycle[t] - first_beat_cycle[0] > elapsed) begin
        elapsed = tile_last_cycle[t] - first_beat_cycle[0];
      end
    end
    if (count_iterations > 0) begin
      iteration_cycles = int'((span + count_iterations / 2) / count_iterations);
      $display("frames %0d, iterations %0d, tile cycles %0d, elapsed cycles %0d", frames_accepted, count_iterations,
               span, elapsed);
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      $display("FIGURE elementary_units %0d", nbldpc_pkg::ELEMENTARY_UNITS);
    end
    for (int t = 0; t < TILES; t++) begin
      if (tile_loaded[t] == 0) begin
        fail($sformatf("tile %0d decoded no frame of the workload", t));
      end
    end
  endtask

  localparam int REFERENCE_FRAMES = 4;

  task automatic run_reference(int mode);
    start_run();
    ref_mode   = mode;
    frame_gaps = (mode == 2);
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(REFERENCE_FRAMES);
    final_checks("end of reference run");
  endtask

  task automatic run_core_reset();
    int          id_status;
    int          id_control;
    int          id_frames;
    logic [31:0] tile_reset;

    start_run();
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(10);

    // Reset in the cycle carrying frm_last, with the beat about to be taken
    while (!(frm_valid && frm_last && frm_ready === 1'b1 && frames_accepted >= 2)) tick();
    #(period_ns / 4.0);
    assert_core_reset();
    send(SET_WORKLOAD, 1);
    send(SET_WORKLOAD, 5);
    id_status  = csr_push(1'b0, REG_TILE_STATUS, '0, START_NORMAL);
    id_control = csr_push(1'b0, REG_CONTROL, '0, START_NORMAL);
    id_frames  = csr_push(1'b0, REG_FRAMES, '0, START_NORMAL);
    tick(20);
    #(period_ns / 4.0);
    release_core_reset();
    csr_wait(id_status);
    csr_wait(id_control);
    csr_wait(id_frames);
    if (csr_result[id_control] !== CONTROL_RESET || csr_result[id_frames] !== '0) begin
      fail($sformatf("reads during a core reset returned CONTROL %h FRAMES %h", csr_result[id_control], csr_result[id_frames]));
    end

    // Tile reset state, last decode aside
    tile_reset              = '0;
    tile_reset[STATUS_IDLE] = 1'b1;
    tile_reset[30:29]       = 2'd3;
    if ((csr_result[id_status] & 32'hE0FF_FFFF) !== tile_reset) begin
      fail($sformatf("TILE_STATUS[0] read during a core reset returned %h, expected %h (bits 28:24 aside)",
                     csr_result[id_status], tile_reset));
    end

    tick(200);
    if (frames_accepted != 0) begin
      fail("a frame was accepted after a core reset before run_enable");
    end
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(6);

    // Reset in the cycle carrying ref_last
    while (!(ref_valid && ref_last && ref_ready === 1'b1 && frames_accepted >= 3)) tick();
    #(period_ns / 4.0);
    assert_core_reset();
    send(SET_WORKLOAD, 2);
    tick(3);
    #(period_ns / 4.0);
    release_core_reset();
    tick(10);
    csr_expect(REG_FRAMES, 32'd0, "FRAMES after a core reset");
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(6);

    // Reset in the middle of a host record
    while (!(host_valid && host_beats >= 4)) tick();
    #(period_ns / 4.0);
    assert_core_reset();
    tick(5);
    #(period_ns / 4.0);
    release_core_reset();
    tick(10);
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send(SET_WORKLOAD, 8);
    send(SET_WORKLOAD, 9);
    send(SET_WORKLOAD, 2);
    final_checks("end of core reset run");
  endtask

  // A core reset once frame F's whole reference and 100 of its beats have
  // been taken. The source first carries on with frame F+1's reference,
  // which must wait for run_enable, and then restarts both links at the
  // first beat of one frame, so every later record pairs with its own
  // reference.
  localparam int REALIGN_BEAT = 100;

  task automatic run_ref_realign();
    int one [$];

    for (int index = 0; index < cases.count(SET_WORKLOAD); index++) begin
      if (expected_iterations(cases.status(SET_WORKLOAD, index)) == 1) one.push_back(index);
    end
    if (one.size() < 6) begin
      fail("bench: the workload set lacks six one-iteration frames");
      return;
    end

    start_run();
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send(SET_WORKLOAD, one[0]);
    send(SET_WORKLOAD, one[1]);

    // Reset with frame F part-way and its reference complete
    while (!(frame_active && frame_ordinal == 1 && frame_beat == REALIGN_BEAT)) tick();
    if (!ref_count.exists(1) || ref_count[1] != REF_BEATS) begin
      fail("bench: frame F's reference not complete at the reset");
    end
    #(period_ns / 4.0);
    assert_core_reset();
    tick(4);
    #(period_ns / 4.0);
    release_core_reset();

    // F+1's reference offered at once, held off until run_enable
    queue_reference('{set: 2'(SET_WORKLOAD), index: 8'(one[2]), number: '0, max_iter: 4'(limit_written)});
    configure(SET_WORKLOAD, 1'b0);
    tick(50);
    if (ref_count.exists(0) && ref_count[0] != 0) begin
      fail($sformatf("%0d beats of frame F+1's reference taken before run_enable", ref_count[0]));
    end

    // Source restarts both links at frame F+1
    drop_references();
    abandon_links();
    for (int k = 2; k < 6; k++) begin
      send(SET_WORKLOAD, one[k]);
    end
    enable_after_reset("realigned links");
    tiles_busy = 1'b1;
    final_checks("end of realign run");
    if (count_results != 4) begin
      fail($sformatf("%0d results after the realignment, expected 4", count_results));
    end
  endtask

  task automatic run_reg_reset();
    int id_abandoned;
    int id_first;
    int id_during;
    start_run();
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(6);
    while (frames_accepted < 4) tick();

    // Reset during an access, then an access in the first cycle after it
    id_abandoned = csr_push(1'b0, REG_FRAMES, '0, START_NORMAL);
    while (!csr_req) tick();
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    id_first  = csr_push(1'b0, REG_ID, '0, START_AT_RELEASE);
    repeat (3) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    csr_wait(id_first);
    if (!csr_abandoned.exists(id_abandoned) && !csr_complete.exists(id_abandoned)) begin
      fail("bench: access during reg reset neither completed nor abandoned");
    end
    if (!csr_complete.exists(id_first) || csr_result[id_first] !== ID_VALUE) begin
      fail($sformatf("access in the first cycle after reg reset: ID reads %h", csr_result.exists(id_first) ? csr_result[id_first] : 'x));
    end

    // Request raised while reg_rst_n is low is seen after the release
    while (frames_accepted < 6) tick();
    @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b0;
    id_during = csr_push(1'b0, REG_CONTROL, '0, START_DURING_RESET);
    repeat (4) @(posedge reg_clk);
    if (csr_ack !== 1'b0) begin
      fail("csr_ack high for a request raised during reg reset");
    end
    #0.9;
    reg_rst_n = 1'b1;
    csr_wait(id_during);
    if (!csr_complete.exists(id_during) || csr_result[id_during] !== control) begin
      fail("request raised during reg reset not served after the release");
    end
    final_checks("end of reg reset run");
  endtask

  // An access that waits many core cycles is cut by a reset of the register
  // domain alone: a read of the far tile's status, which waits for the
  // polled status word, or a COMMAND write, which waits until its beat has
  // reached the tile, here while a frame stalled by its reference is open.
  // Access B, raised in the first reg_clk cycle after the release, must
  // return its own data and take the only acknowledge of the round.
  localparam int ABANDON_ROUNDS   = 4;
  localparam int ABANDON_STOP     = 10;
  localparam int ABANDON_B_CYCLES = 100;

  task automatic abandon_round(int round, int frame);
    logic        slot;
    logic [15:0] address_b;
    logic [31:0] expected_b;
    logic [31:0] result;
    realtime     release_time;
    int          acks;
    int          id_a;
    int          id_b;

    slot       = round >= 2;
    address_b  = round[0] ? REG_CONTROL : REG_ID;
    expected_b = round[0] ? control : ID_VALUE;
    wait_links();

    // Setup of the long access
    if (slot) begin
      ref_stop_beat = ABANDON_STOP;
      send(SET_WORKLOAD, frame);
      while (!(frame_active && frame_beat == (64 * ABANDON_STOP) / 6)) tick();
      tick(20);
      tile_command(0, COMMAND_CLEAR);
      while (csr_queue.size() > 0 || csr_state != 0) tick();
    end else begin
      csr_read(REG_TILE_STATUS, result);
    end

    // Access A, cut in the middle
    acks = ack_rises;
    if (slot) begin
      id_a = csr_push(1'b1, REG_COMMAND, 32'h1 | (COMMAND_CLEAR << 8), START_NORMAL);
    end else begin
      id_a = csr_push(1'b0, REG_TILE_STATUS + 16'(4 * (TILES - 1)), '0, START_NORMAL);
    end
    while (csr_req !== 1'b1) tick();
    repeat (2) @(posedge reg_clk);
    #3.0;
    if (csr_ack !== 1'b0) begin
      fail($sformatf("round %0d: bench: access A acknowledged before the reset", round));
    end
    reg_rst_n = 1'b0;
    id_b = csr_push(1'b0, address_b, '0, START_AT_RELEASE);
    repeat (3) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    release_time = $realtime;

    // Access B
    while (!csr_complete.exists(id_b) && $realtime < release_time + ABANDON_B_CYCLES * REG_PERIOD_NS) tick();
    if (!csr_abandoned.exists(id_a)) begin
      fail($sformatf("round %0d: bench: access A not abandoned", round));
    end
    if (!csr_complete.exists(id_b)) begin
      fail($sformatf("round %0d: access B to %h raised after the reg reset not served in %0d reg_clk cycles", round,
                     address_b, ABANDON_B_CYCLES));
      ref_stop_beat = -1;
      csr_wait(id_b);
    end
    if (csr_rise_time[id_b] > release_time + 0.01) begin
      fail($sformatf("round %0d: bench: access B not raised in the first reg_clk cycle after the release", round));
    end
    if (csr_result[id_b] !== expected_b) begin
      fail($sformatf("round %0d: access B to %h returned %h, expected %h", round, address_b, csr_result[id_b], expected_b));
    end

    // The stalled frame goes on, and no late acknowledge follows. Its
    // decode may still run into the next round.
    ref_stop_beat = -1;
    wait_links();
    repeat (20) @(posedge reg_clk);
    if (ack_rises - acks != 1) begin
      fail($sformatf("round %0d: %0d acknowledges for the abandoned access and access B, expected 1", round,
                     ack_rises - acks));
    end
  endtask

  // An access held by a core reset is cut by a reset of the register domain
  // alone, and access B is raised at that release while the core domain is
  // still in reset. B must be the access performed after the core release:
  // a handshake that kept access A would perform A in B's place.
  localparam logic [31:0] HELD_WRITE = 32'h52;

  task automatic run_abandon_held();
    logic [31:0] result;
    int          acks;
    int          id_a;
    int          id_b;
    start_run();
    wait_quiet();

    // Access A, held
    assert_core_reset();
    tick(4);
    id_a = csr_push(1'b1, REG_CONTROL, HELD_WRITE, START_NORMAL);
    while (csr_req !== 1'b1) tick();
    repeat (6) @(posedge reg_clk);
    if (csr_ack !== 1'b0) begin
      fail("abandon held: bench: access A acknowledged during the core reset");
    end

    // Register reset alone, access B at its release
    acks = ack_rises;
    #1.3;
    reg_rst_n = 1'b0;
    id_b = csr_push(1'b0, REG_CONTROL, '0, START_AT_RELEASE);
    repeat (3) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    while (!csr_rise_time.exists(id_b)) tick();
    repeat (6) @(posedge reg_clk);
    if (csr_ack !== 1'b0) begin
      fail("abandon held: access B acknowledged during the core reset");
    end
    #(period_ns / 4.0);
    release_core_reset();
    tick(3);
    progress_cycle = cycle;

    csr_wait(id_b);
    if (!csr_abandoned.exists(id_a)) begin
      fail("abandon held: bench: access A not abandoned");
    end
    if (!csr_complete.exists(id_b) || csr_result[id_b] !== control) begin
      fail($sformatf("abandon held: access B returned %h, expected CONTROL %h", csr_result[id_b], control));
    end
    repeat (20) @(posedge reg_clk);
    if (ack_rises - acks != 1) begin
      fail($sformatf("abandon held: %0d acknowledges for the abandoned access and access B, expected 1",
                     ack_rises - acks));
    end
    csr_read(REG_CONTROL, result);
    if (result !== control) begin
      fail($sformatf("abandon held: CONTROL %h after the release, expected %h: the abandoned write was performed",
                     result, control));
    end
    final_checks("end of abandon held run");
  endtask

  task automatic run_reg_abandon();
    int frame;
    frame = cases.find_frame(SET_WORKLOAD, CLASS_CORRECT, 1, 0);
    if (frame < 0) begin
      fail("bench: the workload set lacks a one-iteration frame");
      return;
    end
    start_run();
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    for (int round = 0; round < ABANDON_ROUNDS; round++) begin
      abandon_round(round, frame);
    end
    final_checks("end of reg abandon run");
  endtask

  // A core reset at every core-cycle offset across a write and across a read.
  // A request raised after the reset asserts is performed after the release,
  // and one raised a window or more before it is performed before it. Inside
  // the window either order is allowed. The reset is long enough for a
  // request raised just after it to reach the core domain while in reset.
  localparam int SWEEP_RESET_CYCLES = 10;

  task automatic run_csr_core_reset();
    realtime anchor;
    realtime reset_time;
    realtime window;
    realtime lead;
    logic [31:0] written;
    logic [31:0] result;
    logic [31:0] status;
    int acks;
    int id;
    start_run();
    window = REG_PERIOD_NS + 4.0 * period_ns;

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -SWEEP_RESET_CYCLES - 2; offset <= 40; offset++) begin
        written = {18'd0, 6'(offset + 7 + 20 * kind), 3'd0, 5'(offset + 11)};
        if (kind == 1) begin
          csr_store(REG_BASE + 16'd4, written);
        end
        while (csr_state != 0) tick();

        // The access raises csr_req four reg_clk edges after the anchor
        @(posedge reg_clk);
        anchor = $realtime;
        #0.1;
        acks            = ack_rises;
        csr_raise_after = anchor + 4.0 * REG_PERIOD_NS - 0.1;
        id              = csr_push(kind == 0, (kind == 0) ? REG_BASE : REG_BASE + 16'd4, written, START_NORMAL);
        reset_time      = anchor + 4.0 * REG_PERIOD_NS + offset * period_ns + 0.25;
        fork
          begin
            #(reset_time - $realtime);
            assert_core_reset();
            #(SWEEP_RESET_CYCLES * period_ns);
            release_core_reset();
          end
        join_none

        // One acknowledge, and none repeated after the release
        while (!csr_complete.exists(id) && $realtime < reset_time + 100.0 * REG_PERIOD_NS) tick();
        if (!csr_complete.exists(id)) begin
          fail($sformatf("offset %0d: access not completed", offset));
          return;
        end
        while ($realtime < reset_time + SWEEP_RESET_CYCLES * period_ns + 8.0 * REG_PERIOD_NS) tick();
        if (ack_rises - acks != 1) begin
          fail($sformatf("offset %0d: %0d acknowledges for one access", offset, ack_rises - acks));
        end

        csr_raise_after = 0.0;
        lead            = reset_time - csr_rise_time[id];
        if (kind == 0) begin
          csr_read(REG_BASE, result);
          if (result !== written && result !== '0) begin
            fail($sformatf("offset %0d: BASE[0] %h after a write cut by core reset", offset, result));
          end else if (lead <= 0.0 && result !== written) begin
            csr_read(REG_STATUS, status);
            fail($sformatf("offset %0d: write raised %0.3f ns after the core reset left BASE[0] %h, expected %h (STATUS %h)",
                           offset, -lead, result, written, status));
          end else if (lead >= window && result !== '0) begin
            fail($sformatf("offset %0d: write raised %0.3f ns before the core reset left BASE[0] %h, expected 0",
                           offset, lead, result));
          end
        end else begin
          result = csr_result[id];
          if (result !== written && result !== '0) begin
            fail($sformatf("offset %0d: read cut by core reset returned %h", offset, result));
          end else if (lead <= 0.0 && result !== '0) begin
            fail($sformatf("offset %0d: read raised %0.3f ns after the core reset returned %h, expected the reset value",
                           offset, -lead, result));
          end else if (lead >= window && result !== written) begin
            fail($sformatf("offset %0d: read raised %0.3f ns before the core reset returned %h, expected %h",
                           offset, lead, result, written));
          end
        end
      end
    end
  endtask

  task automatic run_first_cycle();
    int id_core;
    int id_reg;
    start_run();

    // A frame, its reference and a register access ready for the first cycle after the core reset
    tick();
    #(period_ns / 4.0);
    assert_core_reset();
    send(SET_WORKLOAD, 0);
    csr_raise_after = 1.0e9;
    id_core = csr_push(1'b0, REG_CONTROL, '0, START_NORMAL);
    tick(4);
    #(period_ns / 4.0);
    release_core_reset();
    @(posedge core_clk);
    @(posedge core_clk);
    csr_raise_after = $realtime;
    csr_wait(id_core);
    if (csr_rise_time[id_core] > csr_raise_after + REG_PERIOD_NS) begin
      fail("bench: access not raised in the first reg_clk cycle after the core release");
    end
    if (csr_result[id_core] !== CONTROL_RESET) begin
      fail($sformatf("access in the first cycle after core reset: CONTROL reads %h", csr_result[id_core]));
    end
    tick(100);
    if (frames_accepted != 0) begin
      fail("frame taken after the core reset before run_enable");
    end
    if (ref_count.exists(0) && ref_count[0] != 0) begin
      fail("reference beat taken after the core reset before run_enable");
    end
    configure(SET_WORKLOAD, 1'b0);
    enable_after_reset("first cycle run");
    tiles_busy = 1'b1;

    // An access in the first cycle after the register domain's reset
    @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    id_reg = csr_push(1'b0, REG_CONTROL, '0, START_AT_RELEASE);
    repeat (2) @(posedge reg_clk);
    #2.3;
    reg_rst_n = 1'b1;
    csr_wait(id_reg);
    if (!csr_complete.exists(id_reg) || csr_result[id_reg] !== control) begin
      fail("access in the first cycle after reg reset not served");
    end
    final_checks("end of first cycle run");
  endtask

  task automatic run_capture_replay();
    int tile;
    int miscorrected;
    if (!$test$plusargs("cycles=")) cycle_limit = 140000;
    start_run();
    auto_release = 1'b0;
    configure(SET_FAILURES, 1'b1);
    tiles_busy = 1'b1;
    send_set(SET_FAILURES);

    // Refused commands on a tile that gets no frame of the set
    tile_command(TILES - 1, COMMAND_REPLAY);
    tile_command(TILES - 1, COMMAND_RELEASE);

    // The miscorrected frame converges in one iteration, so its tile
    // replays it while the failed frames still decode
    miscorrected = cases.find_frame(SET_FAILURES, CLASS_MISCORRECTED, 0, 0);
    tile = -1;
    while (tile < 0 && !quiet()) begin
      tick();
      for (int t = 0; t < TILES; t++) begin
        if (hold_valid[t] && hold_sent[t] && accepted[hold_number[t]].set == 2'(SET_FAILURES) &&
            accepted[hold_number[t]].index == 8'(miscorrected)) begin
          tile = t;
        end
      end
    end
    if (tile < 0) begin
      fail("bench: no tile holds the miscorrected frame");
      return;
    end
    tile_command(tile, COMMAND_REPLAY);

    // Miscorrections no longer captured, from a change while running
    csr_store(REG_CONTROL, control & ~32'h4);
    send(SET_FAILURES, miscorrected);
    wait_quiet();
    check_counters("captures held, one replay");
    check_tiles("captures held, one replay, refused commands");

    // Clear of the refused commands' bits, releases
    for (int t = 0; t < TILES; t++) begin
      if (sticky_replay[t]) tile_command(t, COMMAND_CLEAR);
    end
    for (int t = 0; t < TILES; t++) begin
      if (hold_valid[t]) tile_command(t, COMMAND_RELEASE);
    end
    final_checks("end of capture run");
    hold_and_wait_everywhere();
  endtask

  // Every tile decodes two frames that the bench makes and that fail at
  // MAX_ITER 2. The first becomes HOLD and the second WAIT, and releases
  // then send the second's capture record.
  localparam int GENERATED_FRAMES = 16;
  localparam int GENERATED_SEED   = 11;
  localparam int GENERATED_LIMIT  = 2;

  task automatic hold_and_wait_everywhere();
    int failing [$];

    if (!cases.model_agrees()) begin
      fail("bench: the bench's decoder model disagrees with the failures set");
      return;
    end
    cases.generate_set(GENERATED_FRAMES, GENERATED_LIMIT, GENERATED_SEED);
    for (int f = 0; f < GENERATED_FRAMES; f++) begin
      if (expected_class(cases.status(SET_GENERATED, f)) == CLASS_FAILED) failing.push_back(f);
    end
    if (failing.size() == 0) begin
      fail("bench: no generated frame fails");
      return;
    end

    csr_store(REG_CONTROL, control & ~32'h1);
    wait_quiet();
    configure(SET_GENERATED, 1'b1);
    tiles_busy = 1'b1;
    for (int k = 0; k < 2 * TILES; k++) begin
      send(SET_GENERATED, failing[k % failing.size()]);
    end
    wait_quiet();
    for (int t = 0; t < TILES; t++) begin
      if (!hold_valid[t] || wait_numbers[t].size() != 1) begin
        fail($sformatf("bench: tile %0d was not dealt two failed frames", t));
      end
    end
    check_tiles("a HOLD and a WAIT buffer in every tile");

    for (int t = 0; t < TILES; t++) begin
      tile_command(t, COMMAND_RELEASE);
    end
    wait_quiet();
    check_tiles("WAIT buffers now HOLD");
    replay_rounds();
    for (int t = 0; t < TILES; t++) begin
      tile_command(t, COMMAND_RELEASE);
    end
    final_checks("end of holds in every tile");
  endtask

  // Every tile replays its failed HOLD frame several times. The replays
  // must leave every error-rate counter as it was and count only in
  // REPLAYS.
  localparam int REPLAY_ROUNDS = 2;

  localparam logic [15:0] RATE_COUNTERS [6] = '{REG_RESULTS, REG_CORRECT, REG_MISCORRECTED, REG_FAILED,
                                                 REG_SYMBOL_ERRORS, REG_ITERATIONS};

  task automatic replay_rounds();
    logic [31:0] rates_before [6];
    logic [31:0] replays_before;
    logic [31:0] result;

    for (int k = 0; k < 6; k++) begin
      csr_read(RATE_COUNTERS[k], rates_before[k]);
    end
    csr_read(REG_REPLAYS, replays_before);

    for (int round = 0; round < REPLAY_ROUNDS; round++) begin
      for (int t = 0; t < TILES; t++) begin
        tile_command(t, COMMAND_REPLAY);
      end
      wait_quiet();
    end

    for (int k = 0; k < 6; k++) begin
      csr_read(RATE_COUNTERS[k], result);
      if (result !== rates_before[k]) begin
        fail($sformatf("register %h reads %h after %0d replays, %h before them", RATE_COUNTERS[k], result,
                       REPLAY_ROUNDS * TILES, rates_before[k]));
      end
    end
    csr_expect(REG_REPLAYS, replays_before + 32'(REPLAY_ROUNDS * TILES), "REPLAYS after the replay rounds");
    check_counters("after the replay rounds");
    check_tiles("after the replay rounds");
  endtask

  task automatic run_backpressure();
    start_run();
    host_mode = 1;
    configure(SET_WORKLOAD, 1'b1);
    tiles_busy = 1'b1;
    send_one_iteration(TILES);
    while (frames_accepted < 3) tick();

    // Configuration refused while running
    csr_store(REG_BASE + 16'hC, 32'h0000_2A15);
    csr_expect(REG_BASE + 16'hC, {16'd0, base_model[3]}, "BASE[3] after a refused write");
    csr_expect(REG_STATUS, 32'h2, "STATUS after a refused write");
    csr_store(REG_STATUS, 32'h2);
    csr_expect(REG_STATUS, 32'h0, "STATUS after its clear");
    csr_store(REG_CONTROL, (control & ~32'hF0) | 32'h30);
    csr_expect(REG_CONTROL, control, "CONTROL after a refused write");
    csr_expect(REG_STATUS, 32'h2, "STATUS after a refused CONTROL write");

    // Read-only and unmapped addresses
    csr_store(REG_ID, 32'h0);
    csr_store(REG_FRAMES, 32'hFFFF);
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_expect(16'h000C, 32'h0, "unmapped 000C");
    csr_expect(16'h004C, 32'h0, "unmapped 004C");
    csr_expect(16'h0140, 32'h0, "unmapped 0140");
    csr_expect(16'h0220, 32'h0, "unmapped 0220");
    csr_expect(16'hFFFC, 32'h0, "unmapped FFFC");

    // Long stalls of the host
    host_mode = 2;
    while (frames_accepted < 8) tick();

    // run_enable clear with frames still decoding, then idle
    while (frame_queue.size() > 0 || frame_active) tick();
    csr_store(REG_CONTROL, control & ~32'h1);
    csr_store(REG_BASE + 16'hC, 32'h0000_2A15);
    csr_expect(REG_STATUS, 32'h2, "STATUS after a write while tiles are busy");
    csr_store(REG_STATUS, 32'h2);
    wait_quiet();
    tiles_busy = 1'b0;
    tick(50);
    csr_store(REG_BASE + 16'hC, 32'h0000_2A15);
    csr_expect(REG_BASE + 16'hC, 32'h0000_2A15, "BASE[3] written while idle");
    csr_store(REG_BASE + 16'hC, {16'd0, cases.matrix(SET_WORKLOAD, 3)});
    csr_store(REG_CONTROL, control | 32'h1);
    tiles_busy = 1'b1;
    host_mode  = 1;
    send_one_iteration(3);
    final_checks("end of backpressure run");
  endtask

  task automatic run_trace();
    start_run();
    tick(40);
    pulse_core_reset(4);
    tick(30);
    @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    tick(30);
    #(period_ns / 3.0);
    reg_rst_n = 1'b0;
    assert_core_reset();
    tick(7);
    #0.4;
    reg_rst_n = 1'b1;
    release_core_reset();
    tick(40);
    csr_expect(REG_ID, ID_VALUE, "ID after both resets");
  endtask

  // The source drops the last beat of one frame and sends that frame's
  // reference with one beat too many. The array frames both links by count,
  // so every later frame and reference is shifted by one beat and every
  // disagreeing last flag counts, until a core reset and a restart of both
  // links. MAX_ITER is 1, so that a shifted frame fails in one iteration.
  localparam int MISFRAMED_LIMIT = 1;

  task automatic configure_misframed();
    configure(SET_CLEAN, 1'b0);
    csr_store(REG_CONTROL, (32'(MISFRAMED_LIMIT) << 4) | (control & 32'h6));
    csr_store(REG_CONTROL, control | 32'h1);
    tiles_busy = 1'b1;
  endtask

  // Frame link done, register port idle, and all results in but those of
  // the given number of frames
  task automatic wait_frame_link(int unfinished);
    while (!(frame_queue.size() == 0 && !frame_active && results_awaited == unfinished && !captures_pending() &&
             host_beats == 0 && csr_queue.size() == 0 && csr_state == 0)) begin
      tick();
    end
    tick(40);
  endtask

  task automatic run_misframed();
    start_run();
    configure_misframed();

    // Frame 1 of the source one beat short and its reference one beat long.
    // By count, frame 1 ends with the first beat of frame 2, frame 2 is
    // shifted on both links, and frame 3 waits for its last beat.
    send(SET_CLEAN, 1);
    send(SET_CLEAN, 2, SYMBOLS - 1, REF_BEATS + 1);
    send(SET_CLEAN, 3);
    send(SET_CLEAN, 0);
    wait_frame_link(1);
    if (count_results != 3 || composed_frames != 2 || frm_last_errors != 5 || ref_last_errors < 5) begin
      fail($sformatf("bench: %0d results, %0d frames shifted, %0d and %0d last-flag errors", count_results,
                     composed_frames, frm_last_errors, ref_last_errors));
    end
    csr_expect(REG_STATUS, status_expected(1'b0), "STATUS with both links misframed");
    check_counters("both links misframed", 1'b0);

    // Each bit cleared alone by a 1, the counters kept
    csr_store(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, status_expected(1'b0), "STATUS after writing 0");
    csr_store(REG_STATUS, 32'h4);
    csr_expect(REG_STATUS, status_expected(1'b0), "STATUS after clearing bit 2");
    csr_store(REG_STATUS, 32'h8);
    csr_expect(REG_STATUS, status_expected(1'b0), "STATUS after clearing bit 3");
    check_counters("misframed bits cleared", 1'b0);

    // A well-formed frame now completes the waiting one, still shifted
    send(SET_CLEAN, 1);
    wait_frame_link(2);
    if (!frm_misframed || !ref_misframed) begin
      fail("bench: the further frame left a link in step");
    end
    csr_expect(REG_STATUS, status_expected(1'b0), "STATUS after a further shifted frame");
    csr_expect(REG_FRM_LAST, 32'(frm_last_errors), "FRM_LAST_ERRORS after a further shifted frame");
    csr_expect(REG_REF_LAST, 32'(ref_last_errors), "REF_LAST_ERRORS after a further shifted frame");

    // Recovery by a core reset, which drops the decoding frame, and a
    // restart of both links at the first beat of one frame
    pulse_core_reset(4);
    configure_misframed();
    send(SET_CLEAN, 2);
    send(SET_CLEAN, 3);
    final_checks("end of misframed run");
  endtask

  // A decode with BASE written, then a core reset and decodes with every
  // BASE entry at its reset value, coefficient 0 and shift 0
  task automatic run_unwritten_base();
    start_run();
    configure(SET_CLEAN, 1'b1);
    tiles_busy = 1'b1;
    send(SET_CLEAN, 1);
    wait_quiet();
    pulse_core_reset(4);
    csr_store(REG_CONTROL, control | 32'h1);
    tiles_busy = 1'b1;
    cases.copy_to_generated(SET_UNWRITTEN);
    send_set(SET_GENERATED);
    final_checks("end of unwritten base run");
  endtask

  // A COMMAND while a frame holds a tile and run_enable is clear must not
  // hold back the CONTROL write that sets run_enable again. The frame is
  // part-way, or offered with its reference held back, which holds a tile
  // before any beat is taken.
  localparam int          HANG_BEAT    = 60;
  localparam int          HANG_TILE    = 6;
  localparam logic [31:0] HANG_CONTROL = 32'h0000_0010;

  task automatic start_run_stopped();
    start_run();
    configure(SET_WORKLOAD, 1'b0);
    csr_store(REG_CONTROL, HANG_CONTROL);
    csr_store(REG_CONTROL, HANG_CONTROL | 32'h1);
    tiles_busy = 1'b1;
  endtask

  task automatic command_with_run_stopped(int frame, logic started, string where, output logic acknowledged);
    logic [31:0] frames_before;

    frames_before = frames_accepted;
    ref_stop_beat = started ? -1 : 0;
    send(SET_WORKLOAD, frame);
    if (started) begin
      while (!(frame_active && frame_beat >= HANG_BEAT)) tick();
    end else begin
      while (!frame_active) tick();
      tick(20);
    end

    // run_enable cleared in the frame
    store_within(REG_CONTROL, HANG_CONTROL, ACK_HANG_CYCLES, {where, ", run_enable cleared"}, acknowledged);
    if (!acknowledged) return;
    if (!frame_active || frames_accepted != frames_before + 32'(started)) begin
      fail($sformatf("%s: bench: %0d frames and %0d beats taken when run_enable cleared", where,
                     frames_accepted - frames_before, frame_beat));
    end

    // COMMAND to an idle tile, then run_enable set again
    command_within(HANG_TILE, COMMAND_CLEAR, ACK_HANG_CYCLES, {where, ", COMMAND"}, acknowledged);
    if (!acknowledged) return;
    store_within(REG_CONTROL, HANG_CONTROL | 32'h1, ACK_HANG_CYCLES, {where, ", run_enable set again"}, acknowledged);
    ref_stop_beat = -1;
  endtask

  // Every tile holds a captured frame whose record has been sent, and a
  // frame is paused by its reference part-way to one tile. A COMMAND to an
  // idle tile, or to the loading tile, shows in TILE_STATUS as soon as it is
  // acknowledged, and the frame still decodes as the model has it.
  localparam int    PAUSE_REFERENCE_BEATS = 6;
  localparam int    STREAM_BEAT           = 100;
  localparam string PAUSED                = "commands with a frame paused";

  task automatic command_in_paused_frame();
    int          captured [$];
    int          clean;
    int          first;
    int          loading;
    int          idle;
    logic [31:0] result;
    logic        acknowledged;

    start_run();
    first         = csr_next_id;
    ref_stop_beat = -1;
    auto_release  = 1'b0;
    cases.copy_to_generated(SET_UNWRITTEN);
    clean = cases.find_frame(SET_GENERATED, CLASS_CORRECT, 0, 0);
    for (int k = 0; cases.find_frame(SET_GENERATED, CLASS_MISCORRECTED, 0, k) >= 0; k++) begin
      captured.push_back(cases.find_frame(SET_GENERATED, CLASS_MISCORRECTED, 0, k));
    end
    if (clean < 0 || captured.size() == 0) begin
      fail("bench: the unwritten set lacks a correct or a miscorrected frame");
      return;
    end

    // A miscorrection captured in every tile
    csr_store(REG_CONTROL, control | 32'h1);
    tiles_busy = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      send(SET_GENERATED, captured[k % captured.size()]);
    end
    wait_quiet();
    for (int t = 0; t < TILES; t++) begin
      if (!hold_valid[t] || !hold_sent[t]) begin
        fail($sformatf("bench: tile %0d holds no capture sent in full", t));
      end
    end
    check_tiles("a sent capture in every tile");

    // Frame paused by its reference
    ref_stop_beat = PAUSE_REFERENCE_BEATS;
    send(SET_GENERATED, clean);
    while (!(frame_active && frame_beat == (64 * PAUSE_REFERENCE_BEATS) / 6)) tick();
    tick(20);
    loading = -1;
    for (int t = 0; t < TILES; t++) begin
      csr_read(REG_TILE_STATUS + 16'(4 * t), result);
      if (!result[STATUS_IDLE] && loading >= 0) begin
        fail($sformatf("%s: tiles %0d and %0d both busy with one paused frame", PAUSED, loading, t));
      end
      if (!result[STATUS_IDLE]) loading = t;
    end
    if (loading < 0) begin
      fail({PAUSED, ": no tile shows the paused frame loading"});
      return;
    end
    idle = (loading + TILES - 1) % TILES;

    // Release of an idle tile
    command_within(idle, COMMAND_RELEASE, ACK_HANG_CYCLES, {PAUSED, ", release of an idle tile"}, acknowledged);
    if (!acknowledged) return;
    check_tile_now(idle, 1'b0, 32'hFFFF_FFFF, {PAUSED, ", right after the release of an idle tile"});

    // Loading tile: a release taken, one refused, a clear and a refused replay
    command_within(loading, COMMAND_RELEASE, ACK_HANG_CYCLES, {PAUSED, ", release of the loading tile"}, acknowledged);
    if (!acknowledged) return;
    check_tile_now(loading, 1'b1, 32'hFFFF_FFFF, {PAUSED, ", right after the release of the loading tile"});
    command_within(loading, COMMAND_RELEASE, ACK_HANG_CYCLES, {PAUSED, ", refused release"}, acknowledged);
    if (!acknowledged) return;
    check_tile_now(loading, 1'b1, 32'hFFFF_FFFF, {PAUSED, ", right after a refused release"});
    command_within(loading, COMMAND_CLEAR, ACK_HANG_CYCLES, {PAUSED, ", clear"}, acknowledged);
    if (!acknowledged) return;
    check_tile_now(loading, 1'b1, 32'hFFFF_FFFF, {PAUSED, ", right after a clear"});
    command_within(loading, COMMAND_REPLAY, ACK_HANG_CYCLES, {PAUSED, ", refused replay"}, acknowledged);
    if (!acknowledged) return;
    check_tile_now(loading, 1'b1, 32'hFFFF_FFFF, {PAUSED, ", right after a refused replay"});

    // Clear of the loading tile while the frame streams
    ref_stop_beat = -1;
    while (frame_active && frame_beat < STREAM_BEAT) tick();
    command_within(loading, COMMAND_CLEAR, ACK_HANG_CYCLES, {PAUSED, ", clear in the stream"}, acknowledged);
    if (!acknowledged) return;
    if (!frame_active) begin
      fail({PAUSED, ": bench: the frame ended before the clear was acknowledged"});
    end
    check_tile_now(loading, 1'b1, 32'h0000_003F, {PAUSED, ", right after a clear in the stream"});

    for (int t = 0; t < TILES; t++) begin
      if (hold_valid[t]) tile_command(t, COMMAND_RELEASE);
    end
    final_checks(PAUSED);
    if (count_results != TILES + 1) begin
      fail($sformatf("%s: %0d results, expected %0d", PAUSED, count_results, TILES + 1));
    end
    check_ack_times(first, csr_next_id, PAUSED);
  endtask

  // Both frames of the first part decode together. A hung access is
  // dropped by the resets of a new start.
  localparam string STOPPED = "COMMAND with run_enable cleared";

  task automatic run_command_in_frame();
    logic acknowledged;
    int   frame;
    int   first;

    frame = cases.find_frame(SET_WORKLOAD, CLASS_CORRECT, 1, 0);
    if (frame < 0) begin
      fail("bench: the workload set lacks a one-iteration frame");
      return;
    end
    start_run_stopped();
    first = csr_next_id;
    command_with_run_stopped(frame, 1'b1, {STOPPED, " part-way through a frame"}, acknowledged);
    if (acknowledged) begin
      wait_links();
    end else begin
      start_run_stopped();
      first = csr_next_id;
    end
    command_with_run_stopped(frame, 1'b0, {STOPPED, " before a frame's first beat"}, acknowledged);
    if (acknowledged) begin
      final_checks(STOPPED);
      check_ack_times(first, csr_next_id, STOPPED);
    end
    command_in_paused_frame();
  endtask

  // A core reset that asserts late in a core_clk cycle, shortly before the
  // next edge, in each cycle from a CONTROL access's request to beyond its
  // acknowledge. A read returns the value before the reset or the reset
  // value, a write is kept or cleared, and either way the access has one
  // acknowledge and the next access is served.
  //
  // Offsets count core_clk edges from the reg_clk edge after the request
  // rises, where the register port takes it. Counted from the request
  // itself, the cycle of the access would move by one with the phase of
  // the two clocks and could be missed.
  localparam int          PERFORM_FIRST        = -4;
  localparam int          PERFORM_LAST         = 12;
  localparam int          PERFORM_RESET_CYCLES = 3;
  localparam real         PERFORM_PHASE        = 0.8;
  localparam logic [31:0] PERFORM_READ_VALUE   = 32'h0000_0030;
  localparam logic [31:0] PERFORM_WRITE_VALUE  = 32'h0000_0052;

  task automatic run_reset_in_perform();
    realtime     window;
    realtime     reset_time;
    realtime     taken_time;
    realtime     lead;
    logic [31:0] value;
    logic [31:0] after;
    logic        acknowledged;
    string       where;
    int          first;
    int          acks;
    int          id;

    start_run();
    window = REG_PERIOD_NS + 4.0 * period_ns;

    for (int kind = 0; kind < 2; kind++) begin
      value = (kind == 0) ? PERFORM_READ_VALUE : PERFORM_WRITE_VALUE;
      for (int offset = PERFORM_FIRST; offset <= PERFORM_LAST; offset++) begin
        where = $sformatf("%s of CONTROL, core reset at offset %0d", (kind == 0) ? "read" : "write", offset);
        first = csr_next_id;
        if (kind == 0) begin
          csr_store(REG_CONTROL, value);
          check_ack_times(first, csr_next_id, where);
        end

        // Reset late in the cycle of the given offset
        acks = ack_rises;
        id   = csr_push(kind == 1, REG_CONTROL, value, START_NORMAL);
        @(posedge csr_req);
        taken_time = $realtime + REG_PERIOD_NS;
        if (offset < 0) begin
          do begin
            @(posedge core_clk);
          end while ($realtime - offset * period_ns < taken_time);
        end else begin
          @(posedge reg_clk);
          repeat (offset + 1) @(posedge core_clk);
        end
        #(PERFORM_PHASE * period_ns);
        reset_time = $realtime;
        assert_core_reset();
        tick(PERFORM_RESET_CYCLES);
        #(period_ns / 4.0);
        release_core_reset();

        await_ack(id, ACK_HANG_CYCLES, where, acknowledged);
        if (!acknowledged) return;

        // The access against the reset, then the next access
        lead  = reset_time - csr_rise_time[id];
        first = csr_next_id;
        csr_read(REG_CONTROL, after);
        if (ack_rises - acks != 2) begin
          fail($sformatf("%s: %0d acknowledges for the access and the next one", where, ack_rises - acks));
        end
        if (kind == 0) begin
          if (csr_result[id] !== value && csr_result[id] !== CONTROL_RESET) begin
            fail($sformatf("%s: read returned %h, neither %h nor the reset value", where, csr_result[id], value));
          end else if (lead >= window && csr_result[id] !== value) begin
            fail($sformatf("%s: read raised %0.3f ns before the reset returned %h, expected %h", where, lead,
                           csr_result[id], value));
          end
          if (after !== CONTROL_RESET) begin
            fail($sformatf("%s: CONTROL reads %h after the reset", where, after));
          end
        end else begin
          if (after !== value && after !== CONTROL_RESET) begin
            fail($sformatf("%s: CONTROL reads %h, neither %h nor the reset value", where, after, value));
          end else if (lead >= window && after !== CONTROL_RESET) begin
            fail($sformatf("%s: write raised %0.3f ns before the reset left CONTROL %h, expected the reset value",
                           where, lead, after));
          end
          control       = after;
          limit_written = int'(after[7:4]);
          csr_expect(REG_STATUS, status_expected(1'b1), {where, ", STATUS"});
        end
        check_ack_times(first, csr_next_id, where);
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic begin_run();
    run_start_cycle = cycle;
    cycle_limit     = 120000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    ref_mode        = 0;
    ref_stop_beat   = -1;
    frame_gaps      = 1'b0;
    host_mode       = 0;
    auto_release    = 1'b1;
    tiles_busy      = 1'b0;
    csr_raise_after = 0.0;
  endtask

  initial begin
    tick(1);
    foreach (runs[r]) begin
      begin_run();
      case (runs[r])
        "workload":         run_workload();
        "ref_early":        run_reference(1);
        "ref_trailing":     run_reference(2);
        "core_reset":       run_core_reset();
        "ref_realign":      run_ref_realign();
        "misframed":        run_misframed();
        "reg_reset":        run_reg_reset();
        "csr_core_reset":   run_csr_core_reset();
        "reg_abandon":      run_reg_abandon();
        "abandon_held":     run_abandon_held();
        "first_cycle":      run_first_cycle();
        "unwritten_base":   run_unwritten_base();
        "capture_replay":   run_capture_replay();
        "backpressure":     run_backpressure();
        "trace":            run_trace();
        "command_in_frame": run_command_in_frame();
        "reset_in_perform": run_reset_in_perform();
        default:            fail($sformatf("unknown test %s", runs[r]));
      endcase
      $display("run %s: %0d frames, %0d results, %0d captures, %0d replays, %0d core cycles", runs[r],
               frames_accepted, count_results, count_captures, count_replays, cycle - run_start_cycle);
    end
    finish_run();
  end

endmodule
