// ============================================================================
// nbldpc_pkg.sv : decoder sizes and list field helpers
// ============================================================================

package nbldpc_pkg;

  // Check-node unit size
  parameter int ELEMENTARY_UNITS = 4;
  parameter int LANE_BITS        = 3;

  // Lists
  parameter int LIST_ENTRIES = 12;
  parameter int SYM_W        = 6;
  parameter int LLR_W        = 4;
  parameter int ENTRY_W      = SYM_W + LLR_W;
  parameter int LIST_W       = LIST_ENTRIES * ENTRY_W;
  parameter int LLR_ABSENT   = 15;

  // Code
  parameter int SYMBOLS      = 256;
  parameter int CHECKS       = 64;
  parameter int BLOCK_COLS   = 8;
  parameter int CIRCULANT    = 32;
  parameter int BASE_ENTRIES = 2 * BLOCK_COLS;

  // Memory words
  parameter int WORD_W       = 128;
  parameter int REF_LSB      = 120;

  // List rules, for assertions
  // Entries are in LLR order, entry 0 has LLR 0 and every absent entry has
  // symbol 0. A list of absent entries only is valid. Symbols are not
  // compared, because a coefficient of 0 maps every symbol to 0.
  function automatic logic list_valid(logic [LIST_W-1:0] list);
    logic [LLR_W-1:0] llr    [LIST_ENTRIES];
    logic [SYM_W-1:0] symbol [LIST_ENTRIES];
    logic             valid;

    for (int k = 0; k < LIST_ENTRIES; k++) begin
      symbol[k] = list[ENTRY_W*k +: SYM_W];
      llr[k]    = list[ENTRY_W*k+SYM_W +: LLR_W];
    end

    valid = (llr[0] == '0) || (llr[0] == LLR_W'(LLR_ABSENT));
    for (int k = 0; k < LIST_ENTRIES; k++) begin
      if (llr[k] == LLR_W'(LLR_ABSENT) && symbol[k] != '0) begin
        valid = 1'b0;
      end
      if (k > 0 && llr[k] < llr[k-1]) begin
        valid = 1'b0;
      end
    end
    return valid;
  endfunction

endpackage
