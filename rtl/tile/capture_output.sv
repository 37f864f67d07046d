// ============================================================================
// capture_output.sv : record beat FIFO and the record port
// ============================================================================

module capture_output #(
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               core_clk,
  input  logic               rst_n,

  // Beats from the record generator
  input  logic               push,
  input  logic [127:0]       push_data,
  input  logic               push_first,
  input  logic               push_last,
  input  logic               push_verdict,
  input  logic               push_capture,
  input  logic [1:0]         push_buf,
  output logic [COUNT_W-1:0] count,
  input  logic               record_waiting,

  // Beat sent in the previous cycle
  output logic               sent_verdict,
  output logic               sent_capture,
  output logic [1:0]         sent_buf,

  // Record port
  output logic               res_request,
  input  logic               res_grant,
  output logic               res_valid,
  output logic               res_last,
  output logic [127:0]       res_data
);

  localparam int TAG_W   = 6;
  localparam int FIRST   = 5;
  localparam int LAST    = 4;
  localparam int VERDICT = 3;
  localparam int CAPTURE = 2;

  logic [127:0]       data      [DEPTH];
  logic [TAG_W-1:0]   tag       [DEPTH];
  logic [127:0]       data_next [DEPTH];
  logic [TAG_W-1:0]   tag_next  [DEPTH];
  logic [TAG_W-1:0]   push_tag;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] headers;
  logic [COUNT_W-1:0] headers_left;
  logic               sent_q;
  logic               gap_q;
  logic               gap_next;
  logic               request_q;
  logic               pop;
  logic               presented_valid;
  logic               presented_last;
  logic [127:0]       presented_data;
  logic [TAG_W-1:0]   presented_tag;
  logic               sent;

  assign push_tag = {push_first, push_last, push_verdict, push_capture, push_buf};

  // Presented beat
  // Whether a beat was taken is known one cycle late from the registered
  // grant, so the beat after the head is presented while the head waits to
  // be popped. Valid and last of the presented beat are registers of their
  // own, so only the grant gate lies between them and the port.
  assign pop            = sent_q;
  assign presented_data = sent_q ? data[1] : data[0];
  assign presented_tag  = sent_q ? tag[1]  : tag[0];

  assign sent      = presented_valid && res_grant;
  assign res_valid = sent;
  assign res_last  = sent && presented_last;
  assign res_data  = presented_data;

  // Beat storage, oldest at index 0
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      data_next[i] = data[i];
      tag_next[i]  = tag[i];
      if (pop) begin
        if (push && (COUNT_W'(i + 1) == count)) begin
          data_next[i] = push_data;
          tag_next[i]  = push_tag;
        end else if (i < DEPTH - 1) begin
          data_next[i] = data[i + 1];
          tag_next[i]  = tag[i + 1];
        end
      end else if (push && (COUNT_W'(i) == count)) begin
        data_next[i] = push_data;
        tag_next[i]  = push_tag;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      data[i] <= data_next[i];
      tag[i]  <= tag_next[i];
    end
  end

  // Occupancy and port state
  // headers_left counts records in the FIFO whose header has not left,
  // including the one presented now.
  assign count_next   = count + COUNT_W'(push) - COUNT_W'(pop);
  assign gap_next     = (sent && presented_last) || (gap_q && res_grant);
  assign headers_left = headers
                      - COUNT_W'(pop && tag[0][FIRST])
                      - COUNT_W'(sent && presented_tag[FIRST])
                      + COUNT_W'(push && push_first);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count           <= '0;
      headers         <= '0;
      sent_q          <= 1'b0;
      gap_q           <= 1'b0;
      request_q       <= 1'b0;
      presented_valid <= 1'b0;
      presented_last  <= 1'b0;
    end else begin
      count           <= count_next;
      headers         <= headers
                       - COUNT_W'(pop && tag[0][FIRST])
                       + COUNT_W'(push && push_first);
      sent_q          <= sent;
      gap_q           <= gap_next;
      request_q       <= record_waiting || (headers_left != '0);
      presented_valid <= !gap_next
                       && (sent ? (count_next >= COUNT_W'(2)) : (count_next != '0));
      presented_last  <= sent ? tag_next[1][LAST] : tag_next[0][LAST];
    end
  end

  assign res_request = request_q;

  // Sent beat, reported as it is popped
  assign sent_verdict = pop && tag[0][LAST] && tag[0][VERDICT];
  assign sent_capture = pop && tag[0][LAST] && tag[0][CAPTURE];
  assign sent_buf     = tag[0][1:0];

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
      assert (!(push && !pop && count == COUNT_W'(DEPTH)))
        else $error("capture_output: push while full");
    end
  end

endmodule
