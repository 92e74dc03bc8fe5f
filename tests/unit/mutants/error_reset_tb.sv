// Unit testbench of the loop error unit's asynchronous reset, which must clear every output as it falls.
`timescale 1ns/1ps

module error_reset_tb;

  localparam int RESETS = 400;
  localparam int OUTPUT_BITS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = !clk;

  // DEVICE
  logic               in_valid = 1'b0;
  logic [1:0]         in_ant = '0;
  logic               in_sat = 1'b0;
  logic signed [11:0] early_i = '0;
  logic signed [11:0] early_q = '0;
  logic signed [11:0] late_i = '0;
  logic signed [11:0] late_q = '0;
  logic               out_valid;
  logic [1:0]         out_ant;
  logic               out_sat;
  logic [8:0]         out_quotient;
  logic               out_negative;
  logic               out_zero;
  logic               out_full;

  loop_error dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ant      (in_ant),
    .in_sat      (in_sat),
    .early_i     (early_i),
    .early_q     (early_q),
    .late_i      (late_i),
    .late_q      (late_q),
    .out_valid   (out_valid),
    .out_ant     (out_ant),
    .out_sat     (out_sat),
    .out_quotient(out_quotient),
    .out_negative(out_negative),
    .out_zero    (out_zero),
    .out_full    (out_full)
  );

  logic [OUTPUT_BITS-1:0] outputs;

  assign outputs = {out_valid, out_ant, out_sat, out_quotient, out_negative, out_zero, out_full};

  // STIMULUS
  // Both arms are zero now and then, and one arm alone, so that the zero and full flags are set too.
  int seed = 1;

  function automatic logic signed [11:0] arm_value(logic zero);
    return zero ? 12'sd0 : 12'($urandom);
  endfunction

  always @(negedge clk) begin
    automatic int choice = $urandom_range(7);
    in_valid <= $urandom_range(1);
    in_ant <= 2'($urandom);
    in_sat <= $urandom_range(1);
    early_i <= arm_value(choice == 0 || choice == 1);
    early_q <= arm_value(choice == 0 || choice == 1);
    late_i <= arm_value(choice == 0 || choice == 2);
    late_q <= arm_value(choice == 0 || choice == 2);
  end

  // CHECKS
  // The reset falls a random time after a rising edge and is checked before the next one. A set bit that the
  // reset leaves standing is an error. Each output bit must have been seen set at some reset, or the run did
  // not test it.
  int                     errors = 0;
  logic [OUTPUT_BITS-1:0] seen_set = '0;

  function automatic string named(logic [OUTPUT_BITS-1:0] bits);
    string text = "";
    if (bits[15]) text = {text, " out_valid"};
    if (bits[14:13] != '0) text = {text, " out_ant"};
    if (bits[12]) text = {text, " out_sat"};
    if (bits[11:3] != '0) text = {text, " out_quotient"};
    if (bits[2]) text = {text, " out_negative"};
    if (bits[1]) text = {text, " out_zero"};
    if (bits[0]) text = {text, " out_full"};
    return text;
  endfunction

  task automatic reset_between_edges(int index);
    logic [OUTPUT_BITS-1:0] earlier;
    @(posedge clk);
    #($urandom_range(3000, 200) * 1ps);
    earlier = outputs;
    seen_set |= earlier;
    rst_n = 1'b0;
    #100ps;
    if (outputs != '0) begin
      $display("ERROR reset %0d: set before the reset (%s) and still set (%s)", index, named(earlier), named(outputs));
      errors++;
    end

    // Held over a few edges, then released away from the edge
    repeat ($urandom_range(3, 1)) @(posedge clk);
    #1ns;
    if (outputs != '0) begin
      $display("ERROR reset %0d: set during the reset (%s)", index, named(outputs));
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < RESETS; index++) begin
      repeat ($urandom_range(20, 8)) @(posedge clk);
      reset_between_edges(index);
    end

    if (seen_set != '1) begin
      $display("ERROR outputs never set at a reset:%s", named(~seen_set));
      errors++;
    end
    $display("error_reset_tb: %0d resets, %0d errors", RESETS, errors);
    if (errors != 0) begin
      $fatal(1, "error_reset_tb failed");
    end
    $finish;
  end

endmodule
