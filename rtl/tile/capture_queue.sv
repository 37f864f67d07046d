// ============================================================================
// capture_queue.sv : short queue of buffer indices
// ============================================================================

module capture_queue #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 3
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entries [DEPTH];

  // Shift register, oldest entry at index 0
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          if (push && (COUNT_W'(i + 1) == count)) begin
            entries[i] <= push_data;
          end else if (i < DEPTH - 1) begin
            entries[i] <= entries[i + 1];
          end
        end else if (push && (COUNT_W'(i) == count)) begin
          entries[i] <= push_data;
        end
      end
    end
  end

  assign head      = entries[0];
  assign not_empty = (count != '0);

  // Callers push only into a free slot and pop only a held entry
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
      assert (!(pop && count == '0))
        else $error("capture_queue: pop while empty");
      assert (!(push && !pop && count == COUNT_W'(DEPTH)))
        else $error("capture_queue: push while full");
    end
  end

endmodule
