// ============================================================================
// nbldpc_array.sv : decoder array top level
// ============================================================================

module nbldpc_array (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // Frame and reference links. The beat counts mark the ends of a frame,
  // and the last flags are only checked against them.
  input  logic         frm_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] frm_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         frm_last,
  output logic         frm_ready,
  input  logic         ref_valid,
  input  logic [63:0]  ref_data,
  input  logic         ref_last,
  output logic         ref_ready,

  // Host link
  output logic         host_valid,
  output logic [127:0] host_data,
  output logic         host_last,
  input  logic         host_ready,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // Trace lanes
  input  logic [143:0] trc_row0_in,
  input  logic [143:0] trc_row1_in,
  output logic [143:0] trc_row0_out,
  output logic [143:0] trc_row1_out,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int TILES   = 8;
  localparam int COLUMNS = 4;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic handshake_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  // Core-side registers of the register handshake follow the register port's
  // reset, so that a core reset never cuts an acknowledge short
  reset_sync u_handshake_reset (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (handshake_rst_sync_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        csr_request;
  logic        csr_access_write;
  logic [15:0] csr_access_address;
  logic [13:0] csr_access_data;
  logic        csr_acknowledge;
  logic [31:0] csr_read_data;

  logic        run_enable;
  logic        capture_failed;
  logic        capture_miscorrected;
  logic        cfg_valid;
  logic        cfg_bcast;
  logic [2:0]  cfg_tile;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_taken;

  logic        frame_open;
  logic        frame_done;
  logic        frame_last_error;
  logic        reference_last_error;
  logic        sent_result;
  logic        sent_capture;
  logic [1:0]  sent_class;
  logic        sent_replay;
  logic [8:0]  sent_errors;
  logic [3:0]  sent_iterations;

  // Spine buses, index 0 at the head and COLUMNS past the east end. The
  // outbound buses end open at the east.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS:0]                  bus_valid;
  logic [COLUMNS:0]                  bus_cfg;
  logic [COLUMNS:0]                  bus_last;
  logic [COLUMNS:0]                  bus_bcast;
  logic [COLUMNS:0][2:0]             bus_tile;
  logic [COLUMNS:0][125:0]           bus_data;
  logic [COLUMNS:0]                  grant_valid;
  logic [COLUMNS:0][2:0]             grant_tile;
  logic [COLUMNS:0]                  vrd_valid;
  logic [COLUMNS:0][2:0]             vrd_tile;
  logic [COLUMNS:0]                  vrd_capture;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COLUMNS:0]                  ret_valid;
  logic [COLUMNS:0]                  ret_last;
  logic [COLUMNS:0][127:0]           ret_data;
  logic [COLUMNS:0][TILES-1:0]       free;
  logic [COLUMNS:0][TILES-1:0]       request;
  logic [COLUMNS:0][TILES-1:0]       idle;
  logic [COLUMNS:0][31:0]            status_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS:0][2:0]             status_select;
  /* verilator lint_on UNUSEDSIGNAL */

  csr_front u_csr_front (
    .clk         (reg_clk),
    .rst_n       (reg_rst_sync_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata[13:0]),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .request     (csr_request),
    .write       (csr_access_write),
    .address     (csr_access_address),
    .write_data  (csr_access_data),
    .acknowledge (csr_acknowledge),
    .read_data   (csr_read_data)
  );

  csr_core #(
    .TILES (TILES)
  ) u_csr_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .handshake_rst_n      (handshake_rst_sync_n),
    .request              (csr_request),
    .write                (csr_access_write),
    .address              (csr_access_address),
    .write_data           (csr_access_data),
    .acknowledge          (csr_acknowledge),
    .read_data            (csr_read_data),
    .run_enable           (run_enable),
    .capture_failed       (capture_failed),
    .capture_miscorrected (capture_miscorrected),
    .tile_idle            (idle[0]),
    .status_select        (status_select[0]),
    .status_word          (status_word[0]),
    .frame_open           (frame_open),
    .cfg_valid            (cfg_valid),
    .cfg_bcast            (cfg_bcast),
    .cfg_tile             (cfg_tile),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .cfg_taken            (cfg_taken),
    .frame_done           (frame_done),
    .sent_result          (sent_result),
    .sent_capture         (sent_capture),
    .sent_class           (sent_class),
    .sent_replay          (sent_replay),
    .sent_errors          (sent_errors),
    .sent_iterations      (sent_iterations),
    .frame_last_error     (frame_last_error),
    .reference_last_error (reference_last_error)
  );

  // ==========================================================================
  // Frames and reference
  // ==========================================================================

  logic       symbol_take;
  logic       symbol_ready;
  logic [5:0] symbol;

  ref_packer u_ref_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .run_enable   (run_enable),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .ref_last     (ref_last),
    .ref_ready    (ref_ready),
    .symbol_take  (symbol_take),
    .symbol_ready (symbol_ready),
    .symbol       (symbol),
    .last_error   (reference_last_error)
  );

  frame_dealer #(
    .TILES (TILES)
  ) u_frame_dealer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .frm_valid    (frm_valid),
    .frm_list     (frm_data[119:0]),
    .frm_last     (frm_last),
    .frm_ready    (frm_ready),
    .symbol_ready (symbol_ready),
    .symbol       (symbol),
    .symbol_take  (symbol_take),
    .run_enable   (run_enable),
    .tile_free    (free[0]),
    .cfg_valid    (cfg_valid),
    .cfg_bcast    (cfg_bcast),
    .cfg_tile     (cfg_tile),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_taken    (cfg_taken),
    .bus_valid    (bus_valid[0]),
    .bus_cfg      (bus_cfg[0]),
    .bus_last     (bus_last[0]),
    .bus_bcast    (bus_bcast[0]),
    .bus_tile     (bus_tile[0]),
    .bus_data     (bus_data[0]),
    .frame_open   (frame_open),
    .frame_done   (frame_done),
    .last_error   (frame_last_error)
  );

  // ==========================================================================
  // Records
  // ==========================================================================

  logic         checked_valid;
  logic         checked_last;
  logic [127:0] checked_data;
  logic         record_beat;
  logic         record_long;
  logic         record_end;
  logic         checker_busy;
  logic [2:0]   owner;

  record_checker u_checker (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .ret_valid            (ret_valid[0]),
    .ret_last             (ret_last[0]),
    .ret_data             (ret_data[0]),
    .owner                (owner),
    .capture_failed       (capture_failed),
    .capture_miscorrected (capture_miscorrected),
    .out_valid            (checked_valid),
    .out_last             (checked_last),
    .out_data             (checked_data),
    .record_beat          (record_beat),
    .record_long          (record_long),
    .record_end           (record_end),
    .busy                 (checker_busy),
    .vrd_valid            (vrd_valid[0]),
    .vrd_tile             (vrd_tile[0]),
    .vrd_capture          (vrd_capture[0])
  );

  host_drain #(
    .TILES   (TILES),
    .COLUMNS (COLUMNS)
  ) u_host_drain (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request         (request[0]),
    .grant_valid     (grant_valid[0]),
    .grant_tile      (grant_tile[0]),
    .owner           (owner),
    .record_beat     (record_beat),
    .record_long     (record_long),
    .record_end      (record_end),
    .checker_busy    (checker_busy),
    .in_valid        (checked_valid),
    .in_last         (checked_last),
    .in_data         (checked_data),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_last       (host_last),
    .host_ready      (host_ready),
    .sent_result     (sent_result),
    .sent_capture    (sent_capture),
    .sent_class      (sent_class),
    .sent_replay     (sent_replay),
    .sent_errors     (sent_errors),
    .sent_iterations (sent_iterations)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic [TILES-1:0]          tile_frm_valid;
  logic [COLUMNS-1:0]        column_frm_cfg;
  logic [COLUMNS-1:0]        column_frm_last;
  logic [COLUMNS-1:0][127:0] column_frm_data;
  logic [TILES-1:0]          tile_frm_free;
  logic [TILES-1:0]          tile_res_request;
  logic [TILES-1:0]          tile_res_grant;
  logic [TILES-1:0]          tile_res_valid;
  logic [TILES-1:0]          tile_res_last;
  logic [TILES-1:0][127:0]   tile_res_data;
  logic [TILES-1:0]          tile_vrd_valid;
  logic [TILES-1:0]          tile_vrd_capture;
  logic [TILES-1:0][31:0]    tile_cfg_status;

  // Nothing returns from beyond the east end
  assign ret_valid[COLUMNS] = 1'b0;
  assign ret_last[COLUMNS]  = 1'b0;
  assign ret_data[COLUMNS]  = '0;
  assign free[COLUMNS]      = '0;
  assign request[COLUMNS]   = '0;
  assign idle[COLUMNS]        = '1;
  assign status_word[COLUMNS] = '0;

  spine_stage #(
    .COLUMN  (0),
    .COLUMNS (4)
  ) u_spine0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bus_valid_in     (bus_valid[0]),
    .bus_cfg_in       (bus_cfg[0]),
    .bus_last_in      (bus_last[0]),
    .bus_bcast_in     (bus_bcast[0]),
    .bus_tile_in      (bus_tile[0]),
    .bus_data_in      (bus_data[0]),
    .bus_valid_out    (bus_valid[1]),
    .bus_cfg_out      (bus_cfg[1]),
    .bus_last_out     (bus_last[1]),
    .bus_bcast_out    (bus_bcast[1]),
    .bus_tile_out     (bus_tile[1]),
    .bus_data_out     (bus_data[1]),
    .grant_valid_in   (grant_valid[0]),
    .grant_tile_in    (grant_tile[0]),
    .vrd_valid_in     (vrd_valid[0]),
    .vrd_tile_in      (vrd_tile[0]),
    .vrd_capture_in   (vrd_capture[0]),
    .grant_valid_out  (grant_valid[1]),
    .grant_tile_out   (grant_tile[1]),
    .vrd_valid_out    (vrd_valid[1]),
    .vrd_tile_out     (vrd_tile[1]),
    .vrd_capture_out  (vrd_capture[1]),
    .ret_valid_in     (ret_valid[1]),
    .ret_last_in      (ret_last[1]),
    .ret_data_in      (ret_data[1]),
    .ret_valid_out    (ret_valid[0]),
    .ret_last_out     (ret_last[0]),
    .ret_data_out     (ret_data[0]),
    .free_in          (free[1]),
    .request_in       (request[1]),
    .idle_in          (idle[1]),
    .status_word_in   (status_word[1]),
    .free_out         (free[0]),
    .request_out      (request[0]),
    .idle_out         (idle[0]),
    .status_word_out  (status_word[0]),
    .status_select_in (status_select[0]),
    .status_select_out(status_select[1]),
    .tile_frm_valid   ({tile_frm_valid[4], tile_frm_valid[0]}),
    .tile_frm_cfg     (column_frm_cfg[0]),
    .tile_frm_last    (column_frm_last[0]),
    .tile_frm_data    (column_frm_data[0]),
    .tile_frm_free    ({tile_frm_free[4], tile_frm_free[0]}),
    .tile_res_request ({tile_res_request[4], tile_res_request[0]}),
    .tile_res_grant   ({tile_res_grant[4], tile_res_grant[0]}),
    .tile_res_valid   ({tile_res_valid[4], tile_res_valid[0]}),
    .tile_res_last    ({tile_res_last[4], tile_res_last[0]}),
    .tile_res_data    ({tile_res_data[4], tile_res_data[0]}),
    .tile_vrd_valid   ({tile_vrd_valid[4], tile_vrd_valid[0]}),
    .tile_vrd_capture ({tile_vrd_capture[4], tile_vrd_capture[0]}),
    .tile_cfg_status  ({tile_cfg_status[4], tile_cfg_status[0]})
  );

  spine_stage #(
    .COLUMN  (1),
    .COLUMNS (4)
  ) u_spine1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bus_valid_in     (bus_valid[1]),
    .bus_cfg_in       (bus_cfg[1]),
    .bus_last_in      (bus_last[1]),
    .bus_bcast_in     (bus_bcast[1]),
    .bus_tile_in      (bus_tile[1]),
    .bus_data_in      (bus_data[1]),
    .bus_valid_out    (bus_valid[2]),
    .bus_cfg_out      (bus_cfg[2]),
    .bus_last_out     (bus_last[2]),
    .bus_bcast_out    (bus_bcast[2]),
    .bus_tile_out     (bus_tile[2]),
    .bus_data_out     (bus_data[2]),
    .grant_valid_in   (grant_valid[1]),
    .grant_tile_in    (grant_tile[1]),
    .vrd_valid_in     (vrd_valid[1]),
    .vrd_tile_in      (vrd_tile[1]),
    .vrd_capture_in   (vrd_capture[1]),
    .grant_valid_out  (grant_valid[2]),
    .grant_tile_out   (grant_tile[2]),
    .vrd_valid_out    (vrd_valid[2]),
    .vrd_tile_out     (vrd_tile[2]),
    .vrd_capture_out  (vrd_capture[2]),
    .ret_valid_in     (ret_valid[2]),
    .ret_last_in      (ret_last[2]),
    .ret_data_in      (ret_data[2]),
    .ret_valid_out    (ret_valid[1]),
    .ret_last_out     (ret_last[1]),
    .ret_data_out     (ret_data[1]),
    .free_in          (free[2]),
    .request_in       (request[2]),
    .idle_in          (idle[2]),
    .status_word_in   (status_word[2]),
    .free_out         (free[1]),
    .request_out      (request[1]),
    .idle_out         (idle[1]),
    .status_word_out  (status_word[1]),
    .status_select_in (status_select[1]),
    .status_select_out(status_select[2]),
    .tile_frm_valid   ({tile_frm_valid[5], tile_frm_valid[1]}),
    .tile_frm_cfg     (column_frm_cfg[1]),
    .tile_frm_last    (column_frm_last[1]),
    .tile_frm_data    (column_frm_data[1]),
    .tile_frm_free    ({tile_frm_free[5], tile_frm_free[1]}),
    .tile_res_request ({tile_res_request[5], tile_res_request[1]}),
    .tile_res_grant   ({tile_res_grant[5], tile_res_grant[1]}),
    .tile_res_valid   ({tile_res_valid[5], tile_res_valid[1]}),
    .tile_res_last    ({tile_res_last[5], tile_res_last[1]}),
    .tile_res_data    ({tile_res_data[5], tile_res_data[1]}),
    .tile_vrd_valid   ({tile_vrd_valid[5], tile_vrd_valid[1]}),
    .tile_vrd_capture ({tile_vrd_capture[5], tile_vrd_capture[1]}),
    .tile_cfg_status  ({tile_cfg_status[5], tile_cfg_status[1]})
  );

  spine_stage #(
    .COLUMN  (2),
    .COLUMNS (4)
  ) u_spine2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bus_valid_in     (bus_valid[2]),
    .bus_cfg_in       (bus_cfg[2]),
    .bus_last_in      (bus_last[2]),
    .bus_bcast_in     (bus_bcast[2]),
    .bus_tile_in      (bus_tile[2]),
    .bus_data_in      (bus_data[2]),
    .bus_valid_out    (bus_valid[3]),
    .bus_cfg_out      (bus_cfg[3]),
    .bus_last_out     (bus_last[3]),
    .bus_bcast_out    (bus_bcast[3]),
    .bus_tile_out     (bus_tile[3]),
    .bus_data_out     (bus_data[3]),
    .grant_valid_in   (grant_valid[2]),
    .grant_tile_in    (grant_tile[2]),
    .vrd_valid_in     (vrd_valid[2]),
    .vrd_tile_in      (vrd_tile[2]),
    .vrd_capture_in   (vrd_capture[2]),
    .grant_valid_out  (grant_valid[3]),
    .grant_tile_out   (grant_tile[3]),
    .vrd_valid_out    (vrd_valid[3]),
    .vrd_tile_out     (vrd_tile[3]),
    .vrd_capture_out  (vrd_capture[3]),
    .ret_valid_in     (ret_valid[3]),
    .ret_last_in      (ret_last[3]),
    .ret_data_in      (ret_data[3]),
    .ret_valid_out    (ret_valid[2]),
    .ret_last_out     (ret_last[2]),
    .ret_data_out     (ret_data[2]),
    .free_in          (free[3]),
    .request_in       (request[3]),
    .idle_in          (idle[3]),
    .status_word_in   (status_word[3]),
    .free_out         (free[2]),
    .request_out      (request[2]),
    .idle_out         (idle[2]),
    .status_word_out  (status_word[2]),
    .status_select_in (status_select[2]),
    .status_select_out(status_select[3]),
    .tile_frm_valid   ({tile_frm_valid[6], tile_frm_valid[2]}),
    .tile_frm_cfg     (column_frm_cfg[2]),
    .tile_frm_last    (column_frm_last[2]),
    .tile_frm_data    (column_frm_data[2]),
    .tile_frm_free    ({tile_frm_free[6], tile_frm_free[2]}),
    .tile_res_request ({tile_res_request[6], tile_res_request[2]}),
    .tile_res_grant   ({tile_res_grant[6], tile_res_grant[2]}),
    .tile_res_valid   ({tile_res_valid[6], tile_res_valid[2]}),
    .tile_res_last    ({tile_res_last[6], tile_res_last[2]}),
    .tile_res_data    ({tile_res_data[6], tile_res_data[2]}),
    .tile_vrd_valid   ({tile_vrd_valid[6], tile_vrd_valid[2]}),
    .tile_vrd_capture ({tile_vrd_capture[6], tile_vrd_capture[2]}),
    .tile_cfg_status  ({tile_cfg_status[6], tile_cfg_status[2]})
  );

  spine_stage #(
    .COLUMN  (3),
    .COLUMNS (4)
  ) u_spine3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bus_valid_in     (bus_valid[3]),
    .bus_cfg_in       (bus_cfg[3]),
    .bus_last_in      (bus_last[3]),
    .bus_bcast_in     (bus_bcast[3]),
    .bus_tile_in      (bus_tile[3]),
    .bus_data_in      (bus_data[3]),
    .bus_valid_out    (bus_valid[4]),
    .bus_cfg_out      (bus_cfg[4]),
    .bus_last_out     (bus_last[4]),
    .bus_bcast_out    (bus_bcast[4]),
    .bus_tile_out     (bus_tile[4]),
    .bus_data_out     (bus_data[4]),
    .grant_valid_in   (grant_valid[3]),
    .grant_tile_in    (grant_tile[3]),
    .vrd_valid_in     (vrd_valid[3]),
    .vrd_tile_in      (vrd_tile[3]),
    .vrd_capture_in   (vrd_capture[3]),
    .grant_valid_out  (grant_valid[4]),
    .grant_tile_out   (grant_tile[4]),
    .vrd_valid_out    (vrd_valid[4]),
    .vrd_tile_out     (vrd_tile[4]),
    .vrd_capture_out  (vrd_capture[4]),
    .ret_valid_in     (ret_valid[4]),
    .ret_last_in      (ret_last[4]),
    .ret_data_in      (ret_data[4]),
    .ret_valid_out    (ret_valid[3]),
    .ret_last_out     (ret_last[3]),
    .ret_data_out     (ret_data[3]),
    .free_in          (free[4]),
    .request_in       (request[4]),
    .idle_in          (idle[4]),
    .status_word_in   (status_word[4]),
    .free_out         (free[3]),
    .request_out      (request[3]),
    .idle_out         (idle[3]),
    .status_word_out  (status_word[3]),
    .status_select_in (status_select[3]),
    .status_select_out(status_select[4]),
    .tile_frm_valid   ({tile_frm_valid[7], tile_frm_valid[3]}),
    .tile_frm_cfg     (column_frm_cfg[3]),
    .tile_frm_last    (column_frm_last[3]),
    .tile_frm_data    (column_frm_data[3]),
    .tile_frm_free    ({tile_frm_free[7], tile_frm_free[3]}),
    .tile_res_request ({tile_res_request[7], tile_res_request[3]}),
    .tile_res_grant   ({tile_res_grant[7], tile_res_grant[3]}),
    .tile_res_valid   ({tile_res_valid[7], tile_res_valid[3]}),
    .tile_res_last    ({tile_res_last[7], tile_res_last[3]}),
    .tile_res_data    ({tile_res_data[7], tile_res_data[3]}),
    .tile_vrd_valid   ({tile_vrd_valid[7], tile_vrd_valid[3]}),
    .tile_vrd_capture ({tile_vrd_capture[7], tile_vrd_capture[3]}),
    .tile_cfg_status  ({tile_cfg_status[7], tile_cfg_status[3]})
  );

  // ==========================================================================
  // Tiles, 0 to 3 in the northern row and 4 to 7 in the southern row
  // ==========================================================================

  logic [TILES-1:0][143:0] lane_west;
  logic [TILES-1:0][143:0] lane_east;
  logic [TILES-1:0][7:0]   tile_scan;

  nbldpc_tile u_tile0 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[0]),
    .frm_cfg     (column_frm_cfg[0]),
    .frm_last    (column_frm_last[0]),
    .frm_data    (column_frm_data[0]),
    .frm_free    (tile_frm_free[0]),
    .res_request (tile_res_request[0]),
    .res_grant   (tile_res_grant[0]),
    .res_valid   (tile_res_valid[0]),
    .res_last    (tile_res_last[0]),
    .res_data    (tile_res_data[0]),
    .vrd_valid   (tile_vrd_valid[0]),
    .vrd_capture (tile_vrd_capture[0]),
    .cfg_status  (tile_cfg_status[0]),
    .trc_west    (lane_west[0]),
    .trc_east    (lane_east[0]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[0][6:0], scan_in[0]}),
    .scan_out    (tile_scan[0])
  );

  nbldpc_tile u_tile1 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[1]),
    .frm_cfg     (column_frm_cfg[1]),
    .frm_last    (column_frm_last[1]),
    .frm_data    (column_frm_data[1]),
    .frm_free    (tile_frm_free[1]),
    .res_request (tile_res_request[1]),
    .res_grant   (tile_res_grant[1]),
    .res_valid   (tile_res_valid[1]),
    .res_last    (tile_res_last[1]),
    .res_data    (tile_res_data[1]),
    .vrd_valid   (tile_vrd_valid[1]),
    .vrd_capture (tile_vrd_capture[1]),
    .cfg_status  (tile_cfg_status[1]),
    .trc_west    (lane_west[1]),
    .trc_east    (lane_east[1]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[1][6:0], scan_in[1]}),
    .scan_out    (tile_scan[1])
  );

  nbldpc_tile u_tile2 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[2]),
    .frm_cfg     (column_frm_cfg[2]),
    .frm_last    (column_frm_last[2]),
    .frm_data    (column_frm_data[2]),
    .frm_free    (tile_frm_free[2]),
    .res_request (tile_res_request[2]),
    .res_grant   (tile_res_grant[2]),
    .res_valid   (tile_res_valid[2]),
    .res_last    (tile_res_last[2]),
    .res_data    (tile_res_data[2]),
    .vrd_valid   (tile_vrd_valid[2]),
    .vrd_capture (tile_vrd_capture[2]),
    .cfg_status  (tile_cfg_status[2]),
    .trc_west    (lane_west[2]),
    .trc_east    (lane_east[2]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[2][6:0], scan_in[2]}),
    .scan_out    (tile_scan[2])
  );

  nbldpc_tile u_tile3 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[3]),
    .frm_cfg     (column_frm_cfg[3]),
    .frm_last    (column_frm_last[3]),
    .frm_data    (column_frm_data[3]),
    .frm_free    (tile_frm_free[3]),
    .res_request (tile_res_request[3]),
    .res_grant   (tile_res_grant[3]),
    .res_valid   (tile_res_valid[3]),
    .res_last    (tile_res_last[3]),
    .res_data    (tile_res_data[3]),
    .vrd_valid   (tile_vrd_valid[3]),
    .vrd_capture (tile_vrd_capture[3]),
    .cfg_status  (tile_cfg_status[3]),
    .trc_west    (lane_west[3]),
    .trc_east    (lane_east[3]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[3][6:0], scan_in[3]}),
    .scan_out    (tile_scan[3])
  );

  nbldpc_tile u_tile4 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[4]),
    .frm_cfg     (column_frm_cfg[0]),
    .frm_last    (column_frm_last[0]),
    .frm_data    (column_frm_data[0]),
    .frm_free    (tile_frm_free[4]),
    .res_request (tile_res_request[4]),
    .res_grant   (tile_res_grant[4]),
    .res_valid   (tile_res_valid[4]),
    .res_last    (tile_res_last[4]),
    .res_data    (tile_res_data[4]),
    .vrd_valid   (tile_vrd_valid[4]),
    .vrd_capture (tile_vrd_capture[4]),
    .cfg_status  (tile_cfg_status[4]),
    .trc_west    (lane_west[4]),
    .trc_east    (lane_east[4]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[4][6:0], scan_in[4]}),
    .scan_out    (tile_scan[4])
  );

  nbldpc_tile u_tile5 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[5]),
    .frm_cfg     (column_frm_cfg[1]),
    .frm_last    (column_frm_last[1]),
    .frm_data    (column_frm_data[1]),
    .frm_free    (tile_frm_free[5]),
    .res_request (tile_res_request[5]),
    .res_grant   (tile_res_grant[5]),
    .res_valid   (tile_res_valid[5]),
    .res_last    (tile_res_last[5]),
    .res_data    (tile_res_data[5]),
    .vrd_valid   (tile_vrd_valid[5]),
    .vrd_capture (tile_vrd_capture[5]),
    .cfg_status  (tile_cfg_status[5]),
    .trc_west    (lane_west[5]),
    .trc_east    (lane_east[5]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[5][6:0], scan_in[5]}),
    .scan_out    (tile_scan[5])
  );

  nbldpc_tile u_tile6 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[6]),
    .frm_cfg     (column_frm_cfg[2]),
    .frm_last    (column_frm_last[2]),
    .frm_data    (column_frm_data[2]),
    .frm_free    (tile_frm_free[6]),
    .res_request (tile_res_request[6]),
    .res_grant   (tile_res_grant[6]),
    .res_valid   (tile_res_valid[6]),
    .res_last    (tile_res_last[6]),
    .res_data    (tile_res_data[6]),
    .vrd_valid   (tile_vrd_valid[6]),
    .vrd_capture (tile_vrd_capture[6]),
    .cfg_status  (tile_cfg_status[6]),
    .trc_west    (lane_west[6]),
    .trc_east    (lane_east[6]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[6][6:0], scan_in[6]}),
    .scan_out    (tile_scan[6])
  );

  nbldpc_tile u_tile7 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_valid   (tile_frm_valid[7]),
    .frm_cfg     (column_frm_cfg[3]),
    .frm_last    (column_frm_last[3]),
    .frm_data    (column_frm_data[3]),
    .frm_free    (tile_frm_free[7]),
    .res_request (tile_res_request[7]),
    .res_grant   (tile_res_grant[7]),
    .res_valid   (tile_res_valid[7]),
    .res_last    (tile_res_last[7]),
    .res_data    (tile_res_data[7]),
    .vrd_valid   (tile_vrd_valid[7]),
    .vrd_capture (tile_vrd_capture[7]),
    .cfg_status  (tile_cfg_status[7]),
    .trc_west    (lane_west[7]),
    .trc_east    (lane_east[7]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan[7][6:0], scan_in[7]}),
    .scan_out    (tile_scan[7])
  );

  // ==========================================================================
  // Trace lanes
  // ==========================================================================

  trace_end u_trace_west0 (
    .clk      (core_clk),
    .lane_in  (trc_row0_in),
    .lane_out (lane_west[0])
  );

  trace_end u_trace_west1 (
    .clk      (core_clk),
    .lane_in  (trc_row1_in),
    .lane_out (lane_west[COLUMNS])
  );

  for (genvar t = 0; t < TILES; t++) begin : g_lane
    if (t % COLUMNS != 0) begin : g_hop
      assign lane_west[t] = lane_east[t - 1];
    end
  end

  trace_end u_trace_east0 (
    .clk      (core_clk),
    .lane_in  (lane_east[COLUMNS - 1]),
    .lane_out (trc_row0_out)
  );

  trace_end u_trace_east1 (
    .clk      (core_clk),
    .lane_in  (lane_east[TILES - 1]),
    .lane_out (trc_row1_out)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain k enters tile k's chain 0 and leaves from its chain 7. Chain 8
  // holds only the top's own reg_clk segment, stitched later.
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    assign scan_out[t] = tile_scan[t][7];
  end

  assign scan_out[8] = 1'b0;

endmodule
