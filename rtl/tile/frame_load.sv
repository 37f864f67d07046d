// ============================================================================
// frame_load.sv : inbound frame beats and configuration writes
// ============================================================================

module frame_load (
  input  logic         core_clk,
  input  logic         rst_n,

  // Inbound beat, registered at the tile port
  input  logic         frm_valid,
  input  logic         frm_cfg,
  input  logic [125:0] frm_data,

  // Buffer offered by capture
  input  logic [1:0]   load_buf,
  input  logic         load_ready,
  output logic         load_start,
  output logic [31:0]  load_seq,
  output logic         load_done,

  // Write port of the LOAD buffer
  output logic         load_we,
  output logic [1:0]   load_target,
  output logic [7:0]   load_addr,
  output logic [127:0] load_wdata,

  // Configuration writes
  output logic         cfg_we,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,

  output logic [7:0]   frames_loaded
);

  logic       frame_beat;
  logic       header;
  logic       last_beat;
  logic       writing;
  logic       discarding;
  logic [1:0] target;
  logic [7:0] address;

  assign frame_beat = frm_valid && !frm_cfg;
  assign header     = frame_beat && !writing && !discarding;
  assign last_beat  = frame_beat && (writing || discarding) && (address == 8'd255);

  // Frame sequencing
  // A header that finds no buffer starts a discarded frame. The array never
  // sends one, and skipping its 256 beats keeps the next header in step.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      discarding <= 1'b0;
      target     <= '0;
      address    <= '0;
    end else if (header) begin
      writing    <= load_ready;
      discarding <= !load_ready;
      target     <= load_buf;
      address    <= '0;
    end else if (frame_beat) begin
      address <= address + 8'd1;
      if (last_beat) begin
        writing    <= 1'b0;
        discarding <= 1'b0;
      end
    end
  end

  assign load_start = header && load_ready;
  assign load_seq   = frm_data[47:16];
  assign load_done  = last_beat && writing;

  // Buffer writes
  assign load_we     = frame_beat && writing;
  assign load_target = target;
  assign load_addr   = address;
  assign load_wdata  = {2'b00, frm_data[125:0]};

  // Configuration writes
  assign cfg_we    = frm_valid && frm_cfg;
  assign cfg_addr  = frm_data[7:0];
  assign cfg_wdata = frm_data[39:8];

  // Frame counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frames_loaded <= '0;
    end else if (load_done) begin
      frames_loaded <= frames_loaded + 8'd1;
    end
  end

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The register drives nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Every frame header finds a buffer, because the array deals a frame only
  // to a tile that shows frm_free
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed && header) begin
      frame_header_buffered: assert (load_ready)
        else $error("frame_header_buffered: %m header with no buffer, frame discarded");
    end
  end

endmodule
