// ============================================================================
// cnu_lane.sv : one check-node lane with its elementary unit
// ============================================================================

module cnu_lane
  import nbldpc_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Check issue
  input  logic              take,
  input  logic              take_layer,
  input  logic [4:0]        take_check,
  output logic              open,
  output logic              idle,

  // V2C requests and responses
  output logic              request_valid,
  output logic              request_layer,
  output logic [4:0]        request_check,
  output logic [2:0]        request_edge,
  input  logic              request_taken,
  input  logic              response_valid,
  input  logic [LIST_W-1:0] response_list,

  // Forward memory
  output logic              forward_request,
  output logic              forward_write,
  output logic [2:0]        forward_slot,
  output logic [LIST_W-1:0] forward_wdata,
  input  logic              forward_granted,
  input  logic              forward_valid,
  input  logic [LIST_W-1:0] forward_rdata,

  // Output buffer
  output logic              out_valid,
  output logic              out_layer,
  output logic [4:0]        out_check,
  output logic [2:0]        out_edge,
  output logic [LIST_W-1:0] out_list,
  output logic [LIST_W-1:0] out_u_list,
  input  logic              out_taken,

  // Status
  output logic              busy,
  output logic              drained
);

  localparam logic [4:0] LAST_STEP = 5'd18;

  // ==========================================================================
  // Operation table
  // ==========================================================================

  // Inputs of the next operation
  logic [4:0] next_step;
  logic       next_a_memory;
  logic [2:0] next_a_edge;
  logic [2:0] next_read_slot;
  logic       next_b_external;
  logic       next_b_side;
  logic       next_needs_write;
  logic       next_copies;

  always_comb begin
    next_a_memory   = 1'b0;
    next_a_edge     = 3'd0;
    next_read_slot  = 3'd0;
    next_b_external = 1'b0;
    next_b_side     = 1'b0;
    case (next_step)
      5'd1:  begin next_a_edge = 3'd1; next_b_external = 1'b1; next_b_side = 1'b1; end
      5'd2:  begin next_a_edge = 3'd2; end
      5'd3:  begin next_a_edge = 3'd3; next_b_side = 1'b1; end
      5'd4:  begin next_a_edge = 3'd4; end
      5'd5:  begin next_a_edge = 3'd5; next_b_side = 1'b1; end
      5'd6:  begin next_a_edge = 3'd6; end
      5'd7:  begin next_a_edge = 3'd7; end
      5'd8:  begin next_a_edge = 3'd6; next_b_external = 1'b1; end
      5'd9:  begin next_a_memory = 1'b1; next_read_slot = 3'd3; next_b_side = 1'b1; end
      5'd10: begin next_a_edge = 3'd5; next_b_side = 1'b1; end
      5'd11: begin next_a_memory = 1'b1; next_read_slot = 3'd2; end
      5'd12: begin next_a_edge = 3'd4; end
      5'd13: begin next_a_memory = 1'b1; next_read_slot = 3'd1; next_b_side = 1'b1; end
      5'd14: begin next_a_edge = 3'd3; next_b_side = 1'b1; end
      5'd15: begin next_a_memory = 1'b1; next_read_slot = 3'd0; end
      5'd16: begin next_a_edge = 3'd2; end
      5'd17: begin next_a_edge = 3'd0; next_b_side = 1'b1; end
      5'd18: begin next_a_edge = 3'd1; next_b_side = 1'b1; end
      default: ;
    endcase
  end

  // Fk leaves its register two operations later, and a C2V result is copied
  // out in the first cycle of the operation after it.
  assign next_needs_write = next_step >= 5'd3 && next_step <= 5'd7;
  assign next_copies      = next_step == 5'd7  || next_step == 5'd8  || next_step == 5'd10 ||
                            next_step == 5'd12 || next_step == 5'd14 || next_step == 5'd16 ||
                            next_step == 5'd18;

  // Output of the running operation, copied in its first cycle
  logic [4:0] op_step;
  logic       op_copies;
  logic [2:0] op_copy_edge;
  logic       op_copy_side;

  always_comb begin
    op_copies    = 1'b1;
    op_copy_edge = 3'd0;
    op_copy_side = 1'b0;
    case (op_step)
      5'd7:    begin op_copy_edge = 3'd7; op_copy_side = 1'b1; end
      5'd8:    begin op_copy_edge = 3'd6; op_copy_side = 1'b1; end
      5'd10:   begin op_copy_edge = 3'd5; end
      5'd12:   begin op_copy_edge = 3'd4; op_copy_side = 1'b1; end
      5'd14:   begin op_copy_edge = 3'd3; end
      5'd16:   begin op_copy_edge = 3'd2; op_copy_side = 1'b1; end
      5'd18:   begin op_copy_edge = 3'd1; end
      default: op_copies = 1'b0;
    endcase
  end

  // ==========================================================================
  // Elementary unit
  // ==========================================================================

  logic              unit_clk;
  logic              unit_enable;
  logic              unit_busy;
  logic              unit_first;
  logic              unit_last;
  logic              unit_stage;
  logic [LIST_W-1:0] unit_stage_list;
  logic              start;
  logic [LIST_W-1:0] b_stage;
  logic [LIST_W-1:0] a_list;
  logic [LIST_W-1:0] w0_list;
  logic [LIST_W-1:0] w1_list;
  logic              next_valid;

  // The unit runs only while the lane has a check. Reset keeps it running so
  // that its synchronous reset takes effect.
  assign unit_enable = next_valid || unit_busy || !rst_n;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  ecu u_ecu (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .stage_valid (unit_stage),
    .stage_list  (unit_stage_list),
    .start       (start),
    .b_select    (next_b_side),
    .b_load      (next_b_external),
    .b_list      (b_stage),
    .busy        (unit_busy),
    .first       (unit_first),
    .last        (unit_last),
    .a_list      (a_list),
    .w0_list     (w0_list),
    .w1_list     (w1_list)
  );

  // ==========================================================================
  // Check and operation sequence
  // ==========================================================================

  logic       next_layer;
  logic [4:0] next_check;
  logic       op_layer;
  logic [4:0] op_check;
  logic       a_staged;
  logic       a_asked;
  logic       b_staged;
  logic       b_asked;
  logic       write_pending;
  logic [2:0] write_slot;
  logic       v0_pending;
  logic       v0_layer;
  logic [4:0] v0_check;
  logic       op_end;
  logic       copy_result;
  logic       copy_v0;

  assign op_end = unit_busy && unit_last;

  // Start when the inputs are staged and the result that the new operation
  // overwrites has left
  logic inputs_ready;
  logic output_ready;
  logic write_ready;
  logic v0_due;

  assign v0_due       = v0_pending || (op_end && op_step == LAST_STEP);
  assign inputs_ready = a_staged && (!next_b_external || b_staged);
  assign output_ready = next_copies ? !out_valid
                                    : (next_step != 5'd1 || !v0_due || !out_valid);
  assign write_ready  = !next_needs_write || !write_pending;
  assign start        = next_valid && (!unit_busy || unit_last) && inputs_ready &&
                        output_ready && write_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end else if (start && next_step == LAST_STEP) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      next_step  <= 5'd1;
      next_layer <= take_layer;
      next_check <= take_check;
    end else if (start) begin
      next_step <= next_step + 5'd1;
    end
    if (start) begin
      op_step  <= next_step;
      op_layer <= next_layer;
      op_check <= next_check;
    end
  end

  assign open = !next_valid;
  assign idle = !next_valid && !unit_busy;
  assign busy = next_valid || unit_busy;

  // ==========================================================================
  // Input staging
  // ==========================================================================

  // U7 of step 8 is asked from step 2 on, because the staging register is
  // free once step 1 has loaded U0. The A list of the next operation goes
  // first. Responses return in request order, so the lane remembers whether
  // its outstanding B request is older than its outstanding A request.
  logic       fetch_b;
  logic [2:0] fetch_b_edge;
  logic       want_a;
  logic       want_b;
  logic       want_read;
  logic       a_reading;
  logic       b_older;
  logic       response_b;
  logic       response_a;

  assign fetch_b      = next_step <= 5'd8;
  assign fetch_b_edge = next_step == 5'd1 ? 3'd0 : 3'd7;

  assign want_a    = next_valid && !next_a_memory && !a_staged && !a_asked;
  assign want_b    = next_valid && fetch_b && !b_staged && !b_asked;
  assign want_read = next_valid && next_a_memory && !a_staged && !a_reading;

  assign request_valid = want_a || want_b;
  assign request_layer = next_layer;
  assign request_check = next_check;
  assign request_edge  = want_a ? next_a_edge : fetch_b_edge;

  assign response_b = response_valid && b_asked && (b_older || !a_asked);
  assign response_a = response_valid && !response_b;

  assign unit_stage      = response_a || forward_valid;
  assign unit_stage_list = forward_valid ? forward_rdata : response_list;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_staged  <= 1'b0;
      a_asked   <= 1'b0;
      a_reading <= 1'b0;
      b_staged  <= 1'b0;
      b_asked   <= 1'b0;
      b_older   <= 1'b0;
    end else begin
      if (start) begin
        a_staged <= 1'b0;
      end else if (unit_stage) begin
        a_staged <= 1'b1;
      end
      if (response_a) begin
        a_asked <= 1'b0;
      end else if (request_taken && want_a) begin
        a_asked <= 1'b1;
      end
      if (forward_valid) begin
        a_reading <= 1'b0;
      end else if (forward_granted && !write_pending) begin
        a_reading <= 1'b1;
      end

      if (start && next_b_external) begin
        b_staged <= 1'b0;
      end else if (response_b) begin
        b_staged <= 1'b1;
      end
      if (response_b) begin
        b_asked <= 1'b0;
      end else if (request_taken && !want_a) begin
        b_asked <= 1'b1;
      end
      if (request_taken && !want_a) begin
        b_older <= !a_asked || response_a;
      end else if (response_a) begin
        b_older <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_b) begin
      b_stage <= response_list;
    end
  end

  // ==========================================================================
  // Forward memory
  // ==========================================================================

  logic write_due;

  assign write_due = op_end && op_step >= 5'd1 && op_step <= 5'd5;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (write_due) begin
      write_pending <= 1'b1;
    end else if (forward_granted && write_pending) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_due) begin
      write_slot <= 3'(op_step - 5'd1);
    end
  end

  // F1, F3 and F5 are in W0, F2 and F4 in W1
  assign forward_request = write_pending || want_read;
  assign forward_write   = write_pending;
  assign forward_slot    = write_pending ? write_slot : next_read_slot;
  assign forward_wdata   = write_slot[0] ? w1_list : w0_list;

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [LIST_W-1:0] u0_kept;

  // U0 is the A list of step 17, still in the unit when step 18 starts
  always_ff @(posedge core_clk) begin
    if (start && next_step == LAST_STEP) begin
      u0_kept <= a_list;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      v0_pending <= 1'b0;
    end else if (op_end && op_step == LAST_STEP) begin
      v0_pending <= 1'b1;
    end else if (copy_v0) begin
      v0_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_end && op_step == LAST_STEP) begin
      v0_layer <= op_layer;
      v0_check <= op_check;
    end
  end

  assign copy_result = unit_first && op_copies;
  assign copy_v0     = v0_pending && !out_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (copy_result || copy_v0) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy_v0) begin
      out_layer  <= v0_layer;
      out_check  <= v0_check;
      out_edge   <= 3'd0;
      out_list   <= w0_list;
      out_u_list <= u0_kept;
    end else if (copy_result) begin
      out_layer  <= op_layer;
      out_check  <= op_check;
      out_edge   <= op_copy_edge;
      out_list   <= op_copy_side ? w1_list : w0_list;
      out_u_list <= a_list;
    end
  end

  assign drained = !busy && !v0_pending && !out_valid && !write_pending &&
                   !a_asked && !a_reading && !b_asked;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A forward write is granted within one operation, a response always finds
  // the register it was asked for, and the two copies into the output buffer
  // never meet.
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
      assert (!(write_due && write_pending && !forward_granted));
      assert (!(response_valid && !a_asked && !b_asked));
      assert (!(copy_result && copy_v0));
    end
  end

  // V1, copied when step 18 starts, has left the output buffer when step 18
  // ends, so V0 is copied before step 1 appends. V0's check and layer change
  // only when step 18 ends.
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      if (op_end && op_step == LAST_STEP) begin
        lane_v0_output_free: assert (!out_valid || out_taken)
          else $error("lane_v0_output_free: %m output buffer still full at the end of step 18");
      end

      lane_v0_fields_held: assert ($past(op_end && op_step == LAST_STEP)
                                   || (v0_layer === $past(v0_layer) && v0_check === $past(v0_check)))
        else $error("lane_v0_fields_held: %m V0 check changed outside the end of step 18");
    end
  end

endmodule
