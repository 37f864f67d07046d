// ============================================================================
// cnu.sv : check-node unit with its elementary-unit lanes
// ============================================================================

module cnu
  import nbldpc_pkg::*;
#(
  parameter int LANES = ELEMENTARY_UNITS
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Check issue
  input  logic                 issue_valid,
  input  logic                 issue_layer,
  input  logic [4:0]           issue_check,
  output logic                 issue_ready,

  // V2C requests
  output logic                 v2c_req_valid,
  output logic [LANE_BITS-1:0] v2c_req_lane,
  output logic                 v2c_req_layer,
  output logic [4:0]           v2c_req_check,
  output logic [2:0]           v2c_req_edge,
  input  logic                 v2c_req_ready,

  // V2C responses
  input  logic                 v2c_rsp_valid,
  input  logic [LANE_BITS-1:0] v2c_rsp_lane,
  input  logic [LIST_W-1:0]    v2c_rsp_list,

  // C2V output
  output logic                 c2v_valid,
  output logic                 c2v_layer,
  output logic [4:0]           c2v_check,
  output logic [2:0]           c2v_edge,
  output logic [LIST_W-1:0]    c2v_list,
  output logic [LIST_W-1:0]    c2v_u_list,
  input  logic                 c2v_ready,

  // Forward memory
  output logic                 fwd_ce,
  output logic                 fwd_we,
  output logic [6:0]           fwd_addr,
  output logic [LIST_W-1:0]    fwd_wdata,
  input  logic [LIST_W-1:0]    fwd_rdata,

  // Status
  output logic                 cnu_idle,
  output logic [LANES-1:0]     lane_busy
);

  // Lane signals
  logic [LANES-1:0]              take;
  logic [LANES-1:0]              open;
  logic [LANES-1:0]              idle;
  logic [LANES-1:0]              request_valid;
  logic [LANES-1:0]              request_layer;
  logic [LANES-1:0][4:0]         request_check;
  logic [LANES-1:0][2:0]         request_edge;
  logic [LANES-1:0]              request_taken;
  logic [LANES-1:0]              response_valid;
  logic [LANES-1:0]              forward_request;
  logic [LANES-1:0]              forward_write;
  logic [LANES-1:0][2:0]         forward_slot;
  logic [LANES-1:0][LIST_W-1:0]  forward_wdata;
  logic [LANES-1:0]              forward_granted;
  logic [LANES-1:0]              forward_valid;
  logic [LANES-1:0]              out_valid;
  logic [LANES-1:0]              out_layer;
  logic [LANES-1:0][4:0]         out_check;
  logic [LANES-1:0][2:0]         out_edge;
  logic [LANES-1:0][LIST_W-1:0]  out_list;
  logic [LANES-1:0][LIST_W-1:0]  out_u_list;
  logic [LANES-1:0]              out_taken;
  logic [LANES-1:0]              drained;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    cnu_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .take            (take[n]),
      .take_layer      (issue_layer),
      .take_check      (issue_check),
      .open            (open[n]),
      .idle            (idle[n]),
      .request_valid   (request_valid[n]),
      .request_layer   (request_layer[n]),
      .request_check   (request_check[n]),
      .request_edge    (request_edge[n]),
      .request_taken   (request_taken[n]),
      .response_valid  (response_valid[n]),
      .response_list   (v2c_rsp_list),
      .forward_request (forward_request[n]),
      .forward_write   (forward_write[n]),
      .forward_slot    (forward_slot[n]),
      .forward_wdata   (forward_wdata[n]),
      .forward_granted (forward_granted[n]),
      .forward_valid   (forward_valid[n]),
      .forward_rdata   (fwd_rdata),
      .out_valid       (out_valid[n]),
      .out_layer       (out_layer[n]),
      .out_check       (out_check[n]),
      .out_edge        (out_edge[n]),
      .out_list        (out_list[n]),
      .out_u_list      (out_u_list[n]),
      .out_taken       (out_taken[n]),
      .busy            (lane_busy[n]),
      .drained         (drained[n])
    );

    assign response_valid[n] = v2c_rsp_valid && v2c_rsp_lane == LANE_BITS'(n);
  end

  assign cnu_idle = &drained;

  // ==========================================================================
  // Check issue
  // ==========================================================================

  // An idle lane takes the check before a lane in its last step
  logic [LANES-1:0] choice;

  assign choice      = (idle != '0) ? (idle & (~idle + LANES'(1)))
                                    : (open & (~open + LANES'(1)));
  assign issue_ready = open != '0;
  assign take        = choice & {LANES{issue_valid}};

  // ==========================================================================
  // V2C requests
  // ==========================================================================

  logic [LANES-1:0]     request_grant;
  logic                 request_load;
  logic [LANE_BITS-1:0] request_lane;
  logic                 request_granted_layer;
  logic [4:0]           request_granted_check;
  logic [2:0]           request_granted_edge;

  assign request_load  = !v2c_req_valid || v2c_req_ready;
  assign request_taken = request_grant & {LANES{request_load}};

  cnu_arbiter #(
    .WIDTH (LANES)
  ) u_request_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (request_valid),
    .advance (request_load),
    .grant   (request_grant)
  );

  always_comb begin
    request_lane          = '0;
    request_granted_layer = 1'b0;
    request_granted_check = '0;
    request_granted_edge  = '0;
    for (int n = 0; n < LANES; n++) begin
      if (request_grant[n]) begin
        request_lane          = request_lane | LANE_BITS'(n);
        request_granted_layer = request_granted_layer | request_layer[n];
        request_granted_check = request_granted_check | request_check[n];
        request_granted_edge  = request_granted_edge | request_edge[n];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      v2c_req_valid <= 1'b0;
    end else if (request_load) begin
      v2c_req_valid <= request_valid != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_load) begin
      v2c_req_lane  <= request_lane;
      v2c_req_layer <= request_granted_layer;
      v2c_req_check <= request_granted_check;
      v2c_req_edge  <= request_granted_edge;
    end
  end

  // ==========================================================================
  // C2V output
  // ==========================================================================

  logic [LANES-1:0] out_pick;
  logic [LANES-1:0] out_candidates;
  logic [LANES-1:0] out_grant;
  logic             out_load;

  assign out_taken      = out_pick & {LANES{c2v_valid && c2v_ready}};
  assign out_load       = !c2v_valid || c2v_ready;
  assign out_candidates = out_valid & ~out_taken;

  cnu_arbiter #(
    .WIDTH (LANES)
  ) u_output_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (out_candidates),
    .advance (out_load),
    .grant   (out_grant)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c2v_valid <= 1'b0;
      out_pick  <= '0;
    end else if (out_load) begin
      c2v_valid <= out_candidates != '0;
      out_pick  <= out_grant;
    end
  end

  always_comb begin
    c2v_layer  = 1'b0;
    c2v_check  = '0;
    c2v_edge   = '0;
    c2v_list   = '0;
    c2v_u_list = '0;
    for (int n = 0; n < LANES; n++) begin
      c2v_layer  = c2v_layer | (out_layer[n] & out_pick[n]);
      c2v_check  = c2v_check | (out_check[n] & {5{out_pick[n]}});
      c2v_edge   = c2v_edge | (out_edge[n] & {3{out_pick[n]}});
      c2v_list   = c2v_list | (out_list[n] & {LIST_W{out_pick[n]}});
      c2v_u_list = c2v_u_list | (out_u_list[n] & {LIST_W{out_pick[n]}});
    end
  end

  // ==========================================================================
  // Forward memory
  // ==========================================================================

  logic [LANES-1:0]      forward_grant;
  logic [LANE_BITS-1:0]  forward_lane;
  logic [2:0]            forward_granted_slot;
  logic [LANES-1:0]      read_issued;
  logic [2:0][LANES-1:0] read_return;

  cnu_arbiter #(
    .WIDTH (LANES)
  ) u_forward_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (forward_request),
    .advance (1'b1),
    .grant   (forward_grant)
  );

  assign forward_granted = forward_grant;

  always_comb begin
    forward_lane         = '0;
    forward_granted_slot = '0;
    fwd_we               = 1'b0;
    fwd_wdata            = '0;
    for (int n = 0; n < LANES; n++) begin
      if (forward_grant[n]) begin
        forward_lane         = forward_lane | LANE_BITS'(n);
        forward_granted_slot = forward_granted_slot | forward_slot[n];
      end
      fwd_we    = fwd_we | (forward_write[n] & forward_grant[n]);
      fwd_wdata = fwd_wdata | (forward_wdata[n] & {LIST_W{forward_grant[n]}});
    end
  end

  // Lane n holds F1 to F5 at 16n to 16n + 4
  assign fwd_ce   = forward_request != '0;
  assign fwd_addr = {forward_lane, 1'b0, forward_granted_slot};

  // Read data returns three cycles after the request
  assign read_issued = forward_grant & ~forward_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[1:0], read_issued};
    end
  end

  assign forward_valid = read_return[2];

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The register drives nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A forward list is split over the two 128x64 memories, so it is checked
  // whole here
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed && fwd_ce && fwd_we) begin
      forward_list_written: assert (list_valid(fwd_wdata))
        else $error("forward_list_written: %m wrote %h, which breaks the list rules", fwd_wdata);
    end
  end

endmodule
