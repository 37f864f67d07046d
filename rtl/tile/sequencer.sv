// ============================================================================
// sequencer.sv : base matrix, check issue, iterations and stop
// ============================================================================

module sequencer
  import nbldpc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  // Configuration writes
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,

  // Decode jobs
  input  logic                      dec_req_valid,
  input  logic [1:0]                dec_req_buf,
  input  logic                      dec_req_replay,
  output logic                      dec_req_ready,
  output logic                      dec_done_valid,
  output logic                      dec_done_converged,
  output logic [3:0]                dec_done_iterations,
  output logic [CHECKS-1:0]         dec_done_mask,
  output logic                      seq_busy,

  // Check issue
  output logic                      issue_valid,
  output logic                      issue_layer,
  output logic [4:0]                issue_check,
  input  logic                      issue_ready,
  input  logic                      cnu_idle,

  // Base matrix and decode state
  output logic [5*BASE_ENTRIES-1:0] base_shift,
  output logic [6*BASE_ENTRIES-1:0] base_coef,
  output logic [6*BASE_ENTRIES-1:0] base_coef_inv,
  output logic [1:0]                decode_buf,
  output logic                      first_iter,
  output logic                      synd_clear,

  // Pending clear
  input  logic                      c2v_written,
  input  logic                      c2v_written_layer,
  input  logic [7:0]                c2v_written_symbol,

  // Syndrome
  input  logic                      synd_done,
  input  logic                      synd_zero,
  input  logic [CHECKS-1:0]         synd_mask
);

  localparam int ADDR_MAX_ITER = 'h10;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [4:0]       shift    [BASE_ENTRIES];
  logic [SYM_W-1:0] coef     [BASE_ENTRIES];
  logic [SYM_W-1:0] coef_inv [BASE_ENTRIES];
  logic [3:0]       max_iter;
  logic [SYM_W-1:0] written_inverse;

  gf_inverse u_inverse (
    .value   (cfg_wdata[13:8]),
    .inverse (written_inverse)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BASE_ENTRIES; k++) begin
        shift[k]    <= '0;
        coef[k]     <= '0;
        coef_inv[k] <= '0;
      end
      max_iter <= 4'd8;
    end else if (cfg_we) begin
      for (int k = 0; k < BASE_ENTRIES; k++) begin
        if (cfg_addr == 8'(k)) begin
          shift[k]    <= cfg_wdata[4:0];
          coef[k]     <= cfg_wdata[13:8];
          coef_inv[k] <= written_inverse;
        end
      end
      if (cfg_addr == 8'(ADDR_MAX_ITER)) begin
        max_iter <= cfg_wdata[3:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BASE_ENTRIES; k++) begin
      base_shift[5*k +: 5]    = shift[k];
      base_coef[6*k +: 6]     = coef[k];
      base_coef_inv[6*k +: 6] = coef_inv[k];
    end
  end

  // ==========================================================================
  // Decode control
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_RUN     = 2'd1,
    STATE_BARRIER = 2'd2
  } state_t;

  state_t      state;
  logic        layer;
  logic [31:0] issued;
  logic [3:0]  iteration;
  logic [3:0]  iteration_limit;
  logic        fire;
  logic        layer_complete;
  logic        start;
  logic        barrier_open;
  logic        stop;
  logic [9:0]  outstanding;

  assign iteration_limit = (max_iter == 4'd0) ? 4'd1 : max_iter;
  assign dec_req_ready   = (state == STATE_IDLE);
  assign start           = dec_req_valid && dec_req_ready;
  assign fire            = issue_valid && issue_ready;
  assign layer_complete  = fire && (issued == ~(32'b1 << issue_check));
  assign seq_busy        = (state != STATE_IDLE);

  // The barrier waits for every decision, an empty cnu and no C2V write
  // still owed, so the next iteration never reads a stale C2V list
  assign barrier_open = (state == STATE_BARRIER) && synd_done && cnu_idle && (outstanding == '0);
  assign stop         = barrier_open && (synd_zero || (iteration == iteration_limit));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      layer          <= 1'b0;
      issued         <= '0;
      iteration      <= '0;
      first_iter     <= 1'b0;
      synd_clear     <= 1'b0;
      dec_done_valid <= 1'b0;
    end else begin
      synd_clear     <= 1'b0;
      dec_done_valid <= 1'b0;

      unique case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_RUN;
            layer      <= 1'b0;
            issued     <= '0;
            iteration  <= 4'd1;
            first_iter <= 1'b1;
            synd_clear <= 1'b1;
          end
        end

        STATE_RUN: begin
          if (fire) begin
            issued[issue_check] <= 1'b1;
          end
          if (layer_complete) begin
            issued <= '0;
            if (layer) begin
              state <= STATE_BARRIER;
            end else begin
              layer <= 1'b1;
            end
          end
        end

        STATE_BARRIER: begin
          if (stop) begin
            state          <= STATE_IDLE;
            first_iter     <= 1'b0;
            dec_done_valid <= 1'b1;
          end else if (barrier_open) begin
            state      <= STATE_RUN;
            layer      <= 1'b0;
            iteration  <= iteration + 4'd1;
            first_iter <= 1'b0;
            synd_clear <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decode_buf <= '0;
    end else if (start) begin
      decode_buf <= dec_req_buf;
    end
  end

  // The syndrome and the iteration count keep their values until the next
  // decode starts, which is no earlier than the cycle of the done pulse.
  assign dec_done_converged  = synd_zero;
  assign dec_done_iterations = iteration;
  assign dec_done_mask       = synd_mask;

  // ==========================================================================
  // Pending symbols
  // ==========================================================================

  // Within a layer no two checks share a symbol, and the barrier drains
  // every layer-1 write, so only layer-0 writes can block a check. Their
  // pending bits are kept in layer-1 check order: bit 32b + j stands for
  // the symbol of block column b in layer-1 check j. The rotation by the
  // shifts happens on the indexes at set and clear time.
  logic [SYMBOLS-1:0] pending;
  logic [SYMBOLS-1:0] pending_set;
  logic [SYMBOLS-1:0] pending_clear;

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    for (int b = 0; b < BLOCK_COLS; b++) begin
      logic [4:0] offset;
      offset = issue_check + shift[b] - shift[BLOCK_COLS+b];
      if (fire && !issue_layer) begin
        pending_set[CIRCULANT*b + 32'(offset)] = 1'b1;
      end
    end
    begin
      logic [2:0] column;
      logic [4:0] check;
      column = c2v_written_symbol[7:5];
      check  = c2v_written_symbol[4:0] - shift[BLOCK_COLS + 32'(column)];
      if (c2v_written && !c2v_written_layer) begin
        pending_clear[CIRCULANT*32'(column) + 32'(check)] = 1'b1;
      end
    end
  end

  // Set and clear never meet on one bit: a symbol is set only by the issue
  // of its layer-0 check, and cleared only by that check's own write.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // C2V writes owed by issued checks of either layer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (fire ? 10'd8 : 10'd0) - (c2v_written ? 10'd1 : 10'd0);
    end
  end

  // ==========================================================================
  // Check search
  // ==========================================================================

  // The lowest free check of the current layer, leaving out the one being
  // issued in this cycle. A pending bit set by an issue is seen from the
  // next cycle, which is also the first cycle of layer 1.
  logic [31:0] blocked;
  logic [31:0] candidates;
  logic [31:0] fire_mask;
  logic [4:0]  lowest;

  always_comb begin
    blocked = '0;
    for (int b = 0; b < BLOCK_COLS; b++) begin
      blocked = blocked | pending[CIRCULANT*b +: CIRCULANT];
    end
  end

  assign fire_mask  = fire ? (32'b1 << issue_check) : '0;
  assign candidates = ~issued & ~fire_mask & ~(layer ? blocked : '0)
                      & {32{(state == STATE_RUN) && !layer_complete}};

  always_comb begin
    lowest = '0;
    for (int j = 31; j >= 0; j--) begin
      if (candidates[j]) begin
        lowest = 5'(j);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |candidates;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_layer <= layer;
    issue_check <= lowest;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // GF(64) product, polynomial x^6 + x + 1
  function automatic logic [SYM_W-1:0] field_product(logic [SYM_W-1:0] a, logic [SYM_W-1:0] b);
    logic [2*SYM_W-2:0] full;

    full = '0;
    for (int i = 0; i < SYM_W; i++) begin
      if (b[i]) begin
        full = full ^ ((2*SYM_W-1)'(a) << i);
      end
    end
    for (int bit_index = 2*SYM_W-2; bit_index >= SYM_W; bit_index--) begin
      if (full[bit_index]) begin
        full = full ^ ((2*SYM_W-1)'(7'h43) << (bit_index - SYM_W));
      end
    end
    return full[SYM_W-1:0];
  endfunction

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The register drives nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Every inverse matches its coefficient, and is 0 for coefficient 0, also
  // after a reset. The entries are compared only in a cycle after one in
  // which they changed or the unit was in reset.
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed && ($past(!rst_n) || base_coef != $past(base_coef)
                  || base_coef_inv != $past(base_coef_inv))) begin
      for (int k = 0; k < BASE_ENTRIES; k++) begin
        sequencer_inverse_held: assert (coef[k] == '0 ? coef_inv[k] == '0
                                                      : field_product(coef[k], coef_inv[k]) == SYM_W'(1))
          else $error("sequencer_inverse_held: %m BASE[%0d] coefficient %0d with inverse %0d",
                      k, coef[k], coef_inv[k]);
      end
    end
  end

endmodule
