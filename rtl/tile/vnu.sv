// ============================================================================
// vnu.sv : variable-node unit
// ============================================================================

module vnu
  import nbldpc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  // V2C requests and responses
  input  logic                      v2c_req_valid,
  input  logic [LANE_BITS-1:0]      v2c_req_lane,
  input  logic                      v2c_req_layer,
  input  logic [4:0]                v2c_req_check,
  input  logic [2:0]                v2c_req_edge,
  output logic                      v2c_req_ready,
  output logic                      v2c_rsp_valid,
  output logic [LANE_BITS-1:0]      v2c_rsp_lane,
  output logic [LIST_W-1:0]         v2c_rsp_list,

  // C2V items
  input  logic                      c2v_valid,
  input  logic                      c2v_layer,
  input  logic [4:0]                c2v_check,
  input  logic [2:0]                c2v_edge,
  input  logic [LIST_W-1:0]         c2v_list,
  input  logic [LIST_W-1:0]         c2v_u_list,
  output logic                      c2v_ready,

  // Sequencer
  input  logic [5*BASE_ENTRIES-1:0] base_shift,
  input  logic [6*BASE_ENTRIES-1:0] base_coef,
  input  logic [6*BASE_ENTRIES-1:0] base_coef_inv,
  input  logic                      first_iter,
  output logic                      c2v_written,
  output logic                      c2v_written_layer,
  output logic [7:0]                c2v_written_symbol,

  // Hard decisions
  output logic                      hd_valid,
  output logic [7:0]                hd_symbol,
  output logic [SYM_W-1:0]          hd_value,

  // Decode buffer read port
  output logic                      dec_ce,
  output logic [7:0]                dec_addr,
  input  logic [WORD_W-1:0]         dec_rdata,

  // C2V memories
  output logic                      c2v0_ce,
  output logic                      c2v0_we,
  output logic [7:0]                c2v0_addr,
  output logic [WORD_W-1:0]         c2v0_wdata,
  input  logic [WORD_W-1:0]         c2v0_rdata,
  output logic                      c2v1_ce,
  output logic                      c2v1_we,
  output logic [7:0]                c2v1_addr,
  output logic [WORD_W-1:0]         c2v1_wdata,
  input  logic [WORD_W-1:0]         c2v1_rdata,

  // APP memory write port
  output logic                      app_ce,
  output logic                      app_we,
  output logic [7:0]                app_addr,
  output logic [WORD_W-1:0]         app_wdata,
  input  logic                      app_hold
);

  localparam int READ_LATENCY    = 3;
  localparam int COMBINE_LATENCY = 3;

  typedef struct packed {
    logic                 app;
    logic [LANE_BITS-1:0] lane;
    logic [7:0]           symbol;
  } tag_t;

  localparam int TAG_W = $bits(tag_t);

  // ==========================================================================
  // C2V write register
  // ==========================================================================

  // A C2V list taken in one cycle is written in the next, ahead of any read
  // of the same memory, so the register never holds a second write. The
  // list is divided on its way out, where its coefficient is settled.
  logic              write_valid;
  logic              write_layer;
  logic [7:0]        write_symbol;
  logic [LIST_W-1:0] write_list;
  logic [SYM_W-1:0]  write_coef_inv;
  logic [LIST_W-1:0] write_divided;
  logic              write_c2v0;
  logic              write_c2v1;

  assign write_c2v0 = write_valid && !write_layer;
  assign write_c2v1 = write_valid && write_layer;

  for (genvar k = 0; k < LIST_ENTRIES; k++) begin : g_divide
    gf_mult u_mult (
      .a       (write_list[ENTRY_W*k +: SYM_W]),
      .b       (write_coef_inv),
      .product (write_divided[ENTRY_W*k +: SYM_W])
    );
    assign write_divided[ENTRY_W*k+SYM_W +: LLR_W] = write_list[ENTRY_W*k+SYM_W +: LLR_W];
  end

  // ==========================================================================
  // V2C read issue
  // ==========================================================================

  logic       item_waited;
  logic [4:0] request_shift;
  logic [7:0] request_symbol;
  logic       request_no_message;
  logic       request_conflict;
  logic       issue;

  assign request_shift      = base_shift[5*{v2c_req_layer, v2c_req_edge} +: 5];
  assign request_symbol     = {v2c_req_edge, v2c_req_check + request_shift};
  assign request_no_message = first_iter && !v2c_req_layer;

  // Layer 0 reads u_c2v1 and layer 1 reads u_c2v0, and a write there wins
  assign request_conflict = !request_no_message && (v2c_req_layer ? write_c2v0 : write_c2v1);

  // A layer-1 C2V item that waited last cycle holds new reads back, so the
  // combine slot three cycles ahead stays free for its APP
  assign v2c_req_ready = !(v2c_req_valid && request_conflict) && !item_waited;
  assign issue         = v2c_req_valid && v2c_req_ready;

  // ==========================================================================
  // Read wait
  // ==========================================================================

  logic [READ_LATENCY-1:0] read_valid;
  logic [LANE_BITS-1:0]    read_lane       [READ_LATENCY];
  logic [READ_LATENCY-1:0] read_layer;
  logic [READ_LATENCY-1:0] read_no_message;
  logic [3:0]              read_entry      [READ_LATENCY];
  logic                    read_arrives;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    read_lane[0]       <= v2c_req_lane;
    read_layer[0]      <= v2c_req_layer;
    read_no_message[0] <= request_no_message;
    read_entry[0]      <= {v2c_req_layer, v2c_req_edge};
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_lane[i]       <= read_lane[i-1];
      read_layer[i]      <= read_layer[i-1];
      read_no_message[i] <= read_no_message[i-1];
      read_entry[i]      <= read_entry[i-1];
    end
  end

  assign read_arrives = read_valid[READ_LATENCY-1];

  // ==========================================================================
  // C2V items
  // ==========================================================================

  // A layer-1 item also needs the combine slot for its APP, which waits
  // while capture still reads u_app
  logic              item_take;
  logic              app_launch;
  logic [4:0]        item_shift;
  logic [7:0]        item_symbol;
  logic [SYM_W-1:0]  item_coef_inv;

  assign c2v_ready  = !c2v_layer || !(read_arrives || app_hold);
  assign item_take  = c2v_valid && c2v_ready;
  assign app_launch = item_take && c2v_layer;

  assign item_shift    = base_shift[5*{c2v_layer, c2v_edge} +: 5];
  assign item_symbol   = {c2v_edge, c2v_check + item_shift};
  assign item_coef_inv = base_coef_inv[6*{c2v_layer, c2v_edge} +: 6];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      item_waited <= 1'b0;
    end else begin
      write_valid <= item_take;
      item_waited <= c2v_valid && c2v_layer && read_arrives && !app_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    write_layer    <= c2v_layer;
    write_symbol   <= item_symbol;
    write_list     <= c2v_list;
    write_coef_inv <= item_coef_inv;
  end

  // ==========================================================================
  // Combine launch
  // ==========================================================================

  logic             launch_valid;
  logic [SYM_W-1:0] launch_coef;
  tag_t             launch_tag;
  logic [LIST_W-1:0] launch_p;
  logic [LIST_W-1:0] launch_q;

  assign launch_valid      = read_arrives || app_launch;
  assign launch_coef       = read_arrives ? base_coef[6*read_entry[READ_LATENCY-1] +: 6] : item_coef_inv;
  assign launch_tag.app    = !read_arrives;
  assign launch_tag.lane   = read_lane[READ_LATENCY-1];
  assign launch_tag.symbol = item_symbol;

  // List sources are decoded a cycle ahead, and each select is kept in
  // several copies because it steers 120 bits into the match logic.
  localparam int COPIES     = 4;
  localparam int COPY_WIDTH = LIST_W / COPIES;

  logic [COPIES-1:0] p_from_read;
  logic [COPIES-1:0] q_from_c2v0;
  logic [COPIES-1:0] q_from_c2v1;
  logic [COPIES-1:0] q_from_item;

  always_ff @(posedge core_clk) begin
    p_from_read <= {COPIES{read_valid[READ_LATENCY-2]}};
    q_from_c2v0 <= {COPIES{read_valid[READ_LATENCY-2] && read_layer[READ_LATENCY-2]}};
    q_from_c2v1 <= {COPIES{read_valid[READ_LATENCY-2] && !read_layer[READ_LATENCY-2]}};
    q_from_item <= {COPIES{!read_valid[READ_LATENCY-2]}};
  end

  always_comb begin
    for (int i = 0; i < LIST_W; i++) begin
      launch_p[i] = (p_from_read[i/COPY_WIDTH] && dec_rdata[i])
                    || (!p_from_read[i/COPY_WIDTH] && c2v_u_list[i]);
      launch_q[i] = (q_from_c2v0[i/COPY_WIDTH] && c2v0_rdata[i])
                    || (q_from_c2v1[i/COPY_WIDTH] && c2v1_rdata[i])
                    || (q_from_item[i/COPY_WIDTH] && c2v_list[i]);
    end
  end

  logic              out_valid;
  logic [LIST_W-1:0] out_list;
  tag_t              out_tag;

  vnu_combine #(
    .TAG_W (TAG_W)
  ) u_combine (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (launch_valid),
    .in_p      (launch_p),
    .in_q      (launch_q),
    .in_q_none (read_arrives && read_no_message[READ_LATENCY-1]),
    .in_coef   (launch_coef),
    .in_tag    (launch_tag),
    .out_valid (out_valid),
    .out_list  (out_list),
    .out_tag   (out_tag)
  );

  // ==========================================================================
  // Responses, memory ports and decisions
  // ==========================================================================

  logic write_app;

  assign write_app = out_valid && out_tag.app;

  assign v2c_rsp_valid = out_valid && !out_tag.app;
  assign v2c_rsp_lane  = out_tag.lane;
  assign v2c_rsp_list  = out_list;

  assign dec_ce   = issue;
  assign dec_addr = request_symbol;

  assign c2v0_ce    = write_c2v0 || (issue && v2c_req_layer && !request_no_message);
  assign c2v0_we    = write_c2v0;
  assign c2v0_addr  = write_c2v0 ? write_symbol : request_symbol;
  assign c2v0_wdata = {{(WORD_W-LIST_W){1'b0}}, write_divided};

  assign c2v1_ce    = write_c2v1 || (issue && !v2c_req_layer && !request_no_message);
  assign c2v1_we    = write_c2v1;
  assign c2v1_addr  = write_c2v1 ? write_symbol : request_symbol;
  assign c2v1_wdata = {{(WORD_W-LIST_W){1'b0}}, write_divided};

  assign c2v_written        = write_valid;
  assign c2v_written_layer  = write_layer;
  assign c2v_written_symbol = write_symbol;

  assign app_ce    = write_app;
  assign app_we    = write_app;
  assign app_addr  = out_tag.symbol;
  assign app_wdata = {{(WORD_W-LIST_W){1'b0}}, out_list};

  assign hd_valid  = write_app;
  assign hd_symbol = out_tag.symbol;
  assign hd_value  = out_list[SYM_W-1:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic              read_hits_write;
  logic [COMBINE_LATENCY-1:0] app_flight;
  logic              item_stalled;
  logic              item_layer_held;
  logic [4:0]        item_check_held;
  logic [2:0]        item_edge_held;
  logic [LIST_W-1:0] item_list_held;
  logic [LIST_W-1:0] item_u_list_held;

  // The pending mask keeps a check from issuing while a C2V list it reads
  // is still on its way to the memory
  assign read_hits_write = (write_valid && (write_layer != v2c_req_layer) && (write_symbol == request_symbol))
                           || (item_take && (c2v_layer != v2c_req_layer) && (item_symbol == request_symbol));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      app_flight <= '0;
    end else begin
      app_flight <= {app_flight[COMBINE_LATENCY-2:0], app_launch};
    end
  end

  always_ff @(posedge core_clk) begin
    item_stalled     <= rst_n && c2v_valid && !c2v_ready;
    item_layer_held  <= c2v_layer;
    item_check_held  <= c2v_check;
    item_edge_held   <= c2v_edge;
    item_list_held   <= c2v_list;
    item_u_list_held <= c2v_u_list;
  end

  // The checks below judge the unit only after a reset has reached it since
  // the simulation began, so that an arbitrary start state, which the
  // registered reset clears one cycle late, is never judged. The register
  // drives nothing but the checks and its start value is part of the bench.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      if (issue && !request_no_message) begin
        assert (!read_hits_write)
          else $error("vnu: V2C read of symbol %0d meets a C2V write in flight", request_symbol);
      end
      if (app_hold) begin
        assert (app_flight == '0)
          else $error("vnu: app_hold rose with an APP write in flight");
      end
      if (item_stalled) begin
        assert (c2v_valid && (c2v_layer == item_layer_held) && (c2v_check == item_check_held)
                && (c2v_edge == item_edge_held) && (c2v_list == item_list_held)
                && (c2v_u_list == item_u_list_held))
          else $error("vnu: C2V item changed before it was taken");
      end
    end
  end

endmodule
