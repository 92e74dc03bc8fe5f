`timescale 1ns/1ps

module clampcount_tb;

  localparam int RANDOM_CYCLES = 5000;
  localparam logic [6:0] FULL = 7'd127;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // DEVICE
  logic       rst_n = 1'b0;
  logic       frame_start = 1'b0;
  logic       frame_active = 1'b0;
  logic       corr_valid = 1'b0;
  logic       corr_limit = 1'b0;
  logic [6:0] clamp_count;

  rec_clamp_count dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .frame_active(frame_active),
    .corr_valid  (corr_valid),
    .corr_limit  (corr_limit),
    .clamp_count (clamp_count)
  );

  // CYCLE MODEL
  logic [6:0] expected = '0;

  function automatic logic [6:0] next_count(logic [6:0] count);
    if (!rst_n || frame_start) begin
      return '0;
    end
    if (frame_active && corr_valid && corr_limit && count != FULL) begin
      return count + 7'd1;
    end
    return count;
  endfunction

  // RESULTS
  string section = "";
  int    section_errors = 0;
  int    errors = 0;
  int    step_errors = 0;
  int    cycles = 0;

  task automatic error(string text);
    $display("ERROR %s cycle %0d: %s", section, cycles, text);
    section_errors++;
    errors++;
  endtask

  task automatic begin_section(string name);
    section = name;
    section_errors = 0;
  endtask

  task automatic end_section();
    if (section_errors == 0) begin
      $display("PASS %s", section);
    end else begin
      $display("FAIL %s (%0d errors)", section, section_errors);
    end
  endtask

  task automatic expect_count(logic [6:0] value, string what);
    if (clamp_count != value) begin
      error($sformatf("%s: clamp_count %0d, expected %0d", what, clamp_count, value));
    end
  endtask

  // CYCLE
  // The inputs change at the falling edge and the count is compared with the model just after the rising
  // edge, so every task returns 1 ns after a rising edge. A step other than hold, +1 or a clear to 0 is an
  // error of its own, whatever the model says.
  int saturated_steps = 0;
  int loaded_clears = 0;
  int releases = 0;

  task automatic cycle(logic start, logic active, logic valid, logic limit, logic reset_n = 1'b1);
    logic [6:0] previous;
    @(negedge clk);
    if (reset_n && !rst_n) begin
      releases++;
    end
    rst_n = reset_n;
    frame_start = start;
    frame_active = active;
    corr_valid = valid;
    corr_limit = limit;
    previous = clamp_count;
    if (reset_n && active && valid && limit) begin
      if (start && previous != '0) begin
        loaded_clears++;
      end
      if (!start && previous == FULL) begin
        saturated_steps++;
      end
    end

    @(posedge clk);
    expected = next_count(expected);
    #1ns;
    cycles++;
    if (clamp_count != expected) begin
      error($sformatf("clamp_count %0d, expected %0d (rst_n %b start %b active %b valid %b limit %b)",
                      clamp_count, expected, reset_n, start, active, valid, limit));
    end
    if (clamp_count != previous && clamp_count != previous + 7'd1 && clamp_count != '0) begin
      $display("ERROR one_step cycle %0d: clamp_count moved from %0d to %0d", cycles, previous, clamp_count);
      step_errors++;
      errors++;
    end
  endtask

  task automatic cycles_of(int count, logic start, logic active, logic valid, logic limit);
    repeat (count) cycle(start, active, valid, limit);
  endtask

  // The reset falls the given time after the last check, between two rising edges, and must clear the count
  // before the next edge. It stays low until the next cycle that is called with reset_n high.
  task automatic reset_within_cycle(int delay_ps);
    #(delay_ps * 1ps);
    rst_n = 1'b0;
    expected = '0;
    #100ps;
    expect_count('0, "100 ps after an asynchronous reset");
  endtask

  // RESET
  task automatic check_reset();
    begin_section("reset");
    repeat (3) cycle(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    expect_count('0, "reset held over three counting edges");
    cycle(1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd1, "first edge after the release, counting");
    cycles_of(39, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd40, "counting after the release");

    reset_within_cycle(1500);
    repeat (3) cycle(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    expect_count('0, "reset in mid-count held over three counting edges");
    cycle(1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd1, "first edge after a mid-count reset, counting");
    cycles_of(20, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd21, "counting after a mid-count reset");

    reset_within_cycle(8500);
    cycle(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count('0, "first edge after the release, frame start and counting");
    cycle(1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd1, "counting after the frame start");

    reset_within_cycle(4000);
    cycle(1'b0, 1'b0, 1'b1, 1'b1);
    expect_count('0, "first edge after the release, no frame");
    cycles_of(5, 1'b0, 1'b1, 1'b1, 1'b0);
    expect_count('0, "first edges after the release, no limit");
    cycles_of(2, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd2, "counting after an idle release");

    // Reset falling within the same cycle as its release
    reset_within_cycle(500);
    cycles_of(4, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd4, "counting after a short reset");
    end_section();
  endtask

  // COUNT CONDITION
  // Every combination of the three terms, held six cycles and then one cycle at a time.
  task automatic check_condition();
    logic [6:0] value;
    begin_section("count_condition");
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    cycles_of(10, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd10, "ten counting cycles");
    value = 7'd10;

    for (int terms = 0; terms < 8; terms++) begin
      logic [2:0] bits = 3'(terms);
      cycles_of(6, 1'b0, bits[2], bits[1], bits[0]);
      if (bits == 3'b111) begin
        value += 7'd6;
      end
      expect_count(value, $sformatf("active %b valid %b limit %b for six cycles", bits[2], bits[1], bits[0]));
    end

    for (int round = 0; round < 8; round++) begin
      for (int terms = 0; terms < 8; terms++) begin
        logic [2:0] bits = 3'(terms);
        cycle(1'b0, bits[2], bits[1], bits[0]);
        if (bits == 3'b111) begin
          value += 7'd1;
        end
        expect_count(value, $sformatf("active %b valid %b limit %b for one cycle", bits[2], bits[1], bits[0]));
      end
    end
    end_section();
  endtask

  // VALID TERM
  // A clamped value sits in the correction register while its valid bit is low, between frames and in one.
  task automatic check_valid_term();
    begin_section("valid_term");
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    cycles_of(3, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd3, "three counting cycles");
    cycles_of(300, 1'b0, 1'b0, 1'b0, 1'b1);
    expect_count(7'd3, "limit without valid for 300 cycles between frames");

    cycle(1'b1, 1'b1, 1'b0, 1'b1);
    cycles_of(300, 1'b0, 1'b1, 1'b0, 1'b1);
    expect_count('0, "limit without valid for 300 cycles in a frame");
    cycles_of(50, 1'b0, 1'b1, 1'b1, 1'b0);
    expect_count('0, "valid without limit for 50 cycles in a frame");

    for (int index = 0; index < 300; index++) begin
      cycle(1'b0, 1'b1, index % 7 == 3, 1'b1);
    end
    expect_count(7'd43, "limit held, valid every seventh cycle for 300 cycles");
    end_section();
  endtask

  // FRAME WINDOW
  task automatic check_frame_window();
    begin_section("frame_window");
    cycle(1'b1, 1'b0, 1'b0, 1'b0);
    cycles_of(200, 1'b0, 1'b0, 1'b1, 1'b1);
    expect_count('0, "valid and limit for 200 cycles between frames");

    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    cycles_of(20, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd20, "twenty counting cycles");
    cycles_of(100, 1'b0, 1'b0, 1'b1, 1'b1);
    expect_count(7'd20, "valid and limit for 100 cycles after the frame's end");
    repeat (100) cycle(1'b0, 1'b0, 1'($urandom), 1'($urandom));
    expect_count(7'd20, "random valid and limit for 100 cycles after the frame's end");
    cycles_of(50, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_count(7'd20, "idle for 50 cycles after the frame's end");

    // Abort with a limited correction still in the loop's pipeline
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count('0, "frame start after a held count");
    cycles_of(5, 1'b0, 1'b1, 1'b1, 1'b1);
    cycles_of(15, 1'b0, 1'b0, 1'b0, 1'b1);
    cycle(1'b0, 1'b0, 1'b1, 1'b1);
    expect_count(7'd5, "limited correction 16 cycles after an abort");
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 200; index++) begin
      cycle(1'b0, 1'b1, index % 3 == 0, 1'b0);
    end
    expect_count('0, "frame without a limited correction after an abort");
    cycle(1'b0, 1'b0, 1'b0, 1'b0);

    // A frame that ends at once
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    cycles_of(20, 1'b0, 1'b0, 1'b1, 1'b1);
    expect_count('0, "frame that ends at once, then valid and limit");
    end_section();
  endtask

  // CLEAR PRIORITY
  task automatic check_clear_priority();
    begin_section("clear_priority");
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    cycles_of(9, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd9, "nine counting cycles");
    cycle(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count('0, "frame start with the count condition");
    cycle(1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd1, "one counting cycle after the frame start");
    cycles_of(2, 1'b1, 1'b1, 1'b1, 1'b1);
    expect_count('0, "two frame starts in a row with the count condition");
    cycle(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count('0, "frame start with the count condition on a zero count");

    for (int terms = 0; terms < 8; terms++) begin
      logic [2:0] bits = 3'(terms);
      cycles_of(3, 1'b0, 1'b1, 1'b1, 1'b1);
      cycle(1'b1, bits[2], bits[1], bits[0]);
      expect_count('0, $sformatf("frame start with active %b valid %b limit %b", bits[2], bits[1], bits[0]));
    end
    end_section();
  endtask

  // SATURATION
  task automatic check_saturation();
    begin_section("saturation");
    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    for (int step = 1; step <= 127; step++) begin
      cycle(1'b0, 1'b1, 1'b1, 1'b1);
      expect_count(7'(step), "counting up to the limit");
    end
    cycles_of(60, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(FULL, "sixty counting cycles at the limit");
    repeat (100) cycle(1'b0, 1'b1, 1'($urandom), 1'($urandom));
    expect_count(FULL, "random valid and limit at the limit");
    cycles_of(20, 1'b0, 1'b0, 1'b1, 1'b1);
    expect_count(FULL, "held at the limit after the frame's end");

    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    expect_count('0, "frame start at the limit");
    cycles_of(3, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd3, "counting again after a frame start");

    cycles_of(130, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(FULL, "back at the limit");
    cycle(1'b1, 1'b1, 1'b1, 1'b1);
    expect_count('0, "frame start with the count condition at the limit");
    cycles_of(130, 1'b0, 1'b1, 1'b1, 1'b1);
    reset_within_cycle(3000);
    cycle(1'b0, 1'b1, 1'b1, 1'b1);
    expect_count(7'd1, "counting again after a reset at the limit");

    cycle(1'b1, 1'b1, 1'b0, 1'b0);
    for (int index = 0; index < 400; index++) begin
      cycle(1'b0, 1'b1, 1'(index % 2), 1'b1);
    end
    expect_count(FULL, "200 limited corrections among 400 cycles");
    end_section();
  endtask

  // RANDOM
  // Long frames with valid and limit nearly always high, frames of random length (zero included) and density,
  // idle gaps with their own density, a frame start now and then inside a frame, and asynchronous resets at
  // random times. The run must reach the limit, clear a loaded count with the count condition present and
  // release a reset, or it tested too little.
  task automatic check_random();
    logic in_frame = 1'b0;
    int   remaining = 0;
    int   valid_percent = 50;
    int   limit_percent = 50;
    int   densities[4] = '{0, 20, 80, 99};
    int   releases_before = releases;
    begin_section("random");
    saturated_steps = 0;
    loaded_clears = 0;

    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      logic start = 1'b0;
      logic active;
      if (in_frame) begin
        if (remaining == 0) begin
          in_frame = 1'b0;
        end else begin
          remaining--;
          start = $urandom_range(199) == 0;
        end
      end else if ($urandom_range(15) == 0) begin
        start = 1'b1;
        in_frame = 1'b1;
        if ($urandom_range(2) == 0) begin
          remaining = $urandom_range(400, 150);
          valid_percent = densities[3];
          limit_percent = densities[3];
        end else begin
          remaining = $urandom_range(150);
          valid_percent = densities[$urandom_range(3)];
          limit_percent = densities[$urandom_range(3)];
        end
      end
      if (!in_frame && $urandom_range(7) == 0) begin
        valid_percent = $urandom_range(100);
        limit_percent = $urandom_range(100);
      end
      active = start ? 1'($urandom) : in_frame;
      cycle(start, active, $urandom_range(99) < valid_percent, $urandom_range(99) < limit_percent);

      if ($urandom_range(399) == 0) begin
        reset_within_cycle($urandom_range(8800, 100));
        repeat ($urandom_range(3)) cycle(1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), 1'b0);
      end
    end

    if (saturated_steps == 0 || loaded_clears == 0 || releases == releases_before) begin
      error($sformatf("coverage: %0d steps at the limit, %0d loaded clears, %0d reset releases",
                      saturated_steps, loaded_clears, releases - releases_before));
    end
    $display("random: %0d steps at the limit, %0d loaded clears, %0d reset releases",
             saturated_steps, loaded_clears, releases - releases_before);
    end_section();
  endtask

  // RUN
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    @(posedge clk);
    #1ns;

    check_reset();
    check_condition();
    check_valid_term();
    check_frame_window();
    check_clear_priority();
    check_saturation();
    check_random();

    if (step_errors == 0) begin
      $display("PASS one_step");
    end else begin
      $display("FAIL one_step (%0d errors)", step_errors);
    end
    $display("clampcount_tb: seed %0d, %0d cycles, %0d errors", seed, cycles, errors);
    if (errors != 0) begin
      $fatal(1, "clampcount_tb failed");
    end
    $finish;
  end

endmodule
