// ============================================================================
// spine_stage.sv : spine registers of one tile column
// ============================================================================

module spine_stage #(
  parameter int COLUMN  = 0,
  parameter int COLUMNS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // Outbound bus from the west. Bits 127:126 of every beat are zero and
  // are not carried.
  input  logic                bus_valid_in,
  input  logic                bus_cfg_in,
  input  logic                bus_last_in,
  input  logic                bus_bcast_in,
  input  logic [2:0]          bus_tile_in,
  input  logic [125:0]        bus_data_in,

  // Outbound bus to the east
  output logic                bus_valid_out,
  output logic                bus_cfg_out,
  output logic                bus_last_out,
  output logic                bus_bcast_out,
  output logic [2:0]          bus_tile_out,
  output logic [125:0]        bus_data_out,

  // Grant and verdict from the west
  input  logic                grant_valid_in,
  input  logic [2:0]          grant_tile_in,
  input  logic                vrd_valid_in,
  input  logic [2:0]          vrd_tile_in,
  input  logic                vrd_capture_in,

  // Grant and verdict to the east
  output logic                grant_valid_out,
  output logic [2:0]          grant_tile_out,
  output logic                vrd_valid_out,
  output logic [2:0]          vrd_tile_out,
  output logic                vrd_capture_out,

  // Return bus from the east
  input  logic                ret_valid_in,
  input  logic                ret_last_in,
  input  logic [127:0]        ret_data_in,

  // Return bus to the west
  output logic                ret_valid_out,
  output logic                ret_last_out,
  output logic [127:0]        ret_data_out,

  // Tile status from the east, indexed by tile. Only the slots of columns
  // further east are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          free_in,
  input  logic [7:0]          request_in,
  input  logic [7:0]          idle_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         status_word_in,

  // Tile status to the west
  output logic [7:0]          free_out,
  output logic [7:0]          request_out,
  output logic [7:0]          idle_out,
  output logic [31:0]         status_word_out,

  // Polled status select, from the west and to the east
  input  logic [2:0]          status_select_in,
  output logic [2:0]          status_select_out,

  // Ports of the north (index 0) and south (index 1) tiles of the column
  output logic [1:0]          tile_frm_valid,
  output logic                tile_frm_cfg,
  output logic                tile_frm_last,
  output logic [127:0]        tile_frm_data,
  input  logic [1:0]          tile_frm_free,
  input  logic [1:0]          tile_res_request,
  output logic [1:0]          tile_res_grant,
  input  logic [1:0]          tile_res_valid,
  input  logic [1:0]          tile_res_last,
  input  logic [1:0][127:0]   tile_res_data,
  output logic [1:0]          tile_vrd_valid,
  output logic [1:0]          tile_vrd_capture,
  input  logic [1:0][31:0]    tile_cfg_status
);

  localparam logic [2:0] NORTH_TILE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_TILE = 3'(COLUMN + COLUMNS);

  logic [1:0] frm_valid_q;
  logic [1:0] grant_q;
  logic [1:0] vrd_valid_q;
  logic       vrd_capture_q;

  // Outbound bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_out <= 1'b0;
    end else begin
      bus_valid_out <= bus_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bus_cfg_out   <= bus_cfg_in;
    bus_last_out  <= bus_last_in;
    bus_bcast_out <= bus_bcast_in;
    bus_tile_out  <= bus_tile_in;
    bus_data_out  <= bus_data_in;
  end

  // Tile controls of this column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_valid_q   <= '0;
      grant_q       <= '0;
      vrd_valid_q   <= '0;
      vrd_capture_q <= 1'b0;
    end else begin
      frm_valid_q[0]   <= bus_valid_in && (bus_bcast_in || bus_tile_in == NORTH_TILE);
      frm_valid_q[1]   <= bus_valid_in && (bus_bcast_in || bus_tile_in == SOUTH_TILE);
      grant_q[0]       <= grant_valid_in && grant_tile_in == NORTH_TILE;
      grant_q[1]       <= grant_valid_in && grant_tile_in == SOUTH_TILE;
      vrd_valid_q[0]   <= vrd_valid_in && vrd_tile_in == NORTH_TILE;
      vrd_valid_q[1]   <= vrd_valid_in && vrd_tile_in == SOUTH_TILE;
      vrd_capture_q    <= vrd_capture_in;
    end
  end

  // The inbound strobes are also gated by the asynchronously asserted core
  // reset, so that no tile takes a beat at the first edge of a reset. The
  // gate is one AND on a register output, a short and bounded path. The
  // grant is not gated, because a tile's beat goes through the grant
  // straight back into ret_data_out, which has no reset. A beat sent at
  // that edge is dropped by ret_valid_out's reset.
  assign tile_frm_valid   = frm_valid_q & {2{rst_n}};
  assign tile_res_grant   = grant_q;
  assign tile_vrd_valid   = vrd_valid_q & {2{rst_n}};
  assign tile_vrd_capture = {2{vrd_capture_q}};
  assign tile_frm_cfg     = bus_cfg_out;
  assign tile_frm_last    = bus_last_out;
  assign tile_frm_data    = {2'b00, bus_data_out};

  // Controls for the columns further east
  if (COLUMN < COLUMNS - 1) begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid_out <= 1'b0;
        vrd_valid_out   <= 1'b0;
      end else begin
        grant_valid_out <= grant_valid_in;
        vrd_valid_out   <= vrd_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      grant_tile_out  <= grant_tile_in;
      vrd_tile_out    <= vrd_tile_in;
      vrd_capture_out <= vrd_capture_in;
    end
  end else begin : g_end
    assign grant_valid_out = 1'b0;
    assign grant_tile_out  = '0;
    assign vrd_valid_out   = 1'b0;
    assign vrd_tile_out    = '0;
    assign vrd_capture_out = 1'b0;
  end

  // Return bus, merged with the beats of this column's tiles. Only the
  // granted tile sends, so the merge is an OR of the valid-gated beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_out <= 1'b0;
      ret_last_out  <= 1'b0;
    end else begin
      ret_valid_out <= ret_valid_in | (|tile_res_valid);
      ret_last_out  <= ret_last_in | (|(tile_res_valid & tile_res_last));
    end
  end

  always_ff @(posedge clk) begin
    ret_data_out <= ret_data_in
                  | ({128{tile_res_valid[0]}} & tile_res_data[0])
                  | ({128{tile_res_valid[1]}} & tile_res_data[1]);
  end

  // Tile status, one register per tile of this column and of the columns
  // further east
  for (genvar t = 0; t < 2 * COLUMNS; t++) begin : g_status
    if (t % COLUMNS == COLUMN) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_out[t]    <= 1'b0;
          request_out[t] <= 1'b0;
        end else begin
          free_out[t]    <= tile_frm_free[t / COLUMNS];
          request_out[t] <= tile_res_request[t / COLUMNS];
        end
      end

      always_ff @(posedge clk) begin
        idle_out[t] <= tile_cfg_status[t / COLUMNS][7];
      end
    end else if (t % COLUMNS > COLUMN) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_out[t]    <= 1'b0;
          request_out[t] <= 1'b0;
        end else begin
          free_out[t]    <= free_in[t];
          request_out[t] <= request_in[t];
        end
      end

      always_ff @(posedge clk) begin
        idle_out[t] <= idle_in[t];
      end
    end else begin : g_none
      assign free_out[t]    = 1'b0;
      assign request_out[t] = 1'b0;
      assign idle_out[t]    = 1'b1;
    end
  end

  // Polled status word
  // Only one tile's status travels west at a time, chosen by the select that
  // travels east; a bus of every tile's status would not fit the spine.
  always_ff @(posedge clk) begin
    status_select_out <= status_select_in;
    if (status_select_in == NORTH_TILE) begin
      status_word_out <= tile_cfg_status[0];
    end else if (status_select_in == SOUTH_TILE) begin
      status_word_out <= tile_cfg_status[1];
    end else begin
      status_word_out <= status_word_in;
    end
  end

endmodule
