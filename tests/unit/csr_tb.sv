// ============================================================================
// csr_tb.sv : unit testbench of the register port and registers
// ============================================================================

`timescale 1ns/1ps

module csr_tb;

  // ==========================================================================
  // Clocks, resets and units
  // ==========================================================================

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        core_rst_sync_n;
  logic        reg_rst_sync_n;
  logic        handshake_rst_sync_n;

  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        request;
  logic        access_write;
  logic [15:0] access_address;
  logic [13:0] access_data;
  logic        acknowledge;
  logic [31:0] read_data;

  logic        run_enable;
  logic        capture_failed;
  logic        capture_miscorrected;
  logic [7:0][31:0] tile_status;
  logic [7:0]  tile_idle;
  logic [2:0]  status_select;
  logic [31:0] status_word;
  logic        frame_open;
  logic        cfg_valid;
  logic        cfg_bcast;
  logic [2:0]  cfg_tile;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_taken;
  logic        frame_done;
  logic        sent_result;
  logic        sent_capture;
  logic [1:0]  sent_class;
  logic        sent_replay;
  logic [8:0]  sent_errors;
  logic [3:0]  sent_iterations;
  logic        frame_last_error;
  logic        reference_last_error;

  // Spine stand-in
  // The polled word comes back a few cycles after the select, as from the
  // spine's registers.
  logic [2:0][31:0] word_delay;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_idle[t] = tile_status[t][7];
    end
  end

  always_ff @(posedge core_clk) begin
    word_delay[0] <= tile_status[status_select];
    word_delay[1] <= word_delay[0];
    word_delay[2] <= word_delay[1];
  end

  assign status_word = word_delay[2];

  initial core_clk = 1'b0;
  always #0.588 core_clk = ~core_clk;

  // reg_clk runs at 5.0 ns with a phase that does not repeat against core_clk
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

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

  reset_sync u_handshake_reset (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (handshake_rst_sync_n)
  );

  csr_front u_front (
    .clk         (reg_clk),
    .rst_n       (reg_rst_sync_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata[13:0]),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .request     (request),
    .write       (access_write),
    .address     (access_address),
    .write_data  (access_data),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  csr_core #(
    .TILES (8)
  ) u_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .handshake_rst_n      (handshake_rst_sync_n),
    .request              (request),
    .write                (access_write),
    .address              (access_address),
    .write_data           (access_data),
    .acknowledge          (acknowledge),
    .read_data            (read_data),
    .run_enable           (run_enable),
    .capture_failed       (capture_failed),
    .capture_miscorrected (capture_miscorrected),
    .tile_idle            (tile_idle),
    .status_select        (status_select),
    .status_word          (status_word),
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
  // Checks
  // ==========================================================================

  int passed;
  int failed;
  int seed;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // Acknowledge rules seen from the host: it rises only during a request and
  // falls only after the request has fallen
  logic ack_was;
  logic req_was;
  int   acks;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (csr_ack && !ack_was) begin
        acks++;
        check(req_was, "acknowledge rose without a request");
      end
      if (!csr_ack && ack_was) begin
        check(!req_was, "acknowledge fell during the request");
      end
    end
    ack_was <= csr_ack;
    req_was <= csr_req;
  end

  // Register port outputs are low while reg_rst_n is low
  always @(negedge reg_clk) begin
    if (!reg_rst_n && $time > 1) begin
      check(!csr_ack && csr_rdata == '0, "register port outputs during reg reset");
    end
  end

  // ==========================================================================
  // Configuration beats, taken after a random delay
  // ==========================================================================

  typedef struct packed {
    logic        bcast;
    logic [2:0]  tile;
    logic [7:0]  addr;
    logic [31:0] data;
  } cfg_beat_t;

  cfg_beat_t cfg_seen[$];
  int        cfg_delay_max;
  int        cfg_wait;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cfg_taken <= 1'b0;
      cfg_wait  <= 0;
    end else begin
      cfg_taken <= 1'b0;
      if (cfg_valid && !cfg_taken) begin
        if (cfg_wait >= cfg_delay_max) begin
          cfg_taken <= 1'b1;
          cfg_seen.push_back({cfg_bcast, cfg_tile, cfg_addr, cfg_data});
          cfg_wait <= 0;
        end else begin
          cfg_wait <= cfg_wait + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Host tasks
  // ==========================================================================

  // One four-phase access, driven at the falling edge of reg_clk
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done);
    int cycles;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = data;
    csr_req   = 1'b1;
    cycles    = 0;
    done      = 1'b0;
    while (!csr_ack && cycles < 400) begin
      @(negedge reg_clk);
      cycles++;
    end
    rdata = csr_rdata;
    done  = csr_ack;
    repeat ($urandom_range(0, 3)) @(negedge reg_clk);
    check(!csr_ack || csr_rdata == rdata, "read data changed while acknowledged");
    csr_req = 1'b0;
    cycles  = 0;
    while (csr_ack && cycles < 400) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    access(1'b1, addr, data, rdata, done);
    check(done, $sformatf("write of %04h completed", addr));
    check(rdata == '0, $sformatf("write of %04h returned %08h", addr, rdata));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, '0, rdata, done);
    check(done, $sformatf("read of %04h completed", addr));
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] want, string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check(rdata == want, $sformatf("%s: read %04h = %08h, want %08h", what, addr, rdata, want));
  endtask

  task automatic expect_cfg(cfg_beat_t want, string what);
    repeat (cfg_delay_max + 8) @(posedge core_clk);
    if (cfg_seen.size() == 0) begin
      check(1'b0, $sformatf("%s: no configuration beat", what));
    end else begin
      cfg_beat_t got;
      got = cfg_seen.pop_front();
      check(got == want, $sformatf("%s: configuration beat %h, want %h", what, got, want));
    end
  endtask

  task automatic expect_no_cfg(string what);
    repeat (cfg_delay_max + 8) @(posedge core_clk);
    check(cfg_seen.size() == 0, $sformatf("%s: unexpected configuration beat", what));
    cfg_seen.delete();
  endtask

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    #0.01;
    repeat (cycles) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Events for the counters
  // ==========================================================================

  task automatic event_pulse(bit result, bit capture, int class_code, bit replay, int errors, int iterations);
    @(negedge core_clk);
    sent_result     = result;
    sent_capture    = capture;
    sent_class      = 2'(class_code);
    sent_replay     = replay;
    sent_errors     = 9'(errors);
    sent_iterations = 4'(iterations);
    @(negedge core_clk);
    sent_result  = 1'b0;
    sent_capture = 1'b0;
  endtask

  task automatic frame_pulse();
    @(negedge core_clk);
    frame_done = 1'b1;
    @(negedge core_clk);
    frame_done = 1'b0;
  endtask

  task automatic last_error_pulse(bit frame, bit reference);
    @(negedge core_clk);
    frame_last_error     = frame;
    reference_last_error = reference;
    @(negedge core_clk);
    frame_last_error     = 1'b0;
    reference_last_error = 1'b0;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CONTROL       = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] COMMAND       = 16'h0010;
  localparam logic [15:0] FRAMES        = 16'h0020;
  localparam logic [15:0] RESULTS       = 16'h0024;
  localparam logic [15:0] CORRECT       = 16'h0028;
  localparam logic [15:0] MISCORRECTED  = 16'h002C;
  localparam logic [15:0] FAILED        = 16'h0030;
  localparam logic [15:0] CAPTURES      = 16'h0034;
  localparam logic [15:0] REPLAYS       = 16'h0038;
  localparam logic [15:0] SYMBOL_ERRORS = 16'h003C;
  localparam logic [15:0] ITERATIONS    = 16'h0040;
  localparam logic [15:0] FRM_LAST      = 16'h0044;
  localparam logic [15:0] REF_LAST      = 16'h0048;

  function automatic logic [31:0] base_value(logic [31:0] data);
    return {18'd0, data[13:8], 3'd0, data[4:0]};
  endfunction

  task automatic registers_after_reset();
    expect_reg(ID, 32'h4E42_4C44, "ID");
    expect_reg(CONTROL, 32'h0000_0086, "CONTROL reset");
    expect_reg(STATUS, 32'h0000_0001, "STATUS reset");
    for (int a = 32'h20; a <= 32'h48; a += 4) begin
      expect_reg(16'(a), '0, "counter reset");
    end
    for (int k = 0; k < 16; k++) begin
      expect_reg(16'(16'h100 + 4 * k), '0, "BASE reset");
    end
  endtask

  task automatic register_map();
    logic [31:0] value;
    logic [31:0] base_shadow[16];

    registers_after_reset();

    // Unmapped, unaligned and read-only addresses
    expect_reg(16'h000C, '0, "unmapped");
    expect_reg(16'h004C, '0, "unmapped");
    expect_reg(16'h0102, '0, "unaligned");
    expect_reg(16'h0140, '0, "past BASE");
    expect_reg(16'h0220, '0, "past TILE_STATUS");
    expect_reg(16'h8004, '0, "high address");
    write_reg(ID, 32'hFFFF_FFFF);
    write_reg(FRAMES, 32'h1234_5678);
    write_reg(16'h0300, 32'h1);
    expect_reg(ID, 32'h4E42_4C44, "ID after write");
    expect_reg(FRAMES, '0, "FRAMES after write");
    expect_no_cfg("writes to read-only registers");

    // Base matrix while idle, each write broadcast once
    for (int k = 0; k < 16; k++) begin
      value = $urandom;
      base_shadow[k] = base_value(value);
      write_reg(16'(16'h100 + 4 * k), value);
      expect_cfg({1'b1, 3'd0, 8'(k), base_shadow[k]}, "BASE broadcast");
    end
    for (int k = 0; k < 16; k++) begin
      expect_reg(16'(16'h100 + 4 * k), base_shadow[k], "BASE readback");
    end
    expect_reg(STATUS, 32'h1, "no refusal");

    // Iteration limit while idle, and a CONTROL write that keeps it
    write_reg(CONTROL, 32'h0000_00C2);
    expect_cfg({1'b1, 3'd0, 8'h10, 32'd12}, "MAX_ITER broadcast");
    expect_reg(CONTROL, 32'h0000_00C2, "CONTROL");
    check(!run_enable && capture_failed && !capture_miscorrected, "CONTROL outputs");
    write_reg(CONTROL, 32'hFFFF_FFC5);
    expect_no_cfg("CONTROL without a new limit");
    expect_reg(CONTROL, 32'h0000_00C5, "CONTROL reserved bits");
    check(run_enable && !capture_failed && capture_miscorrected, "CONTROL outputs");

    // Refused while running: the registers keep their values
    write_reg(16'h0104, 32'h0000_3F1F);
    expect_no_cfg("BASE while running");
    expect_reg(16'h0104, base_shadow[1], "BASE kept while running");
    expect_reg(STATUS, 32'h3, "refusal while running");
    write_reg(CONTROL, 32'h0000_0035);
    expect_no_cfg("CONTROL limit while running");
    expect_reg(CONTROL, 32'h0000_00C5, "CONTROL kept while running");
    write_reg(STATUS, 32'h0000_0001);
    expect_reg(STATUS, 32'h3, "write 0 to the sticky bit");
    write_reg(STATUS, 32'h0000_0002);
    expect_reg(STATUS, 32'h1, "sticky bit cleared");

    // Refused while a tile is busy or a frame is being dealt
    write_reg(CONTROL, 32'h0000_00C4);
    tile_status[5][7] = 1'b0;
    repeat (4) @(posedge core_clk);
    expect_reg(STATUS, 32'h0, "a tile busy");
    write_reg(16'h0108, 32'h0000_0102);
    expect_no_cfg("BASE while a tile is busy");
    expect_reg(STATUS, 32'h2, "refusal while a tile is busy");
    tile_status[5][7] = 1'b1;
    write_reg(STATUS, 32'h2);
    frame_open = 1'b1;
    write_reg(CONTROL, 32'h0000_0084);
    expect_no_cfg("CONTROL limit while a frame is open");
    expect_reg(STATUS, 32'h3, "refusal while a frame is open");
    frame_open = 1'b0;
    write_reg(STATUS, 32'h2);
    expect_reg(16'h0108, base_shadow[2], "BASE kept while busy");

    // Commands go to one tile whatever the state
    write_reg(CONTROL, 32'h0000_00C5);
    for (int t = 0; t < 8; t++) begin
      value = $urandom;
      write_reg(COMMAND, value);
      expect_cfg({1'b0, value[2:0], 8'h11, 29'd0, value[10:8]}, "COMMAND");
    end
    expect_reg(COMMAND, '0, "COMMAND reads zero");
    write_reg(CONTROL, 32'h0000_00C4);

    // Tile status
    for (int t = 0; t < 8; t++) begin
      tile_status[t] = $urandom | 32'h80;
    end
    repeat (4) @(posedge core_clk);
    for (int t = 0; t < 8; t++) begin
      expect_reg(16'(16'h200 + 4 * t), tile_status[t], "TILE_STATUS");
    end

    // Counters
    begin
      int results;
      int correct;
      int miscorrected;
      int failed_count;
      int captures;
      int replays;
      int errors;
      int iterations;
      int frames;
      results = 0;
      correct = 0;
      miscorrected = 0;
      failed_count = 0;
      captures = 0;
      replays = 0;
      errors = 0;
      iterations = 0;
      frames = 0;
      for (int i = 0; i < 60; i++) begin
        case ($urandom_range(0, 2))
          0: begin
            frame_pulse();
            frames++;
          end
          1: begin
            event_pulse(1'b0, 1'b1, 0, 1'b0, 0, 0);
            captures++;
          end
          default: begin
            int c;
            int e;
            int it;
            bit r;
            c  = $urandom_range(0, 2);
            e  = $urandom_range(0, 256);
            it = $urandom_range(1, 15);
            r  = 1'($urandom_range(0, 1));
            event_pulse(1'b1, 1'b0, c, r, e, it);
            // A replay's result counts only in REPLAYS
            if (r) begin
              replays++;
            end else begin
              results++;
              errors += e;
              iterations += it;
              if (c == 0) correct++;
              if (c == 1) miscorrected++;
              if (c == 2) failed_count++;
            end
          end
        endcase
      end
      expect_reg(FRAMES, 32'(frames), "FRAMES");
      expect_reg(RESULTS, 32'(results), "RESULTS");
      expect_reg(CORRECT, 32'(correct), "CORRECT");
      expect_reg(MISCORRECTED, 32'(miscorrected), "MISCORRECTED");
      expect_reg(FAILED, 32'(failed_count), "FAILED");
      expect_reg(CAPTURES, 32'(captures), "CAPTURES");
      expect_reg(REPLAYS, 32'(replays), "REPLAYS");
      expect_reg(SYMBOL_ERRORS, 32'(errors), "SYMBOL_ERRORS");
      expect_reg(ITERATIONS, 32'(iterations), "ITERATIONS");
    end

    // Framing errors of the two links: sticky STATUS bits, cleared one at a
    // time by writing 1, and counters
    begin
      int frame_errors;
      int reference_errors;
      frame_errors     = 0;
      reference_errors = 0;
      expect_reg(STATUS, 32'h1, "no framing error");
      for (int i = 0; i < 20; i++) begin
        bit frame;
        bit reference;
        frame     = 1'($urandom_range(0, 1));
        reference = 1'($urandom_range(0, 1));
        last_error_pulse(frame, reference);
        frame_errors     += frame;
        reference_errors += reference;
      end
      last_error_pulse(1'b1, 1'b0);
      last_error_pulse(1'b0, 1'b1);
      frame_errors++;
      reference_errors++;
      expect_reg(FRM_LAST, 32'(frame_errors), "FRM_LAST_ERRORS");
      expect_reg(REF_LAST, 32'(reference_errors), "REF_LAST_ERRORS");
      expect_reg(STATUS, 32'hD, "both links misframed");
      write_reg(STATUS, 32'h4);
      expect_reg(STATUS, 32'h9, "frame link bit cleared");
      write_reg(STATUS, 32'h8);
      expect_reg(STATUS, 32'h1, "reference link bit cleared");
      last_error_pulse(1'b0, 1'b1);
      expect_reg(STATUS, 32'h9, "reference link misframed again");
      write_reg(STATUS, 32'hE);
      expect_reg(STATUS, 32'h1, "all sticky bits cleared");
      expect_reg(REF_LAST, 32'(reference_errors + 1), "REF_LAST_ERRORS kept by a clear");
    end
  endtask

  // A configuration write waits for the slot, and beats leave in order
  task automatic slot_order();
    logic [31:0] rdata;
    bit          done;
    write_reg(CONTROL, 32'h0000_0086);
    expect_cfg({1'b1, 3'd0, 8'h10, 32'd8}, "MAX_ITER back to 8");
    cfg_delay_max = 300;
    fork
      access(1'b1, COMMAND, 32'h0000_0103, rdata, done);
    join
    fork
      access(1'b1, COMMAND, 32'h0000_0204, rdata, done);
    join
    check(done, "second command completed");
    repeat (700) @(posedge core_clk);
    check(cfg_seen.size() == 2, "two commands delivered");
    if (cfg_seen.size() == 2) begin
      check(cfg_seen[0] == {1'b0, 3'd3, 8'h11, 32'd1}, "first command");
      check(cfg_seen[1] == {1'b0, 3'd4, 8'h11, 32'd2}, "second command");
    end
    cfg_seen.delete();
    cfg_delay_max = 3;
  endtask

  // A core reset at every core-cycle offset across a write and a read. Each
  // access completes once, and its outcome is either side of the reset.
  task automatic core_reset_sweep();
    logic [31:0] rdata;
    bit          done;
    int          acks_before;

    for (int offset = 0; offset < 48; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_reg(CONTROL, 32'h0000_0086);
        frame_pulse();
        frame_pulse();
        acks_before = acks;
        fork
          begin
            if (kind == 0) begin
              access(1'b1, CONTROL, 32'h0000_0083, rdata, done);
            end else begin
              access(1'b0, FRAMES, '0, rdata, done);
            end
          end
          begin
            @(posedge csr_req);
            repeat (offset) @(posedge core_clk);
            #0.2;
            pulse_core_reset(1 + offset % 4);
          end
        join
        check(done, $sformatf("access with a core reset at offset %0d", offset));
        check(acks == acks_before + 1, $sformatf("one acknowledge at offset %0d", offset));
        if (kind == 0) begin
          read_reg(CONTROL, rdata);
          check(rdata == 32'h83 || rdata == 32'h86,
                $sformatf("CONTROL %08h after a write at reset offset %0d", rdata, offset));
        end else begin
          check(rdata == 32'd2 || rdata == 32'd0,
                $sformatf("FRAMES %08h read at reset offset %0d", rdata, offset));
        end
      end
    end
    cfg_seen.delete();
  endtask

  // A reg reset at every reg-cycle offset across an access. The access may
  // be lost, the outputs are low from the assertion, and the port works
  // afterwards.
  task automatic reg_reset_sweep();
    logic [31:0] rdata;
    bit          done;

    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          access(1'b0, ID, '0, rdata, done);
        end
        begin
          @(posedge csr_req);
          repeat (offset) @(posedge reg_clk);
          #0.7;
          reg_rst_n = 1'b0;
          #0.01;
          check(!csr_ack && csr_rdata == '0, "outputs low at reg reset assertion");
          repeat (2) @(posedge reg_clk);
          #0.4;
          reg_rst_n = 1'b1;
        end
      join
      check(!done || rdata == 32'h4E42_4C44, $sformatf("read across reg reset at offset %0d", offset));
      expect_reg(CONTROL, 32'h86, "access after reg reset");
    end
  endtask

  // A request raised in the first reg_clk cycle after the reg reset is
  // released, while the core domain runs on
  task automatic first_cycle_after_reg_reset();
    int cycles;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.4;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #0.1;
    csr_write = 1'b0;
    csr_addr  = CONTROL;
    csr_req   = 1'b1;
    cycles    = 0;
    while (!csr_ack && cycles < 200) begin
      @(negedge reg_clk);
      cycles++;
    end
    check(csr_ack && csr_rdata == 32'h86, "read in the first cycle after reg reset");
    @(negedge reg_clk);
    csr_req = 1'b0;
    while (csr_ack) @(negedge reg_clk);
  endtask

  // A request raised in the first cycle after the core reset is released
  task automatic first_cycle_after_core_reset();
    logic [31:0] rdata;
    bit          done;
    write_reg(CONTROL, 32'h0000_0081);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge core_rst_sync_n);
    access(1'b0, CONTROL, '0, rdata, done);
    check(done && rdata == 32'h86, "read in the first cycle after core reset");
    access(1'b1, CONTROL, 32'h0000_0087, rdata, done);
    check(done, "write after core reset");
    expect_reg(CONTROL, 32'h87, "write after core reset took effect");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cfg_delay_max   = 3;
    core_rst_n      = 1'b0;
    reg_rst_n       = 1'b0;
    csr_req         = 1'b0;
    csr_write       = 1'b0;
    csr_addr        = '0;
    csr_wdata       = '0;
    frame_open      = 1'b0;
    frame_done      = 1'b0;
    sent_result     = 1'b0;
    sent_capture    = 1'b0;
    sent_class      = '0;
    sent_replay     = 1'b0;
    sent_errors     = '0;
    sent_iterations = '0;
    frame_last_error     = 1'b0;
    reference_last_error = 1'b0;
    for (int t = 0; t < 8; t++) begin
      tile_status[t] = 32'h80;
    end
    #30;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (4) @(posedge reg_clk);

    register_map();
    slot_order();
    core_reset_sweep();
    reg_reset_sweep();
    first_cycle_after_reg_reset();
    first_cycle_after_core_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "csr_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "csr_tb timed out");
  end

endmodule
