// ============================================================================
// csr_core.sv : array registers, counters and configuration writes
// ============================================================================

module csr_core #(
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  handshake_rst_n,

  // Request from the reg_clk domain, held stable while request is high
  input  logic                  request,
  input  logic                  write,
  input  logic [15:0]           address,
  input  logic [13:0]           write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // Control
  output logic                  run_enable,
  output logic                  capture_failed,
  output logic                  capture_miscorrected,

  // Tile and dealer state
  input  logic [TILES-1:0]      tile_idle,
  output logic [2:0]            status_select,
  input  logic [31:0]           status_word,
  input  logic                  frame_open,

  // Configuration write to the tiles
  output logic                  cfg_valid,
  output logic                  cfg_bcast,
  output logic [2:0]            cfg_tile,
  output logic [7:0]            cfg_addr,
  output logic [31:0]           cfg_data,
  input  logic                  cfg_taken,

  // Events for the counters
  input  logic                  frame_done,
  input  logic                  sent_result,
  input  logic                  sent_capture,
  input  logic [1:0]            sent_class,
  input  logic                  sent_replay,
  input  logic [8:0]            sent_errors,
  input  logic [3:0]            sent_iterations,
  input  logic                  frame_last_error,
  input  logic                  reference_last_error
);

  localparam logic [31:0] ID_VALUE = 32'h4E42_4C44;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_COMMAND       = 16'h0010;
  localparam logic [15:0] ADDR_FRAMES        = 16'h0020;
  localparam logic [15:0] ADDR_RESULTS       = 16'h0024;
  localparam logic [15:0] ADDR_CORRECT       = 16'h0028;
  localparam logic [15:0] ADDR_MISCORRECTED  = 16'h002C;
  localparam logic [15:0] ADDR_FAILED        = 16'h0030;
  localparam logic [15:0] ADDR_CAPTURES      = 16'h0034;
  localparam logic [15:0] ADDR_REPLAYS       = 16'h0038;
  localparam logic [15:0] ADDR_SYMBOL_ERRORS = 16'h003C;
  localparam logic [15:0] ADDR_ITERATIONS    = 16'h0040;
  localparam logic [15:0] ADDR_FRAME_LAST    = 16'h0044;
  localparam logic [15:0] ADDR_REF_LAST      = 16'h0048;

  localparam logic [4:0] TILE_MAX_ITER = 5'h10;
  localparam logic [4:0] TILE_COMMAND  = 5'h11;

  // The select runs east through one spine register per column and the
  // word comes back west the same way, so a read waits a fixed time after
  // the select last changed: 2 x 4 columns plus the tile's own registers.
  localparam int STATUS_WAIT = 15;

  // ==========================================================================
  // Handshake, reset with the register port
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    PERFORM,
    HOLD_ACK,
    FORWARD
  } handshake_state_t;

  handshake_state_t state;
  logic             select_tile_status;
  logic             request_sync;
  logic             access_write;
  logic [15:0]      access_address;
  logic [13:0]      access_data;
  logic             needs_slot;
  logic             perform;
  logic             write_command;
  logic             command_done;
  logic             core_running;
  logic [31:0]      read_value;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The core reset asserts asynchronously, and these registers outlive it.
  // They see it only through this synchronizer, so that every input of
  // theirs changes at a clock edge.
  sync_2ff u_core_running_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // The access is performed once the core domain is out of reset, and a
  // write that forwards a configuration beat waits for a free slot. A tile
  // status read waits until the polled status word has come back from the
  // selected tile's column.
  logic             status_settled;
  logic [3:0]       status_age;

  assign perform = state == PERFORM && core_running && !(needs_slot && cfg_valid)
                && !(select_tile_status && !access_write && !status_settled);

  // A COMMAND is acknowledged once its beat has left the slot and the status
  // poll has had the full wait since, which is longer than the beat's way to
  // the farthest tile, so that a status read after it shows its effect.
  assign write_command = access_write && access_address == ADDR_COMMAND;
  assign command_done  = !cfg_valid && status_age == 4'(STATUS_WAIT);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state       <= WAIT_REQUEST;
      acknowledge <= 1'b0;
      read_data   <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request_sync) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (perform && write_command) begin
            state <= FORWARD;
          end else if (perform) begin
            state       <= HOLD_ACK;
            acknowledge <= 1'b1;
            read_data   <= access_write ? 32'd0 : read_value;
          end
        end
        FORWARD: begin
          if (command_done) begin
            state       <= HOLD_ACK;
            acknowledge <= 1'b1;
            read_data   <= '0;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= WAIT_REQUEST;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access fields are stable once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state == WAIT_REQUEST && request_sync) begin
      access_write   <= write;
      access_address <= address;
      access_data    <= write_data;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       select_base;
  logic [3:0] base_index;
  logic [2:0] tile_index;

  assign select_base        = access_address[15:6] == 10'h004 && access_address[1:0] == 2'b00;
  assign select_tile_status = access_address[15:5] == 11'h010 && access_address[1:0] == 2'b00;
  assign base_index         = access_address[5:2];
  assign tile_index         = access_address[4:2];

  assign needs_slot = access_write
                   && (select_base
                    || access_address == ADDR_CONTROL
                    || access_address == ADDR_COMMAND);

  // ==========================================================================
  // Registers, reset with the core domain
  // ==========================================================================

  logic [3:0]          max_iterations;
  logic                refused;
  logic                frame_misframed;
  logic                reference_misframed;
  logic [15:0][10:0]   base;
  logic                all_idle;
  logic                config_open;
  logic                write_control;
  logic                write_base;

  assign all_idle = &tile_idle;

  // ==========================================================================
  // Tile status poll
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      status_select <= '0;
      status_age    <= '0;
    end else if (state == PERFORM && select_tile_status && status_select != tile_index) begin
      status_select <= tile_index;
      status_age    <= '0;
    end else if (state == FORWARD && cfg_valid) begin
      status_age <= '0;
    end else if (status_age != 4'(STATUS_WAIT)) begin
      status_age <= status_age + 4'd1;
    end
  end

  assign status_settled = status_age == 4'(STATUS_WAIT) && status_select == tile_index;

  // Base matrix and iteration limit change only while nothing runs
  assign config_open   = !run_enable && all_idle && !frame_open;
  assign write_control = perform && access_write && access_address == ADDR_CONTROL;
  assign write_base    = perform && access_write && select_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable           <= 1'b0;
      capture_failed       <= 1'b1;
      capture_miscorrected <= 1'b1;
      max_iterations       <= 4'd8;
      refused              <= 1'b0;
      frame_misframed      <= 1'b0;
      reference_misframed  <= 1'b0;
    end else begin
      if (write_control) begin
        if (access_data[7:4] == max_iterations || config_open) begin
          run_enable           <= access_data[0];
          capture_failed       <= access_data[1];
          capture_miscorrected <= access_data[2];
          max_iterations       <= access_data[7:4];
        end else begin
          refused <= 1'b1;
        end
      end
      if (write_base && !config_open) begin
        refused <= 1'b1;
      end
      if (perform && access_write && access_address == ADDR_STATUS && access_data[1]) begin
        refused <= 1'b0;
      end

      // A framing error in the same cycle as the clearing write stays set
      if (perform && access_write && access_address == ADDR_STATUS && access_data[2]) begin
        frame_misframed <= 1'b0;
      end
      if (frame_last_error) begin
        frame_misframed <= 1'b1;
      end
      if (perform && access_write && access_address == ADDR_STATUS && access_data[3]) begin
        reference_misframed <= 1'b0;
      end
      if (reference_last_error) begin
        reference_misframed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else if (write_base && config_open) begin
      base[base_index] <= {access_data[13:8], access_data[4:0]};
    end
  end

  // Configuration slot. Tile addresses need 5 bits, and the data of every
  // tile register fits the base entry's coefficient and shift fields.
  logic [4:0]  slot_addr;
  logic [10:0] slot_data;

  assign cfg_addr = {3'd0, slot_addr};
  assign cfg_data = {18'd0, slot_data[10:5], 3'd0, slot_data[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      if (cfg_taken) begin
        cfg_valid <= 1'b0;
      end
      if (write_base && config_open) begin
        cfg_valid <= 1'b1;
      end
      if (write_control && access_data[7:4] != max_iterations && config_open) begin
        cfg_valid <= 1'b1;
      end
      if (perform && write_command) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_base) begin
      cfg_bcast <= 1'b1;
      cfg_tile  <= '0;
      slot_addr <= {1'b0, base_index};
      slot_data <= {access_data[13:8], access_data[4:0]};
    end else if (write_control) begin
      cfg_bcast <= 1'b1;
      cfg_tile  <= '0;
      slot_addr <= TILE_MAX_ITER;
      slot_data <= {7'd0, access_data[7:4]};
    end else if (perform && write_command) begin
      cfg_bcast <= 1'b0;
      cfg_tile  <= access_data[2:0];
      slot_addr <= TILE_COMMAND;
      slot_data <= {8'd0, access_data[10:8]};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] frames;
  logic [31:0] results;
  logic [31:0] correct;
  logic [31:0] miscorrected;
  logic [31:0] failed;
  logic [31:0] captures;
  logic [31:0] replays;
  logic [31:0] symbol_errors;
  logic [31:0] iterations;
  logic [31:0] frame_last_errors;
  logic [31:0] reference_last_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames        <= '0;
      results       <= '0;
      correct       <= '0;
      miscorrected  <= '0;
      failed        <= '0;
      captures      <= '0;
      replays       <= '0;
      symbol_errors <= '0;
      iterations    <= '0;
    end else begin
      if (frame_done) begin
        frames <= frames + 32'd1;
      end
      if (sent_capture) begin
        captures <= captures + 32'd1;
      end
      // The error-rate counters take each channel frame once: a replay
      // decodes a held frame again, so its result counts only in REPLAYS
      if (sent_result && sent_replay) begin
        replays <= replays + 32'd1;
      end
      if (sent_result && !sent_replay) begin
        results       <= results + 32'd1;
        symbol_errors <= symbol_errors + 32'(sent_errors);
        iterations    <= iterations + 32'(sent_iterations);
        case (sent_class)
          2'd0:    correct      <= correct + 32'd1;
          2'd1:    miscorrected <= miscorrected + 32'd1;
          default: failed       <= failed + 32'd1;
        endcase
      end
    end
  end

  // Beats whose last flag disagrees with the link's own beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_errors     <= '0;
      reference_last_errors <= '0;
    end else begin
      if (frame_last_error) begin
        frame_last_errors <= frame_last_errors + 32'd1;
      end
      if (reference_last_error) begin
        reference_last_errors <= reference_last_errors + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (select_base) begin
      read_value = {18'd0, base[base_index][10:5], 3'd0, base[base_index][4:0]};
    end else if (select_tile_status) begin
      read_value = status_word;
    end else begin
      case (access_address)
        ADDR_ID:            read_value = ID_VALUE;
        ADDR_CONTROL:       read_value = {24'd0, max_iterations, 1'b0, capture_miscorrected,
                                          capture_failed, run_enable};
        ADDR_STATUS:        read_value = {28'd0, reference_misframed, frame_misframed, refused, all_idle};
        ADDR_FRAMES:        read_value = frames;
        ADDR_RESULTS:       read_value = results;
        ADDR_CORRECT:       read_value = correct;
        ADDR_MISCORRECTED:  read_value = miscorrected;
        ADDR_FAILED:        read_value = failed;
        ADDR_CAPTURES:      read_value = captures;
        ADDR_REPLAYS:       read_value = replays;
        ADDR_SYMBOL_ERRORS: read_value = symbol_errors;
        ADDR_ITERATIONS:    read_value = iterations;
        ADDR_FRAME_LAST:    read_value = frame_last_errors;
        ADDR_REF_LAST:      read_value = reference_last_errors;
        default:            read_value = '0;
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks wait until a reset has reached the unit, because gate-level
  // runs start from any state. The registers drive nothing but the checks.
  logic        checks_armed = 1'b0;
  logic        perform_mid;
  logic        command_done_mid;
  logic [31:0] read_value_mid;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The handshake registers outlive a core reset, so their inputs may change
  // only at rising edges. Each is taken at the falling edge and compared at
  // the next rising one, which shows a change in the second half of a cycle.
  always_ff @(negedge clk) begin
    perform_mid      <= perform;
    command_done_mid <= command_done;
    read_value_mid   <= read_value;
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      handshake_inputs_clocked: assert (perform == perform_mid && command_done == command_done_mid
                                        && read_value == read_value_mid)
        else $error("handshake_inputs_clocked: %m an input of the handshake registers changed between clock edges");
    end
  end

endmodule
