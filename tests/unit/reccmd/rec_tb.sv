// Records bench: frame control, symbol closing, output queue and record stream.
`timescale 1ns/1ps

module rec_tb;
  import tsr_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  cfg_t                     cfg_shadow;
  cfg_t                     cfg_active;
  logic                     frame_cmd_valid = 1'b0;
  logic [7:0]               frame_cmd_seq = '0;
  logic [7:0]               frame_cmd_nsym = '0;
  logic [3:0]               frame_cmd_mask = '0;
  logic                     abort_cmd = 1'b0;
  logic                     cmd_drop;
  logic                     fe_hold = 1'b0;
  logic [INDEX_BITS-1:0]    wr_count = '0;
  logic                     count_ok = 1'b0;
  logic                     lock_valid = 1'b0;
  logic [INDEX_BITS-1:0]    lock_sym_start = '0;
  logic                     trk_overrun = 1'b0;
  logic [31:0]              trk_consumed = '0;
  logic [NUM_ANT-1:0]       trk_locked = '0;
  logic [NUM_ANT-1:0]       log_wr_valid = '0;
  logic [NUM_ANT-1:0][7:0]  log_wr_addr = '0;
  logic [NUM_ANT-1:0][31:0] log_wr_data = '0;
  logic                     frame_start;
  logic                     frame_active;
  logic [NUM_ANT-1:0]       frame_ant_mask;
  logic [INDEX_BITS-1:0]    frame_ref;
  logic                     frame_ref_valid;
  logic [7:0]               frame_nsym;
  logic [NUM_ANT-1:0]       tsl_men;
  logic [NUM_ANT-1:0]       tsl_wen;
  logic [NUM_ANT-1:0]       tsl_ren;
  logic [NUM_ANT-1:0][7:0]  tsl_addr;
  logic [NUM_ANT-1:0][31:0] tsl_din;
  logic [NUM_ANT-1:0][31:0] tsl_dout_q;
  logic [1:0]               frb_men;
  logic [1:0]               frb_wen;
  logic [1:0]               frb_ren;
  logic [1:0][7:0]          frb_addr;
  logic [1:0][63:0]         frb_din;
  logic [1:0][63:0]         frb_dout_q;
  logic [63:0]              rec_tdata;
  logic                     rec_tvalid;
  logic                     rec_tlast;
  logic                     rec_tready = 1'b0;

  rec_top dut (.*);

  // A drop can be raised in the cycle that the trailer takes the drop count
  logic drop_pulse = 1'b0;
  logic drop_on_head = 1'b0;
  logic head_write;

  assign head_write = |frb_wen && frb_din[0][63:56] == 8'h02;
  assign cmd_drop = drop_pulse || (drop_on_head && head_write);

  always @(posedge clk) begin
    if (head_write) drop_on_head <= 1'b0;
  end

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_tsl
    sram_1p_256x32 u_tsl (
      .clk(clk), .men(tsl_men[a]), .wen(tsl_wen[a]), .ren(tsl_ren[a]), .addr(tsl_addr[a]), .din(tsl_din[a]),
      .dout_q(tsl_dout_q[a])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_frb
    sram_1p_256x64 u_frb (
      .clk(clk), .men(frb_men[h]), .wen(frb_wen[h]), .ren(frb_ren[h]), .addr(frb_addr[h]), .din(frb_din[h]),
      .dout_q(frb_dout_q[h])
    );
  end

  always #3.6 clk = !clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // WRITER COUNT
  bit count_run = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (count_run) begin
      wr_count <= wr_count + 1'b1;
    end
  end

  // TRACKING MODEL
  // Antenna a logs symbol n 200 samples after R + 192 n, staggered by a samples on odd symbols, when the
  // symbol's pattern has the antenna.
  bit                    model_on = 1'b0;
  bit                    all_present = 1'b0;
  bit                    noise_on = 1'b0;
  bit                    sat_on = 1'b1;
  logic [INDEX_BITS-1:0] model_ref;
  logic [7:0]            model_seq;
  int                    model_nsym;
  int                    next_sym[NUM_ANT];
  bit                    consumed_run = 1'b0;

  function automatic logic [3:0] pattern(input int n);
    if (all_present) return 4'hF;
    if (n % 7 == 2) return 4'h0;
    return 4'((n * 11 + 5) % 15 + 1);
  endfunction

  function automatic logic [31:0] entry(input logic [7:0] seq, input int n, input int a);
    logic sat;
    logic [27:0] ts;
    sat = sat_on && (n + a) % 5 == 0;
    ts = 28'(n * 100003 + a * 7919 + int'(seq) * 13);
    return {1'b1, sat, 2'b00, ts};
  endfunction

  always @(posedge clk) begin
    logic [INDEX_BITS-1:0] rel;
    log_wr_valid <= '0;
    rel = wr_count - model_ref;
    if (model_on && count_ok) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        int n;
        int stagger;
        n = next_sym[a];
        stagger = n % 2 == 1 ? a : 0;
        if (n < model_nsym && int'(rel) == 192 * n + 200 + stagger) begin
          if (pattern(n)[a]) begin
            log_wr_valid[a] <= 1'b1;
            log_wr_addr[a] <= 8'(n);
            log_wr_data[a] <= entry(model_seq, n, a);
          end else if (n % 3 == 1) begin
            log_wr_valid[a] <= 1'b1;
            log_wr_addr[a] <= 8'(n);
            log_wr_data[a] <= {1'b0, 1'b1, 2'b11, 28'h0ABCDEF};
          end
          next_sym[a] = n + 1;
        end
      end
    end

    // Unrelated writes in the eight samples after every close time keep the log ports busy
    if (noise_on && int'(rel % 192) < 8) begin
      int a;
      a = int'(cycle % 4);
      log_wr_valid[a] <= 1'b1;
      log_wr_addr[a] <= 8'(240 + a);
      log_wr_data[a] <= 32'hFFFF_FFFF;
    end

    if (consumed_run && frame_active) begin
      trk_consumed <= trk_consumed + 32'd3;
    end
  end

  // LOG PORT MONITOR
  always @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      if (rst_n && log_wr_valid[a]) begin
        expect_true(tsl_men[a] && tsl_wen[a] && !tsl_ren[a] && tsl_addr[a] == log_wr_addr[a]
                    && tsl_din[a] == log_wr_data[a], "log write reaches its port in the cycle it comes");
      end
    end
  end

  // NO UNKNOWN CONTROLS
  always @(posedge clk) begin
    if (rst_n && $isunknown({rec_tvalid, rec_tlast, frame_start, frame_active, frame_ref_valid, tsl_men, tsl_wen,
                             tsl_ren, frb_men, frb_wen, frb_ren})) begin
      expect_true(1'b0, "control outputs known after reset");
    end
  end

  // CLOSE TIME MONITOR
  int close_late_max = 0;

  always @(posedge clk) begin
    if (rst_n && frame_ref_valid && tsl_ren[0] && tsl_addr[0] < 8'd240) begin
      logic [INDEX_BITS-1:0] due;
      logic [INDEX_BITS-1:0] late;
      due = frame_ref + INDEX_BITS'(192 * (int'(tsl_addr[0]) + 3));
      late = wr_count - due;
      expect_true(late < 18'd24, $sformatf("symbol %0d closes 0 to 24 samples after its time (%0d)",
                                           tsl_addr[0], $signed(late)));
      if (int'(late) > close_late_max) close_late_max = int'(late);
    end
  end

  // RECORD RECEIVER
  typedef struct {
    bit          trailer;
    logic [63:0] word[3];
    int          beats;
  } packet_t;

  packet_t     received[$];
  packet_t     partial;
  bit          stall_random = 1'b0;
  bit          stall_hold = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial.beats = 0;
    end else if (rec_tvalid && rec_tready) begin
      if (partial.beats == 0) begin
        partial.trailer = rec_tdata[63:56] == 8'h02;
        expect_true(rec_tdata[63:56] == 8'h01 || rec_tdata[63:56] == 8'h02, "packet code");
      end
      if (partial.beats < 3) partial.word[partial.beats] = rec_tdata;
      partial.beats++;
      if (rec_tlast) begin
        expect_true(partial.beats == (partial.trailer ? 2 : 3), "tlast on the packet's last beat");
        received.push_back(partial);
        partial.beats = 0;
      end else begin
        expect_true(partial.beats < (partial.trailer ? 2 : 3), "tlast present on the packet's last beat");
      end
    end
  end

  always @(negedge clk) begin
    if (stall_hold) begin
      rec_tready <= 1'b0;
    end else if (stall_random) begin
      rec_tready <= $urandom_range(0, 99) < 45;
    end else begin
      rec_tready <= 1'b1;
    end
  end

  // Once high, tvalid and the beat must hold until taken
  logic        valid_held = 1'b0;
  logic [64:0] beat_held;

  always @(posedge clk) begin
    if (rst_n && valid_held) begin
      expect_true(rec_tvalid && {rec_tlast, rec_tdata} == beat_held, "beat held until taken");
    end
    valid_held <= rst_n && rec_tvalid && !rec_tready;
    beat_held <= {rec_tlast, rec_tdata};
  end

  // Tracking state at each frame end, for the trailer checks
  typedef struct {
    logic [3:0]  locked;
    logic [31:0] consumed;
  } ending_t;

  ending_t endings[$];
  logic    was_active = 1'b0;

  always @(posedge clk) begin
    if (was_active && !frame_active) begin
      endings.push_back('{trk_locked, trk_consumed});
    end
    was_active <= frame_active && rst_n;
  end

  // Cycles from the first lock to the cycle of the trailer's second word
  int tracked_expected[$];
  int track_count = 0;
  bit tracking = 1'b0;
  bit head_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tracking = 1'b0;
      head_seen = 1'b0;
    end else begin
      if (tracking && dut.tracked_cycles != 32'(track_count)) begin
        expect_true(1'b0, $sformatf("tracked count %0d, %0d expected", dut.tracked_cycles, track_count));
      end
      if (head_seen && |frb_wen) begin
        tracked_expected.push_back(tracking ? track_count : 0);
        tracking = 1'b0;
      end
      head_seen = head_write;
      track_count++;
      if (lock_valid && frame_active && !frame_ref_valid) begin
        tracking = 1'b1;
        track_count = 1;
      end
    end
  end

  // STREAM RATE
  int     beats = 0;
  longint first_beat = 0;
  longint last_beat = 0;

  always @(posedge clk) begin
    if (rst_n && rec_tvalid && rec_tready) begin
      if (beats == 0) first_beat = cycle;
      last_beat = cycle;
      beats++;
    end
  end

  // SCENARIO HELPERS
  task automatic tick(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic frame_command(input logic [7:0] seq, input logic [7:0] nsym, input logic [3:0] mask);
    @(negedge clk);
    frame_cmd_valid = 1'b1;
    frame_cmd_seq = seq;
    frame_cmd_nsym = nsym;
    frame_cmd_mask = mask;
    @(negedge clk);
    frame_cmd_valid = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort_cmd = 1'b1;
    @(negedge clk);
    abort_cmd = 1'b0;
  endtask

  task automatic pulse_drop();
    @(negedge clk);
    drop_pulse = 1'b1;
    @(negedge clk);
    drop_pulse = 1'b0;
  endtask

  // Starts a frame and checks the start pulse, the mask and the active configuration
  task automatic start_frame(input logic [7:0] seq, input logic [7:0] nsym, input logic [3:0] mask);
    cfg_t taken;
    cfg_shadow.boot_code = {$urandom(), $urandom()};
    cfg_shadow.freq[2] = 20'($urandom());
    taken = cfg_shadow;
    trk_locked = '0;
    trk_consumed = '0;
    frame_command(seq, nsym, mask);
    expect_true(frame_start && frame_active, "frame_start pulse and frame_active on the cycle after the command");
    expect_true(cfg_active == taken && frame_ant_mask == mask && frame_nsym == nsym,
                "active configuration, mask and symbol count at frame start");
    @(negedge clk);
    expect_true(!frame_start, "frame_start lasts one cycle");
    cfg_shadow.boot_code = ~cfg_shadow.boot_code;
    cfg_shadow.gap_long = cfg_shadow.gap_long + 8'd1;
    model_seq = seq;
    model_nsym = nsym;
    tick(2);
    expect_true(cfg_active == taken, "active configuration held while the shadow changes");
  endtask

  task automatic lock(input int ahead, input logic [3:0] locked);
    @(negedge clk);
    model_ref = wr_count + INDEX_BITS'(ahead);
    lock_valid = 1'b1;
    lock_sym_start = model_ref;
    trk_locked = locked;
    for (int a = 0; a < NUM_ANT; a++) next_sym[a] = 0;
    model_on = 1'b1;
    consumed_run = 1'b1;
    @(negedge clk);
    lock_valid = 1'b0;
    lock_sym_start = ~lock_sym_start;
    expect_true(frame_ref_valid && frame_ref == model_ref, "frame_ref from the first lock");
  endtask

  task automatic second_lock();
    @(negedge clk);
    lock_valid = 1'b1;
    lock_sym_start = model_ref + 18'd55;
    @(negedge clk);
    lock_valid = 1'b0;
    expect_true(frame_ref == model_ref, "a later lock leaves frame_ref");
  endtask

  task automatic wait_samples(input int n);
    logic [INDEX_BITS-1:0] target;
    target = wr_count + INDEX_BITS'(n);
    while (wr_count != target) @(posedge clk);
  endtask

  task automatic wait_frame_end();
    int guard;
    guard = 0;
    while (frame_active && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    model_on = 1'b0;
    consumed_run = 1'b0;
  endtask

  function automatic int trailers();
    int count;
    count = 0;
    foreach (received[i]) begin
      if (received[i].trailer) count++;
    end
    return count;
  endfunction

  // A complete frame ends when its last symbol closes
  task automatic check_end_time(input string name);
    logic [INDEX_BITS-1:0] late;
    late = wr_count - (model_ref + INDEX_BITS'(192 * (model_nsym + 2)));
    expect_true(late < 18'd8, $sformatf("%s: frame ends %0d samples after the last close time", name,
                                        $signed(late)));
  endtask

  task automatic wait_trailer(input int max_cycles, input int count = 1);
    int guard;
    guard = 0;
    while (guard < max_cycles && trailers() < count) begin
      @(posedge clk);
      guard++;
    end
    expect_true(trailers() >= count, "trailer received");
  endtask

  // Checks the symbol records received against the model and the trailer against the frame
  task automatic check_frame(input string name, input logic [7:0] seq, input int closed, input logic [3:0] cause,
                             input int exp_written, input int exp_dropped, input int exp_cmd_drops,
                             input bit had_lock);
    int written;
    int nonempty;
    int last_sym;
    packet_t trailer;
    ending_t ending;
    int tracked;
    int n;
    bit flag;
    written = 0;
    nonempty = 0;
    last_sym = -1;
    n = 0;
    flag = 1'b0;
    for (int s = 0; s < closed; s++) begin
      if (pattern(s) != 4'h0) nonempty++;
`ifdef STEPPING_B
      for (int a = 0; a < NUM_ANT; a++) begin
        if (pattern(s)[a] && entry(seq, s, a)[30]) flag = 1'b1;
      end
