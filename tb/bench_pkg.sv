// ============================================================================
// bench_pkg.sv : record fields and helpers of the testbenches
// ============================================================================

`timescale 1ns / 1ps

package bench_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SYMBOLS           = 256;
  localparam int REF_BEATS         = 24;
  localparam int EXPECTED_LINES    = 13;
  localparam int DECISION_BEATS    = 12;
  localparam int TILE_FRAME_BEATS  = 257;
  localparam int TILE_RESULT_BEATS = 25;
  localparam int HOST_RESULT_BEATS = 14;
  localparam int CAPTURE_BEATS     = 258;
  localparam int MAX_FRAMES        = 32;
  localparam int TILES             = 8;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [3:0] TYPE_RESULT  = 4'd1;
  localparam logic [3:0] TYPE_CAPTURE = 4'd2;

  localparam int CLASS_CORRECT      = 0;
  localparam int CLASS_MISCORRECTED = 1;
  localparam int CLASS_FAILED       = 2;

  localparam int SET_CLEAN     = 0;
  localparam int SET_WORKLOAD  = 1;
  localparam int SET_FAILURES  = 2;
  localparam int SET_GENERATED = 3;
  localparam int SET_UNWRITTEN = 4;

  // Tile registers
  localparam logic [7:0] TILE_BASE     = 8'h00;
  localparam logic [7:0] TILE_MAX_ITER = 8'h10;
  localparam logic [7:0] TILE_COMMAND  = 8'h11;

  localparam logic [31:0] COMMAND_RELEASE = 32'h1;
  localparam logic [31:0] COMMAND_REPLAY  = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR   = 32'h4;

  // Tile status bits
  localparam int STATUS_HOLD        = 0;
  localparam int STATUS_HOLD_SENT   = 1;
  localparam int STATUS_WAIT        = 2;
  localparam int STATUS_REPLAY      = 3;
  localparam int STATUS_REPLAY_REF  = 4;
  localparam int STATUS_RELEASE_REF = 5;
  localparam int STATUS_DECODING    = 6;
  localparam int STATUS_IDLE        = 7;

  // Array registers
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_COMMAND       = 16'h0010;
  localparam logic [15:0] REG_FRAMES        = 16'h0020;
  localparam logic [15:0] REG_RESULTS       = 16'h0024;
  localparam logic [15:0] REG_CORRECT       = 16'h0028;
  localparam logic [15:0] REG_MISCORRECTED  = 16'h002C;
  localparam logic [15:0] REG_FAILED        = 16'h0030;
  localparam logic [15:0] REG_CAPTURES      = 16'h0034;
  localparam logic [15:0] REG_REPLAYS       = 16'h0038;
  localparam logic [15:0] REG_SYMBOL_ERRORS = 16'h003C;
  localparam logic [15:0] REG_ITERATIONS    = 16'h0040;
  localparam logic [15:0] REG_FRM_LAST      = 16'h0044;
  localparam logic [15:0] REG_REF_LAST      = 16'h0048;
  localparam logic [15:0] REG_BASE          = 16'h0100;
  localparam logic [15:0] REG_TILE_STATUS   = 16'h0200;

  localparam logic [31:0] ID_VALUE      = 32'h4E424C44;
  localparam logic [31:0] CONTROL_RESET = 32'h00000086;

  // ==========================================================================
  // Frames and outcomes
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  set;
    logic [7:0]  index;
    logic [31:0] number;
    logic [3:0]  max_iter;
  } frame_t;

  typedef struct packed {
    logic       usable;
    logic       exact;
    logic [3:0] iterations;
    logic       converged;
  } outcome_t;

  // ==========================================================================
  // Beats
  // ==========================================================================

  function automatic logic [127:0] frame_header(logic [31:0] number);
    logic [127:0] beat;
    beat        = '0;
    beat[47:16] = number;
    return beat;
  endfunction

  function automatic logic [127:0] config_beat(logic [7:0] address, logic [31:0] data);
    logic [127:0] beat;
    beat       = '0;
    beat[7:0]  = address;
    beat[39:8] = data;
    return beat;
  endfunction

  // ==========================================================================
  // Record header fields
  // ==========================================================================

  function automatic logic [3:0] header_type(logic [127:0] header);
    return header[3:0];
  endfunction

  function automatic logic [2:0] header_tile(logic [127:0] header);
    return header[6:4];
  endfunction

  function automatic logic header_replay(logic [127:0] header);
    return header[7];
  endfunction

  function automatic logic header_converged(logic [127:0] header);
    return header[8];
  endfunction

  function automatic int header_iterations(logic [127:0] header);
    return int'(header[12:9]);
  endfunction

  function automatic logic [31:0] header_sequence(logic [127:0] header);
    return header[47:16];
  endfunction

  // Empty string when the reserved fields are zero
  function automatic string header_fault(logic [127:0] header);
    if ($isunknown(header)) return "unknown bits in header";
    if (header[15:13] != 3'd0) return "header bits 15:13 not zero";
    if (header[127:48] != 80'd0) return "header bits 127:48 not zero";
    if (header[12:9] == 4'd0) return "header iterations zero";
    return "";
  endfunction

  // ==========================================================================
  // Expected status word of a frame
  // ==========================================================================

  function automatic logic [63:0] expected_mask(logic [127:0] status);
    return status[63:0];
  endfunction

  function automatic int expected_iterations(logic [127:0] status);
    return int'(status[67:64]);
  endfunction

  function automatic logic expected_converged(logic [127:0] status);
    return status[68];
  endfunction

  function automatic int expected_errors(logic [127:0] status);
    return int'(status[77:69]);
  endfunction

  function automatic int expected_class(logic [127:0] status);
    return int'(status[79:78]);
  endfunction

  // ==========================================================================
  // Symbols and classes
  // ==========================================================================

  function automatic logic [5:0] symbol_of(logic [1535:0] word, int n);
    return word[6 * n +: 6];
  endfunction

  function automatic int symbol_errors(logic [1535:0] decisions, logic [1535:0] reference);
    int errors;
    errors = 0;
    for (int n = 0; n < SYMBOLS; n++) begin
      if (decisions[6 * n +: 6] != reference[6 * n +: 6]) errors++;
    end
    return errors;
  endfunction

  function automatic int class_of(logic converged, int errors);
    if (!converged) return CLASS_FAILED;
    if (errors != 0) return CLASS_MISCORRECTED;
    return CLASS_CORRECT;
  endfunction

  // Capture policy of CONTROL bits 1 and 2
  function automatic logic capture_of(int frame_class, logic capture_failed, logic capture_miscorrected);
    if (frame_class == CLASS_FAILED) return capture_failed;
    if (frame_class == CLASS_MISCORRECTED) return capture_miscorrected;
    return 1'b0;
  endfunction

  // Reference beat b covers symbols whose bits reach 64b + 63
  function automatic int last_ref_beat_of(int symbol);
    return (6 * symbol + 5) / 64;
  endfunction

  // MAX_ITER as the tile takes it
  function automatic int effective_max_iter(int max_iter);
    return (max_iter == 0) ? 1 : max_iter;
  endfunction

  // ==========================================================================
  // Decoder model
  // ==========================================================================

  // Bit-exact decode of the decoder array datasheet, section 3, for frames
  // that the bench makes itself. Every list lives in one bank and is named
  // by its index there. Loop bounds are members rather than constants, which
  // keeps the simulator from unrolling the loops into very long code.
  localparam int           LIST_ENTRIES = 12;
  localparam int           LLR_ABSENT   = 15;
  localparam int           ECU_POPS     = 16;
  localparam logic [119:0] NO_MESSAGE   = {12{10'h3C0}};

  typedef struct packed {
    logic [1535:0] decisions;
    logic [63:0]   mask;
    logic [3:0]    iterations;
    logic          converged;
  } decode_t;

  class decoder_model;

    // Bank layout
    localparam int CHANNEL  = 0;
    localparam int C2V      = 256;
    localparam int U        = 768;
    localparam int V        = 776;
    localparam int FORWARD  = 784;
    localparam int BACKWARD = 792;
    localparam int SCRATCH  = 800;
    localparam int LISTS    = 802;

    int entries = LIST_ENTRIES;
    int pops    = ECU_POPS;
    int columns = 8;
    int checks  = 32;
    int symbols = 256;

    int bank_symbol [LISTS][LIST_ENTRIES];
    int bank_llr    [LISTS][LIST_ENTRIES];
    int product     [64][64];
    int shift       [2][8];
    int coef        [2][8];
    int inverse     [2][8];
    int decision    [256];

    function new();
      logic [11:0] value;
      for (int a = 0; a < 64; a++) begin
        for (int b = 0; b < 64; b++) begin
          value = '0;
          for (int i = 0; i < 6; i++) begin
            if (b[i]) value = value ^ (12'(a) << i);
          end
          for (int i = 11; i >= 6; i--) begin
            if (value[i]) value = value ^ (12'h043 << (i - 6));
          end
          product[a][b] = int'(value[5:0]);
        end
      end
    endfunction

    function void set_matrix(logic [15:0] matrix [16]);
      for (int layer = 0; layer < 2; layer++) begin
        for (int b = 0; b < columns; b++) begin
          shift[layer][b]   = int'(matrix[8 * layer + b][4:0]);
          coef[layer][b]    = int'(matrix[8 * layer + b][13:8]);
          inverse[layer][b] = 0;
          for (int x = 1; x < 64; x++) begin
            if (product[coef[layer][b]][x] == 1) inverse[layer][b] = x;
          end
        end
      end
    endfunction

    function void set_list(int index, logic [119:0] list);
      for (int k = 0; k < entries; k++) begin
        bank_symbol[index][k] = int'(list[10 * k +: 6]);
        bank_llr[index][k]    = int'(list[10 * k + 6 +: 4]);
      end
    endfunction

    function void clear(int index);
      for (int k = 0; k < entries; k++) begin
        bank_symbol[index][k] = 0;
        bank_llr[index][k]    = LLR_ABSENT;
      end
    endfunction

    function void scale(int to, int from, int factor);
      for (int k = 0; k < entries; k++) begin
        bank_llr[to][k]    = bank_llr[from][k];
        bank_symbol[to][k] = (bank_llr[from][k] == LLR_ABSENT) ? bank_symbol[from][k]
                                                               : product[bank_symbol[from][k]][factor];
      end
    endfunction

    // Section 3.1
    function void comb(int to, int p, int q);
      int   symbol [2 * LIST_ENTRIES];
      int   sum    [2 * LIST_ENTRIES];
      int   count;
      int   partner;
      int   held;
      logic matched;
      logic none;

      none = 1'b1;
      for (int m = 0; m < entries; m++) begin
        if (bank_llr[q][m] != LLR_ABSENT) none = 1'b0;
      end
      if (none) begin
        for (int k = 0; k < entries; k++) begin
          bank_symbol[to][k] = bank_symbol[p][k];
          bank_llr[to][k]    = bank_llr[p][k];
        end
        return;
      end

      count = 0;
      for (int k = 0; k < entries; k++) begin
        if (bank_llr[p][k] != LLR_ABSENT) begin
          partner = LLR_ABSENT;
          for (int m = 0; m < entries; m++) begin
            if (bank_llr[q][m] != LLR_ABSENT && bank_symbol[q][m] == bank_symbol[p][k]) partner = bank_llr[q][m];
          end
          symbol[count] = bank_symbol[p][k];
          sum[count]    = bank_llr[p][k] + partner;
          count++;
        end
      end
      for (int m = 0; m < entries; m++) begin
        if (bank_llr[q][m] != LLR_ABSENT) begin
          matched = 1'b0;
          for (int k = 0; k < entries; k++) begin
            if (bank_llr[p][k] != LLR_ABSENT && bank_symbol[p][k] == bank_symbol[q][m]) matched = 1'b1;
          end
          if (!matched) begin
            symbol[count] = bank_symbol[q][m];
            sum[count]    = bank_llr[q][m] + LLR_ABSENT;
            count++;
          end
        end
      end

      // Stable sort by sum
      for (int a = 1; a < count; a++) begin
        for (int b = a; b > 0; b--) begin
          if (sum[b - 1] <= sum[b]) break;
          held          = sum[b];
          sum[b]        = sum[b - 1];
          sum[b - 1]    = held;
          held          = symbol[b];
          symbol[b]     = symbol[b - 1];
          symbol[b - 1] = held;
        end
      end

      // First 12, offset by the first sum
      for (int r = 0; r < entries; r++) begin
        if (r < count && sum[r] - sum[0] < LLR_ABSENT) begin
          bank_symbol[to][r] = symbol[r];
          bank_llr[to][r]    = sum[r] - sum[0];
        end else begin
          bank_symbol[to][r] = 0;
          bank_llr[to][r]    = LLR_ABSENT;
        end
      end
    endfunction

    // Section 3.2
    function void ecu(int to, int a, int b);
      int   slot_sum [LIST_ENTRIES];
      int   slot_a   [LIST_ENTRIES];
      int   slot_b   [LIST_ENTRIES];
      int   out_symbol [LIST_ENTRIES];
      int   out_llr    [LIST_ENTRIES];
      int   size;
      int   count;
      int   sum;
      int   i;
      int   j;
      int   successor;
      int   position;
      int   symbol;
      logic repeated;

      for (int k = 0; k < entries; k++) begin
        slot_sum[k] = bank_llr[a][k] + bank_llr[b][0];
        slot_a[k]   = k;
        slot_b[k]   = 0;
      end
      size  = entries;
      count = 0;

      for (int step = 0; step < pops; step++) begin
        if (size == 0) break;
        sum = slot_sum[0];
        i   = slot_a[0];
        j   = slot_b[0];
        for (int k = 1; k < size; k++) begin
          slot_sum[k - 1] = slot_sum[k];
          slot_a[k - 1]   = slot_a[k];
          slot_b[k - 1]   = slot_b[k];
        end
        size--;

        // Successor after every slot whose sum is not greater
        if (j < entries - 1) begin
          successor = bank_llr[a][i] + bank_llr[b][j + 1];
          position  = 0;
          while (position < size && slot_sum[position] <= successor) position++;
          for (int k = size; k > position; k--) begin
            slot_sum[k] = slot_sum[k - 1];
            slot_a[k]   = slot_a[k - 1];
            slot_b[k]   = slot_b[k - 1];
          end
          slot_sum[position] = successor;
          slot_a[position]   = i;
          slot_b[position]   = j + 1;
          size++;
        end

        // Distinct symbols of sum below 15
        if (sum < LLR_ABSENT && count < entries) begin
          symbol   = bank_symbol[a][i] ^ bank_symbol[b][j];
          repeated = 1'b0;
          for (int k = 0; k < count; k++) begin
            if (out_symbol[k] == symbol) repeated = 1'b1;
          end
          if (!repeated) begin
            out_symbol[count] = symbol;
            out_llr[count]    = sum;
            count++;
          end
        end
      end

      for (int k = 0; k < entries; k++) begin
        bank_symbol[to][k] = (k < count) ? out_symbol[k] : 0;
        bank_llr[to][k]    = (k < count) ? out_llr[k] : LLR_ABSENT;
      end
    endfunction

    // Section 3.3, U0 to U7 into V0 to V7
    function void check_node();
      ecu(FORWARD + 1, U + 1, U + 0);
      for (int k = 2; k <= 6; k++) ecu(FORWARD + k, U + k, FORWARD + k - 1);
      ecu(BACKWARD + 6, U + 6, U + 7);
      for (int k = 5; k >= 1; k--) ecu(BACKWARD + k, U + k, BACKWARD + k + 1);
      copy(V + 0, BACKWARD + 1);
      ecu(V + 1, U + 0, BACKWARD + 2);
      for (int k = 2; k <= 5; k++) ecu(V + k, FORWARD + k - 1, BACKWARD + k + 1);
      ecu(V + 6, U + 7, FORWARD + 5);
      copy(V + 7, FORWARD + 6);
    endfunction

    function void copy(int to, int from);
      for (int k = 0; k < entries; k++) begin
        bank_symbol[to][k] = bank_symbol[from][k];
        bank_llr[to][k]    = bank_llr[from][k];
      end
    endfunction

    function int edge_symbol(int layer, int j, int b);
      return 32 * b + ((j + shift[layer][b]) % 32);
    endfunction

    // Sections 3.4 and 3.5, from the channel lists in the bank
    function decode_t decode(int max_iter);
      decode_t result;
      int      limit;
      int      symbol;
      int      sum;

      for (int n = 0; n < symbols; n++) begin
        clear(C2V + n);
        clear(C2V + 256 + n);
        decision[n] = 0;
      end
      limit  = effective_max_iter(max_iter);
      result = '0;

      for (int iteration = 1; iteration <= limit; iteration++) begin
        for (int layer = 0; layer < 2; layer++) begin
          for (int j = 0; j < checks; j++) begin
            for (int b = 0; b < columns; b++) begin
              symbol = edge_symbol(layer, j, b);
              comb(SCRATCH, CHANNEL + symbol, C2V + 256 * (1 - layer) + symbol);
              scale(U + b, SCRATCH, coef[layer][b]);
            end
            check_node();
            for (int b = 0; b < columns; b++) begin
              symbol = edge_symbol(layer, j, b);
              scale(C2V + 256 * layer + symbol, V + b, inverse[layer][b]);
              if (layer == 1) begin
                comb(SCRATCH, CHANNEL + symbol, C2V + symbol);
                comb(SCRATCH + 1, SCRATCH, C2V + 256 + symbol);
                decision[symbol] = bank_symbol[SCRATCH + 1][0];
              end
            end
          end
        end

        // Syndrome of the hard decisions
        result.mask = '0;
        for (int layer = 0; layer < 2; layer++) begin
          for (int j = 0; j < checks; j++) begin
            sum = 0;
            for (int b = 0; b < columns; b++) begin
              sum = sum ^ product[coef[layer][b]][decision[edge_symbol(layer, j, b)]];
            end
            result.mask[32 * layer + j] = (sum != 0);
          end
        end
        result.iterations = 4'(iteration);
        result.converged  = (result.mask == '0);
        if (result.converged) break;
      end

      for (int n = 0; n < symbols; n++) begin
        result.decisions[6 * n +: 6] = 6'(decision[n]);
      end
      return result;
    endfunction

  endclass

endpackage
