// ============================================================================
// dealer_tb.sv : unit testbench of the frame dealer and reference FIFO
// ============================================================================

`timescale 1ns/1ps

module dealer_tb;

  localparam int TILES   = 8;
  localparam int COLUMNS = 4;
  localparam int FRAMES  = 24;

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         frm_valid;
  logic [127:0] frm_data;
  logic         frm_last;
  logic         frm_ready;
  logic         ref_valid;
  logic [63:0]  ref_data;
  logic         ref_last;
  logic         ref_ready;
  logic         symbol_take;
  logic         symbol_ready;
  logic [5:0]   symbol;
  logic         run_enable;
  logic [7:0]   tile_free;
  logic         cfg_valid;
  logic         cfg_bcast;
  logic [2:0]   cfg_tile;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         cfg_taken;
  logic         bus_valid;
  logic         bus_cfg;
  logic         bus_last;
  logic         bus_bcast;
  logic [2:0]   bus_tile;
  logic [125:0] bus_data;
  logic         frame_open;
  logic         frame_done;
  logic         frame_last_error;
  logic         reference_last_error;

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  ref_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
  ) u_dealer (
    .clk          (clk),
    .rst_n        (rst_n),
    .frm_valid    (frm_valid),
    .frm_list     (frm_data[119:0]),
    .frm_last     (frm_last),
    .frm_ready    (frm_ready),
    .symbol_ready (symbol_ready),
    .symbol       (symbol),
    .symbol_take  (symbol_take),
    .run_enable   (run_enable),
    .tile_free    (tile_free),
    .cfg_valid    (cfg_valid),
    .cfg_bcast    (cfg_bcast),
    .cfg_tile     (cfg_tile),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_taken    (cfg_taken),
    .bus_valid    (bus_valid),
    .bus_cfg      (bus_cfg),
    .bus_last     (bus_last),
    .bus_bcast    (bus_bcast),
    .bus_tile     (bus_tile),
    .bus_data     (bus_data),
    .frame_open   (frame_open),
    .frame_done   (frame_done),
    .last_error   (frame_last_error)
  );

  // ==========================================================================
  // Checks and stimulus data
  // ==========================================================================

  int passed;
  int failed;
  int seed;
  string ref_mode;
  int frame_gap;
  int misframe;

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

  logic [119:0]  lists[FRAMES][256];
  logic [1535:0] references[FRAMES];

  function automatic int low_entry(int symbols);
    return (6 * symbols) / 64;
  endfunction

  function automatic int high_entry(int n);
    return (6 * n + 5) / 64;
  endfunction

  // Last flags that disagree with the count. The last beat of frame 1, 5,
  // 9 and so on carries none, one other beat of frame 2, 6, 10 and so on
  // carries one, and +misframe=PERCENT flips more at random.
  function automatic bit flag_flipped(int f, int n, int beats);
    if (f % 4 == 1 && n == beats - 1) begin
      return 1'b1;
    end
    if (f % 4 == 2 && n == (7 * f) % (beats - 1)) begin
      return 1'b1;
    end
    return $urandom_range(0, 99) < misframe;
  endfunction

  // ==========================================================================
  // Link counts, kept at each rising edge
  // ==========================================================================

  int ref_beats;
  int frame_beats;
  int headers_seen;
  int frames_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_beats    <= 0;
      frame_beats  <= 0;
      frames_done  <= 0;
    end else begin
      if (ref_valid && ref_ready) begin
        ref_beats <= ref_beats + 1;
      end
      if (frm_valid && frm_ready) begin
        int f;
        int n;
        f = frame_beats / 256;
        n = frame_beats % 256;
        check(ref_beats > 24 * f + high_entry(n),
              $sformatf("frame %0d beat %0d taken before its reference symbol", f, n));
        frame_beats <= frame_beats + 1;
      end
      if (frame_done) begin
        frames_done <= frames_done + 1;
      end
    end
  end

  // ref_ready follows run_enable one cycle late
  logic run_enable_was;

  always @(posedge clk) begin
    run_enable_was <= rst_n && run_enable;
  end

  // The ready outputs follow exactly from the counts and the bus, checked
  // after the inputs driven at the falling edge have settled
  always @(negedge clk) begin
    #0.1;
    if (rst_n) begin
      int held;
      int f;
      int n;
      bit open;
      bit avail;
      held  = ref_beats - (24 * (frame_beats / 256) + low_entry(frame_beats % 256));
      check(ref_ready == (held < 24 && run_enable_was),
            $sformatf("ref_ready %b with %0d beats held, run_enable %b a cycle before",
                      ref_ready, held, run_enable_was));
      f     = frame_beats / 256;
      n     = frame_beats % 256;
      open  = headers_seen + int'(bus_valid && !bus_cfg && !frame_open_was) > f;
      avail = ref_beats > 24 * f + high_entry(n);
      check(frm_ready == (open && avail && run_enable),
            $sformatf("frm_ready %b open %b symbol %b run %b", frm_ready, open, avail, run_enable));
    end
  end

  // ==========================================================================
  // Framing check
  // ==========================================================================

  // A taken beat whose last flag disagrees with the link's count pulses that
  // link's last_error in the next cycle, and no other beat does
  bit frame_flag_wrong;
  bit reference_flag_wrong;
  int frame_flags_early;
  int frame_flags_missing;
  int frame_flags_right;
  int reference_flags_early;
  int reference_flags_missing;
  int reference_flags_right;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_flag_wrong     = 1'b0;
      reference_flag_wrong = 1'b0;
    end else begin
      bit at_end;

      check(frame_last_error == frame_flag_wrong,
            $sformatf("frame last_error %b after beat %0d, want %b",
                      frame_last_error, (frame_beats + 255) % 256, frame_flag_wrong));
      check(reference_last_error == reference_flag_wrong,
            $sformatf("reference last_error %b after beat %0d, want %b",
                      reference_last_error, (ref_beats + 23) % 24, reference_flag_wrong));

      frame_flag_wrong = 1'b0;
      if (frm_valid && frm_ready) begin
        at_end           = frame_beats % 256 == 255;
        frame_flag_wrong = frm_last != at_end;
        if (frame_flag_wrong && at_end) begin
          frame_flags_missing++;
        end else if (frame_flag_wrong) begin
          frame_flags_early++;
        end else if (at_end) begin
          frame_flags_right++;
        end
      end

      reference_flag_wrong = 1'b0;
      if (ref_valid && ref_ready) begin
        at_end               = ref_beats % 24 == 23;
        reference_flag_wrong = ref_last != at_end;
        if (reference_flag_wrong && at_end) begin
          reference_flags_missing++;
        end else if (reference_flag_wrong) begin
          reference_flags_early++;
        end else if (at_end) begin
          reference_flags_right++;
        end
      end
    end
  end

  // ==========================================================================
  // Tiles behind the spine
  // ==========================================================================

  // A beat reaches a tile of column c after c + 1 registers, and frm_free
  // comes back through c + 1 registers
  localparam int LINE = COLUMNS;

  logic [LINE-1:0] line_valid;
  logic [LINE-1:0] line_cfg;
  logic [LINE-1:0] line_last;
  logic [LINE-1:0] line_bcast;
  logic [2:0]      line_tile[LINE];
  logic [125:0]    line_data[LINE];
  logic [LINE-1:0] free_line[TILES];
  logic [TILES-1:0] free_port;
  bit              loading[TILES];
  int              load_index[TILES];
  int              load_frame[TILES];
  int              busy_cycles[TILES];
  int              headers_at[TILES];
  int              cfg_beats_at[TILES];
  int              expected_sequence;
  logic            frame_open_was;
  int              frame_beats_on_bus;

  always @(posedge clk) begin
    line_valid[0] <= rst_n && bus_valid;
    line_cfg[0]   <= bus_cfg;
    line_last[0]  <= bus_last;
    line_bcast[0] <= bus_bcast;
    line_tile[0]  <= bus_tile;
    line_data[0]  <= bus_data;
    for (int i = 1; i < LINE; i++) begin
      line_valid[i] <= line_valid[i-1];
      line_cfg[i]   <= line_cfg[i-1];
      line_last[i]  <= line_last[i-1];
      line_bcast[i] <= line_bcast[i-1];
      line_tile[i]  <= line_tile[i-1];
      line_data[i]  <= line_data[i-1];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int C = t % COLUMNS;

    always @(posedge clk) begin
      if (!rst_n) begin
        loading[t]     = 1'b0;
        busy_cycles[t] = 0;
        free_port[t]  <= 1'b0;
        free_line[t]  <= '0;
      end else begin
        if (line_valid[C] && (line_bcast[C] || line_tile[C] == 3'(t))) begin
          if (line_cfg[C]) begin
            check(!loading[t], $sformatf("configuration beat inside a frame at tile %0d", t));
            cfg_beats_at[t]++;
          end else if (!loading[t]) begin
            check(free_port[t], $sformatf("header at tile %0d while not free", t));
            check(!line_last[C], "last on a header");
            load_frame[t] = int'(line_data[C][47:16]);
            check(load_frame[t] == expected_sequence,
                  $sformatf("sequence number %0d, want %0d", load_frame[t], expected_sequence));
            expected_sequence++;
            loading[t]    = 1'b1;
            load_index[t] = 0;
            headers_at[t]++;
          end else begin
            int f;
            int n;
            f = load_frame[t];
            n = load_index[t];
            if (f < FRAMES) begin
              check(line_data[C][119:0] == lists[f][n], $sformatf("frame %0d beat %0d list", f, n));
              check(line_data[C][125:120] == references[f][6*n +: 6], $sformatf("frame %0d beat %0d reference", f, n));
            end
            check(line_last[C] == (n == 255), $sformatf("frame %0d last on beat %0d", f, n));
            load_index[t]++;
            if (n == 255) begin
              loading[t]     = 1'b0;
              busy_cycles[t] = $urandom_range(1, 400);
            end
          end
        end else if (!loading[t] && busy_cycles[t] > 0) begin
          busy_cycles[t]--;
        end
        // frm_free falls in the cycle after a header and rises when idle
        free_port[t] <= !loading[t] && busy_cycles[t] == 0
                     && !(line_valid[C] && !line_cfg[C] && (line_tile[C] == 3'(t)));
        free_line[t] <= {free_line[t][LINE-2:0], free_port[t]};
      end
    end

    assign tile_free[t] = free_line[t][C];
  end

  // Headers as seen on the dealer's bus
  always @(posedge clk) begin
    if (!rst_n) begin
      headers_seen <= 0;
    end else if (bus_valid && !bus_cfg && !frame_open_was) begin
      headers_seen <= headers_seen + 1;
    end
  end

  // A configuration beat leaves only between frames

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open_was     <= 1'b0;
      frame_beats_on_bus <= 0;
    end else if (bus_valid) begin
      if (bus_cfg) begin
        check(!frame_open_was, "configuration beat inside a frame on the bus");
      end else if (!frame_open_was) begin
        frame_open_was     <= 1'b1;
        frame_beats_on_bus <= 0;
      end else begin
        frame_beats_on_bus <= frame_beats_on_bus + 1;
        if (bus_last) begin
          frame_open_was <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  int   cfg_sent;
  logic cfg_taken_seen;

  task automatic send_frames(int first, int count);
    bit seen;
    for (int f = first; f < first + count; f++) begin
      for (int n = 0; n < 256; n++) begin
        while ($urandom_range(0, 99) < frame_gap) @(negedge clk);
        frm_valid = 1'b1;
        frm_data  = {8'hA5, lists[f][n]};
        frm_last  = (n == 255) ^ flag_flipped(f, n, 256);
        do begin
          #0.1;
          seen = frm_ready;
          @(negedge clk);
        end while (!seen);
        frm_valid = 1'b0;
      end
    end
  endtask

  task automatic send_references(int first, int count, string mode);
    bit seen;
    for (int f = first; f < first + count; f++) begin
      for (int b = 0; b < 24; b++) begin
        if (mode == "trailing") begin
          // Send each beat only once the frame link waits for it
          while (frame_beats < 256 * f + (64 * b) / 6) begin
            @(negedge clk);
          end
        end else if (mode == "random") begin
          while ($urandom_range(0, 99) < 30) @(negedge clk);
        end
        ref_valid = 1'b1;
        ref_data  = references[f][64*b +: 64];
        ref_last  = (b == 23) ^ flag_flipped(f, b, 24);
        do begin
          #0.1;
          seen = ref_ready;
          @(negedge clk);
        end while (!seen);
        ref_valid = 1'b0;
      end
    end
  endtask

  task automatic send_configuration(int count);
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(50, 900)) @(negedge clk);
      cfg_valid = 1'b1;
      cfg_bcast = 1'($urandom_range(0, 1));
      cfg_tile  = 3'($urandom);
      cfg_addr  = 8'($urandom);
      cfg_data  = $urandom;
      do @(negedge clk); while (!cfg_taken_seen);
      cfg_valid = 1'b0;
      cfg_sent++;
    end
  endtask

  always @(posedge clk) begin
    cfg_taken_seen <= cfg_taken;
    if (rst_n && cfg_taken) begin
      check(cfg_valid, "configuration taken without a request");
    end
  end

  // The beat that follows a taken configuration write
  always @(posedge clk) begin
    if (rst_n && bus_valid && bus_cfg) begin
      check(bus_data[7:0] == cfg_addr && bus_data[39:8] == cfg_data && bus_data[125:40] == '0,
            "configuration beat fields");
      check(bus_bcast == cfg_bcast && (cfg_bcast || bus_tile == cfg_tile), "configuration destination");
    end
  end

  task automatic toggle_run(int count);
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(200, 2000)) @(negedge clk);
      run_enable = 1'b0;
      repeat ($urandom_range(1, 60)) @(negedge clk);
      run_enable = 1'b1;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ref=%s", ref_mode)) ref_mode = "random";
    if (!$value$plusargs("gap=%d", frame_gap)) frame_gap = 10;
    if (!$value$plusargs("misframe=%d", misframe)) misframe = 1;
    void'($urandom(seed));

    for (int f = 0; f < FRAMES; f++) begin
      for (int n = 0; n < 256; n++) begin
        lists[f][n] = 120'({$urandom, $urandom, $urandom, $urandom});
        references[f][6*n +: 6] = 6'($urandom);
      end
    end

    rst_n      = 1'b0;
    frm_valid  = 1'b0;
    frm_data   = '0;
    frm_last   = 1'b0;
    ref_valid  = 1'b0;
    ref_data   = '0;
    ref_last   = 1'b0;
    run_enable = 1'b0;
    cfg_valid  = 1'b0;
    cfg_bcast  = 1'b0;
    cfg_tile   = '0;
    cfg_addr   = '0;
    cfg_data   = '0;
    expected_sequence = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Neither link takes a beat before run_enable
    frm_valid = 1'b1;
    frm_data  = {8'h00, lists[0][0]};
    ref_valid = 1'b1;
    ref_data  = references[0][63:0];
    repeat (100) @(negedge clk);
    check(frame_beats == 0 && ref_beats == 0, "no beat taken before run_enable");
    frm_valid = 1'b0;
    ref_valid = 1'b0;

    // ref_ready rises in the cycle after run_enable, and the reference then
    // fills exactly while no frame is offered
    run_enable = 1'b1;
    #0.1;
    check(!ref_ready, "ref_ready low in the cycle that sets run_enable");
    @(negedge clk);
    #0.1;
    check(ref_ready, "ref_ready high in the cycle after run_enable");
    send_references(0, 1, "early");
    repeat (100) @(negedge clk);
    check(ref_beats == 24, "one frame of reference held while frames wait");
    check(!ref_ready, "ref_ready low with the FIFO full");
    $display("dealer_tb: traffic from %0t", $time);

    // Main traffic, with configuration writes and run_enable toggles
    fork
      send_frames(0, FRAMES / 2);
      send_references(1, FRAMES / 2 - 1, ref_mode);
      send_configuration(6);
      toggle_run(3);
    join
    repeat (200) @(negedge clk);
    check(frames_done == FRAMES / 2, $sformatf("%0d frames done", frames_done));
    $display("dealer_tb: reset test from %0t", $time);

    // Reset in mid-traffic. The ready outputs fall at once, run_enable
    // returns to its reset value with the register that holds it, and the
    // sequence numbers start again from 0.
    fork
      send_references(FRAMES / 2, FRAMES / 2, ref_mode);
      send_frames(FRAMES / 2, FRAMES / 2);
      begin
        wait (frame_beats == 256 * (FRAMES / 2) + 100);
        @(negedge clk);
        #0.2;
        rst_n      = 1'b0;
        run_enable = 1'b0;
        #0.01;
        check(!frm_ready && !ref_ready, "ready outputs low at reset assertion");
        @(negedge clk);
        $display("dealer_tb: reset in mid-traffic at %0t", $time);
      end
    join_any
    disable fork;
    frm_valid = 1'b0;
    ref_valid = 1'b0;
    repeat (3) @(negedge clk);
    expected_sequence = 0;
    rst_n = 1'b1;
    #0.1;
    check(!frm_ready && !ref_ready, "ready outputs low in the first cycle after the release");

    // Both links restart at once and wait for run_enable
    fork
      send_references(0, FRAMES / 2, ref_mode);
      send_frames(0, FRAMES / 2);
      begin
        repeat (20) @(negedge clk);
        check(frame_beats == 0 && ref_beats == 0, "no beat taken after the release before run_enable");
        run_enable = 1'b1;
      end
    join
    repeat (200) @(negedge clk);
    check(frames_done == FRAMES / 2, $sformatf("%0d frames done after reset", frames_done));

    $display("dealer_tb: headers per tile %p", headers_at);
    $display("dealer_tb: frame flags early %0d, missing %0d, right %0d",
             frame_flags_early, frame_flags_missing, frame_flags_right);
    $display("dealer_tb: reference flags early %0d, missing %0d, right %0d",
             reference_flags_early, reference_flags_missing, reference_flags_right);
    check(frame_flags_early > 0 && frame_flags_missing > 0 && frame_flags_right > 0,
          "frame flags early, missing and right all seen");
    check(reference_flags_early > 0 && reference_flags_missing > 0 && reference_flags_right > 0,
          "reference flags early, missing and right all seen");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dealer_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dealer_tb timed out");
  end

endmodule
