// Testbench of the top's clock gates, which must hold every gated clock still while no frame runs.
`timescale 1ns/1ps

module gating_tb;

  localparam int IDLE_CYCLES = 3000;
  localparam int SCAN_CYCLES = 50;
  localparam int GATES = 5;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;

  always #3.63635 clk_core = !clk_core;
  always #15.625 clk_fe = !clk_fe;

  // DEVICE
  // The front end writes throughout, so the ingress and the live reader run while the gates stay shut.
  logic [127:0] fe_data = '0;
  logic         fe_valid = 1'b0;
  logic         cmd_tready;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic [145:0] cap_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_out;

  tsr_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_fe    (clk_fe),
    .rst_fe_n  (rst_fe_n),
    .fe_data   (fe_data),
    .fe_valid  (fe_valid),
    .cmd_tdata ('0),
    .cmd_tvalid(1'b0),
    .cmd_tlast (1'b0),
    .cmd_tready(cmd_tready),
    .rec_tdata (rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tlast (rec_tlast),
    .rec_tready(1'b1),
    .cap_in    ('0),
    .cap_out   (cap_out),
    .scan_en   (scan_en),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always @(negedge clk_fe) begin
    fe_valid <= rst_fe_n;
    fe_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // GATED CLOCKS
  // A gated clock that is high shortly after the core clock's rising edge has passed that edge.
  logic [GATES-1:0] gated;
  int               passed [GATES];

  assign gated = {dut.gclk_boot, dut.gclk_ant};

  function automatic string gate_name(int gate);
    return gate == GATES - 1 ? "bootstrap detector" : $sformatf("antenna %0d", gate);
  endfunction

  task automatic count_edges(int cycles);
    for (int gate = 0; gate < GATES; gate++) begin
      passed[gate] = 0;
    end
    repeat (cycles) begin
      @(posedge clk_core);
      #1ns;
      for (int gate = 0; gate < GATES; gate++) begin
        passed[gate] += int'(gated[gate]);
      end
    end
  endtask

  // SCENARIO
  int errors = 0;

  initial begin
    repeat (5) @(negedge clk_core);
    rst_fe_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (100) @(negedge clk_core);

    // No frame runs, so no gate may pass an edge
    count_edges(IDLE_CYCLES);
    for (int gate = 0; gate < GATES; gate++) begin
      if (passed[gate] != 0) begin
        $display("ERROR the %s clock passed %0d edges in %0d idle cycles", gate_name(gate), passed[gate], IDLE_CYCLES);
        errors++;
      end
    end
    if (dut.ant_clock_en != '0) begin
      $display("ERROR antenna clock enables %b while idle", dut.ant_clock_en);
      errors++;
    end

    // The scan enable opens every gate, which shows that the count sees the edges
    @(negedge clk_core);
    scan_en = 1'b1;
    count_edges(SCAN_CYCLES);
    @(negedge clk_core);
    scan_en = 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (passed[gate] != SCAN_CYCLES) begin
        $display("ERROR the %s clock passed %0d edges in %0d cycles with scan_en high", gate_name(gate), passed[gate],
                 SCAN_CYCLES);
        errors++;
      end
    end

    $display("gating_tb: %0d idle cycles, %0d cycles with scan_en high, %0d errors", IDLE_CYCLES, SCAN_CYCLES, errors);
    if (errors != 0) begin
      $fatal(1, "gating_tb failed");
    end
    $finish;
  end

endmodule
