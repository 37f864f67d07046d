// ============================================================================
// ref_packer.sv : reference beat FIFO giving one symbol per beat
// ============================================================================

module ref_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_enable,

  // Reference link
  input  logic        ref_valid,
  input  logic [63:0] ref_data,
  input  logic        ref_last,
  output logic        ref_ready,

  // Symbols to the frame dealer
  input  logic        symbol_take,
  output logic        symbol_ready,
  output logic [5:0]  symbol,

  // Framing check
  output logic        last_error
);

  localparam int BEATS = 24;

  // A frame's reference is exactly as long as the buffer, so beat j of every
  // frame lands in entry j and symbol n always sits at bits 6n+5:6n
  logic [BEATS-1:0][63:0] entry;
  logic [255:0][5:0]      entry_symbols;
  logic [31:0]            full_bits;
  logic [BEATS-1:0]       full;
  logic [BEATS-1:0]       full_next;
  logic [4:0]             write_index;
  logic [4:0]             write_next;
  logic                   write;
  logic                   link_ready;
  logic                   ready_q;
  logic                   ready_next;
  logic                   enable_q;
  logic                   free_current;
  logic                   free_next;

  // The read cursor holds the current symbol, its first bit within its
  // entry (always even, so kept in pairs of bits), the entry it starts in,
  // and the entries that it and the next symbol end in. Each step adds 3
  // pairs, so the next values come from small adders on registers and a
  // frame beat only selects them.
  logic [7:0]             symbol_index;
  logic [4:0]             offset;
  logic [4:0]             start_entry;
  logic [4:0]             end_current;
  logic [4:0]             end_next;
  logic [5:0]             offset_sum_1;
  logic [5:0]             offset_sum_2;
  logic [4:0]             start_entry_1;
  logic [4:0]             start_entry_2;
  logic [4:0]             end_entry_2;
  logic                   release_entry;
  logic                   held_current;
  logic                   held_next;
  logic                   symbol_ready_q;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write      = ref_valid && link_ready;
  assign write_next = (write_index == 5'(BEATS - 1)) ? 5'd0 : write_index + 5'd1;

  // Entries, each on its own gated clock
  for (genvar j = 0; j < BEATS; j++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_index == 5'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ref_data;
    end

    assign entry[j] = word;
  end

  // ==========================================================================
  // Read cursor
  // ==========================================================================

  function automatic logic [4:0] next_entry(logic [4:0] index);
    return (index == 5'(BEATS - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // Symbols 1 and 2 ahead of the current one
  assign offset_sum_1  = {1'b0, offset} + 6'd3;
  assign start_entry_1 = offset_sum_1[5] ? next_entry(start_entry) : start_entry;
  assign offset_sum_2  = {1'b0, offset_sum_1[4:0]} + 6'd3;
  assign start_entry_2 = offset_sum_2[5] ? next_entry(start_entry_1) : start_entry_1;
  assign end_entry_2   = (offset_sum_2[4:0] >= 5'd30) ? start_entry_2 + 5'd1 : start_entry_2;

  // An entry is released with the last symbol that starts in it, which is
  // when the next symbol starts past its end. The frame ends at a boundary.
  assign release_entry = symbol_take && offset_sum_1[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_index <= '0;
      offset       <= '0;
      start_entry  <= '0;
      end_current  <= '0;
      end_next     <= '0;
    end else if (symbol_take) begin
      symbol_index <= symbol_index + 8'd1;
      offset       <= offset_sum_1[4:0];
      start_entry  <= start_entry_1;
      end_current  <= end_next;
      end_next     <= end_entry_2;
    end
  end

  assign entry_symbols = entry;
  assign symbol        = entry_symbols[symbol_index];

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_comb begin
    full_next = full;
    for (int j = 0; j < BEATS; j++) begin
      if (release_entry && start_entry == 5'(j)) begin
        full_next[j] = 1'b0;
      end
    end
    for (int j = 0; j < BEATS; j++) begin
      if (write && write_index == 5'(j)) begin
        full_next[j] = 1'b1;
      end
    end
  end

  // A release never frees the entry that the next symbol ends in, so the
  // look-ahead only adds this cycle's write
  // Reads of the flags are padded to a power of two, so that no index
  // passes the end
  assign full_bits    = {8'd0, full};
  assign held_current = full_bits[end_current] || (write && write_index == end_current);
  assign held_next    = full_bits[end_next] || (write && write_index == end_next);

  // Space for the next beat, with the link inputs selecting among cases
  // formed from registers
  assign free_current = !full_bits[write_index] || start_entry == write_index;
  assign free_next    = !full_bits[write_next] || start_entry == write_next;

  always_comb begin
    case ({write, release_entry})
      2'b00:   ready_next = !full_bits[write_index];
      2'b01:   ready_next = free_current;
      2'b10:   ready_next = !full_bits[write_next];
      default: ready_next = free_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full           <= '0;
      write_index    <= '0;
      ready_q        <= 1'b1;
      enable_q       <= 1'b0;
      symbol_ready_q <= 1'b0;
      last_error     <= 1'b0;
    end else begin
      last_error     <= write && (ref_last != (write_index == 5'(BEATS - 1)));
      enable_q       <= run_enable;
      full           <= full_next;
      write_index    <= write ? write_next : write_index;
      ready_q        <= ready_next;
      symbol_ready_q <= symbol_take ? held_next : held_current;
    end
  end

  // ref_ready waits for run_enable as frm_ready does, so that after a core
  // reset the reference link takes nothing until the host has started the
  // run and both links begin with the same frame. Only the port is gated by
  // the asynchronously asserted core reset, a single AND after the
  // registers, so that the entries' clock gates see the reset at clock
  // edges alone.
  assign link_ready   = ready_q && enable_q;
  assign ref_ready    = link_ready && rst_n;
  assign symbol_ready = symbol_ready_q;

endmodule
