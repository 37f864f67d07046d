// ============================================================================
// tile_tb.sv : self-checking testbench of the decoder tile
// ============================================================================

`timescale 1ns / 1ps

module tile_tb;

  import bench_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Status fields compared at quiet points
  localparam logic [31:0] ALL_FIELDS   = 32'hFFFF_FFFF;
  localparam logic [31:0] ROLE_FIELDS  = 32'hE000_003F;
  localparam logic [31:0] RESET_FIELDS = 32'hE0FF_FFFF;

  real   period_ns;
  string test;
  int    spine;
  int    cycle_limit;
  int    stall_limit;

  initial begin
    period_ns   = 1.176;
    test        = "workload";
    spine       = 1;
    cycle_limit = 400000;
    stall_limit = 60000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("spine=%d", spine));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic   core_clk = 1'b0;
  longint cycle    = 0;

  initial begin
    #0.5;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         frm_valid;
  logic         frm_cfg;
  logic         frm_last;
  logic [127:0] frm_data;
  logic         frm_free;
  logic         res_request;
  logic         res_grant;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         vrd_valid;
  logic         vrd_capture;
  logic [31:0]  cfg_status;
  logic [143:0] trc_west = '0;
  logic [143:0] trc_east;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  nbldpc_tile dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .frm_valid   (frm_valid),
    .frm_cfg     (frm_cfg),
    .frm_last    (frm_last),
    .frm_data    (frm_data),
    .frm_free    (frm_free),
    .res_request (res_request),
    .res_grant   (res_grant),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .vrd_valid   (vrd_valid),
    .vrd_capture (vrd_capture),
    .cfg_status  (cfg_status),
    .trc_west    (trc_west),
    .trc_east    (trc_east),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Test cases
  // ==========================================================================

  case_library cases ();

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
    $display("ERROR cycle %0d: %s", cycle, message);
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

  typedef struct packed {
    longint      ready;
    logic        capture;
    logic        stray;
    logic [31:0] number;
  } verdict_t;

  // Traffic
  logic [127:0] cfg_queue     [$];
  frame_t       frame_queue   [$];
  frame_t       sent          [logic [31:0]];
  logic [31:0]  result_order  [$];
  verdict_t     verdict_queue [$];
  logic [31:0]  next_number;
  int           tile_max_iter;

  // Results kept for capture records
  logic [3:0]   result_iterations [logic [31:0]];
  logic         result_converged  [logic [31:0]];
  logic [63:0]  result_mask       [logic [31:0]];
  logic         result_mask_known [logic [31:0]];

  // Buffer roles as the host sees them
  logic         hold_valid;
  logic [31:0]  hold_number;
  logic         hold_sent;
  logic [31:0]  wait_numbers     [$];
  logic [31:0]  capture_expected [$];
  int           replays_outstanding;
  logic [31:0]  replay_numbers   [$];
  logic         replay_reading;
  logic         sticky_replay;
  logic         sticky_release;

  // Counters
  int           frames_loaded;
  int           frames_decoded;
  int           last_iterations;
  logic         last_converged;
  int           results_seen;
  int           captures_seen;
  int           replays_seen;

  // Policies
  logic         auto_release;
  logic         capture_failed;
  logic         capture_miscorrected;
  int           verdict_delay;
  int           grant_mode;
  logic         grant_block;
  int           grant_pause_beat;
  logic         hold_last_beat;
  logic         verdict_block;
  logic         frames_enabled;
  logic [31:0]  replay_before;
  logic         replay_before_valid;

  // Figure
  longint       first_header_cycle;
  longint       last_result_cycle;
  int           iterations_decoded;
  longint       decoding_cycles;
  longint       spacing_sum   [4];
  int           spacing_count [4];
  longint       progress_cycle;

  function automatic void clear_state();
    cfg_queue.delete();
    frame_queue.delete();
    sent.delete();
    result_order.delete();
    verdict_queue.delete();
    result_iterations.delete();
    result_converged.delete();
    result_mask.delete();
    result_mask_known.delete();
    wait_numbers.delete();
    capture_expected.delete();
    next_number         = 0;
    tile_max_iter       = 8;
    hold_valid          = 1'b0;
    hold_number         = '0;
    hold_sent           = 1'b0;
    replays_outstanding = 0;
    replay_numbers.delete();
    replay_reading      = 1'b0;
    sticky_replay       = 1'b0;
    sticky_release      = 1'b0;
    frames_loaded       = 0;
    frames_decoded      = 0;
    last_iterations     = 0;
    last_converged      = 1'b0;
    replay_before_valid = 1'b0;
  endfunction

  initial begin
    clear_state();
    auto_release         = 1'b1;
    capture_failed       = 1'b1;
    capture_miscorrected = 1'b1;
    verdict_delay        = 0;
    grant_mode           = 0;
    grant_block          = 1'b0;
    grant_pause_beat     = 0;
    hold_last_beat       = 1'b0;
    verdict_block        = 1'b0;
    frames_enabled       = 1'b1;
    results_seen         = 0;
    captures_seen        = 0;
    replays_seen         = 0;
    first_header_cycle   = -1;
    last_result_cycle    = 0;
    iterations_decoded   = 0;
    decoding_cycles      = 0;
    for (int k = 0; k < 4; k++) begin
      spacing_sum[k]   = 0;
      spacing_count[k] = 0;
    end
    progress_cycle       = 0;
  end

  // ==========================================================================
  // Spine stages
  // ==========================================================================

  // The array registers every tile port in its spine stage. The bench adds
  // spine further stages each way, as for a tile further east.
  localparam int SPINE_MAX = 6;

  logic         array_frm_valid;
  logic         array_frm_cfg;
  logic         array_frm_last;
  logic [127:0] array_frm_data;
  logic         array_res_grant;
  logic         array_vrd_valid;
  logic         array_vrd_capture;

  logic [133:0] inbound_pipe  [SPINE_MAX];
  logic [131:0] outbound_pipe [SPINE_MAX];
  logic [133:0] inbound_now;
  logic [131:0] outbound_now;
  logic [133:0] inbound_tap;
  logic [131:0] outbound_tap;

  assign inbound_now  = {array_frm_valid, array_frm_cfg, array_frm_last, array_frm_data,
                         array_res_grant, array_vrd_valid, array_vrd_capture};
  assign outbound_now = {frm_free, res_request, res_valid, res_last, res_data};
  assign inbound_tap  = (spine == 0) ? inbound_now : inbound_pipe[spine - 1];
  assign outbound_tap = (spine == 0) ? outbound_now : outbound_pipe[spine - 1];

  assign {frm_valid, frm_cfg, frm_last, frm_data, res_grant, vrd_valid, vrd_capture} = inbound_tap;

  logic         seen_frm_free;
  logic         seen_res_request;
  logic         seen_res_valid;
  logic         seen_res_last;
  logic [127:0] seen_res_data;

  assign {seen_frm_free, seen_res_request, seen_res_valid, seen_res_last, seen_res_data} = outbound_tap;

  int reset_left  = 0;
  int reset_pulse = 4;

  always @(posedge core_clk) begin
    for (int stage = SPINE_MAX - 1; stage > 0; stage--) begin
      inbound_pipe[stage]  <= inbound_pipe[stage - 1];
      outbound_pipe[stage] <= outbound_pipe[stage - 1];
    end
    inbound_pipe[0]  <= inbound_now;
    outbound_pipe[0] <= outbound_now;
    if (reset_left > 0) begin
      for (int stage = 0; stage < SPINE_MAX; stage++) begin
        inbound_pipe[stage]  <= '0;
        outbound_pipe[stage] <= '0;
      end
    end
  end

  // ==========================================================================
  // Inbound beats and reset
  // ==========================================================================

  logic   sending     = 1'b0;
  logic   armed       = 1'b1;
  int     send_beat   = 0;
  frame_t send_frame;

  always @(posedge core_clk) begin
    if (reset_pulse > 0) begin
      reset_left  = reset_pulse;
      reset_pulse = 0;
    end

    if (reset_left > 0) begin
      rst_n           <= 1'b0;
      array_frm_valid <= 1'b0;
      array_frm_cfg   <= 1'b0;
      array_frm_last  <= 1'b0;
      array_frm_data  <= '0;
      sending         = 1'b0;
      armed           = 1'b1;
      clear_state();
      reset_left--;
    end else begin
      rst_n <= 1'b1;

      if (!seen_frm_free) begin
        armed = 1'b1;
      end

      array_frm_valid <= 1'b0;
      array_frm_cfg   <= 1'b0;
      array_frm_last  <= 1'b0;
      array_frm_data  <= '0;
      if (sending) begin
        send_beat++;
        array_frm_valid <= 1'b1;
        array_frm_data  <= cases.word(int'(send_frame.set), int'(send_frame.index), send_beat - 1);
        if (send_beat == TILE_FRAME_BEATS - 1) begin
          array_frm_last <= 1'b1;
          sending        = 1'b0;
        end
      end else if (cfg_queue.size() > 0) begin
        array_frm_valid <= 1'b1;
        array_frm_cfg   <= 1'b1;
        array_frm_data  <= cfg_queue.pop_front();
      end else if (frame_queue.size() > 0 && frames_enabled && armed && seen_frm_free === 1'b1) begin
        send_frame      = frame_queue.pop_front();
        send_beat       = 0;
        sending         = 1'b1;
        armed           = 1'b0;
        array_frm_valid <= 1'b1;
        array_frm_data  <= frame_header(send_frame.number);

        sent[send_frame.number] = send_frame;
        result_order.push_back(send_frame.number);
        frames_loaded++;
      end
    end
  end

  // ==========================================================================
  // Record grant
  // ==========================================================================

  logic         granting     = 1'b0;
  int           stretch_left = 0;
  logic         stretch_high = 1'b0;
  int           record_beats = 0;
  logic [127:0] record [CAPTURE_BEATS];

  // Mode 3 grants one cycle in four, so each beat is counted before the
  // next grant and a result record can be stopped before its last beat.
  function automatic logic grant_allowed();
    if (grant_block) return 1'b0;
    if (grant_pause_beat > 0 && record_beats >= grant_pause_beat) return 1'b0;
    if (hold_last_beat && record_beats == TILE_RESULT_BEATS - 1 && header_type(record[0]) == TYPE_RESULT) return 1'b0;
    case (grant_mode)
      1: return ($urandom_range(0, 3) != 0);
      2: return stretch_high;
      3: return (cycle % 4) == 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (stretch_left == 0) begin
      stretch_high = !stretch_high;
      stretch_left = stretch_high ? $urandom_range(3, 40) : $urandom_range(800, 4000);
    end else begin
      stretch_left--;
    end

    if (reset_left > 0 || rst_n !== 1'b1) begin
      array_res_grant <= 1'b0;
      granting        = 1'b0;
    end else if (!granting) begin
      if (seen_res_request === 1'b1 && grant_allowed()) begin
        array_res_grant <= 1'b1;
        granting        = 1'b1;
      end else begin
        array_res_grant <= 1'b0;
      end
    end else if (seen_res_valid === 1'b1 && seen_res_last === 1'b1) begin
      array_res_grant <= 1'b0;
      granting        = 1'b0;
    end else begin
      array_res_grant <= grant_allowed();
    end
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  function automatic void apply_capture(logic [31:0] number);
    if (!hold_valid) begin
      hold_valid  = 1'b1;
      hold_number = number;
      hold_sent   = 1'b0;
      capture_expected.push_back(number);
    end else begin
      wait_numbers.push_back(number);
    end
  endfunction

  always @(posedge core_clk) begin
    verdict_t verdict;
    array_vrd_valid   <= 1'b0;
    array_vrd_capture <= 1'b0;
    if (reset_left == 0 && rst_n === 1'b1 && !verdict_block && verdict_queue.size() > 0) begin
      if (verdict_queue[0].ready <= cycle) begin
        verdict = verdict_queue.pop_front();
        array_vrd_valid   <= 1'b1;
        array_vrd_capture <= verdict.capture;
        if (verdict.capture && !verdict.stray) begin
          apply_capture(verdict.number);
        end
      end
    end
  end

  // ==========================================================================
  // Commands as the host issues them
  // ==========================================================================

  // A replay whose result record has begun has finished decoding, so it no
  // longer blocks a release or a further replay.
  function automatic int replays_decoding();
    return replays_outstanding - int'(replay_reading);
  endfunction

  function automatic void model_command(logic [31:0] bits);
    logic drained;
    if (bits[2]) begin
      sticky_replay  = 1'b0;
      sticky_release = 1'b0;
    end
    drained = hold_valid && hold_sent && replays_decoding() == 0;
    if (bits[0]) begin
      if (drained) begin
        hold_valid = 1'b0;
        if (wait_numbers.size() > 0) begin
          apply_capture(wait_numbers.pop_front());
        end
      end else begin
        sticky_release = 1'b1;
      end
    end
    drained = hold_valid && hold_sent && replays_decoding() == 0;
    if (bits[1]) begin
      if (drained) begin
        replays_outstanding++;
        replay_numbers.push_back(hold_number);
      end else begin
        sticky_replay = 1'b1;
      end
    end
  endfunction

  function automatic void issue_command(logic [31:0] bits);
    cfg_queue.push_back(config_beat(TILE_COMMAND, bits));
    model_command(bits);
  endfunction

  // ==========================================================================
  // Checks at the tile's pins
  // ==========================================================================

  logic         grant_low_needed = 1'b0;
  logic         request_low_due  = 1'b0;
  logic         request_before   = 1'b0;
  longint       request_rise     = 0;
  int           grant_idle       = 0;
  int           inbound_beats    = 0;
  int           free_check       = 0;
  logic         checking         = 1'b0;

  function automatic void check_result(logic [127:0] header);
    logic [31:0]   number;
    frame_t        frame;
    outcome_t      outcome;
    logic [1535:0] decisions;
    logic [1535:0] reference;
    logic [127:0]  status;
    int            symbol_error_count;
    int            frame_class;
    int            iterations;
    verdict_t      verdict;

    number = header_sequence(header);
    if (header_replay(header)) begin
      if (replay_numbers.size() == 0 || number != replay_numbers[0]) begin
        fail($sformatf("replay record of frame %0d not expected", number));
        return;
      end
      if (replay_before_valid && result_order.size() > 0 && result_order[0] != replay_before) begin
        fail($sformatf("replay decoded ahead of the decode of frame %0d in progress", result_order[0]));
      end
      void'(replay_numbers.pop_front());
      replays_outstanding--;
      replay_reading = 1'b0;
      replays_seen++;
    end else begin
      if (result_order.size() == 0) begin
        fail($sformatf("result record of frame %0d with no frame awaiting one", number));
        return;
      end
      if (number != result_order[0]) begin
        fail($sformatf("result record of frame %0d, expected frame %0d", number, result_order[0]));
        return;
      end
      void'(result_order.pop_front());
      if (replays_outstanding > 0 && replay_before_valid && number == replay_before) begin
        fail($sformatf("frame %0d decoded ahead of a taken replay", number));
      end
    end
    if (!sent.exists(number)) begin
      fail($sformatf("result record of unknown frame %0d", number));
      return;
    end

    frame   = sent[number];
    outcome = cases.outcome(int'(frame.set), int'(frame.index), int'(frame.max_iter));
    status  = cases.status(int'(frame.set), int'(frame.index));
    for (int k = 0; k < DECISION_BEATS; k++) begin
      decisions[128 * k +: 128] = record[2 * k + 1];
      reference[128 * k +: 128] = record[2 * k + 2];
    end

    if (reference !== cases.reference_word(int'(frame.set), int'(frame.index))) begin
      fail($sformatf("frame %0d: reference beats differ from the loaded reference symbols", number));
    end
    if (header_iterations(header) != int'(outcome.iterations)) begin
      fail($sformatf("frame %0d: %0d iterations, expected %0d", number, header_iterations(header), outcome.iterations));
    end
    if (header_converged(header) != outcome.converged) begin
      fail($sformatf("frame %0d: converged %0b, expected %0b", number, header_converged(header), outcome.converged));
    end
    if (outcome.exact && decisions !== cases.decisions(int'(frame.set), int'(frame.index))) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        if (symbol_of(decisions, n) !== symbol_of(cases.decisions(int'(frame.set), int'(frame.index)), n)) begin
          fail($sformatf("frame %0d: decision of symbol %0d is %0d, expected %0d", number, n,
                         symbol_of(decisions, n), symbol_of(cases.decisions(int'(frame.set), int'(frame.index)), n)));
          break;
        end
      end
    end

    symbol_error_count = symbol_errors(decisions, reference);
    frame_class        = class_of(header_converged(header), symbol_error_count);
    if (outcome.exact && (symbol_error_count != expected_errors(status) || frame_class != expected_class(status))) begin
      fail($sformatf("frame %0d: %0d symbol errors class %0d, expected %0d class %0d", number,
                     symbol_error_count, frame_class, expected_errors(status), expected_class(status)));
    end

    // Results of back-to-back frames are one decode apart
    iterations = header_iterations(header);
    if (results_seen > 0 && iterations < 4) begin
      spacing_sum[iterations] += cycle - last_result_cycle;
      spacing_count[iterations]++;
    end

    frames_decoded++;
    last_iterations = header_iterations(header);
    last_converged  = header_converged(header);
    iterations_decoded += header_iterations(header);
    last_result_cycle = cycle;
    results_seen++;

    if (!header_replay(header)) begin
      result_iterations[number] = outcome.iterations;
      result_converged[number]  = outcome.converged;
      result_mask[number]       = expected_mask(status);
      result_mask_known[number] = outcome.exact;

      // The checker sees the last beat after the spine stages
      verdict.ready   = cycle + spine + verdict_delay + 1;
      verdict.capture = capture_of(frame_class, capture_failed, capture_miscorrected);
      verdict.stray   = 1'b0;
      verdict.number  = number;
      verdict_queue.push_back(verdict);
    end
  endfunction

  function automatic void check_capture(logic [127:0] header);
    logic [31:0] number;
    frame_t      frame;

    number = header_sequence(header);
    if (capture_expected.size() == 0 || number != capture_expected[0]) begin
      fail($sformatf("capture record of frame %0d not expected", number));
      return;
    end
    void'(capture_expected.pop_front());
    frame = sent[number];
    if (header_replay(header)) begin
      fail($sformatf("capture record of frame %0d marked replay", number));
    end
    if (header_iterations(header) != int'(result_iterations[number]) ||
        header_converged(header) != result_converged[number]) begin
      fail($sformatf("capture record of frame %0d: iterations %0d converged %0b, expected %0d %0b", number,
                     header_iterations(header), header_converged(header),
                     result_iterations[number], result_converged[number]));
    end
    for (int v = 0; v < SYMBOLS; v++) begin
      if (record[v + 1] !== cases.word(int'(frame.set), int'(frame.index), v)) begin
        fail($sformatf("capture record of frame %0d: word of symbol %0d is %h, expected %h", number, v,
                       record[v + 1], cases.word(int'(frame.set), int'(frame.index), v)));
        break;
      end
    end
    if (result_mask_known[number] && record[CAPTURE_BEATS - 1][63:0] !== result_mask[number]) begin
      fail($sformatf("capture record of frame %0d: mask %h, expected %h", number,
                     record[CAPTURE_BEATS - 1][63:0], result_mask[number]));
    end
    captures_seen++;
    if (hold_valid && number == hold_number) begin
      hold_sent = 1'b1;
      if (auto_release) begin
        issue_command(COMMAND_RELEASE);
      end
    end
  endfunction

  function automatic void check_record();
    logic [127:0] header;
    string        fault;
    header = record[0];
    fault  = header_fault(header);
    if (fault != "") begin
      fail($sformatf("record header %h: %s", header, fault));
      return;
    end
    if (header_tile(header) != 3'd0) begin
      fail($sformatf("record header %h: tile index not zero", header));
    end
    case (header_type(header))
      TYPE_RESULT: begin
        if (record_beats != TILE_RESULT_BEATS) begin
          fail($sformatf("result record of %0d beats", record_beats));
        end else begin
          check_result(header);
        end
      end
      TYPE_CAPTURE: begin
        if (record_beats != CAPTURE_BEATS) begin
          fail($sformatf("capture record of %0d beats", record_beats));
        end else begin
          check_capture(header);
        end
      end
      default: fail($sformatf("record header %h: unknown type", header));
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      record_beats     = 0;
      grant_low_needed = 1'b0;
      request_low_due  = 1'b0;
      inbound_beats    = 0;
      free_check       = 0;
    end else if (checking) begin
      // Known control outputs
      if ($isunknown({frm_free, res_request, res_valid, cfg_status})) begin
        fail($sformatf("unknown control output: frm_free %b res_request %b res_valid %b cfg_status %h",
                       frm_free, res_request, res_valid, cfg_status));
      end
      if (first_header_cycle >= 0 && cfg_status[STATUS_DECODING]) begin
        decoding_cycles++;
      end

      // Frame intake
      if (free_check > 0) begin
        free_check--;
        if (free_check == 0 && frm_free) begin
          fail("frm_free still high in the cycle after a header beat");
        end
      end
      if (frm_valid && !frm_cfg) begin
        if (inbound_beats == 0) begin
          free_check     = 1;
          progress_cycle = cycle;
          if (first_header_cycle < 0) begin
            first_header_cycle = cycle;
          end
        end
        inbound_beats++;
        if (frm_last) begin
          inbound_beats = 0;
        end
      end

      // Record beats
      if (request_low_due) begin
        request_low_due = 1'b0;
        if (res_request) begin
          fail("res_request still high in the cycle after a record's first beat");
        end
      end
      if (res_valid) begin
        progress_cycle = cycle;
        if (!res_grant) begin
          fail("record beat without res_grant");
        end
        if (grant_low_needed) begin
          fail("record beat after a last beat before res_grant was seen low");
        end
        // A second record can be ready only if a capture or a replay is
        // due, or the request is old enough for another decode to end.
        if (record_beats == 0) begin
          if (!res_request) begin
            fail("record started without res_request");
          end
          request_low_due = capture_expected.size() == 0 && replays_outstanding == 0 &&
                            cycle - request_rise < 1000 && res_data[3:0] == TYPE_RESULT;
          if (res_data[3:0] == TYPE_RESULT && res_data[7] && replays_outstanding > 0) begin
            replay_reading = 1'b1;
          end
        end
        if (record_beats >= CAPTURE_BEATS) begin
          fail("record longer than a capture record");
          record_beats = 0;
        end
        record[record_beats] = res_data;
        record_beats++;
        if (res_last) begin
          check_record();
          record_beats     = 0;
          grant_low_needed = 1'b1;
        end
      end
      if (!res_grant) begin
        grant_low_needed = 1'b0;
      end

      // Requests and grants
      if (res_request && !request_before) begin
        request_rise = cycle;
      end
      request_before = res_request;
      if (res_grant && !res_valid && record_beats == 0 && !grant_low_needed) begin
        grant_idle++;
        if (grant_idle == 100) begin
          fail("res_grant high for 100 cycles after res_request with no record beat");
        end
      end else begin
        grant_idle = 0;
      end
    end
  end

  // ==========================================================================
  // Trace lane
  // ==========================================================================

  logic [143:0] west_before;
  int           trace_cycles = 0;

  always @(posedge core_clk) begin
    if (trace_cycles >= 2 && trc_east !== west_before) begin
      fail($sformatf("trc_east %h, expected trc_west of the cycle before %h", trc_east, west_before));
    end
    west_before = trc_west;
    trace_cycles++;
    trc_west <= 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (checking && !quiet() && cycle - progress_cycle > stall_limit) begin
      fail($sformatf("watchdog: no frame or record beat for %0d cycles (frames queued %0d, results awaited %0d, captures awaited %0d, replays %0d)",
                     stall_limit, frame_queue.size(), result_order.size(), capture_expected.size(), replays_outstanding));
      finish_run();
    end
  end

  // ==========================================================================
  // Sequence helpers (on the falling edge)
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic quiet();
    return frame_queue.size() == 0 && !sending && cfg_queue.size() == 0 && result_order.size() == 0 &&
           verdict_queue.size() == 0 && capture_expected.size() == 0 && replays_outstanding == 0 &&
           record_beats == 0;
  endfunction

  task automatic wait_quiet();
    while (!quiet()) tick();
    tick(2 * spine + 40);
  endtask

  task automatic wait_results();
    while (frame_queue.size() > 0 || sending || result_order.size() > 0) tick();
  endtask

  task automatic wait_cfg_sent();
    while (cfg_queue.size() > 0) tick();
    tick(spine + 4);
  endtask

  // Returns before the edge that releases rst_n, so the caller can queue the
  // beat of the first cycle after the reset.
  task automatic reset_tile(int cycles);
    tick();
    reset_pulse = cycles;
    tick(cycles);
    progress_cycle = cycle;
  endtask

  task automatic configure(int set, int max_iter);
    for (int k = 0; k < 16; k++) begin
      cfg_queue.push_back(config_beat(TILE_BASE + 8'(k), {16'd0, cases.matrix(set, k)}));
    end
    if (max_iter >= 0) begin
      cfg_queue.push_back(config_beat(TILE_MAX_ITER, 32'(max_iter)));
      tile_max_iter = max_iter;
    end
  endtask

  task automatic send(int set, int index);
    frame_t frame;
    outcome_t outcome;
    outcome = cases.outcome(set, index, tile_max_iter);
    if (!outcome.usable) begin
      fail($sformatf("bench: frame %0d of set %0d has no known outcome at MAX_ITER %0d", index, set, tile_max_iter));
    end
    frame.set      = 2'(set);
    frame.index    = 8'(index);
    frame.number   = next_number;
    frame.max_iter = 4'(tile_max_iter);
    next_number++;
    frame_queue.push_back(frame);
  endtask

  task automatic send_set(int set);
    for (int index = 0; index < cases.count(set); index++) begin
      send(set, index);
    end
  endtask

  // Buffers that are not FREE: frames sent and awaiting their verdict, HOLD
  // and WAIT. Only valid once the last beat and verdict have reached the tile.
  function automatic int buffers_taken();
    int taken;
    taken = result_order.size() + wait_numbers.size() + int'(hold_valid);
    foreach (verdict_queue[k]) begin
      if (!verdict_queue[k].stray) taken++;
    end
    return taken;
  endfunction

  // Status as the bench expects it, with the decoding and idle bits given.
  // Bit 31 counts only records that the bench knows to be queued, so it is
  // compared only where no decode can have ended unseen.
  function automatic logic [31:0] model_status(logic decoding, logic idle);
    logic [31:0] status;
    status                     = '0;
    status[STATUS_HOLD]        = hold_valid;
    status[STATUS_HOLD_SENT]   = hold_valid && hold_sent;
    status[STATUS_WAIT]        = wait_numbers.size() > 0;
    status[STATUS_REPLAY]      = replays_decoding() > 0;
    status[STATUS_REPLAY_REF]  = sticky_replay;
    status[STATUS_RELEASE_REF] = sticky_release;
    status[STATUS_DECODING]    = decoding;
    status[STATUS_IDLE]        = idle;
    status[15:8]               = 8'(frames_loaded);
    status[23:16]              = 8'(frames_decoded);
    status[27:24]              = 4'(last_iterations);
    status[28]                 = last_converged;
    status[30:29]              = 2'(3 - buffers_taken());
    status[31]                 = capture_expected.size() > 0 || record_beats > 0;
    return status;
  endfunction

  task automatic check_status(string where, logic [31:0] mask, logic decoding, logic idle);
    logic [31:0] expected;
    expected = model_status(decoding, idle);
    if ((cfg_status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: cfg_status %h, expected %h under mask %h", where, cfg_status, expected, mask));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_run();
    reset_tile(8);
    checking = 1'b1;
    tick();
    check_status("first cycle after reset", RESET_FIELDS, 1'b0, 1'b1);
  endtask

  task automatic run_workload();
    int iteration_cycles;
    spine = 1;
    start_run();
    configure(SET_WORKLOAD, cases.max_iter(SET_WORKLOAD));
    wait_cfg_sent();
    send_set(SET_WORKLOAD);
    wait_quiet();
    check_status("end of workload", ALL_FIELDS, 1'b0, 1'b1);
    if (iterations_decoded > 0) begin
      iteration_cycles = int'((last_result_cycle - first_header_cycle + iterations_decoded / 2) / iterations_decoded);
      $display("frames %0d, iterations %0d, cycles %0d, decoding in %0d of them", results_seen, iterations_decoded,
               last_result_cycle - first_header_cycle, decoding_cycles);
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      $display("FIGURE elementary_units %0d", nbldpc_pkg::ELEMENTARY_UNITS);
    end
    for (int k = 1; k < 4; k++) begin
      if (spacing_count[k] > 0) begin
        $display("frames of %0d iterations: %0d cycles each over %0d frames", k, spacing_sum[k] / spacing_count[k],
                 spacing_count[k]);
      end
    end
  endtask

  // The failures run goes on with frames that the bench makes and decodes
  // itself, with long and flat lists that no set of cases holds.
  localparam int GENERATED_FRAMES = 8;
  localparam int GENERATED_SEED   = 11;

  task automatic run_set(int set);
    spine = (set == SET_CLEAN) ? 4 : 2;
    start_run();
    next_number   = 32'hFFFF_FFFE;
    grant_mode    = 1;
    verdict_delay = 37;
    configure(set, cases.max_iter(set));
    wait_cfg_sent();
    send_set(set);
    wait_quiet();
    check_status("end of set", ALL_FIELDS, 1'b0, 1'b1);
    if (set == SET_FAILURES) begin
      if (!cases.model_agrees()) begin
        fail("bench: the bench's decoder model disagrees with the failures set");
        return;
      end
      cases.generate_set(GENERATED_FRAMES, cases.max_iter(set), GENERATED_SEED);
      send_set(SET_GENERATED);
      wait_quiet();
      check_status("end of generated frames", ALL_FIELDS, 1'b0, 1'b1);
    end
  endtask

  // Frames of one iteration back to back, with the return bus held busy for
  // long stretches, so a frame's readout overlaps the next frame's decode.
  task automatic run_app_readout();
    int count;
    start_run();
    grant_mode = 2;
    configure(SET_WORKLOAD, cases.max_iter(SET_WORKLOAD));
    wait_cfg_sent();
    count = 0;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < cases.count(SET_WORKLOAD) && count < 10; index++) begin
        if (expected_iterations(cases.status(SET_WORKLOAD, index)) == 1) begin
          send(SET_WORKLOAD, index);
          count++;
        end
      end
    end
    if (count < 4) begin
      fail($sformatf("bench: only %0d one-iteration frames in the workload set", count));
    end
    wait_quiet();
    check_status("end of readout run", ALL_FIELDS, 1'b0, 1'b1);
  endtask

  task automatic expect_status_after(string where, logic [31:0] mask);
    tick(2 * spine + 20);
    check_status(where, mask, 1'b0, 1'b0);
  endtask

  task automatic run_hold_replay();
    int fail_a;
    int fail_b;
    int ok_set;
    int ok_a;
    int ok_b;
    int ok_c;
    int ok_d;
    logic [31:0] number;

    start_run();
    auto_release = 1'b0;
    spine        = 1;
    configure(SET_FAILURES, cases.max_iter(SET_FAILURES));
    wait_cfg_sent();
    fail_a = cases.find_frame(SET_FAILURES, CLASS_FAILED, 0, 0);
    fail_b = cases.find_frame(SET_FAILURES, CLASS_FAILED, 0, 1);
    if (fail_b < 0) fail_b = cases.find_frame(SET_FAILURES, CLASS_MISCORRECTED, 0, 0);
    ok_set = cases.same_matrix(SET_FAILURES, SET_CLEAN) ? SET_CLEAN : SET_FAILURES;
    ok_a   = cases.find_frame(ok_set, CLASS_CORRECT, 1, 0);
    ok_b   = cases.find_frame(ok_set, CLASS_CORRECT, 0, 1);
    ok_c   = cases.find_frame(ok_set, CLASS_CORRECT, 0, 2);
    ok_d   = cases.find_frame(ok_set, CLASS_CORRECT, 0, 3);
    if (fail_a < 0 || fail_b < 0 || ok_a < 0 || ok_b < 0 || ok_c < 0 || ok_d < 0) begin
      fail("bench: the sets lack failing or correct frames for the replay run");
      return;
    end

    // Failed frame, capture record held back
    grant_block = 1'b0;
    send(SET_FAILURES, fail_a);
    wait_results();
    grant_block = 1'b1;
    while (verdict_queue.size() > 0) tick();
    tick(2 * spine + 20);
    issue_command(COMMAND_REPLAY);
    expect_status_after("replay before the capture record", ROLE_FIELDS);
    issue_command(COMMAND_RELEASE);
    expect_status_after("release before the capture record", ROLE_FIELDS);
    issue_command(COMMAND_CLEAR);
    expect_status_after("clear", ROLE_FIELDS);

    // Commands during the capture record's drain
    grant_pause_beat = 100;
    grant_block      = 1'b0;
    while (record_beats < 100) tick();
    tick(2 * spine + 20);
    issue_command(COMMAND_REPLAY);
    expect_status_after("replay during the drain", ROLE_FIELDS);
    issue_command(COMMAND_RELEASE);
    expect_status_after("release during the drain", ROLE_FIELDS);
    issue_command(COMMAND_CLEAR);
    grant_pause_beat = 0;
    wait_quiet();
    check_status("capture record drained", ALL_FIELDS, 1'b0, 1'b1);

    // First replay, then a second replay and a release while it decodes
    issue_command(COMMAND_REPLAY);
    tick(2 * spine + 20);
    check_status("replay taken", ROLE_FIELDS | 32'h40, 1'b1, 1'b0);
    issue_command(COMMAND_REPLAY);
    expect_status_after("replay while a replay decodes", ROLE_FIELDS);
    issue_command(COMMAND_RELEASE);
    expect_status_after("release while a replay decodes", ROLE_FIELDS);
    issue_command(COMMAND_CLEAR);
    wait_quiet();
    check_status("first replay done", ALL_FIELDS, 1'b0, 1'b1);

    // Second replay, taken while a frame decodes and another is ready
    send(ok_set, ok_a);
    send(ok_set, ok_b);
    number = next_number - 1;
    while (frame_queue.size() > 0 || sending) tick();
    tick(2 * spine + 20);
    if (result_order.size() != 2) begin
      fail("bench: first frame finished before the replay command");
    end
    replay_before       = number;
    replay_before_valid = 1'b1;
    issue_command(COMMAND_REPLAY);
    wait_quiet();
    replay_before_valid = 1'b0;
    check_status("second replay done", ALL_FIELDS, 1'b0, 1'b1);

    // A result awaiting its verdict, which then meets the next result's
    // last beat in one cycle
    verdict_block = 1'b1;
    send(ok_set, ok_d);
    wait_results();
    tick(2 * spine + 20);
    check_status("result awaiting its verdict", ALL_FIELDS, 1'b0, 1'b0);
    grant_mode     = 3;
    hold_last_beat = 1'b1;
    send(SET_FAILURES, fail_b);
    while (!(record_beats == TILE_RESULT_BEATS - 1 && header_type(record[0]) == TYPE_RESULT)) tick();
    tick(2 * spine + 20);
    if (result_order.size() != 1) begin
      fail("bench: last beat of the held result record not waiting");
    end
    grant_mode     = 0;
    hold_last_beat = 1'b0;
    verdict_block  = 1'b0;

    // Capture verdict while HOLD exists
    wait_results();
    while (verdict_queue.size() > 0) tick();
    tick(2 * spine + 20);
    send(ok_set, ok_c);
    check_status("capture verdict while HOLD exists", ALL_FIELDS, 1'b0, 1'b1);
    for (int count = 0; count < 3000; count++) begin
      if (frm_free) begin
        fail("frm_free high while a buffer is WAIT");
        break;
      end
      tick();
    end
    if (frame_queue.size() != 1) begin
      fail("a frame was taken while a buffer is WAIT");
    end

    // Release: the WAIT buffer becomes HOLD and its capture record follows.
    // It is held with its last four words waiting, so that the mask beat
    // waits for room.
    grant_mode       = 3;
    grant_pause_beat = CAPTURE_BEATS - 5;
    issue_command(COMMAND_RELEASE);
    while (record_beats < CAPTURE_BEATS - 5) tick();
    tick(2 * spine + 40);
    grant_mode       = 0;
    grant_pause_beat = 0;
    wait_quiet();
    check_status("WAIT buffer now HOLD", ALL_FIELDS, 1'b0, 1'b1);
    issue_command(COMMAND_RELEASE);
    wait_quiet();
    check_status("end of replay run", ALL_FIELDS, 1'b0, 1'b1);
  endtask

  // HOLD is released while its replay's result record is paused part-way.
  // The other two buffers are then busy, so a frame offered at once could
  // only go to the released buffer, which the record still reads.
  localparam int CAPTURE_PAUSE_BEAT = 40;
  localparam int READOUT_PAUSE_BEAT = 6;
  localparam int READOUT_WATCH      = 600;

  task automatic run_release_readout();
    int fail_a;
    int ok_set;
    int ok_b;
    int ok_c;
    int ok_d;

    start_run();
    auto_release = 1'b0;
    spine        = 1;
    configure(SET_FAILURES, cases.max_iter(SET_FAILURES));
    wait_cfg_sent();
    fail_a = cases.find_frame(SET_FAILURES, CLASS_FAILED, 0, 0);
    ok_set = cases.same_matrix(SET_FAILURES, SET_CLEAN) ? SET_CLEAN : SET_FAILURES;
    ok_b   = cases.find_frame(ok_set, CLASS_CORRECT, 1, 0);
    ok_c   = cases.find_frame(ok_set, CLASS_CORRECT, 1, 1);
    ok_d   = cases.find_frame(ok_set, CLASS_CORRECT, 1, 2);
    if (fail_a < 0 || ok_b < 0 || ok_c < 0 || ok_d < 0) begin
      fail("bench: the sets lack a failing frame or three one-iteration frames");
      return;
    end

    // Release while the capture record is paused part-way
    send(SET_FAILURES, fail_a);
    wait_results();
    grant_pause_beat = CAPTURE_PAUSE_BEAT;
    while (record_beats < CAPTURE_PAUSE_BEAT) tick();
    tick(2 * spine + 20);
    issue_command(COMMAND_RELEASE);
    expect_status_after("release while the capture record is paused", ROLE_FIELDS);
    if (!cfg_status[STATUS_RELEASE_REF]) begin
      fail("release during the capture record's drain not refused");
    end
    issue_command(COMMAND_CLEAR);
    grant_pause_beat = 0;
    wait_quiet();
    check_status("capture record drained", ALL_FIELDS, 1'b0, 1'b1);

    // Release 500 cycles into the replay's decode
    issue_command(COMMAND_REPLAY);
    tick(500);
    issue_command(COMMAND_RELEASE);
    tick(2 * spine + 20);
    check_status("release while the replay decodes", ROLE_FIELDS | 32'h40, 1'b1, 1'b0);
    if (!cfg_status[STATUS_RELEASE_REF]) begin
      fail("release during the replay's decode not refused");
    end
    issue_command(COMMAND_CLEAR);

    // Two frames fill the other buffers while the replay decodes
    send(ok_set, ok_b);
    send(ok_set, ok_c);
    while (frame_queue.size() > 0 || sending) tick();
    tick(2 * spine + 20);
    if (replays_decoding() != 1 || result_order.size() != 2) begin
      fail("bench: the replay ended before both frames were loaded");
    end

    // Replay's result record stopped a few beats in
    grant_pause_beat = READOUT_PAUSE_BEAT;
    while (!(replay_reading && record_beats >= READOUT_PAUSE_BEAT)) tick();
    tick(2 * spine + 20);
    if (record_beats >= TILE_RESULT_BEATS) begin
      fail("bench: the replay's result record did not pause");
    end

    // Release taken, new frame offered at once
    issue_command(COMMAND_RELEASE);
    if (hold_valid || sticky_release) begin
      fail("bench: release during the replay's record not modelled as taken");
    end
    send(ok_set, ok_d);
    for (int count = 0; count < READOUT_WATCH; count++) begin
      if (frm_free) begin
        fail("frm_free high while the released buffer's record is paused");
        break;
      end
      tick();
    end
    if (frame_queue.size() != 1) begin
      fail("a frame was taken while the released buffer's record is paused");
    end
    check_status("release during the replay's record", ROLE_FIELDS | 32'h40, 1'b1, 1'b0);

    // Record finished, then the new frame goes to the freed buffer
    grant_pause_beat = 0;
    wait_quiet();
    check_status("end of release readout run", ALL_FIELDS, 1'b0, 1'b1);
    if (replays_seen != 1 || results_seen != 5) begin
      fail($sformatf("bench: %0d replay records and %0d result records, expected 1 and 5", replays_seen, results_seen));
    end
  endtask

  task automatic run_reset_mid();
    int set;
    set   = SET_WORKLOAD;
    spine = 0;
    start_run();
    grant_mode = 1;
    configure(set, cases.max_iter(set));
    wait_cfg_sent();

    // Reset during a frame load
    send(set, 0);
    send(set, 1);
    while (!(sending && send_frame.number == 1 && send_beat > 120)) tick();
    reset_tile(3);

    // Configuration beat in the first cycle after the reset, MAX_ITER left at its reset value
    configure(set, -1);
    tick();
    if (cfg_queue.size() != 15 || !frm_valid || !frm_cfg) begin
      fail("bench: first configuration beat not in the first cycle after reset");
    end
    check_status("first cycle after reset during a load", RESET_FIELDS, 1'b0, 1'b1);
    wait_cfg_sent();
    send(set, 2);
    send(set, 3);
    while (!(result_order.size() == 2 && !sending && frame_queue.size() == 0)) tick();
    tick(1500);

    // Reset during decoding
    reset_tile(2);
    configure(set, cases.max_iter(set));
    tick();
    check_status("first cycle after reset during decoding", RESET_FIELDS, 1'b0, 1'b1);
    wait_cfg_sent();
    send(set, 4);
    send(set, 5);
    send(set, 6);
    while (record_beats < 10) tick();

    // Reset during a record
    reset_tile(4);
    configure(set, cases.max_iter(set));
    tick();
    check_status("first cycle after reset during a record", RESET_FIELDS, 1'b0, 1'b1);
    send(set, 7);
    send(set, 2);
    send(set, 5);
    wait_quiet();
    check_status("end of reset run", ALL_FIELDS, 1'b0, 1'b1);
  endtask

  task automatic run_cfg();
    int one;
    int more;
    int failed;
    start_run();
    auto_release = 1'b0;
    spine        = 2;

    // MAX_ITER 0 is taken as 1
    one  = cases.find_frame(SET_WORKLOAD, CLASS_CORRECT, 1, 0);
    more = cases.find_frame(SET_WORKLOAD, CLASS_CORRECT, 2, 0);
    if (more < 0) more = cases.find_frame(SET_WORKLOAD, CLASS_CORRECT, 3, 0);
    if (one < 0 || more < 0) begin
      fail("bench: workload set lacks frames of one and of several iterations");
      return;
    end
    configure(SET_WORKLOAD, 0);
    wait_cfg_sent();
    check_status("configured", ALL_FIELDS, 1'b0, 1'b1);

    // Writes to unused addresses and a stray verdict are ignored
    for (int address = 'h12; address < 'h100; address += 'h17) begin
      cfg_queue.push_back(config_beat(8'(address), 32'hFFFF_FFFF));
    end
    cfg_queue.push_back(config_beat(TILE_COMMAND, 32'h0));
    wait_cfg_sent();
    verdict_queue.push_back('{ready: 0, capture: 1'b1, stray: 1'b1, number: 32'hFFFF_FFFF});
    tick(2 * spine + 20);
    check_status("stray writes and verdict", ALL_FIELDS, 1'b0, 1'b1);

    send(SET_WORKLOAD, one);
    tick(600);
    check_status("decoding", ALL_FIELDS & ~32'h1F00_0000, 1'b1, 1'b0);
    send(SET_WORKLOAD, more);
    wait_quiet();
    check_status("after MAX_ITER 0", ALL_FIELDS, 1'b0, 1'b1);

    // The not-converged frame of MAX_ITER 0 is held
    if (!hold_valid) begin
      fail("bench: no HOLD after a frame stopped at MAX_ITER 0");
      return;
    end

    // Clear, release and replay in one command: the replay finds no HOLD
    cfg_queue.push_back(config_beat(TILE_COMMAND, COMMAND_CLEAR | COMMAND_RELEASE | COMMAND_REPLAY));
    model_command(COMMAND_CLEAR | COMMAND_RELEASE | COMMAND_REPLAY);
    wait_quiet();
    check_status("clear, release and replay", ALL_FIELDS, 1'b0, 1'b1);
    if (!sticky_replay) fail("bench: model took the replay after the release");

    // Release and replay with a drained HOLD: release first, replay refused
    tile_max_iter = 1;
    send(SET_WORKLOAD, more);
    wait_quiet();
    issue_command(COMMAND_CLEAR);
    issue_command(COMMAND_RELEASE | COMMAND_REPLAY);
    wait_quiet();
    check_status("release and replay", ALL_FIELDS, 1'b0, 1'b1);

    // Clear and replay with sticky bits set: clear first, replay taken
    send(SET_WORKLOAD, more);
    wait_quiet();
    issue_command(COMMAND_RELEASE);
    issue_command(COMMAND_RELEASE);
    wait_quiet();
    check_status("release refused without HOLD", ALL_FIELDS, 1'b0, 1'b1);
    send(SET_WORKLOAD, more);
    wait_quiet();
    issue_command(COMMAND_CLEAR | COMMAND_REPLAY);
    tick(2 * spine + 20);
    check_status("clear and replay", ROLE_FIELDS, 1'b0, 1'b0);
    wait_quiet();
    issue_command(COMMAND_CLEAR | COMMAND_RELEASE);
    wait_quiet();
    check_status("clear and release", ALL_FIELDS, 1'b0, 1'b1);

    // MAX_ITER back to the set's value
    cfg_queue.push_back(config_beat(TILE_MAX_ITER, 32'(cases.max_iter(SET_WORKLOAD))));
    tile_max_iter = cases.max_iter(SET_WORKLOAD);
    wait_cfg_sent();
    send(SET_WORKLOAD, more);
    wait_quiet();
    check_status("MAX_ITER restored", ALL_FIELDS, 1'b0, 1'b1);

    // A code with coefficient 47 in BASE[3], whose inverse no set of cases
    // needs, decoded around the all-zero codeword
    auto_release = 1'b1;
    cases.generate_set(2, 3, GENERATED_SEED, 3, 47);
    configure(SET_GENERATED, 3);
    wait_cfg_sent();
    send_set(SET_GENERATED);
    wait_quiet();
    check_status("coefficient 47", ALL_FIELDS, 1'b0, 1'b1);

    // One iteration of two frames whose decisions turn on the last entry of
    // a long elementary result
    cases.craft_set();
    configure(SET_GENERATED, 1);
    wait_cfg_sent();
    send_set(SET_GENERATED);
    wait_quiet();
    check_status("end of configuration run", ALL_FIELDS, 1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    tick(2);
    case (test)
      "workload":        run_workload();
      "clean":           run_set(SET_CLEAN);
      "failures":        run_set(SET_FAILURES);
      "app_readout":     run_app_readout();
      "hold_replay":     run_hold_replay();
      "release_readout": run_release_readout();
      "reset_mid":       run_reset_mid();
      "cfg":             run_cfg();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    $display("run %s: %0d results, %0d captures, %0d replays, %0d cycles", test, results_seen, captures_seen,
             replays_seen, cycle);
    finish_run();
  end

endmodule
