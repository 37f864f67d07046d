// ============================================================================
// capture_tb.sv : unit testbench of capture and frame_load
// ============================================================================

module capture_tb;

  import nbldpc_pkg::*;

  localparam int KIND_RESULT  = 1;
  localparam int KIND_CAPTURE = 2;
  localparam int TIMEOUT      = 400000;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;
  int   passed = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive after the edge and sample before the next one
  task automatic drive_step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Reference data
  // ==========================================================================

  function automatic logic [5:0] decision(int seq, int count, int symbol);
    return 6'((symbol * 5 + seq * 11 + count * 7) & 63);
  endfunction

  function automatic logic [5:0] reference(int seq, int symbol);
    return 6'((symbol * 3 + seq * 5 + 1) & 63);
  endfunction

  // A list that keeps the memory rules, which the wrappers assert on every
  // write: distinct symbols from first_symbol in odd steps, LLRs rising
  // from 0, and LLR 15 with symbol 0 after the present entries
  function automatic logic [LIST_W-1:0] valid_list(int first_symbol, int present, int spread);
    logic [LIST_W-1:0] list;
    int                step;
    int                llr;

    list = '0;
    step = 2 * (spread % 32) + 1;
    llr  = 0;
    for (int k = 0; k < LIST_ENTRIES; k++) begin
      if (k < present) begin
        list[ENTRY_W*k +: SYM_W]         = SYM_W'(first_symbol + k * step);
        list[ENTRY_W*k + SYM_W +: LLR_W] = LLR_W'(llr);
        llr = llr + (spread + k) % 3;
        if (llr > LLR_ABSENT - 1) begin
          llr = LLR_ABSENT - 1;
        end
      end else begin
        list[ENTRY_W*k + SYM_W +: LLR_W] = LLR_W'(LLR_ABSENT);
      end
    end
    return list;
  endfunction

  function automatic logic [125:0] frame_word(int seq, int symbol);
    return {reference(seq, symbol),
            valid_list(seq * 13 + symbol * 29, 1 + (seq * 7 + symbol * 5) % LIST_ENTRIES,
                       seq + symbol * 3)};
  endfunction

  // APP list whose first entry is the decision
  function automatic logic [127:0] app_word(int seq, int count, int symbol);
    return 128'(valid_list(int'(decision(seq, count, symbol)), 1 + symbol % LIST_ENTRIES,
                           symbol * 977));
  endfunction

  function automatic logic [3:0] iterations(int seq, int count);
    return 4'(1 + ((seq + 3 * count) % 15));
  endfunction

  function automatic logic converged(int seq, int count);
    return 1'((seq + count) % 2);
  endfunction

  function automatic logic [63:0] check_mask(int seq, int count);
    return {32'(seq * 40503 + count), 32'(~(seq * 7 + count))};
  endfunction

  typedef struct {
    int kind;
    int seq;
    int replay;
    int count;
  } record_t;

  function automatic logic [127:0] header_beat(record_t record);
    logic [127:0] beat;
    beat        = '0;
    beat[3:0]   = 4'(record.kind);
    beat[7]     = 1'(record.replay);
    beat[8]     = converged(record.seq, record.count);
    beat[12:9]  = iterations(record.seq, record.count);
    beat[47:16] = 32'(record.seq);
    return beat;
  endfunction

  function automatic logic [127:0] expected_beat(record_t record, int index);
    logic [1535:0] word;
    if (index == 0) begin
      return header_beat(record);
    end
    if (record.kind == KIND_RESULT) begin
      word = '0;
      for (int symbol = 0; symbol < 256; symbol++) begin
        if (index % 2 == 1) begin
          word[6*symbol +: 6] = decision(record.seq, record.count, symbol);
        end else begin
          word[6*symbol +: 6] = reference(record.seq, symbol);
        end
      end
      return word[128*((index - 1) / 2) +: 128];
    end
    if (index <= 256) begin
      return {2'b00, frame_word(record.seq, index - 1)};
    end
    return {64'd0, check_mask(record.seq, record.count)};
  endfunction

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic         frm_valid;
  logic         frm_cfg;
  logic [125:0] frm_data;
  logic [1:0]   load_buf;
  logic         load_ready;
  logic         load_allowed;
  logic         load_start;
  logic [31:0]  load_seq;
  logic         load_done;
  logic         load_we;
  logic [1:0]   load_target;
  logic [7:0]   load_addr;
  logic [127:0] load_wdata;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   frames_loaded;

  logic         dec_req_valid;
  logic [1:0]   dec_req_buf;
  logic         dec_req_replay;
  logic         dec_req_ready;
  logic         dec_done_valid;
  logic         dec_done_converged;
  logic [3:0]   dec_done_iterations;
  logic [63:0]  dec_done_mask;
  logic         seq_busy;
  logic         vrd_valid;
  logic         vrd_capture;
  logic         res_request;
  logic         res_grant;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         cap_ce;
  logic [7:0]   cap_addr;
  logic [1:0]   cap_buf;
  logic [127:0] cap_rdata;
  logic         capt_app_ce;
  logic [7:0]   capt_app_addr;
  logic [127:0] app_rdata;
  logic         app_hold;
  logic [31:0]  cfg_status;

  logic         model_app_ce;
  logic [7:0]   model_app_addr;
  logic [127:0] model_app_wdata;

  frame_load u_frame_load (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .frm_valid     (frm_valid),
    .frm_cfg       (frm_cfg),
    .frm_data      (frm_data),
    .load_buf      (load_buf),
    .load_ready    (load_ready),
    .load_start    (load_start),
    .load_seq      (load_seq),
    .load_done     (load_done),
    .load_we       (load_we),
    .load_target   (load_target),
    .load_addr     (load_addr),
    .load_wdata    (load_wdata),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .frames_loaded (frames_loaded)
  );

  capture u_capture (
    .core_clk            (clk),
    .rst_n               (rst_n),
    .load_buf            (load_buf),
    .load_ready          (load_ready),
    .load_allowed        (load_allowed),
    .load_start          (load_start),
    .load_seq            (load_seq),
    .load_done           (load_done),
    .frames_loaded       (frames_loaded),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata[2:0]),
    .dec_req_valid       (dec_req_valid),
    .dec_req_buf         (dec_req_buf),
    .dec_req_replay      (dec_req_replay),
    .dec_req_ready       (dec_req_ready),
    .dec_done_valid      (dec_done_valid),
    .dec_done_converged  (dec_done_converged),
    .dec_done_iterations (dec_done_iterations),
    .dec_done_mask       (dec_done_mask),
    .seq_busy            (seq_busy),
    .vrd_valid           (vrd_valid),
    .vrd_capture         (vrd_capture),
    .res_request         (res_request),
    .res_grant           (res_grant),
    .res_valid           (res_valid),
    .res_last            (res_last),
    .res_data            (res_data),
    .cap_ce              (cap_ce),
    .cap_addr            (cap_addr),
    .cap_buf             (cap_buf),
    .cap_rdata           (cap_rdata[125:0]),
    .capt_app_ce         (capt_app_ce),
    .capt_app_addr       (capt_app_addr),
    .app_rdata           (app_rdata[5:0]),
    .app_hold            (app_hold),
    .cfg_status          (cfg_status)
  );

  // Buffers routed as in the tile, without a decode port
  logic         chbuf_ce    [3];
  logic         chbuf_we    [3];
  logic [7:0]   chbuf_addr  [3];
  logic [127:0] chbuf_rdata [3];
  logic [1:0]   cap_buf_delay [3];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      chbuf_we[n]   = load_we && (load_target == 2'(n));
      chbuf_ce[n]   = chbuf_we[n] || (cap_ce && (cap_buf == 2'(n)));
      chbuf_addr[n] = chbuf_we[n] ? load_addr : cap_addr;
    end
  end

  for (genvar n = 0; n < 3; n++) begin : gen_chbuf
    sram_256x128 #(
      .DATA_BITS (REF_LSB + SYM_W)
    ) u_chbuf (
      .clk   (clk),
      .rst_n (rst_n),
      .ce    (chbuf_ce[n]),
      .we    (chbuf_we[n]),
      .addr  (chbuf_addr[n]),
      .wdata (load_wdata),
      .rdata (chbuf_rdata[n])
    );
  end

  always @(posedge clk) begin
    cap_buf_delay[0] <= cap_buf;
    cap_buf_delay[1] <= cap_buf_delay[0];
    cap_buf_delay[2] <= cap_buf_delay[1];
  end

  assign cap_rdata = chbuf_rdata[cap_buf_delay[2]];

  sram_256x128 #(
    .DATA_BITS (LIST_W)
  ) u_app (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (app_hold ? capt_app_ce : model_app_ce),
    .we    (app_hold ? 1'b0 : model_app_ce),
    .addr  (app_hold ? capt_app_addr : model_app_addr),
    .wdata (model_app_wdata),
    .rdata (app_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int      buffer_seq [3];
  int      load_order [$];
  int      decode_count [int];
  record_t expected [$];
  int      capture_verdict [int];
  int      results_received = 0;
  int      captures_received = 0;
  int      capture_order [$];
  int      replays_received = 0;
  int      verdicts_due [$];
  int      decode_delay = 40;
  int      app_stalls = 0;
  int      held_seq = -1;
  int      decode_sequence [$];
  int      grant_mode = 0;
  logic    grant_hold_low = 1'b0;

  // ==========================================================================
  // Decoder model
  // ==========================================================================

  // Accepts a job, waits, writes 256 APP words while app_hold allows and
  // reports the outcome, like the sequencer and vnu together.
  initial begin : decoder
    int job_buf;
    int job_replay;
    int job_seq;
    int job_count;
    int symbol;

    dec_req_ready       = 1'b0;
    dec_done_valid      = 1'b0;
    dec_done_converged  = 1'b0;
    dec_done_iterations = '0;
    dec_done_mask       = '0;
    seq_busy            = 1'b0;
    model_app_ce        = 1'b0;
    model_app_addr      = '0;
    model_app_wdata     = '0;

    forever begin
      drive_step();
      if (rst_n && dec_req_valid) begin
        dec_req_ready = 1'b1;
        job_buf       = int'(dec_req_buf);
        job_replay    = int'(dec_req_replay);
        drive_step();
        dec_req_ready = 1'b0;
        seq_busy      = 1'b1;

        job_seq = buffer_seq[job_buf];
        if (job_replay == 0) begin
          if (load_order.size() == 0) begin
            fail("decode request with no frame loaded");
          end else begin
            if (load_order[0] != job_seq) begin
              fail($sformatf("decode of frame %0d out of load order, expected %0d",
                             job_seq, load_order[0]));
            end
            void'(load_order.pop_front());
          end
        end
        if (job_replay != 0 && job_seq != held_seq) begin
          fail($sformatf("replay of frame %0d, but frame %0d is held", job_seq, held_seq));
        end
        decode_sequence.push_back(job_replay != 0 ? -job_seq : job_seq);
        job_count = decode_count.exists(job_seq) ? decode_count[job_seq] : 0;
        decode_count[job_seq] = job_count + 1;

        repeat (decode_delay) drive_step();

        symbol = 0;
        while (symbol < 256) begin
          if (!app_hold) begin
            model_app_ce    = 1'b1;
            model_app_addr  = 8'(symbol);
            model_app_wdata = app_word(job_seq, job_count, symbol);
            symbol++;
          end else begin
            model_app_ce = 1'b0;
            app_stalls++;
          end
          drive_step();
        end
        model_app_ce = 1'b0;
        drive_step();
        drive_step();

        dec_done_valid      = 1'b1;
        dec_done_converged  = converged(job_seq, job_count);
        dec_done_iterations = iterations(job_seq, job_count);
        dec_done_mask       = check_mask(job_seq, job_count);
        expected.push_back('{KIND_RESULT, job_seq, job_replay, job_count});
        drive_step();
        dec_done_valid = 1'b0;
        seq_busy       = 1'b0;
      end
    end
  end

  // Loaded frames, in load order
  always @(negedge clk) begin
    if (rst_n && load_start) begin
      buffer_seq[load_buf] = int'(load_seq);
      load_order.push_back(int'(load_seq));
    end
  end

  // ==========================================================================
  // Record port
  // ==========================================================================

  // Grant as the array's drain gives it: only for a requested or started
  // record, still high for two cycles after each last beat as the spine
  // delays it, then low for a cycle. Patterns: 0 steady, 1 random pauses,
  // 2 long stretches low.
  logic in_record = 1'b0;
  logic record_ended = 1'b0;
  int   grant_tail = 0;

  initial begin : grant
    int   stretch;
    logic pattern;
    res_grant = 1'b0;
    stretch   = 0;
    forever begin
      drive_step();
      if (grant_mode == 0) begin
        pattern = 1'b1;
      end else if (grant_mode == 1) begin
        pattern = ($urandom_range(0, 3) != 0);
      end else begin
        stretch = (stretch + 1) % 160;
        pattern = (stretch < 12);
      end
      if (record_ended) begin
        grant_tail   = 3;
        record_ended = 1'b0;
      end
      if (grant_tail > 1) begin
        grant_tail--;
      end else if (grant_tail == 1) begin
        grant_tail = 0;
        res_grant  = 1'b0;
      end else if (grant_hold_low) begin
        res_grant = 1'b0;
      end else if (in_record || res_request) begin
        in_record = 1'b1;
        res_grant = pattern;
      end else begin
        res_grant = 1'b0;
      end
    end
  end

  logic [127:0] beats [$];
  logic         gap = 1'b0;
  logic         first_seen = 1'b0;
  logic         request_owed = 1'b0;

  task automatic check_record();
    record_t record;
    int      kind;
    int      seq;
    int      replay;
    int      found;
    int      length;
    int      mismatch;

    kind   = int'(beats[0][3:0]);
    replay = int'(beats[0][7]);
    seq    = int'(beats[0][47:16]);
    found  = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (found < 0 && expected[i].kind == kind && expected[i].seq == seq
          && expected[i].replay == replay) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected record type %0d frame %0d replay %0d", kind, seq, replay));
      return;
    end
    record = expected[found];
    expected.delete(found);

    length = (kind == KIND_RESULT) ? 25 : 258;
    if (beats.size() != length) begin
      fail($sformatf("record type %0d frame %0d has %0d beats", kind, seq, beats.size()));
    end
    mismatch = 0;
    for (int i = 0; i < beats.size() && i < length; i++) begin
      if (mismatch == 0 && beats[i] !== expected_beat(record, i)) begin
        fail($sformatf("record type %0d frame %0d beat %0d: %h, expected %h",
                       kind, seq, i, beats[i], expected_beat(record, i)));
        mismatch = 1;
      end
    end
    if (mismatch == 0 && beats.size() == length) begin
      passed++;
    end

    if (kind == KIND_CAPTURE) begin
      captures_received++;
      capture_order.push_back(seq);
    end else if (replay != 0) begin
      replays_received++;
    end else begin
      results_received++;
      verdicts_due.push_back(seq);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (res_valid && !res_grant) begin
        fail("beat without grant");
      end
      if (res_last && !res_valid) begin
        fail("res_last without res_valid");
      end
      if (res_valid && gap) begin
        fail("beat after a record's last beat before the grant fell");
      end
      if (!res_grant) begin
        gap = 1'b0;
      end

      if (first_seen) begin
        first_seen   = 1'b0;
        request_owed = res_request;
      end

      if (res_valid) begin
        if (beats.size() == 0) begin
          if (!res_request) begin
            fail("first beat of a record without res_request");
          end
          first_seen   = 1'b1;
          request_owed = 1'b0;
        end
        beats.push_back(res_data);
        if (res_last) begin
          gap          = 1'b1;
          in_record    = 1'b0;
          record_ended = 1'b1;
          check_record();
          beats.delete();
        end
      end
    end
  end

  // Verdicts follow the result records in order
  initial begin : verdicts
    int seq;
    vrd_valid   = 1'b0;
    vrd_capture = 1'b0;
    forever begin
      drive_step();
      vrd_valid   = 1'b0;
      vrd_capture = 1'b0;
      if (verdicts_due.size() != 0) begin
        repeat (6) drive_step();
        seq         = verdicts_due.pop_front();
        vrd_valid   = 1'b1;
        vrd_capture = capture_verdict.exists(seq) ? 1'(capture_verdict[seq]) : 1'b0;
        if (vrd_capture) begin
          expected.push_back('{KIND_CAPTURE, seq, 0, 0});
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic send_frame(input int seq);
    while (!load_allowed) begin
      drive_step();
    end
    frm_valid = 1'b1;
    frm_cfg   = 1'b0;
    frm_data  = {78'd0, 32'(seq), 16'h00ff};
    drive_step();
    for (int symbol = 0; symbol < 256; symbol++) begin
      frm_data = frame_word(seq, symbol);
      drive_step();
    end
    frm_valid = 1'b0;
    frm_data  = '0;
  endtask

  task automatic send_command(input logic [2:0] bits);
    frm_valid = 1'b1;
    frm_cfg   = 1'b1;
    frm_data  = {86'd0, 29'd0, bits, 8'h11};
    drive_step();
    frm_valid = 1'b0;
    frm_cfg   = 1'b0;
    frm_data  = '0;
    drive_step();
    drive_step();
  endtask

  task automatic wait_until_idle(input string stage);
    int waited;
    waited = 0;
    while (!(cfg_status[7] && expected.size() == 0 && verdicts_due.size() == 0)
           && waited < 60000) begin
      drive_step();
      waited++;
    end
    if (waited >= 60000) begin
      fail($sformatf("%s: not idle, %0d records outstanding, status %h",
                     stage, expected.size(), cfg_status));
    end
    repeat (20) drive_step();
  endtask

  task automatic wait_cycles_for(input int bit_index, input logic value, input string stage);
    int waited;
    waited = 0;
    while (cfg_status[bit_index] !== value && waited < 60000) begin
      drive_step();
      waited++;
    end
    if (waited >= 60000) begin
      fail($sformatf("%s: status bit %0d never became %0d", stage, bit_index, value));
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value,
                               input string stage);
    if ((cfg_status & mask) !== (value & mask)) begin
      fail($sformatf("%s: status %h, expected %h under mask %h",
                     stage, cfg_status, value, mask));
    end else begin
      passed++;
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin : stimulus
    int captures_before;

    rst_n     = 1'b0;
    frm_valid = 1'b0;
    frm_cfg   = 1'b0;
    frm_data  = '0;
    repeat (4) drive_step();
    rst_n = 1'b1;

    // Idle with three FREE buffers from the first cycle after the release
    for (int step = 1; step <= 2; step++) begin
      drive_step();
      expect_status(32'hFFFF_FFFF, 32'h6000_0080, $sformatf("cycle %0d after reset", step));
    end
    if (!load_allowed) begin
      fail("no buffer offered after reset");
    end else begin
      passed++;
    end

    // Three frames back to back, all freed
    $display("scenario: back-to-back frames");
    send_frame(0);
    send_frame(1);
    send_frame(2);
    wait_until_idle("back-to-back frames");
    expect_status(32'hFFFF_FFFF, {3'b011, converged(2, 0), iterations(2, 0), 8'd3, 8'd3, 8'h80},
                  "after three frames");

    // Decisions read back while the grant is mostly low
    $display("scenario: APP readout under a held return bus");
    grant_mode   = 2;
    decode_delay = 5;
    send_frame(3);
    send_frame(4);
    send_frame(5);
    send_frame(6);
    wait_until_idle("APP readout");
    if (app_stalls == 0) begin
      fail("no APP write waited for the readout");
    end else begin
      passed++;
    end
    $display("APP writes held by the readout for %0d cycles", app_stalls);
    grant_mode = 1;

    // A capture, with commands refused while its record drains
    $display("scenario: capture and refusals during the drain");
    capture_verdict[7] = 1;
    captures_before    = captures_received;
    grant_hold_low     = 1'b0;
    send_frame(7);
    wait_cycles_for(0, 1'b1, "capture of frame 7");
    grant_hold_low = 1'b1;
    repeat (20) drive_step();
    expect_status(32'h0000_00FF, 32'h0000_0001, "HOLD while its record waits");
    send_command(3'b010);
    expect_status(32'h0000_0030, 32'h0000_0010, "replay during the drain");
    send_command(3'b001);
    expect_status(32'h0000_0031, 32'h0000_0031, "release during the drain");
    grant_hold_low = 1'b0;
    wait_cycles_for(1, 1'b1, "capture record of frame 7");
    if (captures_received != captures_before + 1) begin
      fail("capture record of frame 7 missing");
    end else begin
      passed++;
    end
    send_command(3'b100);
    expect_status(32'h0000_00FF, 32'h0000_0083, "sticky bits cleared");

    // Replays of the held frame
    $display("scenario: replays");
    held_seq = 7;
    send_command(3'b010);
    expect_status(32'h0000_0008, 32'h0000_0008, "replay taken");
    send_command(3'b010);
    expect_status(32'h0000_0010, 32'h0000_0010, "second replay refused");
    send_command(3'b001);
    expect_status(32'h0000_0021, 32'h0000_0021, "release refused during the replay");
    wait_until_idle("first replay");
    if (replays_received != 1) begin
      fail("replay record missing");
    end else begin
      passed++;
    end
    vrd_valid = 1'b1;
    vrd_capture = 1'b0;
    drive_step();
    vrd_valid = 1'b0;
    repeat (4) drive_step();
    expect_status(32'h0000_000F, 32'h0000_0003, "stray verdict ignored");
    send_command(3'b110);
    expect_status(32'h0000_0038, 32'h0000_0008, "clear and replay");
    wait_until_idle("second replay");
    if (replays_received != 2) begin
      fail("second replay record missing");
    end else begin
      passed++;
    end

    // A replay goes ahead of a READY frame
    decode_delay = 300;
    send_frame(20);
    send_frame(21);
    send_command(3'b010);
    wait_until_idle("replay ahead of a READY frame");
    if (decode_sequence.size() < 2
        || decode_sequence[decode_sequence.size() - 2] != -7
        || decode_sequence[decode_sequence.size() - 1] != 21) begin
      fail("replay not decoded ahead of the READY frame");
    end
    decode_delay = 40;

    // A second capture waits for the release
    $display("scenario: WAIT and release");
    capture_verdict[8] = 1;
    captures_before    = captures_received;
    send_frame(8);
    wait_cycles_for(2, 1'b1, "frame 8 waiting");
    repeat (4) drive_step();
    if (load_allowed) begin
      fail("frame offered while a buffer is WAIT");
    end else begin
      passed++;
    end
    repeat (400) drive_step();
    if (captures_received != captures_before) begin
      fail("capture record of a WAIT buffer sent before the release");
    end else begin
      passed++;
    end
    send_command(3'b001);
    expect_status(32'h0000_0027, 32'h0000_0001, "WAIT promoted to HOLD");
    held_seq = 8;
    wait_cycles_for(1, 1'b1, "capture record of frame 8");
    if (captures_received != captures_before + 1) begin
      fail("capture record of frame 8 missing");
    end else begin
      passed++;
    end

    // Clear, release and replay together
    $display("scenario: several command bits");
    send_command(3'b111);
    expect_status(32'h0000_003F, 32'h0000_0010, "release taken, replay refused");
    wait_until_idle("several command bits");
    send_command(3'b100);

    // Two buffers waiting, released oldest first
    $display("scenario: two WAIT buffers");
    capture_verdict[9]  = 1;
    capture_verdict[10] = 1;
    capture_verdict[11] = 1;
    decode_delay = 200;
    send_frame(9);
    send_frame(10);
    send_frame(11);
    wait_cycles_for(2, 1'b1, "a WAIT buffer");
    repeat (2000) drive_step();
    expect_status(32'h0000_00C7, 32'h0000_0087, "HOLD and two WAIT buffers");
    send_command(3'b001);
    wait_cycles_for(1, 1'b1, "capture record of the first WAIT buffer");
    expect_status(32'h0000_0007, 32'h0000_0007, "one WAIT buffer left");
    send_command(3'b001);
    wait_cycles_for(1, 1'b1, "capture record of the second WAIT buffer");
    expect_status(32'h0000_0007, 32'h0000_0003, "no WAIT buffer left");
    send_command(3'b001);
    expect_status(32'h0000_003F, 32'h0000_0000, "all released");
    wait_until_idle("two WAIT buffers");
    if (!load_allowed) begin
      fail("no buffer offered at the end");
    end else begin
      passed++;
    end
    if (request_owed) begin
      fail("res_request stayed high with no record to send");
    end else begin
      passed++;
    end
    expect_status(32'h0000_FF00, 32'h0000_0E00, "frames loaded");
    if (capture_order.size() < 2
        || capture_order[capture_order.size() - 2] != 10
        || capture_order[capture_order.size() - 1] != 11) begin
      fail("WAIT buffers not promoted oldest first");
    end

    $display("%0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $error("capture_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    repeat (TIMEOUT) @(posedge clk);
    $display("%0d passed, %0d failed", passed, errors + 1);
    $error("capture_tb watchdog");
    $finish;
  end

endmodule
