// ============================================================================
// capture.sv : buffer roles, verdicts, commands and records
// ============================================================================

module capture (
  input  logic         core_clk,
  input  logic         rst_n,

  // Frame load
  output logic [1:0]   load_buf,
  output logic         load_ready,
  output logic         load_allowed,
  input  logic         load_start,
  input  logic [31:0]  load_seq,
  input  logic         load_done,
  input  logic [7:0]   frames_loaded,

  // Configuration writes
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [2:0]   cfg_wdata,

  // Decode jobs
  output logic         dec_req_valid,
  output logic [1:0]   dec_req_buf,
  output logic         dec_req_replay,
  input  logic         dec_req_ready,
  input  logic         dec_done_valid,
  input  logic         dec_done_converged,
  input  logic [3:0]   dec_done_iterations,
  input  logic [63:0]  dec_done_mask,
  input  logic         seq_busy,

  // Verdicts
  input  logic         vrd_valid,
  input  logic         vrd_capture,

  // Record port
  output logic         res_request,
  input  logic         res_grant,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,

  // Buffer and APP reads
  output logic         cap_ce,
  output logic [7:0]   cap_addr,
  output logic [1:0]   cap_buf,
  input  logic [125:0] cap_rdata,
  output logic         capt_app_ce,
  output logic [7:0]   capt_app_addr,
  input  logic [5:0]   app_rdata,
  output logic         app_hold,

  output logic [31:0]  cfg_status
);

  localparam logic [7:0] ADDR_COMMAND = 8'h11;

  typedef enum logic [2:0] {
    ROLE_FREE,
    ROLE_LOAD,
    ROLE_READY,
    ROLE_DECODE,
    ROLE_DONE,
    ROLE_HOLD,
    ROLE_WAIT
  } role_t;

  role_t      role      [3];
  role_t      role_next [3];
  logic [2:0] is_free;
  logic [2:0] is_load;
  logic [2:0] is_hold;
  logic [2:0] is_wait;
  logic [2:0] is_busy;
  logic       hold_exists;
  logic [1:0] hold_buf;
  logic       hold_sent;
  logic       replay_queued;
  logic       replay_decoding;
  logic [1:0] decoding_buf;
  logic       decoding_replay;
  logic [2:0] reading_mask;
  logic       record_busy;

  always_comb begin
    hold_buf = '0;
    for (int n = 0; n < 3; n++) begin
      is_free[n] = (role[n] == ROLE_FREE);
      is_load[n] = (role[n] == ROLE_LOAD);
      is_hold[n] = (role[n] == ROLE_HOLD);
      is_wait[n] = (role[n] == ROLE_WAIT);
      is_busy[n] = (role[n] == ROLE_LOAD) || (role[n] == ROLE_READY)
                || (role[n] == ROLE_DECODE) || (role[n] == ROLE_DONE);
      if (is_hold[n]) begin
        hold_buf = 2'(n);
      end
    end
  end

  assign hold_exists = |is_hold;

  // ==========================================================================
  // Buffer for the next load
  // ==========================================================================

  // A released buffer is not offered while a record still reads it
  logic [2:0] offered;

  assign offered = is_free & ~reading_mask;

  always_comb begin
    load_buf = '0;
    for (int n = 2; n >= 0; n--) begin
      if (offered[n]) begin
        load_buf = 2'(n);
      end
    end
  end

  assign load_ready   = |offered && !(|is_load);
  assign load_allowed = load_ready && !(|is_wait);

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic       command;
  logic       clear;
  logic       release_request;
  logic       replay_request;
  logic       release_taken;
  logic       replay_taken;
  logic       replay_refused;
  logic       release_refused;
  logic       promote;
  logic       hold_after_release;
  logic       wait_not_empty;
  logic [1:0] wait_head;

  assign command         = cfg_we && (cfg_addr == ADDR_COMMAND);
  assign clear           = command && cfg_wdata[2];
  assign release_request = command && cfg_wdata[0];
  assign replay_request  = command && cfg_wdata[1];

  // Clear, then release, then replay. A release that is taken leaves no HOLD
  // whose record has been sent, so a replay in the same command is refused.
  assign release_taken = release_request && hold_exists && hold_sent
                      && !replay_queued && !replay_decoding;
  assign replay_taken  = replay_request && !release_taken && hold_exists && hold_sent
                      && !replay_queued && !replay_decoding;

  assign promote            = release_taken && wait_not_empty;
  assign hold_after_release = (hold_exists && !release_taken) || promote;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_refused  <= 1'b0;
      release_refused <= 1'b0;
    end else begin
      replay_refused  <= (replay_refused && !clear) || (replay_request && !replay_taken);
      release_refused <= (release_refused && !clear) || (release_request && !release_taken);
    end
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  logic       verdict_push;
  logic [1:0] verdict_buf;
  logic       verdict_not_empty;
  logic [1:0] verdict_head;
  logic       verdict_taken;
  logic       verdict_hold;
  logic       verdict_wait;
  logic [1:0] verdict_count;
  logic [1:0] wait_count;

  assign verdict_taken = vrd_valid && verdict_not_empty;
  assign verdict_hold  = verdict_taken && vrd_capture && !hold_after_release;
  assign verdict_wait  = verdict_taken && vrd_capture && hold_after_release;

  capture_queue #(
    .WIDTH (2),
    .DEPTH (3)
  ) u_verdict_queue (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .push      (verdict_push),
    .push_data (verdict_buf),
    .pop       (verdict_taken),
    .head      (verdict_head),
    .not_empty (verdict_not_empty),
    .count     (verdict_count)
  );

  capture_queue #(
    .WIDTH (2),
    .DEPTH (3)
  ) u_wait_queue (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .push      (verdict_wait),
    .push_data (verdict_head),
    .pop       (promote),
    .head      (wait_head),
    .not_empty (wait_not_empty),
    .count     (wait_count)
  );

  // ==========================================================================
  // Decode jobs
  // ==========================================================================

  logic       ready_not_empty;
  logic [1:0] ready_head;
  logic       replay_go;
  logic       accept;

  // A queued replay goes first, and waits while the result record of the
  // previous replay still reads the HOLD buffer.
  assign replay_go      = replay_queued && !reading_mask[hold_buf];
  assign dec_req_valid  = replay_queued ? replay_go : ready_not_empty;
  assign dec_req_buf    = replay_queued ? hold_buf : ready_head;
  assign dec_req_replay = replay_queued;
  assign accept         = dec_req_valid && dec_req_ready;

  logic [1:0] load_target;

  capture_queue #(
    .WIDTH (2),
    .DEPTH (3)
  ) u_ready_queue (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .push      (load_done),
    .push_data (load_target),
    .pop       (accept && !replay_queued),
    .head      (ready_head),
    .not_empty (ready_not_empty),
    .count     ()
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_target     <= '0;
      replay_queued   <= 1'b0;
      replay_decoding <= 1'b0;
      decoding_buf    <= '0;
      decoding_replay <= 1'b0;
    end else begin
      if (load_start) begin
        load_target <= load_buf;
      end

      if (replay_taken) begin
        replay_queued <= 1'b1;
      end else if (accept && replay_queued) begin
        replay_queued <= 1'b0;
      end

      if (accept) begin
        replay_decoding <= replay_queued;
        decoding_buf    <= dec_req_buf;
        decoding_replay <= replay_queued;
      end else if (dec_done_valid) begin
        replay_decoding <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Roles
  // ==========================================================================

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      role_next[n] = role[n];
      if (load_start && (load_buf == 2'(n))) begin
        role_next[n] = ROLE_LOAD;
      end
      if (load_done && is_load[n]) begin
        role_next[n] = ROLE_READY;
      end
      if (accept && !replay_queued && (ready_head == 2'(n))) begin
        role_next[n] = ROLE_DECODE;
      end
      if (dec_done_valid && !decoding_replay && (decoding_buf == 2'(n))) begin
        role_next[n] = ROLE_DONE;
      end
      if (release_taken && is_hold[n]) begin
        role_next[n] = ROLE_FREE;
      end
      if (promote && (wait_head == 2'(n))) begin
        role_next[n] = ROLE_HOLD;
      end
      if (verdict_taken && (verdict_head == 2'(n))) begin
        if (!vrd_capture) begin
          role_next[n] = ROLE_FREE;
        end else if (hold_after_release) begin
          role_next[n] = ROLE_WAIT;
        end else begin
          role_next[n] = ROLE_HOLD;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (!rst_n) begin
        role[n] <= ROLE_FREE;
      end else begin
        role[n] <= role_next[n];
      end
    end
  end

  // A new HOLD starts with its capture record unsent
  logic       capture_push;
  logic [1:0] capture_buf;
  logic       capture_sent;

  assign capture_push = promote || verdict_hold;
  assign capture_buf  = promote ? wait_head : verdict_head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_sent <= 1'b0;
    end else if (capture_push) begin
      hold_sent <= 1'b0;
    end else if (capture_sent) begin
      hold_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame fields
  // ==========================================================================

  logic [95:0]  buffer_seq;
  logic [191:0] buffer_mask;
  logic [11:0]  buffer_iterations;
  logic [2:0]   buffer_converged;

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (load_start && (load_buf == 2'(n))) begin
        buffer_seq[32*n +: 32] <= load_seq;
      end
      if (dec_done_valid && (decoding_buf == 2'(n))) begin
        buffer_mask[64*n +: 64]      <= dec_done_mask;
        buffer_iterations[4*n +: 4]  <= dec_done_iterations;
        buffer_converged[n]          <= dec_done_converged;
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  capture_record u_record (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .result_push       (dec_done_valid),
    .result_buf        (decoding_buf),
    .result_replay     (decoding_replay),
    .capture_push      (capture_push),
    .capture_buf       (capture_buf),
    .buffer_seq        (buffer_seq),
    .buffer_mask       (buffer_mask),
    .buffer_iterations (buffer_iterations),
    .buffer_converged  (buffer_converged),
    .reading_mask      (reading_mask),
    .record_busy       (record_busy),
    .verdict_push      (verdict_push),
    .verdict_buf       (verdict_buf),
    .capture_sent      (capture_sent),
    .cap_ce            (cap_ce),
    .cap_addr          (cap_addr),
    .cap_buf           (cap_buf),
    .cap_rdata         (cap_rdata),
    .capt_app_ce       (capt_app_ce),
    .capt_app_addr     (capt_app_addr),
    .app_rdata         (app_rdata),
    .app_hold          (app_hold),
    .res_request       (res_request),
    .res_grant         (res_grant),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [7:0] frames_decoded;
  logic [3:0] last_iterations;
  logic       last_converged;
  logic       decoding;
  logic       idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frames_decoded  <= '0;
      last_iterations <= '0;
      last_converged  <= 1'b0;
    end else if (dec_done_valid) begin
      frames_decoded  <= frames_decoded + 8'd1;
      last_iterations <= dec_done_iterations;
      last_converged  <= dec_done_converged;
    end
  end

  assign decoding = seq_busy || replay_decoding || (role[0] == ROLE_DECODE)
                 || (role[1] == ROLE_DECODE) || (role[2] == ROLE_DECODE);

  // Idle also waits for a replay, so no configuration change meets a decode
  assign idle = !(|is_busy) && !record_busy && !replay_queued && !decoding;

  logic [1:0] free_count;

  assign free_count = 2'(is_free[0]) + 2'(is_free[1]) + 2'(is_free[2]);

  assign cfg_status = {record_busy,
                       free_count,
                       last_converged,
                       last_iterations,
                       frames_decoded,
                       frames_loaded,
                       idle,
                       decoding,
                       release_refused,
                       replay_refused,
                       replay_queued || replay_decoding,
                       |is_wait,
                       hold_exists && hold_sent,
                       hold_exists};

  // The checks below judge the unit only after a reset has reached it since
  // the simulation began, so that an arbitrary start state, which the
  // registered reset clears one cycle late, is never judged. The register
  // drives nothing but the checks and its start value is part of the bench.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(load_start && !load_ready))
        else $error("capture: load started without a buffer");
      assert (!(dec_done_valid && !decoding_replay && role[decoding_buf] != ROLE_DECODE))
        else $error("capture: decode finished on a buffer that is not DECODE");
    end
  end

  // A frame's buffer is DECODE for its whole decode. Three queued verdicts
  // mean three DONE buffers, so no result ends then, and beside HOLD at most
  // two buffers can be WAIT.
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      if ((seq_busy || dec_done_valid) && !decoding_replay) begin
        capture_decode_role: assert (role[decoding_buf] == ROLE_DECODE)
          else $error("capture_decode_role: %m buffer %0d is role %0d while decoded",
                      decoding_buf, role[decoding_buf]);
      end

      capture_verdicts_room: assert (!(verdict_push && verdict_count == 2'd3))
        else $error("capture_verdicts_room: %m result ended with three verdicts queued");

      capture_wait_depth: assert (wait_count <= 2'd2)
        else $error("capture_wait_depth: %m holds %0d WAIT entries", wait_count);
    end
  end

endmodule
