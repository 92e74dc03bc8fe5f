// Behavioural model of the kit's latch-based clock gate for unit benches.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
