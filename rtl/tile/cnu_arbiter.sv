// ============================================================================
// cnu_arbiter.sv : round-robin arbiter of the check-node lanes
// ============================================================================

module cnu_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last grant come first
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] masked;

  assign masked = request & after;
  assign grant  = (masked != '0) ? (masked & (~masked + WIDTH'(1)))
                                 : (request & (~request + WIDTH'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after <= '0;
    end else if (advance && request != '0) begin
      after <= ~((grant << 1) - WIDTH'(1));
    end
  end

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The register drives nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A waiting requester is never passed over, so while it waits no other
  // requester is granted twice. Requesters above the last grant come before
  // the others, and in index order within each group.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && advance) begin
      for (int waiting = 0; waiting < WIDTH; waiting++) begin
        for (int granted = 0; granted < WIDTH; granted++) begin
          if (request[waiting] && grant[granted] && waiting != granted) begin
            arbiter_round_robin: assert (after[granted] > after[waiting]
                                         || (after[granted] == after[waiting] && granted < waiting))
              else $error("arbiter_round_robin: %m granted %0d ahead of waiting requester %0d",
                          granted, waiting);
          end
        end
      end
    end
  end

endmodule
