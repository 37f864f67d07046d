// ============================================================================
// case_library.sv : the generated test case sets by number
// ============================================================================

`timescale 1ns / 1ps

module case_library ();

  import bench_pkg::*;

  case_set #(.NAME("clean"))     clean_set     ();
  case_set #(.NAME("workload"))  workload_set  ();
  case_set #(.NAME("failures"))  failures_set  ();
  case_set #(.NAME("unwritten")) unwritten_set ();

  // ==========================================================================
  // Generated set
  // ==========================================================================

  // Frames made by the bench and decoded by its own model. The noise of a
  // frame sets how often the likeliest symbol is wrong, and through the LLR
  // gaps how long and how flat its lists are.
  localparam int GENERATED_MAX = 16;

  logic [127:0]  generated_words     [GENERATED_MAX * SYMBOLS];
  logic [127:0]  generated_status    [GENERATED_MAX];
  logic [1535:0] generated_decisions [GENERATED_MAX];
  logic [15:0]   generated_matrix    [16];
  int            generated_count    = 0;
  int            generated_max_iter = 4;
  logic [31:0]   random_state       = 32'h1;

  function automatic int next_random(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // Channel list of one position with true symbol x. The likeliest symbol is
  // wrong with the given chance in thousandths, and x then follows as the
  // second or third entry, one or two above the first. Otherwise the second
  // entry is up to gap above the first. Each further entry is up to step
  // above the one before.
  function automatic logic [119:0] noisy_list(logic [5:0] x, int error_rate, int gap, int step);
    logic [5:0]   symbols [LIST_ENTRIES];
    logic         used    [64];
    logic [5:0]   symbol;
    int           place;
    int           llr;
    logic [119:0] list;

    for (int s = 0; s < 64; s++) used[s] = 1'b0;
    place = 0;
    if (next_random(1000) < error_rate) begin
      symbols[0] = x ^ 6'(1 + next_random(63));
      place      = 1 + next_random(2);
      gap        = 2;
    end else begin
      symbols[0] = x;
    end
    used[symbols[0]] = 1'b1;
    for (int k = 1; k < LIST_ENTRIES; k++) begin
      if (k == place) begin
        symbol = x;
      end else begin
        do begin
          symbol = 6'(next_random(64));
        end while (used[symbol] || (place != 0 && symbol == x));
      end
      symbols[k]   = symbol;
      used[symbol] = 1'b1;
    end

    list = NO_MESSAGE;
    llr  = 0;
    for (int k = 0; k < LIST_ENTRIES; k++) begin
      if (k == 1) llr = 1 + next_random(gap);
      if (k > 1) llr = llr + next_random(step + 1);
      if (llr >= LLR_ABSENT) break;
      list[10 * k +: 10] = {4'(llr), symbols[k]};
    end
    return list;
  endfunction

  // Noise of frame f, by profile f mod 4: the chance of a wrong likeliest
  // symbol in thousandths, the largest first gap and the largest step
  localparam int PROFILES = 4;

  int error_rate [PROFILES] = '{80, 100, 60, 110};
  int llr_gap    [PROFILES] = '{14, 10, 8, 14};
  int llr_step   [PROFILES] = '{4, 2, 1, 6};

  // The model decodes every frame of the failures set as the generator's
  // reference model did
  function automatic logic model_agrees();
    logic [15:0]  code [16];
    decoder_model model;
    decode_t      outcome;
    model = new();
    for (int k = 0; k < 16; k++) code[k] = failures_set.matrix[k];
    model.set_matrix(code);
    for (int f = 0; f < failures_set.count; f++) begin
      for (int n = 0; n < SYMBOLS; n++) model.set_list(n, failures_set.word(f, n)[119:0]);
      outcome = model.decode(failures_set.max_iter);
      if (outcome.decisions !== failures_set.decisions(f) || outcome.mask !== expected_mask(failures_set.status(f)) ||
          int'(outcome.iterations) != expected_iterations(failures_set.status(f)) ||
          outcome.converged !== expected_converged(failures_set.status(f))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The frames are sent around the codewords of the clean set. With an entry
  // given, its coefficient is replaced and every frame is sent around the
  // all-zero codeword, which is a codeword of any code.
  task automatic generate_set(int frames, int max_iter, int seed, int entry = -1, int coefficient = 0);
    logic [119:0]  list;
    logic [1535:0] codeword;
    decoder_model  model;
    decode_t       outcome;
    int            errors;

    model = new();
    for (int k = 0; k < 16; k++) generated_matrix[k] = failures_set.matrix[k];
    if (entry >= 0) generated_matrix[entry][13:8] = 6'(coefficient);
    model.set_matrix(generated_matrix);
    random_state       = 32'(seed) | 32'h1;
    generated_max_iter = max_iter;
    generated_count    = frames;
    for (int f = 0; f < frames; f++) begin
      codeword = (entry >= 0) ? '0 : clean_set.reference_word(f % clean_set.count);
      for (int n = 0; n < SYMBOLS; n++) begin
        list = noisy_list(codeword[6 * n +: 6], error_rate[f % PROFILES], llr_gap[f % PROFILES],
                          llr_step[f % PROFILES]);
        model.set_list(n, list);
        generated_words[f * SYMBOLS + n] = {2'b00, codeword[6 * n +: 6], list};
      end
      outcome = model.decode(max_iter);
      errors  = symbol_errors(outcome.decisions, codeword);
      generated_decisions[f] = outcome.decisions;
      generated_status[f]    = {48'd0, 2'(class_of(outcome.converged, errors)), 9'(errors), outcome.converged,
                                outcome.iterations, outcome.mask};
    end
  endtask

  // Two frames of certain symbols, each position a one-entry list of symbol
  // 0, except four. Check 2 of layer 0 combines two long lists, one with a
  // gap of 9, and the last of the 12 entries of their elementary result
  // follows a repeated symbol. Two more positions make the decision of one
  // symbol of that check turn on that entry.
  localparam logic [119:0] CERTAIN = {{11{10'h3C0}}, 10'h000};

  task automatic craft_set();
    logic [119:0] lists [2][4];
    int           places [2][4];
    decoder_model model;
    decode_t      outcome;

    lists[0]  = '{120'hF03C0F03C0F03C0F03C0F037C9B033, 120'hEDF48C3E8BA6AA2A9A43946459E43C,
                  120'hF03C0F03C0F03C0F03C0F03C0F0015, 120'hF03C0F03C0F03C0F03C0F03C01E022};
    lists[1]  = '{120'hF03C0F03C0F03C0F03C0F037C9B033, 120'hEDF48C3E8BA6AA2A9A43946459E43C,
                  120'hF03C0F03C0F03C0F03C0F03C0F0021, 120'hF03C0F03C0F03C0F03C0F03C01641D};
    places[0] = '{2, 34, 66, 164};
    places[1] = '{2, 34, 130, 119};

    model = new();
    for (int k = 0; k < 16; k++) generated_matrix[k] = failures_set.matrix[k];
    model.set_matrix(generated_matrix);
    generated_max_iter = 1;
    generated_count    = 2;
    for (int f = 0; f < 2; f++) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        generated_words[f * SYMBOLS + n] = {8'd0, CERTAIN};
      end
      for (int k = 0; k < 4; k++) begin
        generated_words[f * SYMBOLS + places[f][k]] = {8'd0, lists[f][k]};
      end
      for (int n = 0; n < SYMBOLS; n++) begin
        model.set_list(n, generated_words[f * SYMBOLS + n][119:0]);
      end
      outcome = model.decode(1);
      generated_decisions[f] = outcome.decisions;
      generated_status[f]    = {48'd0, 2'(class_of(outcome.converged, symbol_errors(outcome.decisions, '0))),
                                9'(symbol_errors(outcome.decisions, '0)), outcome.converged, outcome.iterations,
                                outcome.mask};
    end
  endtask

  // A frame of given buffer words, as a tile takes it, decoded with the
  // given matrix. Each word holds the channel list and the reference symbol.
  function automatic void compose_frame(int index, logic [127:0] words [SYMBOLS], logic [15:0] code [16], int max_iter);
    decoder_model  model;
    decode_t       outcome;
    logic [1535:0] reference;
    int            errors;

    model = new();
    for (int k = 0; k < 16; k++) generated_matrix[k] = code[k];
    model.set_matrix(generated_matrix);
    generated_max_iter = max_iter;
    if (generated_count <= index) generated_count = index + 1;
    for (int n = 0; n < SYMBOLS; n++) begin
      generated_words[index * SYMBOLS + n] = words[n];
      model.set_list(n, words[n][119:0]);
      reference[6 * n +: 6] = words[n][125:120];
    end
    outcome = model.decode(max_iter);
    errors  = symbol_errors(outcome.decisions, reference);
    generated_decisions[index] = outcome.decisions;
    generated_status[index]    = {48'd0, 2'(class_of(outcome.converged, errors)), 9'(errors), outcome.converged,
                                  outcome.iterations, outcome.mask};
  endfunction

  // A set of files as the generated set, for a frame record whose set
  // number has room for the first four sets only
  function automatic void copy_to_generated(int set);
    for (int k = 0; k < 16; k++) generated_matrix[k] = matrix(set, k);
    generated_max_iter = max_iter(set);
    generated_count    = count(set);
    for (int f = 0; f < count(set); f++) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        generated_words[f * SYMBOLS + n] = word(set, f, n);
      end
      generated_status[f]    = status(set, f);
      generated_decisions[f] = decisions(set, f);
    end
  endfunction

  function automatic logic [127:0] word(int set, int index, int symbol);
    case (set)
      SET_CLEAN:     return clean_set.word(index, symbol);
      SET_WORKLOAD:  return workload_set.word(index, symbol);
      SET_UNWRITTEN: return unwritten_set.word(index, symbol);
      SET_GENERATED: return generated_words[index * SYMBOLS + symbol];
      default:       return failures_set.word(index, symbol);
    endcase
  endfunction

  function automatic logic [63:0] ref_beat(int set, int index, int beat);
    case (set)
      SET_CLEAN:     return clean_set.ref_beat(index, beat);
      SET_WORKLOAD:  return workload_set.ref_beat(index, beat);
      SET_UNWRITTEN: return unwritten_set.ref_beat(index, beat);
      SET_GENERATED: return reference_word(set, index)[64 * beat +: 64];
      default:       return failures_set.ref_beat(index, beat);
    endcase
  endfunction

  function automatic logic [127:0] status(int set, int index);
    case (set)
      SET_CLEAN:     return clean_set.status(index);
      SET_WORKLOAD:  return workload_set.status(index);
      SET_UNWRITTEN: return unwritten_set.status(index);
      SET_GENERATED: return generated_status[index];
      default:       return failures_set.status(index);
    endcase
  endfunction

  function automatic logic [1535:0] decisions(int set, int index);
    case (set)
      SET_CLEAN:     return clean_set.decisions(index);
      SET_WORKLOAD:  return workload_set.decisions(index);
      SET_UNWRITTEN: return unwritten_set.decisions(index);
      SET_GENERATED: return generated_decisions[index];
      default:       return failures_set.decisions(index);
    endcase
  endfunction

  function automatic logic [1535:0] reference_word(int set, int index);
    logic [1535:0] result;
    case (set)
      SET_CLEAN:     return clean_set.reference_word(index);
      SET_WORKLOAD:  return workload_set.reference_word(index);
      SET_UNWRITTEN: return unwritten_set.reference_word(index);
      SET_GENERATED: begin
        for (int n = 0; n < SYMBOLS; n++) begin
          result[6 * n +: 6] = generated_words[index * SYMBOLS + n][125:120];
        end
        return result;
      end
      default:       return failures_set.reference_word(index);
    endcase
  endfunction

  function automatic logic [15:0] matrix(int set, int entry);
    case (set)
      SET_CLEAN:     return clean_set.matrix[entry];
      SET_WORKLOAD:  return workload_set.matrix[entry];
      SET_UNWRITTEN: return unwritten_set.matrix[entry];
      SET_GENERATED: return generated_matrix[entry];
      default:       return failures_set.matrix[entry];
    endcase
  endfunction

  function automatic int count(int set);
    case (set)
      SET_CLEAN:     return clean_set.count;
      SET_WORKLOAD:  return workload_set.count;
      SET_UNWRITTEN: return unwritten_set.count;
      SET_GENERATED: return generated_count;
      default:       return failures_set.count;
    endcase
  endfunction

  function automatic int max_iter(int set);
    case (set)
      SET_CLEAN:     return clean_set.max_iter;
      SET_WORKLOAD:  return workload_set.max_iter;
      SET_UNWRITTEN: return unwritten_set.max_iter;
      SET_GENERATED: return generated_max_iter;
      default:       return failures_set.max_iter;
    endcase
  endfunction

  function automatic logic same_matrix(int set_a, int set_b);
    for (int k = 0; k < 16; k++) begin
      if (matrix(set_a, k) != matrix(set_b, k)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // First frame of a set with the given class and iteration count (0 for any)
  function automatic int find_frame(int set, int frame_class, int iterations, int skip);
    logic [127:0] frame_status;
    for (int index = 0; index < count(set); index++) begin
      frame_status = status(set, index);
      if (expected_class(frame_status) == frame_class &&
          (iterations == 0 || expected_iterations(frame_status) == iterations)) begin
        if (skip == 0) return index;
        skip--;
      end
    end
    return -1;
  endfunction

  // Outcome of a frame at another MAX_ITER than its set's. The decode is the
  // same up to the stop, so a frame that converged by then is known exactly,
  // and one stopped earlier is known only as not converged.
  function automatic outcome_t outcome(int set, int index, int limit_written);
    outcome_t     result;
    logic [127:0] frame_status;
    int           iterations;
    logic         converged;
    int           limit;
    frame_status = status(set, index);
    iterations   = expected_iterations(frame_status);
    converged    = expected_converged(frame_status);
    limit        = effective_max_iter(limit_written);
    result       = '0;
    if (limit == max_iter(set) || (converged && iterations <= limit)) begin
      result.usable     = 1'b1;
      result.exact      = 1'b1;
      result.iterations = 4'(iterations);
      result.converged  = converged;
    end else if (converged || limit < max_iter(set)) begin
      result.usable     = 1'b1;
      result.iterations = 4'(limit);
    end
    return result;
  endfunction

endmodule