`endif
    end
    trailer.trailer = 1'b0;
    while (received.size() != 0) begin
      packet_t p;
      logic [3:0] presence;
      logic [3:0] sat;
      logic [31:0] e[4];
      p = received.pop_front();
      if (p.trailer) begin
        trailer = p;
        break;
      end
      expect_true(p.word[0][55:48] == seq, {name, ": symbol records ahead of the frame's trailer"});
      n = int'(p.word[0][47:40]);
      expect_true(n > last_sym && n < closed, {name, ": records in symbol order, closed symbols only"});
      last_sym = n;
      for (int a = 0; a < NUM_ANT; a++) begin
        e[a] = pattern(n)[a] ? entry(seq, n, a) : 32'd0;
        presence[a] = pattern(n)[a];
        sat[a] = e[a][30];
      end
      expect_true(p.word[0] == {8'h01, seq, 8'(n), presence, sat, 32'd0}, {name, ": symbol record header"});
      expect_true(p.word[1] == {e[1], e[0]} && p.word[2] == {e[3], e[2]}, {name, ": symbol record entries"});
      written++;
    end
    expect_true(trailer.trailer && endings.size() != 0 && tracked_expected.size() != 0, {name, ": trailer"});
    ending = endings.pop_front();
    tracked = tracked_expected.pop_front();
    $display("%s: seq %h records %0d dropped %0d cause %0d command drops %0d tracked %0d", name, seq, written,
             trailer.word[0][39:32], trailer.word[0][27:24], trailer.word[0][15:8], trailer.word[1][31:0]);
    expect_true(trailer.word[0][63:56] == 8'h02 && trailer.word[0][55:48] == seq,
                {name, ": trailer code and sequence"});
    expect_true(int'(trailer.word[0][47:40]) == written, {name, ": trailer counts the records written"});
    if (exp_written >= 0) begin
      expect_true(written == exp_written, $sformatf("%s: %0d records written, %0d expected", name, written,
                                                    exp_written));
    end else begin
      expect_true(written == nonempty, $sformatf("%s: %0d records for %0d logged symbols", name, written, nonempty));
    end
    expect_true(int'(trailer.word[0][39:32]) == (exp_dropped >= 0 ? exp_dropped : nonempty - written),
                $sformatf("%s: dropped count %0d", name, trailer.word[0][39:32]));
    expect_true(trailer.word[0][31:28] == ending.locked, {name, ": locked mask"});
    expect_true(trailer.word[0][27:24] == cause, $sformatf("%s: end cause %0d", name, trailer.word[0][27:24]));
    expect_true(trailer.word[0][23] == flag, $sformatf("%s: saturation flag %0d, %0d expected", name,
                                                        trailer.word[0][23], flag));
    expect_true(trailer.word[0][22:16] == 7'd0 && trailer.word[0][7:0] == 8'd0, {name, ": spare and zero bits"});
    expect_true(int'(trailer.word[0][15:8]) == exp_cmd_drops, $sformatf("%s: command drops %0d", name,
                                                                          trailer.word[0][15:8]));
    if (had_lock) begin
      expect_true(trailer.word[1][63:32] == ending.consumed, {name, ": consumed samples"});
      expect_true(trailer.word[1][31:0] == 32'(tracked),
                  $sformatf("%s: tracked cycles %0d for %0d", name, trailer.word[1][31:0], tracked));
    end else begin
      expect_true(trailer.word[1] == 64'd0, {name, ": consumed and tracked zero without a lock"});
    end
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    tick(2);
    expect_true(!rec_tvalid && !frame_active, "rec_tvalid and frame_active low during reset");
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SCENARIOS
  initial begin
    cfg_shadow = '0;
    cfg_shadow.acq_timeout = 8'd8;
    wr_count = 18'h3FC00;              // wraps during the first frames
    do_reset();
    count_ok = 1'b1;
    count_run = 1'b1;
    tick(10);

    // An abort with no frame running does nothing
    pulse_abort();
    tick(50);
    expect_true(!rec_tvalid && !frame_active && received.size() == 0, "abort without a frame");

    // COMPLETE FRAME
    noise_on = 1'b1;
    pulse_drop();
    start_frame(8'h11, 8'd12, 4'hF);
    frame_command(8'h12, 8'd3, 4'h1);
    pulse_drop();
    wait_samples(300);
    lock(40, 4'hB);
    second_lock();
    frame_command(8'h13, 8'd3, 4'h1);
    wait_frame_end();
    check_end_time("complete");
    wait_trailer(2000);
    check_frame("complete", 8'h11, 12, 4'd0, -1, 0, 4, 1'b1);
    noise_on = 1'b0;

    // ACQUISITION TIME-OUT
    cfg_shadow.acq_timeout = 8'd2;
    begin
      logic [INDEX_BITS-1:0] begun;
      logic [INDEX_BITS-1:0] distance;
      start_frame(8'h21, 8'd5, 4'h3);
      begun = wr_count;
      wait_frame_end();
      distance = wr_count - begun;
      expect_true(distance >= 18'd380 && distance <= 18'd392, $sformatf("time-out after %0d samples", distance));
    end
    wait_trailer(2000);
    check_frame("time-out", 8'h21, 0, 4'd1, 0, 0, 0, 1'b0);

    // NO TIME-OUT WHEN ZERO
    cfg_shadow.acq_timeout = 8'd0;
    start_frame(8'h31, 8'd5, 4'hF);
    wait_samples(60000);
    expect_true(frame_active, "no time-out when ACQ_TIMEOUT is zero");
    pulse_abort();
    wait_frame_end();
    wait_trailer(2000);
    check_frame("no time-out", 8'h31, 0, 4'd2, 0, 0, 0, 1'b0);

    // ABORT AFTER SOME SYMBOLS
    cfg_shadow.acq_timeout = 8'd8;
    start_frame(8'h41, 8'd40, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);

    // A count that is not qualified closes nothing
    wait_samples(192 * 3 + 90);
    @(negedge clk);
    count_ok = 1'b0;
    wr_count = wr_count + 18'd3000;
    tick(10);
    @(negedge clk);
    wr_count = wr_count - 18'd3000;
    count_ok = 1'b1;
    wait_samples(192 * 6 + 6);
    drop_on_head = 1'b1;
    pulse_abort();
    wait_frame_end();
    wait_trailer(2000);
    check_frame("abort", 8'h41, 7, 4'd2, -1, 0, 0, 1'b1);

    // OVERRUN AND FRONT-END RESET
    start_frame(8'h51, 8'd40, 4'hF);
    wait_samples(100);
    lock(10, 4'h5);
    wait_samples(192 * 5 + 96);
    @(negedge clk);
    trk_overrun = 1'b1;
    fe_hold = 1'b0;
    @(negedge clk);
    trk_overrun = 1'b0;
    wait_frame_end();
    wait_trailer(2000);
    check_frame("overrun", 8'h51, 3, 4'd3, -1, 0, 1, 1'b1);

    start_frame(8'h61, 8'd40, 4'hF);
    wait_samples(100);
    lock(10, 4'h6);
    wait_samples(192 * 6 + 96);
    @(negedge clk);
    fe_hold = 1'b1;
    count_ok = 1'b0;
    count_run = 1'b0;
    trk_overrun = 1'b1;
    @(negedge clk);
    trk_overrun = 1'b0;
    wait_frame_end();
    wait_trailer(2000);
    check_frame("front-end reset", 8'h61, 4, 4'd4, -1, 0, 0, 1'b1);
    tick(20);
    wr_count = 18'd0;
    fe_hold = 1'b0;
    tick(5);
    count_ok = 1'b1;
    count_run = 1'b1;

    // A frame that starts during a front-end reset ends at once
    fe_hold = 1'b1;
    start_frame(8'h62, 8'd4, 4'hF);
    wait_frame_end();
    wait_trailer(200);
    check_frame("started in front-end reset", 8'h62, 0, 4'd4, 0, 0, 0, 1'b0);
    fe_hold = 1'b0;

    // RANDOM BACK-PRESSURE, LONGEST FRAME
    stall_random = 1'b1;
    // A distant first close makes the tracked count pass 2^16
    start_frame(8'h71, 8'd255, 4'hF);
    wait_samples(100);
    lock(20000, 4'hF);
    wait_frame_end();
    check_end_time("longest frame");
    wait_trailer(4000);
    check_frame("longest frame under random tready", 8'h71, 255, 4'd0, -1, 0, 0, 1'b1);
    stall_random = 1'b0;

    // QUEUE FULL
    // With tready low, the first record fills the prefetch, the second is partly read, and the written half
    // then takes 84 records before symbols are dropped; the trailer keeps its two words.
    stall_hold = 1'b1;
    all_present = 1'b1;
    start_frame(8'h81, 8'd120, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_frame_end();
    tick(20);

    // The next frame finds no room for symbols, and its trailer takes the last two words
    start_frame(8'h82, 8'd5, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_frame_end();
    tick(20);

    // A third trailer has no room and waits, and the frame command sent meanwhile is dropped
    start_frame(8'h83, 8'd5, 4'hF);
    wait_samples(50);
    pulse_abort();
    wait_frame_end();
    tick(20);
    frame_command(8'h84, 8'd5, 4'hF);
    expect_true(!frame_active && !frame_start, "frame command dropped while a trailer waits");
    tick(20);
    expect_true(received.size() == 0, "nothing leaves while tready is low");
    stall_hold = 1'b0;
    beats = 0;
    first_beat = 0;
    last_beat = 0;
    wait_trailer(3000, 3);
    expect_true(beats == 86 * 3 + 6 && last_beat - first_beat < longint'(beats + 12),
                $sformatf("full queue drains %0d beats in %0d cycles", beats, last_beat - first_beat + 1));
    check_frame("queue full", 8'h81, 120, 4'd0, 86, 34, 0, 1'b1);
    check_frame("no room", 8'h82, 5, 4'd0, 0, 5, 0, 1'b1);
    check_frame("waiting trailer", 8'h83, 0, 4'd2, 0, 0, 1, 1'b0);

    // A queue filled under back-pressure drains under random tready
    stall_hold = 1'b1;
    start_frame(8'h85, 8'd60, 4'hF);
    wait_samples(100);
    lock(10, 4'h7);
    wait_frame_end();
    tick(20);
    stall_hold = 1'b0;
    stall_random = 1'b1;
    wait_trailer(3000);
    check_frame("filled queue under random tready", 8'h85, 60, 4'd0, 60, 0, 0, 1'b1);
    stall_random = 1'b0;
    all_present = 1'b0;

    // RESET EMPTIES THE QUEUE
    stall_hold = 1'b1;
    start_frame(8'h91, 8'd6, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_frame_end();
    tick(20);
    expect_true(rec_tvalid, "records waiting before the reset");
    do_reset();
    stall_hold = 1'b0;
    model_on = 1'b0;
    tick(100);
    expect_true(!rec_tvalid && received.size() == 0, "queue empty after reset");
    endings.delete();
    tracked_expected.delete();

    // A frame after the reset runs normally
    start_frame(8'hA1, 8'd4, 4'hF);
    wait_samples(100);
    lock(10, 4'h9);
    wait_frame_end();
    wait_trailer(2000);
    check_frame("after reset", 8'hA1, 4, 4'd0, -1, 0, 0, 1'b1);

    // SATURATION BITS OF ABSENT ENTRIES
    // A filler entry without its valid bit still carries a saturation bit, which no record or flag may take.
    sat_on = 1'b0;
    start_frame(8'hB1, 8'd8, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_frame_end();
    wait_trailer(2000);
    check_frame("saturation bits of absent entries", 8'hB1, 8, 4'd0, -1, 0, 0, 1'b1);

    // RESET IN A FRAME
    // The reset cuts a frame whose symbols were saturated, and the next frame, with none, reports no saturation.
    sat_on = 1'b1;
    all_present = 1'b1;
    start_frame(8'hC1, 8'd20, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_samples(192 * 6);
    expect_true(frame_active && received.size() != 0, "records of the frame before the reset");
    do_reset();
    model_on = 1'b0;
    consumed_run = 1'b0;
    tick(100);
    expect_true(!rec_tvalid, "queue empty after a reset in a frame");
    received.delete();
    endings.delete();
    tracked_expected.delete();
    sat_on = 1'b0;
    all_present = 1'b0;
    start_frame(8'hC2, 8'd4, 4'hF);
    wait_samples(100);
    lock(10, 4'hF);
    wait_frame_end();
    wait_trailer(2000);
    check_frame("after a reset in a frame", 8'hC2, 4, 4'd0, -1, 0, 0, 1'b1);

    $display("latest close %0d samples after its time", close_late_max);
    $display("rec_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rec_tb failed");
    end
    $finish;
  end

endmodule
