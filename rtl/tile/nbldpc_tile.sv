// ============================================================================
// nbldpc_tile.sv : decoder tile
// ============================================================================

module nbldpc_tile
  import nbldpc_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // Inbound beats
  input  logic         frm_valid,
  input  logic         frm_cfg,
  input  logic         frm_last,
  input  logic [127:0] frm_data,
  output logic         frm_free,

  // Records
  output logic         res_request,
  input  logic         res_grant,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,

  // Verdicts and status
  input  logic         vrd_valid,
  input  logic         vrd_capture,
  output logic [31:0]  cfg_status,

  // Trace lane
  input  logic [143:0] trc_west,
  output logic [143:0] trc_east,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Every port passes one register here or in the unit behind it, except two.
  // res_grant gates res_valid and res_last directly, because a beat may leave
  // only in a cycle with the grant. scan_en reaches the clock gates at once.
  // Inbound strobes are cleared while rst_n is low, so a beat that meets the
  // reset is dropped and the first beat after it is kept.
  logic         tile_rst_n;
  logic         frm_valid_q;
  logic         frm_cfg_q;
  logic [125:0] frm_data_q;
  logic         vrd_valid_q;
  logic         vrd_capture_q;
  logic         frm_free_q;
  logic [31:0]  cfg_status_q;
  logic         load_allowed;
  logic [31:0]  status;

  always_ff @(posedge core_clk) begin
    tile_rst_n    <= rst_n;
    frm_valid_q   <= frm_valid && rst_n;
    frm_cfg_q     <= frm_cfg;
    frm_data_q    <= frm_data[125:0];
    vrd_valid_q   <= vrd_valid && rst_n;
    vrd_capture_q <= vrd_capture;
  end

  // frm_free falls in the cycle after a header, before frame_load has seen it
  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      frm_free_q <= 1'b0;
    end else begin
      frm_free_q <= rst_n && load_allowed
                 && !(frm_valid && !frm_cfg)
                 && !(frm_valid_q && !frm_cfg_q);
    end
  end

  // Status shows the reset state from the first cycle after a reset of any
  // length, because the units see the reset one cycle late through tile_rst_n.
  localparam logic [31:0] STATUS_RESET = 32'h6000_0080;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !tile_rst_n) begin
      cfg_status_q <= STATUS_RESET;
    end else begin
      cfg_status_q <= status;
    end
  end

  assign frm_free   = frm_free_q;
  assign cfg_status = cfg_status_q;

  // frm_last repeats what the beat count of frame_load already knows, and
  // the scan inputs are connected when the chains are stitched.
  logic unused_ports;

  assign unused_ports = ^{frm_last, frm_data[127:126], scan_in};
  assign scan_out     = '0;

  // ==========================================================================
  // Trace lane
  // ==========================================================================

  trace_stage u_trace_stage (
    .core_clk (core_clk),
    .lane_in  (trc_west),
    .lane_out (trc_east)
  );

  // ==========================================================================
  // Frame load
  // ==========================================================================

  logic [1:0]   load_buf;
  logic         load_ready;
  logic         load_start;
  logic [31:0]  load_seq;
  logic         load_done;
  logic         load_we;
  logic [1:0]   load_target;
  logic [7:0]   load_addr;
  logic [127:0] load_wdata;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   frames_loaded;

  frame_load u_frame_load (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n),
    .frm_valid     (frm_valid_q),
    .frm_cfg       (frm_cfg_q),
    .frm_data      (frm_data_q),
    .load_buf      (load_buf),
    .load_ready    (load_ready),
    .load_start    (load_start),
    .load_seq      (load_seq),
    .load_done     (load_done),
    .load_we       (load_we),
    .load_target   (load_target),
    .load_addr     (load_addr),
    .load_wdata    (load_wdata),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .frames_loaded (frames_loaded)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         dec_req_valid;
  logic [1:0]   dec_req_buf;
  logic         dec_req_replay;
  logic         dec_req_ready;
  logic         dec_done_valid;
  logic         dec_done_converged;
  logic [3:0]   dec_done_iterations;
  logic [63:0]  dec_done_mask;
  logic         seq_busy;
  logic         cap_ce;
  logic [7:0]   cap_addr;
  logic [1:0]   cap_buf;
  logic [127:0] cap_rdata;
  logic         capt_app_ce;
  logic [7:0]   capt_app_addr;
  logic [127:0] app_rdata;
  logic         app_hold;

  capture u_capture (
    .core_clk            (core_clk),
    .rst_n               (tile_rst_n),
    .load_buf            (load_buf),
    .load_ready          (load_ready),
    .load_allowed        (load_allowed),
    .load_start          (load_start),
    .load_seq            (load_seq),
    .load_done           (load_done),
    .frames_loaded       (frames_loaded),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata[2:0]),
    .dec_req_valid       (dec_req_valid),
    .dec_req_buf         (dec_req_buf),
    .dec_req_replay      (dec_req_replay),
    .dec_req_ready       (dec_req_ready),
    .dec_done_valid      (dec_done_valid),
    .dec_done_converged  (dec_done_converged),
    .dec_done_iterations (dec_done_iterations),
    .dec_done_mask       (dec_done_mask),
    .seq_busy            (seq_busy),
    .vrd_valid           (vrd_valid_q),
    .vrd_capture         (vrd_capture_q),
    .res_request         (res_request),
    .res_grant           (res_grant),
    .res_valid           (res_valid),
    .res_last            (res_last),
    .res_data            (res_data),
    .cap_ce              (cap_ce),
    .cap_addr            (cap_addr),
    .cap_buf             (cap_buf),
    .cap_rdata           (cap_rdata[125:0]),
    .capt_app_ce         (capt_app_ce),
    .capt_app_addr       (capt_app_addr),
    .app_rdata           (app_rdata[5:0]),
    .app_hold            (app_hold),
    .cfg_status          (status)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        issue_valid;
  logic        issue_layer;
  logic [4:0]  issue_check;
  logic        issue_ready;
  logic        cnu_idle;
  logic [79:0] base_shift;
  logic [95:0] base_coef;
  logic [95:0] base_coef_inv;
  logic [1:0]  decode_buf;
  logic        first_iter;
  logic        synd_clear;
  logic        c2v_written;
  logic        c2v_written_layer;
  logic [7:0]  c2v_written_symbol;
  logic        synd_done;
  logic        synd_zero;
  logic [63:0] synd_mask;

  sequencer u_sequencer (
    .core_clk            (core_clk),
    .rst_n               (tile_rst_n),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .dec_req_valid       (dec_req_valid),
    .dec_req_buf         (dec_req_buf),
    .dec_req_replay      (dec_req_replay),
    .dec_req_ready       (dec_req_ready),
    .dec_done_valid      (dec_done_valid),
    .dec_done_converged  (dec_done_converged),
    .dec_done_iterations (dec_done_iterations),
    .dec_done_mask       (dec_done_mask),
    .seq_busy            (seq_busy),
    .issue_valid         (issue_valid),
    .issue_layer         (issue_layer),
    .issue_check         (issue_check),
    .issue_ready         (issue_ready),
    .cnu_idle            (cnu_idle),
    .base_shift          (base_shift),
    .base_coef           (base_coef),
    .base_coef_inv       (base_coef_inv),
    .decode_buf          (decode_buf),
    .first_iter          (first_iter),
    .synd_clear          (synd_clear),
    .c2v_written         (c2v_written),
    .c2v_written_layer   (c2v_written_layer),
    .c2v_written_symbol  (c2v_written_symbol),
    .synd_done           (synd_done),
    .synd_zero           (synd_zero),
    .synd_mask           (synd_mask)
  );

  // ==========================================================================
  // Check-node unit
  // ==========================================================================

  logic                        v2c_req_valid;
  logic [LANE_BITS-1:0]        v2c_req_lane;
  logic                        v2c_req_layer;
  logic [4:0]                  v2c_req_check;
  logic [2:0]                  v2c_req_edge;
  logic                        v2c_req_ready;
  logic                        v2c_rsp_valid;
  logic [LANE_BITS-1:0]        v2c_rsp_lane;
  logic [LIST_W-1:0]           v2c_rsp_list;
  logic                        c2v_valid;
  logic                        c2v_layer;
  logic [4:0]                  c2v_check;
  logic [2:0]                  c2v_edge;
  logic [LIST_W-1:0]           c2v_list;
  logic [LIST_W-1:0]           c2v_u_list;
  logic                        c2v_ready;
  logic                        fwd_ce;
  logic                        fwd_we;
  logic [6:0]                  fwd_addr;
  logic [LIST_W-1:0]           fwd_wdata;
  logic [LIST_W-1:0]           fwd_rdata;
  logic [ELEMENTARY_UNITS-1:0] lane_busy;

  cnu u_cnu (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_layer   (issue_layer),
    .issue_check   (issue_check),
    .issue_ready   (issue_ready),
    .cnu_idle      (cnu_idle),
    .v2c_req_valid (v2c_req_valid),
    .v2c_req_lane  (v2c_req_lane),
    .v2c_req_layer (v2c_req_layer),
    .v2c_req_check (v2c_req_check),
    .v2c_req_edge  (v2c_req_edge),
    .v2c_req_ready (v2c_req_ready),
    .v2c_rsp_valid (v2c_rsp_valid),
    .v2c_rsp_lane  (v2c_rsp_lane),
    .v2c_rsp_list  (v2c_rsp_list),
    .c2v_valid     (c2v_valid),
    .c2v_layer     (c2v_layer),
    .c2v_check     (c2v_check),
    .c2v_edge      (c2v_edge),
    .c2v_list      (c2v_list),
    .c2v_u_list    (c2v_u_list),
    .c2v_ready     (c2v_ready),
    .fwd_ce        (fwd_ce),
    .fwd_we        (fwd_we),
    .fwd_addr      (fwd_addr),
    .fwd_wdata     (fwd_wdata),
    .fwd_rdata     (fwd_rdata),
    .lane_busy     (lane_busy)
  );

  // ==========================================================================
  // Variable-node unit
  // ==========================================================================

  logic         dec_ce;
  logic [7:0]   dec_addr;
  logic [127:0] dec_rdata;
  logic         c2v0_ce;
  logic         c2v0_we;
  logic [7:0]   c2v0_addr;
  logic [127:0] c2v0_wdata;
  logic [127:0] c2v0_rdata;
  logic         c2v1_ce;
  logic         c2v1_we;
  logic [7:0]   c2v1_addr;
  logic [127:0] c2v1_wdata;
  logic [127:0] c2v1_rdata;
  logic         app_ce;
  logic         app_we;
  logic [7:0]   app_addr;
  logic [127:0] app_wdata;
  logic         hd_valid;
  logic [7:0]   hd_symbol;
  logic [5:0]   hd_value;

  vnu u_vnu (
    .core_clk           (core_clk),
    .rst_n              (tile_rst_n),
    .v2c_req_valid      (v2c_req_valid),
    .v2c_req_lane       (v2c_req_lane),
    .v2c_req_layer      (v2c_req_layer),
    .v2c_req_check      (v2c_req_check),
    .v2c_req_edge       (v2c_req_edge),
    .v2c_req_ready      (v2c_req_ready),
    .v2c_rsp_valid      (v2c_rsp_valid),
    .v2c_rsp_lane       (v2c_rsp_lane),
    .v2c_rsp_list       (v2c_rsp_list),
    .c2v_valid          (c2v_valid),
    .c2v_layer          (c2v_layer),
    .c2v_check          (c2v_check),
    .c2v_edge           (c2v_edge),
    .c2v_list           (c2v_list),
    .c2v_u_list         (c2v_u_list),
    .c2v_ready          (c2v_ready),
    .base_shift         (base_shift),
    .base_coef          (base_coef),
    .base_coef_inv      (base_coef_inv),
    .first_iter         (first_iter),
    .c2v_written        (c2v_written),
    .c2v_written_layer  (c2v_written_layer),
    .c2v_written_symbol (c2v_written_symbol),
    .hd_valid           (hd_valid),
    .hd_symbol          (hd_symbol),
    .hd_value           (hd_value),
    .dec_ce             (dec_ce),
    .dec_addr           (dec_addr),
    .dec_rdata          (dec_rdata),
    .c2v0_ce            (c2v0_ce),
    .c2v0_we            (c2v0_we),
    .c2v0_addr          (c2v0_addr),
    .c2v0_wdata         (c2v0_wdata),
    .c2v0_rdata         (c2v0_rdata),
    .c2v1_ce            (c2v1_ce),
    .c2v1_we            (c2v1_we),
    .c2v1_addr          (c2v1_addr),
    .c2v1_wdata         (c2v1_wdata),
    .c2v1_rdata         (c2v1_rdata),
    .app_ce             (app_ce),
    .app_we             (app_we),
    .app_addr           (app_addr),
    .app_wdata          (app_wdata),
    .app_hold           (app_hold)
  );

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  syndrome u_syndrome (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .base_shift (base_shift),
    .base_coef  (base_coef),
    .synd_clear (synd_clear),
    .hd_valid   (hd_valid),
    .hd_symbol  (hd_symbol),
    .hd_value   (hd_value),
    .synd_done  (synd_done),
    .synd_zero  (synd_zero),
    .synd_mask  (synd_mask)
  );

  // ==========================================================================
  // Channel buffers
  // ==========================================================================

  // Each buffer goes to the vnu while it is decoded, to frame_load while it
  // is loaded and to capture otherwise. Capture keeps the roles exclusive.
  logic         chbuf_ce    [3];
  logic         chbuf_we    [3];
  logic [7:0]   chbuf_addr  [3];
  logic [127:0] chbuf_rdata [3];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      if (dec_ce && (decode_buf == 2'(n))) begin
        chbuf_ce[n]   = 1'b1;
        chbuf_we[n]   = 1'b0;
        chbuf_addr[n] = dec_addr;
      end else if (load_we && (load_target == 2'(n))) begin
        chbuf_ce[n]   = 1'b1;
        chbuf_we[n]   = 1'b1;
        chbuf_addr[n] = load_addr;
      end else begin
        chbuf_ce[n]   = cap_ce && (cap_buf == 2'(n));
        chbuf_we[n]   = 1'b0;
        chbuf_addr[n] = cap_addr;
      end
    end
  end

  sram_256x128 #(
    .DATA_BITS (REF_LSB + SYM_W)
  ) u_chbuf0 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (chbuf_ce[0]),
    .we    (chbuf_we[0]),
    .addr  (chbuf_addr[0]),
    .wdata (load_wdata),
    .rdata (chbuf_rdata[0])
  );

  sram_256x128 #(
    .DATA_BITS (REF_LSB + SYM_W)
  ) u_chbuf1 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (chbuf_ce[1]),
    .we    (chbuf_we[1]),
    .addr  (chbuf_addr[1]),
    .wdata (load_wdata),
    .rdata (chbuf_rdata[1])
  );

  sram_256x128 #(
    .DATA_BITS (REF_LSB + SYM_W)
  ) u_chbuf2 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (chbuf_ce[2]),
    .we    (chbuf_we[2]),
    .addr  (chbuf_addr[2]),
    .wdata (load_wdata),
    .rdata (chbuf_rdata[2])
  );

  // Read data returns three cycles after the request, so the capture select
  // is delayed to match. The decode select is constant during a decode.
  logic [1:0] cap_buf_delay [3];

  always_ff @(posedge core_clk) begin
    cap_buf_delay[0] <= cap_buf;
    cap_buf_delay[1] <= cap_buf_delay[0];
    cap_buf_delay[2] <= cap_buf_delay[1];
  end

  always_comb begin
    case (decode_buf)
      2'd0:    dec_rdata = chbuf_rdata[0];
      2'd1:    dec_rdata = chbuf_rdata[1];
      default: dec_rdata = chbuf_rdata[2];
    endcase
    case (cap_buf_delay[2])
      2'd0:    cap_rdata = chbuf_rdata[0];
      2'd1:    cap_rdata = chbuf_rdata[1];
      default: cap_rdata = chbuf_rdata[2];
    endcase
  end

  // ==========================================================================
  // APP memory
  // ==========================================================================

  // capture reads the decisions while app_hold is high, and the vnu writes
  // no APP in that time.
  sram_256x128 #(
    .DATA_BITS (LIST_W)
  ) u_app (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (app_hold ? capt_app_ce : app_ce),
    .we    (app_hold ? 1'b0 : app_we),
    .addr  (app_hold ? capt_app_addr : app_addr),
    .wdata (app_wdata),
    .rdata (app_rdata)
  );

  // ==========================================================================
  // C2V memories
  // ==========================================================================

  sram_256x128 #(
    .DATA_BITS (LIST_W)
  ) u_c2v0 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (c2v0_ce),
    .we    (c2v0_we),
    .addr  (c2v0_addr),
    .wdata (c2v0_wdata),
    .rdata (c2v0_rdata)
  );

  sram_256x128 #(
    .DATA_BITS (LIST_W)
  ) u_c2v1 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (c2v1_ce),
    .we    (c2v1_we),
    .addr  (c2v1_addr),
    .wdata (c2v1_wdata),
    .rdata (c2v1_rdata)
  );

  // ==========================================================================
  // Forward memories
  // ==========================================================================

  logic [63:0] fwd0_rdata;
  logic [63:0] fwd1_rdata;

  sram_128x64 u_fwd0 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (fwd_ce),
    .we    (fwd_we),
    .addr  (fwd_addr),
    .wdata (fwd_wdata[63:0]),
    .rdata (fwd0_rdata)
  );

  sram_128x64 #(
    .DATA_BITS (LIST_W - 64)
  ) u_fwd1 (
    .clk   (core_clk),
    .rst_n (tile_rst_n),
    .ce    (fwd_ce),
    .we    (fwd_we),
    .addr  (fwd_addr),
    .wdata ({8'd0, fwd_wdata[119:64]}),
    .rdata (fwd1_rdata)
  );

  assign fwd_rdata = {fwd1_rdata[55:0], fwd0_rdata};

  // Read bits that no unit uses
  logic unused_bits;

  assign unused_bits = ^{lane_busy, fwd1_rdata[63:56], app_rdata[127:6], cap_rdata[127:126],
                        status[31:29]};

endmodule
