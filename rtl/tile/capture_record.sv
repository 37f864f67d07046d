// ============================================================================
// capture_record.sv : result and capture record generator
// ============================================================================

module capture_record #(
  parameter int DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // Records to send
  input  logic         result_push,
  input  logic [1:0]   result_buf,
  input  logic         result_replay,
  input  logic         capture_push,
  input  logic [1:0]   capture_buf,

  // Header and mask fields of each buffer
  input  logic [95:0]  buffer_seq,
  input  logic [191:0] buffer_mask,
  input  logic [11:0]  buffer_iterations,
  input  logic [2:0]   buffer_converged,

  // Record state for the buffer roles
  output logic [2:0]   reading_mask,
  output logic         record_busy,
  output logic         verdict_push,
  output logic [1:0]   verdict_buf,
  output logic         capture_sent,

  // Buffer and APP reads
  output logic         cap_ce,
  output logic [7:0]   cap_addr,
  output logic [1:0]   cap_buf,
  input  logic [125:0] cap_rdata,
  output logic         capt_app_ce,
  output logic [7:0]   capt_app_addr,
  input  logic [5:0]   app_rdata,
  output logic         app_hold,

  // Record port
  output logic         res_request,
  input  logic         res_grant,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data
);

  localparam int          COUNT_W      = $clog2(DEPTH + 1);
  localparam logic [3:0]  TYPE_RESULT  = 4'd1;
  localparam logic [3:0]  TYPE_CAPTURE = 4'd2;
  localparam int          PACK_W       = 132;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_READ,
    PHASE_MASK
  } phase_t;

  // ==========================================================================
  // Pending records
  // ==========================================================================

  // At most one record of each type waits. A second result cannot complete
  // before the first has read u_app, because app_hold stalls its APP writes,
  // and a second capture record needs a release, which needs the first sent.
  logic       result_pending;
  logic [1:0] result_pending_buf;
  logic       result_pending_replay;
  logic       capture_pending;
  logic [1:0] capture_pending_buf;
  logic       take_result;
  logic       take_capture;

  phase_t     phase;
  logic       capture_kind;
  logic       replay;
  logic [1:0] buffer;

  assign take_result  = (phase == PHASE_IDLE) && result_pending;
  assign take_capture = (phase == PHASE_IDLE) && !result_pending && capture_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_pending        <= 1'b0;
      result_pending_buf    <= '0;
      result_pending_replay <= 1'b0;
      capture_pending       <= 1'b0;
      capture_pending_buf   <= '0;
    end else begin
      if (result_push) begin
        result_pending        <= 1'b1;
        result_pending_buf    <= result_buf;
        result_pending_replay <= result_replay;
      end else if (take_result) begin
        result_pending <= 1'b0;
      end

      if (capture_push) begin
        capture_pending     <= 1'b1;
        capture_pending_buf <= capture_buf;
      end else if (take_capture) begin
        capture_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Generator
  // ==========================================================================

  logic [COUNT_W-1:0] fifo_count;
  logic [2:0]         owed;
  logic [8:0]         read_count;
  logic [2:0]         in_flight;
  logic [6:0]         stream_position;
  logic               emitting_read;
  logic [1:0]         new_beats;
  logic               issue;
  logic               reads_done;
  logic               returned;
  logic [7:0]         fill;
  logic               emit;
  logic [PACK_W-1:0]  decision_bits;
  logic [PACK_W-1:0]  reference_bits;
  logic [127:0]       decision_beat;
  logic [127:0]       reference_beat;
  logic [127:0]       reference_hold;
  logic               hold_valid;
  logic [3:0]         emitted;
  logic               header_push;
  logic               mask_push;
  logic               body_push;

  // Read credit
  // A result read adds two beats when its symbol completes a 128-bit slice,
  // which happens when 6 x read_count mod 128 is 122 or more.
  assign stream_position = 7'(read_count * 9'd6);
  assign emitting_read   = (stream_position >= 7'd122);
  assign new_beats       = capture_kind ? 2'd1 : (emitting_read ? 2'd2 : 2'd0);
  assign issue           = (phase == PHASE_READ) && !read_count[8]
                        && ((32'(fifo_count) + 32'(owed) + 32'(new_beats)) <= DEPTH);
  assign reads_done      = read_count[8] && (in_flight == 3'd0) && !emit && !hold_valid;
  assign returned        = in_flight[2];

  // Result packing
  // Symbols enter at the top and move down six bits a read. A complete slice
  // then starts at bit 0, 2 or 4, given by how far the fill passed 128.
  assign emit = !capture_kind && (fill >= 8'd128);

  always_comb begin
    case (fill)
      8'd132:  decision_beat = decision_bits[127:0];
      8'd130:  decision_beat = decision_bits[129:2];
      default: decision_beat = decision_bits[131:4];
    endcase
    case (fill)
      8'd132:  reference_beat = reference_bits[127:0];
      8'd130:  reference_beat = reference_bits[129:2];
      default: reference_beat = reference_bits[131:4];
    endcase
  end

  assign header_push = (phase == PHASE_HEADER) && (32'(fifo_count) < DEPTH);
  assign mask_push   = (phase == PHASE_MASK) && (32'(fifo_count) < DEPTH);
  assign body_push   = (capture_kind && returned) || emit || hold_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      capture_kind <= 1'b0;
      replay       <= 1'b0;
      buffer       <= '0;
      read_count   <= '0;
      in_flight    <= '0;
      owed         <= '0;
      fill         <= '0;
      hold_valid   <= 1'b0;
      emitted      <= '0;
    end else begin
      in_flight <= {in_flight[1:0], issue};
      owed      <= owed + (issue ? 3'(new_beats) : 3'd0) - 3'(body_push);

      case (phase)
        PHASE_IDLE: begin
          if (take_result) begin
            phase        <= PHASE_HEADER;
            capture_kind <= 1'b0;
            replay       <= result_pending_replay;
            buffer       <= result_pending_buf;
          end else if (take_capture) begin
            phase        <= PHASE_HEADER;
            capture_kind <= 1'b1;
            replay       <= 1'b0;
            buffer       <= capture_pending_buf;
          end
        end
        PHASE_HEADER: begin
          if (header_push) begin
            phase      <= PHASE_READ;
            read_count <= '0;
            fill       <= '0;
            emitted    <= '0;
          end
        end
        PHASE_READ: begin
          if (issue) begin
            read_count <= read_count + 9'd1;
          end
          if (reads_done) begin
            phase <= capture_kind ? PHASE_MASK : PHASE_IDLE;
          end
        end
        default: begin
          if (mask_push) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase

      if (!capture_kind && returned) begin
        fill <= fill + 8'd6 - (emit ? 8'd128 : 8'd0);
      end else if (emit) begin
        fill <= fill - 8'd128;
      end

      if (emit) begin
        emitted <= emitted + 4'd1;
      end
      hold_valid <= emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (returned && !capture_kind) begin
      decision_bits  <= {app_rdata, decision_bits[PACK_W-1:6]};
      reference_bits <= {cap_rdata[125:120], reference_bits[PACK_W-1:6]};
    end
    if (emit) begin
      reference_hold <= reference_beat;
    end
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  assign cap_ce        = issue;
  assign cap_addr      = read_count[7:0];
  assign cap_buf       = buffer;
  assign capt_app_ce   = issue && !capture_kind;
  assign capt_app_addr = read_count[7:0];

  // u_app belongs to capture from the end of a decode until its last read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      app_hold <= 1'b0;
    end else if (result_push) begin
      app_hold <= 1'b1;
    end else if (capt_app_ce && (read_count == 9'd255)) begin
      app_hold <= 1'b0;
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic [127:0] header_beat;
  logic [31:0]  header_seq;
  logic [3:0]   header_iterations;
  logic         header_converged;
  logic [63:0]  mask;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  always_comb begin
    case (buffer)
      2'd0: begin
        header_seq        = buffer_seq[31:0];
        header_iterations = buffer_iterations[3:0];
        header_converged  = buffer_converged[0];
        mask              = buffer_mask[63:0];
      end
      2'd1: begin
        header_seq        = buffer_seq[63:32];
        header_iterations = buffer_iterations[7:4];
        header_converged  = buffer_converged[1];
        mask              = buffer_mask[127:64];
      end
      default: begin
        header_seq        = buffer_seq[95:64];
        header_iterations = buffer_iterations[11:8];
        header_converged  = buffer_converged[2];
        mask              = buffer_mask[191:128];
      end
    endcase
  end

  assign header_beat = {80'd0,
                        header_seq,
                        3'd0,
                        header_iterations,
                        header_converged,
                        replay,
                        3'd0,
                        capture_kind ? TYPE_CAPTURE : TYPE_RESULT};

  always_comb begin
    push      = 1'b1;
    push_last = 1'b0;
    if (header_push) begin
      push_data = header_beat;
    end else if (mask_push) begin
      push_data = {64'd0, mask};
      push_last = 1'b1;
    end else if (capture_kind && returned) begin
      push_data = {2'b00, cap_rdata};
    end else if (emit) begin
      push_data = decision_beat;
    end else begin
      push      = hold_valid;
      push_data = reference_hold;
      push_last = (emitted == 4'd12);
    end
  end

  capture_output #(
    .DEPTH (DEPTH)
  ) u_output (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_data      (push_data),
    .push_first     (header_push),
    .push_last      (push_last),
    .push_verdict   (!capture_kind && !replay),
    .push_capture   (capture_kind),
    .push_buf       (buffer),
    .count          (fifo_count),
    .record_waiting (result_pending || capture_pending || (phase == PHASE_HEADER)),
    .sent_verdict   (verdict_push),
    .sent_capture   (capture_sent),
    .sent_buf       (verdict_buf),
    .res_request    (res_request),
    .res_grant      (res_grant),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data)
  );

  // ==========================================================================
  // State for the buffer roles
  // ==========================================================================

  always_comb begin
    reading_mask = '0;
    if (phase != PHASE_IDLE) begin
      reading_mask[buffer] = 1'b1;
    end
    if (result_pending) begin
      reading_mask[result_pending_buf] = 1'b1;
    end
    if (capture_pending) begin
      reading_mask[capture_pending_buf] = 1'b1;
    end
  end

  assign record_busy = result_pending || capture_pending
                    || (phase != PHASE_IDLE) || (fifo_count != '0);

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
      assert (!(result_push && result_pending && !take_result))
        else $error("capture_record: second result record while one waits");
      assert (!(capture_push && capture_pending && !take_capture))
        else $error("capture_record: second capture record while one waits");
    end
  end

endmodule
