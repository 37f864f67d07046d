// ============================================================================
// ecu.sv : elementary unit of the check-node unit
// ============================================================================

module ecu
  import nbldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Next A list
  input  logic              stage_valid,
  input  logic [LIST_W-1:0] stage_list,

  // Operation start
  input  logic              start,
  input  logic              b_select,
  input  logic              b_load,
  input  logic [LIST_W-1:0] b_list,

  // Status and lists
  output logic              busy,
  output logic              first,
  output logic              last,
  output logic [LIST_W-1:0] a_list,
  output logic [LIST_W-1:0] w0_list,
  output logic [LIST_W-1:0] w1_list
);

  localparam int SLOTS   = LIST_ENTRIES;
  localparam int SUM_W   = LLR_W + 1;
  localparam int INDEX_W = 4;
  localparam int POPS    = 16;

  localparam logic [SUM_W-1:0] SUM_EMPTY = '1;

  // ==========================================================================
  // Operation control
  // ==========================================================================

  logic                   running;
  logic                   first_cycle;
  logic                   last_cycle;
  logic [3:0]             cycle;
  logic                   b_side;
  logic                   b_side_loop;

  // The last cycle is a register of its own, because the lane decides its next
  // start from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      first_cycle <= 1'b0;
      last_cycle  <= 1'b0;
    end else begin
      first_cycle <= start;
      last_cycle  <= !start && running && cycle == 4'(POPS - 2);
      if (start) begin
        running <= 1'b1;
      end else if (last_cycle) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle       <= '0;
      b_side      <= b_select;
      b_side_loop <= b_select;
    end else if (running) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign busy  = running;
  assign first = first_cycle;
  assign last  = last_cycle;

  // ==========================================================================
  // A lists
  // ==========================================================================

  logic [LIST_W-1:0]      a_next;
  logic [LIST_W-1:0]      a_current;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      a_next <= stage_list;
    end
    if (start) begin
      a_current <= a_next;
    end
  end

  assign a_list = a_current;

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic [SLOTS-1:0][SYM_W-1:0] w_symbol [2];
  logic [SLOTS-1:0][LLR_W-1:0] w_llr    [2];
  logic [SLOTS-1:0]            w_filled [2];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      w0_list[ENTRY_W*k +: ENTRY_W] = {w_llr[0][k], w_symbol[0][k]};
      w1_list[ENTRY_W*k +: ENTRY_W] = {w_llr[1][k], w_symbol[1][k]};
    end
  end

  // B of the running operation
  // The loop reads the LLRs through its own copy of the side register, which
  // keeps the select fan-out off the pop and insert path.
  logic [SLOTS-1:0][SYM_W-1:0] b_symbol;
  logic [SLOTS-1:0][LLR_W-1:0] b_llr;

  assign b_symbol = b_side      ? w_symbol[1] : w_symbol[0];
  assign b_llr    = b_side_loop ? w_llr[1]    : w_llr[0];

  // ==========================================================================
  // Sorter
  // ==========================================================================

  logic [SLOTS-1:0][SUM_W-1:0]   slot_sum;
  logic [SLOTS-1:0][LLR_W-1:0]   slot_llr;
  logic [SLOTS-1:0][INDEX_W-1:0] slot_a;
  logic [SLOTS-1:0][SLOTS-1:0]   slot_b;

  // Successor of the popped slot
  logic [LLR_W-1:0]              successor_b_llr;
  logic [SUM_W-1:0]              successor_sum;
  logic [SLOTS-1:0]              successor_b;

  always_comb begin
    successor_b_llr = '0;
    for (int k = 1; k < SLOTS; k++) begin
      successor_b_llr = successor_b_llr | (b_llr[k] & {LLR_W{slot_b[0][k-1]}});
    end
  end

  // A slot whose B index is 11 has no successor, so it becomes an empty slot
  // and keeps bit 11, which makes an empty slot stay empty when popped.
  assign successor_sum = slot_b[0][SLOTS-1] ? SUM_EMPTY
                                            : {1'b0, slot_llr[0]} + {1'b0, successor_b_llr};
  assign successor_b   = {slot_b[0][SLOTS-2:0], 1'b0} | {slot_b[0][SLOTS-1], {(SLOTS-1){1'b0}}};

  // Slots that stay ahead of the successor
  // The sorter is in order, so every slot sum is at least the popped A LLR and
  // the comparison with the successor needs no adder: sum - A LLR <= B LLR.
  logic [SLOTS-1:1][SUM_W-1:0]   margin;
  logic [SLOTS:0]                ahead;

  always_comb begin
    for (int k = 1; k < SLOTS; k++) begin
      margin[k] = slot_sum[k] - {1'b0, slot_llr[0]};
    end
  end

  always_comb begin
    ahead[0]     = 1'b1;
    ahead[SLOTS] = 1'b0;
    for (int k = 1; k < SLOTS; k++) begin
      ahead[k] = slot_b[0][SLOTS-1] || (!margin[k][SUM_W-1] && margin[k][LLR_W-1:0] <= successor_b_llr);
    end
  end

  // Pop and insert
  logic [SLOTS-1:0][SUM_W-1:0]   sorted_sum;
  logic [SLOTS-1:0][LLR_W-1:0]   sorted_llr;
  logic [SLOTS-1:0][INDEX_W-1:0] sorted_a;
  logic [SLOTS-1:0][SLOTS-1:0]   sorted_b;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      if (ahead[p+1]) begin
        sorted_sum[p] = slot_sum[p+1];
        sorted_llr[p] = slot_llr[p+1];
        sorted_a[p]   = slot_a[p+1];
        sorted_b[p]   = slot_b[p+1];
      end else if (ahead[p]) begin
        sorted_sum[p] = successor_sum;
        sorted_llr[p] = slot_llr[0];
        sorted_a[p]   = slot_a[0];
        sorted_b[p]   = successor_b;
      end else begin
        sorted_sum[p] = slot_sum[p];
        sorted_llr[p] = slot_llr[p];
        sorted_a[p]   = slot_a[p];
        sorted_b[p]   = slot_b[p];
      end
    end
  end

  // Initial slots in A order, because B entry 0 has LLR 0
  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (start) begin
        slot_sum[p] <= {1'b0, a_next[ENTRY_W*p+SYM_W +: LLR_W]};
        slot_llr[p] <= a_next[ENTRY_W*p+SYM_W +: LLR_W];
        slot_a[p]   <= INDEX_W'(p);
        slot_b[p]   <= SLOTS'(1);
      end else if (running) begin
        slot_sum[p] <= sorted_sum[p];
        slot_llr[p] <= sorted_llr[p];
        slot_a[p]   <= sorted_a[p];
        slot_b[p]   <= sorted_b[p];
      end
    end
  end

  // ==========================================================================
  // Duplicate filter
  // ==========================================================================

  logic                        result_side;
  logic [SYM_W-1:0]            pop_a_symbol;
  logic [SYM_W-1:0]            pop_b_symbol;
  logic [SYM_W-1:0]            pop_symbol;
  logic [SLOTS-1:0]            held;
  logic [SLOTS-1:0]            position;
  logic                        repeated;
  logic                        append;

  assign result_side = ~b_side;

  always_comb begin
    pop_a_symbol = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_a[0] == INDEX_W'(k)) begin
        pop_a_symbol = a_current[ENTRY_W*k +: SYM_W];
      end
    end
  end

  always_comb begin
    pop_b_symbol = '0;
    for (int k = 0; k < SLOTS; k++) begin
      pop_b_symbol = pop_b_symbol | (b_symbol[k] & {SYM_W{slot_b[0][k]}});
    end
  end

  assign pop_symbol = pop_a_symbol ^ pop_b_symbol;

  // The first append of an operation restarts the count
  assign held     = first_cycle ? '0 : w_filled[result_side];
  assign position = ~held & {held[SLOTS-2:0], 1'b1};

  always_comb begin
    repeated = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      repeated = repeated | (held[k] && w_symbol[result_side][k] == pop_symbol);
    end
  end

  assign append = running && slot_sum[0] < SUM_W'(LLR_ABSENT) && !held[SLOTS-1] && !repeated;

  // An external B list is loaded at the start. The caller never loads the
  // register that the previous operation fills in its last cycle. The first
  // append of an operation clears the other entries to absent.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (start && b_load && b_select == w[0]) begin
          w_symbol[w][k] <= b_list[ENTRY_W*k +: SYM_W];
          w_llr[w][k]    <= b_list[ENTRY_W*k+SYM_W +: LLR_W];
        end else if (append && result_side == w[0] && position[k]) begin
          w_symbol[w][k] <= pop_symbol;
          w_llr[w][k]    <= slot_sum[0][LLR_W-1:0];
        end else if (first_cycle && result_side == w[0]) begin
          w_symbol[w][k] <= '0;
          w_llr[w][k]    <= LLR_W'(LLR_ABSENT);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (running && result_side == w[0]) begin
        w_filled[w] <= held | (position & {SLOTS{append}});
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  localparam logic [LIST_W-1:0] ABSENT_LIST = {SLOTS{LLR_W'(LLR_ABSENT), SYM_W'(0)}};

  function automatic logic [LIST_W-1:0] filled_bits(logic [SLOTS-1:0] filled);
    for (int k = 0; k < SLOTS; k++) begin
      filled_bits[ENTRY_W*k +: ENTRY_W] = {ENTRY_W{filled[k]}};
    end
  endfunction

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The register drives nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The slots hold between operations, and in the second cycle of an
  // operation every result entry not yet appended is absent with symbol 0.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      ecu_slots_held: assert (!$past(rst_n && !start && !running)
                              || (slot_llr === $past(slot_llr) && slot_sum === $past(slot_sum)))
        else $error("ecu_slots_held: %m sorter changed while not running");

      if (running && cycle == 4'd1) begin
        ecu_unfilled_absent: assert ((((result_side ? w1_list : w0_list) ^ ABSENT_LIST)
                                      & ~filled_bits(w_filled[result_side])) == '0)
          else $error("ecu_unfilled_absent: %m W%0d holds %h beyond its first %0d entries",
                      result_side, result_side ? w1_list : w0_list,
                      $countones(w_filled[result_side]));
      end
    end
  end

endmodule
