// ============================================================================
// frame_dealer.sv : deals frames and configuration writes to the tiles
// ============================================================================

module frame_dealer #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Frame link
  input  logic             frm_valid,
  input  logic [119:0]     frm_list,
  input  logic             frm_last,
  output logic             frm_ready,

  // Reference symbols
  input  logic             symbol_ready,
  input  logic [5:0]       symbol,
  output logic             symbol_take,

  // Control and tile state
  input  logic             run_enable,
  input  logic [TILES-1:0] tile_free,

  // Configuration write
  input  logic             cfg_valid,
  input  logic             cfg_bcast,
  input  logic [2:0]       cfg_tile,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  output logic             cfg_taken,

  // Outbound bus
  output logic             bus_valid,
  output logic             bus_cfg,
  output logic             bus_last,
  output logic             bus_bcast,
  output logic [2:0]       bus_tile,
  output logic [125:0]     bus_data,

  // Status
  output logic             frame_open,
  output logic             frame_done,
  output logic             last_error
);

  logic             streaming;
  logic [7:0]       beat;
  logic [7:0]       beat_next;
  logic             beat_last;
  logic [2:0]       tile;
  logic [2:0]       last_tile;
  logic [31:0]      sequence_number;
  logic [2:0]       choice;
  logic             choice_found;
  logic             link_ready;
  logic             take;
  logic             start;
  logic             send_cfg;

  // Next free tile after the last one dealt. A dealt tile's flag falls at
  // the tile within a cycle of the header and reaches the dealer a few
  // cycles later, long before the frame's last beat, so the flag has been
  // seen low before the tile can be chosen again.
  always_comb begin
    choice       = last_tile;
    choice_found = 1'b0;
    for (int step = TILES; step >= 1; step--) begin
      if (tile_free[last_tile + 3'(step)]) begin
        choice       = last_tile + 3'(step);
        choice_found = 1'b1;
      end
    end
  end

  // Decisions of this cycle. A configuration beat goes first, also between
  // the beats of a frame, so that a register write never waits for the link.
  assign take     = frm_valid && link_ready;
  assign send_cfg = cfg_valid;
  assign start    = !streaming && !cfg_valid && run_enable && frm_valid && choice_found;

  assign symbol_take = take;
  assign cfg_taken   = send_cfg;

  // Frame state. The beat count and its last flag are formed ahead, so that
  // frm_valid only selects them.
  assign beat_next = beat + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming       <= 1'b0;
      beat            <= '0;
      beat_last       <= 1'b0;
      tile            <= '0;
      last_tile       <= 3'(TILES - 1);
      sequence_number <= '0;
      frame_done      <= 1'b0;
      last_error      <= 1'b0;
    end else begin
      frame_done <= take && beat_last;
      last_error <= take && (frm_last != beat_last);
      beat       <= take ? beat_next : beat;
      beat_last  <= take ? beat_next == 8'd255 : beat_last;
      if (start) begin
        streaming       <= 1'b1;
        tile            <= choice;
        last_tile       <= choice;
        sequence_number <= sequence_number + 32'd1;
      end else if (take && beat_last) begin
        streaming <= 1'b0;
      end
    end
  end

  // A frame beat is taken once its reference symbol is held. Only the port
  // is gated by the asynchronously asserted core reset, a single AND after
  // the registers, so that the registers without a reset below see the
  // reset at clock edges alone.
  assign link_ready = streaming && !cfg_valid && symbol_ready && run_enable;
  assign frm_ready  = link_ready && rst_n;
  assign frame_open = streaming;

  // Outbound beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= start || take || send_cfg;
    end
  end

  // The beat's fields do not wait for frm_valid, and bus_valid says whether
  // one was sent
  always_ff @(posedge clk) begin
    bus_cfg   <= send_cfg;
    bus_last  <= take && beat_last;
    bus_bcast <= send_cfg && cfg_bcast;
    if (cfg_valid) begin
      bus_tile <= cfg_tile;
      bus_data <= {86'd0, cfg_data, cfg_addr};
    end else if (streaming) begin
      bus_tile <= tile;
      bus_data <= {symbol, frm_list};
    end else begin
      bus_tile <= choice;
      bus_data <= {78'd0, sequence_number, 16'd0};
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

  // From the first edge of a core reset the bus carries no beat
  always_ff @(posedge clk) begin
    if (checks_armed && $past(!rst_n)) begin
      dealer_bus_quiet_in_reset: assert (bus_valid === 1'b0)
        else $error("dealer_bus_quiet_in_reset: %m bus_valid high after a reset edge");
    end
  end

endmodule
